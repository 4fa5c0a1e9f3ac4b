# HOLD ECO ON THE ROUTED TOP
# Routing and the slew ECO move some hold slack after the repair on global routes. Here, with both corners on the
# extracted routed top, every endpoint short of the margin gets hold cells, and the new cells and the nets they cut
# are routed again. The margin is the budget ECO's as well (eco_margin.tcl).
foreach name {RRU_SLOW_LIBS RRU_FAST_LIBS RRU_DB RRU_SDC RRU_DONT_USE} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "hold eco: FAIL, \$$name is not set"
    exit 1
  }
}
source [file join [file dirname [info script]] eco_margin.tcl]
set margin $::rru_eco_hold_margin

# SESSION
define_corners slow fast
foreach lib $::env(RRU_SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(RRU_FAST_LIBS) { read_liberty -corner fast $lib }
read_db $::env(RRU_DB)
set ::clock_tree_built 1
read_sdc $::env(RRU_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(RRU_DONT_USE)

# INPUTS AS FLAT TIMING READS THEM
# The inputs' minimum delays count from the register nearest the mean clock arrival. Read flat with the partitions,
# that mean takes in the partitions' registers, and the reference came 17.7 ps earlier at FF on rru_top-10, where flat
# timing then missed hold on the migration, request and pass-through inputs by up to 8.1 ps, and, once those were
# held, on scan_in and rst_n by up to 6.5 ps. Here every input but the clock is held to 20 ps more than its budget.
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -min -20 [get_ports {req_valid[*] req_data[*] ret_valid[*] ret_tag[*] pt_in[*]
  mig_out_ready mig_in_valid mig_in_tag[*] mig_in_data[*] rst_n scan_en scan_in[*]}]
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set block [ord::get_db_block]
source [file join [file dirname [info script]] eco_route.tcl]

# REPAIR
# The repair times its new cells on estimated wires; once they are routed and extracted a few ends can still fall
# short, so it runs again, at most five rounds.
set before [expr {[sta::worst_slack_cmd min] * 1e12}]
puts [format "hold eco: before, worst hold slack %.1f ps at the fast corner" $before]
set worst $before
for {set round 0} {$round < 5 && $worst < $margin} {incr round} {
  set masters {}
  foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
  set fillers [filler_masters]
  remove_fillers
  # Without -hold_missed_only the repair also pads ends that already meet the margin: on the first run of this stage
  # it put 1,011 more cells in after the worst end had passed the margin.
  repair_timing -hold -hold_margin $margin -hold_missed_only -verbose
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
      lappend changed $name
    }
  }
  reroute $changed $fillers
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set worst [expr {[sta::worst_slack_cmd min] * 1e12}]
  puts [format "hold eco: round %d, %d cells added or resized, worst hold slack %.1f ps" $round [llength $changed] $worst]
}
set after [expr {[sta::worst_slack_cmd min] * 1e12}]
puts [format "hold eco: after, worst hold slack %.1f ps at the fast corner" $after]
if {$after < 0} {
  puts "hold eco: FAIL, an endpoint still misses hold"
  exit 1
}
report_worst_slack -max
report_worst_slack -min
write_db $::env(RRU_DB)
