Dunstable-OFDM specification
============================

Dunstable-OFDM maps one NR downlink carrier onto the resource grid, precodes two layers onto two antenna ports and modulates each port with an inverse FFT of up to 4,096 points and a cyclic prefix. It is one hardened block of a vector signal generator ASIC, which places two copies, one per RF output pair. The block is implemented flat as the level ``dunstable_ofdm`` in ASAP7 and is signed off at 1.125 GHz in functional, scan-shift and at-speed capture modes.

The external behaviour, every format and every register are in the Dunstable-OFDM interface note. This document covers the structure behind it: the units, the memories and their schedules, the symbol timing, the clocks, the floorplan and the test structure, with the sizes and margins that follow.

Function
--------

.. list-table::
   :header-rows: 1

   * - item
     - range
   * - carrier
     - one, up to 200 MHz, 15, 30, 60 or 120 kHz spacing
   * - layers and antenna ports
     - two layers onto two ports
   * - transform
     - 512, 1,024, 2,048 or 4,096 points
   * - output rate
     - N times the spacing, 7.68 to 245.76 Msps per port
   * - rate divider R
     - 2 to 64, a power of two, in sample clocks per sample
   * - butterfly and twiddle width
     - ``BFLY_WIDTH`` = 14 at the top level (14 to 18 allowed)

Data flow
---------

::

  re_*   -> skid -> allocator + RS generators -> grid (4 SRAM) -> precoder -> sample buffers (8 SRAM) <-> IFFT engine
  desc_* -> skid -> descriptor demux -^            weight FIFO -^       |
                                                                     CP inserter -> async FIFO -> sample output -> tx0_*, tx1_*
  ring_* -> ring node -> registers -> core copy -> sample copy

.. list-table::
   :header-rows: 1

   * - unit
     - modules
     - job
   * - stream input
     - ``axis_skid``, ``descriptor_demux``
     - register both streams; split allocation descriptors from phase and weight beats
   * - allocator
     - ``allocator``, ``gold_sequence``, ``sync_sequence``
     - build 16-RE lines of both layers from data REs, reference signals and zeros; write a grid side
   * - grid
     - ``grid``
     - two sides (ping-pong), each one SRAM per layer, 256 lines of 16 RE codes
   * - precoder
     - ``precoder``, ``weight_fifo``
     - one RE of both layers per cycle through the RE's weight set; fills the buffer a bin pair at a time
   * - sample buffers
     - ``sample_buffers``
     - per port two sides, each two banks of 256 words of 8 samples
   * - IFFT engine
     - ``ifft_engine``, ``ifft_butterfly``, ``twiddle_rom``
     - in-place transform of both ports, one radix-4 butterfly per cycle
   * - output
     - ``cp_inserter``, ``async_fifo``, ``sample_output``
     - prefix then body for both ports in lockstep, across to the sample clock, one sample pair every R cycles
   * - configuration
     - ``ring_node``, ``config_regs``, ``config_core``, ``config_sample``
     - register ring, staged settings, core and sample copies loaded by handshake
   * - clocks and resets
     - ``occ``, ``clock_gate``, ``clock_mux``, ``reset_sync``, ``sync_2ff``
     - on-chip clock controllers, ring test mux, reset synchronizers, synchronizers

Every SRAM stands behind ``sram_256x256``, which wraps ``fakeram7_256x256``. A grid SRAM output passes at most a side multiplexer before a flip-flop, so its read path is clock-to-output, wire, one mux and setup. A sample-buffer output passes the side multiplexer and then one AND-OR level that picks the bank for the precoder and the CP inserter, or the bank and the port for the engine's operand words, with registered selects.

Planned size
~~~~~~~~~~~~

The architecture plan (section "Data flow and units") first estimated about 54,000 cells at ``BFLY_WIDTH`` = 16 and about 48,000 at 14, since the butterfly and the twiddle tables grow with the square of the width. Its rows add up to 54,800, and to about 49,400 with the butterfly and twiddle rows scaled to 14 bits. Synthesis at ``BFLY_WIDTH`` = 14 gives 75,355 cells, 12,387 of them flip-flops, with the three-stage butterfly and the block schedule (commit c74b8cc). Release 1.0 gave 79,370 cells and 14,261 flip-flops, and sign-off's size check counted 79,273 of them with the 97 buffers and ties aside. The corrected plan is about 80,000 cells, with the unit sizes below, and the synthesized block meets it. The design is neither padded nor cut to approach either figure.

The flat netlist keeps unit names only on its flip-flops and OCC cells, so the units are counted with ``make synth-units``. It runs the same synthesis script with every unit below the top kept as a module, the unit's submodules flattened into it, and writes ``doc/unit_cells.rst``. No logic is optimised across the kept borders, so the units add up to 77,534 cells, 2.9% more than the flat netlist. Their flip-flops agree unit by unit with the 12,387 cells of the flat netlist that carry a unit prefix, apart from ten in the test structures. No module below the units is kept, because the six copies of the twiddle table then keep the outputs that the flat netlist drops and the count grows to 96,437. The twelve SRAMs are not counted. Synchronizers are counted in the unit that instantiates them.

.. list-table::
   :header-rows: 1

   * - unit
     - first estimate
     - cells at ``BFLY_WIDTH`` 14
     - reason for the difference
   * - allocator and reference signals, with the AXI skid buffers and the descriptor demux
     - 7,500
     - 10,310
     - The allocator classifies all 16 REs of a line in a three-stage plan and holds two 256-bit grid lines, the descriptor copy, a 128-bit PBCH window and three 32-bit Gold generators, 2,486 flip-flops with the skid buffers.
   * - grid
     - 1,500
     - 835
     - Under the estimate, because the grid holds little more than the side state and the selects in front of its four SRAMs.
   * - precoder
     - 9,500
     - 24,931
     - Each port's complex multiply-accumulate takes its eight 16 x 8 products as sixteen byte products over four stages and the weight folding takes its four 16 x 16 products as sixteen 8 x 8 products over five, both with operand copies for each product, and the weight FIFO, the three weight sets, the two grid lines and the read and write words of the pair fill bring the flip-flops to 4,753.
   * - IFFT engine, butterfly and twiddles
     - 29,500 (about 24,100 at 14 bits)
     - 30,247
     - Each of the butterfly's three twiddle multiplies is taken as two sums of two products, over the high and the low bits of the 15-bit twiddle, in three register stages and a stage for the table index (1,010 flip-flops), and the twiddles come from six copies of the octant table that split the index fan-out. The engine keeps three operand words and twelve held results (1,152 flip-flops) behind 256-bit lane multiplexers, and about 930 flip-flops of block records, pass plan and registered selects.
   * - sample buffers
     - 2,000
     - 5,435
     - Every one of the eight banks selects its address, enables and 256-bit write data between the precoder and the engine, with its own copies of the side state for the write-data select, and its read data is multiplexed by side to the engine and by side and bank to the precoder and the CP inserter.
   * - CP insertion and FIFO
     - 2,500
     - 3,531
     - The FIFO's eight entries of 65 bits are 520 flip-flops behind an eight-way read multiplexer, and the CP inserter picks one lane of a 256-bit word for each port.
   * - ring and configuration
     - 2,000
     - 2,154
     - Close to the estimate, with 601 flip-flops in the staged, core and sample copies of the settings.
   * - test structures: OCCs, clock and reset wrappers
     - 300
     - 91
     - Under the estimate, including the tie and twelve buffers that hold ``scan_out`` low until the chains are stitched. The scan flip-flops are not counted, because they replace the plain flip-flops of every unit one for one after the floorplan and change no count.
   * - total
     - 54,800 (about 49,400 at 14 bits)
     - 77,534 (75,355 flat)
     - The precoder and the IFFT engine give 21,600 of the 28,100 cells above the estimate at 14 bits.

Memories
--------

Grid
~~~~

A grid side holds one symbol, one SRAM per layer. Line ``k / 16`` holds subcarriers ``16 (k / 16)`` to ``16 (k / 16) + 15`` of the layer, RE code i in bits ``16 i + 15:16 i``. The allocator fills lines 0 to ``ceil(K / 16) - 1`` of an empty side and hands it to the precoder with the symbol's allocation descriptor. The precoder reads one line of both layers every 16 cycles and releases the side when its walk is done.

Sample buffers
~~~~~~~~~~~~~~

Each port has two sides of 4,096 samples, each side two banks of 256 words, 8 samples a word, ``{I, Q}`` lane j in bits ``32 j + 31:32 j``. Three position bits pick the lane, and XOR functions of the other position bits pick the bank and the address. Which bits these are changes from pass to pass (section "Read-to-write latency", paragraph "Layout"): the precoder fills a side in the first pass's layout, and the CP inserter reads it in the layout that the last pass leaves. ``scripts/gen_buffer_layout.py`` writes every layout from the model into ``rtl/buffer_layout_pkg.sv``, and a model test fails when the package is stale.

Both ports share the side state:

.. list-table::
   :header-rows: 1

   * - state
     - owner
     - leaves when
   * - empty
     - precoder
     - the precoder's last pair is written back
   * - filled
     - IFFT engine
     - both ports' transforms are written
   * - done
     - none
     - the CP inserter takes it
   * - playing
     - CP inserter
     - the last body sample has entered the FIFO

Only the owner reaches a side's banks, so the three users never meet on a bank.

IFFT schedule
-------------

The engine works in place, by decimation in frequency. The transform of N points has ``log4 N`` radix-4 passes at 1,024 and 4,096 points, and ``(log2 N - 1) / 2`` radix-4 passes and a final radix-2 pass at 512 and 2,048 points. A radix-4 pass works in blocks of eight butterflies on four words, and the radix-2 pass in words of four radix-2 butterflies. Each pass is ``N / 4`` cycles.

The ports are interleaved by pass: port 0 pass p, port 1 pass p, port 0 pass p + 1. The pipeline never drains between passes, because a word written in one pass of a port is read again at the earliest ``N / 4`` cycles later, when the other port's pass has run. At 4,096 points both transforms take ``6 x 1,024 x 2 = 12,288`` cycles plus the pipeline's fill and drain, against the 12,400 allowed.

Output leaves the transform in digit-reversed position. Time sample t lies at position ``time_to_position(t)``: the base-4 digits of t in reverse order, with the top bit of t as the lowest position bit at 512 and 2,048 points.

Read-to-write latency
~~~~~~~~~~~~~~~~~~~~~

The requirements ask for at most nine cycles from the read of a word to the write of the last result computed from it. The count runs from each read to the last write that takes a result of a butterfly fed by that read. A bank address can stay in use longer, because a word read twice in a block gets its address back only with the second side's writes, up to 13 cycles after its first read. The passes still overlap safely, because a port's next pass reads a word at least ``N / 4 - 5`` cycles after its last write.

Up to release 1.0 the engine kept whole words in natural position order. A word of a stride-8-or-more pass then carries one input of each of eight butterflies, so it can be written back only after all eight, which took 19 cycles with the seven-stage butterfly and 15 with the three-stage one. The layout and schedule below meet nine cycles at every size. The bit-exact model holds them with a checker that proves them, and the RTL follows them.

The first regrouping checked was the one in which a written word holds the whole outputs of two butterflies. From the second pass on each butterfly then needs four words. With blocks of four butterflies back to back and one read of each word per block, the four reads fill both banks in the two cycles before the block, the block's last write has to come exactly nine cycles after the first of them, and that cycle is one in which the next block but one reads both banks. That order therefore misses nine cycles, and the regrouping was turned around so that every written word holds two whole butterflies of the next pass instead.

Pipeline
  The read is counted in cycle r, the word on the bank output in r + 1 and in an operand register, captured whole behind the side multiplexer, from r + 2. The lane selection sits in front of the add stage, so a butterfly can issue in r + 2. The add and the two twiddle multiply stages leave the results in the last stage register at issue + 3, and the write takes them from there or from a hold register. The latency is the write cycle less the read cycle. The figures below need this three-stage datapath, which the butterfly now has (it had seven stages up to release 1.0, with which the same radix-4 schedule gives 13 cycles).

Layout
  Digit p is the pair of position bits that radix-4 pass p consumes, counted from the top. Before pass p a word holds two whole butterflies of that pass, so its lanes are both bits of digit p and one more bit, the low bit of digit p - 1 or bit 0 before the first pass. Each pass therefore writes words that hold two whole butterflies of the next one. Bank and address are XOR functions of the other position bits and change from pass to pass. The model prints them for every size and pass.

Radix-4 schedule
  A pass runs in blocks of eight butterflies (a, c), a being the lane bit beside the digit and c the value of the next digit. The block reads the four words X(c), each holding butterflies (0, c) and (1, c), two in each bank, and writes four words back to the same addresses. Word (a, h) takes the two outputs with upper digit bit h from each of the four butterflies of side a. In ascending c the two words of bank 0 take the roles c0 and c1 and those of bank 1 the roles c2 and c3. Offsets count from the block's first issue.

  .. list-table::
     :header-rows: 1

     * - offset
       - bank 0
       - bank 1
       - butterfly
     * - -3
       - read c1
       - read c2
       -
     * - -1
       -
       - read c3
       -
     * - 0 to 3
       -
       -
       - (0, c1), (0, c2), (0, c3), (0, c0)
     * - 1
       - read c0
       - read c2
       -
     * - 3
       - read c1
       - read c3
       -
     * - 4 to 7
       -
       -
       - (1, c0), (1, c1), (1, c2), (1, c3)
     * - 6
       - write a side-0 word
       - write a side-0 word
       -
     * - 10
       - write a side-1 word
       - write a side-1 word
       -

  Blocks follow each other every eight cycles, so per eight cycles bank 0 is busy at offsets 1, 2, 3, 5 and 6 and bank 1 at 1, 2, 3, 5, 6 and 7. That is seven reads and four writes in 16 bank cycles, and reads and writes never meet. Only c0 is read once for both of its butterflies. The others are read once for each, because a single read would have to be held past nine cycles. The reads at -3 end with the side-0 writes at 6 and the reads at 1 with the side-1 writes at 10, which is nine cycles, and the reads at -1 and 3 take seven. All four input addresses are free from offset 4.

Radix-2 pass
  The last radix-4 pass at 512 and 2,048 points takes the top bit and bit 0 as its next digit, so each word then holds four radix-2 butterflies. Word j of the pass is read at offset 2j - 3, its two pairs of butterflies issue at 2j and 2j + 1, and it goes back to its own address at 2j + 4, which is seven cycles.

Throughput
  Each port's pass is still one butterfly a cycle for ``N / 4`` cycles, interleaved by pass as above. The first read is three cycles before the first issue and the last write three cycles after the last issue, so both 4,096-point transforms take 12,294 cycles. ``IFFT_CYCLES`` counts from the cycle in which the engine takes the side, a few cycles before its first read, and reads 12,297 in the bench's ``workload`` run.

Precoder fill
  The fill layout has both bits of digit 0 and bit 0 in the lanes, the low bit of digit 1 as the bank and the remaining bits, in ascending order, as the address. Bins 2k and 2k + 1 share a word. The precoder takes them as a pair, reads the word in an odd cycle and writes it back three cycles later with the two lanes replaced, so its reads and writes never meet in a bank. Each word is visited four times, ``N / 4`` bins apart, and the fill takes N cycles plus three.

CP inserter
  After the last pass the lanes are the low bit of the last digit and two more bits. At 1,024 and 4,096 points these are digit 0, so a word holds four consecutive time samples twice. At 512 and 2,048 points they are the top bit and bit 0. The CP inserter finds time sample t at position ``time_to_position(t)`` through the final bank, address and lane map instead of ``position / 8``.

Proof
  The checker runs both ports' transforms through the banks cycle by cycle on random bins and on a case's bins. It shows that no bank takes two accesses in a cycle, that the datapath takes one butterfly a cycle, that no word is overwritten before its last read in the pass, that every read finds the word it expects and every butterfly its four inputs in order, and that the result is bit-exact with the model's transform at the place the final map gives. It then reports the largest latency, which is nine at every size. The model's tests run it for every size and show it refusing schedules broken in each of these ways.

RTL
  The engine takes the block keys pass by pass, port 0 then port 1, in ascending order of the block bits, and looks up each word's bank and address in the generated package a block ahead. A record of each block passes through four registers (fetched, upcoming, current, previous), from which the reads, issues and writes of the table above are decoded a cycle ahead. Operand register R0 takes c1 at -3, c3 at -1, c0 at 1 and c1 at 3, R1 takes c2 at -3 and 1, and R2 takes c3 at 3. Issues take half a word from one register (R0, R1, R0, R0 on side 0 and R0, R0, R1, R2 on side 1). The radix-2 pass keeps the same read offsets in blocks of four words, and stores each word in R0 or R1 with its lanes interleaved, so that each issue also takes half a register. Three hold registers keep the four results of the first three issues of each side, and the fourth comes straight from the butterfly into the write. The precoder reads each pair's word from its stage F, so that the word arrives with the pair's samples, and writes it back three cycles after the read, or four where a stall of exactly one cycle would put the write on the next pair's read. The CP inserter turns each time sample's position into bank, address and lane through the last stage's layout.

  Assertions in the engine follow the data. Each operand register keeps the cycle of its read, each issue carries its oldest read through the three butterfly stages and the holds, and every write must come at most nine cycles after the oldest read it takes a result from. At ``ifft_done`` the largest latency of the transform must equal nine. Other assertions hold one access per bank and cycle, two words of a block in each bank, and each write to an address that its own block read. The precoder asserts that every read is written back to its bank and address three or four cycles later and that no word is read again before its write. A reset drops the reads whose write-backs are still due, so each of these checks looks back only to cycles after the last reset. Every bench run passes with these assertions, so the latency is nine cycles in each.

Symbol timing
-------------

At 60 kHz with 4,096 points a normal-CP symbol is 4,384 samples at 245.76 Msps, which is ``4,384 x 2 x 1,125 / 491.52 = 20,068`` core cycles.

.. list-table::
   :header-rows: 1

   * - step
     - cycles
     - note
   * - allocator, symbol k + 1
     - about 1,650
     - 3,168 data RE pairs at two a beat, plus the header; overlaps everything below
   * - precoder fill, symbol k
     - 4,096 plus about 10
     - one bin per cycle
   * - IFFT, both ports
     - 12,288 plus the pipeline
     - limit 12,400
   * - before the CP inserter needs the side
     - about 16,400
     - 82% of 20,068

At 120 kHz with 2,048 points the symbol has 10,034 cycles and the chain needs about 8,200. At 15 kHz with 512 points and R = 64 a symbol lasts 80,000 cycles.

Descriptors of symbol k come as its allocation descriptor, its phase and its PRG weights. The precoder consumes symbol k's weights during its fill, and the allocator runs at most one symbol ahead, so neither waits on a descriptor that stands behind the other's. The weight FIFO holds four beats. A PRG lasts at least 24 cycles and its weights need four cycles on the shared complex multiplier to be folded with the phase.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - tree root
   * - ``core_clk``
     - core PLL through the core OCC
     - 888.89 ps
     - core OCC output
   * - ``sample_clk``
     - DAC clock synthesizer through the sample OCC
     - 2,034.51 ps
     - sample OCC output
   * - ``ring_clk``
     - ring input through the ring test mux
     - 10 ns
     - ring mux output
   * - ``test_clk``
     - test pin
     - 10 ns
     - the three muxes' other inputs

Each OCC is a clock gate (``ICGx1_ASAP7_75t_R``) followed by a clock mux built from an AO22 cell, because ASAP7 has no mux cell. With ``test_mode`` at 0 the mux select is forced to the PLL side and the gate is forced open, so the functional clock depends on neither ``test_clk`` nor the select latch. In test mode the select follows ``scan_en`` through a latch that is open while ``test_clk`` is low, and it may change only while the gate is closed. The capture pulse counter runs on the ungated PLL clock and starts from the retimed select, synchronized into the PLL domain, so the two pulses cannot come before the mux has switched. The OCC's own counter and synchronizer are not scanned.

The constraints define no generated clocks. Each clock propagates from its port through the gate and mux, and case analysis on ``test_mode`` and ``scan_en`` selects the mux input in each mode. Core, sample and ring are asynchronous to each other. Every crossing goes through a synchronizer wrapper and is bounded by ``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``.

Insertion is counted from each OCC's clock gate input, so the gate and mux (100 to 170 ps at SS) count against the 350 ps. The tree below them has about 180 to 250 ps. The OCCs sit at the centroid of their sinks, the core OCC east of the keep-out at mid-height and the sample OCC at the east edge, with LVT or SLVT root cells.

The OCCs stand far from their ports (``core_clk`` enters on the south edge about 150 um below its OCC), so the clock-tree script builds each net from a clock port to its first gates as a chain of root buffers. A buffer sits at the pin and another beside the first gate, with more between them so that no buffer drives more than 60 um of wire. The chain leaves the pin square to its edge and then turns toward the gate. All root buffers are SLVT, because their delay adds to the clock's latency from the port.

.. list-table::
   :header-rows: 1

   * - port
     - first gates
     - path (um)
     - root buffers, pin first
   * - ``core_clk``
     - core OCC gate and counter
     - 184
     - BUFx12, three BUFx12 at 46 um steps, BUFx4 beside the gate
   * - ``sample_clk``
     - sample OCC gate and counter
     - 91
     - BUFx12, BUFx12 at 45 um, BUFx4 beside the gate
   * - ``ring_clk``
     - ring mux
     - 105
     - BUFx12, BUFx12 at 52 um, BUFx4 beside the mux
   * - ``test_clk``
     - the three muxes' branch drivers, the select latches' buffers
     - 185
     - BUFx12, four BUFx12 at 46 um steps, the last at the centroid of the muxes

A BUFx12 that drives 46 to 52 um of M5 and one buffer input gives 25 to 30 ps of slew at the far end at SS in the clock-tree stage's estimate, and at most 22.5 ps on the routed layout, against 102 ps at the core gate from a single buffer at the pin. The 60 um step leaves room under the 50 ps limit for routing on thinner layers than the estimate. The buffer beside the gate is a BUFx4, because it drives only the gate and the counter's local buffer a few microns away (17 ps at SS), and its small input loads the last segment less.

Repair must never buffer or resize these nets. Placement holds the port nets out of its port buffering and repair, and the clock-tree script marks every root net and buffer dont_touch, which later stages keep. The clock report fails if a buffer that the clock-tree script did not place stands on a root net, if an OCC's clock input (the gate's ``CLK`` pin, the counter's flops, or the ring mux input) sees more than 50 ps of slew at SS, or if any pin of a root net sees more than 60 ps.

In scan shift all three trees run on ``test_clk``, so they must meet within a few tens of picoseconds, or every shift path between the domains needs hold buffers for the difference. The clock-tree script builds this part of the clock itself and keeps it out of repair:

- the root chain from the ``test_clk`` pin to the centroid of the muxes, where each mux has a branch driver of its own;
- a local buffer beside each OCC's select latch, fed from the chain buffer nearest to it, so that the latch sees ``test_clk`` ahead of its mux, as the OCC simulation checks it;
- delay buffers that bring the shallower trees to at least 15 ps after the core tree's mean arrival in shift, so that the many shift paths from the small domains into the core need no hold buffers. Behind the sample OCC they stand at the root of its tree, after the mux, because ahead of the mux they would delay its ``test_clk`` against its select latch. The sample tree is then about 100 ps deeper in functional mode as well, still within the 350 ps. The ring mux has no latch, so its delay stands ahead of its branch driver and ``ring_clk`` keeps its own insertion;
- two buffers after each select's AND gate, ahead of its mux, so that the select cannot reach the mux before ``test_clk``'s fall there, the fall that opened the latch. The root chain takes ``test_clk`` about 94 ps further to the core mux than to its latch, and without them that hold check missed by 0.6 ps at FF. After the latch itself they would change its load and its timing against ``scan_en``, and the OCC simulation with SS delays then failed;
- delay buffers between the ``scan_en`` pin and the two select latches. Without them ``scan_en`` reaches the latches before ``test_clk`` does, so a change just after a ``test_clk`` rise at the pins could pass a latch that is still closing. The script adds them until the earliest ``scan_en`` arrival at each latch is 40 ps after the rise at its clock pin at FF (about 65 ps at SS), which keeps the window below before the rise.

The clock report (``make clock-report``) gives the mean arrival of ``test_clk`` at each tree's registers and their spread.

FIFO crossing
~~~~~~~~~~~~~

The sample FIFO (``async_fifo``) takes samples from the core domain, its write side, to the sample domain, its read side, in eight entries. Each side keeps a binary and a 4-bit Gray pointer and passes the Gray pointer to the other side through a two-flop synchronizer. Between flushes a pointer moves by one step, one bit at a time, so a synchronized copy shows either the old or the new pointer.

A reset of either side flushes both. Each side has a request and an acknowledge register, which reach the other side through a synchronizer of their own, apart from the pointer's:

.. list-table::
   :header-rows: 1

   * - register or term
     - write side (core)
     - read side (sample)
   * - request: set by the side's reset, cleared a cycle after the acknowledge has come back
     - ``write_request <= write_request && !read_ack_delayed``
     - ``read_request <= read_request && !write_ack_delayed``
   * - acknowledge of the other side's request
     - ``write_ack <= read_request_synced``
     - ``read_ack <= write_request_synced``
   * - the other side's acknowledge, a cycle after its synchronizer
     - ``read_ack_delayed <= read_ack_synced``
     - ``write_ack_delayed <= write_ack_synced``
   * - mask
     - ``wflush = write_request || read_ack_synced || read_request_synced || write_ack``: ``wfull`` is 1, and the CP inserter and the idle term do not use ``wlevel``
     - ``read_flush = read_request || write_ack_synced || write_request_synced || read_ack``: ``rvalid`` is 0
   * - pointer set to 0
     - at an edge after a cycle with ``read_ack_synced || read_request_synced``
     - at an edge after a cycle with ``write_ack_synced || write_request_synced``

Otherwise a pointer moves only by a push or a pop, and each side's mask stops its own pushes or pops. Up to release 1.1 each side's reset set its pointer to 0 at the edge that raised its request, and the other side masked on the synchronized request alone, so the request and a pointer bit could resolve a cycle apart and the read side could take an entry that it had already sent.

Proof. A synchronizer shows a change of its input at the second or the third edge of its own clock after the change, each bit for itself, so two changes made at one edge of the sending side can show a cycle apart, in any bits and in either order, while a change made later never shows before one made earlier. For a change at time t let n(t) be the second edge of the watching side after t: every bit of the change shows at n(t) or n(t) + 1, and n(t) does not decrease as t grows. Cycle c is the cycle that begins at edge c.

A pointer moves by more than one bit only where it is set to 0 from another value, and within a flush that happens only at the first clearing edge E0: the clear terms are part of the side's own mask, so the pointer stays 0 until they have fallen. A pointer leaves 0 only after a cycle in which its side's whole mask was 0, so at E0 every term of the mask was raised by the present flush and none is left from an earlier one. It remains to show, for each side and each clear term, that the watching side masks in every cycle up to and including n(E0), so that its first unmasked cycle begins at n(E0) + 1 or later, when every bit of the pointer shows 0.

Read side watching the write pointer:

1. Cleared on ``read_ack_synced``, in the write side's own flush. ``read_ack`` rose before E0, and the read side has masked since. ``read_ack`` falls one edge after ``write_request_synced`` falls. ``write_request`` falls at E1, the write edge after E0, because it waits for ``read_ack_delayed``, so its fall shows at n(E1) or later, and n(E1) >= n(E0). ``read_ack`` is therefore 1 in cycle n(E0) and falls at n(E0) + 1 at the earliest.
2. Cleared on ``read_request_synced``, in the read side's own flush. ``write_ack`` rises at E0 as well. ``read_request`` rose with the read side's reset, before E0. It falls one edge after ``write_ack_delayed`` rises, which is one edge after ``write_ack_synced`` rises, at n(E0) or later, so ``read_request`` is 1 up to cycle n(E0) + 1 at least. It falls only while ``write_ack_synced`` is 1, and ``write_ack_synced`` stays 1 until ``write_ack`` falls, which waits for ``read_request_synced`` to fall. The two terms mask without a gap from before E0 to after n(E0) + 1.

Write side watching the read pointer, the same with the sides swapped:

3. Cleared on ``write_ack_synced``, in the read side's own flush. ``write_ack`` rose before E0 and falls one edge after ``read_request_synced`` falls. ``read_request`` falls at the read edge after E0, which shows at n(E0) or later, so ``write_ack`` is 1 in cycle n(E0) and ``wflush`` with it.
4. Cleared on ``write_request_synced``, in the write side's own flush. ``read_ack`` rises at E0 as well. ``write_request`` rose with the write side's reset and falls one edge after ``read_ack_delayed`` rises, at n(E0) + 2 at the earliest, and from then ``read_ack_synced`` holds ``wflush`` until ``read_ack`` falls, which waits for ``write_request_synced`` to fall.

So with any one-cycle skew between the synchronizers' outputs, and between the bits of one synchronizer, no unmasked cycle of either side sees a pointer move by more than one step. The cycle by which the request follows the clear gives cases 1 and 3 their margin: were the request to fall at E0, its fall could show at n(E0) and the last pointer bit at n(E0) + 1, with the acknowledge falling at that same edge, and the first unmasked cycle would meet the last bit with none to spare. The first edge of a reset can still take the push or pop that was due before the request rose, a step of one bit that the other side sees like any other.

At power-on both pointers are unknown. Each reset raises its side's request, and no request falls before the other side has left reset and acknowledged it, so each side masks, with ``wfull`` at 1 and ``rvalid`` at 0, until its pointer has been cleared, which happens once both sides are out of reset. ``make reset-x`` checks that no output stays unknown.

Resets
------

Every functional flip-flop resets synchronously, because ASAP7 has no scan flip-flop with an asynchronous reset. Each domain has a reset synchronizer that synchronizes assertion as well as release, so a boundary signal changes only on its own clock. It gives two outputs: ``port_rst``, which clears the flip-flops behind ``re_tready``, ``desc_tready`` and ``txN_valid``, and ``rst``, one cycle later, for the rest of the domain. In test mode both follow the reset pin.

Configuration
-------------

The ring domain keeps the staged carrier settings. An apply is a level request that the core domain acknowledges; the core loads its copy on the request's synchronized rising edge and then loads the sample domain's copy (``RATE``) by a second request and acknowledge. A ring reset therefore loads nothing. A sample reset reloads the sample copy from the core's copy by the same handshake, with no apply, so a running carrier can recover from a sample reset alone. Each symbol's own settings travel with its grid side and buffer side.

Revision register
~~~~~~~~~~~~~~~~~

``REVISION`` (ring address 0x03) holds the release number of the layout, 0x0300 for release 3.0. Each of its 16 bits comes from a ``revision_bit`` wrapper in ``config_regs``, which holds a high and a low tie cell side by side (``gen_revision[K].u_revision_bit.u_tie_high`` and ``u_tie_low``). The wrapper's parameter connects its output to one of the two, and the other tie drives nothing. Writes to the address are ignored.

Flat synthesis could fold a tie's constant into the read logic and leave the tie driving nothing. That netlist still equals the RTL and passes every check, but a later change of the tie in metal would change nothing. The synthesis script therefore holds both ties and the output net of every bit, so the read logic takes the bit as a signal from the cell that drives it.

A metal-only revision changes a bit by moving its output from one tie to the other in metal, with the base layers left as they are. We change ``REVISION_VALUE`` in ``config_regs`` with it, because the equivalence check of the changed netlist against the old RTL fails on that bit of the ring read data.

Floorplan
---------

The outline is square and set by 52% utilization, standard cells and macros over the core. The core is frozen at release 1.1's 295.92 um (section RTL freeze), inside a die of 300.24 um.

- The keep-out for the thermal sensor and process monitor is a square one third of the outline's side (100.08 um, one ninth of the outline), centred 40% of the outline's width from the west and halfway up, and snapped outward to whole sites and rows from the core's origin: x = 70.038 to 170.154 um and y = 99.90 to 200.34 um. It holds no cells and no routing below M5.
- The chip reaches the sensor through a window of 4.32 by 4.0 um inside the keep-out's north edge, where M5 to M7 are empty as well, and from there on M7 through a corridor of the same width to the north edge of the block (67 tracks). Both are routing blockages placed after the supply grid, in the first gaps between its M5, M6 and M7 straps nearest the keep-out's centre line, so that no strap is cut. The hand-off abstract is open there.
- The SRAMs stand upright in a south band (N and FN) and a north band (S and FS), in facing pairs whose pin edges open into a shared channel of about 20 um. The clock and address end of each pin edge faces the middle band.
- The grid pairs are at the west end, side A in the south band and side B in the north, so that the precoder reads both layers of a side from one channel. Port 0's sample buffers are in the south band and port 1's in the north, east of the grid.
- The butterfly, twiddle ROM and IFFT control sit east of the keep-out between the bands. The CP inserter, FIFO and sample output are at the east edge, the ring node at the north edge and the scan and OCC controls at the south edge.
- Signals use M1 to M7. The supply grid has M1 and M2 rails that stop at the keep-out, M5 and M6 straps that cross it, and an M8 and M9 mesh that carries the block's supply pins.

Spare cells
~~~~~~~~~~~

Groups of spare cells are placed for metal-only fixes. They are created after the first global placement and the scan stitching, so the floorplan's utilization (standard cells and SRAMs over the core area, 51.6% for release 3.0's netlist in release 1.1's core) is measured without them. On the layout of release 3.0 (run ``release-13``) they are 74 groups, 1,184 cells (1.25% of the 94,925 placed cells) and about 165 um2 of the core's 87,569 um2, under 0.2 points, and the farthest function cell lies 20.0 um from a group. The rest of the rise to the routed figure (README) comes from the scan flops, the port buffers, repair and the clock tree. Each group ``spare_N`` contains the cells below, in LVT and in sizes that can drive a few hundred microns of wire (the AOI and OAI cells at x1, the largest that ASAP7 has).

.. list-table::
   :header-rows: 1

   * - instance
     - cell
   * - ``spare_N_flop0``, ``spare_N_flop1``
     - ``SDFHx3``
   * - ``spare_N_nand2``, ``_nor2``, ``_inv``, ``_buf``
     - ``NAND2x2``, ``NOR2x2``, ``INVx4``, ``BUFx4``
   * - ``spare_N_and2``, ``_or2``, ``_xor2``
     - ``AND2x4``, ``OR2x4``, ``XOR2x2``
   * - ``spare_N_aoi21``, ``_oai21``, ``_aoi22``, ``_oai22``
     - ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``OAI22x1``
   * - ``spare_N_tiehi``, ``spare_N_tielo``
     - ``TIEHIx1``, ``TIELOx1``
   * - ``spare_N_hold``
     - ``TIELOx1``, which drives every input of the group on net ``spare_N_low``

Every output is open. The flops are scan flops, so that a spare flop that joins the logic can also join a chain in metal alone. Their clock, data, scan and enable inputs are on ``spare_N_low``, so they are on no clock tree and no scan chain, and the floorplan check and ``make scan-shift`` leave ``spare_*`` flops out of their chain counts.

We plan one group for each tile of a 28 um grid over the core that holds cells, pulled halfway from the tile's centre toward its cells' centroid, and off the SRAMs with their halo, the keep-out and the blocked strips. Then, one at a time, a group is added at a cell that is still more than 26 um from every planned point, until none is left, and the groups are legalized. The 4 um left below the 30 um rule covers the cells that repair, the clock tree and the hold-fix stage add later, which the check on the routed DEF counts. The rule is that the centre of every function cell lies within 30 um, in a straight line, of a group's centre, where a group's centre is the mean of its cells' centres. The route to a spare can be up to 42 um long in Manhattan distance, and twice that out and back. Function cells are all standard cells except the spares, taps, fill and decap cells (LEF classes ``WELLTAP``, ``SPACER`` and ``ENDCAP`` too), and the SRAMs are left out. ``make spare-cells`` checks the routed DEF and ``make spare-cells-placed`` the placed one: both fail on a group short of two flops or of any gate type above, or on a cell beyond 30 um.

The gates and the ``spare_N_low`` nets are dont_touch. The flops must stay free, because a dont_touch flop stops the tree builder, so they are held FIRM once legalized instead. Repair otherwise shrinks an unloaded ``SDFHx3`` to x1, which a metal-only change could not undo. Note that the database refuses to connect a pin to a dont_touch net, or to rewire a dont_touch cell, so a metal-only change must clear dont_touch on the cells and nets that it rewires first.

A spare flop joins the logic in a metal-only change as follows:

- its ``CLK`` is taken off ``spare_N_low`` and connected to the nearest leaf net of the wanted clock, one whose buffer has room under its fanout and slew limits;
- ``D`` is connected to the new logic through the group's AND2 with the domain's active-high reset inverted (a spare inverter), because no ASAP7 scan flop has a reset pin and every functional flop resets synchronously;
- ``QN`` goes to its loads, through a spare inverter where the true polarity is needed;
- ``SE`` goes to the nearest ``scan_en`` buffer net, and the flop is spliced into the nearest chain: its ``SI`` takes the ``QN`` net of a chain flop a few microns away, and that flop's old successor takes the spare's ``QN`` on its ``SI``. The chain then holds one flop more (at most 1,033 of the 1,040 allowed);
- the clock tree, the shift and functional timing and the four-state reset check are run again with the routed parasitics, since the leaf's load and skew change. Hold can only be mended with the group's spare buffer.

Revision tie pairs
~~~~~~~~~~~~~~~~~~

Each of the 16 revision bits is a wrapper with a high and a low tie cell (``*u_revision_bit*u_tie_high`` and ``*u_tie_low`` under one prefix), one driving the read logic and the other unloaded, so that a metal-only change can move the load to the other tie. Both cells are dont_touch from the floorplan on, before any step that could merge, size or remove a tie cell. After global placement the unloaded tie is moved beside its loaded twin, and legalization leaves the two abutting or a few sites apart. The layout stops on a tie without its twin, and ``make spare-cells`` fails on a pair whose centres are more than 5 um apart or in which not exactly one tie drives a load. A bit that synthesis had folded into the read logic would leave both its ties driving nothing.

``make spare-cells`` counts each group's cells by name and type, whether or not a metal-only change has used them, so it judges the base layout. A metal-only change lists the spares that it took in its run record.

Test
----

Mux-D scan flip-flops (``SDFH``, which has only QN) replace the plain flip-flops after the floorplan, and twelve chains are stitched by location after the first global placement. Every flip-flop of the function is on a chain. Only the OCCs' own pulse counters and synchronizers, which their clock ports clock directly, stay plain and off the chains. The chains are balanced to within one flop, the longest holds at most 1,040 flops, and no chain ends on a synchronizer's first stage. ``scan_en`` gets a buffer tree, and ``scan_out`` is gated by ``test_mode``.

Chains 0 to 9 hold core flops only, in slabs of equal count from west to east. Chain 10 starts with the sample flops and chain 11 with the ring flops, and each is filled up with the core flops nearest to the centre of its first part. A chain may pass from one clock tree to another in shift, and these two are the only ones that do, each once and into the core tree. Release 3.0 has 12,399 scan flops (run ``release-13``):

.. list-table::
   :header-rows: 1

   * - chains
     - flops
     - trees in shift order
     - tree changes
   * - 0 to 9
     - 1,033 or 1,034
     - core
     - 0
   * - 10
     - 1,033
     - sample (114), core (919)
     - 1
   * - 11
     - 1,034
     - ring (316), core (718)
     - 1

No lockup latch is placed, because the shift-mode timing shows that none is needed. In shift all three trees run on ``test_clk``, and the clock-tree script puts the mean arrivals of the sample and ring trees after the core tree's (section Clocks). That holds only on average. In the hold analysis, with on-chip variation, the capturing core flop at both changes is clocked 36 to 39 ps after the launching flop, and the launching flop's clock-to-QN and its wire to SI cover that with margin. The table below comes from the routed layout of the release 2.0 candidate after the hold-fix stage, timed in shift (``constraints/shift.sdc``, propagated clocks, the corner's parasitics), run ``release-9``. It was not measured again on release 3.0, whose chains were stitched anew and whose shift-mode hold is timed by sign-off in every mode:

.. list-table::
   :header-rows: 1

   * - change
     - capture clock after launch clock (SS, FF)
     - SS hold
     - FF hold
     - SS setup
     - FF setup
   * - chain 10, ``u_sample_output.tx0_data[6]`` (sample) to ``u_ifft_engine.u_butterfly.s1_factor[8][15]`` (core)
     - 36.4 ps, 38.8 ps
     - +143.0 ps
     - +39.8 ps
     - +9,411.3 ps
     - +9,575.4 ps
   * - chain 11, ``u_config_regs.u_status_sync.meta[3]`` (ring) to ``u_precoder.u_phase_multiplier.phase_q[7][0]`` (core)
     - 37.6 ps, 39.2 ps
     - +183.5 ps
     - +57.2 ps
     - +9,369.3 ps
     - +9,558.6 ps

A layout on which either change misses hold at SS or FF after the hold-fix stage needs a lockup latch (``DLLx1``, open while its clock is low) between the two flops, clocked from the launching flop's tree. Sign-off times every path into an ``SI`` pin in shift at SS, TT and FF, so any tree change that a later stitch makes is timed there as well, although the floorplan check only lists the trees.

In capture ``scan_en`` is low, so the order of a chain plays no part. Each enabled OCC passes its two PLL pulses, the OCCs in turn, and the ring tree takes ``test_clk``. A flop on the tree of an OCC that is not pulsing holds the bit that shift loaded, since that OCC's gate stays closed. A chain that holds registers of both OCCs therefore unloads the captured bits of the pulsed tree's flops and the loaded bits of the rest, and the pattern generator must model the flops behind a closed OCC as holding.

The floorplan check (``make check-floorplan``) traces each chain on the placed layout from ``scan_in`` through SI and QN to the AND with ``test_mode`` in front of ``scan_out``. It fails on a missing chain, a chain of more than 1,040 flops, a scan flop on no chain, a plain flop behind a functional clock tree, or a chain that ends on a synchronizer's first stage. It lists the trees that each chain passes without limiting them. ``tests/cases/floorplan_bad.def`` holds one short chain with such faults and must fail it. ``make scan-shift`` flushes every chain through the routed netlist in the simulator and checks that the chains together hold every scan flop of the netlist.

The sign-off's capture reports list only the worst paths of each clock, so the project's own check ``make occ-gating`` (``scripts/occ_gating.tcl``) lists every timing check at each OCC's clock gate, select latch and AO22 mux and at the ring mux. It reads the routed layout with the corner's parasitics and ``constraints/capture.sdc`` as after the clock tree, with clocks propagated and the timer's clock-gating checks enabled, in one session at SS and one at FF. It finds the cells by query, gives each timed check its clock and slack, and names the constant behind each check that capture switches off: ``test_mode`` holds the gate's test enable, ``scan_en`` the latch input and the latch output each mux select, so the timer infers no clock-gating check at any AO22 and each mux passes one clock. The gate enables' setup and hold against the PLL clock must be timed. The check fails on a negative slack, a gate or mux that the query does not find, a gate enable without a timed setup or hold, a check that is neither timed nor held by a constant, or a report that it cannot read. ``tests/cases/occ_gating_bad.v`` holds a late gate enable and a tied one, on which it must fail.

The OCC simulation drives both OCCs from a power-up with ``test_clk`` parked high and every flop unknown, and checks each output edge against the PLL and ``test_clk`` edges: every PLL edge in functional mode, every ``test_clk`` edge in shift, and in capture exactly two whole, back-to-back PLL pulses from each enabled OCC and no edge from a disabled one, with no runt or glitch on the way in or out, for ``scan_en`` falling at 44 points of the ``test_clk`` period (every 0.25 ns, and 1 ps from each edge), and in the run with delays also every 1 ps within 0.5 ns of each ``test_clk`` edge. ``make occ-sim`` runs it on the RTL without delays; ``make occ-sim-netlist`` runs it on the OCC cells cut from the routed netlist, once without delays and once with the layout's SS delays from SDF, where any timing-check violation fails the run. It then holds ``scan_en`` low for exactly the shortest time of each OCC alone and of both together (section Shortest capture), in whole ``test_clk`` cycles with both edges in the tester's window and in ns with the fall at every point of the sweep. In every capture the last output edge must come a PLL cycle or more before the select returns to ``test_clk``, which stands for the synchronizer's late resolution. ``make occ-sim-cases`` runs the RTL with each of those captures one ``test_clk`` period shorter, and it must fail. The simulation does not cover the clock trees behind the OCCs, the ring mux, pad delays, other corners or metastability. ``scan_en`` has a setup time to the rise of ``test_clk``: the select latches close on the rise, and the latch, the AND and the wire to the mux take longer than ``test_clk``'s own path to the mux. With SS delays a fall from about 150 ps to 40 ps before a rise gave a runt at the OCC output on the route-11 layout. Since the clock-tree script delays ``scan_en`` ahead of the select latches (section Clocks), the window lies earlier: on the layout of that change a fall 227 to 239 ps before a rise gave a runt at the sample OCC, and a fall at the rise no longer reaches a closing latch. The specification therefore gives ``scan_en`` a setup window of 0.3 ns before each ``test_clk`` rise at the block's pin, and the sweep leaves out falls inside it. The constraints hold ``scan_en`` to within 4.5 ns after the rise, more than 5 ns clear of the window. Every sign-off mode holds ``scan_en`` constant, so the project's own check ``make scan-en-timing`` (``scripts/scan_en_timing.tcl``) times it. It reads the routed layout with the corner's parasitics, ``constraints/shift.sdc`` and then ``constraints/scan_en.tcl``, which lifts the case analysis on ``scan_en`` and leaves the latch outputs held at 1, so every mux still passes ``test_clk``. ``scan_en`` keeps its shift budget of 4.5 ns at most and 0 ns at least after ``test_clk``'s mean arrival at the registers. The check reports setup and hold at each select latch's D against its closing edge and the worst setup and hold over the SE pins of every scan flop, in one session at SS and one at FF. It fails on a negative slack, a latch or path that it does not find, a scan flop that ``test_clk`` does not clock, or an error, and ``tests/cases/scan_en_bad.v`` with ``scan_en_bad.sdc`` must fail it. Then the session frees the latch outputs (``constraints/occ_select.tcl``) and times each latch through its AND to its clock mux's select pins, B2 and, through the inverter, A2, by a data check against ``test_clk`` at the mux's B1: the select must settle before the next ``test_clk`` rise there (setup) and must not change before the fall there that opened the latch (hold). This is the path that cut the pulse in the simulation; with ``scan_en``'s shift budget it leaves the 0.3 ns window timed, and a ``scan_en`` that arrived inside the window would fail the setup check, as the bad input shows. The budget counts from the registers' mean arrival, well after the latches' own clock, so the latch hold that the check reports is larger than the one at the block's pin, which the clock-tree script holds (section Clocks) and the OCC simulation sweeps. If ``test_mode`` rises while ``test_clk`` is still parked high, the outputs are unknown until ``test_clk`` first falls.

Shortest capture
~~~~~~~~~~~~~~~~

Each OCC counts its burst from the select, so ``scan_en`` must stay low until the second pulse has passed the mux. We count from a fall of ``scan_en`` just after a ``test_clk`` rise, with T the PLL period:

- the select latch opens at the next fall of ``test_clk``, up to 5 ns later;
- the synchronizer's first stage takes the select at the next PLL rise, up to T later, and can take one T more to resolve;
- its second stage and the edge detector into ``burst`` take 2T;
- the clock gate passes the next rise, T later;
- the second pulse ends 1.5T after the first one rises.

The second pulse therefore ends at most 5 ns + 6.5T after the fall. The select returns to ``test_clk`` as soon as ``scan_en`` rises while ``test_clk`` is low or parked low, so with ``scan_en`` moving at any time it must stay low for that long. We round up to 0.1 ns.

.. list-table::
   :header-rows: 1

   * - OCC
     - T
     - 6.5T
     - 5 ns + 6.5T
     - shortest low time
     - in ``test_clk`` cycles
     - margin in cycles
   * - core
     - 0.889 ns
     - 5.78 ns
     - 10.78 ns
     - 10.9 ns
     - 1
     - 4.2 ns
   * - sample
     - 2.035 ns
     - 13.22 ns
     - 18.22 ns
     - 18.3 ns
     - 2
     - 6.8 ns

A tester moves ``scan_en`` only within 4.5 ns after a ``test_clk`` rise, where the latch is closed. The select then falls at the next fall of ``test_clk`` and returns at the fall after ``scan_en`` rises, so it stays off ``test_clk`` for whole cycles, as many as lie between the two edges of ``scan_en``. They must cover 6.5T, which takes one cycle for the core and two for the sample, with the margins above. With one cycle the sample's select can return up to 3.2 ns before its second pulse has ended, and the mux then cuts that pulse short. Note that one cycle can leave ``scan_en`` low for only 5.5 ns at the pin, because the closed latch holds its rise until ``test_clk`` falls.

The count leaves out the delays of the select's own cells. On the routed layout at SS the select's way back to the mux passes the ``scan_en`` delay buffers and is slower than its way into the synchronizer, so these delays only add margin.

Capture-mode timing of release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In capture the core and sample registers are timed at their functional periods (888.89 ps and 2,034.51 ps), because each OCC passes two PLL pulses. The worst path of each group in the sign-off reports of run ``release-3`` (``make signoff`` at commit 51320e3, ``timing/capture/SS`` and ``FF``):

.. list-table::
   :header-rows: 1

   * - corner, check
     - ``core_clk``
     - ``sample_clk``
     - ``test_clk``
     - bounded crossings and tester inputs
   * - SS setup
     - +23.8 ps (``u_ifft_engine.u_butterfly.s5_product[0][2][12]`` to ``s6_sum_im[0][17]``)
     - +637.7 ps (``tx1_data[22]`` to its port)
     - +4,024.9 ps (``ring_in_valid``)
     - +446.1 ps (FIFO word to ``tx0_data[25]``)
   * - SS hold
     - +31.0 ps
     - +57.9 ps
     - +48.7 ps
     -
   * - FF setup
     - +270.4 ps (``desc_tvalid``)
     - +819.9 ps
     - +4,380.9 ps
     - +660.3 ps
   * - FF hold
     - +10.6 ps (``u_ifft_engine.u_butterfly.out_y1[6]`` to ``s5_saturated``)
     - +19.1 ps
     - +9.0 ps (``ring_in_data[3]``)
     -

``make occ-gating`` on the same layout timed both gate enables and found every other check at the OCCs held by a constant:

.. list-table::
   :header-rows: 1

   * - check
     - SS
     - FF
   * - core gate ``u_core_occ.u_gate.u_icg/ENA`` setup, hold
     - +577.3 ps, +195.3 ps
     - +717.3 ps, +91.7 ps
   * - sample gate ``u_sample_occ.u_gate.u_icg/ENA`` setup, hold
     - +1,634.8 ps, +258.5 ps
     - +1,790.5 ps, +134.8 ps
   * - select latches, mux selects, gate test enables
     - 20 checks disabled by ``test_mode``, ``scan_en`` and the latch outputs
     - the same

Verification
------------

The bit-exact Python model writes the test cases, and the self-checking testbench compares every output sample with them. The testbench drives only the block's ports and reads the ``IFFT_CYCLES`` register for the throughput figure. The transform's hazard rules and its latency are assertions in the engine, and the fill's are assertions in the precoder. The OCC outputs and the scan shift are simulated by the project's own scripts.

Metal-only changes
------------------

From release 2.0 on, a fix is made first in metal alone on the routed database of the base layout, with the base layers (every cell, its place and size, the taps and fill) left as they are. Such a change can only rewire: it takes spare cells into the logic, moves revision bits from one tie to the other and cuts or joins nets. Its RTL is a patch in ``eco/`` that ``make`` applies to a copy of ``rtl/`` and the bench, which change ``REVISION_VALUE`` with the rest (``rtl/`` itself stays as the base layout's). Its netlist is written from the changed database. The synthesis of the patched copy is the reference that sign-off's equivalence check proves that netlist against, and the RTL check compares it with the patched RTL. Its own sign-off configuration includes the same limits, with a ``[frozen]`` table that keeps ``ports``, ``pins``, ``pin_order``, ``outline`` and ``base_layers`` against the base layout.

The stage (``flow/metal.tcl``) reads the base layout's routed database after the hold-fix stage, clears dont_touch on each cell and net that it rewires, makes the connections, removes the wires of every net that it touched and routes those nets again, incrementally, with every other wire kept, and sets dont_touch again on what it cleared. It runs no repair, placement or diode insertion. The final files (DEF, netlist, parasitics, GDS) are then written as for the base layout, by steps that add no cell.

A metal-only fix cannot mend its own timing, so the base layout carries the reserve. We hold it to at least release 1.2's sign-off slack (setup +36.1 ps at SS, hold +11.8 ps at FF, in every mode). This is a target taken from the last release, not derived: a spare 30 um away in a straight line can take up to about 85 um of wire out and back and one gate, which at SS costs in the order of 30 to 50 ps on a critical path, so a fix on a path with less slack than that must use a spare nearer to it or wait for a base-layer revision.

The trial change that release 2.0 is checked with (``make metal-trial`` at its commit, 73b750d, since its patch fits that RTL) sets ``REVISION`` to 0x0201: bit 0 moves to its other tie, and bit 1, which stays 0, is driven through the nearest spare inverter from its other tie. Bit 1 reads 0 only if the inverter's input is on the right tie. A spare whose output were left open would leave the bit's net undriven, which sign-off's routing and structure checks find, while the equivalence check reads such a net as 0 and would not. The equivalence check of the changed netlist with the patched RTL fails if bit 0 had been folded into the read logic, and ``make spare-cells`` fails on the base layout for any bit whose ties both drive nothing, which is what a folded bit leaves.

RTL freeze
----------

The RTL was frozen at commit d10623d, after the first whole sign-off runs. From then on an RTL change needs a reason from a report, a review finding or a failing test. Review R3 was such a reason: the butterfly, the engine, the precoder's fill and the CP inserter's read map changed for it, and the RTL was frozen again at commit 5dffca0, which is release 1.1. The frozen outline is a square die of at most 302.40 um (91,446 um2). Release 1.0 had a die of 302.40 um around a core of 298.08 um, and release 1.1, with fewer cells, a die of 300.24 um around a core of 295.92 um, the side that 52% utilization gave. Every later base layout keeps release 1.1's core, and the floorplan stops if the cells would need a larger one at 52%.

Release 1.2 changed release 1.1 by a functional ECO on its routed database, with the fixes of the findings on release 1.1 as a patch of the RTL and the bench applied to a copy. It is built from its own commit (README, table of releases).

Release 2.0 is a new base layout, and the RTL freeze moves to its commit, 73b750d. Each change has its reason in the review table:

- the fixes of E1 to E3 (findings on release 1.1) are now in ``rtl/``: saturation flags in the phase fold and the port combiners, ``tlast`` through the weight FIFO with zero weights for the PRGs still due, and the FIFO flush that clears a pointer only while the other side masks it. Their 13 registers are ordinary scan flip-flops now. Each fix is held by a sign-off fault that puts it back (review rows E1 to E3);
- the read-only ``REVISION`` register at ring address 0x03, built from revision-bit wrappers (section Revision register), because release 1.2 gave software no way to tell a metal revision from its base (finding F2);
- the two-dimensional register arrays of the butterfly, the phase fold and the port combiners are written as one-dimensional arrays, so that the RTL comparison pairs every register by name (finding F4). The function and the flip-flops are unchanged.

Nothing else in the function changes. The ports, pin shapes, pin order, outline and SRAM places are release 1.2's, and ``make pin-check`` compares them with a table written from release 1.2's floorplan.

Release 3.0 is a new base layout with the same ports, pins, outline and SRAM places, and the RTL freeze moves to its commit, 964407a. Its changes, each with a bench test that fails on release 2.0:

- the stop rule of both streams: while ``run`` is 0, or after a core reset until an apply, a stream takes a beat only to finish a packet or to give the allocator the partner of a packet that it holds, and the allocator starts every symbol of which it holds both packets whatever ``run`` is. ``core_idle`` counts the skid buffers, the descriptor demux and a begun packet, so an apply can no longer change the settings of a symbol already taken;
- the reference signals of TS 38.211: two CSI-RS values per RB with the fd-CDM2 cover, one PBCH DMRS sequence over the SSB's three PBCH symbols, and the PTRS RB offset, with the descriptor fields ``ptrs_rb_offset`` and ``pbch_last``;
- ``RATE`` 0 paces as 1, so that a valid never follows another in the next cycle (review S9);
- ``REVISION`` reads 0x0300;
- the keep-out is sized and centred on the outline rather than on the core (section Floorplan).

After the freeze, commit 284d0f5 changes only the precoder's assertions, which synthesis leaves out, so release 3.0's netlist and layout stand as they are.

Release 3.0's layout has no metal-only trial of its own. It keeps the same spare groups, revision tie pairs and slack reserve, which ``make spare-cells`` and sign-off check.
