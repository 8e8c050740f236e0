// NR downlink resource-grid mapper, two-port precoder and OFDM modulator.
module dunstable_ofdm
  import ofdm_pkg::*;
#(
  parameter int BFLY_WIDTH = 14
) (
  // CORE DOMAIN
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic [63:0]  re_tdata,
  input  logic         re_tvalid,
  input  logic         re_tlast,
  output logic         re_tready,
  input  logic [127:0] desc_tdata,
  input  logic         desc_tvalid,
  input  logic         desc_tlast,
  output logic         desc_tready,

  // SAMPLE DOMAIN
  input  logic         sample_clk,
  input  logic         sample_rst_n,
  output logic [31:0]  tx0_data,
  output logic         tx0_valid,
  output logic [31:0]  tx1_data,
  output logic         tx1_valid,

  // REGISTER RING
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [15:0]  ring_in_data,
  input  logic         ring_in_valid,
  output logic [15:0]  ring_out_data,
  output logic         ring_out_valid,

  // TEST
  input  logic         test_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic         occ_core_en,
  input  logic         occ_sample_en,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out
);

  // CLOCKS
  logic core_clk_g;
  logic sample_clk_g;
  logic ring_clk_g;

  occ u_core_occ (
    .pll_clk       (core_clk),
    .test_clk      (test_clk),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .capture_enable(occ_core_en),
    .clk_out       (core_clk_g)
  );

  occ u_sample_occ (
    .pll_clk       (sample_clk),
    .test_clk      (test_clk),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .capture_enable(occ_sample_en),
    .clk_out       (sample_clk_g)
  );

  clock_mux u_ring_mux (
    .clk0   (ring_clk),
    .clk1   (test_clk),
    .select (test_mode),
    .clk_out(ring_clk_g)
  );

  // RESETS
  logic core_rst;
  logic core_port_rst;
  logic sample_rst;
  logic sample_port_rst;
  logic ring_rst;
  logic ring_port_rst;                          // no port flops in the ring domain

  reset_sync u_core_reset (
    .clk      (core_clk_g),
    .rst_n_in (core_rst_n),
    .test_mode(test_mode),
    .rst      (core_rst),
    .port_rst (core_port_rst)
  );

  reset_sync u_sample_reset (
    .clk      (sample_clk_g),
    .rst_n_in (sample_rst_n),
    .test_mode(test_mode),
    .rst      (sample_rst),
    .port_rst (sample_port_rst)
  );

  reset_sync u_ring_reset (
    .clk      (ring_clk_g),
    .rst_n_in (ring_rst_n),
    .test_mode(test_mode),
    .rst      (ring_rst),
    .port_rst (ring_port_rst)
  );

  // REGISTER RING
  logic [15:0]  reg_address;
  logic [15:0]  reg_read_data;
  logic         reg_write;
  logic [15:0]  reg_write_data;
  carrier_cfg_t staged;
  logic         ring_run;
  logic         ring_clear;
  logic         apply_request;
  logic         snapshot_request;

  ring_node u_ring_node (
    .clk           (ring_clk_g),
    .rst           (ring_rst),
    .ring_in_data  (ring_in_data),
    .ring_in_valid (ring_in_valid),
    .ring_out_data (ring_out_data),
    .ring_out_valid(ring_out_valid),
    .reg_address   (reg_address),
    .reg_read_data (reg_read_data),
    .reg_write     (reg_write),
    .reg_write_data(reg_write_data)
  );

  // CORE CONFIGURATION AND STATUS
  carrier_cfg_t cfg;
  logic         core_applied;
  logic         core_apply_needed;
  logic         core_run;
  logic         core_clear;
  logic         core_idle;
  logic         units_idle;
  logic         apply_ack;
  logic         apply_refused;
  logic         rate_request;
  logic [2:0]   rate_log2_core;
  logic         rate_applied;
  logic         snapshot_ack;
  logic [15:0]  snapshot_data;
  logic         saturated;
  logic         realigned;
  logic         stream_error;
  logic         saturated_event;
  logic         precoder_saturated;
  logic         ifft_saturated;
  logic         demux_realign;
  logic         alloc_realign;
  logic         alloc_stream_error;
  logic         precoder_stream_error;
  logic [15:0]  transform_cycles;
  logic         transform_cycles_valid;

  // SAMPLE CONFIGURATION AND STATUS
  logic         rate_ack;
  logic         reload_request;
  logic [2:0]   rate_log2;
  logic         sample_applied;
  logic         sample_apply_needed;
  logic         sample_run;
  logic         sample_clear;
  logic         underflow;

  config_regs u_config_regs (
    .clk                (ring_clk_g),
    .rst                (ring_rst),
    .reg_address        (reg_address),
    .reg_read_data      (reg_read_data),
    .reg_write          (reg_write),
    .reg_write_data     (reg_write_data),
    .staged             (staged),
    .run                (ring_run),
    .clear              (ring_clear),
    .apply_request      (apply_request),
    .core_apply_ack     (apply_ack),
    .core_apply_refused (apply_refused),
    .sample_rate_ack    (rate_ack),
    .snapshot_request   (snapshot_request),
    .snapshot_ack       (snapshot_ack),
    .snapshot_data      (snapshot_data),
    .core_apply_needed  (core_apply_needed),
    .sample_apply_needed(sample_apply_needed),
    .core_idle          (core_idle),
    .underflow          (underflow),
    .saturated          (saturated),
    .realigned          (realigned),
    .stream_error       (stream_error)
  );

  config_core u_config_core (
    .clk                   (core_clk_g),
    .rst                   (core_rst),
    .staged                (staged),
    .apply_request         (apply_request),
    .apply_ack             (apply_ack),
    .apply_refused         (apply_refused),
    .run_request           (ring_run),
    .clear_request         (ring_clear),
    .cfg                   (cfg),
    .applied               (core_applied),
    .core_apply_needed     (core_apply_needed),
    .run                   (core_run),
    .clear                 (core_clear),
    .units_idle            (units_idle),
    .core_idle             (core_idle),
    .saturated_event       (saturated_event),
    .realign_event         (demux_realign || alloc_realign),
    .stream_error_event    (alloc_stream_error || precoder_stream_error),
    .saturated             (saturated),
    .realigned             (realigned),
    .stream_error          (stream_error),
    .rate_request          (rate_request),
    .rate_log2             (rate_log2_core),
    .rate_applied          (rate_applied),
    .rate_ack              (rate_ack),
    .reload_request        (reload_request),
    .transform_cycles      (transform_cycles),
    .transform_cycles_valid(transform_cycles_valid),
    .snapshot_request      (snapshot_request),
    .snapshot_ack          (snapshot_ack),
    .snapshot_data         (snapshot_data)
  );

  config_sample u_config_sample (
    .clk                (sample_clk_g),
    .rst                (sample_rst),
    .rate_request       (rate_request),
    .rate_log2_core     (rate_log2_core),
    .rate_applied       (rate_applied),
    .rate_ack           (rate_ack),
    .reload_request     (reload_request),
    .run_request        (ring_run),
    .clear_request      (ring_clear),
    .rate_log2          (rate_log2),
    .applied            (sample_applied),
    .sample_apply_needed(sample_apply_needed),
    .run                (sample_run),
    .clear              (sample_clear)
  );

  // STREAM INPUTS
  logic [63:0]  re_data;
  logic         re_valid;
  logic         re_last;
  logic         re_ready;
  logic [127:0] desc_data;
  logic         desc_valid;
  logic         desc_last;
  logic         desc_ready;
  logic         re_start_one;                   // stop rule: the streams may start one packet
  logic         desc_start_one;
  logic         re_skid_idle;
  logic         desc_skid_idle;
  logic         alloc_header_waiting;
  logic         demux_empty;
  logic         stream_run;

  // The streams run only with applied settings: a symbol taken before the first apply after a
  // core reset could neither start nor, being held, let core_idle rise for that apply.
  assign stream_run = core_run && core_applied;

  axis_skid #(.WIDTH(64)) u_re_skid (
    .clk     (core_clk_g),
    .rst     (core_rst),
    .port_rst(core_port_rst),
    .run     (stream_run),
    .start_one(re_start_one),
    .idle    (re_skid_idle),
    .s_tdata (re_tdata),
    .s_tvalid(re_tvalid),
    .s_tlast (re_tlast),
    .s_tready(re_tready),
    .m_tdata (re_data),
    .m_tvalid(re_valid),
    .m_tlast (re_last),
    .m_tready(re_ready)
  );

  axis_skid #(.WIDTH(128)) u_desc_skid (
    .clk     (core_clk_g),
    .rst     (core_rst),
    .port_rst(core_port_rst),
    .run     (stream_run),
    .start_one(desc_start_one),
    .idle    (desc_skid_idle),
    .s_tdata (desc_tdata),
    .s_tvalid(desc_tvalid),
    .s_tlast (desc_tlast),
    .s_tready(desc_tready),
    .m_tdata (desc_data),
    .m_tvalid(desc_valid),
    .m_tlast (desc_last),
    .m_tready(desc_ready)
  );

  // DESCRIPTORS
  alloc_desc_t  alloc_desc;
  logic         alloc_valid;
  logic         alloc_accept;
  logic         alloc_reject;
  logic [127:0] weight_data;
  logic         weight_is_phase;
  logic         weight_last;
  logic         weight_valid;
  logic         weight_ready;

  descriptor_demux u_descriptor_demux (
    .clk            (core_clk_g),
    .rst            (core_rst),
    .in_tdata       (desc_data),
    .in_tvalid      (desc_valid),
    .in_tlast       (desc_last),
    .in_tready      (desc_ready),
    .header_waiting (alloc_header_waiting),
    .start_one      (desc_start_one),
    .empty          (demux_empty),
    .alloc_desc     (alloc_desc),
    .alloc_valid    (alloc_valid),
    .alloc_accept   (alloc_accept),
    .alloc_reject   (alloc_reject),
    .weight_data    (weight_data),
    .weight_is_phase(weight_is_phase),
    .weight_last    (weight_last),
    .weight_valid   (weight_valid),
    .weight_ready   (weight_ready),
    .realign        (demux_realign)
  );

  // ALLOCATOR AND GRID
  logic              grid_we;
  logic              grid_side;
  logic [7:0]        grid_line;
  logic [255:0]      grid_data0;
  logic [255:0]      grid_data1;
  logic [1:0]        grid_side_empty;
  logic [1:0]        grid_side_full;
  logic              grid_fill_done;
  logic              grid_fill_side;
  alloc_desc_t       grid_fill_ctx;
  alloc_desc_t [1:0] grid_ctx;
  logic              grid_release;
  logic              grid_release_side;
  logic              grid_rd_en;
  logic              grid_rd_side;
  logic [7:0]        grid_rd_line;
  logic [255:0]      grid_rd_data0;
  logic [255:0]      grid_rd_data1;
  logic              alloc_busy;

  allocator u_allocator (
    .clk           (core_clk_g),
    .rst           (core_rst),
    .cfg           (cfg),
    .applied       (core_applied),
    .alloc_desc    (alloc_desc),
    .alloc_valid   (alloc_valid),
    .alloc_accept  (alloc_accept),
    .alloc_reject  (alloc_reject),
    .re_tdata      (re_data),
    .re_tvalid     (re_valid),
    .re_tlast      (re_last),
    .re_tready     (re_ready),
    .grid_we       (grid_we),
    .grid_side     (grid_side),
    .grid_line     (grid_line),
    .grid_data0    (grid_data0),
    .grid_data1    (grid_data1),
    .side_empty    (grid_side_empty),
    .side_fill_done(grid_fill_done),
    .side_fill_side(grid_fill_side),
    .side_ctx      (grid_fill_ctx),
    .realign       (alloc_realign),
    .stream_error  (alloc_stream_error),
    .busy          (alloc_busy),
    .re_start_one  (re_start_one),
    .header_waiting(alloc_header_waiting)
  );

  grid u_grid (
    .clk              (core_clk_g),
    .rst              (core_rst),
    .grid_we          (grid_we),
    .grid_side        (grid_side),
    .grid_line        (grid_line),
    .grid_data0       (grid_data0),
    .grid_data1       (grid_data1),
    .side_fill_done   (grid_fill_done),
    .side_fill_side   (grid_fill_side),
    .side_ctx         (grid_fill_ctx),
    .side_release     (grid_release),
    .side_release_side(grid_release_side),
    .side_empty       (grid_side_empty),
    .side_full        (grid_side_full),
    .ctx_out          (grid_ctx),
    .rd_en            (grid_rd_en),
    .rd_side          (grid_rd_side),
    .rd_line          (grid_rd_line),
    .rd_data0         (grid_rd_data0),
    .rd_data1         (grid_rd_data1)
  );

  // PRECODER
  logic                   buf_en;
  logic                   buf_we;
  logic                   buf_side;
  logic                   buf_bank;
  logic [7:0]             buf_address;
  logic [255:0]           buf_wdata0;
  logic [255:0]           buf_wdata1;
  logic [255:0]           buf_rdata0;
  logic [255:0]           buf_rdata1;
  logic                   buf_fill_done;
  logic                   buf_fill_side;
  symbol_ctx_t            buf_ctx;
  logic [1:0][1:0]        buffer_state;
  symbol_ctx_t [1:0]      buffer_ctx;

  precoder u_precoder (
    .clk              (core_clk_g),
    .rst              (core_rst),
    .cfg              (cfg),
    .weight_data      (weight_data),
    .weight_is_phase  (weight_is_phase),
    .weight_last      (weight_last),
    .weight_valid     (weight_valid),
    .weight_ready     (weight_ready),
    .rd_en            (grid_rd_en),
    .rd_side          (grid_rd_side),
    .rd_line          (grid_rd_line),
    .rd_data0         (grid_rd_data0),
    .rd_data1         (grid_rd_data1),
    .side_full        (grid_side_full),
    .side_ctx         (grid_ctx),
    .side_release     (grid_release),
    .side_release_side(grid_release_side),
    .buf_en           (buf_en),
    .buf_we           (buf_we),
    .buf_side         (buf_side),
    .buf_bank         (buf_bank),
    .buf_address      (buf_address),
    .buf_wdata0       (buf_wdata0),
    .buf_wdata1       (buf_wdata1),
    .buf_rdata0       (buf_rdata0),
    .buf_rdata1       (buf_rdata1),
    .buf_side_state   (buffer_state),
    .buf_fill_done    (buf_fill_done),
    .buf_fill_side    (buf_fill_side),
    .buf_ctx          (buf_ctx),
    .saturated        (precoder_saturated),
    .stream_error     (precoder_stream_error)
  );

  // SAMPLE BUFFERS AND IFFT
  logic                   last_fill_side;
  logic                   ifft_done;
  logic                   ifft_done_side;
  logic                   ifft_side;
  logic [1:0][1:0]        ifft_ce;
  logic [1:0][1:0]        ifft_we;
  logic [1:0][1:0][7:0]   ifft_addr;
  logic [1:0][1:0][255:0] ifft_wdata;
  logic [1:0][1:0][255:0] ifft_rdata;
  logic                   cp_start;
  logic                   cp_release;
  logic                   cp_side;
  logic                   cp_rd_en;
  logic                   cp_rd_side;
  logic                   cp_rd_bank;
  logic [7:0]             cp_rd_address;
  logic [255:0]           cp_rd_data0;
  logic [255:0]           cp_rd_data1;

  sample_buffers u_sample_buffers (
    .clk            (core_clk_g),
    .rst            (core_rst),
    .buf_en         (buf_en),
    .buf_we         (buf_we),
    .buf_side       (buf_side),
    .buf_bank       (buf_bank),
    .buf_address    (buf_address),
    .buf_wdata0     (buf_wdata0),
    .buf_wdata1     (buf_wdata1),
    .buf_rdata0     (buf_rdata0),
    .buf_rdata1     (buf_rdata1),
    .buf_fill_done  (buf_fill_done),
    .buf_fill_side  (buf_fill_side),
    .buf_ctx        (buf_ctx),
    .ifft_side      (ifft_side),
    .ifft_ce        (ifft_ce),
    .ifft_we        (ifft_we),
    .ifft_addr      (ifft_addr),
    .ifft_wdata     (ifft_wdata),
    .ifft_rdata     (ifft_rdata),
    .ifft_done      (ifft_done),
    .ifft_done_side (ifft_done_side),
    .rd_en          (cp_rd_en),
    .rd_side        (cp_rd_side),
    .rd_bank        (cp_rd_bank),
    .rd_address     (cp_rd_address),
    .rd_data0       (cp_rd_data0),
    .rd_data1       (cp_rd_data1),
    .cp_start       (cp_start),
    .cp_start_side  (cp_side),
    .cp_release     (cp_release),
    .cp_release_side(cp_side),
    .side_state     (buffer_state),
    .side_ctx       (buffer_ctx),
    .last_fill_side (last_fill_side)
  );

  ifft_engine #(.BFLY_WIDTH(BFLY_WIDTH)) u_ifft_engine (
    .clk                   (core_clk_g),
    .rst                   (core_rst),
    .cfg                   (cfg),
    .side_state            (buffer_state),
    .last_fill_side        (last_fill_side),
    .ifft_done             (ifft_done),
    .ifft_done_side        (ifft_done_side),
    .ifft_side             (ifft_side),
    .ifft_ce               (ifft_ce),
    .ifft_we               (ifft_we),
    .ifft_addr             (ifft_addr),
    .ifft_wdata            (ifft_wdata),
    .ifft_rdata            (ifft_rdata),
    .saturated             (ifft_saturated),
    .transform_cycles      (transform_cycles),
    .transform_cycles_valid(transform_cycles_valid)
  );

  // A clip in the precoder or the IFFT sets SATURATED.
  assign saturated_event = ifft_saturated || precoder_saturated;

  // CYCLIC PREFIX AND FIFO
  logic [64:0] fifo_wdata;
  logic        fifo_wvalid;
  logic        fifo_wfull;
  logic [3:0]  fifo_wlevel;
  logic        fifo_wflush;
  logic [64:0] fifo_rdata;
  logic        fifo_rvalid;
  logic        fifo_rpop;

  cp_inserter u_cp_inserter (
    .clk        (core_clk_g),
    .rst        (core_rst),
    .cfg        (cfg),
    .side_state (buffer_state),
    .side_ctx   (buffer_ctx),
    .cp_start   (cp_start),
    .cp_release (cp_release),
    .cp_side    (cp_side),
    .rd_en      (cp_rd_en),
    .rd_side    (cp_rd_side),
    .rd_bank    (cp_rd_bank),
    .rd_address (cp_rd_address),
    .rd_data0   (cp_rd_data0),
    .rd_data1   (cp_rd_data1),
    .fifo_wdata (fifo_wdata),
    .fifo_wvalid(fifo_wvalid),
    .fifo_wlevel(fifo_wlevel),
    .fifo_wflush(fifo_wflush)
  );

  async_fifo #(.WIDTH(65)) u_sample_fifo (
    .wr_clk(core_clk_g),
    .wr_rst(core_rst),
    .wdata (fifo_wdata),
    .wvalid(fifo_wvalid),
    .wfull (fifo_wfull),
    .wlevel(fifo_wlevel),
    .wflush(fifo_wflush),
    .rd_clk(sample_clk_g),
    .rd_rst(sample_rst),
    .rdata (fifo_rdata),
    .rvalid(fifo_rvalid),
    .rpop  (fifo_rpop)
  );

  // SAMPLE OUTPUT
  sample_output u_sample_output (
    .clk            (sample_clk_g),
    .rst            (sample_rst),
    .port_rst       (sample_port_rst),
    .rate_log2      (rate_log2),
    .run            (sample_run),
    .applied        (sample_applied),
    .underflow_clear(sample_clear),
    .fifo_rdata     (fifo_rdata),
    .fifo_rvalid    (fifo_rvalid),
    .fifo_rpop      (fifo_rpop),
    .tx0_data       (tx0_data),
    .tx0_valid      (tx0_valid),
    .tx1_data       (tx1_data),
    .tx1_valid      (tx1_valid),
    .underflow      (underflow)
  );

  // CORE IDLE
  // Every beat taken counts until its symbol has left, or its packet is dropped: the skid
  // buffers, from the edge that takes it, a packet begun on either stream, the demux and an
  // RE header at the allocator, which waits in the RE skid buffer. With run at 0 no stream
  // starts a packet while these are idle, apart from the flush after a core reset.
  assign units_idle = re_skid_idle
                   && desc_skid_idle
                   && demux_empty
                   && !alloc_busy
                   && grid_side_empty == 2'b11
                   && buffer_state == '0
                   && fifo_wlevel == 4'd0
                   && !fifo_wflush;

  // SCAN
  // The chains are stitched after synthesis and drive scan_out from then on.
  assign scan_out = '0;

endmodule
