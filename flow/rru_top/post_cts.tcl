# CONSTRAINTS AFTER THE TREE
# The port budgets count from the registers' mean clock arrival, which exists only now.
set ::clock_tree_built 1
source $::env(RRU_TOP_FLOW_SDC)
estimate_parasitics -placement

# TAP DELAYS
# The tree builder balances each leaf tap's registers among themselves only. Each tap is delayed here by buffers in
# front of it until the median of its registers lies within half a buffer of the partitions' registers
# (clock_taps.tcl). The global route balances them again on its own wires (post_groute.tcl).
source [file join [file dirname [info script]] clock_taps.tcl]
namespace eval rru_top {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set taps [find_taps]

  # A BUFx2 in front of a tap adds about 27 ps at SS and an SLVT one about 8. Each round adds whole steps for what
  # is missing, or a fine one for more than 5 ps. A tap that came out over 5 ps late gets its last buffer one
  # threshold faster (R, L, SLVT), or its last fine one taken out. The first round puts one whole step in front of
  # every early tap, and the next measures what it added there.
  set coarse BUFx2_ASAP7_75t_R
  set faster [dict create BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL]
  set fine BUFx2_ASAP7_75t_SL
  set pads {}
  set before {}
  set step {}
  set first {}
  dict for {name pins} $taps {
    dict set before $name [median_arrival $pins]
    dict set pads $name {}
    dict set step $name 27.0
  }

  proc balance {round} {
    variable taps; variable pads; variable step; variable first; variable before
    variable coarse; variable faster; variable fine; variable block; variable dbu
    if {$round == 1} {
      dict for {name miss} $first {
        set gain [expr {[median_arrival [dict get $taps $name]] - [dict get $before $name]}]
        if {$gain > 10.0} {
          dict set step $name $gain
        }
      }
    }
    set aim [target]
    set changed 0
    dict for {name pins} $taps {
      set miss [expr {[aim_of $name $aim] - [median_arrival $pins]}]
      set cells {}
      if {$round == 0 && $miss > [dict get $step $name] / 2} {
        set cells [list $coarse]
        dict set first $name $miss
      } elseif {$miss > [dict get $step $name] / 2} {
        set cells [lrepeat [expr {max(1, int($miss / [dict get $step $name]))}] $coarse]
      } elseif {$miss > 5.0} {
        set cells [list $fine]
      } elseif {$miss < -5.0 && [llength [dict get $pads $name]]} {
        set last [lindex [dict get $pads $name] end]
        set cell [get_property $last ref_name]
        if {$cell ne $fine && [dict exists $faster $cell]} {
          replace_cell $last [dict get $faster $cell]
        } else {
          remove_buffers [list $last]
          dict set pads $name [lrange [dict get $pads $name] 0 end-1]
        }
        incr changed
      }
      lassign [[$block findInst $name] getLocation] x y
      set pin $name/[expr {[string match clk_* $name] ? "A" : "CLK"}]
      foreach cell $cells {
        dict lappend pads $name [insert_buffer -buffer_cell $cell -load_pins [list $pin] -buffer_name clk_pad_ \
          -net_name clk_pad_net -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]]
        incr changed
      }
    }
    puts [format "Tap delays, round %d: aim %.1f ps, %d changes" $round $aim $changed]
    return $changed
  }

  for {set round 0} {$round < 8} {incr round} {
    if {![balance $round]} break
    estimate_parasitics -placement
  }
  set pads [concat {*}[dict values $pads]]
  if {[llength $pads]} {
    set_dont_touch $pads
  }
  set aim [target]
  puts [format "%-48s %6s %8s %8s %8s" tap sinks before after aim]
  dict for {name pins} $taps {
    puts [format "%-48s %6d %8.1f %8.1f %8.1f" $name [llength $pins] [dict get $before $name] [median_arrival $pins] $aim]
  }
}

# CONSTRAINTS AGAIN
# The port delays count from the register closest to the mean clock arrival, which the tap delays have just moved,
# so they are read again as sign-off will read them.
source $::env(RRU_TOP_FLOW_SDC)
estimate_parasitics -placement

# SCAN CHAINS
source [file join [file dirname [info script]] scan_stitch.tcl]
estimate_parasitics -placement

# SETUP REPAIR
# Hold waits for the global routes. On the placement's estimate the trunk's wires came out up to 22 ps short of
# sign-off's, differently on each branch, so hold cells placed here were both missing and wasted (config.mk).
repair_timing_helper -setup
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
