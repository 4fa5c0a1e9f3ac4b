source [file join [file dirname [info script]] geometry.tcl]

# CLOCK TRUNK AND TAPS
# The clock runs from the west pin along the middle line of the centre channel as an H-tree to a tap in front of each
# column, which drives both partitions' clock pins and a branch to the column's registers. The tree builder grows
# the leaves below the branch taps alone, and post_cts.tcl delays each tap to the partitions' own insertion.
namespace eval rru_top {
  # The trunk's buffers are SLVT: the partition pins need the fastest path, and the taps are delayed anyway.
  set trunk_cell BUFx16f_ASAP7_75t_SL
  set branch_cell BUFx16f_ASAP7_75t_R
  set tap_cell BUFx12f_ASAP7_75t_R
  set clock_net [[$block findBTerm clk] getNet]

  # pin name of an iterm, as the timer spells it
  proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }

  proc iterm_xy {iterm} {
    variable dbu
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }

  # column of an x, split at the middle of the plain channels
  proc column_of {x} {
    variable columns; variable bank_w; variable channel; variable side
    set column [expr {int(floor(($x - $side + $channel / 2.0) / ($bank_w + $channel)))}]
    return [expr {min(max($column, 0), $columns - 1)}]
  }

  proc region_of {y} {
    variable centre_lo; variable centre_hi
    if {$y < $centre_lo} {
      return south
    } elseif {$y > $centre_hi} {
      return north
    }
    return centre
  }

  proc middle {points} {
    set sx 0.0
    set sy 0.0
    foreach xy $points {
      set sx [expr {$sx + [lindex $xy 0]}]
      set sy [expr {$sy + [lindex $xy 1]}]
    }
    set count [llength $points]
    return [list [expr {$sx / $count}] [expr {$sy / $count}]]
  }

  # one buffer in front of the given pins, at a place, with names of our own
  proc tap {name cell pins x y} {
    return [insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] -buffer_name ${name}_ \
      -net_name ${name}_net -load_pins_on_diff_nets]
  }

  proc input_of {inst} {
    return "[get_full_name $inst]/A"
  }

  proc output_net {inst} {
    return [get_full_name [get_nets -of_objects [get_pins "[get_full_name $inst]/Y"]]]
  }

  # SINKS BY COLUMN AND REGION
  set bank_pins {}
  set bank_x {}
  set gate_pins {}
  set gate_xy {}
  set gated_nets {}
  set leaf_pins {}
  set leaf_xy {}
  foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    lassign [iterm_xy $iterm] x y
    set column [column_of $x]
    if {[[$inst getMaster] isBlock]} {
      dict lappend bank_pins $column [pin_name $iterm]
      dict set bank_x $column $x
    } elseif {[string match ICG* [[$inst getMaster] getName]]} {
      dict lappend gate_pins $column [pin_name $iterm]
      dict lappend gate_xy $column [list $x $y]
      lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
    } else {
      # The return crossbar's S7 registers take the partitions' lookup results and get taps of their own.
      set region [expr {[string match u_ret_xbar.s7* [$inst getName]] ? "return" : [region_of $y]}]
      set key ${region}_$column
      dict lappend leaf_pins $key [pin_name $iterm]
      dict lappend leaf_xy $key [list $x $y]
    }
  }

  # LEAF TAPS
  # Each tap stands at the middle of its sinks and is left to the tree builder.
  set leaf_nets {}
  set column_loads {}
  dict for {key pins} $leaf_pins {
    set inst [tap clk_leaf_$key $tap_cell $pins {*}[middle [dict get $leaf_xy $key]]]
    lappend leaf_nets [output_net $inst]
    dict lappend column_loads [lindex [split $key _] end] [input_of $inst]
  }

  # GATE BRANCHES
  # The clock gates hang on the column tap through a branch of their own, ahead of the leaves, since the tree builder
  # does not balance the gated trees against the free ones and each gate gets its own delay after the tree.
  set gate_loads {}
  set trunk_insts {}
  dict for {column pins} $gate_pins {
    set inst [tap clk_gates_$column $tap_cell $pins {*}[middle [dict get $gate_xy $column]]]
    dict lappend gate_loads $column [input_of $inst]
    lappend trunk_insts $inst
  }

  # COLUMN TAPS
  # Each stands on the channel's middle line in front of its column and drives the two partitions' pins, the gate
  # branch and one branch buffer beside it, which carries the long wires to the bands and keeps their load off the pins.
  set column_inputs {}
  foreach column [lsort -integer [dict keys $bank_pins]] {
    set pins [dict get $bank_pins $column]
    set x [dict get $bank_x $column]
    set branch [tap clk_branch_$column $branch_cell [dict get $column_loads $column] $x $centre_y]
    set loads [concat $pins [input_of $branch]]
    if {[dict exists $gate_loads $column]} {
      lappend loads {*}[dict get $gate_loads $column]
    }
    set inst [tap clk_column_$column $trunk_cell $loads $x $centre_y]
    lappend column_inputs [input_of $inst]
    lappend trunk_insts $branch $inst
  }

  # TRUNK
  # An H-tree along the channel's middle line: the middle node feeds a node between each pair of columns.
  set xs [lsort -real [dict values $bank_x]]
  set west [tap clk_trunk_west $trunk_cell [lrange $column_inputs 0 1] \
    [expr {([lindex $xs 0] + [lindex $xs 1]) / 2}] $centre_y]
  set east [tap clk_trunk_east $trunk_cell [lrange $column_inputs 2 3] \
    [expr {([lindex $xs 2] + [lindex $xs 3]) / 2}] $centre_y]
  set middle_node [tap clk_trunk_middle $trunk_cell [list [input_of $west] [input_of $east]] [expr {$die_w / 2}] $centre_y]
  lassign [[$block findBTerm clk] getFirstPinLocation] found port_x port_y
  set root [tap clk_trunk_root $trunk_cell [list [input_of $middle_node]] \
    [expr {$port_x / double($dbu) + 2.0}] [expr {$port_y / double($dbu)}]]
  lappend trunk_insts $west $east $middle_node $root

  # TRUNK WIRES
  # The trunk and the branches go on M6 and M7 at twice the width and spacing, which took 46 ps off the partition
  # pins at SS. The trunk's cells are kept as placed, since repair would size them by load alone.
  create_ndr -name clk_trunk -width *2 -spacing *2
  foreach inst $trunk_insts {
    set net [output_net $inst]
    assign_ndr -ndr clk_trunk -net $net
    set_net_routing -layers M6-M7 [get_nets $net]
  }
  set_dont_touch $trunk_insts

  # The tree builder grows trees below the leaf taps and the clock gates alone; the trunk stays as it is.
  set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets [concat $leaf_nets $gated_nets]]]
}
