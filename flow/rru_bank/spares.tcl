# SPARE CELLS
# Tiles of 20 um holding at least 60 logic cells (doc/plan.rst, Spare cells).
array set ::spare_cells {pitch 20 least 60 scan_en scan_en}
source [file join [file dirname [info script]] .. .. scripts spare_cells.tcl]
