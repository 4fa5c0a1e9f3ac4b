source [file join $::env(RRU_TOP_SDC_DIR) rru_top.func.sdc]

# MODE
# The layout flow and the timing views leave scan_en free, so shift paths get hold repair and the views carry the
# enable's arcs.
unset_case_analysis [get_ports scan_en]
