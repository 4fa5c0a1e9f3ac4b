# HOLD MARGIN OF THE ECOS ON THE ROUTED TOP
# The hold ECO and the budget ECO leave every endpoint and boundary pin this far above sign-off's hold reading. This
# extraction read the hold slack of every endpoint under 60 ps at most 10.2 ps above sign-off's at FF on rru_top-09,
# 8.0 ps above on rru_top-10 (runs/hold-recovery.rst) and 13.0 ps above on rru_top-11, whose 10 ps margin left one
# scan input of the return crossbar 0.8 ps short at sign-off, so the margin is 15 ps.
set ::rru_eco_hold_margin 15.0
