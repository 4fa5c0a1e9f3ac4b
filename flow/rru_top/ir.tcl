# SESSION
foreach lib $::env(RRU_LIBS) {
  read_liberty $lib
}
read_db $::env(RRU_DB)
set ::clock_tree_built 1
read_sdc $::env(RRU_SDC)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] set_rc.tcl]
source [file join [file dirname [info script]] geometry.tcl]

# PARTITION POWER
# The partitions' timing views carry no power, so each gets the figure given, in mW.
foreach name $rru_top::banks {
  set_pdnsim_inst_power -inst $name -power [expr {$::env(RRU_BANK_MW) * 1e-3}]
}

# BUMPS AS SOURCES
# One source a pad, on the M9 straps of its net under the pad.
foreach net {VDD VSS} volts [list $::env(RRU_VDD) 0.0] {
  set file $::env(RRU_OUT).$net.vsrc
  set out [open $file w]
  for {set i 0} {$i < $rru_top::bump_columns} {incr i} {
    for {set j 0} {$j < $rru_top::bump_rows} {incr j} {
      if {(($i + $j) % 2 ? "VSS" : "VDD") ne $net} continue
      puts $out [format "%.3f, %.3f, %.1f, %.3f" [expr {$rru_top::bump_x0 + $i * $rru_top::bump_pitch}] \
        [expr {$rru_top::bump_y0 + $j * $rru_top::bump_pitch}] $rru_top::bump_pad $volts]
    }
  }
  close $out
  set_pdnsim_net_voltage -net $net -voltage $volts
  analyze_power_grid -net $net -vsrc $file -voltage_file $::env(RRU_OUT).$net.voltage.csv
}
report_power
