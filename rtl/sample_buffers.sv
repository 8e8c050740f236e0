// Ping-pong sample buffers of both antenna ports, each side owned in turn by the precoder, IFFT and CP inserter.
module sample_buffers
  import ofdm_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,

  // PRECODER
  input  logic                   buf_en,
  input  logic                   buf_we,
  input  logic                   buf_side,
  input  logic                   buf_bank,
  input  logic [7:0]             buf_address,
  input  logic [255:0]           buf_wdata0,
  input  logic [255:0]           buf_wdata1,
  output logic [255:0]           buf_rdata0,       // cycle after a read
  output logic [255:0]           buf_rdata1,
  input  logic                   buf_fill_done,    // pulse
  input  logic                   buf_fill_side,
  input  symbol_ctx_t            buf_ctx,

  // IFFT ENGINE, [port][bank]
  input  logic                   ifft_side,
  input  logic [1:0][1:0]        ifft_ce,
  input  logic [1:0][1:0]        ifft_we,
  input  logic [1:0][1:0][7:0]   ifft_addr,
  input  logic [1:0][1:0][255:0] ifft_wdata,
  output logic [1:0][1:0][255:0] ifft_rdata,
  input  logic                   ifft_done,        // pulse
  input  logic                   ifft_done_side,

  // CP INSERTER
  input  logic                   rd_en,
  input  logic                   rd_side,
  input  logic                   rd_bank,
  input  logic [7:0]             rd_address,
  output logic [255:0]           rd_data0,         // cycle after rd_en
  output logic [255:0]           rd_data1,
  input  logic                   cp_start,         // pulse
  input  logic                   cp_start_side,
  input  logic                   cp_release,       // pulse
  input  logic                   cp_release_side,

  // SIDE STATE
  output logic [1:0][1:0]        side_state,
  output symbol_ctx_t [1:0]      side_ctx,
  output logic                   last_fill_side
);

  localparam logic [1:0] SIDE_EMPTY = 2'd0;
  localparam logic [1:0] SIDE_FILLED = 2'd1;
  localparam logic [1:0] SIDE_DONE = 2'd2;
  localparam logic [1:0] SIDE_PLAYING = 2'd3;

  // SIDE STATE
  logic [1:0][1:0] side_state_next;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      side_state_next[s] = side_state[s];
      case (side_state[s])
        SIDE_EMPTY:
          if (buf_fill_done && buf_fill_side == 1'(s)) begin
            side_state_next[s] = SIDE_FILLED;
          end
        SIDE_FILLED:
          if (ifft_done && ifft_done_side == 1'(s)) begin
            side_state_next[s] = SIDE_DONE;
          end
        SIDE_DONE:
          if (cp_start && cp_start_side == 1'(s)) begin
            side_state_next[s] = SIDE_PLAYING;
          end
        default:
          if (cp_release && cp_release_side == 1'(s)) begin
            side_state_next[s] = SIDE_EMPTY;
          end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      side_state <= {SIDE_EMPTY, SIDE_EMPTY};
      last_fill_side <= 1'b1;
    end else begin
      side_state <= side_state_next;
      for (int s = 0; s < 2; s++) begin
        if (side_state[s] == SIDE_EMPTY && buf_fill_done && buf_fill_side == 1'(s)) begin
          last_fill_side <= 1'(s);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (side_state[s] == SIDE_EMPTY && buf_fill_done && buf_fill_side == 1'(s)) begin
        side_ctx[s] <= buf_ctx;
      end
    end
  end

  // READ SELECTS
  logic buf_side_q;
  logic buf_bank_q;
  logic rd_side_q;
  logic rd_bank_q;

  always_ff @(posedge clk) begin
    if (buf_en && !buf_we) begin
      buf_side_q <= buf_side;
      buf_bank_q <= buf_bank;
    end
    if (rd_en) begin
      rd_side_q <= rd_side;
      rd_bank_q <= rd_bank;
    end
  end

  // BANKS
  // Each bank serves the unit that owns its side: the precoder while empty, the engine while
  // filled, the CP inserter while done or playing. Every bank keeps its own copies of the side
  // state, one for the controls and addresses and one per 64 data bits for the write data
  // select, because a single state register would drive some 2,000 macro pins. The copies
  // follow side_state in every cycle.
  logic [1:0][1:0][1:0][255:0] bank_rdata;     // [port][side][bank]

  for (genvar p = 0; p < 2; p++) begin : gen_port
    for (genvar s = 0; s < 2; s++) begin : gen_side
      for (genvar b = 0; b < 2; b++) begin : gen_bank
        logic [1:0]   bank_state;
        logic [3:0]   bank_from_precoder;       // side empty, per 64 data bits
        logic         precoder_hit;
        logic         engine_hit;
        logic         reader_hit;
        logic         ce;
        logic         we;
        logic [7:0]   addr;
        logic [255:0] wdata;

        always_ff @(posedge clk) begin
          if (rst) begin
            bank_state <= SIDE_EMPTY;
            bank_from_precoder <= '1;
          end else begin
            bank_state <= side_state_next[s];
            bank_from_precoder <= {4{side_state_next[s] == SIDE_EMPTY}};
          end
        end

        assign precoder_hit = (bank_state == SIDE_EMPTY) && buf_en && (buf_side == 1'(s)) && (buf_bank == 1'(b));
        assign engine_hit = (bank_state == SIDE_FILLED) && ifft_ce[p][b] && (ifft_side == 1'(s));
        assign reader_hit = bank_state[1] && rd_en && (rd_side == 1'(s)) && (rd_bank == 1'(b));

        assign ce = precoder_hit || engine_hit || reader_hit;
        assign we = (precoder_hit && buf_we) || (engine_hit && ifft_we[p][b]);

        always_comb begin
          case (bank_state)
            SIDE_EMPTY: addr = buf_address;
            SIDE_FILLED: addr = ifft_addr[p][b];
            default: addr = rd_address;
          endcase
          for (int g = 0; g < 4; g++) begin
            wdata[64 * g +: 64] = bank_from_precoder[g] ? (p ? buf_wdata1[64 * g +: 64] : buf_wdata0[64 * g +: 64])
                                                        : ifft_wdata[p][b][64 * g +: 64];
          end
        end

        sram_256x256 u_sram (
          .clk   (clk),
          .ce    (ce),
          .we    (we),
          .addr  (addr),
          .wdata (wdata),
          .rdata (bank_rdata[p][s][b])
        );
      end
    end

    assign ifft_rdata[p] = ifft_side ? bank_rdata[p][1] : bank_rdata[p][0];
  end

  assign buf_rdata0 = bank_rdata[0][buf_side_q][buf_bank_q];
  assign buf_rdata1 = bank_rdata[1][buf_side_q][buf_bank_q];
  assign rd_data0 = bank_rdata[0][rd_side_q][rd_bank_q];
  assign rd_data1 = bank_rdata[1][rd_side_q][rd_bank_q];

endmodule
