# UNITS KEPT
# Each unit below the top stays a module of its own, with its submodules flattened into it, so that
# its cells can be counted. No logic is optimised across these borders, which adds about 3% to the
# flat netlist's count. Under the kept hierarchy the clock-cell and revision-tie queries of synth.tcl
# find nothing, so the 12 OCC and ring-mux cells and the 32 revision ties are not held here.
set units_kept 1
set_keep_hierarchy {axis_skid descriptor_demux allocator grid precoder sample_buffers ifft_engine
                    cp_inserter async_fifo sample_output ring_node config_regs config_core config_sample
                    occ clock_mux reset_sync}

# SYNTHESIS
source [file join [file dirname [info script]] synth.tcl]

# CELLS BY MODULE
report_cell_usage > $reports/units.txt
