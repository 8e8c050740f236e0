Precoder checks after a three-cycle core reset
==============================================

The interface note allows a reset input to stay low for as few as three cycles of its own clock. No bench run held one that short until commit 9c1ae2f, and a core reset of exactly three cycles in the precoder's fill stopped the simulation of release 3.0's RTL (964407a) on a precoder assertion. The function was sound. Only the checks read back across the reset.

Cause and fix
-------------

``core_rst_n`` falls just after edge 0 and rises just after edge 3, so the domain reset ``rst`` is sampled high at edges 4, 5 and 6. Where the cycle ending at edge 4 holds a sample-buffer read, the reset clears that read's write-back, which would have come at edge 7. ``disable iff (rst)`` covers only the edge at which a check is evaluated, so at edge 7 ``a_write_back`` took ``$past(buffer_read, 3)``, the read of edge 4, found no write and failed. ``a_write_back_late`` (four cycles back), ``a_no_pending_read`` (one to four) and ``a_pair_together`` (one) read back the same way. With longer resets the oldest cycle they read always lay inside the reset, which is why the bench's resets of 8 to 63 cycles never showed it.

Commit 284d0f5 counts the cycles since ``rst`` in a register that feeds the assertions alone, and each check now starts only once as many cycles have passed as it reads back. The count is taken from sampled values, so it does not depend on how a simulator samples ``rst`` for ``disable iff``. The IFFT engine's checks read no ``$past``. Their read log is cleared by the reset, and their time registers follow the data from read to write, so they were left as they are.

Test
----

Bench run ``core_reset`` keeps its three resets of 63 cycles and adds three of exactly three cycles in the precoder's fill of the second symbol after the restart symbol. Each is counted from the take of a descriptor beat, because the precoder takes its weight beats at fixed points of the fill.

.. list-table::
   :header-rows: 1

   * - reset
     - fill of symbol
     - fall after descriptor beat
     - place in the fill
     - cycle ending at the fourth edge, 964407a's RTL
   * - 0
     - 5
     - 12, 41 cycles later
     - cycle 92 of 4,098
     - sample-buffer read
   * - 1
     - 4
     - 93, 41 cycles later
     - cycle 2,036
     - sample-buffer read
   * - 2
     - 3
     - 134, 1,001 cycles later
     - cycle 3,980
     - sample-buffer read

The last column was read from the precoder's ``buf_en`` and ``buf_we`` in a debug build that was not kept. Counts one cycle shorter put all three resets on writes, and no check failed there.

On 964407a's RTL with the new bench, the simulator that sign-off uses stops at the first reset::

  112616.741 ns three-cycle core reset 0 in the fill of symbol 5, 41 cycles after descriptor beat 12
  [112624.000 ns] %Error: precoder.sv:820: Assertion failed in dunstable_ofdm_tb.dut.u_precoder.a_write_back: 'assert' failed.

The other simulator carries on past a failed assertion and fails ``a_write_back`` after each of the three (at 112,623.8, 148,781.4 and 186,668.8 ns), with every sample equal to the model. On 284d0f5's RTL the run passes in both simulators, and all twelve runs pass. The twelve runs took 34.1 s before the change and 35.6 s after it, one pass each on a shared machine, against the 40 s that sign-off allows.

Netlist and layout
------------------

Synthesis drops the counter as unused (it is listed as removed in the synthesis stages' table), and the netlist of 284d0f5 at ``THREADS=6`` is byte-identical to that of 964407a. Both were built on this machine from their commits with the flow to ``make eco``. The routed netlist, the DEF and the SPEF are identical too. The GDS files differ only in the time stamps of their library and structure records, and KLayout's layout comparison found their 285 cells identical. The equivalence check of 284d0f5's RTL against 964407a's routed netlist, in functional mode (``scan_en`` and ``test_mode`` at 0, ``scan_out`` taken off), gave::

  Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free (not paired one to one), assuming inputs held at constants: scan_en=0, test_mode=0

So no layout, ECO or metal change was needed. ``REVISION`` still reads 0x0300.

Sign-off run
------------

Run ``release-14`` used two clean clones of 9c1ae2f with empty build folders. In the first, ``make release THREADS=6`` built the layout and passed every own check, with the same lines as ``release-13`` (for example ``vt_share: PASS SLVT 8.2 % of 94925 cells`` and ``spare_cells: PASS 74 groups, 1184 spare cells``). Its sign-off run was stopped unfinished at the end of the session, with no check failed up to then. In the second, ``make handoff THREADS=4`` passed (LEF, pin table and the six SDC read checks), and ``signoff run signoff/dunstable_ofdm.toml -j 6 --release`` ran on the same build. Its record check compared with release-13's committed figures::

  PASS  faults       3 of 3 items passed, 535 s
  PASS  record       16 of 16 items passed, 0 s
  figures: bench_ifft_cycles=12297 synth_cells=75924 die_area_um2=90144 core_area_um2=87569 cell_area_um2=13291 wire_length_um=1.4709e+06 power_mw=114.47 period_ns=0.88889 setup_slack_ns=0.0611 hold_slack_ns=0.021686 timed_endpoints=83903 exceptions=48 excepted_endpoints=4602 max_delays_ns=12.923
  SIGNOFF PASS dunstable_ofdm: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

In the project's folder, ``signoff run --only lock`` passed.

Not run or not checked: the new resets' placement is seen only from the ports, so an RTL change that moves the precoder's pipeline by a cycle can move them onto writes, and the run would then pass without meeting the hazard. The counts also fit only this case (2-RB PRGs, 4,096 points, descriptor beats offered every cycle). No test holds the sample or ring reset input low for exactly three cycles.
