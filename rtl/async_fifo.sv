// Eight-entry clock-crossing FIFO from the core to the sample domain, flushed by either reset.
module async_fifo #(
  parameter int WIDTH = 65
) (
  input  logic             wr_clk,
  input  logic             wr_rst,
  input  logic [WIDTH-1:0] wdata,
  input  logic             wvalid,
  output logic             wfull,
  output logic [3:0]       wlevel,              // entries as seen by the write side
  output logic             wflush,              // write side held empty by a flush

  input  logic             rd_clk,
  input  logic             rd_rst,
  output logic [WIDTH-1:0] rdata,
  output logic             rvalid,
  input  logic             rpop
);

  // Each reset raises its side's flush request, which stays up until the other
  // side has acknowledged it. A side holds its pointer at 0 from its own request
  // until the acknowledge falls again, and while it serves the other side's
  // request, so both pointers are 0 before either side moves again.

  logic [WIDTH-1:0] memory [8];

  function automatic logic [3:0] gray_to_binary(input logic [3:0] gray);
    logic [3:0] binary;
    binary[3] = gray[3];
    for (int i = 2; i >= 0; i--) begin
      binary[i] = binary[i + 1] ^ gray[i];
    end
    return binary;
  endfunction

  logic [3:0] write_binary;
  logic [3:0] write_gray;
  logic [3:0] read_gray_synced;
  logic       write_request;
  logic       write_ack;
  logic       read_request_synced;
  logic       read_ack_synced;
  logic       push;

  logic [3:0] read_binary;
  logic [3:0] read_gray;
  logic [3:0] write_gray_synced;
  logic       read_request;
  logic       read_ack;
  logic       write_request_synced;
  logic       write_ack_synced;
  logic       read_flush;

  // WRITE SIDE
  sync_2ff #(.WIDTH(4)) u_read_pointer_sync (
    .clk(wr_clk),
    .rst(wr_rst),
    .d  (read_gray),
    .q  (read_gray_synced)
  );

  sync_2ff #(.WIDTH(2)) u_read_control_sync (
    .clk(wr_clk),
    .rst(wr_rst),
    .d  ({read_request, read_ack}),
    .q  ({read_request_synced, read_ack_synced})
  );

  assign wflush = write_request || read_ack_synced || read_request_synced || write_ack;
  assign wfull = wflush || (write_gray == {~read_gray_synced[3:2], read_gray_synced[1:0]});
  assign wlevel = write_binary - gray_to_binary(read_gray_synced);
  assign push = wvalid && !wfull;

  always_ff @(posedge wr_clk) begin
    if (wr_rst) begin
      write_request <= 1'b1;
      write_ack <= 1'b0;
    end else begin
      write_request <= write_request && !read_ack_synced;
      write_ack <= read_request_synced;
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_rst || wflush) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (push) begin
      write_binary <= write_binary + 4'd1;
      write_gray <= (write_binary + 4'd1) ^ ((write_binary + 4'd1) >> 1);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (push) begin
      memory[write_binary[2:0]] <= wdata;
    end
  end

  // READ SIDE

  sync_2ff #(.WIDTH(4)) u_write_pointer_sync (
    .clk(rd_clk),
    .rst(rd_rst),
    .d  (write_gray),
    .q  (write_gray_synced)
  );

  sync_2ff #(.WIDTH(2)) u_write_control_sync (
    .clk(rd_clk),
    .rst(rd_rst),
    .d  ({write_request, write_ack}),
    .q  ({write_request_synced, write_ack_synced})
  );

  assign read_flush = read_request || write_ack_synced || write_request_synced || read_ack;
  assign rvalid = !read_flush && (read_gray != write_gray_synced);
  assign rdata = memory[read_binary[2:0]];

  always_ff @(posedge rd_clk) begin
    if (rd_rst) begin
      read_request <= 1'b1;
      read_ack <= 1'b0;
    end else begin
      read_request <= read_request && !write_ack_synced;
      read_ack <= write_request_synced;
    end
  end

  always_ff @(posedge rd_clk) begin
    if (rd_rst || read_flush) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (rpop && rvalid) begin
      read_binary <= read_binary + 4'd1;
      read_gray <= (read_binary + 4'd1) ^ ((read_binary + 4'd1) >> 1);
    end
  end

endmodule
