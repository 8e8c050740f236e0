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
  // side has acknowledged it. A side clears its pointer only while the other side
  // masks it: once the acknowledge of its own request has come back, or while it
  // serves the other side's request. Its request falls a cycle after the pointer
  // is 0, so the other side sees the pointer settle while it still masks. The
  // pointer stays 0 until the acknowledge falls again, so both pointers are 0
  // before either side moves again (specification, section on the FIFO crossing).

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
  logic       read_ack_delayed;                 // read_ack_synced a cycle later
  logic       write_clear;
  logic       push;

  logic [3:0] read_binary;
  logic [3:0] read_gray;
  logic [3:0] write_gray_synced;
  logic       read_request;
  logic       read_ack;
  logic       write_request_synced;
  logic       write_ack_synced;
  logic       write_ack_delayed;                // write_ack_synced a cycle later
  logic       read_clear;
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

  // The read side masks from its acknowledge of this side's request, and from its own
  // request until this side's acknowledge has fallen.
  assign write_clear = read_ack_synced || read_request_synced;

  always_ff @(posedge wr_clk) begin
    if (wr_rst) begin
      write_request <= 1'b1;
      write_ack <= 1'b0;
      read_ack_delayed <= 1'b0;
    end else begin
      write_request <= write_request && !read_ack_delayed;
      write_ack <= read_request_synced;
      read_ack_delayed <= read_ack_synced;
    end
  end

  always_ff @(posedge wr_clk) begin
    if (write_clear) begin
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

  // The write side masks from its acknowledge of this side's request, and from its own
  // request until this side's acknowledge has fallen.
  assign read_clear = write_ack_synced || write_request_synced;

  always_ff @(posedge rd_clk) begin
    if (rd_rst) begin
      read_request <= 1'b1;
      read_ack <= 1'b0;
      write_ack_delayed <= 1'b0;
    end else begin
      read_request <= read_request && !write_ack_delayed;
      read_ack <= write_request_synced;
      write_ack_delayed <= write_ack_synced;
    end
  end

  always_ff @(posedge rd_clk) begin
    if (read_clear) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (rpop && rvalid) begin
      read_binary <= read_binary + 4'd1;
      read_gray <= (read_binary + 4'd1) ^ ((read_binary + 4'd1) >> 1);
    end
  end

endmodule
