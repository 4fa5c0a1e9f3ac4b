source [file join [file dirname [info script]] geometry.tcl]

# PARTITIONS
# The north row stands upright and the south row is mirrored, so every pin edge faces the centre channel.
namespace eval rru_top {
  foreach name $banks {
    set index [expr {[lsearch -exact $banks $name] % $columns}]
    set x [column_x $index]
    if {[lsearch -exact $banks $name] < $columns} {
      place_macro -macro_name $name -location [list $x $north_lo] -orientation R0
    } else {
      place_macro -macro_name $name -location [list $x $band] -orientation MX
    }
  }
}

# CHANNELS BESIDE THE PARTITIONS
# The rows beside the partitions go, so no cell stands in the plain channels or the side strips. Repair would put
# repeaters there, since it can't put them over a partition, and each repeater drags its wire off M7 over the
# partition into the channel's few tracks. The bands and the centre channel hold all of the top's cells.
namespace eval rru_top {
  set removed 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    foreach {bottom top} [list $band [expr {$band + $bank_h}] $north_lo [expr {$north_lo + $bank_h}]] {
      if {[$box yMax] > round($bottom * $dbu) && [$box yMin] < round($top * $dbu)} {
        odb::dbRow_destroy $row
        incr removed
        break
      }
    }
  }
  puts "Rows beside the partitions removed: $removed"
}
