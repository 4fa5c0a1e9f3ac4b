# HOLD TABLE
# Each endpoint's worst hold slack below a limit, with its start point, as scripts/hold_gap.py reads it.
proc write_hold_table {path view corner {limit 150.0}} {
  set corner_args [expr {$corner eq "" ? {} : [list -corner $corner]}]
  set paths [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1 -slack_max $limit \
    {*}$corner_args]
  set out [open $path w]
  puts $out "# scripts/hold_table.tcl: $view"
  puts $out "endpoint\tslack_ps\tstart"
  foreach timing_path $paths {
    puts $out [format "%s\t%.2f\t%s" [get_full_name [get_property $timing_path endpoint]] \
      [get_property $timing_path slack] [get_full_name [get_property $timing_path startpoint]]]
  }
  close $out
  puts "hold table: [llength $paths] endpoints below $limit ps written to $path"
}
