// Core-domain copy of the carrier settings, its apply handshake and the core status bits.
module config_core
  import ofdm_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  // RING DOMAIN
  input  carrier_cfg_t staged,                  // taken when the request is seen
  input  logic         apply_request,
  output logic         apply_ack,
  output logic         apply_refused,
  input  logic         run_request,             // CONTROL.run
  input  logic         clear_request,           // CONTROL.clear

  // CORE COPY
  output carrier_cfg_t cfg,
  output logic         applied,
  output logic         core_apply_needed,
  output logic         run,
  output logic         clear,

  // IDLE AND STATUS
  input  logic         units_idle,
  output logic         core_idle,
  input  logic         saturated_event,
  input  logic         realign_event,
  input  logic         stream_error_event,
  output logic         saturated,
  output logic         realigned,
  output logic         stream_error,

  // RATE to the sample domain
  output logic         rate_request,
  output logic [2:0]   rate_log2,               // stable while rate_request is high
  output logic         rate_applied,
  input  logic         rate_ack,                // sample domain
  input  logic         reload_request,          // sample domain

  // IFFT_CYCLES
  input  logic [15:0]  transform_cycles,
  input  logic         transform_cycles_valid,
  input  logic         snapshot_request,        // ring domain
  output logic         snapshot_ack,
  output logic [15:0]  snapshot_data
);

  // SYNCHRONIZERS
  logic apply_synced;
  logic rate_ack_synced;
  logic reload_synced;
  logic snapshot_synced;

  sync_2ff #(.WIDTH(1)) u_apply_sync (
    .clk(clk),
    .rst(rst),
    .d  (apply_request),
    .q  (apply_synced)
  );

  sync_2ff #(.WIDTH(2)) u_control_sync (
    .clk(clk),
    .rst(rst),
    .d  ({clear_request, run_request}),
    .q  ({clear, run})
  );

  sync_2ff #(.WIDTH(1)) u_rate_ack_sync (
    .clk(clk),
    .rst(rst),
    .d  (rate_ack),
    .q  (rate_ack_synced)
  );

  sync_2ff #(.WIDTH(1)) u_reload_sync (
    .clk(clk),
    .rst(rst),
    .d  (reload_request),
    .q  (reload_synced)
  );

  sync_2ff #(.WIDTH(1)) u_snapshot_sync (
    .clk(clk),
    .rst(rst),
    .d  (snapshot_request),
    .q  (snapshot_synced)
  );

  // IDLE
  always_ff @(posedge clk) begin
    if (rst) begin
      core_idle <= 1'b0;
    end else begin
      core_idle <= units_idle;
    end
  end

  // CORE COPY
  logic apply_previous;
  logic apply_edge;
  logic rate_pending;                           // an accepted apply still owes the sample domain RATE
  logic [1:0] rate_state;

  localparam logic [1:0] RATE_IDLE    = 2'd0;
  localparam logic [1:0] RATE_REQUEST = 2'd1;
  localparam logic [1:0] RATE_RELEASE = 2'd2;

  assign apply_edge = apply_synced && !apply_previous;
  assign applied    = !core_apply_needed;

  always_ff @(posedge clk) begin
    if (rst) begin
      apply_previous    <= 1'b0;
      cfg               <= CARRIER_DEFAULTS;
      core_apply_needed <= 1'b1;
      apply_refused     <= 1'b0;
    end else begin
      apply_previous <= apply_synced;
      if (apply_edge) begin
        if (run || !core_idle) begin
          apply_refused <= 1'b1;
        end else begin
          apply_refused     <= 1'b0;
          cfg               <= staged;
          core_apply_needed <= 1'b0;
        end
      end
    end
  end

  // The acknowledge is held until RATE has reached the sample domain, so the
  // ring sees one handshake for the whole apply.
  always_ff @(posedge clk) begin
    if (rst) begin
      apply_ack <= 1'b0;
    end else if (apply_edge) begin
      apply_ack <= 1'b1;
    end else if (!apply_synced && !rate_pending && rate_state == RATE_IDLE) begin
      apply_ack <= 1'b0;
    end
  end

  // RATE HANDSHAKE
  // Started by an accepted apply or by the sample domain asking for a reload
  // after its own reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      rate_pending <= 1'b0;
      rate_state   <= RATE_IDLE;
      rate_request <= 1'b0;
      rate_log2    <= CARRIER_DEFAULTS.rate_log2;
      rate_applied <= 1'b0;
    end else begin
      case (rate_state)
        RATE_IDLE: begin
          if (rate_pending || reload_synced) begin
            rate_state   <= RATE_REQUEST;
            rate_request <= 1'b1;
            rate_log2    <= cfg.rate_log2;
            rate_applied <= !core_apply_needed;
            rate_pending <= 1'b0;
          end
        end
        RATE_REQUEST: begin
          if (rate_ack_synced) begin
            rate_state   <= RATE_RELEASE;
            rate_request <= 1'b0;
          end
        end
        default: begin
          if (!rate_ack_synced) begin
            rate_state <= RATE_IDLE;
          end
        end
      endcase
      if (apply_edge && !run && core_idle) begin
        rate_pending <= 1'b1;
      end
    end
  end

  // STICKY STATUS
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      saturated    <= 1'b0;
      realigned    <= 1'b0;
      stream_error <= 1'b0;
    end else begin
      saturated    <= saturated || saturated_event;
      realigned    <= realigned || realign_event;
      stream_error <= stream_error || stream_error_event;
    end
  end

  // IFFT_CYCLES
  logic [15:0] cycles_max;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      cycles_max <= '0;
    end else if (transform_cycles_valid && transform_cycles > cycles_max) begin
      cycles_max <= transform_cycles;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      snapshot_ack  <= 1'b0;
      snapshot_data <= '0;
    end else begin
      snapshot_ack <= snapshot_synced;
      if (snapshot_synced && !snapshot_ack) begin
        snapshot_data <= cycles_max;
      end
    end
  end

endmodule
