# SESSION
foreach lib $::env(RRU_LIBS) {
  read_liberty $lib
}
read_db $::env(RRU_DB)
read_sdc $::env(RRU_SDC)
source [file join [file dirname [info script]] set_rc.tcl]

# GLOBAL ROUTE
# M8 and M9 carry only power. This exploratory route only maps the congestion of a placement, so it goes on past
# overflow; the layout's own global route stops on it.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -guide_file $::env(RRU_OUT).guide -congestion_report_file $::env(RRU_OUT).congestion.rpt \
  -allow_congestion -verbose

# TIMING ON GLOBAL WIRES
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 \
  > $::env(RRU_OUT).paths.rpt
source [file join [file dirname [info script]] ends.tcl]
report_wns -digits 1
report_tns -digits 1

write_db $::env(RRU_OUT).odb
write_def $::env(RRU_OUT).def
