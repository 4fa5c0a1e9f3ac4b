# MACROS BY MASTER
# The two table memories stand on the east edge with their pins facing west into the lookup logic. The copy
# buffer takes the north-west corner, mirrored so that its pins face east.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]

set site_width 0.054
set row_height 0.27

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc snap {value grid origin} {
  expr {$origin + floor(($value - $origin) / $grid + 1e-6) * $grid}
}

proc width_of {inst} {
  expr {double([[$inst getMaster] getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc height_of {inst} {
  expr {double([[$inst getMaster] getHeight]) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

set tables [instances_of fakeram_256x64]
set copies [instances_of fakeram7_64x256]
if {[llength $tables] != 2 || [llength $copies] != 1} {
  error "macros: expected 2 fakeram_256x64 and 1 fakeram7_64x256, found [llength $tables] and [llength $copies]"
}

# Table memories, stacked from this height above the pin edge. The space below them is for the
# pin-side registers of the lookup path and the hold buffers in front of the memory pins.
set table_base 12.0
set table_gap 2.16
set y [snap [expr {$core_ly + $table_base}] $row_height $core_ly]
foreach inst $tables {
  set x [snap [expr {$core_ux - [width_of $inst]}] $site_width $core_lx]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
  set y [snap [expr {$y + [height_of $inst] + $table_gap + $row_height - 1e-6}] $row_height $core_ly]
}

set copy [lindex $copies 0]
set y [snap [expr {$core_uy - [height_of $copy]}] $row_height $core_ly]
place_macro -macro_name [$copy getName] -location [list $core_lx $y] -orientation MY

# LEGAL PLACES
set memories [concat $tables $copies]
foreach inst $memories {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax]
      || [$box yMax] > [$core yMax]} {
    error "macros: [$inst getName] lies outside the core"
  }
  foreach other $memories {
    set near [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax]
        && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
      error "macros: [$inst getName] overlaps [$other getName]"
    }
  }
}
foreach inst $memories {
  set box [$inst getBBox]
  puts [format "macros: %s %s at %.3f %.3f to %.3f %.3f" [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
