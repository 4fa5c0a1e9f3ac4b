source [file join $::env(RRU_TOP_SDC_DIR) rru_top.func.sdc]

# MODE
# The layout flow leaves scan_en free, so shift paths get hold repair and the enable its buffer tree.
unset_case_analysis [get_ports scan_en]

# SCAN ENABLE
# The enable changes only in scan shift, where it has 7.0 ns of the 10 ns cycle inside the block. A maximum delay
# of 7.4 ns, the functional 400 ps input delay included, gives it those 7.0 ns at this 1 ns clock, so the flow
# buffers it for shift and not for a functional cycle that it never meets. Hold keeps the functional input delay.
# Sign-off times the enable in its own mode and reads no such line.
set_max_delay 7400 -from [get_ports scan_en]
