# SPARE CELLS
# Tiles of 48 um holding at least 60 logic cells: the top's logic is sparser than the partition's, whose tiles are
# 20 um (doc/plan.rst, Spare cells).
array set ::spare_cells {pitch 48 least 60 scan_en scan_en}
source [file join [file dirname [info script]] .. .. scripts spare_cells.tcl]
