# SETUP ECO ON A ROUTED LAYOUT
# The hold repair's buffers on an input can leave a path that sign-off reads a few ps short at SS, while this
# extraction reads it met. Every cell on a path under the setup margin takes the next faster threshold (R, L, SLVT).
# That keeps the footprint and the wires, so nothing is placed or routed again. Kept cells and cells whose output has
# less hold slack than the hold margin plus the step are left alone. Hold buffers on a net's trunk count too. The
# stage fails if the worst hold slack ends under both the hold margin and its value before the swaps. The margins are
# the level's own ($RRU_ECO_MARGINS).
foreach name {RRU_SLOW_LIBS RRU_FAST_LIBS RRU_DB RRU_SDC RRU_ECO_MARGINS} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "setup eco: FAIL, \$$name is not set"
    exit 1
  }
}
source $::env(RRU_ECO_MARGINS)
set hold_margin $::rru_eco_hold_margin
set margin $::rru_eco_setup_margin
set step $::rru_eco_swap_step

# SESSION
# Times are in ps here, as the kit's Liberty gives them; the worst-slack commands answer in seconds.
define_corners slow fast
foreach lib $::env(RRU_SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(RRU_FAST_LIBS) { read_liberty -corner fast $lib }
read_db $::env(RRU_DB)
set ::clock_tree_built 1
read_sdc $::env(RRU_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

set block [ord::get_db_block]
set faster [dict create R L L SL]
set before [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold_before [expr {[sta::worst_slack_cmd min] * 1e12}]
puts [format "setup eco: before, worst setup slack %.1f ps, worst hold slack %.1f ps" $before $hold_before]

# SWAPS
for {set round 0} {$round < 4} {incr round} {
  set swapped {}
  foreach path [find_timing_paths -path_delay max -slack_max $margin -group_path_count 500 \
                  -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      if {$name in $swapped} continue
      set master [get_property $cell ref_name]
      if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base vt]} continue
      if {[regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} $base]} continue
      if {[[$::block findInst $name] isDoNotTouch]} continue
      set hold [get_property $pin slack_min]
      if {![string is double -strict $hold] || $hold < $hold_margin + $step} continue
      replace_cell $cell ${base}_ASAP7_75t_[dict get $faster $vt]
      lappend swapped $name
    }
  }
  set worst [expr {[sta::worst_slack_cmd max] * 1e12}]
  puts [format "setup eco: round %d, %d cells to a faster threshold, worst setup slack %.1f ps" \
    $round [llength $swapped] $worst]
  if {![llength $swapped] || $worst >= $margin} break
}

# RESULT
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
puts [format "setup eco: after, worst setup slack %.1f ps, worst hold slack %.1f ps" $setup $hold]
if {$hold < $hold_margin && $hold < $hold_before} {
  puts "setup eco: FAIL, hold fell under the $hold_margin ps margin"
  exit 1
}
report_worst_slack -max
report_worst_slack -min
write_db $::env(RRU_DB)
