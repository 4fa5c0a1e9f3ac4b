# rru_bank, 1.1 GHz grade: the 1.0 GHz limits with the functional clock at 0.909 ns and the SRAM power at 1.1 GHz.
kind = "block"
kit = "asap7"
cells = 44000

[limits]
ir_drop_pct = 0.75

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
corner = "SS"
# The 1.0 GHz limits take 2.5 and 4 mW per SRAM at full rate; at 1.1 GHz the same full rate takes 1.1 times that.
macro_mw = { fakeram_256x64 = 2.75, fakeram7_64x256 = 4.4 }

# CLOCK BY MODE
[[timing.clock]]
name = ["*"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# OUTLINE
# The 1.1 GHz grade keeps the partition's outline of the 1.0 GHz design: 104.004 x 121.77 um.
[[goal]]
figure = "die_area_um2"
max = 12720
