// Splits descriptor packets into the allocation descriptor and the weight beats.
module descriptor_demux
  import ofdm_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  input  logic [127:0] in_tdata,
  input  logic         in_tvalid,
  input  logic         in_tlast,
  output logic         in_tready,

  output alloc_desc_t  alloc_desc,
  output logic         alloc_valid,
  input  logic         alloc_accept,
  input  logic         alloc_reject,

  output logic [127:0] weight_data,
  output logic         weight_is_phase,
  output logic         weight_last,
  output logic         weight_valid,
  input  logic         weight_ready,

  output logic         realign,

  // STOP RULE, from flops
  input  logic         header_waiting,          // an RE header waits at the allocator
  output logic         start_one,               // the descriptor stream may start one packet
  output logic         empty                    // no beat of a packet held
);

  typedef enum logic [2:0] {
    FLUSH,
    BEAT0,
    BEAT1,
    OFFER,
    WEIGHTS,
    DISCARD
  } state_t;

  state_t       state;
  logic [127:0] beat0;
  logic [127:0] beat1;
  logic         first_weight;                   // next pushed beat is the phase
  logic         take;

  assign alloc_desc = alloc_desc_t'({beat1, beat0});
  assign alloc_valid = (state == OFFER);

  // STREAM ROUTING
  assign weight_data = in_tdata;
  assign weight_is_phase = first_weight;
  assign weight_last = in_tlast;
  assign weight_valid = (state == WEIGHTS) && in_tvalid;

  always_comb begin
    case (state)
      FLUSH, BEAT0, BEAT1, DISCARD: in_tready = 1'b1;
      WEIGHTS:                      in_tready = weight_ready;
      default:                      in_tready = 1'b0;
    endcase
  end

  assign take = in_tvalid && in_tready;

  // STOP RULE
  // With run at 0 a packet starts only for the flush, or as the partner of a waiting RE header,
  // and only while the skid buffer in front holds nothing; its valid is a flop.
  assign start_one = !in_tvalid && ((state == FLUSH) || (state == BEAT0 && header_waiting));
  assign empty = (state == FLUSH) || (state == BEAT0);

  // DESCRIPTOR BEATS
  // Loaded in every cycle of the beat's state, which is left only on a take,
  // so the handshake does not drive 128 enables.
  always_ff @(posedge clk) begin
    if (state == BEAT0) begin
      beat0 <= in_tdata;
    end
    if (state == BEAT1) begin
      beat1 <= in_tdata;
    end
  end

  // PACKET STATE
  // A packet that ends before its phase beat cannot be used and is dropped.
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= FLUSH;
      first_weight <= 1'b0;
      realign <= 1'b0;
    end else begin
      realign <= 1'b0;
      case (state)
        FLUSH: begin
          if (take && in_tlast) begin
            state <= BEAT0;
          end
        end
        BEAT0: begin
          if (take) begin
            if (in_tlast) begin
              realign <= 1'b1;
            end else begin
              state <= BEAT1;
            end
          end
        end
        BEAT1: begin
          if (take) begin
            if (in_tlast) begin
              realign <= 1'b1;
              state <= BEAT0;
            end else begin
              state <= OFFER;
            end
          end
        end
        OFFER: begin
          if (alloc_accept) begin
            state <= WEIGHTS;
            first_weight <= 1'b1;
          end else if (alloc_reject) begin
            state <= DISCARD;
            realign <= 1'b1;
          end
        end
        WEIGHTS: begin
          if (take) begin
            first_weight <= 1'b0;
            if (in_tlast) begin
              state <= BEAT0;
            end
          end
        end
        DISCARD: begin
          if (take && in_tlast) begin
            state <= BEAT0;
          end
        end
        default: begin
          state <= FLUSH;
        end
      endcase
    end
  end

endmodule
