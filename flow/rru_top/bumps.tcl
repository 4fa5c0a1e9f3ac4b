source [file join [file dirname [info script]] geometry.tcl]

# BUMP SITES
# Feed points on the M9 straps under each pad, for the drop analysis of sign-off.
set sources {VDD {} VSS {}}
for {set i 0} {$i < $rru_top::bump_columns} {incr i} {
  for {set j 0} {$j < $rru_top::bump_rows} {incr j} {
    set net [expr {($i + $j) % 2 ? "VSS" : "VDD"}]
    set bx [expr {$rru_top::bump_x0 + $i * $rru_top::bump_pitch}]
    set by [expr {$rru_top::bump_y0 + $j * $rru_top::bump_pitch}]
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $rru_top::dbu}]
        if {abs($x - $bx) > $rru_top::bump_pad / 2} continue
        # A point stands for 2 um of strap, so eight of them cover the strap over the pad's whole width.
        foreach dy {-7.0 -5.0 -3.0 -1.0 1.0 3.0 5.0 7.0} {
          dict lappend sources $net [format {["M9", %.3f, %.3f]} $x [expr {$by + $dy}]]
        }
      }
    }
  }
}
set out [open $::env(RESULTS_DIR)/power_sources.toml w]
puts $out "# Feed points for sign-off's drop analysis, written by flow/rru_top/bumps.tcl at the floorplan."
puts $out "\[power\]"
foreach net {VDD VSS} {
  puts $out "sources.$net = \[[join [dict get $sources $net] {, }]\]"
}
close $out
