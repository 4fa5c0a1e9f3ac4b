# HOLD SLACK OF EVERY ENDPOINT, IN ONE VIEW OF A LAYOUT
# HOLD_VIEW names the parasitics: placement (the repair's estimate, with the flow's wire settings in HOLD_RC),
# extract (the layout tool's extraction, as the ECO stages read it) or spef (HOLD_SPEF, such as sign-off's). With
# HOLD_SLOW_LIBS set, both corners are loaded as during repair and the fast one is reported.
foreach name {HOLD_VIEW HOLD_LIBS HOLD_DB HOLD_SDC HOLD_OUT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "hold gap: FAIL, \$$name is not set"
    exit 1
  }
}
set view $::env(HOLD_VIEW)
set limit [expr {[info exists ::env(HOLD_LIMIT)] ? $::env(HOLD_LIMIT) : 150.0}]

# SESSION
set corner ""
if {[info exists ::env(HOLD_SLOW_LIBS)] && [string trim $::env(HOLD_SLOW_LIBS)] ne ""} {
  define_corners slow fast
  foreach lib $::env(HOLD_SLOW_LIBS) { read_liberty -corner slow $lib }
  foreach lib $::env(HOLD_LIBS) { read_liberty -corner fast $lib }
  set corner fast
} else {
  foreach lib $::env(HOLD_LIBS) { read_liberty $lib }
}
read_db $::env(HOLD_DB)
set ::clock_tree_built 1
foreach sdc $::env(HOLD_SDC) { read_sdc $sdc }
set_propagated_clock [all_clocks]

# PARASITICS
switch $view {
  placement {
    source $::env(HOLD_RC)
    estimate_parasitics -placement
  }
  extract {
    source $::env(PLATFORM_DIR)/setRC.tcl
    extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  }
  spef {
    if {$corner ne ""} {
      puts "hold gap: FAIL, a SPEF view is read at one corner"
      exit 1
    }
    read_spef $::env(HOLD_SPEF)
  }
  default {
    puts "hold gap: FAIL, unknown view $view"
    exit 1
  }
}

# ENDPOINTS
source [file join [file dirname [info script]] hold_table.tcl]
write_hold_table $::env(HOLD_OUT) \
  "view $view, [file tail $::env(HOLD_DB)], [join [lmap sdc $::env(HOLD_SDC) {file tail $sdc}] { }]" $corner $limit
set corner_args [expr {$corner eq "" ? {} : [list -corner $corner]}]

# PATHS IN FULL
if {[info exists ::env(HOLD_PATHS)]} {
  foreach end $::env(HOLD_PATHS) {
    report_checks -path_delay min -to [get_pins $end] -format full_clock_expanded -fields {slew cap} -digits 1 \
      {*}$corner_args
  }
}
