# SCAN CHAINS BY LOCATION
# Two chains, one for each half of the block. Each climbs the outer strip of its half and comes back down
# the inner strip, so that both ends lie near the scan pins at the middle of the pin edge. SDFH has only
# QN, so every stage inverts.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set band [expr {int(4.32 * $dbu)}]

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

# Serpentine through one strip in bands of rows, upwards or downwards.
proc serpentine {flops band upwards} {
  set keyed {}
  foreach inst $flops {
    lassign [centre $inst] x y
    set row [expr {$y / $band}]
    if {!$upwards} { set row [expr {-$row}] }
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along [$inst getName] $inst]
  }
  lmap item [lsort -integer -index 0 [lsort -real -index 1 [lsort -index 2 $keyed]]] { lindex $item 3 }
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

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [list [lindex [centre $inst] 0] [$inst getName] $inst]
  }
}
set flops [lmap item [lsort -real -index 0 [lsort -index 1 $flops]] { lindex $item 2 }]
set half [expr {([llength $flops] + 1) / 2}]
set halves [list [lrange $flops 0 $half-1] [lrange $flops $half end]]

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
foreach chain {0 1} members $halves {
  # Inner strip is the one nearer the middle of the pin edge.
  set keyed [lmap inst $members { list [expr {abs([lindex [centre $inst] 0] - $middle)}] [$inst getName] $inst }]
  set keyed [lsort -real -index 0 [lsort -index 1 $keyed]]
  set split [expr {[llength $keyed] / 2}]
  set inner [lmap item [lrange $keyed 0 $split-1] { lindex $item 2 }]
  set outer [lmap item [lrange $keyed $split end] { lindex $item 2 }]
  set order [concat [serpentine $outer $band 1] [serpentine $inner $band 0]]

  set previous [chain_input scan_in\[$chain\]]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [pin_net $inst QN]
  }
  chain_output scan_out\[$chain\] $previous [centre [lindex $order end]]
  puts $report "chain $chain length [llength $order] first [[lindex $order 0] getName] last [[lindex $order end] getName]"
  puts "scan: chain $chain stitched through [llength $order] flip-flops"
}
close $report

source [file join [file dirname [info script]] timing_checks.tcl]
