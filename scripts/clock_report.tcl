# SESSION
# One corner a session: RRU_LIBS holds that corner's cell libraries and the partition's view of the same corner.
foreach name {RRU_LIBS RRU_DB RRU_SDC RRU_OUT RRU_CORNER PLATFORM_DIR} {
  if {![info exists ::env($name)]} {
    error "clock report: $name is not set"
  }
}
set bank_lib {}
foreach lib $::env(RRU_LIBS) {
  if {![file exists $lib]} {
    error "clock report: no library $lib"
  }
  read_liberty $lib
  if {[string match *rru_bank* [file tail $lib]]} {
    set bank_lib $lib
  }
}
if {$bank_lib eq ""} {
  error "clock report: RRU_LIBS holds no view of the partition"
}
if {[info exists ::env(RRU_DEF)]} {
  foreach lef $::env(RRU_LEFS) { read_lef $lef }
  read_def $::env(RRU_DEF)
} else {
  read_db $::env(RRU_DB)
}
set ::clock_tree_built 1
read_sdc $::env(RRU_SDC)
source [file join [file dirname [info script]] .. flow rru_top set_rc.tcl]
set_propagated_clock [all_clocks]

# WIRES
# From a parasitics file (RRU_SPEF), by a global route as in the flow's own (RRU_GLOBAL_ROUTE, M8 and M9 left to
# power), or by the placement.
if {[info exists ::env(RRU_SPEF)]} {
  read_spef $::env(RRU_SPEF)
} elseif {[info exists ::env(RRU_GLOBAL_ROUTE)]} {
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M7 0.25
  global_route -congestion_report_file $::env(RRU_OUT).congestion_$::env(RRU_CORNER).rpt -allow_congestion -verbose
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
source [file join [file dirname [info script]] .. flow rru_top geometry.tcl]

# PARTITION INSERTION
# The partition's registers lie its own insertion behind its clock pin; the view gives the earliest and the latest as
# tables over the pin's slew.
proc clock_tree_table {lib kind} {
  set text [read [set file [open $lib]]]
  close $file
  set start [string first "pin(\"clk\")" $text]
  set at [string first "timing_type : $kind" $text $start]
  if {$start < 0 || $at < 0} {
    error "clock report: $lib gives no $kind on clk"
  }
  if {![regexp {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} [string range $text $at end] -> template values]} {
    error "clock report: the $kind table of $lib cannot be read"
  }
  set head [string first "lu_table_template($template)" $text]
  if {$head < 0 || ![regexp {index_1\s*\("([^"]+)"\)} [string range $text $head end] -> index]} {
    error "clock report: no template $template in $lib"
  }
  return [list [split [string map {" " ""} $index] ,] [split [string map {" " ""} $values] ,]]
}

proc lookup {table x} {
  lassign $table index values
  set last [expr {[llength $index] - 1}]
  for {set i 0} {$i < $last - 1 && $x > [lindex $index [expr {$i + 1}]]} {incr i} {}
  set x0 [lindex $index $i]
  set x1 [lindex $index [expr {$i + 1}]]
  set y0 [lindex $values $i]
  set y1 [lindex $values [expr {$i + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

set table_max [clock_tree_table $bank_lib max_clock_tree_path]
set table_min [clock_tree_table $bank_lib min_clock_tree_path]

proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || ![string is double $value] || $value > 1e10} {
    error "clock report: no clock arrival at [get_full_name $pin]"
  }
  return $value
}

proc stats {values} {
  set values [lsort -real $values]
  set count [llength $values]
  return [list $count [lindex $values 0] [lindex $values [expr {$count / 2}]] [lindex $values end]]
}

# CLOCK NETWORK
# Walk from the clock port through buffers, inverters and gates; every other load is a sink.
set block [ord::get_db_block]
set buffers 0
set gates 0
set sinks {}
set gated {}
set front [list [list [[$block findBTerm clk] getNet] 0]]
while {[llength $front]} {
  set next {}
  foreach item $front {
    lassign $item net behind_gate
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
      if {![$master isBlock] && $cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
        incr buffers
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [list [$output getNet] $behind_gate]
          }
        }
      } elseif {[string match ICG* [$master getName]]} {
        incr gates
        lappend next [list [[$inst findITerm GCLK] getNet] 1]
      } else {
        lappend sinks $iterm
        if {$behind_gate} {
          dict set gated [$inst getName] 1
        }
      }
    }
  }
  set front $next
}
set holds 0
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    incr holds
  }
}

# LATENCY BY REGION
set out [open $::env(RRU_OUT).clock_$::env(RRU_CORNER).rpt w]
proc say {line} {
  global out
  puts $out $line
  puts $line
}
say "Clock arrival at register and partition clock pins, corner $::env(RRU_CORNER), late, ps"
say "database $::env(RRU_DB)"
say ""
set banks {}
set top {}
set regions {south {} centre {} north {} gated {}}
foreach iterm $sinks {
  set inst [$iterm getInst]
  set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
  set value [arrival $pin]
  if {[[$inst getMaster] isBlock]} {
    set slew [get_property $pin slew_max_rise]
    dict set banks [$inst getName] [list $value [lookup $table_min $slew] [lookup $table_max $slew] $slew]
    continue
  }
  dict set top [string map {\\ {}} [$inst getName]] $value
  lassign [$inst getLocation] x y
  set y [expr {$y / double($rru_top::dbu)}]
  set region [expr {$y < $rru_top::centre_lo ? "south" : ($y > $rru_top::centre_hi ? "north" : "centre")}]
  dict lappend regions $region $value
  if {[dict exists $gated [$inst getName]]} {
    dict lappend regions gated $value
  }
}
if {[dict size $banks] == 0 || [dict size $top] == 0} {
  error "clock report: the clock reaches no partition or no register"
}
say [format "%-24s %6s %8s %8s %8s %8s" region sinks min median max spread]
dict for {region values} $regions {
  if {![llength $values]} continue
  lassign [stats $values] count low median high
  say [format "%-24s %6d %8.1f %8.1f %8.1f %8.1f" $region $count $low $median $high [expr {$high - $low}]]
}
lassign [stats [dict values $top]] count low median high
say [format "%-24s %6d %8.1f %8.1f %8.1f %8.1f" "all top registers" $count $low $median $high [expr {$high - $low}]]
say ""
say [format "%-24s %8s %8s %12s %12s" partition pin slew "regs early" "regs late"]
set pins {}
dict for {name item} $banks {
  lassign $item value early late slew
  lappend pins $value
  say [format "%-24s %8.1f %8.1f %12.1f %12.1f" $name $value $slew [expr {$value + $early}] [expr {$value + $late}]]
}
lassign [stats $pins] count low median high
say [format "%-24s %8.1f to %.1f, spread %.1f" "partition pins" $low $high [expr {$high - $low}]]
say ""

# SKEW AT EACH BOUNDARY
# Top registers that launch into a partition's inputs or capture from its outputs, against the partition's own
# registers at its latest insertion; the earliest follows in brackets.
say [format "%-10s %-4s %6s %10s %10s %18s" partition way regs "skew min" "skew max" "vs earliest"]
set worst 0.0
foreach name [lsort -dictionary [dict keys $banks]] {
  lassign [dict get $banks $name] value early late
  set inputs {}
  set outputs {}
  foreach pin [get_pins $name/*] {
    set pin_name [get_property $pin lib_pin_name]
    if {$pin_name eq "clk"} continue
    if {[get_property $pin direction] eq "input"} {
      lappend inputs $pin
    } else {
      lappend outputs $pin
    }
  }
  foreach way {in out} pins [list $inputs $outputs] {
    if {$way eq "in"} {
      set cells [get_fanin -to $pins -startpoints_only -only_cells]
    } else {
      set cells [get_fanout -from $pins -endpoints_only -only_cells]
    }
    set skews {}
    set skews_early {}
    foreach cell $cells {
      set cell_name [get_full_name $cell]
      if {![dict exists $top $cell_name]} continue
      lappend skews [expr {[dict get $top $cell_name] - $value - $late}]
      lappend skews_early [expr {[dict get $top $cell_name] - $value - $early}]
    }
    if {![llength $skews]} {
      error "clock report: no top register on the $way side of $name"
    }
    lassign [stats $skews] count low median high
    lassign [stats $skews_early] - early_low - early_high
    say [format "%-10s %-4s %6d %10.1f %10.1f %8.1f to %6.1f" $name $way $count $low $high $early_low $early_high]
    set worst [expr {max($worst, abs($low), abs($high))}]
  }
}
say [format "worst boundary skew %.1f ps" $worst]
say ""

# CELLS, SLACK AND POWER
say "clock buffers and inverters $buffers, clock gates $gates, hold buffers $holds"
# The scan enable's hold is shown apart, since its shift budget is given to the flow as a large negative delay.
set starts [all_registers -clock_pins]
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk scan_en}} {
    lappend starts $port
  }
}
set hold [get_property [lindex [find_timing_paths -path_delay min -from $starts] 0] slack]
say [format "worst setup slack %.1f ps, worst hold slack %.1f ps (%.1f ps from all but scan_en)" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] $hold]
say "clock power:"
close $out
report_power > $::env(RRU_OUT).clock_power_$::env(RRU_CORNER).rpt
set power [open $::env(RRU_OUT).clock_power_$::env(RRU_CORNER).rpt]
set text [read $power]
close $power
set out [open $::env(RRU_OUT).clock_$::env(RRU_CORNER).rpt a]
set found 0
foreach line [split $text \n] {
  if {[regexp {^\s*(Clock|Total)\s} $line]} {
    say $line
    set found 1
  }
}
if {!$found} {
  say "  report_power gave no clock group"
}
close $out
