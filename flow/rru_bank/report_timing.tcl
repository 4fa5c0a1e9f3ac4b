# TIMING OF A SAVED STAGE AT THE SLOW CORNER
foreach lib $::env(RRU_LIBS) {
  read_liberty $lib
}
read_db $::env(RRU_DB)
read_sdc $::env(RRU_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

puts "WNS and TNS at SS"
report_wns
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1
