source [file join [file dirname [info script]] geometry.tcl]

# PIPELINE REGIONS
# The top's registers are held where the pipeline puts them, so that each long wire takes one cycle of its own.
# The port queues and arbiters take the logic in front of them along, since a box that held their registers alone
# kept the crossbar's logic out and pushed the registers to its edges. The boxes guide global placement only, and
# release.tcl removes them before repair and legalisation.
# Each entry: pattern on the register's name, place, and where the channel comes from (g_channel, or the index of
# a packed per-channel bus with its width).
namespace eval rru_top {
  set units {
    {^g_channel\[(\d)\]\.u_req_port\.(s0_|req_ready|ret_)}  south    channel
    {^g_channel\[\d\]\.u_req_port\.}                       middle   {}
    {^u_req_xbar\.}                                        middle   {}
    {^u_ret_xbar\.s7_(data|valid)\[(\d+)\]}                centre   {s7_data 58 s7_valid 1}
    {^u_ret_xbar\.xreq_(data|valid)\[(\d+)\]}              north    {xreq_data 58 xreq_valid 1}
    {^g_channel\[(\d)\]\.u_refresh\.ref_}                  north    channel
    {^g_channel\[(\d)\]\.u_refresh\.}                      centre   channel
    {^u_mig_hub\.(in_|queue_|count|read_ptr|write_ptr)}   edge     {}
    {^u_mig_hub\.}                                         hub      {}
    {^u_cfg\.}                                             config   {}
  }
  # Share of each box that its cells fill. The crossbar's box holds its gates too, and at half full its local nets
  # took a third of the channel's tracks at the worst cut.
  set fill {south 0.35 north 0.35 centre 0.35 config 0.35 middle 0.35 hub 0.35 edge 0.35}
  set margin 1.0

  # REGISTERS BY REGION
  set members {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$inst getGroup] ne "NULL"} continue
    set name [string map {\\ {}} [$inst getName]]
    foreach {pattern place split} $units {
      if {![regexp $pattern $name -> first second]} continue
      set key $place
      if {$split eq "channel"} {
        append key _$first
      } elseif {$split ne ""} {
        regexp {\.(\w+)\[(\d+)\]} $name -> bus bit
        append key _[expr {$bit / [dict get $split $bus]}]
      }
      dict lappend members $key $inst
      dict set places $key $place
      break
    }
  }

  # LOGIC IN FRONT OF THE MIDDLE AND SOUTH REGISTERS
  # Back from their data pins through plain gates, up to registers, ports and partitions. In the south band this
  # keeps the port's ready logic beside req_valid, which otherwise went to the centre and back.
  set seen {}
  foreach key [dict keys $members] {
    if {$key ne "middle" && ![string match south_* $key]} continue
    set todo [dict get $members $key]
    set gates {}
    while {[llength $todo]} {
      set inst [lindex $todo end]
      set todo [lrange $todo 0 end-1]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach driver [[$iterm getNet] getITerms] {
          if {![$driver isOutputSignal]} continue
          set gate [$driver getInst]
          set master [$gate getMaster]
          if {[$master isSequential] || [$master isBlock] || [$gate getGroup] ne "NULL" || [dict exists $seen $gate]} continue
          dict set seen $gate 1
          lappend gates $gate
          lappend todo $gate
        }
      }
    }
    dict set members $key [concat [dict get $members $key] $gates]
    puts "Region $key: [llength $gates] gates in front of its registers"
  }

  # BOXES
  # x0 x1 y0 y1 in um: the area the place allows, from which a box of the needed width is taken about its centre.
  # The channel's north strip holds the return registers, the refresh schedulers and the migration hub's inner
  # stage; the rest holds the port queues and arbiters in the middle and the configuration at the west end. The
  # hub's outer stage stands in the north band by its pins, in a box as wide as the migration row. Moving any of it
  # into the strip overflowed the centre channel (3,400 tracks became 14,000 to 15,500).
  set strip_lo [expr {$centre_hi - 11.0}]
  proc span {place channel} {
    variable die_w; variable die_h; variable band; variable centre_lo; variable centre_hi; variable north_lo
    variable bank_h; variable margin; variable strip_lo; variable side
    set x [expr {$channel eq "" ? $die_w / 2 : ([eighth_x $channel] + [eighth_x [expr {$channel + 1}]]) / 2}]
    switch $place {
      south    { return [list $x 1.08 [expr {$band - 0.54}]] }
      north    { return [list $x [expr {$north_lo + $bank_h + 0.54}] [expr {$die_h - 1.08}]] }
      centre   { return [list $x $strip_lo [expr {$centre_hi - $margin}]] }
      middle   { return [list $x [expr {$centre_lo + $margin}] [expr {$strip_lo - $margin}]] }
      hub      { return [list $x $strip_lo [expr {$centre_hi - $margin}]] }
      edge     { return [list $x [expr {$north_lo + $bank_h + 0.54}] [expr {$die_h - 1.08}]] }
      config   { return [list [expr {$side + 12.0}] [expr {$centre_lo + $margin}] [expr {$strip_lo - $margin}]] }
    }
  }

  dict for {key insts} $members {
    set area 0.0
    foreach inst $insts {
      set master [$inst getMaster]
      set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
    set channel [expr {[regexp {_(\d)$} $key -> c] ? $c : ""}]
    lassign [span [dict get $places $key] $channel] x y0 y1
    set width [expr {max(4.0, $area / [dict get $fill [dict get $places $key]] / ($y1 - $y0))}]
    if {$key eq "edge"} {
      set width [expr {max($width, $migration_span)}]
    }
    set region [odb::dbRegion_create $block $key]
    $region setRegionType $::env(RRU_TOP_REGION_TYPE)
    odb::dbBox_create $region [expr {round(($x - $width / 2) * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round(($x + $width / 2) * $dbu)}] [expr {round($y1 * $dbu)}]
    set group [odb::dbGroup_create $region $key]
    foreach inst $insts {
      $group addInst $inst
    }
    puts [format "Region %-12s %4d cells %7.1f um2, x %6.1f to %6.1f, y %6.1f to %6.1f" $key [llength $insts] \
      $area [expr {$x - $width / 2}] [expr {$x + $width / 2}] $y0 $y1]
  }
}
