# ABSTRACT OF THE FINAL LAYOUT AT ONE CORNER
# Each corner is written in a session of its own, so that no view takes another corner's clock-to-output. The
# constraints leave out the port drivers, whose delay would otherwise be counted into every arc, and leave scan_en
# free, so that the views carry its arcs.
foreach lib $::env(RRU_LIBS) {
  read_liberty $lib
}
read_db $::env(RRU_DB)
set ::clock_tree_built 1
set sdc [open $::env(RRU_SDC)]
set text [read $sdc]
close $sdc
set views_sdc $::env(RRU_OUT)/rru_top.abstract.sdc
set out [open $views_sdc w]
puts $out [join [lsearch -all -inline -not -regexp [split $text \n] {^\s*(set_driving_cell|set_case_analysis .*scan_en)}] \n]
close $out
read_sdc $views_sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(RRU_OUT)/rru_top_$::env(RRU_CORNER).spef
read_spef $::env(RRU_OUT)/rru_top_$::env(RRU_CORNER).spef
write_timing_model -library_name rru_top_$::env(RRU_CORNER) $::env(RRU_OUT)/rru_top_$::env(RRU_CORNER).lib
if {$::env(RRU_CORNER) eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(RRU_OUT)/rru_top.lef
}
