set top $env(SYNTH_TOP)
set netlist $env(SYNTH_NETLIST)
set reports $env(SYNTH_REPORTS)
file mkdir $reports [file dirname $netlist]

# LIBRARIES
# SS at 0.63 V and 100 C. The first library sets the units (ps, fF); the SRAM's Liberty is
# in ns and comes last. The SRAM flavour of the kit is left out.
set lib_dir $env(ASAP7_LIB_DIR)
foreach vt $env(SYNTH_VT) {
  foreach group {INVBUF_%s_SS_nldm_220122.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz AO_%s_SS_nldm_211120.lib.gz
                 OA_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt]
  }
}
read_liberty $lib_dir/fakeram7_256x256.lib

# CELLS BARRED
# Scan flops replace the plain flops after the floorplan, so every flop must be a DFFHQN with an
# SDFH twin. DFFHQx4 and DFFLQx4 (Q output) and DFFASRHQN (asynchronous set and clear) have none.
# Latches and clock gates appear only where the RTL instantiates them. The x1p and xp sizes are
# barred as the platform bars them for the router. The full and half adder cells are single-stage
# mirror cells: a ripple of ten FAx1 took 1,250 ps after the first placement, against 889 ps, so
# sums are built from ordinary gates.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQN* SDF* ICG* DHL* DLL* FAx1_* HAxp5_*}

set_thread_count $env(SYNTH_THREADS)

# SOURCES AND SETTINGS
set parameters {}
foreach assignment $env(SYNTH_PARAMETERS) { lappend parameters -parameter $assignment }
read_rtl -top $top {*}$parameters {*}$env(SYNTH_RTL)

# Registers pair by name with the RTL, and none holds its complement, for the equivalence checks.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
if {$env(SYNTH_SDC) ne ""} {
  read_sdc -read_dir $env(SIGNOFF_SDC_DIR) $env(SYNTH_SDC)
}

# The OCC gates and muxes and the select latches stay as the RTL places them.
set clock_cells [get_cells -quiet {*u_icg *u_mux *u_select_inv *u_select_latch}]
if {[llength $clock_cells]} {
  set_dont_touch $clock_cells
  puts "clock cells held: [llength $clock_cells]"
}

# Both ties of each revision bit stay, and so does the bit's net, so the read logic takes the tie's
# output and a metal change of the tie reaches it. dont_touch on the wrapper instance would not do,
# since constants at its outputs still pass to the readers.
set revision_ties [get_cells -quiet {*u_revision_bit.u_tie_high *u_revision_bit.u_tie_low}]
set revision_nets [get_nets -quiet *u_revision_bit.value]
if {[info exists units_kept]} {
  puts "revision ties not held under the kept units"
} elseif {[llength $revision_ties] == 0 || [llength $revision_ties] != 2 * [llength $revision_nets]} {
  error "revision ties: [llength $revision_ties] ties for [llength $revision_nets] bit nets"
} else {
  set_dont_touch $revision_ties
  set_dont_touch $revision_nets
  puts "revision ties held: [llength $revision_ties], nets held: [llength $revision_nets]"
}

# SYNTHESIS
set options {}
if {$env(SYNTH_STAGES) ne ""} {
  file delete -force $env(SYNTH_STAGES)
  lappend options -stages $env(SYNTH_STAGES)
}
if {$env(SYNTH_PERIOD) ne ""} {
  lappend options -period $env(SYNTH_PERIOD)
}
synthesize -effort $env(SYNTH_EFFORT) {*}$options

write_netlist $netlist

# REPORTS
report_results > $reports/results.txt
report_cell_usage > $reports/cells.txt
report_estimate > $reports/estimate.txt
report_checks -path_count 20 -group_path_count 5 > $reports/paths.txt
report_wns > $reports/wns.txt
report_tns > $reports/tns.txt
