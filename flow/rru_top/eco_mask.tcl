# RELAXED CHANNEL MASK: NEW CELLS ON THE FROZEN TOP
# The planned cells go in at the middle of their pins, and only they are legalised: every start cell is LOCKED
# meanwhile. Repair may buffer and size only the new nets and the start nets that gained loads far away; every other
# start net and cell is dont_touch. The nets whose connections changed lose their wires, to be routed again with
# the new nets while every other wire is held.
foreach name {RRU_SLOW_LIBS RRU_FAST_LIBS RRU_DB RRU_SDC RRU_DONT_USE ECO_EDITS ECO_BLOCKED ECO_OUT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "eco mask: FAIL, \$$name is not set"
    exit 1
  }
}

# SESSION
define_corners slow fast
foreach lib $::env(RRU_SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(RRU_FAST_LIBS) { read_liberty -corner fast $lib }
read_db $::env(RRU_DB)
set ::clock_tree_built 1
read_sdc $::env(RRU_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(RRU_DONT_USE)
# The change takes no SLVT cell, so that the top's share stays release 1.2's.
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
set block [ord::get_db_block]
source [file join [file dirname [info script]] eco_route.tcl]

# The new nets are routed on M2 to M5 around the held wires. The first routed ECO ran its long nets on M4 and M2 in
# about equal parts, and an estimate on M4 and M5 alone read their delay 100 ps short.
set_wire_rc -signal -layers {M2 M3 M4 M5}

# START STATE
set start_status {}
set start_master {}
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
  dict set start_master [$inst getName] [[$inst getMaster] getName]
}
proc connections {net} {
  set pins {}
  foreach iterm [$net getITerms] { lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
  return [lsort $pins]
}
set start_pins {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set start_pins [$net getName] [connections $net]
}
set fillers [filler_masters]
set filler_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} { incr filler_count }
}
remove_fillers

# EDITS
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
proc eco_cell {name master x y} {
  global block db dbu
  set cell [$db findMaster $master]
  if {$cell eq "NULL"} { error "eco mask: no master $master" }
  set inst [odb::dbInst_create $block $cell $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}
proc eco_connect {inst_name pin net_name} {
  global block
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { error "eco mask: no instance $inst_name" }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} { set net [odb::dbNet_create $block $net_name] }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "eco mask: no pin $inst_name/$pin" }
  $iterm disconnect
  $iterm connect $net
}
source $::env(ECO_EDITS)
global_connect

# LEGALISE THE NEW CELLS ALONE
proc lock_start {} {
  global block start_status
  foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]] && [$inst getPlacementStatus] ne "FIXED"} {
      $inst setPlacementStatus LOCKED
    }
  }
}
proc unlock_start {} {
  global block start_status
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_status $name]} { $inst setPlacementStatus [dict get $start_status $name] }
  }
}
# New cells stand two sites apart from each other and from the start's cells, since the held wires leave their pins
# little room: side by side, their access stubs on M2 broke the end-of-line rules in the first ECO routes.
proc pad_new {} {
  global block start_status
  set new {}
  foreach inst [$block getInsts] {
    if {![dict exists $start_status [$inst getName]]} { lappend new $inst }
  }
  set_placement_padding -instances $new -left 2 -right 2
}
# Bins of rows where held M2 wires cover a fifth of the tracks or more (scripts/eco_sites.py) are closed to new cells
# while they are legalised.
set handle [open $::env(ECO_BLOCKED)]
set blockages {}
foreach line [split [string trim [read $handle]] "\n"] {
  lassign $line x1 y1 x2 y2
  lappend blockages [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
}
close $handle
puts "eco mask: [llength $blockages] bins closed to new cells"
lock_start
pad_new
detailed_placement

# REPAIR LIMITED TO THE CHANGE
# A start net that gained loads may be buffered; one whose pin only moved to a new cell beside it keeps its form.
set grown {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $start_pins $name]} continue
  set pins [connections $net]
  if {$pins eq [dict get $start_pins $name]} {
    $net setDoNotTouch 1
  } elseif {[llength $pins] > [llength [dict get $start_pins $name]]} {
    lappend grown $name
  } else {
    $net setDoNotTouch 1
  }
}
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]]} { $inst setDoNotTouch 1 }
}
puts "eco mask: start nets that gained loads: [llength $grown]"
estimate_parasitics -placement
set eco_pins [get_pins -quiet eco_*/Y]
report_checks -path_delay max -through $eco_pins -group_path_count 3 -digits 1 -fields {slew cap fanout} \
  -corner slow > $::env(ECO_OUT).before_repair.rpt
repair_design -verbose
pad_new
detailed_placement

# SETUP AND HOLD THROUGH THE NEW CELLS
# Only paths through new cells are judged here; the start's own paths keep release 1.2's closure, read at sign-off.
proc eco_worst {delay corner} {
  set paths [find_timing_paths -path_delay $delay -through [get_pins -quiet eco_*/Y] -corner $corner \
    -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} { return 1e9 }
  return [get_property [lindex $paths 0] slack]
}
estimate_parasitics -placement
puts [format "eco mask: after repair_design, setup %.1f ps at SS, hold %.1f ps at FF through new cells" \
  [eco_worst max slow] [eco_worst min fast]]
repair_timing -setup -setup_margin 60 -skip_gate_cloning -skip_pin_swap -verbose
repair_timing -hold -hold_margin 25 -verbose
pad_new
detailed_placement
estimate_parasitics -placement
set setup [eco_worst max slow]
set hold [eco_worst min fast]
puts [format "eco mask: after repair_timing, setup %.1f ps at SS, hold %.1f ps at FF through new cells" $setup $hold]
report_checks -path_delay max -through [get_pins -quiet eco_*/Y] -group_path_count 5 -digits 1 \
  -fields {slew cap fanout} -corner slow > $::env(ECO_OUT).setup.rpt
report_checks -path_delay min -through [get_pins -quiet eco_*/Y] -group_path_count 5 -digits 1 -corner fast \
  > $::env(ECO_OUT).hold.rpt

foreach blockage $blockages { odb::dbBlockage_destroy $blockage }

# NAMES
# Repair names its cells and nets like the start's own (rebuffer*, net*); the ECO's get a prefix of their own, so that
# reports and pictures tell them apart.
set count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_master $name] && ![string match eco_* $name]} {
    $inst rename "eco_buffer_[incr count]"
  }
}
set count 0
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && ![dict exists $start_pins $name] && ![string match eco_* $name]} {
    $net rename "eco_net_[incr count]"
  }
}

# RESTORE
foreach net [$block getNets] { $net setDoNotTouch 0 }
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]]} { $inst setDoNotTouch 0 }
}
unlock_start
filler_placement $fillers
check_placement
# Spares keep their dont_touch from the start.
foreach inst [$block getInsts] {
  if {[string match spare_cell_g* [$inst getName]] && ![string match *_flop_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# NETS TO ROUTE
# A start net left with one pin (the old enable's output) only loses its wires.
set route {}
set unwired {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $start_pins $name] && [connections $net] eq [dict get $start_pins $name]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  if {[llength [connections $net]] < 2} {
    if {[dict exists $start_pins $name]} { lappend unwired $name }
    continue
  }
  lappend route $name
}
set handle [open $::env(ECO_OUT).nets w]
foreach name [lsort $route] { puts $handle $name }
close $handle
set handle [open $::env(ECO_OUT).unwired w]
foreach name [lsort $unwired] { puts $handle $name }
close $handle

# NEW CELLS
set added 0
set resized 0
set fill_after 0
set handle [open $::env(ECO_OUT).cells.tsv w]
puts $handle "cell\tmaster\tx_um\ty_um"
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    incr fill_after
    continue
  }
  if {![dict exists $start_master $name]} {
    incr added
    lassign [$inst getLocation] x y
    puts $handle [format "%s\t%s\t%.3f\t%.3f" $name $master [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  } elseif {[dict get $start_master $name] ne $master} {
    incr resized
    puts "eco mask: resized $name [dict get $start_master $name] -> $master"
  }
}
close $handle
puts "eco mask: $added cells added, $resized resized, [llength $route] nets to route, [llength $unwired] left without wires, fill $filler_count before and $fill_after after"
write_db $::env(ECO_OUT).odb
write_def $::env(ECO_OUT).def
if {$setup < 0 || $hold < 0 || $resized} {
  puts "eco mask: FAIL"
  exit 1
}
puts "eco mask: pass"
