// Ping-pong resource grid: two sides of two layers, 256 lines of 16 RE codes each.
module grid
  import ofdm_pkg::*;
(
  input  logic               clk,
  input  logic               rst,

  input  logic               grid_we,
  input  logic               grid_side,
  input  logic [7:0]         grid_line,
  input  logic [255:0]       grid_data0,
  input  logic [255:0]       grid_data1,

  input  logic               side_fill_done,
  input  logic               side_fill_side,
  input  alloc_desc_t        side_ctx,
  input  logic               side_release,
  input  logic               side_release_side,
  output logic [1:0]         side_empty,
  output logic [1:0]         side_full,
  output alloc_desc_t [1:0]  ctx_out,

  input  logic               rd_en,
  input  logic               rd_side,
  input  logic [7:0]         rd_line,
  output logic [255:0]       rd_data0,
  output logic [255:0]       rd_data1
);

  logic [1:0]       ce;
  logic [1:0]       we;
  logic [7:0]       addr [2];
  logic [255:0]     rdata0 [2];
  logic [255:0]     rdata1 [2];
  logic             read_side;                  // side of the last read

  // SRAM PORTS
  // A side is written only while empty and read only while full, so the
  // allocator and the precoder never meet on one side.
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      we[s] = grid_we && (grid_side == 1'(s));
      ce[s] = we[s] || (rd_en && rd_side == 1'(s));
      addr[s] = we[s] ? grid_line : rd_line;
    end
  end

  sram_256x256 u_side_a_layer0 (
    .clk  (clk),
    .ce   (ce[0]),
    .we   (we[0]),
    .addr (addr[0]),
    .wdata(grid_data0),
    .rdata(rdata0[0])
  );

  sram_256x256 u_side_a_layer1 (
    .clk  (clk),
    .ce   (ce[0]),
    .we   (we[0]),
    .addr (addr[0]),
    .wdata(grid_data1),
    .rdata(rdata1[0])
  );

  sram_256x256 u_side_b_layer0 (
    .clk  (clk),
    .ce   (ce[1]),
    .we   (we[1]),
    .addr (addr[1]),
    .wdata(grid_data0),
    .rdata(rdata0[1])
  );

  sram_256x256 u_side_b_layer1 (
    .clk  (clk),
    .ce   (ce[1]),
    .we   (we[1]),
    .addr (addr[1]),
    .wdata(grid_data1),
    .rdata(rdata1[1])
  );

  // READ SIDE SELECT
  always_ff @(posedge clk) begin
    if (rst) begin
      read_side <= 1'b0;
    end else if (rd_en) begin
      read_side <= rd_side;
    end
  end

  assign rd_data0 = read_side ? rdata0[1] : rdata0[0];
  assign rd_data1 = read_side ? rdata1[1] : rdata1[0];

  // SIDE STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      side_full <= 2'b00;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (side_fill_done && side_fill_side == 1'(s)) begin
          side_full[s] <= 1'b1;
        end else if (side_release && side_release_side == 1'(s)) begin
          side_full[s] <= 1'b0;
        end
      end
    end
  end

  assign side_empty = ~side_full;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (side_fill_done && side_fill_side == 1'(s)) begin
        ctx_out[s] <= side_ctx;
      end
    end
  end

endmodule
