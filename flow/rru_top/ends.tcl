# ENDS OF THE WORST PATHS, WITH PLACES
# One line a path: slack, start and end with their places in um, and the distance between them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc place_of {pin} {
  global block dbu
  set name [get_full_name $pin]
  if {[regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name] && [set inst [$block findInst $inst_name]] ne "NULL"} {
    lassign [[$inst findITerm $pin_name] getAvgXY] found x y
    if {!$found} {
      lassign [$inst getLocation] x y
    }
  } else {
    set term [$block findBTerm $name]
    lassign [$term getFirstPinLocation] found x y
  }
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
set out [open $::env(RRU_OUT).ends.rpt w]
foreach path [find_timing_paths -path_delay max -group_path_count 40 -endpoint_path_count 1] {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  lassign [place_of $start] x0 y0
  lassign [place_of $end] x1 y1
  puts $out [format "%8.1f  %-55s (%5.1f %5.1f)  %-55s (%5.1f %5.1f)  %5.0f um" [get_property $path slack] \
    [get_full_name $start] $x0 $y0 [get_full_name $end] $x1 $y1 [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
}
close $out
