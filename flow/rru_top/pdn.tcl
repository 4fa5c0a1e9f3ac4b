source [file join [file dirname [info script]] geometry.tcl]

# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# M8 and M9 pairs repeat eight times a bump pitch, so two straps of each net lie under every pad. M9 has 0.4 ohm a
# square at sign-off: with one 2.0 um strap of each net under a pad, the partitions saw 2.22% of drop on VSS, and
# with these 1.35%. The gap is 2 nm short of half the pitch, since pdngen's check of the pitch rounds up.
set mesh_pitch [expr {$rru_top::bump_pitch / 8}]
set mesh_width 1.6
set mesh_gap [expr {$mesh_pitch / 2 - $mesh_width - 0.002}]
set core [[ord::get_db_block] getCoreArea]
set core_x [expr {[$core xMin] / double($rru_top::dbu)}]
set core_y [expr {[$core yMin] / double($rru_top::dbu)}]
set mesh_x [expr {fmod($rru_top::bump_x0 - $mesh_pitch / 4 - $core_x + 4 * $mesh_pitch, $mesh_pitch)}]
set mesh_y [expr {fmod($rru_top::bump_y0 - $mesh_pitch / 4 - $core_y + 4 * $mesh_pitch, $mesh_pitch)}]

define_pdn_grid -name top -voltage_domains CORE -starts_with POWER -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
# M5 pairs every 2.7 um and M6 pairs every 5.4 um feed the crossbar in the middle of the centre channel. At 10.8 um
# each, with M8 and M9 straps of 1.6 um, the drop there was 3.05% on VDD by the flow's own analysis; with these it was
# 1.58%.
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.5
# M7 pairs every 5.4 um: at 10.8 um the slow corner's drop from the bumps was 2.32% on VSS, over the budget.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing [expr {2.7 - 0.544}] -pitch 5.4 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing $mesh_gap -pitch $mesh_pitch -offset $mesh_y
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing $mesh_gap -pitch $mesh_pitch -offset $mesh_x
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# The kit's rules want these via pitches, which pdngen's default arrays break.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
# The top's M7 straps land on the partitions' M6 supply pins.
define_pdn_grid -name partitions -voltage_domains CORE -macro -default
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
