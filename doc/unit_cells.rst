.. Written by make synth-units (tools/synth_units.tcl, tools/unit_cells.py). Do not edit.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flip-flops
     - SRAMs
     - flat netlist cells with the unit's prefix
   * - allocator and reference signals
     - 10,310
     - 2,486
     - 0
     - 2,486
   * - grid
     - 835
     - 95
     - 4
     - 95
   * - precoder
     - 24,931
     - 4,753
     - 0
     - 4,753
   * - IFFT engine, butterfly and twiddles
     - 30,247
     - 3,092
     - 0
     - 3,092
   * - sample buffers
     - 5,435
     - 59
     - 8
     - 59
   * - CP insertion and FIFO
     - 3,531
     - 1,272
     - 0
     - 1,272
   * - ring and configuration
     - 2,154
     - 601
     - 0
     - 601
   * - test structures
     - 91
     - 19
     - 0
     - 29
   * - total
     - 77,534
     - 12,377
     - 12
     - 12,387 of 75,355
