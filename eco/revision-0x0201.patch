--- a/rtl/config_regs.sv
+++ b/rtl/config_regs.sv
@@ -38,7 +38,7 @@
 );
 
   localparam logic [15:0] ID_VALUE = 16'h0FD1;
-  localparam logic [15:0] REVISION_VALUE = 16'h0200;    // release 2.0
+  localparam logic [15:0] REVISION_VALUE = 16'h0201;    // release 2.0, metal revision 1
 
   localparam logic [1:0] APPLY_IDLE    = 2'd0;
   localparam logic [1:0] APPLY_REQUEST = 2'd1;
--- a/tb/dunstable_ofdm_tb.sv
+++ b/tb/dunstable_ofdm_tb.sv
@@ -32,7 +32,7 @@
   localparam logic [15:0] REG_IFFT_CYCLES = 16'h000C;
   localparam logic [15:0] REG_SSB_W = 16'h0010;
   localparam logic [15:0] ID_VALUE = 16'h0FD1;
-  localparam logic [15:0] REVISION_VALUE = 16'h0200;
+  localparam logic [15:0] REVISION_VALUE = 16'h0201;
 
   localparam logic [15:0] CONTROL_RUN = 16'h0001;
   localparam logic [15:0] CONTROL_APPLY = 16'h0002;
