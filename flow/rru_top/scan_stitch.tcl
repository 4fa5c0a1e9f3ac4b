# SCAN CHAINS BY CLOCK LEAF
# Sixteen chains, two into each partition, stitched once the clock tree stands. Chain n runs from scan_in[n] through a
# share of the top's flops, then a lockup latch, into scan_in[n % 2] of u_bank(n / 2), whose scan_out[n % 2] drives
# scan_out[n] as before. Within a share the flops on one leaf of the tree follow one another, so that most shift paths
# start and end on the same leaf net. SDFH has only QN, so every stage inverts.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {int(4.32 * $dbu)}]
set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]
set entry_lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_SL]

# A chain that steps to a leaf whose clock comes this much later than its own goes through a lockup latch.
set lockup_skew 25.0

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc clock_arrival {inst} {
  get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise
}

proc leaf_of {inst} {
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} { return [[$iterm getInst] getName] }
  }
  return ""
}

# items sorted by one coordinate (0 for x, 1 for y), names breaking ties
proc by_axis {flops axis} {
  set keyed [lmap inst $flops { list [lindex [centre $inst] $axis] [$inst getName] $inst }]
  lmap item [lsort -integer -index 0 [lsort -index 1 $keyed]] { lindex $item 2 }
}

# Serpentine in bands of rows, the bands taken upwards or downwards, by the items' given points {x y name ...}.
proc serpentine {items band upwards} {
  set keyed {}
  foreach item $items {
    lassign $item x y name
    set row [expr {$y / $band}]
    if {!$upwards} { set row [expr {-$row}] }
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $name $item]
  }
  lmap entry [lsort -integer -index 0 [lsort -real -index 1 [lsort -index 2 $keyed]]] { lindex $entry 3 }
}

# Flops in runs by leaf: the leaves in serpentine order of their centres, the flops of each in serpentine order.
proc leaf_runs {flops band upwards} {
  set groups {}
  foreach inst $flops {
    dict lappend groups [leaf_of $inst] $inst
  }
  set points {}
  dict for {leaf members} $groups {
    set xs [lmap inst $members { lindex [centre $inst] 0 }]
    set ys [lmap inst $members { lindex [centre $inst] 1 }]
    lappend points [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
      [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}] $leaf]
  }
  set order {}
  foreach point [serpentine $points $band $upwards] {
    set items [lmap inst [dict get $groups [lindex $point 2]] { concat [centre $inst] [list [$inst getName] $inst] }]
    lappend order {*}[lmap item [serpentine $items [expr {$band / 2}] $upwards] { lindex $item 3 }]
  }
  return $order
}

# PARTITIONS
# u_bank0 to u_bank3 stand in the north row, u_bank4 to u_bank7 in the south row, west to east.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend banks [$inst getName] }
}
set banks [lsort -dictionary $banks]
set columns [expr {[llength $banks] / 2}]

# FLOPS BY CHAIN
# Equal shares: four columns by x, each split by y between its north and south partition, then by x between the
# partition's two chains.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
}
proc split_even {items parts} {
  set result {}
  set count [llength $items]
  for {set k 0} {$k < $parts} {incr k} {
    lappend result [lrange $items [expr {$count * $k / $parts}] [expr {$count * ($k + 1) / $parts - 1}]]
  }
  return $result
}
set shares {}
set column 0
foreach column_flops [split_even [by_axis $flops 0] $columns] {
  lassign [split_even [by_axis $column_flops 1] 2] south north
  foreach half [list $north $south] bank [list $column [expr {$column + $columns}]] {
    lassign [split_even [by_axis $half 0] 2] west east
    dict set shares [expr {2 * $bank}] $west
    dict set shares [expr {2 * $bank + 1}] $east
  }
  incr column
}

# STITCHING
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < 2 * [llength $banks]} {incr chain} {
  set bank [$block findInst [lindex $banks [expr {$chain / 2}]]]
  set entry [$bank findITerm "scan_in\[[expr {$chain % 2}]\]"]
  set north [expr {$chain / 2 < $columns}]
  set box [$bank getBBox]
  lassign [$entry getAvgXY] found pin_x pin_y
  if {!$found} {
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  }

  # Flops beyond the partition (in the outer band) come first, then the channel's, towards the partition's pin edge.
  set beyond {}
  set inside {}
  foreach inst [dict get $shares $chain] {
    set y [lindex [centre $inst] 1]
    if {($north && $y > [$box yMax]) || (!$north && $y < [$box yMin])} {
      lappend beyond $inst
    } else {
      lappend inside $inst
    }
  }
  set order [concat [leaf_runs $beyond $band [expr {!$north}]] [leaf_runs $inside $band $north]]

  # The partition's entry is taken off the scan input, which now feeds the first flop.
  set source [$entry getNet]
  $entry disconnect
  set previous $source
  set previous_inst ""
  set lockups 0
  set runs 0
  foreach inst $order {
    if {$previous_inst eq "" || [[$inst findITerm CLK] getNet] ne [[$previous_inst findITerm CLK] getNet]} {
      incr runs
    }
    if {$previous_inst ne "" && [clock_arrival $inst] - [clock_arrival $previous_inst] > $lockup_skew} {
      set lockup [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$lockups"]
      [$lockup findITerm D] connect $previous
      [$lockup findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      set previous [odb::dbNet_create $block "scan_lockup_${chain}_${lockups}_q"]
      [$lockup findITerm Q] connect $previous
      lassign [centre $inst] x y
      $lockup setLocation $x $y
      $lockup setPlacementStatus PLACED
      incr lockups
    }
    [$inst findITerm SI] connect $previous
    set previous [pin_net $inst QN]
    set previous_inst $inst
  }

  # Lockup latch at the partition's pin, open while the clock is low, so the partition's later clock still
  # captures the last flop's old bit. It takes its clock from the leaf of the top's flop nearest to it, and is SLVT:
  # on the last flop's leaf, up to 30 ps of clock wire away, an RVT latch missed the scan inputs' func setup budget
  # by up to 42 ps and the clock slew limit at TT; on the nearest leaf it still missed the budget by 22.4 ps, which
  # SLVT gains back with 42.7 ps.
  set last [lindex $order end]
  set lockup_y [expr {$north ? [$box yMin] - int(1.0 * $dbu) : [$box yMax] + int(0.5 * $dbu)}]
  set nearest $last
  set distance ""
  foreach inst $flops {
    lassign [centre $inst] x y
    set d [expr {abs($x - $pin_x) + abs($y - $lockup_y)}]
    if {$distance eq "" || $d < $distance} {
      set distance $d
      set nearest $inst
    }
  }
  set lockup [odb::dbInst_create $block $entry_lockup_master "scan_lockup_$chain"]
  [$lockup findITerm D] connect $previous
  [$lockup findITerm CLK] connect [[$nearest findITerm CLK] getNet]
  set entry_net [odb::dbNet_create $block "scan_lockup_${chain}_q"]
  [$lockup findITerm Q] connect $entry_net
  $entry connect $entry_net
  $lockup setLocation $pin_x $lockup_y
  $lockup setPlacementStatus PLACED

  puts $report "chain $chain length [llength $order] leaves $runs lockups $lockups lockup [$lockup getName] into\
 [$bank getName]/[[$entry getMTerm] getName] first [[lindex $order 0] getName] last [$last getName]"
  puts "scan: chain $chain stitched through [llength $order] flip-flops on $runs leaf runs, $lockups lockup latches\
 on the way, into [$bank getName]"
}
close $report

# The latches came after the grid, so they take its supply connections now.
global_connect
