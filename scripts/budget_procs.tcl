# PORT BUDGET PROCEDURES
# Shared by the port budget check and the top's budget ECO. They need the timer's design loaded for the last two.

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

# The partition's view: its clock tree tables, and the pins without an arc (an input that the partition never reads,
# or an output that it ties), which have no budget to keep.
proc read_view {path} {
  set handle [open $path]
  set view [read $handle]
  close $handle
  if {![regexp {time_unit\s*:\s*"1ps"} $view]} { error "the partition's view is not in ps" }
  set unread {}
  set pin_name ""
  set timed 0
  foreach line [split $view \n] {
    if {[regexp {^\s*pin\("?([^")]+)"?\)\s*\{} $line -> name]} {
      if {$pin_name ne "" && !$timed} { lappend unread $pin_name }
      set pin_name $name
      set timed 0
    } elseif {[regexp {^\s*timing\s*\(} $line]} {
      set timed 1
    }
  }
  if {$pin_name ne "" && !$timed} { lappend unread $pin_name }
  dict create tree_min [tree_table $view min] tree_max [tree_table $view max] unread $unread
}

# The partition's mean clock arrival at its registers, from which its budgets count: the arrival at the instance's
# clk pin (mean of early and late) plus the view's insertion delay (mean of min_clock_tree_path and
# max_clock_tree_path at the pin's slew). Returns {early late insertion mean}.
proc register_mean {bank view} {
  set clock_pin [get_pins $bank/clk]
  set early [finite [get_property $clock_pin arrival_min_rise]]
  set late [finite [get_property $clock_pin arrival_max_rise]]
  if {$early eq "" || $late eq ""} { error "$bank/clk has no clock arrival" }
  set insertion [expr {([table_at [dict get $view tree_min] [get_property $clock_pin slew_min_rise]] \
                        + [table_at [dict get $view tree_max] [get_property $clock_pin slew_max_rise]]) / 2.0}]
  list $early $late $insertion [expr {($early + $late) / 2.0 + $insertion}]
}

# A boundary pin's top-side time, counted from origin: an input's latest data arrival at setup (side max), its
# earliest at hold (side min); an output's external delay that the top's required time at the pin leaves, origin
# plus period minus required at setup, origin minus required at hold. Empty where the timer has none.
proc top_side_time {pin direction side origin period} {
  if {$direction eq "input"} {
    if {$side eq "max"} {
      set arrival [pick max [list [finite [get_property $pin arrival_max_rise]] [finite [get_property $pin arrival_max_fall]]]]
    } else {
      set arrival [pick min [list [finite [get_property $pin arrival_min_rise]] [finite [get_property $pin arrival_min_fall]]]]
    }
    if {$arrival eq ""} { return "" }
    return [expr {$arrival - $origin}]
  }
  set required {}
  foreach edge {rise fall} {
    set value [$pin required $edge $side]
    lappend required [finite [expr {abs($value) < 1e20 ? [sta::time_sta_ui $value] : ""}]]
  }
  set required [pick [expr {$side eq "max" ? "min" : "max"}] $required]
  if {$required eq ""} { return "" }
  expr {$side eq "max" ? $origin + $period - $required : $origin - $required}
}
