# HOLD BUDGETS AT THE PARTITIONS' PINS, ON THE ROUTED TOP
# The partition promises only its port budgets: an output changes no earlier, and an input is read no later, than the
# budget after its mean register clock (constraints/rru_bank.func.sdc). The top's own hold repair times each boundary
# path through the partition's real arcs, which are longer, so a top path can meet hold and still need more of the
# partition than its budget gives. Here, at the fast corner on the extracted routed top, every boundary pin whose
# top-side hold time falls short of its budget plus a margin gets buffers on the top's side: in front of the loads
# of an output's net, or in front of an input pin. The new cells and the nets they cut are routed again.
# Sign-off's port budget check then reads the same margins with sign-off's parasitics.

# SESSION: the fast corner only, as the timing views of the partition are written one corner a session.
foreach name {RRU_LIBS RRU_DB RRU_SDC RRU_BANK_LIB RRU_BANK_SDC} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "budget eco: FAIL, \$$name is not set"
    exit 1
  }
}
foreach lib $::env(RRU_LIBS) {
  read_liberty $lib
}
read_db $::env(RRU_DB)
set ::clock_tree_built 1
read_sdc $::env(RRU_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set block [ord::get_db_block]
source [file join [file dirname [info script]] eco_route.tcl]
source [file join [file dirname [info script]] .. .. scripts budget_procs.tcl]
source [file join [file dirname [info script]] eco_margin.tcl]

namespace eval rru_budgets {
  # the hold ECO's margin (eco_margin.tcl)
  variable margin $::rru_eco_hold_margin
  # the top's hold repair cell, which added 15 to 19 ps a cell at the fast corner in the first run of this stage
  variable cell BUFx2_ASAP7_75t_R
  variable step 15.0

  variable dbu [$::block getDbUnitsPerMicron]
  variable banks [lsort -dictionary [lmap inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne "rru_bank"} continue
    $inst getName
  }]]
  if {![llength $banks]} {
    puts "budget eco: FAIL, no instance of rru_bank"
    exit 1
  }
  variable period [get_property [lindex [all_clocks] 0] period]
  variable view [read_view $::env(RRU_BANK_LIB)]
  variable ports {}
  foreach pin [get_pins [lindex $banks 0]/*] {
    dict set ports [string range [get_full_name $pin] [string length [lindex $banks 0]/] end] \
      [get_property $pin direction]
  }
  variable budgets [read_budgets $::env(RRU_BANK_SDC) $ports]

  # {pin direction margin} of every timed boundary pin at hold
  proc margins {} {
    variable banks
    variable view
    variable budgets
    variable ports
    variable period
    set found {}
    foreach bank $banks {
      lassign [register_mean $bank $view] early late insertion mean
      dict for {port limits} $budgets {
        if {![dict exists $limits min] || $port in [dict get $view unread]} continue
        lassign [dict get $limits min] budget from
        set pin [get_pins -quiet $bank/$port]
        if {![llength $pin] || ![llength [get_nets -quiet -of_objects $pin]]} continue
        if {[sta::pin_sim_logic_value $pin] in {0 1}} continue
        set origin [expr {$from eq "mean arrival" ? $mean : $early}]
        set direction [dict get $ports $port]
        set used [top_side_time $pin $direction min $origin $period]
        if {$used eq ""} continue
        lappend found [list $bank/$port $direction [expr {$used - $budget}]]
      }
    }
    return $found
  }

  proc location_of {pins} {
    set xs {}
    set ys {}
    foreach pin $pins {
      lassign [[[$::block findITerm $pin] getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    variable dbu
    list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $dbu}] \
         [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $dbu}]
  }

  set before {}
  for {set round 0} {$round < 3} {incr round} {
    set short [lsort -real -index 2 [lmap row [margins] {
      if {[lindex $row 2] >= $margin} continue
      set row
    }]]
    if {$round == 0} {
      set before $short
      set worst [lindex [lsort -real -index 2 [margins]] 0]
      puts [format "budget eco: before, worst hold margin %.1f ps at %s, %d pins under %.0f ps" \
        [lindex $worst 2] [lindex $worst 0] [llength $short] $margin]
    }
    if {![llength $short]} break
    set changed {}
    foreach row $short {
      lassign $row name direction have
      set pin [get_pins $name]
      if {$direction eq "output"} {
        set loads [lmap load [get_pins -of_objects [get_nets -of_objects $pin]] {
          if {[get_property $load direction] ne "input"} continue
          get_full_name $load
        }]
      } else {
        set loads [list $name]
      }
      if {![llength $loads]} continue
      set count [expr {max(1, int(ceil(($margin - $have) / $step)))}]
      puts [format "budget eco: round %d, %s %.1f ps, %d buffers before %d loads" $round $name $have $count \
        [llength $loads]]
      for {set i 0} {$i < $count} {incr i} {
        set buffer [insert_buffer -buffer_cell $cell -load_pins $loads -buffer_name budget_hold_ \
          -net_name budget_hold_net -location [location_of $loads]]
        lappend changed [get_full_name $buffer]
      }
    }
    puts [format "budget eco: round %d, %d pins short, %d cells added" $round [llength $short] [llength $changed]]
    ::reroute $changed
    extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  }

  set after [lsort -real -index 2 [margins]]
  puts [format "%-36s %-6s %8s %8s" pin dir before after]
  foreach row $before {
    lassign $row name direction have
    set now [lindex [lsearch -exact -inline -index 0 $after $name] 2]
    puts [format "%-36s %-6s %8.1f %8.1f" $name $direction $have $now]
  }
  set worst [lindex $after 0]
  puts [format "budget eco: after, worst hold margin %.1f ps at %s" [lindex $worst 2] [lindex $worst 0]]
  if {[lindex $worst 2] < 0} {
    puts "budget eco: FAIL, a boundary pin still misses its hold budget"
    exit 1
  }
}

report_worst_slack -max
report_worst_slack -min
write_db $::env(RRU_DB)
