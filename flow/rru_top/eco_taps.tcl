# SESSION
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
source [file join [file dirname [info script]] clock_taps.tcl]

# TAP DELAYS ON THE ROUTED TOP
# Balanced on global routes, the taps still came out 10 to 20 ps apart in flat timing, and not by the same amount in
# every layout, so they are balanced once more on the extracted wires. An early tap gets fine SLVT buffers in front;
# a late tap loses its last pad buffer or takes a faster one. The new buffers and the nets they cut are routed.
namespace eval rru_top {
  set fine BUFx2_ASAP7_75t_SL
  set faster [dict create BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL]
  set taps [find_taps]
  set dbu [$::block getDbUnitsPerMicron]

  proc last_pad {name} {
    set inst [$::block findInst $name]
    set input [$inst findITerm [expr {[string match clk_* $name] ? "A" : "CLK"}]]
    set driver [[$input getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match clk_pad_* [[$driver getInst] getName]]} {
      return ""
    }
    return [[$driver getInst] getName]
  }

  for {set round 0} {$round < 3} {incr round} {
    set aim [target]
    set changed {}
    dict for {name pins} $taps {
      set miss [expr {[aim_of $name $aim] - [median_arrival $pins]}]
      if {$miss > 4.0} {
        lassign [[$::block findInst $name] getLocation] x y
        set pin $name/[expr {[string match clk_* $name] ? "A" : "CLK"}]
        foreach cell [lrepeat [expr {max(1, int(($miss + 4.0) / 8.0))}] $fine] {
          set pad [insert_buffer -buffer_cell $cell -load_pins [list $pin] -buffer_name clk_pad_ \
            -net_name clk_pad_net -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]]
          set_dont_touch $pad
          lappend changed [get_full_name $pad]
        }
      } elseif {$miss < -4.0} {
        set last [last_pad $name]
        if {$last eq ""} continue
        set cell [get_cells $last]
        set master [get_property $cell ref_name]
        unset_dont_touch $cell
        if {$master ne $fine && [dict exists $faster $master]} {
          replace_cell $cell [dict get $faster $master]
          set_dont_touch $cell
          lappend changed $last
        } else {
          remove_buffers [list $cell]
          lappend changed $name
        }
      }
    }
    puts [format "tap eco: round %d, aim %.1f ps, %d cells changed" $round $aim [llength $changed]]
    if {![llength $changed]} break
    ::reroute $changed
    extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  }

  set aim [target]
  puts [format "%-48s %6s %8s %8s" tap sinks arrival aim]
  dict for {name pins} $taps {
    puts [format "%-48s %6d %8.1f %8.1f" $name [llength $pins] [median_arrival $pins] [aim_of $name $aim]]
  }
}

report_worst_slack -max
report_worst_slack -min
write_db $::env(RRU_DB)
