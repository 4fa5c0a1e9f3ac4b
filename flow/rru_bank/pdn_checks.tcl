# EVERY SUPPLY PIN ON ITS NET
set block [ord::get_db_block]
set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open]} {
  error "pdn: [llength $open] supply pins are on no net, such as [lrange $open 0 4]"
}

# GRID IN ONE PIECE
foreach net {VDD VSS} {
  if {![check_power_grid -net $net -floorplanning]} {
    error "pdn: the grid of $net is not in one piece"
  }
}
