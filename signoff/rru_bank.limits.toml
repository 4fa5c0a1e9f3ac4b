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
macro_mw = { fakeram_256x64 = 2.5, fakeram7_64x256 = 4.0 }

# CLOCK BY MODE
[[timing.clock]]
name = ["*"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# OUTLINE AT RTL FREEZE
# The partition's outline at 53% utilization of its core: 104.004 x 121.77 um at the frozen RTL.
[[goal]]
figure = "die_area_um2"
max = 12720
