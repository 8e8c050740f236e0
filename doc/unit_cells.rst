.. Written by make synth-units (tools/synth_units.tcl, tools/unit_cells.py). Do not edit.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flip-flops
     - SRAMs
     - flat netlist cells with the unit's prefix
   * - allocator and reference signals
     - 10,196
     - 2,486
     - 0
     - 2,486
   * - grid
     - 837
     - 95
     - 4
     - 95
   * - precoder
     - 23,201
     - 4,165
     - 0
     - 4,165
   * - IFFT engine, butterfly and twiddles
     - 37,349
     - 5,564
     - 0
     - 5,564
   * - sample buffers
     - 4,378
     - 57
     - 8
     - 57
   * - CP insertion and FIFO
     - 3,470
     - 1,272
     - 0
     - 1,272
   * - ring and configuration
     - 2,135
     - 601
     - 0
     - 601
   * - test structures
     - 92
     - 19
     - 0
     - 29
   * - total
     - 81,658
     - 14,259
     - 12
     - 14,269 of 79,370
