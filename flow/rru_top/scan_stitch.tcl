# SCAN CHAINS BY LOCATION
# Sixteen chains, two into each partition. Chain n runs from scan_in[n] through a share of the top's flops, then a
# lockup latch, into scan_in[n % 2] of u_bank(n / 2), whose scan_out[n % 2] drives scan_out[n] as before. SDFH has
# only QN, so every stage inverts.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {int(4.32 * $dbu)}]
set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]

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

# items sorted by one coordinate (0 for x, 1 for y), names breaking ties
proc by_axis {flops axis} {
  set keyed [lmap inst $flops { list [lindex [centre $inst] $axis] [$inst getName] $inst }]
  lmap item [lsort -integer -index 0 [lsort -index 1 $keyed]] { lindex $item 2 }
}

# Serpentine in bands of rows, the bands taken upwards or downwards.
proc serpentine {flops band upwards} {
  set keyed {}
  foreach inst $flops {
    lassign [centre $inst] x y
    set row [expr {$y / $band}]
    if {!$upwards} { set row [expr {-$row}] }
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along [$inst getName] $inst]
  }
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] { lindex $item 3 }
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
  set order [concat [serpentine $beyond $band [expr {!$north}]] [serpentine $inside $band $north]]

  # The partition's entry is taken off the scan input, which now feeds the first flop.
  set source [$entry getNet]
  $entry disconnect
  set previous $source
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [pin_net $inst QN]
  }

  # Lockup latch at the partition's pin, open while the clock is low, so the partition's later clock still
  # captures the last flop's old bit.
  set last [lindex $order end]
  set lockup [odb::dbInst_create $block $lockup_master "scan_lockup_$chain"]
  [$lockup findITerm D] connect $previous
  [$lockup findITerm CLK] connect [[$last findITerm CLK] getNet]
  set entry_net [odb::dbNet_create $block "scan_lockup_${chain}_q"]
  [$lockup findITerm Q] connect $entry_net
  $entry connect $entry_net
  set lockup_y [expr {$north ? [$box yMin] - int(1.0 * $dbu) : [$box yMax] + int(0.5 * $dbu)}]
  $lockup setLocation $pin_x $lockup_y
  $lockup setPlacementStatus PLACED

  puts $report "chain $chain length [llength $order] lockup [$lockup getName] into [$bank getName]/[[$entry getMTerm] getName] \
first [[lindex $order 0] getName] last [$last getName]"
  puts "scan: chain $chain stitched through [llength $order] flip-flops into [$bank getName]"
}
close $report

# The latches came after the grid, so they take its supply connections now.
global_connect
