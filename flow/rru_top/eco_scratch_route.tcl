# ECO ROUTE IN A SCRATCH SESSION
# Every wired net but the listed ones is a special net in the scratch DEF, so the router takes their shapes as fixed
# and routes the listed nets alone, on M2 to M7 unless RRU_ECO_TOP_LAYER says otherwise.
foreach name {RRU_LEFS RRU_ECO_DEF RRU_ECO_OUT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "eco route: FAIL, \$$name is not set"
    exit 1
  }
}
set top_layer [expr {[info exists ::env(RRU_ECO_TOP_LAYER)] ? $::env(RRU_ECO_TOP_LAYER) : "M7"}]
set threads [expr {[info exists ::env(RRU_ECO_THREADS)] ? $::env(RRU_ECO_THREADS) : 4}]
set out $::env(RRU_ECO_OUT)

# SESSION
foreach lef $::env(RRU_LEFS) {
  read_lef $lef
}
read_def $::env(RRU_ECO_DEF)
set_thread_count $threads

# GLOBAL ROUTE
# Without -allow_congestion any overflow ends the session with an error.
set_routing_layers -signal M2-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25
global_route -guide_file $out.guide -congestion_report_file $out.congestion.rpt -verbose

# DETAILED ROUTE
detailed_route -output_drc $out.drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_layer \
  -droute_end_iter 64 -verbose 1
set violations [drt::detailed_route_num_drvs]
write_def $out.def

# The violations are sorted by their sources outside this session (scripts/eco_violations.py): the scratch DEF's
# blockages for the clock rule's spacing are reported against held wires too.
puts "eco route: $violations violations after detailed routing, layers M2 to $top_layer, $threads threads"
