.. Written by make synth-units (tools/synth_units.tcl, tools/unit_cells.py). Do not edit.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flip-flops
     - SRAMs
     - flat netlist cells with the unit's prefix
   * - allocator and reference signals
     - 10,181
     - 2,486
     - 0
     - 2,486
   * - grid
     - 836
     - 95
     - 4
     - 95
   * - precoder
     - 23,167
     - 4,165
     - 0
     - 4,165
   * - IFFT engine, butterfly and twiddles
     - 34,447
     - 4,217
     - 0
     - 4,217
   * - sample buffers
     - 4,384
     - 57
     - 8
     - 57
   * - CP insertion and FIFO
     - 3,490
     - 1,272
     - 0
     - 1,272
   * - ring and configuration
     - 2,182
     - 601
     - 0
     - 601
   * - test structures
     - 92
     - 19
     - 0
     - 29
   * - total
     - 78,779
     - 12,912
     - 12
     - 12,922 of 77,963
