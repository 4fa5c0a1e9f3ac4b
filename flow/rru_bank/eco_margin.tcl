# MARGINS OF THE SETUP ECO ON THE ROUTED PARTITION
# The routed extraction read hold within 5.7 ps of sign-off's at FF on rru_bank-07 (runs/hold-recovery.rst), so the
# swaps keep 10 ps of hold. On rru_bank-10 the extraction read the migration tag input at -0.5 ps where sign-off read
# -2.0 ps, so every path under 10 ps is sped up.
set ::rru_eco_hold_margin 10.0
set ::rru_eco_setup_margin 10.0
# the most that one swap may take off a cell's hold slack
set ::rru_eco_swap_step 10.0
