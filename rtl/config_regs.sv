// Ring-domain registers: staged carrier settings, control, status and the apply request.
module config_regs
  import ofdm_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  // RING NODE
  input  logic [15:0]  reg_address,
  output logic [15:0]  reg_read_data,
  input  logic         reg_write,
  input  logic [15:0]  reg_write_data,

  // SETTINGS AND CONTROL
  output carrier_cfg_t staged,
  output logic         run,
  output logic         clear,

  // APPLY
  output logic         apply_request,
  input  logic         core_apply_ack,          // core domain
  input  logic         core_apply_refused,      // core domain, valid once the ack has fallen
  input  logic         sample_rate_ack,         // sample domain

  // IFFT_CYCLES snapshot
  output logic         snapshot_request,
  input  logic         snapshot_ack,            // core domain
  input  logic [15:0]  snapshot_data,           // stable while snapshot_ack is high

  // STATUS FROM THE OTHER DOMAINS
  input  logic         core_apply_needed,
  input  logic         sample_apply_needed,
  input  logic         core_idle,
  input  logic         underflow,
  input  logic         saturated,
  input  logic         realigned,
  input  logic         stream_error
);

  localparam logic [15:0] ID_VALUE = 16'h0FD1;
  localparam logic [15:0] REVISION_VALUE = 16'h0300;    // release 3.0

  localparam logic [1:0] APPLY_IDLE    = 2'd0;
  localparam logic [1:0] APPLY_REQUEST = 2'd1;
  localparam logic [1:0] APPLY_RELEASE = 2'd2;

  // SYNCHRONIZERS
  logic core_ack_synced;
  logic core_refused_synced;
  logic sample_ack_synced;
  logic snapshot_ack_synced;
  logic [6:0] status_synced;
  logic       core_idle_synced;

  sync_2ff #(.WIDTH(1)) u_core_ack_sync (
    .clk(clk),
    .rst(rst),
    .d  (core_apply_ack),
    .q  (core_ack_synced)
  );

  sync_2ff #(.WIDTH(1)) u_core_refused_sync (
    .clk(clk),
    .rst(rst),
    .d  (core_apply_refused),
    .q  (core_refused_synced)
  );

  sync_2ff #(.WIDTH(1)) u_sample_ack_sync (
    .clk(clk),
    .rst(rst),
    .d  (sample_rate_ack),
    .q  (sample_ack_synced)
  );

  sync_2ff #(.WIDTH(1)) u_snapshot_ack_sync (
    .clk(clk),
    .rst(rst),
    .d  (snapshot_ack),
    .q  (snapshot_ack_synced)
  );

  sync_2ff #(.WIDTH(7)) u_status_sync (
    .clk(clk),
    .rst(rst),
    .d  ({stream_error, realigned, saturated, underflow, core_idle, sample_apply_needed, core_apply_needed}),
    .q  (status_synced)
  );

  assign core_idle_synced = status_synced[2];

  // WRITE DECODE
  logic write_control;

  assign write_control = reg_write && reg_address == 16'h0001;

  // STAGED SETTINGS
  always_ff @(posedge clk) begin
    if (rst) begin
      staged <= CARRIER_DEFAULTS;
    end else if (reg_write) begin
      case (reg_address)
        16'h0004: begin
          staged.fft_size  <= reg_write_data[1:0];
          staged.rate_log2 <= reg_write_data[6:4];
        end
        16'h0005: staged.carrier_rbs    <= reg_write_data[8:0];
        16'h0006: staged.cp_length      <= reg_write_data[11:0];
        16'h0007: staged.cp_length_long <= reg_write_data[11:0];
        16'h0008: staged.pass_shift     <= reg_write_data[11:0];
        16'h0009: begin
          staged.rs_amplitude   <= {1'b0, reg_write_data[6:0]};
          staged.sync_amplitude <= {1'b0, reg_write_data[14:8]};
        end
        16'h000A: staged.ssb_start <= reg_write_data[11:0];
        16'h000B: staged.cell_id   <= reg_write_data[9:0];
        16'h0010: staged.ssb_weights[31:16]   <= reg_write_data;
        16'h0011: staged.ssb_weights[15:0]    <= reg_write_data;
        16'h0012: staged.ssb_weights[63:48]   <= reg_write_data;
        16'h0013: staged.ssb_weights[47:32]   <= reg_write_data;
        16'h0014: staged.ssb_weights[95:80]   <= reg_write_data;
        16'h0015: staged.ssb_weights[79:64]   <= reg_write_data;
        16'h0016: staged.ssb_weights[127:112] <= reg_write_data;
        16'h0017: staged.ssb_weights[111:96]  <= reg_write_data;
        default: ;
      endcase
    end
  end

  // CONTROL
  logic [1:0] apply_state;
  logic       apply_busy;
  logic       apply_refused;
  logic       apply_start;
  logic       apply_reject;

  assign apply_busy = apply_state != APPLY_IDLE || core_ack_synced;

  // An apply is refused here when run is or becomes 1, or the core is busy. The
  // core checks again when it sees the request, because run takes a few core
  // cycles to arrive.
  assign apply_start  = write_control && reg_write_data[1] && !apply_busy && !apply_reject;
  assign apply_reject = run || reg_write_data[0] || !core_idle_synced;

  always_ff @(posedge clk) begin
    if (rst) begin
      run   <= 1'b0;
      clear <= 1'b0;
    end else if (write_control) begin
      run   <= reg_write_data[0];
      clear <= reg_write_data[2];
    end
  end

  // APPLY HANDSHAKE
  // The request stays high until the core acknowledges it. The core keeps its
  // acknowledge high until the sample domain has taken RATE, so the apply is
  // complete once both acknowledges are seen low again.
  always_ff @(posedge clk) begin
    if (rst) begin
      apply_state   <= APPLY_IDLE;
      apply_request <= 1'b0;
      apply_refused <= 1'b0;
    end else begin
      case (apply_state)
        APPLY_IDLE: begin
          if (apply_start) begin
            apply_state   <= APPLY_REQUEST;
            apply_request <= 1'b1;
          end else if (write_control && reg_write_data[1] && !apply_busy) begin
            apply_refused <= 1'b1;
          end
        end
        APPLY_REQUEST: begin
          if (core_ack_synced) begin
            apply_state   <= APPLY_RELEASE;
            apply_request <= 1'b0;
          end
        end
        default: begin
          if (!core_ack_synced && !sample_ack_synced) begin
            apply_state   <= APPLY_IDLE;
            apply_refused <= core_refused_synced;
          end
        end
      endcase
    end
  end

  // IFFT_CYCLES SNAPSHOT
  // A free-running four-phase handshake keeps a copy of the core's maximum here.
  logic [15:0] ifft_cycles;

  always_ff @(posedge clk) begin
    if (rst) begin
      snapshot_request <= 1'b0;
      ifft_cycles      <= '0;
    end else if (snapshot_request && snapshot_ack_synced) begin
      snapshot_request <= 1'b0;
      ifft_cycles      <= snapshot_data;
    end else if (!snapshot_request && !snapshot_ack_synced) begin
      snapshot_request <= 1'b1;
    end
  end

  // REVISION
  // Each bit comes from its own pair of tie cells, so a metal-only revision
  // can change the value. Synthesis holds both cells and the output net.
  logic [15:0] revision;

  for (genvar k = 0; k < 16; k++) begin : gen_revision
    revision_bit #(.VALUE(REVISION_VALUE[k])) u_revision_bit (
      .value(revision[k])
    );
  end

  // READ MUX
  logic [15:0] status_word;

  assign status_word = {7'd0, status_synced, apply_refused, apply_busy};

  always_comb begin
    reg_read_data = '0;
    case (reg_address)
      16'h0000: reg_read_data = ID_VALUE;
      16'h0001: reg_read_data = {13'd0, clear, apply_busy, run};
      16'h0002: reg_read_data = status_word;
      16'h0003: reg_read_data = revision;
      16'h0004: reg_read_data = {9'd0, staged.rate_log2, 2'd0, staged.fft_size};
      16'h0005: reg_read_data = {7'd0, staged.carrier_rbs};
      16'h0006: reg_read_data = {4'd0, staged.cp_length};
      16'h0007: reg_read_data = {4'd0, staged.cp_length_long};
      16'h0008: reg_read_data = {4'd0, staged.pass_shift};
      16'h0009: reg_read_data = {1'b0, staged.sync_amplitude[6:0], 1'b0, staged.rs_amplitude[6:0]};
      16'h000A: reg_read_data = {4'd0, staged.ssb_start};
      16'h000B: reg_read_data = {6'd0, staged.cell_id};
      16'h000C: reg_read_data = ifft_cycles;
      16'h0010: reg_read_data = staged.ssb_weights[31:16];
      16'h0011: reg_read_data = staged.ssb_weights[15:0];
      16'h0012: reg_read_data = staged.ssb_weights[63:48];
      16'h0013: reg_read_data = staged.ssb_weights[47:32];
      16'h0014: reg_read_data = staged.ssb_weights[95:80];
      16'h0015: reg_read_data = staged.ssb_weights[79:64];
      16'h0016: reg_read_data = staged.ssb_weights[127:112];
      16'h0017: reg_read_data = staged.ssb_weights[111:96];
      default: ;
    endcase
  end

endmodule
