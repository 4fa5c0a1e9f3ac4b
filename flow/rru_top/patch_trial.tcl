# PATCH TRIAL
# The planned connections on the routed top, timed at SS on placement estimates, since the new nets have no route.
foreach name {RRU_LIBS RRU_DB RRU_SDC PATCH_EDITS PATCH_OUT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "patch trial: FAIL, \$$name is not set"
    exit 1
  }
}

# SESSION
foreach lib $::env(RRU_LIBS) { read_liberty $lib }
read_db $::env(RRU_DB)
set ::clock_tree_built 1
read_sdc $::env(RRU_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set before_setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set before_hold [expr {[sta::worst_slack_cmd min] * 1e12}]

# CONNECTIONS
# A spare is dont_touch until it is taken.
proc patch_connect {names inst_name pin net_name} {
  set block [ord::get_db_block]
  set inst [dict get $names $inst_name]
  $inst setDoNotTouch 0
  set net [$block findNet $net_name]
  if {$net eq "NULL"} { set net [odb::dbNet_create $block $net_name] }
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect $net
}
source $::env(PATCH_EDITS)
estimate_parasitics -placement

# REPORTS
set after_setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set after_hold [expr {[sta::worst_slack_cmd min] * 1e12}]
set patched [get_nets patch_*]
report_checks -path_delay max -through $patched -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $::env(PATCH_OUT).setup.rpt
report_checks -path_delay min -through $patched -group_path_count 5 -digits 1 > $::env(PATCH_OUT).hold.rpt
report_check_types -max_slew -max_capacitance -violators > $::env(PATCH_OUT).electrical.rpt
set slews 0
set worst_slew 0.0
foreach pin [get_pins -of_objects $patched] {
  set slew [get_property $pin slew_max]
  if {$slew > 320.0} { incr slews }
  set worst_slew [expr {max($worst_slew, $slew)}]
}
write_def $::env(PATCH_OUT).def
puts [format "patch trial: setup %.1f ps (%.1f before), hold %.1f ps (%.1f before) at SS on placement estimates" \
  $after_setup $before_setup $after_hold $before_hold]
puts [format "patch trial: %d pins of the new nets over the 320 ps slew limit, worst %.0f ps" $slews $worst_slew]
puts [expr {$after_setup < 0 || $slews ? "patch trial: FAIL" : "patch trial: pass"}]
