First routed run and whole sign-off
===================================

Route-1 took commit bd66c46 (``BFLY_WIDTH`` 14) from synthesis to GDS with ``make final`` in 5 minutes on four threads, and then through the whole sign-off run, ``signoff run signoff/dunstable_ofdm.toml -j 4``, which took about 70 minutes.

Layout
------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - core side, at 52% utilization
     - 298.08 um (floorplan utilization 51.7%)
   * - cells after routing (fill aside), SLVT share
     - 91,388, 4.4%
   * - setup at SS, core, flow's timer on extracted parasitics
     - +14.7 ps
   * - hold, flow's timer
     - +10.2 ps, with 1,145 hold buffers from the clock-tree stage
   * - global-route overflow
     - 11 tracks on 11 gcell edges
   * - detailed-route violations
     - 0

The clock report (``make clock-report``) at SS on the extracted layout:

::

  clock        flops   skew insertion from port min/mean/max          SRAMs min/max
  core_clk     13820   28.3     242.4      275.7/289.5/304.0            282.2/294.9
  sample_clk     113    3.9     111.6      155.8/157.9/159.7                      -
  ring_clk       316    4.9     128.2      171.0/174.7/175.9                      -
  clock_report: PASS

Sign-off
--------

These checks passed: design, size, structure, equiv, rtl, placement, lvs, grid, power, macros, ir, parasitics and corners. The static drop was 1.26% on VDD and 2.63% on VSS at SS with 4 mW per SRAM.

These failed:

- bench, coverage and gatesim, all on the ``backpressure`` run: the testbench repeated the wrong packet, so its surplus beat fell into a packet that the block rightly dropped. The bench was fixed (commit 288c6b0) and the run passes.
- mutants: the RTL as Yosys reads it failed every run, because Verilator mis-simulates the negative-offset shift that a variable part-select in the precoder becomes. The lanes are now written through constant slices; 29 of 30 and 17 of 20 mutants are caught (commit a88f8a6).
- crossings: scan_out in capture, driven by PLL-clocked flops and timed to test_clk, had no entry.
- slack: scan_in timed into scan-data pins against the PLL clocks (setup -4.7 ns in func, -4.2 ns in capture), scan_out in capture (-4.2 ns), and scan_in hold in shift (-64 ps at SS, 3 endpoints).

  ::

    fail setup/func/SS: -4.7495 ns (at least 0), scan_in[10] to u_sample_fifo.u_write_control_sync.meta[1]$_DFF_P_/SI
    fail hold/shift/SS: -0.064338 ns (at least 0), scan_in[7] to u_cp_inserter.word0[53]$_DFF_P_/SI
    fail output_setup/capture/SS: -4.1559 ns (at least 0), u_precoder.ssb_folded[1][22]$_DFFE_PP_/QN to scan_out[0]

- electrical: ``test_mode``, held by case analysis, was left unbuffered by repair and reached 26 pins at 511 ps of slew (limit 320 ps), and 49 ports met logic with no buffer.

The functional paths between registers met setup and hold in every mode and corner; every miss above starts or ends at a test port.

Fixes for the next run
----------------------

Commit f36c312 bounds scan_in outside shift and scan_out in capture by one test_clk period, keeps scan_in's hold check so that functional hold repair also pads the shift paths, gives ``test_mode`` a buffer tree, and buffers every port.
