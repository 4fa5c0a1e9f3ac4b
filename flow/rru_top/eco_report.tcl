# TIMING OF THE ROUTED ECO, ONE CORNER A SESSION
# The layout tool's extraction on the routed ECO, in functional mode: the worst setup and hold slack of the whole top
# and of the paths through new cells, and the electrical violators of the new nets.
foreach name {RRU_LIBS RRU_DB RRU_SDC RRU_OUT RRU_CORNER} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "eco report: FAIL, \$$name is not set"
    exit 1
  }
}
foreach lib $::env(RRU_LIBS) { read_liberty $lib }
read_db $::env(RRU_DB)
set ::clock_tree_built 1
read_sdc $::env(RRU_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# Without new cells (the start itself) the reports take the worst paths of the top.
set through {}
if {[llength [get_pins -quiet eco_*/Y]]} { set through [list -through [get_pins eco_*/Y]] }
set fields {-fields {slew cap fanout} -digits 1}
report_checks -path_delay max {*}$through -group_path_count 5 {*}$fields > $::env(RRU_OUT).setup.rpt
report_checks -path_delay min {*}$through -group_path_count 5 -digits 1 > $::env(RRU_OUT).hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(RRU_OUT).electrical.rpt
proc worst {delay through} {
  set args [list -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {$through} {
    if {![llength [get_pins -quiet eco_*/Y]]} { return "none" }
    lappend args -through [get_pins eco_*/Y]
  }
  set paths [find_timing_paths {*}$args]
  if {![llength $paths]} { return "none" }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}
puts "eco report $::env(RRU_CORNER): setup [worst max 0] ps, hold [worst min 0] ps over the top"
puts "eco report $::env(RRU_CORNER): setup [worst max 1] ps, hold [worst min 1] ps through new cells"
