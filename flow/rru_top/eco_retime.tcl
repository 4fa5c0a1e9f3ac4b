# TIMING REPAIR OF THE ROUTED ECO
# Placement estimates read the start's own paths up to 150 ps worse than sign-off, so the repair there stops short on
# paths it may not touch. Here the first route is extracted, where the start reads within 15 ps of sign-off, and only
# the new cells are sized and the new nets buffered. The new cells are legalised again as in the placement stage, and
# every net of the change is routed once more.
foreach name {RRU_SLOW_LIBS RRU_LEFS RRU_SDC RRU_DONT_USE ECO_DEF ECO_NETS ECO_BLOCKED ECO_OUT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "eco retime: FAIL, \$$name is not set"
    exit 1
  }
}

# SESSION
# The slow corner alone: with both loaded, the extraction read the new paths 39 ps worse than a session of one corner.
# Hold through the new cells keeps over 25 ps at FF, and the final report times it there.
foreach lib $::env(RRU_SLOW_LIBS) { read_liberty $lib }
foreach lef $::env(RRU_LEFS) { read_lef $lef }
read_def $::env(ECO_DEF)
set ::clock_tree_built 1
read_sdc $::env(RRU_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(RRU_DONT_USE)
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
set block [ord::get_db_block]
source [file join [file dirname [info script]] eco_route.tcl]
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# ONLY THE CHANGE MAY MOVE
set handle [open $::env(ECO_NETS)]
set route [split [string trim [read $handle]] "\n"]
close $handle
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  if {![string match eco_* [$inst getName]]} { $inst setDoNotTouch 1 }
}
foreach net [$block getNets] {
  if {![string match eco_* [$net getName]]} { $net setDoNotTouch 1 }
}
proc eco_worst {} {
  set paths [find_timing_paths -path_delay max -through [get_pins eco_*/Y] -group_path_count 1 -sort_by_slack]
  return [get_property [lindex $paths 0] slack]
}
puts [format "eco retime: before, setup %.1f ps at SS through new cells" [eco_worst]]

# UPSIZING ALONG THE LATE PATHS
# The repair command took no step here (its gain per area stayed too small against the whole top), so each new cell
# on a path through new cells under 25 ps of setup slack takes the next drive of its kind, for at most six rounds.
set ladders {
  {INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13} {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12}
  {NOR2x1 NOR2x1p5 NOR2x2} {NAND2x1 NAND2x1p5 NAND2x2} {AO22x1 AO22x2} {NOR3x1 NOR3x2} {AND3x1 AND3x2 AND3x4}
  {NAND3x1 NAND3x2} {AND2x2 AND2x4 AND2x6}
}
proc next_drive {master} {
  global ladders
  if {![regexp {^(.*)(_ASAP7_75t_[A-Z]+)$} $master -> kind vt]} { return "" }
  foreach ladder $ladders {
    set index [lsearch -exact $ladder $kind]
    if {$index >= 0 && $index + 1 < [llength $ladder]} { return "[lindex $ladder [expr {$index + 1}]]$vt" }
  }
  return ""
}
set sized {}
for {set round 0} {$round < 6 && [eco_worst] < 25.0} {incr round} {
  set cells {}
  foreach path [find_timing_paths -path_delay max -through [get_pins eco_*/Y] -slack_max 25 -group_path_count 200 \
      -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set name [get_full_name [get_property $point pin]]
      set cell [file dirname $name]
      if {[string match eco_* $cell] && [file tail $name] eq "Y"} { dict set cells $cell 1 }
    }
  }
  set count 0
  foreach cell [lsort [dict keys $cells]] {
    set bigger [next_drive [get_property [get_cells $cell] ref_name]]
    if {$bigger eq ""} continue
    replace_cell [get_cells $cell] [get_lib_cells */$bigger]
    dict set sized $cell 1
    incr count
  }
  puts [format "eco retime: round %d, %d cells upsized, setup %.1f ps at SS through new cells" $round $count [eco_worst]]
  if {!$count} break
}
puts [format "eco retime: after, setup %.1f ps at SS through new cells, on the first route's wires" [eco_worst]]

# NAMES
set last 0
foreach inst [$block getInsts] {
  if {[regexp {^eco_buffer_(\d+)$} [$inst getName] -> number]} { set last [expr {max($last, $number)}] }
}
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $masters [$inst getName]]} {
    $inst rename "eco_buffer_[incr last]"
    lappend added $inst
  }
}
set last 0
foreach net [$block getNets] {
  if {[regexp {^eco_net_(\d+)$} [$net getName] -> number]} { set last [expr {max($last, $number)}] }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![string match eco_* [$net getName]] && ![$net isDoNotTouch]} {
    $net rename "eco_net_[incr last]"
  }
}
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} { incr resized }
}
puts "eco retime: [llength $added] cells added, $resized new cells resized"

# LEGALISE THE NEW CELLS AGAIN
set fillers [filler_masters]
remove_fillers
set blockages {}
set handle [open $::env(ECO_BLOCKED)]
foreach line [split [string trim [read $handle]] "\n"] {
  lassign $line x1 y1 x2 y2
  lappend blockages [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
}
close $handle
set status {}
set new {}
foreach inst [$block getInsts] {
  dict set status [$inst getName] [$inst getPlacementStatus]
  if {[string match eco_* [$inst getName]]} {
    lappend new $inst
  } elseif {[$inst getPlacementStatus] ne "FIXED"} {
    $inst setPlacementStatus LOCKED
  }
}
set_placement_padding -instances $new -left 2 -right 2
detailed_placement
foreach blockage $blockages { odb::dbBlockage_destroy $blockage }
foreach inst [$block getInsts] {
  if {[dict exists $status [$inst getName]]} { $inst setPlacementStatus [dict get $status [$inst getName]] }
}
filler_placement $fillers
check_placement

# TIMING ON ESTIMATES FOR THE NEW WIRES
# Extraction keeps the routed start; the new and changed nets lose their wires below and are estimated meanwhile.
foreach net [$block getNets] { $net setDoNotTouch 0 }
foreach inst [$block getInsts] {
  if {![string match spare_cell_g* [$inst getName]] || [string match *_flop_* [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}
# The grid's global connections, as the floorplan made them, so that the DEF names the supplies as the start does.
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set names {}
foreach name $route { dict set names $name 1 }
foreach net [$block getNets] {
  if {[string match eco_* [$net getName]]} { dict set names [$net getName] 1 }
}
foreach name [dict keys $names] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set handle [open $::env(ECO_OUT).nets w]
foreach name [lsort [dict keys $names]] {
  if {[$block findNet $name] ne "NULL"} { puts $handle $name }
}
close $handle
set handle [open $::env(ECO_OUT).cells.tsv w]
puts $handle "cell\tmaster\tx_um\ty_um"
foreach inst $new {
  lassign [$inst getLocation] x y
  puts $handle [format "%s\t%s\t%.3f\t%.3f" [$inst getName] [[$inst getMaster] getName] [expr {$x / 1000.0}] \
    [expr {$y / 1000.0}]]
}
close $handle
write_def $::env(ECO_OUT).def
puts "eco retime: [llength $new] new cells, [dict size $names] nets to route"
