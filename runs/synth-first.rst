First synthesis
===============

The first synthesis of the whole block (``make synth``) mapped the RTL at the functional clocks of
``constraints/func.sdc`` onto the SS libraries (0.63 V, 100 C) with LVT, RVT and SLVT offered, and
``BFLY_WIDTH`` = 16. It took 15 s on four threads. The RTL was still changing, so the block was
synthesized again a few minutes later, and both results are given below.

Size
----

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - rebuild
   * - all cells (SRAMs included)
     - 72,061
     - 73,147
   * - logic cells (buffers and ties aside)
     - 71,925
     - 72,999
   * - flip-flops
     - 13,403
     - 13,414
   * - SRAMs
     - 12
     - 12
   * - SLVT share of the cells
     - 5.9%
     - 6.1%
   * - area, um2 (SRAMs 33,516 of it)
     - 43,251
     - 43,357

The block is about a third larger than the 54,000 cells that the plan estimated, mostly in the
precoder (17,000 cells alone, against 9,500), and well inside the limit of 150,000 logic cells.

Timing at SS
------------

The synthesis estimate, with its own model of wires, buffers and clock tree, met the core clock
with 1 ps to spare (2 ps in the rebuild). Its latest path is in the butterfly's complex multiply:

::

  Note: [FLOW-040] 72061 cells, 13405 of them registers, area 43250.6; the clock of 889 ps is met with 1 ps to spare
  Note: [FLOW-046] the latest path runs from u_ifft_engine.u_butterfly.s4_high[2][0][0]$_DFF_P_/QN
                   to u_ifft_engine.u_butterfly.s5_product[2][0][32]$_DFF_P_/D

Timed in the layout tool's STA with ideal clocks, no wires, the 5% derates and ``func.sdc``, the
worst path of each clock was:

.. list-table::
   :header-rows: 1

   * - clock
     - slack, ps
     - worst path
   * - core_clk
     - +54.7
     - ``u_precoder.u_phase_multiplier.phase_q[1][1]`` to ``qq[1][1][16]``
   * - sample_clk
     - +418.1
     - ``u_sample_output.tx0_data[0]`` to the port ``tx0_data[0]`` (1,000 ps outside)
   * - ring_clk
     - +4,339
     - port ``ring_in_valid`` to ``u_ring_node.ring_out_data[11]`` (5 ns outside)
   * - crossings
     - +342.4
     - ``u_sample_fifo.memory[1][64]`` to ``u_sample_output.tx0_data[0]``, bound 888.89 ps

In the rebuild the core path moved into the butterfly (``s4_low[1][3][9]`` to ``s5_product[1][3][32]``,
+54.3 ps), and the others stayed within 30 ps. Synthesis's own report, which leaves high-fanout
nets unbuffered, showed -192 ps from ``u_ifft_engine.u_butterfly.s1_index[0][4]`` (80 loads) to
``s2_sin[0][1]`` in the first run, and -166 ps from ``u_allocator.pbch_shift_count[0]`` (124
loads) to ``pbch_window[2]`` in the rebuild. Both are fan-out trees that placement buffers.

Assessment
----------

The core clock has no margin for wires, clock skew and the scan multiplexers (about 18 ps a path).
The paths to watch after placement are the butterfly multiply (``s4_*`` to ``s5_product``), the
twiddle lookup (``s1_index`` to ``s2_sin`` and ``s2_cos``) and the precoder's phase multiplier. If
they fail after the clock tree, the next step is a further pipeline stage in the RTL, not
constraints.

Checks on this netlist
----------------------

- ``signoff run --early`` on the netlist: SIGNOFF PARTIAL, with sdc, constrained and exceptions
  passing in all three modes (48 exceptions, each with its reason). The first attempt failed
  twice: the reset inputs had no bound in capture, and ``ring_rst_n`` falls under the ring's 5 ns
  budget in shift, not the 4.5 ns of the other ports. Both were fixed in the constraints.
- ``make equivalence``: the netlist is equivalent to the RTL with ``scan_en`` held at 0 (43 s).
- Not run: placement, clock tree and anything after them, hold, the crossing structure check
  (it needs the final netlist) and the bench on the netlist.
