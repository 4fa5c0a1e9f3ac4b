# SCAN CHAINS BY CLOCK LEAF
# Two chains, stitched once the clock tree stands. The flip-flops on one leaf of the tree follow one another, so that
# most shift paths start and end on the same leaf net and need no hold cells. Each chain climbs the outer strip of its
# half of the block and comes back down the inner strip, leaf by leaf, so that both ends lie near the scan pins at the
# middle of the pin edge. SDFH has only QN, so every stage inverts.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set band [expr {int(4.32 * $dbu)}]
set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]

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

# Serpentine through bands of rows, upwards or downwards, by the items' given points.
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

# Flip-flops of one leaf in serpentine order, taken in the direction of the strip.
proc leaf_order {flops band upwards} {
  set items [lmap inst $flops { concat [centre $inst] [list [$inst getName] $inst] }]
  lmap item [serpentine $items [expr {$band / 2}] $upwards] { lindex $item 3 }
}

proc chain_input {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
      return [pin_net $inst Y]
    }
  }
  return $net
}

# Cells that drive nothing any more, such as the tie that held a scan output low, go with their nets.
proc remove_dangling {net} {
  if {[llength [$net getBTerms]]} return
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} return
    set driver [$iterm getInst]
  }
  odb::dbNet_destroy $net
  if {$driver eq ""} return
  foreach iterm [$driver getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} return
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  foreach input [lsort -unique $inputs] { remove_dangling $input }
}

# The RTL ties the scan outputs low, and synthesis may share one net among them. Each port gets a net of
# its own, driven by a buffer after the chain's last stage.
proc chain_output {port last_net near} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set old_net [$bterm getNet]
  if {$old_net ne "NULL"} {
    $bterm disconnect
    remove_dangling $old_net
  }
  set port_net [odb::dbNet_create $block "[string map {[ _ ] {}} $port]_chain"]
  $bterm connect $port_net
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] \
    "[string map {[ _ ] {}} $port]_buffer"]
  [$buffer findITerm Y] connect $port_net
  [$buffer findITerm A] connect $last_net
  lassign $near x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# FLIP-FLOPS BY LEAF
set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set driver ""
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set driver [[$iterm getInst] getName] }
  }
  dict lappend leaves $driver $inst
}

# Leaves by their centre's x, cut once at half the flip-flops; the leaf at the cut is shared by both chains.
set keyed {}
set total 0
dict for {leaf flops} $leaves {
  set xs [lmap inst $flops { lindex [centre $inst] 0 }]
  lappend keyed [list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}] $leaf \
    [lmap inst $flops { list [lindex [centre $inst] 0] [$inst getName] $inst }]]
  incr total [llength $flops]
}
set half [expr {($total + 1) / 2}]
set halves {{} {}}
set count 0
foreach item [lsort -real -index 0 [lsort -index 1 $keyed]] {
  lassign $item x leaf members
  foreach member [lsort -real -index 0 [lsort -index 1 $members]] {
    set side [expr {$count < $half ? 0 : 1}]
    lset halves $side [concat [lindex $halves $side] [list [list $leaf [lindex $member 2]]]]
    incr count
  }
}

# STITCHING
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
foreach chain {0 1} members [list [lindex $halves 0] [lindex $halves 1]] {
  # Leaves of the half, as points at their centres; the inner strip is the one nearer the middle of the pin edge.
  set groups {}
  foreach member $members {
    dict lappend groups [lindex $member 0] [lindex $member 1]
  }
  set points {}
  dict for {leaf flops} $groups {
    set xs [lmap inst $flops { lindex [centre $inst] 0 }]
    set ys [lmap inst $flops { lindex [centre $inst] 1 }]
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    lappend points [list $x $y $leaf [llength $flops] [expr {abs($x - $middle)}]]
  }
  set points [lsort -integer -index 4 [lsort -index 2 $points]]
  set split 0
  set inner_flops 0
  foreach point $points {
    if {2 * ($inner_flops + [lindex $point 3]) > [llength $members]} break
    incr inner_flops [lindex $point 3]
    incr split
  }
  set order {}
  foreach strip [list [lrange $points $split end] [lrange $points 0 $split-1]] upwards {1 0} {
    foreach point [serpentine $strip $band $upwards] {
      lappend order {*}[leaf_order [dict get $groups [lindex $point 2]] $band $upwards]
    }
  }

  # Each stage takes the previous QN, or a lockup latch on the previous stage's clock where the leaf changes to a
  # much later one.
  set previous [chain_input scan_in\[$chain\]]
  set previous_inst ""
  set lockups 0
  set crossings 0
  foreach inst $order {
    if {$previous_inst ne "" && [[$inst findITerm CLK] getNet] ne [[$previous_inst findITerm CLK] getNet]} {
      incr crossings
      if {[clock_arrival $inst] - [clock_arrival $previous_inst] > $lockup_skew} {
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
    }
    [$inst findITerm SI] connect $previous
    set previous [pin_net $inst QN]
    set previous_inst $inst
  }
  chain_output scan_out\[$chain\] $previous [centre [lindex $order end]]
  puts $report "chain $chain length [llength $order] leaves [expr {$crossings + 1}] lockups $lockups\
first [[lindex $order 0] getName] last [[lindex $order end] getName]"
  puts "scan: chain $chain stitched through [llength $order] flip-flops on [expr {$crossings + 1}] leaf runs,\
$lockups lockup latches"
}
close $report

# The latches came after the grid, so they take its supply connections now.
global_connect

source [file join [file dirname [info script]] timing_checks.tcl]
