source [file join [file dirname [info script]] geometry.tcl]

namespace eval rru_top {
  # BITS BY PORT
  set bits {}
  foreach term [$block getBTerms] {
    set name [$term getName]
    if {[regexp {^(.+)\[([0-9]+)\]$} $name -> base index]} {
      dict set bits $base $index $name
    } else {
      dict set bits $name 0 $name
    }
  }

  # bits lo to hi of one port
  proc slice {port lo hi} {
    variable bits
    set names {}
    for {set i $lo} {$i <= $hi} {incr i} {
      lappend names [dict get $bits $port $i]
    }
    return $names
  }

  # a row of pins centred at one place along an edge
  proc pin_row {names edge layer centre pitch} {
    variable die_w; variable die_h
    set start [expr {$centre - ([llength $names] - 1) * $pitch / 2.0}]
    set k 0
    foreach name $names {
      set at [expr {$start + $k * $pitch}]
      switch $edge {
        south { set location [list $at 0] }
        north { set location [list $at $die_h] }
        west  { set location [list 0 $at] }
      }
      place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
      incr k
    }
  }

  # channel c's part of a port packed by channel
  proc lane {port c} {
    variable bits
    set width [expr {[dict size [dict get $bits $port]] / 8}]
    slice $port [expr {$width * $c}] [expr {$width * $c + $width - 1}]
  }

  # CHANNEL PINS ON THE LONG EDGES
  set channel_pitch 0.192
  for {set c 0} {$c < 8} {incr c} {
    set centre [expr {([eighth_x $c] + [eighth_x [expr {$c + 1}]]) / 2}]
    set south {}
    foreach port {req_valid req_ready req_data ret_valid ret_tag} {
      set south [concat $south [lane $port $c]]
    }
    pin_row $south south M5 $centre $channel_pitch
    set north {}
    foreach port {xreq_valid xreq_data ref_valid ref_data} {
      set north [concat $north [lane $port $c]]
    }
    # Channels 3 and 4 give way to the migration row, with 1 um between the rows.
    set reach [expr {([llength $north] - 1) * $channel_pitch / 2 + 1.0}]
    if {$c < 4} {
      set centre [expr {min($centre, ($die_w - $migration_span) / 2 - $reach)}]
    } else {
      set centre [expr {max($centre, ($die_w + $migration_span) / 2 + $reach)}]
    }
    pin_row $north north M5 $centre $channel_pitch
  }

  # PASS-THROUGH
  # Sixteen groups of 32 bits, four over each column, on M7 where the bits run over the partitions.
  set pass_pitch 0.128
  for {set g 0} {$g < 16} {incr g} {
    set column [expr {$g / 4}]
    set x [expr {[column_x $column] + $bank_w * (($g % 4) + 0.5) / 4}]
    pin_row [slice pt_in [expr {32 * $g}] [expr {32 * $g + 31}]] north M7 $x $pass_pitch
    pin_row [slice pt_out [expr {32 * $g}] [expr {32 * $g + 31}]] south M7 $x $pass_pitch
  }

  # MIGRATION BUS
  # Between the north pins of channels 3 and 4.
  set migration {}
  foreach port {mig_out_valid mig_out_ready mig_out_cmd mig_out_data mig_in_valid mig_in_tag mig_in_data} {
    set last [expr {[dict size [dict get $bits $port]] - 1}]
    set migration [concat $migration [slice $port 0 $last]]
  }
  if {[llength $migration] != 302} {
    error "pins: [llength $migration] migration pins, the row is laid out for 302"
  }
  pin_row $migration north M5 [expr {$die_w / 2}] $migration_pitch

  # CLOCK, RESET AND SCAN
  # On the west edge at the centre channel, the clock in the middle.
  set west [concat [slice scan_in 0 15] [slice rst_n 0 0] [slice clk 0 0] [slice scan_en 0 0] [slice scan_out 0 15]]
  pin_row $west west M4 $centre_y $channel_pitch
}

# RESET BUFFERS
# Each band's reset buffer stays as the RTL has it, so that repair never joins the bands' reset logic again.
foreach name {u_reset_north.u_buffer u_reset_south.u_buffer} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "pins: no reset buffer $name"
  }
  $inst setDoNotTouch 1
}
