# CHECKS OF A SPLICED DEF
foreach lef $::env(RRU_LEFS) {
  read_lef $lef
}
read_def $::env(RRU_ECO_DEF)
set_thread_count $::env(RRU_ECO_THREADS)

set antennas [check_antennas -report_file $::env(RRU_ECO_OUT).antenna.rpt]
set faults [check_wiring]
set routed [[ord::get_db_block] designIsRouted 1]
drt::check_drc -output_file $::env(RRU_ECO_OUT).drc.rpt
set category [[ord::get_db_block] findMarkerCategory DRC]
set violations [expr {$category eq "NULL" ? -1 : [$category getMarkerCount]}]

puts "eco check: $antennas antenna violations, $faults wiring faults, $violations DRC violations, routed $routed"
if {$antennas || $faults || $violations != 0 || !$routed} {
  puts "eco check: FAIL"
  exit 1
}
