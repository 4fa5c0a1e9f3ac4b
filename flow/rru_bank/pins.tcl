# PIN ORDER ALONG THE SOUTH EDGE, FROM THE CLOCK OUTWARDS
# The clock sits at the middle of the edge with reset and scan beside it, and the lookup slot and result
# on either side. The migration bus, two thirds of all pins, takes the west end.
set west_groups {
  lkq_*
  ret_*
  mig_*
}
set east_groups {
  {rst_n scan_en scan_in* scan_out*}
  lkr_*
  trk_freed*
  hold_key*
  bank_ready
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]

# Hooks are sourced inside a procedure, so the shared values live in a namespace.
namespace eval rru_pins {
  variable track_pitch 0.048
  variable track_offset 0.012
  variable group_gap 4
}
set edge_margin 2.0

proc rru_pins::ports_of {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_name $port]
    }
  }
  return [lsort -dictionary -unique $names]
}

proc rru_pins::track_x {track} {
  variable track_offset
  variable track_pitch
  expr {$track_offset + $track * $track_pitch}
}

# Slots are counted in tracks from the clock outwards, one list per side, nearest group first.
proc rru_pins::side_slots {groups room_tracks} {
  variable group_gap
  set count 0
  foreach group $groups { incr count [llength [ports_of $group]] }
  set gaps [expr {[llength $groups] * $group_gap}]
  set step [expr {max(2, ($room_tracks - $gaps) / $count)}]
  set slots {}
  set track $group_gap
  foreach group $groups {
    foreach name [ports_of $group] {
      lappend slots $name $track
      incr track $step
    }
    incr track [expr {$group_gap - $step}]
  }
  if {$track > $room_tracks} {
    error "pins: [llength $groups] groups need $track tracks on one side, only $room_tracks are free"
  }
  return $slots
}

set clock_track [expr {int(round(($die_width / 2 - $rru_pins::track_offset) / $rru_pins::track_pitch))}]
set room [expr {int(($die_width / 2 - $edge_margin) / $rru_pins::track_pitch)}]

set placed {}
place_pin -pin_name clk -layer M5 -location [list [rru_pins::track_x $clock_track] 0] -force_to_die_boundary
lappend placed clk

set west_slots [rru_pins::side_slots $west_groups $room]
foreach {name offset} $west_slots {
  place_pin -pin_name $name -layer M5 -location [list [rru_pins::track_x [expr {$clock_track - $offset}]] 0] \
    -force_to_die_boundary
  lappend placed $name
}
set east_slots [rru_pins::side_slots $east_groups $room]
foreach {name offset} $east_slots {
  place_pin -pin_name $name -layer M5 -location [list [rru_pins::track_x [expr {$clock_track + $offset}]] 0] \
    -force_to_die_boundary
  lappend placed $name
}

# EVERY PORT PLACED
set missing {}
foreach port [get_ports *] {
  if {[get_name $port] ni $placed} { lappend missing [get_name $port] }
}
if {[llength $missing]} {
  error "pins: no group holds [llength $missing] ports, such as [lrange $missing 0 4]"
}
puts "pins: [llength $placed] ports on the south edge on M5, clock at x [rru_pins::track_x $clock_track]"
