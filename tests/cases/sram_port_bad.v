// One SRAM whose address comes straight from input ports and whose first read bit drives an output
// port through a buffer, beside a register path that reaches its write enable and a register after
// its read data. The first two make paths between a port and an SRAM pin; the check must name them.
module sram_port_bad (clk, addr, d, q, q_reg);
  input clk;
  input [7:0] addr;
  input d;
  output q, q_reg;
  wire write, read0, read1;
  wire [255:0] read;
  DFFHQNx1_ASAP7_75t_R u_write (.CLK(clk), .D(d), .QN(write));
  fakeram7_256x256 u_sram (.clk(clk), .addr_in(addr), .we_in(write), .ce_in(write), .wd_in(256'b0),
    .rd_out(read));
  BUFx2_ASAP7_75t_R u_out (.A(read[0]), .Y(q));
  DFFHQNx1_ASAP7_75t_R u_read (.CLK(clk), .D(read[1]), .QN(q_reg));
endmodule
