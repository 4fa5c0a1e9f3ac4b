# SESSION
foreach lib $::env(RRU_LIBS) {
  read_liberty $lib
}
read_db $::env(RRU_DB)
# Behind the tree the port budgets follow the registers' mean clock arrival.
if {[info exists ::env(RRU_TREE)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(RRU_SDC)
source [file join [file dirname [info script]] set_rc.tcl]
if {[info exists ::env(RRU_TREE)]} {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

# REPORTS
set fields {-fields {slew cap fanout} -digits 1}
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 {*}$fields > $::env(RRU_OUT).paths.rpt
report_checks -path_delay max -from [all_registers] -to [all_registers] -group_path_count 10 -endpoint_path_count 1 \
  {*}$fields > $::env(RRU_OUT).paths_internal.rpt
report_checks -path_delay max -from [all_inputs] -group_path_count 10 -endpoint_path_count 1 {*}$fields \
  > $::env(RRU_OUT).paths_inputs.rpt
report_checks -path_delay max -to [all_outputs] -group_path_count 10 -endpoint_path_count 1 {*}$fields \
  > $::env(RRU_OUT).paths_outputs.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $::env(RRU_OUT).hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(RRU_OUT).electrical.rpt

source [file join [file dirname [info script]] ends.tcl]

report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_design_area
