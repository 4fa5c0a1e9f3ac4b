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

source [file join [file dirname [info script]] budget_procs.tcl]

if {[catch { set view [read_view $::env(BUDGET_BANK_LIB)] } message]} {
  puts "$label: FAIL, $message"
  exit 1
}
set unread [dict get $view unread]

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

# MARGINS
# Each pin's top-side time is taken from the partition's mean clock arrival, so that it reads as the external delay
# of the partition's SDC. A positive margin keeps the budget.
# An input that the partition never reads, or an output that it ties, has no arc in its view and no budget to keep.
set rows {}
set failures {}
set notes {}
foreach bank $banks {
  if {[catch { lassign [register_mean $bank $view] early late insertion mean } message]} {
    lappend failures $message
    continue
  }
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
    set used [top_side_time $pin $direction $side $origin $period]
    if {$used eq ""} {
      lappend failures "$name has no [expr {$direction eq "input" ? "arrival" : "required time"}]"
      continue
    }
    set margin [expr {$side eq "max" ? $budget - $used : $used - $budget}]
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
