source [file join $::env(RRU_TOP_SDC_DIR) rru_top.func.sdc]

# MODE
# The layout flow and the timing views leave scan_en free, so shift paths get hold repair and the views carry the
# enable's arcs.
unset_case_analysis [get_ports scan_en]

# SCAN ENABLE
# The enable changes only in scan shift, where it has 7.0 ns of the 10 ns cycle inside the block. An input delay of
# -6.0 ns gives it the same 7.0 ns at this 1 ns clock, so the flow buffers it for shift and not for a functional
# cycle that it never meets.
set_input_delay {*}$outside -max -6000 [get_ports scan_en]
