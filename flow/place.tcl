set input_db $::env(FLOW_BUILD)/floorplan.odb
source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/scan.tcl

# DENSITY
# The rows left after the macros, the keep-out and the blocked strips set the
# room; the target leaves the margin above what the cells fill of it.
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * double([$box dy]) / $dbu / $dbu}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}
set density [expr {min(0.9, $cell_area / $row_area + $place_density_margin)}]
puts [format "place: cells %.0f um2 in rows of %.0f um2, density %.2f" $cell_area $row_area $density]

# GLOBAL PLACEMENT
# scan_en is held from the placer's buffering, since its tree is built by
# location after the chains.
set_dont_touch [get_nets $scan_enable_port]
global_placement -timing_driven -density $density
write_db $build_dir/global_place.odb

# SCAN CHAINS
scan_stitch
unset_dont_touch [get_nets $scan_enable_port]
scan_enable_tree

# test_mode is held by case analysis, so repair leaves its net alone. Its loads are spread over the
# whole block (OCCs, reset bypasses, scan-out gates), so its tree has small clusters.
scan_enable_tree $scan_mode_port $test_mode_fanout

# SPARE CELLS
source $flow_dir/spares.tcl
revision_ties_join
spares_place

# REPAIR AND LEGALIZE
# Global placement leaves a few hundred cells inside the keep-out. They are legalized before repair,
# because legalizing them only afterwards moved some of them up to 56 um from the sizes and buffers
# that repair had chosen for them.
detailed_placement

# Every switching port meets a buffer of its own before any logic. The clock ports' nets are held
# out of this and of repair, because the clock-tree script builds them once the OCCs have moved.
set clock_port_nets [get_nets -of_objects [get_ports $clock_ports]]
set_dont_touch $clock_port_nets
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
# A metal-only fix can add, move or size nothing, so the base layout is repaired toward a reserve
# above release 1.2's sign-off slack (+36.1 ps setup at SS, +11.8 ps hold at FF).
set setup_margin 45
repair_timing -setup -setup_margin $setup_margin
unset_dont_touch $clock_port_nets
detailed_placement
check_placement
write_db $build_dir/placed.odb
write_def $build_dir/placed.def
write_verilog -remove_cells [list $tap_master] $build_dir/placed.v

# REPORTS
set report_dir $build_dir/reports
file mkdir $report_dir
estimate_parasitics -placement
report_design_area
report_checks -path_delay max -scenes ss -group_path_count 5 -sort_by_slack \
  -fields {slew capacitance fanout} -digits 1 > $report_dir/place_setup_ss.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 -sort_by_slack -digits 1 > $report_dir/place_hold_ff.rpt
foreach clock [get_clocks *] {
  set name [get_full_name $clock]
  set file $report_dir/place_endpoints_$name.rpt
  report_checks -path_delay max -scenes ss -path_group $name -format end \
    -group_path_count 100000 -slack_max 0 > $file
  set worst 0.0
  set total 0.0
  set stream [open $file]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {\s(-[0-9.]+)\s*\(VIOLATED\)\s*$} $line -> slack]} {
      set worst [expr {min($worst, $slack)}]
      set total [expr {$total + $slack}]
    }
  }
  close $stream
  puts [format "place: %-10s WNS %8.1f TNS %10.1f" $name $worst $total]
}
global_route -allow_congestion -verbose -congestion_report_file $report_dir/place_congestion.rpt
