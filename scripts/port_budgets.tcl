# INPUTS
set missing {}
foreach name {BUDGET_LIBS BUDGET_BANK_LIB BUDGET_DB BUDGET_SPEF BUDGET_TOP_SDC BUDGET_BANK_SDC BUDGET_MODE BUDGET_CORNER
    BUDGET_CHECK BUDGET_TABLE} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} { lappend missing "\$$name" }
}
if {![llength $missing]} {
  foreach path [concat $::env(BUDGET_LIBS) $::env(BUDGET_BANK_LIB) $::env(BUDGET_DB) $::env(BUDGET_SPEF) \
      $::env(BUDGET_TOP_SDC) $::env(BUDGET_BANK_SDC)] {
    if {![file readable $path]} { lappend missing $path }
  }
}
set mode [expr {[info exists ::env(BUDGET_MODE)] ? $::env(BUDGET_MODE) : "?"}]
set corner [expr {[info exists ::env(BUDGET_CORNER)] ? $::env(BUDGET_CORNER) : "?"}]
set label "port budgets $mode $corner"
if {[llength $missing]} {
  puts "$label: FAIL, missing [join $missing {, }]"
  exit 1
}
set check $::env(BUDGET_CHECK)
if {$check ni {setup hold}} {
  puts "$label: FAIL, BUDGET_CHECK is '$check', not setup or hold"
  exit 1
}
set side [expr {$check eq "setup" ? "max" : "min"}]

# PARTITION BUDGETS
# The partition's SDC is run in an interpreter of its own on the partition's port list, so its Tcl decides which
# ports get which delay. Commands that only shape the partition's own timing are taken and dropped; any other
# command stops the check, since it may change a budget that this reading would miss.
proc match_ports {ports patterns} {
  set found {}
  foreach pattern $patterns {
    set glob [string map {[ \\[ ] \\]} $pattern]
    set hits [lsearch -all -inline -glob [dict keys $ports] $glob]
    if {![llength $hits]} { error "get_ports $pattern matches no port of rru_bank" }
    lappend found {*}$hits
  }
  return [lsort -unique $found]
}

proc ignore {args} {}

proc ports_of {ports direction} { dict keys [dict filter $ports value $direction] }

proc record_delay {kind args} {
  global budgets
  set value ""
  set reference ""
  set sides {max min}
  set objects {}
  for {set i 0} {$i < [llength $args]} {incr i} {
    set word [lindex $args $i]
    switch -- $word {
      -clock { incr i }
      -reference_pin { incr i; set reference [lindex $args $i] }
      -max { set sides max }
      -min { set sides min }
      -add_delay - -rise - -fall {}
      default {
        if {$value eq "" && [string is double -strict $word]} {
          set value $word
        } elseif {[string match -* $word]} {
          error "$kind: option $word is not read by this check"
        } else {
          lappend objects {*}$word
        }
      }
    }
  }
  if {$value eq "" || ![llength $objects]} { error "$kind $args: no delay or no ports" }
  set from [expr {$reference eq "" ? "clock pin" : "mean arrival"}]
  foreach port $objects {
    foreach limit $sides { dict set budgets $port $limit [list $value $from] }
  }
}

proc read_budgets {sdc ports} {
  global budgets
  set budgets {}
  set reader [interp create]
  foreach command {create_clock set_clock_uncertainty set_timing_derate set_case_analysis set_driving_cell set_load
      set_clock_transition set_max_fanout set_max_transition set_propagated_clock get_clocks get_lib_cells} {
    $reader alias $command ignore
  }
  $reader alias get_ports match_ports $ports
  $reader alias all_inputs ports_of $ports input
  $reader alias all_outputs ports_of $ports output
  $reader alias set_input_delay record_delay input
  $reader alias set_output_delay record_delay output
  $reader eval {
    proc delete_from_list {list remove} { lmap item $list { if {$item in $remove} continue; set item } }
    # Only the mean-arrival helper may be sourced; its reference pin stands for the registers' mean clock arrival.
    rename source tcl_source
    proc source {path} {
      if {[file tail $path] ne "sdc.tcl"} { error "source $path: not read by this check" }
      proc at_mean_arrival {clock} { list -clock $clock -reference_pin mean }
    }
  }
  set status [catch { $reader eval [list tcl_source $sdc] } message]
  interp delete $reader
  if {$status} { error "[file tail $sdc]: $message" }
  return $budgets
}

# INSERTION DELAY FROM THE VIEW
# {index values} of the clock pin's min_clock_tree_path or max_clock_tree_path, rising edge
proc tree_table {view kind} {
  set at [string first "pin(\"clk\")" $view]
  if {$at < 0} { error "no pin clk in the partition's view" }
  set group [string first "timing_type : ${kind}_clock_tree_path" $view $at]
  if {$group < 0} { error "no ${kind}_clock_tree_path on clk in the partition's view" }
  if {![regexp -start $group {cell_rise\s*\(\s*(\w+)\s*\)\s*\{\s*values\s*\(\s*"([^"]+)"} $view -> template values]} {
    error "${kind}_clock_tree_path on clk: no cell_rise table"
  }
  if {![regexp "lu_table_template\\($template\\)\\s*\\{\\s*variable_1\\s*:\\s*input_net_transition\\s*;\\s*index_1\\s*\\(\\s*\"(\[^\"\]+)\"\\s*\\)\\s*;\\s*\\}" \
      $view -> index]} {
    error "${kind}_clock_tree_path on clk: template $template is not a table by input slew alone"
  }
  set index [split [string map {" " ""} $index] ,]
  set values [split [string map {" " ""} $values] ,]
  if {[llength $index] != [llength $values] || [llength $index] < 2} { error "${kind}_clock_tree_path: table sizes differ" }
  return [list $index $values]
}

# linear in slew, and straight on past either end as the timer does
proc table_at {table slew} {
  lassign $table index values
  set i 1
  while {$i < [llength $index] - 1 && $slew > [lindex $index $i]} { incr i }
  set x0 [lindex $index [expr {$i - 1}]]
  set x1 [lindex $index $i]
  set y0 [lindex $values [expr {$i - 1}]]
  set y1 [lindex $values $i]
  expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}

if {[catch {
  set handle [open $::env(BUDGET_BANK_LIB)]
  set view [read $handle]
  close $handle
  if {![regexp {time_unit\s*:\s*"1ps"} $view]} { error "the partition's view is not in ps" }
  set tree_min [tree_table $view min]
  set tree_max [tree_table $view max]
} message]} {
  puts "$label: FAIL, $message"
  exit 1
}

# DESIGN
foreach lib [concat $::env(BUDGET_LIBS) $::env(BUDGET_BANK_LIB)] { read_liberty $lib }
read_db $::env(BUDGET_DB)
# The top's SDC counts its own port budgets from the mean arrival, which needs the tree marked built.
set ::clock_tree_built 1
read_sdc $::env(BUDGET_TOP_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(BUDGET_SPEF)

set block [ord::get_db_block]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rru_bank"} { lappend banks [$inst getName] }
}
set banks [lsort -dictionary $banks]
if {![llength $banks]} {
  puts "$label: FAIL, no instance of rru_bank in $::env(BUDGET_DB)"
  exit 1
}
set clock [lindex [all_clocks] 0]
set period [get_property $clock period]

# PARASITICS OF THE BOUNDARY NETS
set annotation [file join [file dirname $::env(BUDGET_TABLE)] annotation.$mode.$corner.txt]
report_parasitic_annotation -report_unannotated > $annotation
set handle [open $annotation]
set text [read $handle]
close $handle
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
  puts "$label: FAIL, the parasitics annotation report is not understood ($annotation)"
  exit 1
}
set bare {}
foreach line [split $text \n] {
  if {![regexp {^\s+(\S+)$} $line -> driver]} continue
  foreach net [get_nets -quiet -of_objects [get_pins -quiet $driver]] {
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[lindex [split [get_full_name $pin] /] 0] in $banks} { lappend bare [get_full_name $pin] }
    }
  }
}
puts "parasitics: $unannotated drivers without, [llength $bare] of them on partition pins"
if {[llength $bare]} {
  puts "$label: FAIL, partition pins on nets without parasitics, such as [lrange $bare 0 2]"
  exit 1
}

# PORT BUDGETS BY PIN
set ports {}
set first [lindex $banks 0]
foreach pin [get_pins $first/*] {
  dict set ports [string range [get_full_name $pin] [string length $first/] end] [get_property $pin direction]
}
if {[catch { set budgets [read_budgets $::env(BUDGET_BANK_SDC) $ports] } message]} {
  puts "$label: FAIL, $message"
  exit 1
}
if {![dict size $budgets]} {
  puts "$label: FAIL, $::env(BUDGET_BANK_SDC) sets no port delay"
  exit 1
}

# a timer value in ps, or an empty string where there is none
proc finite {value} {
  if {![string is double -strict $value] || abs($value) > 1e20} { return "" }
  return $value
}
proc pick {how values} {
  set values [lmap value $values { if {$value eq ""} continue; set value }]
  if {![llength $values]} { return "" }
  tcl::mathfunc::$how {*}$values
}

# MARGINS
# Each pin's top-side time is taken from the partition's mean clock arrival, so that it reads as the external delay
# of the partition's SDC. A positive margin keeps the budget.
# An input that the partition never reads, or an output that it ties, has no arc in its view and no budget to keep.
set unread {}
set handle [open $::env(BUDGET_BANK_LIB)]
set pin_name ""
set timed 0
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*pin\("?([^")]+)"?\)\s*\{} $line -> name]} {
    if {$pin_name ne "" && !$timed} { lappend unread $pin_name }
    set pin_name $name
    set timed 0
  } elseif {[regexp {^\s*timing\s*\(} $line]} {
    set timed 1
  }
}
if {$pin_name ne "" && !$timed} { lappend unread $pin_name }
close $handle

set rows {}
set failures {}
set notes {}
foreach bank $banks {
  set clock_pin [get_pins $bank/clk]
  set early [finite [get_property $clock_pin arrival_min_rise]]
  set late [finite [get_property $clock_pin arrival_max_rise]]
  if {$early eq "" || $late eq ""} {
    lappend failures "$bank/clk has no clock arrival"
    continue
  }
  set insertion [expr {([table_at $tree_min [get_property $clock_pin slew_min_rise]] \
                        + [table_at $tree_max [get_property $clock_pin slew_max_rise]]) / 2.0}]
  set mean [expr {($early + $late) / 2.0 + $insertion}]
  puts [format "%s: clk at %.1f to %.1f ps, insertion %.1f ps, mean register arrival %.1f ps" \
    $bank $early $late $insertion $mean]

  dict for {port limits} $budgets {
    if {![dict exists $limits $side]} continue
    if {$port in $unread} {
      lappend notes "$bank/$port has no arc in the partition's view"
      continue
    }
    lassign [dict get $limits $side] budget from
    set origin [expr {$from eq "mean arrival" ? $mean : ($side eq "max" ? $late : $early)}]
    set pin [get_pins -quiet $bank/$port]
    set name $bank/$port
    if {![llength $pin]} {
      lappend failures "$name: no such pin"
      continue
    }
    if {![llength [get_nets -quiet -of_objects $pin]]} {
      lappend notes "$name unconnected"
      continue
    }
    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
      lappend notes "$name constant in $mode"
      continue
    }
    set direction [dict get $ports $port]
    if {$direction eq "input"} {
      if {$side eq "max"} {
        set arrival [pick max [list [finite [get_property $pin arrival_max_rise]] [finite [get_property $pin arrival_max_fall]]]]
      } else {
        set arrival [pick min [list [finite [get_property $pin arrival_min_rise]] [finite [get_property $pin arrival_min_fall]]]]
      }
      if {$arrival eq ""} {
        lappend failures "$name has no arrival"
        continue
      }
      set used [expr {$arrival - $origin}]
      set margin [expr {$side eq "max" ? $budget - $used : $used - $budget}]
    } else {
      set required {}
      foreach edge {rise fall} {
        set value [$pin required $edge $side]
        lappend required [finite [expr {abs($value) < 1e20 ? [sta::time_sta_ui $value] : ""}]]
      }
      set required [pick [expr {$side eq "max" ? "min" : "max"}] $required]
      if {$required eq ""} {
        lappend failures "$name has no required time"
        continue
      }
      # external delay: what the top takes of the cycle after the pin (setup), or before it (hold)
      set used [expr {$side eq "max" ? $origin + $period - $required : $origin - $required}]
      set margin [expr {$side eq "max" ? $budget - $used : $used - $budget}]
    }
    regsub {\[[0-9]+\]$} $port {} group
    set key [list $bank $group]
    if {![dict exists $rows $key] || $margin < [lindex [dict get $rows $key] 0]} {
      dict set rows $key [list $margin $name $direction $budget $used $from]
    }
  }
}

# TABLE
set new [expr {![file exists $::env(BUDGET_TABLE)] || [file size $::env(BUDGET_TABLE)] == 0}]
set table [open $::env(BUDGET_TABLE) a]
if {$new} {
  foreach line {
    "Each boundary pin of every partition instance is timed on the routed top, with its sign-off parasitics, the"
    "top's SDC of the mode and propagated clocks, and held to the port budget of the partition's SDC of that mode."
    "The budgets count from the partition's mean clock arrival at its registers. On the top this is the arrival at"
    "the instance's clk pin (mean of early and late) plus the view's insertion delay (mean of min_clock_tree_path"
    "and max_clock_tree_path at the pin's slew). An input's top-side time is its latest data arrival after that mean"
    "at setup, its earliest at hold. An output's is the external delay that the top's required time at the pin"
    "leaves: mean plus period minus required at setup, mean minus required at hold, with the top's clock uncertainty"
    "kept in its required time. The margin is budget minus top-side time at setup, top-side time minus budget at"
    "hold. Each row is the worst pin of a bus."
  } {
    puts $table "# $line"
  }
  puts $table [join {mode corner check instance group direction budget_ps top_side_ps margin_ps pin} \t]
}
puts $table "# $mode $corner $check: scripts/port_budgets.tcl on $::env(BUDGET_DB), $::env(BUDGET_SPEF),\
  $::env(BUDGET_TOP_SDC), $::env(BUDGET_BANK_SDC), $::env(BUDGET_BANK_LIB)"
set worst {}
dict for {key row} $rows {
  lassign $key bank group
  lassign $row margin name direction budget used from
  puts $table [join [list $mode $corner $check $bank $group $direction $budget [format %.1f $used] [format %.1f $margin] \
    $name] \t]
  puts [format "%-6s %-3s %-5s %-8s %-14s %-6s budget %7.1f  top side %7.1f  margin %7.1f  %s" \
    $mode $corner $check $bank $group $direction $budget $used $margin $name]
  if {$margin < 0} { lappend failures [format "%s margin %.1f ps (budget %.0f, top side %.1f)" $name $margin $budget $used] }
  if {$worst eq "" || $margin < [lindex $worst 0]} { set worst [list $margin $name] }
}
close $table
foreach note [lsort -unique $notes] { puts "note: $note, no budget to keep" }

# VERDICT
if {![dict size $rows]} { lappend failures "no boundary pin was timed" }
if {[llength $failures]} {
  foreach failure $failures { puts "FAIL $failure" }
  puts [format "%s: FAIL, %d findings, worst margin %s" $label [llength $failures] \
    [expr {[llength $worst] ? [format "%.1f ps at %s" {*}$worst] : "none"}]]
  exit 1
}
puts [format "%s: PASS, %s at %d partitions, worst margin %.1f ps at %s" $label $check [llength $banks] {*}$worst]
exit 0
