{
  "top": "dunstable_ofdm",
  "files": [
    "rtl/ofdm_pkg.sv",
    "rtl/buffer_layout_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/occ.sv",
    "rtl/sram_256x256.sv",
    "rtl/axis_skid.sv",
    "rtl/descriptor_demux.sv",
    "rtl/gold_sequence.sv",
    "rtl/sync_sequence.sv",
    "rtl/allocator.sv",
    "rtl/grid.sv",
    "rtl/weight_fifo.sv",
    "rtl/precoder_phase_multiplier.sv",
    "rtl/precoder_port_combiner.sv",
    "rtl/precoder.sv",
    "rtl/sample_buffers.sv",
    "rtl/twiddle_rom.sv",
    "rtl/ifft_butterfly.sv",
    "rtl/ifft_engine.sv",
    "rtl/cp_inserter.sv",
    "rtl/async_fifo.sv",
    "rtl/sample_output.sv",
    "rtl/ring_node.sv",
    "rtl/revision_bit.sv",
    "rtl/config_regs.sv",
    "rtl/config_core.sv",
    "rtl/config_sample.sv",
    "rtl/dunstable_ofdm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.88889,
      "target_ns": 0.88889
    },
    {
      "port": "sample_clk",
      "period_ns": 2.03451,
      "target_ns": 2.03451
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "test_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "sample_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dunstable_ofdm_tb",
    "files": [
      "tb/dunstable_ofdm_tb.sv",
      "tb/models/fakeram7_256x256.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=scs15",
      "+test=scs30",
      "+test=scs120",
      "+test=mixed",
      "+test=core_reset",
      "+test=sample_reset",
      "+test=ring_reset",
      "+test=backpressure",
      "+test=underflow",
      "+test=ring",
      "+test=test_modes"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dunstable_model.py",
  "macros": [
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_ifft_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
