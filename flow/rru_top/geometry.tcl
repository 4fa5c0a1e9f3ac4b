# Floorplan sizes, derived from the die and from the partition's outline. Hooks run inside procs, hence the namespace.
namespace eval rru_top {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set die_w [expr {[$die dx] / double($dbu)}]
  set die_h [expr {[$die dy] / double($dbu)}]

  # PARTITIONS
  # Every instance of a block master is a partition: u_bank0 to u_bank3 form the north row, u_bank4 to u_bank7 the south.
  set banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend banks [$inst getName]
    }
  }
  set banks [lsort -dictionary $banks]
  set bank_master [[$block findInst [lindex $banks 0]] getMaster]
  set bank_w [expr {[$bank_master getWidth] / double($dbu)}]
  set bank_h [expr {[$bank_master getHeight] / double($dbu)}]
  set columns [expr {[llength $banks] / 2}]

  # MARGINS
  set side 10.0
  set band 14.0
  set north_band 24.0
  set channel [expr {($die_w - 2 * $side - $columns * $bank_w) / ($columns - 1)}]
  set centre [expr {$die_h - $band - $north_band - 2 * $bank_h}]
  set centre_lo [expr {$band + $bank_h}]
  set centre_hi [expr {$centre_lo + $centre}]
  set centre_y [expr {($centre_lo + $centre_hi) / 2}]
  set north_lo [expr {$centre_hi}]

  # MIGRATION PINS
  # 302 pins at five M5 tracks, centred on the north edge. The hub's outer registers take a box as wide as the row.
  set migration_pitch 0.24
  set migration_span [expr {301 * $migration_pitch}]

  # BUMPS
  # Microbumps on a 55 um checkerboard, centred on the die; VDD where column and row add up to an even number.
  set bump_pitch 55.0
  set bump_pad 16.0
  set bump_columns [expr {int(($die_w - 2 * 20.0) / $bump_pitch) + 1}]
  set bump_rows [expr {int(($die_h - 2 * 20.0) / $bump_pitch) + 1}]
  set bump_x0 [expr {($die_w - ($bump_columns - 1) * $bump_pitch) / 2}]
  set bump_y0 [expr {($die_h - ($bump_rows - 1) * $bump_pitch) / 2}]

  # left edge of column c; the plain channel c lies right of it
  proc column_x {c} {
    variable side; variable bank_w; variable channel
    expr {$side + $c * ($bank_w + $channel)}
  }

  # west end of channel c's eighth of a long edge
  proc eighth_x {c} {
    variable die_w
    expr {$die_w * $c / 8.0}
  }
}
