# HOLD MARGIN OF THE ECOS ON THE ROUTED TOP
# The hold ECO and the budget ECO leave every endpoint and boundary pin this far above sign-off's hold reading. This
# extraction read the hold slack of every endpoint under 60 ps at most 10.2 ps above sign-off's at FF on rru_top-09,
# 8.0 ps above on rru_top-10 (runs/hold-recovery.rst) and 13.0 ps above on rru_top-11, whose 10 ps margin left one
# scan input of the return crossbar 0.8 ps short at sign-off, so the margin is 15 ps.
set ::rru_eco_hold_margin 15.0

# MARGINS OF THE SETUP ECO
# On the third layout with the mask in the RTL, rst_n to the ports' req_ready met by 5.6 ps in this extraction and
# missed by 3.7 ps at sign-off. Two hold buffers on the trunk of rst_n held every sink back by 80 ps, and with them
# left alone the path still missed by 1.2 ps, so trunk buffers are swapped too. The setup margin is twice the largest
# gap seen between this extraction and sign-off's on that path (12.5 ps), and the step the most a swap took off a
# cell's hold slack.
set ::rru_eco_setup_margin 25.0
set ::rru_eco_swap_step 15.0
