# INPUTS
set missing {}
foreach name {RISK_LIBS RISK_DB RISK_SDC RISK_SPEF RISK_CORNER RISK_MODE RISK_OUT RISK_ANALYSES} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} { lappend missing "\$$name" }
}
if {![llength $missing]} {
  foreach path [concat $::env(RISK_LIBS) $::env(RISK_DB) $::env(RISK_SDC) $::env(RISK_SPEF)] {
    if {![file readable $path] || [file size $path] == 0} { lappend missing $path }
  }
}
if {[llength $missing]} {
  puts "risk paths: FAIL, missing [join $missing {, }]"
  exit 1
}
set corner $::env(RISK_CORNER)
set mode $::env(RISK_MODE)
set out $::env(RISK_OUT)
set analyses $::env(RISK_ANALYSES)
set min_slack [expr {[info exists ::env(RISK_MIN_SLACK)] ? $::env(RISK_MIN_SLACK) : 0.0}]
set run [expr {[info exists ::env(RISK_RUN)] ? $::env(RISK_RUN) : "not named"}]
set corner_ports {0 7}
file mkdir $out
set failures {}

# DESIGN
foreach lib $::env(RISK_LIBS) { read_liberty $lib }
read_db $::env(RISK_DB)
# The port budgets count from the mean clock arrival, which needs the tree marked built.
set ::clock_tree_built 1
read_sdc $::env(RISK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(RISK_SPEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend banks [$inst getName] }
}
set banks [lsort -dictionary $banks]
if {[llength $banks] != 8} {
  puts "risk paths: FAIL, [llength $banks] partitions in $::env(RISK_DB), expected eight"
  exit 1
}
set libraries [lsort -unique [lmap lib $::env(RISK_LIBS) {
  expr {[regexp {asap7sc7p5t_\w+?_(\w+VT)_} [file tail $lib] -> vt] ? "ASAP7 $vt $corner" : $lib}
}]]
set source_line "Made by scripts/risk_paths.tcl from $::env(RISK_DB) with $::env(RISK_SPEF), $::env(RISK_SDC),\
  [join $libraries {, }], run $run."

# PARASITICS
# Every driver needs parasitics, apart from a net whose pins touch (such as an adder's CON on the inverter beside it),
# which has no wire in the layout and none in the SPEF.
set annotation_file [file join $out annotation.$mode.$corner.txt]
report_parasitic_annotation -report_unannotated > $annotation_file
set handle [open $annotation_file]
set annotation [read $handle]
close $handle
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  puts "risk paths: FAIL, annotation report not understood ($annotation_file)"
  exit 1
}
set unrouted {}
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+)/(\S+)$} $line -> inst_name pin_name]} continue
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    lappend unrouted "$inst_name/$pin_name"
    continue
  }
  # Spare cells' outputs drive no net.
  set net [[$inst findITerm $pin_name] getNet]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} { lappend unrouted "$inst_name/$pin_name" }
}
if {[llength $unrouted]} {
  lappend failures "parasitics: [llength $unrouted] routed drivers without, such as [lindex $unrouted 0]"
}

# NAMES
set register_names {}
foreach cell [all_registers -cells] { dict set register_names [get_full_name $cell] $cell }

# Registers whose name matches the pattern, and whose first index, if the pattern captures one, is within lo to hi
proc registers {pattern {lo ""} {hi ""}} {
  set found {}
  dict for {name cell} $::register_names {
    if {![regexp $pattern $name -> index]} continue
    if {$lo ne "" && ($index < $lo || $index > $hi)} continue
    lappend found $cell
  }
  return $found
}

proc ports_like {pattern {lo ""} {hi ""}} {
  set found {}
  foreach port [concat [all_inputs] [all_outputs]] {
    if {![regexp $pattern [get_full_name $port] -> index]} continue
    if {$lo ne "" && ($index < $lo || $index > $hi)} continue
    lappend found $port
  }
  return $found
}

proc bank_pins {bank pattern {lo ""} {hi ""}} {
  set found {}
  foreach pin [get_pins -of_objects [get_cells $bank]] {
    if {![regexp $pattern [get_property $pin lib_pin_name] -> index]} continue
    if {$lo ne "" && ($index < $lo || $index > $hi)} continue
    lappend found $pin
  }
  return $found
}

# GEOMETRY
proc pin_xy {pin_name} {
  set slash [string last / $pin_name]
  if {$slash < 0} {
    set bterm [$::block findBTerm $pin_name]
    if {$bterm eq "NULL"} { return {} }
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
  }
  set inst [$::block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} { return {} }
  set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} { return {} }
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}

proc instance_of {pin_name} {
  set slash [string last / $pin_name]
  expr {$slash < 0 ? $pin_name : [string range $pin_name 0 [expr {$slash - 1}]]}
}

# WORST PATH OF A STAGE
# Returns a dict of slack, wire (pin to pin along the path, in um, arcs inside one cell left out), span (from the
# first pin to the last), the worst slew on the path, the number of cells between its ends, and its ends; or an empty
# dict when no path is timed.
proc worst {delay args} {
  set ends [find_timing_paths {*}$args -path_delay $delay -group_path_count 1]
  if {![llength $ends]} { return {} }
  set end [lindex $ends 0]
  set slack [get_property $end slack]
  if {![string is double -strict $slack]} { return {} }
  set wire 0.0
  set slew 0.0
  set cells {}
  set first_name ""
  set last_name ""
  set first_xy {}
  set last_xy {}
  set last_inst ""
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    set name [get_full_name $pin]
    set inst [instance_of $name]
    set xy [pin_xy $name]
    if {[llength $xy] && [llength $last_xy] && $inst ne $last_inst} {
      set wire [expr {$wire + abs([lindex $xy 0] - [lindex $last_xy 0]) + abs([lindex $xy 1] - [lindex $last_xy 1])}]
    }
    if {[llength $xy] && ![llength $first_xy]} { set first_xy $xy }
    if {[llength $xy]} { set last_xy $xy }
    set last_inst $inst
    set pin_slew [get_property $pin slew_max]
    if {[string is double -strict $pin_slew] && $pin_slew > $slew} { set slew $pin_slew }
    if {[string first / $name] >= 0} { dict set cells $inst 1 }
    if {$first_name eq ""} { set first_name $name }
    set last_name $name
  }
  foreach name [list $first_name $last_name] { dict unset cells [instance_of $name] }
  set span [expr {[llength $first_xy] ? abs([lindex $last_xy 0] - [lindex $first_xy 0]) \
    + abs([lindex $last_xy 1] - [lindex $first_xy 1]) : 0.0}]
  return [dict create slack $slack wire $wire span $span slew $slew cells [dict size $cells] \
    from [get_full_name [get_property $end startpoint]] to [get_full_name [get_property $end endpoint]]]
}

# A stage's worst path, with a finding when it has none or misses the slack limit
proc stage {label delay args} {
  set result [worst $delay {*}$args]
  set check [expr {$delay eq "max" ? "setup" : "hold"}]
  if {![dict size $result]} {
    lappend ::failures "$label $check: no timed path"
    return {}
  }
  if {[dict get $result slack] < $::min_slack} {
    lappend ::failures [format "%s %s: slack %.1f ps" $label $check [dict get $result slack]]
  }
  return $result
}

# TABLES
# Columns are sized to their widest cell, which also makes each table an RST simple table.
proc table {header rows} {
  set widths [lmap cell $header { string length $cell }]
  foreach row $rows {
    set i 0
    foreach cell $row {
      lset widths $i [expr {max([lindex $widths $i], [string length $cell])}]
      incr i
    }
  }
  set rule [join [lmap width $widths { string repeat = $width }] "  "]
  set lines [list $rule]
  foreach row [concat [list $header] [list __rule__] $rows] {
    if {$row eq "__rule__"} { lappend lines $rule; continue }
    set cells {}
    foreach cell $row width $widths { lappend cells [format "%-*s" $width $cell] }
    lappend lines [string trimright [join $cells "  "]]
  }
  lappend lines $rule
  return [join $lines \n]
}

proc ps {value} { format "%.1f" $value }
proc um {value} { format "%.0f" $value }

proc write_file {path text} {
  set handle [open $path w]
  puts $handle $text
  close $handle
}

# Pass-through and migration report both checks at each corner; the round trip takes the corner's own.
set corner_check [expr {$corner eq "FF" ? "min" : "max"}]
set check_name [dict create max setup min hold]
set summary {}

# ROUND TRIP
proc round_trip {} {
  global banks corner_ports corner_check check_name corner mode out source_line summary
  set delay $corner_check
  set check [dict get $check_name $delay]
  set port_rows {}
  set pair_rows {}
  set detail {}
  set worst_slack ""
  set worst_text ""
  set longest 0.0
  set pair {}

  # Buses are flattened by channel and bank: requests of 40 bits, tags of 12, slots of 53 and results of 58.
  foreach c $corner_ports {
    set s0 [registers "^g_channel\\\[$c\\\]\\.u_req_port\\.(s0_valid|s0_data)"]
    set s1 [registers "^g_channel\\\[$c\\\]\\.u_req_port\\.(entry|valid|room|g_two_slot)"]
    set south_retire [registers "^g_channel\\\[$c\\\]\\.u_req_port\\.ret_(valid|tag)_q"]
    set centre_retire [concat [registers {^u_req_xbar\.ret_valid\[(\d+)\]} $c $c] \
      [registers {^u_req_xbar\.ret_tag\[(\d+)\]} [expr {12 * $c}] [expr {12 * $c + 11}]]]
    set s7 [concat [registers {^u_ret_xbar\.s7_valid\[(\d+)\]} $c $c] \
      [registers {^u_ret_xbar\.s7_data\[(\d+)\]} [expr {58 * $c}] [expr {58 * $c + 57}]]]
    set s8 [concat [registers {^u_ret_xbar\.xreq_valid\[(\d+)\]} $c $c] \
      [registers {^u_ret_xbar\.xreq_data\[(\d+)\]} [expr {58 * $c}] [expr {58 * $c + 57}]]]
    set request_ports [concat [ports_like {^req_valid\[(\d+)\]$} $c $c] \
      [ports_like {^req_data\[(\d+)\]$} [expr {40 * $c}] [expr {40 * $c + 39}]]]
    set retire_ports [concat [ports_like {^ret_valid\[(\d+)\]$} $c $c] \
      [ports_like {^ret_tag\[(\d+)\]$} [expr {12 * $c}] [expr {12 * $c + 11}]]]
    set xreq_ports [concat [ports_like {^xreq_valid\[(\d+)\]$} $c $c] \
      [ports_like {^xreq_data\[(\d+)\]$} [expr {58 * $c}] [expr {58 * $c + 57}]]]
    foreach {name group} [list S0 $s0 S1 $s1 "south retire" $south_retire "centre retire" $centre_retire S7 $s7 S8 $s8 \
        "request ports" $request_ports "retire ports" $retire_ports "xreq ports" $xreq_ports] {
      if {![llength $group]} { lappend ::failures "round trip port $c: no $name found" }
    }

    # Stages that do not depend on the bank
    foreach {direction label args} [list \
        request "port to S0" [list -from $request_ports] \
        request "S0 to S1" [list -from $s0 -to $s1] \
        return "S7 to S8" [list -from $s7 -to $s8] \
        return "S8 to port" [list -from $s8 -to $xreq_ports] \
        retire "port to south register" [list -from $retire_ports] \
        retire "south to centre register" [list -from $south_retire -to $centre_retire]] {
      set result [stage "round trip port $c $label" $delay {*}$args]
      if {![dict size $result]} continue
      lappend port_rows [list $c $direction $label [ps [dict get $result slack]] [um [dict get $result wire]] \
        [um [dict get $result span]]]
      lappend detail [list $c - $direction $label $result]
      if {$worst_slack eq "" || [dict get $result slack] < $worst_slack} {
        set worst_slack [dict get $result slack]
        set worst_text "port $c $label"
      }
    }

    # Stages from this port to each bank and back
    foreach bank $banks {
      set b [string range $bank end end]
      set s2 [concat [registers {^u_req_xbar\.lkq_valid\[(\d+)\]} $b $b] \
        [registers {^u_req_xbar\.lkq_data\[(\d+)\]} [expr {53 * $b}] [expr {53 * $b + 52}]]]
      set slot_pins [bank_pins $bank {^lkq_(valid|data)}]
      set result_pins [bank_pins $bank {^lkr_(valid|ch|data)}]
      set retire_pins [concat [bank_pins $bank {^ret_valid\[(\d+)\]$} $c $c] \
        [bank_pins $bank {^ret_tag\[(\d+)\]$} [expr {12 * $c}] [expr {12 * $c + 11}]]]
      foreach {name group} [list S2 $s2 "lkq pins" $slot_pins "lkr pins" $result_pins "retire pins" $retire_pins] {
        if {![llength $group]} { lappend ::failures "round trip $bank: no $name found" }
      }
      foreach {direction label args} [list \
          request "S1 to S2" [list -from $s1 -to $s2] \
          request "S2 to pin" [list -from $s2 -to $slot_pins] \
          return "pin to S7" [list -through $result_pins -to $s7] \
          retire "centre register to pin" [list -from $centre_retire -to $retire_pins]] {
        set result [stage "round trip port $c $bank $label" $delay {*}$args]
        if {![dict size $result]} continue
        lappend detail [list $c $bank $direction $label $result]
        dict set pair $c $bank $direction $label $result
        if {$worst_slack eq "" || [dict get $result slack] < $worst_slack} {
          set worst_slack [dict get $result slack]
          set worst_text "port $c $bank $label"
        }
        if {[dict get $result span] > $longest} { set longest [dict get $result span] }
      }
    }
  }

  # One row a port, bank and direction: the worst of the stages that depend on the bank. The farthest partition of
  # a port is the one whose result pins lie farthest from the port's S7 register.
  set farthest {}
  foreach c $corner_ports {
    set far_bank ""
    set far_span -1
    foreach bank $banks {
      if {![dict exists $pair $c $bank return {pin to S7}]} continue
      set span [dict get $pair $c $bank return {pin to S7} span]
      if {$span > $far_span} { set far_span $span; set far_bank $bank }
    }
    dict set farthest $c $far_bank
  }
  foreach c $corner_ports {
    foreach bank $banks {
      foreach direction {request return retire} {
        if {![dict exists $pair $c $bank $direction]} continue
        set pick ""
        dict for {label result} [dict get $pair $c $bank $direction] {
          if {$pick eq "" || [dict get $result slack] < [dict get $pick slack]} {
            set pick $result
            set pick_label $label
          }
        }
        set mark [expr {[dict get $farthest $c] eq $bank ? "$bank (farthest)" : $bank}]
        lappend pair_rows [list $c $mark $direction $corner [ps [dict get $pick slack]] [um [dict get $pick wire]] \
          [um [dict get $pick span]] $pick_label]
      }
    }
  }

  set title "Round trip at $corner, $check, mode $mode"
  set pair_table [table [list port bank direction corner "$check slack ps" "wire um" "span um" "worst stage"] $pair_rows]
  set port_table [table [list port direction stage "$check slack ps" "wire um" "span um"] $port_rows]
  set verdict [expr {$worst_slack eq "" ? "no path" : [format "worst %s slack %.1f ps (%s), longest span to a partition %.0f um" \
    $check $worst_slack $worst_text $longest]}]
  set detail_rows [lmap row $detail {
    lassign $row c bank direction label result
    list $c $bank $direction $label [ps [dict get $result slack]] [um [dict get $result wire]] [um [dict get $result span]] \
      [ps [dict get $result slew]] [dict get $result cells] [dict get $result from] [dict get $result to]
  }]
  write_file [file join $out round_trip.$corner.txt] [join [list $title $source_line "" \
    "Stages between the corner ports and each partition" $pair_table "" \
    "Stages of the corner ports alone" $port_table "" \
    "Every stage" [table [list port bank direction stage "slack ps" "wire um" "span um" "slew ps" cells startpoint endpoint] \
      $detail_rows] ""] \n]
  write_file [file join $out round_trip.$corner.rst] [join [list $source_line "" $pair_table "" \
    "Stages of the corner ports that do not depend on the partition, at $corner:" "" $port_table] \n]
  dict set summary round_trip $verdict
  dict set ::written round_trip [list [file join $out round_trip.$corner.txt] [file join $out round_trip.$corner.rst]]
}

# PASS-THROUGH BUDGETS
proc pass_through {} {
  global corner mode out source_line summary
  set station [registers {^u_pt_station\.pt_out\[(\d+)\]}]
  set inputs [ports_like {^pt_in\[(\d+)\]$}]
  set outputs [ports_like {^pt_out\[(\d+)\]$}]
  if {[llength $station] != 512 || [llength $inputs] != 512 || [llength $outputs] != 512} {
    lappend ::failures "pass-through: [llength $station] station flops, [llength $inputs] pt_in and\
      [llength $outputs] pt_out ports, expected 512 each"
  }
  set rows {}
  set worst_slack ""
  foreach {label args} [list "pt_in to station" [list -from $inputs -to $station] \
                             "station to pt_out" [list -from $station -to $outputs]] {
    foreach delay {max min} check {setup hold} {
      set result [stage "pass-through $label" $delay {*}$args]
      if {![dict size $result]} continue
      set bit [expr {[regexp {pt_(?:in|out)\[(\d+)\]} "[dict get $result from] [dict get $result to]" -> index] ? $index : "-"}]
      set group [expr {$bit eq "-" ? "-" : $bit / 32}]
      lappend rows [list $label $corner $check [ps [dict get $result slack]] $bit $group [um [dict get $result wire]] \
        [dict get $result cells]]
      if {$worst_slack eq "" || [dict get $result slack] < $worst_slack} { set worst_slack [dict get $result slack] }
    }
  }
  set title "Pass-through budgets at $corner, mode $mode (450 ps outside on pt_in and pt_out)"
  set body [table [list path corner check "slack ps" bit group "wire um" cells] $rows]
  set verdict [expr {$worst_slack eq "" ? "no path" : [format "worst slack %.1f ps" $worst_slack]}]
  write_file [file join $out pass_through.$corner.txt] [join [list $title $source_line "" $body ""] \n]
  write_file [file join $out pass_through.$corner.rst] [join [list $source_line "" $body] \n]
  dict set summary pass_through $verdict
  dict set ::written pass_through [list [file join $out pass_through.$corner.txt] [file join $out pass_through.$corner.rst]]
}

# MIGRATION BUS
proc driver_of {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} { return "" }
  foreach candidate [get_pins -quiet -of_objects $net] {
    if {[get_property $candidate direction] eq "output"} { return $candidate }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "input"} { return $port }
  }
  return ""
}

# Buffers and inverters from a bank pin back to the register that drives it
proc tree_path {pin} {
  set buffers {}
  set slew [get_property $pin slew_max]
  while {1} {
    set driver [driver_of $pin]
    if {$driver eq "" || [sta::object_type $driver] eq "Port"} { return [list "" $buffers $slew] }
    set cell [get_cells -of_objects $driver]
    set lib_cell [get_lib_cells -quiet -of_objects $cell]
    if {$lib_cell eq "" || !([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter])} {
      return [list [get_full_name $cell] $buffers $slew]
    }
    lappend buffers [get_full_name $cell]
    set pin ""
    foreach candidate [get_pins -of_objects $cell] {
      if {[get_property $candidate direction] eq "input"} { set pin $candidate }
    }
    set pin_slew [get_property $pin slew_max]
    if {[string is double -strict $pin_slew] && $pin_slew > $slew} { set slew $pin_slew }
  }
}

proc migration {} {
  global banks corner mode out source_line summary
  set hub_outputs [registers {^u_mig_hub\.(bank_in_valid|bank_in_tag|bank_in_data|bank_grant)}]
  set hub_stage [registers {^u_mig_hub\.(stage_|bank_grant|priority_mask)}]
  set hub_inner [registers {^u_mig_hub\.(in_valid|in_tag|in_data)}]
  set hub_queue [registers {^u_mig_hub\.(queue_|count|read_ptr|write_ptr)}]
  set in_ports [ports_like {^mig_in_}]
  set out_ports [ports_like {^mig_out_(valid|cmd|data)}]
  set ready_port [ports_like {^mig_out_ready$}]
  foreach {name group} [list "hub output registers" $hub_outputs "hub stage" $hub_stage "hub inbound registers" $hub_inner \
      "hub queue" $hub_queue "mig_in ports" $in_ports "mig_out ports" $out_ports "mig_out_ready" $ready_port] {
    if {![llength $group]} { lappend ::failures "migration: no $name found" }
  }

  # Fan-out tree from the hub's registers to every bank's mig_in and mig_grant pins
  set tree_rows {}
  set all_buffers {}
  set bank_buffers {}
  foreach bank $banks {
    set pins [bank_pins $bank {^(mig_in_valid|mig_in_tag|mig_in_data|mig_grant)}]
    if {[llength $pins] != 140} { lappend ::failures "migration: $bank has [llength $pins] mig_in and mig_grant pins, expected 140" }
    set levels {}
    set slew 0.0
    set own {}
    set strays {}
    foreach pin $pins {
      lassign [tree_path $pin] source buffers pin_slew
      if {![string match "u_mig_hub.*" $source]} { lappend strays "[get_full_name $pin] from [expr {$source eq {} ? {a port} : $source}]" }
      lappend levels [llength $buffers]
      if {$pin_slew > $slew} { set slew $pin_slew }
      foreach buffer $buffers {
        dict set own $buffer 1
        dict lappend all_buffers $buffer $bank
      }
    }
    if {[llength $strays]} {
      lappend ::failures "migration: $bank has [llength $strays] pins not driven by a hub register, such as [lindex $strays 0]"
    }
    set levels [lsort -integer $levels]
    dict set bank_buffers $bank [dict size $own]
    lappend tree_rows [list $bank [llength $pins] "[lindex $levels 0] to [lindex $levels end]" [dict size $own] [ps $slew]]
  }
  set shared 0
  dict for {buffer users} $all_buffers { if {[llength [lsort -unique $users]] > 1} { incr shared } }

  # Stages: the ports and the hub, then each bank
  set port_rows {}
  set bank_rows {}
  set worst_slack ""
  set worst_text ""
  foreach {direction label args} [list \
      mig_in "port to hub" [list -from $in_ports] \
      mig_in "hub to hub outputs" [list -from $hub_inner -to $hub_outputs] \
      mig_out "hub stage to queue" [list -from $hub_stage -to $hub_queue] \
      mig_out "queue to port" [list -from $hub_queue -to $out_ports] \
      mig_out "ready to hub" [list -from $ready_port]] {
    set row [list $direction $label $mode $corner]
    foreach delay {max min} {
      set result [stage "migration $mode $label" $delay {*}$args]
      if {![dict size $result]} { lappend row - -; continue }
      lappend row [ps [dict get $result slack]] [ps [dict get $result slew]]
      if {$worst_slack eq "" || [dict get $result slack] < $worst_slack} {
        set worst_slack [dict get $result slack]
        set worst_text "$label [dict get $::check_name $delay]"
      }
    }
    lappend port_rows $row
  }
  set far_bank ""
  set far_span -1
  foreach bank $banks {
    set in_pins [bank_pins $bank {^(mig_in_valid|mig_in_tag|mig_in_data|mig_grant)}]
    set out_pins [bank_pins $bank {^mig_out_}]
    foreach {direction label args} [list \
        mig_in "hub to pin" [list -from $hub_outputs -to $in_pins] \
        mig_out "pin to hub" [list -through $out_pins -to $hub_stage]] {
      set row [list $bank $direction $label $mode $corner]
      set wire 0.0
      set span 0.0
      set cells 0
      foreach delay {max min} {
        set result [stage "migration $mode $bank $label" $delay {*}$args]
        if {![dict size $result]} { lappend row - -; continue }
        lappend row [ps [dict get $result slack]] [ps [dict get $result slew]]
        if {$delay eq "max"} {
          set wire [dict get $result wire]
          set span [dict get $result span]
          set cells [dict get $result cells]
        }
        if {$worst_slack eq "" || [dict get $result slack] < $worst_slack} {
          set worst_slack [dict get $result slack]
          set worst_text "$bank $label [dict get $::check_name $delay]"
        }
      }
      lappend row $cells [um $wire] [um $span]
      lappend bank_rows $row
      if {$direction eq "mig_in" && $span > $far_span} { set far_span $span; set far_bank $bank }
    }
  }
  set bank_rows [lmap row $bank_rows {
    if {[lindex $row 0] eq $far_bank} { lset row 0 "$far_bank (farthest)" }
    set row
  }]

  set title "Migration bus at $corner, mode $mode"
  set tree_table [table [list bank pins "buffer levels" buffers "worst slew ps"] $tree_rows]
  set bank_table [table [list bank direction stage mode corner "setup ps" "slew ps" "hold ps" "slew ps" cells "wire um" "span um"] \
    $bank_rows]
  set port_table [table [list direction stage mode corner "setup ps" "slew ps" "hold ps" "slew ps"] $port_rows]
  set tree_line "Fan-out tree from the hub's output registers: [dict size $all_buffers] buffers and inverters in all,\
    $shared of them shared by more than one partition."
  set verdict [expr {$worst_slack eq "" ? "no path" : [format "worst slack %.1f ps (%s), farthest %s at %.0f um from the hub" \
    $worst_slack $worst_text $far_bank $far_span]}]
  write_file [file join $out migration.$mode.$corner.txt] [join [list $title $source_line "" $tree_line $tree_table "" \
    "Stages to and from each partition" $bank_table "" "Stages of the ports and the hub" $port_table ""] \n]
  write_file [file join $out migration.$mode.$corner.rst] [join [list $source_line "" $bank_table "" $port_table] \n]
  write_file [file join $out migration_tree.$mode.$corner.rst] [join [list $source_line "" $tree_line "" $tree_table] \n]
  dict set summary migration $verdict
  dict set ::written migration [list [file join $out migration.$mode.$corner.txt] [file join $out migration.$mode.$corner.rst]]
}

# ANALYSES
# A finding of the parasitics counts against every analysis; the others against the analysis that made them.
set shared_failures [llength $failures]
set written {}
set status {}
foreach analysis $analyses {
  if {$analysis ni {round_trip pass_through migration}} {
    lappend failures "no analysis named $analysis"
    continue
  }
  set before [llength $failures]
  $analysis
  dict set status $analysis [expr {[llength $failures] > $before || $shared_failures ? "FAIL" : "PASS"}]
}

# VERDICT
set titles {round_trip "round trip" pass_through "pass-through" migration "migration bus"}
dict for {analysis verdict} $summary {
  set line "risk [dict get $titles $analysis] $mode $corner: [dict get $status $analysis], $verdict"
  puts $line
  foreach path [dict get $written $analysis] {
    set handle [open $path a]
    puts $handle [expr {[string match *.txt $path] ? $line : "\nAt $corner, mode $mode: [dict get $status $analysis], $verdict."}]
    close $handle
  }
}
if {[llength $failures]} {
  foreach failure [lrange $failures 0 19] { puts "risk paths $mode $corner: $failure" }
  puts "risk paths $mode $corner: FAIL, [llength $failures] findings"
  exit 1
}
puts "risk paths $mode $corner: PASS"
exit 0
