source [file join $::env(RRU_BANK_SDC_DIR) rru_bank.func.sdc]

# MODE
# The layout flow times both modes at once, so scan_en stays free and shift paths get hold repair too.
unset_case_analysis [get_ports scan_en]
