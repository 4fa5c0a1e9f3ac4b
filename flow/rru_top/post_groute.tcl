# TAP DELAYS ON GLOBAL ROUTES
# The taps were balanced on the placement's wire estimate. The global routes run longer where the bands are crowded
# (on the first trunk layout the north band's middle leaves came 30 to 60 ps late at sign-off), so each tap is
# balanced again on them. Fine SLVT buffers go in front of an early tap; a late tap loses its last pad buffer or
# takes a faster one.
source [file join [file dirname [info script]] clock_taps.tcl]
namespace eval rru_top {
  set fine BUFx2_ASAP7_75t_SL
  set faster [dict create BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set taps [find_taps]

  # the pad buffer that drives a tap's input, if any
  proc last_pad {name} {
    variable block
    set inst [$block findInst $name]
    set input [$inst findITerm [expr {[string match clk_* $name] ? "A" : "CLK"}]]
    set driver [[$input getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match clk_pad_* [[$driver getInst] getName]]} {
      return ""
    }
    return [get_cells [[$driver getInst] getName]]
  }

  proc balance {} {
    variable taps; variable fine; variable faster; variable block; variable dbu
    set aim [target]
    set changed 0
    dict for {name pins} $taps {
      set miss [expr {[aim_of $name $aim] - [median_arrival $pins]}]
      if {$miss > 5.0} {
        lassign [[$block findInst $name] getLocation] x y
        set pin $name/[expr {[string match clk_* $name] ? "A" : "CLK"}]
        foreach cell [lrepeat [expr {max(1, int(($miss + 4.0) / 8.0))}] $fine] {
          set pad [insert_buffer -buffer_cell $cell -load_pins [list $pin] -buffer_name clk_pad_ \
            -net_name clk_pad_net -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]]
          set_dont_touch $pad
          incr changed
        }
      } elseif {$miss < -5.0} {
        set last [last_pad $name]
        if {$last eq ""} continue
        set cell [get_property $last ref_name]
        unset_dont_touch $last
        if {$cell ne $fine && [dict exists $faster $cell]} {
          replace_cell $last [dict get $faster $cell]
          set_dont_touch $last
        } else {
          remove_buffers [list $last]
        }
        incr changed
      }
    }
    puts [format "Tap delays on global routes: aim %.1f ps, %d changes" $aim $changed]
    return $changed
  }

  estimate_parasitics -global_routing
  for {set round 0} {$round < 4} {incr round} {
    global_route -start_incremental
    set changed [balance]
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    if {!$changed} break
  }

  set aim [target]
  puts [format "%-48s %6s %8s %8s" tap sinks arrival aim]
  dict for {name pins} $taps {
    puts [format "%-48s %6d %8.1f %8.1f" $name [llength $pins] [median_arrival $pins] $aim]
  }
}

# REPAIR ON GLOBAL ROUTES
# The stock repair after global routing is skipped (SKIP_INCREMENTAL_REPAIR), so that it comes here, after the taps are
# balanced on the same routes. Hold is repaired here for the first time, each end up to the margin and no further.
global_route -start_incremental
repair_design_helper
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing_helper -hold_missed_only
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# HOLD AS REPAIR LEFT IT
# Each endpoint's hold slack at the fast corner on the global routes, for comparison with sign-off's.
source [file join [file dirname [info script]] .. .. scripts hold_table.tcl]
write_hold_table $::env(REPORTS_DIR)/groute_hold.tsv "global routes, after repair" fast
