# PICTURE OF A LAYOUT
set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef [glob $platform/asap7_tech_1x_*.lef]
foreach lef [glob $platform/asap7sc7p5t_28_*_1x_*.lef] { read_lef $lef }
read_lef $platform/fakeram_256x64.lef
read_lef $platform/fakeram7_64x256.lef
read_def $::env(RRU_DEF)

set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $value }]
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -area $area -width 900 $::env(RRU_PNG)
exit
