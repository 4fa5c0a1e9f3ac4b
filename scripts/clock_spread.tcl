# CLOCK ARRIVAL AT A PARTITION'S REGISTERS, BY GROUP
# Each clock sink's arrival behind the partition's clock pin, grouped by the kind of sink (flip-flop, clock
# gate, SRAM), by the block it belongs to and by the number of tree cells in front of it.
foreach name {SPREAD_LIBS SPREAD_DB SPREAD_SDC SPREAD_SPEF} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "clock spread: FAIL, \$$name is not set"
    exit 1
  }
}
foreach path [concat $::env(SPREAD_LIBS) $::env(SPREAD_DB) $::env(SPREAD_SDC) $::env(SPREAD_SPEF)] {
  if {![file readable $path]} {
    puts "clock spread: FAIL, missing $path"
    exit 1
  }
}
foreach lib $::env(SPREAD_LIBS) { read_liberty $lib }
read_db $::env(SPREAD_DB)
set ::clock_tree_built 1
read_sdc $::env(SPREAD_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPREAD_SPEF)

# cells of the tree between the clock pin and a sink, through buffer and inverter inputs (A) and clock gates (CLK)
proc depth {pin} {
  set count 0
  set net [get_nets -of_objects $pin]
  while {1} {
    set driver [lindex [get_pins -quiet -of_objects $net -filter "direction==output"] 0]
    if {$driver eq ""} break
    incr count
    set cell [get_full_name [get_cells -of_objects $driver]]
    set input [lindex [concat [get_pins -quiet $cell/A] [get_pins -quiet $cell/CLK]] 0]
    if {$input eq ""} break
    set net [get_nets -quiet -of_objects $input]
    if {$net eq ""} break
  }
  return $count
}

set groups {}
foreach pin [get_pins -hierarchical */CLK] {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {![string match SDFH* $master] && ![string match DLL* $master]} continue
  set arrival [get_property $pin arrival_max_rise]
  set name [get_full_name $cell]
  set block [lindex [split $name .] 0]
  if {[string match spare_cell_g* $name]} {
    set block "spare cells"
  } elseif {[string match scan_lockup_* $name]} {
    set block "scan lockups"
  } elseif {[string first . $name] < 0} {
    set block "flat registers"
  }
  dict lappend groups "block $block" $arrival
  dict lappend groups "depth [depth $pin]" $arrival
  dict lappend groups "all flip-flops" $arrival
}
foreach pin [get_pins -hierarchical */clk] {
  if {![string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  dict lappend groups "SRAM clock pins" [get_property $pin arrival_max_rise]
}
foreach icg [get_cells -quiet -filter "ref_name =~ ICG*" *] {
  dict lappend groups "clock gate inputs" [get_property [get_pins [get_full_name $icg]/CLK] arrival_max_rise]
}
puts [format "%-28s %6s %8s %8s %8s %8s" group sinks min mean max spread]
foreach key [lsort [dict keys $groups]] {
  set values [lsort -real [dict get $groups $key]]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "%-28s %6d %8.1f %8.1f %8.1f %8.1f" $key [llength $values] [lindex $values 0] $mean [lindex $values end] \
    [expr {[lindex $values end] - [lindex $values 0]}]]
}
puts "clock spread: [llength [dict get $groups {all flip-flops}]] flip-flops"
