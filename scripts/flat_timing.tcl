# INPUTS
# Paths come from the environment. FLAT_TRIAL=1 allows a run with parasitics of one level or none, which never passes.
set failures {}
set trial [expr {[info exists ::env(FLAT_TRIAL)] && $::env(FLAT_TRIAL) eq "1"}]
set missing {}
foreach name {FLAT_CORNER FLAT_LIBS FLAT_TOP_NETLIST FLAT_BANK_NETLIST FLAT_SDC FLAT_OUT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} { lappend missing "\$$name" }
}
set parasitics {}
foreach name {FLAT_TOP_SPEF FLAT_BANK_SPEF} {
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
    dict set parasitics $name $::env($name)
  } elseif {!$trial} {
    lappend missing "\$$name"
  }
}
if {![llength $missing]} {
  foreach path [concat $::env(FLAT_LIBS) $::env(FLAT_TOP_NETLIST) $::env(FLAT_BANK_NETLIST) $::env(FLAT_SDC) \
      [dict values $parasitics]] {
    if {![file readable $path]} { lappend missing $path }
  }
}
if {[llength $missing]} {
  puts "flat timing: FAIL, missing [join $missing {, }]"
  exit 1
}
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
file mkdir $out
set banks [expr {[info exists ::env(FLAT_BANKS)] ? $::env(FLAT_BANKS) : {u_bank0 u_bank1 u_bank2 u_bank3 u_bank4 u_bank5 u_bank6 u_bank7}}]
set skew_limit [expr {[info exists ::env(FLAT_SKEW_LIMIT)] ? $::env(FLAT_SKEW_LIMIT) : 30.0}]
# A group over the limit may stand in the pending list (FLAT_PENDING) under rru_top.boundary_skew.GROUP, whose reason
# starts with the figure it was listed at in ps; a group worse than that figure fails. The boundary-skew make target
# fails on a listed group that no mode and corner found over the limit.
set skew_pending {}
if {[info exists ::env(FLAT_PENDING)] && $::env(FLAT_PENDING) ne ""} {
  if {![file readable $::env(FLAT_PENDING)]} {
    puts "flat timing: FAIL, no pending list $::env(FLAT_PENDING)"
    exit 1
  }
  set handle [open $::env(FLAT_PENDING)]
  foreach line [split [read $handle] \n] {
    if {![regexp {^rru_top\.boundary_skew\.(\S+)\s+(.*)$} [string trim $line] -> group reason]} { continue }
    if {![regexp {^(-?[0-9]+(\.[0-9]+)?) ps} $reason -> figure]} {
      puts "flat timing: FAIL, row rru_top.boundary_skew.$group does not start with its figure in ps"
      exit 1
    }
    dict set skew_pending $group $figure
  }
  close $handle
}

# DESIGN
# Cells without timing, such as taps, come as empty modules from FLAT_PHYSICAL_VERILOG.
foreach lib $::env(FLAT_LIBS) { read_liberty $lib }
if {[info exists ::env(FLAT_PHYSICAL_VERILOG)]} {
  foreach path $::env(FLAT_PHYSICAL_VERILOG) { read_verilog $path }
}
read_verilog $::env(FLAT_BANK_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
if {![link_design -hier -no_black_boxes rru_top]} {
  puts "flat timing: FAIL, rru_top does not link with the partition and the $corner libraries"
  exit 1
}
foreach bank $banks {
  if {![llength [get_cells -quiet $bank]]} {
    puts "flat timing: FAIL, no partition instance $bank"
    exit 1
  }
}

# CONSTRAINTS
# The port budgets count from the mean clock arrival, which at_mean_arrival finds only once the tree is marked built.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
# They are read after the SDC, because a load set later is timed wrongly until the SPEF is read again.
if {[dict exists $parasitics FLAT_TOP_SPEF]} {
  read_spef $::env(FLAT_TOP_SPEF)
}
if {[dict exists $parasitics FLAT_BANK_SPEF]} {
  foreach bank $banks { read_spef -path $bank $::env(FLAT_BANK_SPEF) }
}
if {[dict size $parasitics] < 2} {
  set levels [expr {[dict size $parasitics] ? [join [dict keys $parasitics] ", "] : "none"}]
  puts "flat timing: note, a trial with parasitics from $levels, so nothing here signs off"
}

# RESULTS
set summary [open [file join $out summary.txt] w]
proc result {text {failed 0}} {
  global summary failures
  puts $summary $text
  puts "flat timing $::corner: $text"
  if {$failed} { lappend failures $text }
}

# The boundary skew is the plan's target, not a timing check: it has a verdict line of its own, which the
# boundary-skew make target reads.
set skew_failures {}
proc skew_result {text failed} {
  global skew_failures
  result $text
  if {$failed} { lappend skew_failures $text }
}

# Every driver needs parasitics. Boundary nets are only partly covered by each level's file, so those are counted
# only. A net whose pins touch, such as an adder's CON on the inverter beside it, has no wire in the layout and none
# in the parasitics; it is counted apart when the layout's DEF shows it unrouted.
proc wireless_nets {file prefix} {
  set result {}
  set inside 0
  set name ""
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    if {!$inside} {
      set inside [regexp {^NETS \d+ ;} $line]
      continue
    }
    if {[string match "END NETS*" $line]} break
    if {[regexp {^\s*- (\S+)} $line -> name]} {
      set name [string map {\\ {}} $name]
      set routed 0
    }
    if {[regexp {\m(ROUTED|FIXED|COVER)\M} $line]} { set routed 1 }
    if {$name ne "" && [regexp {;\s*$} $line]} {
      if {!$routed} { dict set result $prefix$name 1 }
      set name ""
    }
  }
  close $handle
  return $result
}
set wireless {}
foreach {name prefixes} [list FLAT_TOP_DEF {{}} FLAT_BANK_DEF [lmap bank $banks { string cat $bank / }]] {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} continue
  foreach prefix $prefixes { set wireless [dict merge $wireless [wireless_nets $::env($name) $prefix]] }
}
report_parasitic_annotation -report_unannotated > [file join $out annotation.txt]
set handle [open [file join $out annotation.txt]]
set annotation [read $handle]
close $handle
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  result "parasitics: annotation report not understood" 1
} else {
  set touching 0
  set open 0
  set missing {}
  foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+)$} $line -> pin_name]} continue
    # Spare cells' outputs drive no net at all.
    set nets [get_nets -quiet -of_objects [get_pins $pin_name]]
    if {[llength $nets] == 0} {
      incr open
      continue
    }
    set net [get_full_name $nets]
    if {[dict exists $wireless $net]} { incr touching } else { lappend missing $pin_name }
  }
  if {$touching + $open + [llength $missing] != $unannotated} {
    result "parasitics: $unannotated drivers without, but [expr {$touching + $open + [llength $missing]}] listed" 1
  } else {
    result "parasitics: [llength $missing] drivers without, $touching on nets with no wire, $open with no net,\
      $partial in part [lrange $missing 0 4]" [expr {[llength $missing] > 0 && !$trial}]
  }
}

# WHOLE DESIGN
foreach side {max min} check {setup hold} {
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  result [format "%-6s WNS %9.1f ps  TNS %11.1f ps" $check $worst $total] [expr {$worst < 0}]
  report_checks -path_delay $side -group_path_count 20 -digits 1 > [file join $out $check.rpt]
}

# Paths as {slack launch_pin launch_latency capture_pin capture_latency}, read from the JSON report.
# The clock paths' last pins are the registers' clock pins; times are converted to ps.
proc timing_paths {args} {
  set file [file join $::out paths.json]
  report_checks {*}$args -format json -digits 6 > $file
  set handle [open $file]
  set paths {}
  set section ""
  array set pin {}
  array set arrival {}
  while {[gets $handle line] >= 0} {
    if {[regexp {"(source_clock_path|source_path|target_clock_path)": \[} $line -> section]} {
      set pin($section) ""
      set arrival($section) ""
    } elseif {[regexp {^\s*\],?\s*$} $line]} {
      set section ""
    } elseif {$section ne "" && [regexp {"pin": "(.*)",?\s*$} $line -> name]} {
      set pin($section) $name
    } elseif {$section ne "" && [regexp {"arrival": ([-0-9.eE+]+)} $line -> time]} {
      set arrival($section) [expr {$time * 1e12}]
    } elseif {[regexp {"slack": ([-0-9.eE+]+)} $line -> slack]} {
      set launch [expr {[info exists pin(source_clock_path)] ? $pin(source_clock_path) : ""}]
      set capture [expr {[info exists pin(target_clock_path)] ? $pin(target_clock_path) : ""}]
      lappend paths [list [expr {$slack * 1e12}] $launch \
        [expr {$launch ne "" ? $arrival(source_clock_path) : ""}] $capture \
        [expr {$capture ne "" ? $arrival(target_clock_path) : ""}]]
      array unset pin
      array unset arrival
    }
  }
  close $handle
  return $paths
}

# PASS-THROUGH
foreach {label direction ports} {from_pt_in -from pt_in to_pt_out -to pt_out} {
  set objects [get_ports -quiet "$ports\[*\]"]
  if {![llength $objects]} {
    result "pass-through: no ports $ports" 1
    continue
  }
  foreach side {max min} check {setup hold} {
    set paths [timing_paths $direction $objects -path_delay $side -group_path_count 1]
    if {![llength $paths]} {
      result "pass-through $label $check: no constrained path" 1
      continue
    }
    set slack [lindex $paths 0 0]
    result [format "pass-through %-10s %-5s slack %8.1f ps" $label $check $slack] [expr {$slack < 0}]
  }
}

# SKEW ACROSS THE PARTITION BOUNDARIES
# Each register's latency is the mean of the late and early clock arrivals at its own clock pin, so that the 5%
# derates are not taken for skew. The paths only tell which registers face each other across a boundary. (Arrivals
# taken from the reported paths left a register with only its early arrival where no worst setup path started or
# ended there, which read up to 41 ps of derate as skew on the lookup results.)
set groups {
  lkq       {lkq_valid lkq_data[*]}
  lkr       {lkr_valid lkr_ch[*] lkr_data[*]}
  ret       {ret_valid[*] ret_tag[*]}
  hold      {hold_key[*]}
  trk_freed {trk_freed[*]}
  mig       {mig_out_valid mig_out_cmd[*] mig_out_data[*] mig_grant mig_in_valid mig_in_tag[*] mig_in_data[*]}
}
# Only flip-flops count. A clock gate's check is taken at its clock pin, ahead of the tree it gates, so a pair that
# ends at one shows that tree's own insertion and not a skew between registers; such pairs are counted apart.
set flop_clock_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set flop_clock_pins [get_full_name $pin] $pin
}
# Mean of the late and early rising arrivals at a clock pin, or an empty string where the clock does not arrive
proc clock_latency {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early]} { return "" }
  return [expr {($late + $early) / 2.0}]
}
set unclocked {}
set gate_pairs 0
set skew_listed {}
set skew_report [open [file join $out skew.txt] w]
puts $skew_report [format "%-10s %-8s %6s %8s  %s" group bank pairs "skew ps" "launch > capture"]
dict for {group patterns} $groups {
  set worst_skew 0.0
  set group_low ""
  set group_high ""
  set worst_text "no register pair"
  set total_pairs 0
  foreach bank $banks {
    set pins [get_pins -quiet [lmap pattern $patterns { string cat $bank / $pattern }]]
    if {![llength $pins]} {
      result "skew $group $bank: no boundary pins" 1
      continue
    }
    set pairs {}
    foreach side {max min} {
      set paths [timing_paths -through $pins -path_delay $side -group_path_count 100000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint]
      foreach path $paths {
        lassign $path slack launch launch_time capture capture_time
        if {$launch eq "" || $capture eq ""} continue
        dict set pairs "$launch $capture" 1
      }
    }
    set bank_worst 0.0
    set bank_text ""
    foreach pair [dict keys $pairs] {
      lassign $pair launch capture
      if {![dict exists $flop_clock_pins $launch] || ![dict exists $flop_clock_pins $capture]} {
        incr gate_pairs
        dict unset pairs $pair
        continue
      }
      set latency {}
      foreach register [list $launch $capture] {
        lappend latency [clock_latency [dict get $flop_clock_pins $register]]
        if {[lindex $latency end] eq ""} { dict set unclocked $register 1 }
      }
      if {[lindex $latency 0] eq "" || [lindex $latency 1] eq ""} {
        dict unset pairs $pair
        continue
      }
      set skew [expr {[lindex $latency 1] - [lindex $latency 0]}]
      set group_low [expr {$group_low eq "" ? $skew : min($group_low, $skew)}]
      set group_high [expr {$group_high eq "" ? $skew : max($group_high, $skew)}]
      if {abs($skew) >= abs($bank_worst)} {
        set bank_worst $skew
        set bank_text "$launch > $capture"
      }
    }
    incr total_pairs [dict size $pairs]
    puts $skew_report [format "%-10s %-8s %6d %8.1f  %s" $group $bank [dict size $pairs] $bank_worst $bank_text]
    if {![dict size $pairs]} {
      result "skew $group $bank: no register pair through the boundary" 1
    }
    if {abs($bank_worst) >= abs($worst_skew) && [dict size $pairs]} {
      set worst_skew $bank_worst
      set worst_text "$bank_text"
    }
  }
  if {$group_low eq ""} {
    set group_low 0.0
    set group_high 0.0
  }
  set over [expr {abs($worst_skew) > $skew_limit}]
  set failed $over
  set limit_text [format "limit %.0f" $skew_limit]
  if {$over && [dict exists $skew_pending $group]} {
    set listed [dict get $skew_pending $group]
    if {abs($worst_skew) <= abs($listed) + 0.05} {
      set failed 0
      lappend skew_listed $group
      set limit_text [format "limit %.0f, pending rru_top.boundary_skew.%s at %.1f" $skew_limit $group $listed]
    } else {
      set limit_text [format "limit %.0f, worse than the %.1f listed as pending" $skew_limit $listed]
    }
  }
  skew_result [format "skew %-9s %5d pairs, worst %7.1f ps (%s, from %.1f to %.1f)  %s" $group $total_pairs \
    $worst_skew $limit_text $group_low $group_high $worst_text] $failed
}
foreach group [dict keys $skew_pending] {
  if {![dict exists $groups $group]} {
    result "skew: pending row rru_top.boundary_skew.$group names no group" 1
    lappend skew_failures "pending $group"
  }
}
close $skew_report
result "skew: $gate_pairs pairs through the boundaries end at a clock gate or latch and are not counted"
if {[dict size $unclocked]} {
  result "skew: [dict size $unclocked] boundary registers have no clock arrival, such as [lindex [dict keys $unclocked] 0]" 1
}

# SCAN ENABLE
# In shift mode the enable is a timed input: its worst slack to the SE pins of both levels, the slew there and the
# buffers of its tree. Functional mode holds it low.
set mode [expr {[info exists ::env(FLAT_MODE)] ? $::env(FLAT_MODE) : "func"}]
set enable [get_ports -quiet scan_en]
if {![llength $enable]} {
  result "scan enable: no port scan_en" 1
} else {
  set enable_cells [get_fanout -from $enable -flat -only_cells]
  set enable_buffers 0
  foreach cell $enable_cells {
    if {[regexp {^(BUF|INV|HB)} [get_property $cell ref_name]]} { incr enable_buffers }
  }
  set enable_ends [get_fanout -from $enable -flat -endpoints_only]
  set enable_slew 0.0
  foreach pin $enable_ends {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $enable_slew} { set enable_slew $slew }
  }
  result [format "scan enable: %d buffers, %d ends, worst slew at an end %.1f ps" $enable_buffers \
    [llength $enable_ends] $enable_slew]
  foreach side {max min} check {setup hold} {
    set paths [timing_paths -from $enable -path_delay $side -group_path_count 1]
    if {![llength $paths]} {
      result "scan enable $check: no constrained path in mode $mode" [expr {$mode ne "func"}]
      continue
    }
    set slack [lindex $paths 0 0]
    result [format "scan enable %-5s slack %8.1f ps at %s" $check $slack [lindex $paths 0 3]] [expr {$slack < 0}]
  }
}

# VERDICT
if {[llength $skew_failures]} {
  puts "boundary skew $corner: FAIL, [llength $skew_failures] groups over [format %.0f $skew_limit] ps"
} elseif {[llength $skew_listed]} {
  puts "boundary skew $corner: PENDING, listed over [format %.0f $skew_limit] ps: [join $skew_listed { }]"
} else {
  puts "boundary skew $corner: PASS"
}
if {$trial} {
  result "trial run, not a sign-off result" 1
}
if {[llength $failures]} {
  result "FAIL, [llength $failures] findings"
  close $summary
  exit 1
}
result "PASS"
close $summary
exit 0
