RTL comparison: the retimed entry narrowed
==========================================

Sign-off's ``rtl`` check compares the final netlist with the RTL register by register, pairing registers by name. Up to release 1.0 the ``[[retimed]]`` entry of the sign-off configuration named two whole units, ``u_ifft_engine.u_butterfly.*`` and ``u_precoder.*``, although nothing in them is retimed. The real cause is narrower. The RTL reader takes each unpacked register array as a memory, with the first index as the word and every further index folded into the bit, while synthesis names each index. Arrays with one unpacked index come out the same on both sides (``s1_p_re[2][11]``), but those with two do not (``s1_index[5][28]`` in the RTL against ``s1_index[0][0][0]`` in the netlist).

Arrays named apart
------------------

Exactly 18 register arrays in the whole design have two unpacked indices, all in these two units. They are found as the flip-flops whose names carry three indices in the synthesized netlist, and each was checked against its declaration in the RTL. The entry now lists these arrays by their RTL names, and every other register of both units stands outside it.

.. list-table::
   :header-rows: 1

   * - unit
     - arrays
     - what they hold
     - flip-flops
   * - ``u_ifft_engine.u_butterfly``
     - ``s1_index``
     - copies of the cosine and sine table index
     - 180
   * - ``u_ifft_engine.u_butterfly``
     - ``s3_factor``, ``s3_w``
     - operands of the twelve twiddle products
     - 192, 180
   * - ``u_ifft_engine.u_butterfly``
     - ``s4_high``, ``s4_low``
     - partial products
     - 276, 300
   * - ``u_ifft_engine.u_butterfly``
     - ``s5_product``
     - products
     - 372
   * - ``u_precoder.u_phase_multiplier``
     - ``weight_i``, ``weight_q``, ``phase_i``, ``phase_q``
     - operand bytes, four copies each
     - 72 each
   * - ``u_precoder.u_phase_multiplier``
     - ``ii``, ``qq``, ``iq``, ``qi``
     - byte products
     - 68 each
   * - ``u_precoder.u_port0``, ``u_port1``
     - ``code_i``, ``code_q``
     - RE codes per layer and product
     - 64 each

That is 1,500 flip-flops in the butterfly and 816 in the precoder, of the units' 2,285 and 4,165. They remain covered by the equivalence checker's proof of the placed netlist against the RTL (``make equivalence-placed``) and by sign-off's ``equiv`` of the final netlist against the synthesized one.

Synthesis has a setting that names array bits as the RTL reader does. A trial synthesis with it gave the listed arrays the RTL's names, but it also renamed one-dimensional arrays (``u_precoder.current_weights[100]``), gave registers that drive an output port the port's name, and built 78,016 cells against 79,382. Taking it would need a new layout and a whole sign-off run, so it was not taken and ``tools/`` is unchanged.

Run rtl-1
---------

The check ran alone with four threads, ``signoff run --only rtl -j 4`` at commit 0830c6e, in 707 s. Synthesis was rebuilt at this commit and is byte for byte release-2's. The layout was not rebuilt: the final DEF is release-2's, copied into the build folder.

::

  PASS  rtl          7 of 7 items passed, 707 s
          note: not a full proof: 1186 of 48441 compare points rest on 20000 random cycles
  SIGNOFF PARTIAL dunstable_ofdm (not signed off): 1 passed; not run: lock, design, ...

The check prints no figure for a unit. The per-unit counts below are the unit's flip-flops in the netlist less its entries in ``points.txt``, which lists every register and macro input that was not proved.

.. list-table::
   :header-rows: 1

   * - item
     - release-2 (whole units listed)
     - rtl-1 (18 arrays listed)
   * - registers proved
     - 13,990 of 15,173
     - 13,903 of 15,088
   * - clocks, resets
     - 15,021 of 15,021
     - 15,032 of 15,032
   * - macro inputs proved
     - 3,204 of 3,204
     - 3,203 of 3,204
   * - random runs
     - 0 differences in 64 runs
     - 0 differences in 64 runs
   * - butterfly registers proved
     - 1,789 of 2,285
     - 1,792 of 2,285
   * - precoder registers proved
     - 3,479 of 4,165
     - 3,474 of 4,165

The listed arrays do not appear in ``points.txt`` but for the partial and byte products. The 1,186 points that rest on the random runs are:

- ``u_ifft_engine.u_butterfly.s4_high`` (228) and ``s4_low`` (252), listed;
- ``u_precoder.u_phase_multiplier.ii``, ``iq`` and ``qq`` (51 each) and ``qi`` (52, one of them under the netlist's name ``qi[0][0][16]``), listed;
- the products of both port combiners, ``ii_high`` to ``qq_low`` (384), and ``scaled_i``, ``scaled_q`` (72);
- ``i_by_byte`` (17), ``i_scaled`` (6) and ``q_scaled`` (7) of the phase multiplier;
- ``s6_sum_im`` (6), ``s6_sum_re`` (2), ``s1_p_re`` (3) and ``s1_p_im`` (2) of the butterfly, and ``u_ifft_engine.record[0][0]``;
- the ``ce_in`` pin of one sample-buffer SRAM.

Weaknesses
----------

- The whole-unit entry did not take every register of the two units out of the proof. Release-2's ``points.txt`` holds nearly the same 1,183 points, so narrowing the entry changed what it claims rather than what is proved.
- The points left are mostly multiplier stages and the registers that they feed, and they stay unproved whatever the entry lists. They rest on the random runs and on the equivalence checker's proof.
- The RTL register count dropped by 85 and the SRAM's ``ce_in``, proved in release-2, is now undecided. The cause was not found.

Not run: the layout, ``make equivalence-placed``, sign-off's ``equiv`` and every other sign-off check. Neither the RTL nor the netlists changed.

Release 2.0: every register paired
----------------------------------

For release 2.0 the 15 arrays left in the entry (three in the butterfly, eight in the phase fold and two in each port combiner) are written as one-dimensional arrays of packed words, with the two indices folded into one (``s0_index[3 * c + q]``, ``weight_i[4 * byte + copy]``, ``ii[2 * a + b]``, ``code_i[4 * layer + copy]``). A packed inner dimension would have served the names as well, but a select from a signed packed array is unsigned and would have changed the products. A small experiment with synthesis and the RTL reader on four forms of an array showed that only two unpacked indices name bits apart: one unpacked index, a flat packed vector and a packed word in one unpacked index all come out the same on both sides. The function and the flip-flops are unchanged.

The ``[[retimed]]`` entry is gone. Sign-off's ``rtl`` check was run on the synthesized netlist of the rewritten RTL (through an unplaced DEF written from it, since ``--early`` takes no ``--only``), before and after the change:

.. list-table::
   :header-rows: 1

   * - netlist
     - ``rtl``
     - registers proved
     - compare points on random cycles
   * - before, with ``[[retimed]]``
     - PASS
     - 12,038 of 13,201
     - 1,163 of 42,780
   * - after, no ``[[retimed]]``
     - PASS, no register unmatched
     - 11,233 of 12,394
     - 1,161 of 40,463

Pairing every register hardly changes the points that rest on random cycles, because they were never the arrays' names. All 1,161 are registers whose next state the proof leaves undecided, and 64 random runs of 20,000 cycles found no difference in any of them:

.. list-table::
   :header-rows: 1

   * - cause
     - points
   * - multiplier products: the butterfly's ``s2_high_re``, ``s2_high_im`` (22 bits each) and ``s2_low_re``, ``s2_low_im`` (18 each), three of each; the phase fold's ``ii``, ``qq``, ``iq``, ``qi`` (four of 13 bits each); both port combiners' ``ii``, ``qq``, ``iq``, ``qi`` high and low halves (two of 12 bits each)
     - 832
   * - four-input sums with a variable shift and a clip: the butterfly's ``s1_factor`` (twelve of 16 bits), ``s1_y0`` (32) and ``s1_saturated``
     - 225
   * - adder trees after the products: ``i_by_byte[1]``, ``i_scaled`` and ``q_scaled`` bits, and both ports' ``scaled_i`` and ``scaled_q``
     - 93
   * - wide XOR (parity) address bits of the engine's ``fetched`` word (11 bits of ``address[0]`` and ``address[1]``)
     - 11

The release run's own figure is in ``runs/release-2.0.rst``.
