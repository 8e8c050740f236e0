// Register ring node: forwards ring words with one cycle of delay and serves frames addressed to it.
module ring_node (
  input  logic        clk,
  input  logic        rst,

  input  logic [15:0] ring_in_data,
  input  logic        ring_in_valid,
  output logic [15:0] ring_out_data,
  output logic        ring_out_valid,

  output logic [15:0] reg_address,
  input  logic [15:0] reg_read_data,
  output logic        reg_write,
  output logic [15:0] reg_write_data
);

  localparam logic [1:0] WORD_HEADER  = 2'd0;
  localparam logic [1:0] WORD_ADDRESS = 2'd1;
  localparam logic [1:0] WORD_DATA    = 2'd2;

  logic [1:0] word;                             // position of the next valid word in its frame
  logic       serve;                            // current frame is for this node
  logic       write;                            // current frame is a write

  // HEADER FIELDS
  logic       header_done;
  logic       header_write;
  logic [3:0] header_hops;

  assign header_done  = ring_in_data[15];
  assign header_write = ring_in_data[14];
  assign header_hops  = ring_in_data[13:10];

  // FRAME STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      word  <= WORD_HEADER;
      serve <= 1'b0;
      write <= 1'b0;
    end else if (!ring_in_valid) begin
      word <= WORD_HEADER;
    end else begin
      case (word)
        WORD_HEADER: begin
          serve <= !header_done && header_hops == 4'd0;
          write <= header_write;
          word  <= WORD_ADDRESS;
        end
        WORD_ADDRESS: begin
          word <= WORD_DATA;
        end
        default: begin
          word <= WORD_HEADER;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reg_address <= '0;
    end else if (ring_in_valid && word == WORD_ADDRESS) begin
      reg_address <= ring_in_data;
    end
  end

  // FORWARDED WORD
  always_ff @(posedge clk) begin
    if (rst) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= '0;
    end else begin
      ring_out_valid <= ring_in_valid;
      ring_out_data  <= ring_in_data;
      if (ring_in_valid && word == WORD_HEADER && !header_done) begin
        if (header_hops == 4'd0) begin
          ring_out_data[15] <= 1'b1;
        end else begin
          ring_out_data[13:10] <= header_hops - 4'd1;
        end
      end
      if (ring_in_valid && word == WORD_DATA && serve && !write) begin
        ring_out_data <= reg_read_data;
      end
    end
  end

  // REGISTER WRITE
  always_ff @(posedge clk) begin
    if (rst) begin
      reg_write      <= 1'b0;
      reg_write_data <= '0;
    end else begin
      reg_write      <= ring_in_valid && word == WORD_DATA && serve && write;
      reg_write_data <= ring_in_data;
    end
  end

endmodule
