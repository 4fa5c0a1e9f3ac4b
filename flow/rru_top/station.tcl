source [file join [file dirname [info script]] geometry.tcl]

# PASS-THROUGH STATION
# Each group of 32 flops is placed and fixed in the centre channel right under its pins, so that both halves of
# the path are half the die's height. The flops go in eight rows of four about the channel's middle row, stepping
# past taps.
namespace eval rru_top {
  foreach bterm [$block getBTerms] {
    if {![regexp {^pt_in\[([0-9]+)\]$} [$bterm getName] -> bit]} continue
    foreach iterm [[$bterm getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isSequential]} {
        dict lappend station [expr {$bit / 32}] [$iterm getInst]
      }
    }
    dict set station_x [expr {$bit / 32}] [lindex [$bterm getFirstPinLocation] 1]
  }

  # taps and other fixed cells, by row
  set site [[lindex [$block getRows] 0] getSpacing]
  foreach inst [$block getInsts] {
    if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= round($centre_lo * $dbu) && [$box yMax] <= round($centre_hi * $dbu)} {
      lappend rows [list [$box yMin] [$row getOrient] [$box xMin] [$box xMax]]
    }
  }
  set rows [lsort -integer -index 0 $rows]
  set middle_row [expr {[llength $rows] / 2}]

  dict for {group flops} $station {
    set x [expr {[dict get $station_x $group] / double($dbu)}]
    set width [[[lindex $flops 0] getMaster] getWidth]
    set per_row 4
    set first_row [expr {$middle_row - [llength $flops] / $per_row / 2}]
    set k 0
    foreach flop $flops {
      lassign [lindex $rows [expr {$first_row + $k / $per_row}]] y orient row_lo row_hi
      set want [expr {$x * $dbu - $per_row * $width / 2.0 + ($k % $per_row) * $width}]
      set left [expr {round(($want - $row_lo) / $site) * $site + $row_lo}]
      set moved 1
      while {$moved} {
        set moved 0
        foreach span [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}] {
          lassign $span lo hi
          if {$left < $hi && $left + $width > $lo} {
            set left $hi
            set moved 1
          }
        }
      }
      $flop setOrient $orient
      $flop setLocation $left $y
      $flop setPlacementStatus FIRM
      dict lappend taken $y [list $left [expr {$left + $width}]]
      incr k
    }
  }
  puts "Pass-through: [dict size $station] groups, [llength [concat {*}[dict values $station]]] flops fixed"
}

source [file join [file dirname [info script]] regions.tcl]
