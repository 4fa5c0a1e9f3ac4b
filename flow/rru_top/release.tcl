# PLACEMENT REGIONS OFF
# The regions have done their work in global placement. Repair and legalisation must be free to put buffers anywhere,
# and the later stages must not inherit fences.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}
puts "Regions released: [llength [$block getRegions]] left"

# SPARE CELLS
source [file join [file dirname [info script]] spares.tcl]
