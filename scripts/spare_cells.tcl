# SPARE CELL GROUPS
# Sourced after global placement at both levels, with these set in ::spare_cells beforehand:
#   pitch    side of a tile, in um
#   least    the fewest logic cells that a tile must hold to get a group
#   scan_en  the port whose net drives the flip-flops' scan enables
# One rule at both levels, aimed at no planned change: the core is cut into square tiles of the given side, and each
# tile that holds at least the given number of the level's logic cells after global placement gets one group,
# placed at the logic cell nearest to the middle of the tile's logic cells. Detailed placement then legalises the
# group's cells around that point.
#
# One fixed mix in every group, for what late fixes need. The library has no 2:1 multiplexer cell; AO22x1 with the
# group's third inverter on the select is its multiplexer. The flip-flops are the scan twin that the design's
# registers map to, on the clock from the start, so that the tree balances them with the others and the chains take
# them. Every input is tied low by the group's own tie cell and every output stays open. The gates and the tie cell
# are dont_touch, so no repair step uses, sizes or removes them. The flip-flops stay free: the tree builder and the
# scan stitching connect their clock and scan-in pins, which dont_touch forbids.
namespace eval spare_cells {
  variable mix {
    nand2 NAND2x1_ASAP7_75t_R 2
    nor2  NOR2x1_ASAP7_75t_R  2
    inv   INVx1_ASAP7_75t_R   3
    ao21  AO21x1_ASAP7_75t_R  1
    oa21  OA21x2_ASAP7_75t_R  1
    mux   AO22x1_ASAP7_75t_R  1
    buf2  BUFx2_ASAP7_75t_R   1
    buf4  BUFx4_ASAP7_75t_R   1
    flop  SDFHx1_ASAP7_75t_R  2
  }
  variable tie_master TIELOx1_ASAP7_75t_R
  variable prefix spare_cell_g

  # A logic cell: a placed standard cell with signal pins, not a tap, fill or macro, not a spare.
  proc logic_cell {inst} {
    variable prefix
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} { return 0 }
    if {[string match ${prefix}* [$inst getName]]} { return 0 }
    if {[string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} { return 0 }
    if {![$inst isPlaced]} { return 0 }
    return 1
  }

  proc insert {} {
    variable mix
    variable tie_master
    variable prefix
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set pitch [expr {int($::spare_cells(pitch) * $dbu)}]
    set least $::spare_cells(least)

    # The clock and scan enable nets the design's flip-flops have.
    set clock_net [[$block findBTerm clk] getNet]
    set scan_net [[$block findBTerm $::spare_cells(scan_en)] getNet]
    if {$clock_net eq "NULL" || $scan_net eq "NULL"} { error "spare cells: no clk or scan enable net" }

    # LOGIC CELLS BY TILE
    set tiles {}
    foreach inst [$block getInsts] {
      if {![logic_cell $inst]} continue
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set key [expr {($x - [$core xMin]) / $pitch}],[expr {($y - [$core yMin]) / $pitch}]
      dict lappend tiles $key [list $x $y]
    }

    # ONE GROUP A TILE WITH ENOUGH LOGIC
    set groups 0
    set cells 0
    foreach key [lsort -dictionary [dict keys $tiles]] {
      set points [dict get $tiles $key]
      if {[llength $points] < $least} continue
      set sx 0.0
      set sy 0.0
      foreach p $points { set sx [expr {$sx + [lindex $p 0]}]; set sy [expr {$sy + [lindex $p 1]}] }
      set mx [expr {$sx / [llength $points]}]
      set my [expr {$sy / [llength $points]}]
      set best ""
      set best_d 0
      foreach p $points {
        set d [expr {hypot([lindex $p 0] - $mx, [lindex $p 1] - $my)}]
        if {$best eq "" || $d < $best_d} { set best $p; set best_d $d }
      }
      lassign $best ax ay
      set name [format "%s%03d" $prefix $groups]
      set tie [odb::dbInst_create $block [$db findMaster $tie_master] ${name}_tie]
      set low [odb::dbNet_create $block ${name}_low]
      [$tie findITerm L] connect $low
      set placed [list $tie]
      foreach {kind master count} $mix {
        for {set i 0} {$i < $count} {incr i} {
          set inst [odb::dbInst_create $block [$db findMaster $master] ${name}_${kind}_$i]
          foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
            switch [$mterm getName] {
              CLK { $iterm connect $clock_net }
              SE { $iterm connect $scan_net }
              SI { }
              default { $iterm connect $low }
            }
          }
          lappend placed $inst
        }
      }
      # In two rows beside the anchor, for the legaliser to settle.
      set row_h [expr {int(0.27 * $dbu)}]
      set offset 0
      set row 0
      foreach inst $placed {
        set w [[$inst getMaster] getWidth]
        $inst setLocation [expr {$ax + $offset}] [expr {$ay + $row * $row_h}]
        $inst setPlacementStatus PLACED
        if {![string match *_flop_* [$inst getName]]} { $inst setDoNotTouch 1 }
        incr offset $w
        if {$offset > 4 * $dbu} { set offset 0; incr row }
        incr cells
      }
      incr groups
    }
    foreach inst [$block getInsts] {
      if {![string match ${prefix}* [$inst getName]]} continue
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] eq "INPUT" && [$mterm getName] ne "SI" && [$iterm getNet] eq "NULL"} {
          error "spare cells: [$inst getName]/[$mterm getName] is left open"
        }
      }
    }
    global_connect
    puts "spare cells: $groups groups, $cells cells, tiles of $::spare_cells(pitch) um holding at least $least logic cells"
  }
}
spare_cells::insert
