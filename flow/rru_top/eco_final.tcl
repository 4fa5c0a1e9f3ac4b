# FINAL DATABASE OF THE ECO
# The routed DEF is read into a fresh database with the same LEFs, and the database, DEF and netlist are written.
foreach name {RRU_LEFS RRU_ECO_DEF RRU_OUT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "eco final: FAIL, \$$name is not set"
    exit 1
  }
}
foreach lef $::env(RRU_LEFS) { read_lef $lef }
read_def $::env(RRU_ECO_DEF)

# Spare gates and ties keep their dont_touch, as in the start's database.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_cell_g* $name] && ![string match *_flop_* $name]} { $inst setDoNotTouch 1 }
}
# The grid's global connections, as the floorplan made them, so that the DEF names the supplies as the start does.
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
write_db $::env(RRU_OUT).odb
write_def $::env(RRU_OUT).def
write_verilog $::env(RRU_OUT).v
puts "eco final: [llength [$block getInsts]] instances, [llength [$block getNets]] nets"
