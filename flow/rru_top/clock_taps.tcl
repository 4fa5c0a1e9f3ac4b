# TAP TARGETS
# The registers below each leaf tap and clock gate, and the partitions' registers that they must meet: the clock
# pins' arrival plus the latest insertion that the partition's view gives at the pin's slew. The partition's
# registers spread over some 60 ps, and those at its outputs (lookup results, migration commands) are among the
# latest. Aimed at the mean of the earliest and latest, the top's registers came 44 to 52 ps before the lookup
# results' registers in flat timing, while those that feed the partition's inputs stood 7 to 20 ps ahead of theirs.
namespace eval rru_top {
  set file [open $::env(RRU_BANK_LIB)]
  set text [read $file]
  close $file
  set tables {}
  foreach kind {min max} {
    set at [string first "timing_type : ${kind}_clock_tree_path" $text [string first "pin(\"clk\")" $text]]
    regexp {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} [string range $text $at end] -> template values
    lappend tables [split [string map {" " ""} $values] ,]
  }
  regexp {index_1\s*\("([^"]+)"\)} [string range $text [string first "lu_table_template($template)" $text] end] -> index
  set insertion [list [split [string map {" " ""} $index] ,] [lindex $tables 1]]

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

  # The lookup results leave the partition from some of its latest registers. In flat timing of three trunk
  # layouts the return crossbar's S7 registers stood up to 33 to 35 ps before them and at most 15 to 19 ps after
  # them, so the return taps aim 8 ps later than the rest.
  proc aim_of {name aim} {
    return [expr {[string match clk_leaf_return_* $name] ? $aim + 8.0 : $aim}]
  }

  proc find_taps {} {
    set block [ord::get_db_block]
    set taps {}
    foreach inst [$block getInsts] {
      if {[string match clk_leaf_* [$inst getName]]} {
        dict set taps [$inst getName] [sinks_below $inst Y]
      } elseif {[string match ICG* [[$inst getMaster] getName]]} {
        dict set taps [$inst getName] [sinks_below $inst GCLK]
      }
    }
    if {![dict size $taps]} {
      error "clock taps: no tap found; the trunk script has not run"
    }
    return $taps
  }
}
