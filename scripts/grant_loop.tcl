# GRANT LOOP OF THE REQUEST CROSSBAR ON THE ROUTED TOP
# A port learns in the cycle of the arbitration whether its head won: the path runs from the queue head's flip-flops
# through the hold compare, the credit check and the bank's round-robin arbiter, and back to the queue's own
# flip-flops as the pop. This check reports, for each of the eight ports, the worst such path at one corner with
# extracted parasitics, its slack, and how far it runs: the sum of the Manhattan distances between consecutive cells
# of the path (the wire it needs, out and back) and the farthest cell from the head. It passes when every port has
# such a path and each meets timing with at least LOOP_MIN_SLACK ps (default 0) and its wire is at most
# LOOP_MAX_WIRE um (default 380, the plan's longest wire in one stage).
#
# Inputs from the environment: LOOP_LIBS (Liberty of the corner, the partition's view last), LOOP_DB (routed
# database), LOOP_SDC, LOOP_SPEF, LOOP_OUT (report file), LOOP_CORNER (a name for the report).

set missing {}
foreach name {LOOP_LIBS LOOP_DB LOOP_SDC LOOP_SPEF LOOP_OUT LOOP_CORNER} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} { lappend missing "\$$name" }
}
if {![llength $missing]} {
  foreach path [concat $::env(LOOP_LIBS) $::env(LOOP_DB) $::env(LOOP_SDC) $::env(LOOP_SPEF)] {
    if {![file readable $path]} { lappend missing $path }
  }
}
if {[llength $missing]} {
  puts "grant loop: FAIL, missing [join $missing {, }]"
  exit 1
}
set corner $::env(LOOP_CORNER)
set min_slack [expr {[info exists ::env(LOOP_MIN_SLACK)] ? $::env(LOOP_MIN_SLACK) : 0.0}]
set max_wire [expr {[info exists ::env(LOOP_MAX_WIRE)] ? $::env(LOOP_MAX_WIRE) : 380.0}]

foreach lib $::env(LOOP_LIBS) { read_liberty $lib }
read_db $::env(LOOP_DB)
# The port budgets count from the mean clock arrival, which needs the tree marked built.
set ::clock_tree_built 1
read_sdc $::env(LOOP_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(LOOP_SPEF)

set block [[[ord::get_db] getChip] getBlock]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

# Centre of an instance in microns
proc centre {block dbu name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { return {} }
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

set report [open $::env(LOOP_OUT) w]
puts $report "Grant loop at $corner: worst path from each port's queue head back into its queue"
puts $report "database $::env(LOOP_DB), parasitics $::env(LOOP_SPEF), constraints $::env(LOOP_SDC)"
set failures {}
set worst_slack {}
set worst_wire 0.0
for {set p 0} {$p < 8} {incr p} {
  set port "g_channel\[$p\].u_req_port"
  set heads [concat [get_cells -quiet "$port.entry\\\[0\\\]*"] [get_cells -quiet "$port.valid\\\[0\\\]*"] \
                    [get_cells -quiet "$port.g_two_slot.two_slot\\\[0\\\]*"]]
  set queue [concat [get_cells -quiet "$port.entry*"] [get_cells -quiet "$port.valid*"] \
                    [get_cells -quiet "$port.room*"] [get_cells -quiet "$port.g_two_slot.two_slot*"]]
  if {![llength $heads] || ![llength $queue]} {
    lappend failures "port $p: no queue flip-flops found"
    continue
  }
  set ends [find_timing_paths -from $heads -to $queue -path_delay max -group_path_count 1]
  if {![llength $ends]} {
    lappend failures "port $p: no timed path from the head back into the queue"
    continue
  }
  set end [lindex $ends 0]
  set slack [get_property $end slack]
  if {$slack eq "INF" || $slack eq ""} {
    lappend failures "port $p: the loop is not timed"
    continue
  }
  # Geometry along the path, one point per cell
  set wire 0.0
  set reach 0.0
  set last {}
  set first {}
  set lines {}
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    set name [get_full_name $pin]
    set cell [string range $name 0 [expr {[string last / $name] - 1}]]
    set xy [centre $block $dbu $cell]
    if {![llength $xy]} {
      lappend failures "port $p: no placed cell for $name"
      continue
    }
    if {[llength $last]} {
      set wire [expr {$wire + abs([lindex $xy 0] - [lindex $last 0]) + abs([lindex $xy 1] - [lindex $last 1])}]
    } else {
      set first $xy
    }
    set far [expr {abs([lindex $xy 0] - [lindex $first 0]) + abs([lindex $xy 1] - [lindex $first 1])}]
    if {$far > $reach} { set reach $far }
    set last $xy
    lappend lines [format "    %-60s %9.1f ps  (%7.1f, %7.1f) um" $name [get_property $point arrival] {*}$xy]
  }
  set line [format "port %d: slack %.1f ps, wire %.0f um out and back, farthest cell %.0f um from the head, %s to %s" \
            $p $slack $wire $reach [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  puts $line
  puts $report $line
  puts $report [join $lines \n]
  if {$slack < $min_slack} { lappend failures [format "port %d: slack %.1f ps below %.1f ps" $p $slack $min_slack] }
  if {$wire > $max_wire} { lappend failures [format "port %d: %.0f um of wire in the loop, over %.0f um" $p $wire $max_wire] }
  if {$worst_slack eq "" || $slack < $worst_slack} { set worst_slack $slack }
  if {$wire > $worst_wire} { set worst_wire $wire }
}
if {[llength $failures]} {
  foreach f $failures { puts $report "FAIL $f" }
  close $report
  puts "grant loop $corner: FAIL, [join $failures {; }]"
  exit 1
}
set summary [format "grant loop %s: PASS, worst slack %.1f ps, longest loop wire %.0f um" $corner $worst_slack $worst_wire]
puts $report $summary
close $report
puts $summary
exit 0
