# INPUTS
set missing {}
foreach name {CLOCK_CORNER CLOCK_LIBS CLOCK_TOP_NETLIST CLOCK_BANK_NETLIST CLOCK_TOP_SPEF CLOCK_BANK_SPEF CLOCK_SDC
              CLOCK_OUT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} { lappend missing "\$$name" }
}
if {![llength $missing]} {
  foreach path [concat $::env(CLOCK_LIBS) $::env(CLOCK_TOP_NETLIST) $::env(CLOCK_BANK_NETLIST) $::env(CLOCK_TOP_SPEF) \
      $::env(CLOCK_BANK_SPEF) $::env(CLOCK_SDC)] {
    if {![file readable $path]} { lappend missing $path }
  }
}
if {[llength $missing]} {
  puts "clock note: FAIL, missing [join $missing {, }]"
  exit 1
}
set corner $::env(CLOCK_CORNER)

# DESIGN, BOTH LEVELS FLAT
foreach lib $::env(CLOCK_LIBS) { read_liberty $lib }
read_verilog $::env(CLOCK_BANK_NETLIST)
read_verilog $::env(CLOCK_TOP_NETLIST)
if {![link_design -hier -no_black_boxes rru_top]} {
  puts "clock note: FAIL, rru_top does not link with the partition and the $corner libraries"
  exit 1
}
set banks [lsort [lmap cell [get_cells -quiet u_bank*] { get_full_name $cell }]]
if {![llength $banks]} {
  puts "clock note: FAIL, no partition instance u_bank*"
  exit 1
}

# CONSTRAINTS AND PARASITICS
# The SPEFs are read after the SDC, because a load set later is timed wrongly until the SPEF is read again.
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CLOCK_TOP_SPEF)
foreach bank $banks { read_spef -path $bank $::env(CLOCK_BANK_SPEF) }

# Every driver on the clock network must carry parasitics; the others are only counted.
report_parasitic_annotation -report_unannotated > $::env(CLOCK_OUT).annotation
set handle [open $::env(CLOCK_OUT).annotation]
set annotation [read $handle]
close $handle
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  puts "clock note: FAIL, annotation report not understood"
  exit 1
}
set clock_unannotated {}
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {[llength $pin] && [sta::is_clock $pin]} { lappend clock_unannotated $name }
}
if {[llength $clock_unannotated]} {
  puts "clock note: FAIL, [llength $clock_unannotated] clock drivers without parasitics, such as\
    [lindex $clock_unannotated 0]"
  exit 1
}

# CLOCK ARRIVAL AT EVERY FLIP-FLOP
# A register's latency is taken midway between its early and late arrival, so that the derates do not count as spread.
set clock [lindex [all_clocks] 0]
set clock_port [get_full_name [lindex [get_property $clock sources] 0]]
set out [open $::env(CLOCK_OUT) w]
puts $out "# corner $corner clock [get_name $clock] pin $clock_port clocks [llength [all_clocks]]\
  period [get_property $clock period] unannotated_drivers $unannotated banks [llength $banks]"
puts $out "register\tpart\tearly_ps\tlate_ps"
set count 0
foreach pin [all_registers -edge_triggered -rise_clock $clock -clock_pins] {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    puts "clock note: FAIL, no clock arrival at [get_full_name $pin]"
    exit 1
  }
  set name [get_full_name $pin]
  set part [expr {[regexp {^(u_bank\d+)/} $name -> bank] ? $bank : "top"}]
  puts $out [format "%s\t%s\t%.3f\t%.3f" $name $part $early $late]
  incr count
}
close $out
puts "clock note $corner: $count registers, $unannotated drivers without parasitics off the clock network"
exit 0
