// Plays finished sample-buffer sides, cyclic prefix first, into the clock-crossing FIFO.
module cp_inserter
  import ofdm_pkg::*;
  import buffer_layout_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  carrier_cfg_t      cfg,

  // sample buffer sides
  input  logic [1:0][1:0]   side_state,
  input  symbol_ctx_t [1:0] side_ctx,
  output logic              cp_start,
  output logic              cp_release,
  output logic              cp_side,

  // sample buffer read port, both antenna ports
  output logic              rd_en,
  output logic              rd_side,
  output logic              rd_bank,
  output logic [7:0]        rd_address,
  input  logic [255:0]      rd_data0,
  input  logic [255:0]      rd_data1,

  // FIFO write side
  output logic [64:0]       fifo_wdata,         // {symbol_start, port 1 {I, Q}, port 0 {I, Q}}
  output logic              fifo_wvalid,
  input  logic [3:0]        fifo_wlevel,
  input  logic              fifo_wflush
);

  localparam logic [1:0] BUFFER_DONE = 2'd2;
  localparam int FIFO_DEPTH = 8;

  logic        playing;
  logic        current_side;
  logic [11:0] time_index;                      // t, modulo N
  logic [12:0] samples_left;
  logic        first_sample;
  logic [11:0] fft_mask;
  logic [11:0] prefix_length;
  logic        issue;
  logic [11:0] position;
  layout_t     final_form;

  // PIPELINE VALIDS
  // Stage 1 drives the read, stage 2 sees the read data, stage 3 picks the
  // lane and stage 4 pushes into the FIFO.
  logic       valid2;
  logic       valid3;
  logic [2:0] in_flight;
  logic [4:0] committed;

  assign fft_mask = 12'((13'd512 << cfg.fft_size) - 13'd1);
  assign prefix_length = side_ctx[current_side].cp_long ? cfg.cp_length_long : cfg.cp_length;
  assign position = time_to_position(time_index, cfg.fft_size);
  assign final_form = layout(cfg.fft_size, last_stage(cfg.fft_size));

  // Reads are issued only with room reserved in the FIFO for every sample in flight.
  assign in_flight = 3'(rd_en) + 3'(valid2) + 3'(valid3) + 3'(fifo_wvalid);
  assign committed = 5'(fifo_wlevel) + 5'(in_flight);
  assign issue = playing && (samples_left != 13'd0) && !fifo_wflush && (committed < 5'(FIFO_DEPTH));

  // SYMBOL CONTROL
  logic release_now;

  assign release_now = playing && (fifo_wflush || ((samples_left == 13'd0) && !rd_en && !valid2));

  always_ff @(posedge clk) begin
    if (rst) begin
      playing <= 1'b0;
      current_side <= 1'b0;
      cp_start <= 1'b0;
      cp_release <= 1'b0;
      cp_side <= 1'b0;
    end else begin
      cp_start <= 1'b0;
      cp_release <= 1'b0;
      if (!playing) begin
        if (!fifo_wflush && side_state[current_side] == BUFFER_DONE) begin
          playing <= 1'b1;
          cp_start <= 1'b1;
          cp_side <= current_side;
        end
      end else if (release_now) begin
        // A flush drops the rest of the symbol, and play resumes with the next side.
        playing <= 1'b0;
        cp_release <= 1'b1;
        cp_side <= current_side;
        current_side <= ~current_side;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!playing) begin
      time_index <= (12'(13'd512 << cfg.fft_size) - prefix_length) & fft_mask;
      samples_left <= 13'(prefix_length) + (13'd512 << cfg.fft_size);
      first_sample <= 1'b1;
    end else if (issue) begin
      time_index <= (time_index + 12'd1) & fft_mask;
      samples_left <= samples_left - 13'd1;
      first_sample <= 1'b0;
    end
  end

  // READ (stage 1)
  logic [2:0] lane1;
  logic       start1;

  assign rd_side = current_side;

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_en <= 1'b0;
    end else begin
      rd_en <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      rd_bank <= position_bank(final_form, position);
      rd_address <= position_address(final_form, position);
    end
    lane1 <= position_lane(final_form, position);
    start1 <= first_sample;
  end

  // READ DATA (stage 2)
  logic [2:0]   lane2;
  logic         start2;
  logic [255:0] word0;
  logic [255:0] word1;

  always_ff @(posedge clk) begin
    if (rst || fifo_wflush) begin
      valid2 <= 1'b0;
      valid3 <= 1'b0;
    end else begin
      valid2 <= rd_en;
      valid3 <= valid2;
    end
  end

  always_ff @(posedge clk) begin
    lane2 <= lane1;
    start2 <= start1;
  end

  // The read data is captured every cycle, straight from the side mux.
  always_ff @(posedge clk) begin
    word0 <= rd_data0;
    word1 <= rd_data1;
  end

  // LANE SELECT (stage 3)
  logic [2:0] lane3;
  logic       start3;

  always_ff @(posedge clk) begin
    lane3 <= lane2;
    start3 <= start2;
  end

  // PUSH (stage 4)
  always_ff @(posedge clk) begin
    if (rst || fifo_wflush) begin
      fifo_wvalid <= 1'b0;
    end else begin
      fifo_wvalid <= valid3;
    end
  end

  always_ff @(posedge clk) begin
    fifo_wdata <= {start3, word1[32 * lane3 +: 32], word0[32 * lane3 +: 32]};
  end

endmodule
