# SESSION
foreach lib $::env(RRU_LIBS) {
  read_liberty $lib
}
read_db $::env(RRU_DB)
set ::clock_tree_built 1
read_sdc $::env(RRU_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# SLEW ECO ON THE ROUTED TOP
# Long nets over the partitions and along the centre channel carry more coupling than repair's wire estimate gave
# them, and a few loads came out up to 6% over the 320 ps slew limit at sign-off. This session's extraction read
# those loads from 22% under to 14% over sign-off's, so every load above 250 ps is mended: its driver first takes
# the next faster threshold (R, L, SLVT), which keeps the footprint and the wires, and a driver that is already SLVT
# goes one size up, after which the cells are legalised and every net on a cell that moved is routed again.
set limit 250
set faster [dict create R L L SL]
# The largest sizes are left out: their input load only moves the slew to the net ahead.
set sizes {
  BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f
  INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8
}
set block [ord::get_db_block]

source [file join [file dirname [info script]] eco_route.tcl]

for {set round 0} {$round < 6} {incr round} {
  set seen {}
  set swapped 0
  set resized {}
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input"} continue
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $limit} continue
    set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] 0]
    if {$driver eq ""} continue
    set cell [get_cells -of_objects $driver]
    set name [get_full_name $cell]
    if {$name in $seen} continue
    lappend seen $name
    set master [get_property $cell ref_name]
    if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master -> base vt]} continue
    if {$vt ne "SL"} {
      set new ${base}_ASAP7_75t_[dict get $faster $vt]
      incr swapped
    } else {
      set at [lsearch -exact $sizes $base]
      set next [lindex $sizes [expr {$at + 1}]]
      if {$at < 0 || [string range $next 0 2] ne [string range $base 0 2]} {
        puts "slew eco: [get_full_name $pin] at [format %.1f $slew] ps, driver $name ($master) is left as it is"
        continue
      }
      set new ${next}_ASAP7_75t_SL
      lappend resized $name
    }
    replace_cell $cell $new
    puts "slew eco: [get_full_name $pin] at [format %.1f $slew] ps, $name $master -> $new"
  }
  puts "slew eco: round $round, $swapped drivers to a faster threshold, [llength $resized] sized up"
  if {[llength $resized]} {
    reroute $resized
    extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  }
  if {!$swapped && ![llength $resized]} break
}

report_check_types -max_slew -violators
report_worst_slack -max
report_worst_slack -min
write_db $::env(RRU_DB)
