// Sample-domain copy of RATE, loaded from the core copy.
module config_sample
  import ofdm_pkg::*;
(
  input  logic       clk,
  input  logic       rst,

  // CORE DOMAIN
  input  logic       rate_request,
  input  logic [2:0] rate_log2_core,            // stable while rate_request is high
  input  logic       rate_applied,
  output logic       rate_ack,
  output logic       reload_request,

  // RING DOMAIN
  input  logic       run_request,
  input  logic       clear_request,

  // SAMPLE COPY
  output logic [2:0] rate_log2,
  output logic       applied,
  output logic       sample_apply_needed,
  output logic       run,
  output logic       clear
);

  // SYNCHRONIZERS
  logic rate_synced;
  logic rate_previous;

  sync_2ff #(.WIDTH(1)) u_rate_sync (
    .clk(clk),
    .rst(rst),
    .d  (rate_request),
    .q  (rate_synced)
  );

  sync_2ff #(.WIDTH(2)) u_control_sync (
    .clk(clk),
    .rst(rst),
    .d  ({clear_request, run_request}),
    .q  ({clear, run})
  );

  // SAMPLE COPY
  // Out of reset the copy asks the core for its settings. The core answers with
  // a RATE handshake, which carries whether the core copy itself was applied.
  always_ff @(posedge clk) begin
    if (rst) begin
      rate_previous       <= 1'b0;
      rate_ack            <= 1'b0;
      reload_request      <= 1'b1;
      rate_log2           <= CARRIER_DEFAULTS.rate_log2;
      sample_apply_needed <= 1'b1;
    end else begin
      rate_previous <= rate_synced;
      rate_ack      <= rate_synced;
      if (rate_synced && !rate_previous) begin
        rate_log2           <= rate_log2_core;
        sample_apply_needed <= !rate_applied;
        reload_request      <= 1'b0;
      end
    end
  end

  assign applied = !sample_apply_needed;

endmodule
