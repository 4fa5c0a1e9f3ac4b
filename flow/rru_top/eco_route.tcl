# ROUTING AFTER AN ECO
# The fillers come out, the changed and moved cells are legalised, every net on them loses its wires and is routed
# again, and the fillers go back.
proc filler_masters {} {
  global block
  set fillers {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} { dict set fillers [[$inst getMaster] getName] 1 }
  }
  return [dict keys $fillers]
}

# An ECO that needs the rows free takes the fillers out first and passes their masters.
proc reroute {resized {fillers {}}} {
  global block
  if {![llength $fillers]} {
    set fillers [filler_masters]
  }
  set changed {}
  foreach name $resized { dict set changed $name 1 }
  set places {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [$inst getLocation]
  }
  remove_fillers
  global_route -start_incremental
  detailed_placement
  set nets {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $changed $name] && [dict exists $places $name] && [$inst getLocation] eq [dict get $places $name]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental
  detailed_route -droute_end_iter 64 -verbose 0
  filler_placement $fillers
  check_placement
  puts "eco: [llength $resized] cells changed, [dict size $nets] nets routed again"
}

