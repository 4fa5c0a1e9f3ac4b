# CONSTRAINTS AFTER THE TREE
# The port budgets count from the registers' mean clock arrival, which exists only now.
set ::clock_tree_built 1
source $::env(RRU_TOP_FLOW_SDC)
estimate_parasitics -placement

# TAP DELAYS
# The tree builder balances each leaf tap's registers among themselves only. Each tap is delayed here by buffers in
# front of it until the median of its registers lies within half a buffer of the partitions' registers, that is of
# their clock pins' arrival plus the latest insertion that the partition's view gives at the pin's slew.
namespace eval rru_top {
  set file [open $::env(RRU_BANK_LIB)]
  set text [read $file]
  close $file
  set at [string first "timing_type : max_clock_tree_path" $text [string first "pin(\"clk\")" $text]]
  regexp {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} [string range $text $at end] -> template values
  regexp {index_1\s*\("([^"]+)"\)} [string range $text [string first "lu_table_template($template)" $text] end] -> index
  set insertion [list [split [string map {" " ""} $index] ,] [split [string map {" " ""} $values] ,]]

  proc insertion_at {slew} {
    variable insertion
    lassign $insertion index values
    set i 0
    while {$i < [llength $index] - 2 && $slew > [lindex $index [expr {$i + 1}]]} {
      incr i
    }
    lassign [lrange $index $i [expr {$i + 1}]] x0 x1
    lassign [lrange $values $i [expr {$i + 1}]] y0 y1
    return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
  }

  # register clock pins below a tap, through buffers, inverters and clock gates
  proc sinks_below {inst output} {
    set found {}
    set front [list [[$inst findITerm $output] getNet]]
    while {[llength $front]} {
      set next {}
      foreach net $front {
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} continue
          set load [$iterm getInst]
          set cell [lindex [get_lib_cells -quiet */[[$load getMaster] getName]] 0]
          if {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
            lappend next [[$load findITerm Y] getNet]
          } elseif {[string match ICG* [[$load getMaster] getName]]} {
            lappend next [[$load findITerm GCLK] getNet]
          } else {
            lappend found [get_pins "[$load getName]/[[$iterm getMTerm] getName]"]
          }
        }
      }
      set front $next
    }
    return $found
  }

  proc median_arrival {pins} {
    set values {}
    foreach pin $pins {
      lappend values [get_property $pin arrival_max_rise]
    }
    set values [lsort -real $values]
    return [lindex $values [expr {[llength $values] / 2}]]
  }

  proc target {} {
    set total 0.0
    set banks [get_cells -filter "ref_name == rru_bank" *]
    foreach bank $banks {
      set pin [get_pins [get_full_name $bank]/clk]
      set total [expr {$total + [get_property $pin arrival_max_rise] + [insertion_at [get_property $pin slew_max_rise]]}]
    }
    return [expr {$total / [llength $banks]}]
  }

  # the leaf taps and the clock gates, each with the registers it clocks
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set taps {}
  foreach inst [$block getInsts] {
    if {[string match clk_leaf_* [$inst getName]]} {
      dict set taps [$inst getName] [sinks_below $inst Y]
    } elseif {[string match ICG* [[$inst getMaster] getName]]} {
      dict set taps [$inst getName] [sinks_below $inst GCLK]
    }
  }
  if {![dict size $taps]} {
    error "post_cts: no clock tap found; the trunk script has not run"
  }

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
      set miss [expr {$aim - [median_arrival $pins]}]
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

# TIMING REPAIR
repair_timing_helper
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
