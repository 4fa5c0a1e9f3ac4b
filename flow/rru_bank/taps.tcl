# ROWS WITHOUT TAPS
# A row piece that got no tap, as happens in narrow rows beside a macro, is removed so that no cell lands
# beyond the tap distance.
set block [ord::get_db_block]
set tapped {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} continue
  set box [$inst getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$box yMin] == [$row_box yMin] && [$box xMin] >= [$row_box xMin] && [$box xMax] <= [$row_box xMax]} {
      dict set tapped [$row getName] 1
    }
  }
}
set removed 0
foreach row [$block getRows] {
  if {![dict exists $tapped [$row getName]]} {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "taps: [dict size $tapped] rows hold taps, $removed rows without one removed"
