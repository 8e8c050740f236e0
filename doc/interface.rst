Dunstable-OFDM interface
========================

Dunstable-OFDM takes one NR downlink carrier as RE codes and slot descriptors on two AXI4-Stream inputs, maps it onto the resource grid with its reference signals, precodes two layers onto two antenna ports and sends each port as time-domain I/Q samples with cyclic prefix. Configuration comes over a 16-bit register ring. This note gives everything that is seen at the ports and registers, to the level that a testbench needs.

All field layouts are little-endian: bit 0 of a field is bit 0 of the bus. Complex values (samples, weights, phases) are ``{I[15:0], Q[15:0]}`` with I in the upper half. An RE code is ``{I[7:0], Q[7:0]}``, two's complement.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - function
   * - ``core_clk``
     - in
     - 1
     -
     - south
     - core PLL clock, 1.125 GHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - south
     - core domain reset, active low
   * - ``re_tdata``
     - in
     - 64
     - core
     - west
     - RE codes, two RE pairs a beat
   * - ``re_tvalid``, ``re_tlast``
     - in
     - 1
     - core
     - west
     - AXI4-Stream
   * - ``re_tready``
     - out
     - 1
     - core
     - west
     - AXI4-Stream
   * - ``desc_tdata``
     - in
     - 128
     - core
     - west
     - slot descriptors
   * - ``desc_tvalid``, ``desc_tlast``
     - in
     - 1
     - core
     - west
     - AXI4-Stream
   * - ``desc_tready``
     - out
     - 1
     - core
     - west
     - AXI4-Stream
   * - ``sample_clk``
     - in
     - 1
     -
     - east
     - DAC sample clock, 491.52 MHz
   * - ``sample_rst_n``
     - in
     - 1
     - async
     - east
     - sample domain reset, active low
   * - ``tx0_data``, ``tx1_data``
     - out
     - 32
     - sample
     - east
     - antenna port 0 and 1 sample ``{I, Q}``
   * - ``tx0_valid``, ``tx1_valid``
     - out
     - 1
     - sample
     - east
     - sample strobe, one cycle, at most every other cycle
   * - ``ring_clk``
     - in
     - 1
     -
     - north
     - ring clock, 100 MHz
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - north
     - ring domain reset, active low
   * - ``ring_in_data``, ``ring_in_valid``
     - in
     - 16, 1
     - ring
     - north
     - ring words from the previous node
   * - ``ring_out_data``, ``ring_out_valid``
     - out
     - 16, 1
     - ring
     - north
     - ring words to the next node
   * - ``test_clk``
     - in
     - 1
     -
     - south
     - scan shift clock and OCC slow clock, 100 MHz
   * - ``test_mode``
     - in
     - 1
     - static
     - south
     - 0 in functional operation
   * - ``scan_en``
     - in
     - 1
     - test
     - south
     - 1 shifts, 0 captures
   * - ``occ_core_en``, ``occ_sample_en``
     - in
     - 1
     - test
     - south
     - OCC capture enables
   * - ``scan_in``
     - in
     - 12
     - test
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - 12
     - test
     - south
     - scan chain outputs, 0 while ``test_mode`` is 0

Every output comes from a flip-flop. Every input other than the resets, ``test_mode`` and ``scan_en`` lands on a flip-flop.

Operation
---------

Software writes the carrier settings over the ring, applies them, and sets ``run``. From then on the mapper sends, for every OFDM symbol, one descriptor packet and one RE packet, in symbol order. Each symbol leaves both antenna ports as its cyclic prefix followed by its N body samples, one sample per port every R sample clocks. Both ports carry the same sample index in the same cycle.

A symbol's output starts at most 18,000 core cycles after the later of its two ``tlast`` beats, when no earlier symbol is still in the block (4,096 points). Throughput is one symbol per symbol period at every supported size and spacing, as long as the mapper keeps up.

Descriptor stream
~~~~~~~~~~~~~~~~~

Every symbol has one descriptor packet, ``tlast`` on its last beat:

.. list-table::
   :header-rows: 1

   * - beat
     - content
   * - 0, 1
     - allocation descriptor, bits 127:0 then 255:128
   * - 2
     - symbol phase ``{I, Q}`` in bits 31:0, other bits 0
   * - 3 to 2 + P
     - one weight beat for each precoding RB group (PRG) of the carrier, in ascending PRG order

P is ``ceil(N_RB / 2)`` for 2-RB PRGs, ``ceil(N_RB / 4)`` for 4-RB PRGs and 1 for a wideband PRG, where N_RB is the carrier's ``carrier_rbs``. A weight beat holds ``w00`` (port 0, layer 0) in bits 31:0, ``w01`` in 63:32, ``w10`` in 95:64 and ``w11`` in 127:96. Weights and the phase are Q1.15.

A packet whose ``tlast`` comes before its P weight beats is short: it sets ``STREAM_ERROR``, and the PRGs without a weight beat get zero weights as soon as the ``tlast`` beat has been taken, without waiting for the next packet. The symbol is therefore sent out even when it is the last before ``run`` falls or before the mapper pauses. A packet of the phase beat alone is short unless P is 0, which it is when ``carrier_rbs`` is 0 with 2-RB or 4-RB PRGs. A packet that ends before its phase beat is dropped whole and sets ``REALIGNED``. A packet with more than P weight beats is long: it sets no status bit, and its beats after the P-th are discarded up to and including its ``tlast``. They wait in the precoder's weight FIFO of four beats until the precoder has walked the symbol's last bin, so a long packet can hold ``desc_tready`` low, and the next symbol's allocation with it, until then.

.. list-table:: Allocation descriptor
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 7:0
     - ``slot_tag``
     - slot number modulo 256, also in the RE packet header
   * - 11:8
     - ``symbol``
     - symbol in the slot, 0 to 13
   * - 12
     - ``cp_long``
     - use ``CP_LONG`` for this symbol
   * - 13
     - ``dmrs_symbol``
     - PDSCH DMRS in this symbol
   * - 14
     - ``ptrs_symbol``
     - PTRS in this symbol
   * - 15
     - ``csirs_symbol``
     - CSI-RS in this symbol
   * - 17:16
     - ``ssb_kind``
     - SSB content: 0 none, 1 PSS, 2 PBCH, 3 SSS with PBCH
   * - 19:18
     - ``prg_size``
     - 0: 2 RBs, 1: 4 RBs, 2: wideband
   * - 20
     - ``ptrs_every4``
     - PTRS in every fourth PDSCH RB, else every second
   * - 24:21
     - ``ptrs_offset``
     - PTRS subcarrier in the RB, 0 to 11
   * - 33:25
     - ``pdsch_start_rb``
     - first PDSCH RB
   * - 42:34
     - ``pdsch_rbs``
     - PDSCH RBs, 0 for none
   * - 51:43
     - ``csirs_start_rb``
     - first CSI-RS RB
   * - 60:52
     - ``csirs_rbs``
     - CSI-RS RBs
   * - 64:61
     - ``csirs_k0``
     - first of the two CSI-RS subcarriers in each RB, 0 to 10
   * - 95:65
     - ``dmrs_cinit``
     - Gold-sequence initialization for DMRS and PTRS; in a PTRS symbol, that of the slot's first DMRS symbol
   * - 97:96
     - ``ptrs_rb_offset``
     - PTRS RB offset k_ref^RB among the PDSCH RBs, taken modulo the PTRS RB spacing
   * - 98
     - ``pbch_last``
     - with ``ssb_kind`` 2, this PBCH symbol is the SSB's last
   * - 127:99
     - reserved
     - 0
   * - 158:128
     - ``csirs_cinit``
     - Gold-sequence initialization for CSI-RS
   * - 159
     - reserved
     - 0
   * - 190:160
     - ``pbch_dmrs_cinit``
     - Gold-sequence initialization for the PBCH DMRS
   * - 255:191
     - reserved
     - 0

RE stream
~~~~~~~~~

Every symbol has one RE packet: a header beat with ``slot_tag`` in bits 7:0, ``symbol`` in bits 11:8 and zeros above, then ``ceil(D / 2)`` data beats, ``tlast`` on the last beat (on the header when D is 0). D is the number of data REs of the symbol (PDSCH data and PBCH data). Each data RE takes one 32-bit RE pair, layer 0 code in bits 15:0 and layer 1 code in bits 31:16; a beat holds two pairs, the earlier RE in bits 31:0. When D is odd the last upper pair is ignored. Data REs are taken in ascending subcarrier order. A PBCH RE uses the layer 0 code and ignores the layer 1 code.

Resource-grid mapping
~~~~~~~~~~~~~~~~~~~~~

Subcarrier k runs from 0 to K - 1, K = 12 N_RB, RB n = k / 12, j = k mod 12. Each RE of each layer takes the first rule that applies:

1. SSB, when ``ssb_kind`` is not 0 and ``SSB_START`` <= k < ``SSB_START`` + 240, with m = k - ``SSB_START``. Layer 1 is 0. Layer 0:

   - PSS symbol: PSS value ``d_PSS(m - 56)`` for 56 <= m <= 182, else 0.
   - SSS symbol: SSS value ``d_SSS(m - 56)`` for 56 <= m <= 182; PBCH for m <= 47 and m >= 192; else 0.
   - PBCH symbol: PBCH for every m.
   - PBCH: the PBCH DMRS where m mod 4 = ``CELL_ID`` mod 4, else a data RE. One ``pbch_dmrs_cinit`` sequence runs over the SSB's three PBCH symbols in ascending m, then in symbol order (TS 38.211 clause 7.4.3.1). The DMRS takes QPSK value i0 + i, where i counts from 0 at the lowest PBCH DMRS RE of the symbol, and i0 is 0 in a PBCH symbol without ``pbch_last``, 60 in an SSS symbol and 84 in a PBCH symbol with ``pbch_last``.

2. CSI-RS, when ``csirs_symbol`` is set, ``csirs_start_rb`` <= n < ``csirs_start_rb`` + ``csirs_rbs`` and j = ``csirs_k0`` + k' with k' = 0 or 1: value v = QPSK value 2n + k' of the ``csirs_cinit`` sequence. Layer 0 is v; layer 1 is v for k' = 0 and -v for k' = 1. These are the two ports of TS 38.211 clause 7.4.1.5.3 with density 1 and fd-CDM2.

3. PDSCH, when ``pdsch_start_rb`` <= n < ``pdsch_start_rb`` + ``pdsch_rbs``:

   - DMRS symbol: for even k, value r = QPSK value k / 2 of the ``dmrs_cinit`` sequence; layer 0 is r, layer 1 is r when k mod 4 = 0 and -r when k mod 4 = 2. For odd k both layers are 0.
   - PTRS, when ``ptrs_symbol`` is set, ``(n - pdsch_start_rb) mod K_PT`` = ``ptrs_rb_offset mod K_PT``, with K_PT = 4 when ``ptrs_every4`` is set and 2 otherwise, and j = ``ptrs_offset``: layer 0 is QPSK value ``floor(k / 2)`` of the ``dmrs_cinit`` sequence, layer 1 is 0. This is TS 38.211 clause 7.4.1.2.2 with k_ref^RB = ``ptrs_rb_offset``, which software computes from n_RNTI.
   - Otherwise a data RE.

4. Otherwise both layers are 0.

QPSK value i of a sequence is ``I = (1 - 2 c(2i)) A`` and ``Q = (1 - 2 c(2i + 1)) A``, with A = ``RS_AMP`` bits 6:0. The Gold sequence is that of TS 38.211 clause 5.2.1: ``x1(0) = 1``, ``x1(1..30) = 0``, ``x1(n + 31) = x1(n + 3) ^ x1(n)``, ``x2(0..30)`` the bits of ``c_init``, ``x2(n + 31) = x2(n + 3) ^ x2(n + 2) ^ x2(n + 1) ^ x2(n)``, ``c(n) = x1(n + 1600) ^ x2(n + 1600)``.

PSS and SSS are those of TS 38.211 clause 7.4.2, with N_ID2 = ``CELL_ID`` mod 3 and N_ID1 = ``CELL_ID`` / 3, as BPSK on I: ``I = d A_sync``, ``Q = 0``, A_sync = ``SYNC_AMP`` bits 6:0.

Precoding
~~~~~~~~~

For every subcarrier k the precoder forms port p's value from the two layer codes x0 and x1 and a 2x2 weight set w:

``y_p = sat16((w_p0 x0 + w_p1 x1 + 128) >>> 8)``

computed separately on I and Q with the complex products exact. The weight set is chosen per RE:

- SSB REs: the ``SSB_W`` registers.
- CSI-RS REs: the identity, w00 = w11 = 1.0 (0x7fff), w01 = w10 = 0.
- All other REs of PDSCH RBs: the weights of the PRG that holds RB n. PRG g covers RBs 2g to 2g + 1, 4g to 4g + 3, or the whole carrier.
- Other REs: both values are 0.

Each weight set is first multiplied by the symbol's phase: ``w' = sat16((w phase + 2^14) >>> 15)`` on I and on Q, the complex product exact. The identity is taken as 0x7fff, so ``w'`` of the CSI-RS diagonal is ``sat16((0x7fff phase + 2^14) >>> 15)``.

Subcarrier k goes to IFFT bin ``(k - K / 2) mod N``. Bins K / 2 to N - K / 2 - 1 are 0.

IFFT and scaling
~~~~~~~~~~~~~~~~

The transform is the N-point inverse DFT without the 1 / N factor, computed by decimation in frequency in radix-4 passes and, for 512 and 2,048 points, one final radix-2 pass. Pass p of a radix-4 transform has stride ``s = N / 4^(p+1)`` for 4,096 and 1,024 points, and ``s = N / 4^(p+1)`` with the last pass of stride 1 radix-2 for 512 and 2,048 points. For each butterfly with inputs a, b, c, d at offsets 0, s, 2s, 3s of a group of 4s, and position x in the group (0 <= x < s):

- ``u0 = a + b + c + d``, ``u1 = (a - c) + j(b - d)``, ``u2 = (a + c) - (b + d)``, ``u3 = (a - c) - j(b - d)``, exact.
- ``t_q = sat16(round(u_q / 2^shift))``, where shift is that pass's field of ``SCALE`` and ``round(v / 2^s) = (v + 2^(s-1)) >>> s`` for s > 0.
- ``y0 = t0``; ``y_q = sat16((t_q W(q x N / (4 s)) + 2^(B-2)) >>> (B-1))`` for q = 1 to 3, on I and Q with the complex product exact, B = ``BFLY_WIDTH``.

A radix-2 pass takes ``u0 = a + b`` and ``u1 = a - b`` with no twiddle. The twiddle ``W(e) = e^{+j 2 pi e / N}``, indexed at 4,096 points (``e4 = e 4096 / N``), comes from two tables for i = 0 to 512, ``C[i] = floor(M cos(2 pi i / 4096) + 0.5)`` and ``S[i] = floor(M sin(2 pi i / 4096) + 0.5)``, M = 2^(B-1) - 1. With q = e4 >> 10 and r = e4 mod 1024, ``(c, s) = (C[r], S[r])`` for r <= 512 and ``(S[1024 - r], C[1024 - r])`` above. The twiddle is then ``(c, s)``, ``(-s, c)``, ``(-c, -s)`` or ``(s, -c)`` for q = 0 to 3.

A saturation anywhere, in the phase folding, in a port's precoding sum or in a butterfly, sets the ``SATURATED`` status bit.

Cyclic prefix and output
~~~~~~~~~~~~~~~~~~~~~~~~

Each symbol leaves as samples N - L to N - 1 of its transform, then samples 0 to N - 1, where L is ``CP_LEN`` or ``CP_LONG`` by the symbol's ``cp_long``. The sample side sends one sample pair every R sample clocks, with R set by ``RATE`` as the ``FFT`` register gives it and ``tx0_valid`` and ``tx1_valid`` high together for one cycle. Symbols follow each other with no gap while the block keeps up. When a sample is due and none is ready, no valid is given for that slot and the ``UNDERFLOW`` status bit is set; this is not counted before the first sample after ``run`` is set, nor while ``run`` is 0, nor after a sample reset before output restarts.

Register ring
-------------

The ring is a daisy chain of nodes, one per hardened copy. Every node passes each ring word to ``ring_out`` one ``ring_clk`` cycle after it arrives, so the words of a frame stay on consecutive cycles. A frame is three words with ``valid`` high on consecutive cycles: a header, an address and a data word. Frames may follow each other with no idle cycle.

.. list-table:: Header word
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 15
     - ``done``
     - set by the node that served the frame
   * - 14
     - ``write``
     - 1 write, 0 read
   * - 13:10
     - ``hops``
     - nodes still to pass before the target
   * - 9:0
     - reserved
     - 0, passed unchanged

A node passes a frame with ``done`` set unchanged. It passes a frame with ``done`` clear and ``hops`` above 0 with ``hops`` decremented. It serves a frame with ``done`` clear and ``hops`` 0: a write loads the data word into the addressed register, a read replaces the data word with the register's value, and in both cases the node sets ``done``. A read of an unused address returns 0; a write to an unused or read-only address is ignored, and ``done`` is still set. Software addresses the first node with ``hops`` 0 and the second with ``hops`` 1, and checks ``done`` when the frame comes back.

A word that arrives without ``valid`` resets the frame's word count, so a frame cut short is dropped by every node, and the next valid word is a header.

Registers
~~~~~~~~~

Bits outside the fields read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - 0x00
     - ``ID``
     - R
     - 0x0FD1
     - block identity
   * - 0x01
     - ``CONTROL``
     - RW
     - 0
     - bit 0 ``run``; bit 1 ``apply``, write 1 to request an apply, reads 1 while it is in progress; bit 2 ``clear``, while 1 the sticky status bits are held clear
   * - 0x02
     - ``STATUS``
     - R
     -
     - bit 0 ``apply_busy``; bit 1 ``apply_refused``; bit 2 ``core_apply_needed``; bit 3 ``sample_apply_needed``; bit 4 ``core_idle``; bit 5 ``UNDERFLOW``; bit 6 ``SATURATED``; bit 7 ``REALIGNED``; bit 8 ``STREAM_ERROR``
   * - 0x03
     - ``REVISION``
     - R
     - 0x0300
     - bits 15:8 the major and bits 7:0 the minor release number of the layout (0x0300 for release 3.0). Each bit is a tie cell chosen in metal, so a metal-only revision changes the value without a new base layer.
   * - 0x04
     - ``FFT``
     - RW
     - 0x0013
     - bits 1:0 ``fft_size`` (log2 N - 9); bits 6:4 ``RATE`` (log2 R, 1 to 6). ``RATE`` 0 and 7 are stored and read back as written; 0 acts as 1 (R = 2) and 7 as 6 (R = 64).
   * - 0x05
     - ``CARRIER_RBS``
     - RW
     - 264
     - bits 8:0 N_RB, 12 N_RB < N
   * - 0x06
     - ``CP_LEN``
     - RW
     - 288
     - bits 11:0, samples
   * - 0x07
     - ``CP_LONG``
     - RW
     - 416
     - bits 11:0, samples
   * - 0x08
     - ``SCALE``
     - RW
     - 0x056A
     - bits 2p+1:2p, right shift of pass p, 0 to 2
   * - 0x09
     - ``AMPLITUDE``
     - RW
     - 0x7F5B
     - bits 6:0 ``RS_AMP``, bits 14:8 ``SYNC_AMP``
   * - 0x0A
     - ``SSB_START``
     - RW
     - 0
     - bits 11:0, subcarrier
   * - 0x0B
     - ``CELL_ID``
     - RW
     - 0
     - bits 9:0
   * - 0x0C
     - ``IFFT_CYCLES``
     - R
     - 0
     - the largest number of core cycles, since the last core reset or ``clear``, from the cycle in which the engine takes a filled buffer side to its last butterfly write, over both ports' transforms of one symbol
   * - 0x10 to 0x17
     - ``SSB_W``
     - RW
     - w00 = w11 = 0x7fff
     - w00 I, w00 Q, w01 I, w01 Q, w10 I, w10 Q, w11 I, w11 Q

Registers 0x04 to 0x17 are the carrier settings. Writes change only the ring's staged copy; the core and sample domains use theirs, which an apply loads. Sticky bits 5 to 8 are set in their own domain and read through synchronizers, so a read can lag an event by up to five ``ring_clk`` cycles.

Apply and run
~~~~~~~~~~~~~

An apply is a level request from the ring domain, acknowledged by the core domain. The core loads its copy on the synchronized rising edge of the request, then passes ``RATE`` to the sample domain by a second request and acknowledge. ``apply_busy`` stays 1 until both acknowledges have returned and fallen. An apply requested while ``run`` is 1 or ``core_idle`` is 0 is refused: nothing is loaded and ``apply_refused`` is set until the next accepted apply. An apply written together with ``run`` = 1 is refused. The core judges the request at its synchronized rising edge, with its own synchronized ``run`` and its own ``core_idle``, which counts a beat taken in that cycle. An apply written while ``apply_busy`` is 1 is dropped: it is neither performed nor refused, ``apply_refused`` keeps its value, and only the write's ``run`` and ``clear`` bits take effect. Software therefore waits for ``apply_busy`` to read 0 before it writes the next apply.

``run`` reaches the core and sample domains through synchronizers. While the core sees ``run`` at 1 and holds applied settings, both streams are read whenever there is room. Otherwise, that is while it sees ``run`` at 0 or after a core reset until the next accepted apply, a stream takes a beat only to finish a packet that it has begun, or to start the one packet that the allocator waits for. The allocator waits for an RE packet when it holds an allocation descriptor (beats 0 and 1) and no RE header is at its input, and for a descriptor packet when an RE header is at its input and no allocation descriptor is held; the waited-for stream must also have no beat in its skid buffer and no packet begun. The allocator starts every symbol of which it holds the allocation descriptor and the RE header, whatever ``run`` is, so every symbol of which a beat was taken is sent out and ``core_idle`` rises once the last has left the FIFO. The exceptions are packets that realignment discards, the first packet after a core reset, and the symbols that a core or sample reset loses. A packet that the mapper leaves unfinished, or whose partner it does not offer, holds ``core_idle`` at 0 until the mapper completes the pair or the core is reset. After a core reset each stream's first packet is taken and discarded whatever ``run`` is (Resets). Note that ``core_idle`` also reads 0 while the sample domain is in reset, because the FIFO's write side holds its flush until the sample side has left reset. An apply is therefore refused for as long as ``sample_rst_n`` is low, for example while the sample clock is not yet running at bring-up.

Resets
------

Each reset input is synchronized into its own domain, on assertion and on release, so every port changes only on its own clock. The flip-flops that drive ``re_tready``, ``desc_tready`` and ``txN_valid`` are cleared one cycle before the logic behind them enters reset, and rise one cycle after it leaves reset. Each reset input must stay low for at least three cycles of its own clock. In test mode the synchronizers are bypassed and this limit does not apply.

.. list-table::
   :header-rows: 1

   * - reset alone
     - outcome
   * - core
     - ``re_tready`` and ``desc_tready`` fall at the third ``core_clk`` edge after ``core_rst_n`` falls. The grid and sample buffers are emptied and the FIFO is flushed from both sides, so the samples in flight are lost. The core copy of the carrier settings returns to its reset values and ``core_apply_needed`` is set. After the release the streams are read again and each is discarded up to and including its first ``tlast``. Output starts again with the first symbol after an apply and ``run``.
   * - sample
     - ``tx0_valid`` and ``tx1_valid`` fall at the third ``sample_clk`` edge after ``sample_rst_n`` falls. The FIFO is flushed from both sides. The symbol leaving the ports is cut, and the rest of the symbol that the CP inserter is reading is dropped, which is the next one when the cut symbol's last samples are already in the FIFO. The sample copy returns to its reset value and ``sample_apply_needed`` is set. After the release the sample domain asks the core for its copy, with no apply. ``sample_apply_needed`` clears only when the sample domain receives an applied core copy, so after a power-up it stays 1 until the first accepted apply. Output restarts with the next symbol that the CP inserter starts.
   * - ring
     - The ring node, the staged registers and ``CONTROL`` return to their reset values. A ring reset loads nothing into the core or sample copies, so the carrier keeps running with its applied settings until ``run`` is seen low. Because ``run`` resets to 0, the block stops once the symbols of which a beat was taken have been sent. The sticky status bits and ``IFFT_CYCLES`` are kept, and read again within five ``ring_clk`` cycles of the release. ``ring_out_valid`` falls at the fourth ``ring_clk`` edge after ``ring_rst_n`` falls and stays 0 until the release. The node drops ring words for three ``ring_clk`` edges after ``ring_rst_n`` rises, so a frame that reaches it then does not come back.

A transfer offered in the first cycle after a reset input is released is not accepted: ``tready`` rises three ``core_clk`` edges later. After a core reset the mapper starts each stream with one beat that has ``tlast`` set; that beat is discarded.

Realignment
~~~~~~~~~~~

The allocator compares the RE packet's header with the allocation descriptor at the start of every symbol. With ``d = (re_tag - desc_tag) mod 256``, the RE stream is ahead when d is 1 to 127, or d is 0 and its ``symbol`` is larger; it is behind otherwise, unless both match. An RE packet that is behind is discarded up to its ``tlast``; a descriptor packet that is behind is discarded whole. Either sets ``REALIGNED``. A packet that is discarded as behind sets ``REALIGNED`` alone, whatever its length. An RE packet whose ``tlast`` comes before or after its D data REs sets ``STREAM_ERROR``; missing REs are 0, and surplus beats are discarded up to ``tlast``.

Test modes
----------

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - core and sample trees
     - ring tree
   * - functional
     - 0
     - x
     - PLL clock, gate open
     - ``ring_clk``
   * - scan shift
     - 1
     - 1
     - ``test_clk``
     - ``test_clk``
   * - capture
     - 1
     - 0
     - two PLL pulses from each OCC whose ``occ_*_en`` is 1
     - ``test_clk``

With ``test_mode`` at 0 the core and sample trees take their PLL clock directly, whatever ``test_clk`` or the select latch holds. In test mode each OCC's select follows ``scan_en`` through a latch that is open while ``test_clk`` is low, and switches only while its gate is closed. In capture the OCC opens its gate for exactly two PLL cycles, counted from its retimed select synchronized into the PLL domain, once per fall of ``scan_en``. ``scan_en`` must then stay low for at least 10.9 ns when ``occ_core_en`` is 1 and 18.3 ns when ``occ_sample_en`` is 1. Where ``scan_en`` moves only within 4.5 ns after a ``test_clk`` rise, it rises at least one ``test_clk`` cycle after its fall for the core OCC and two cycles for the sample OCC. A shorter capture can return the mux to ``test_clk`` during the second pulse, which is then cut short. ``scan_out`` is 0 while ``test_mode`` is 0.

Shared resources
----------------

.. list-table::
   :header-rows: 1

   * - resource
     - contenders
     - outcome
   * - grid side
     - allocator filling, precoder reading
     - each side has one owner at a time; the allocator waits for an empty side, the precoder for a full one
   * - sample buffer side
     - precoder, IFFT, CP inserter
     - owned in turn (fill, transform, play); no two units reach one side in a cycle
   * - sample buffer bank
     - two reads or writes of one unit
     - the schedule puts at most one access on each bank per cycle
   * - weight FIFO
     - descriptor stream, precoder
     - the stream waits while the FIFO is full; weights are used in stream order
   * - ring registers
     - frame write, apply in progress
     - a write during an apply changes only the staged copy; the apply loads the values staged when the core saw its request
   * - reset and traffic
     - a reset meeting a beat
     - a beat accepted before ``tready`` falls is dropped with the rest of the domain's state
