# rru_top, 1.1 GHz grade: the 1.0 GHz limits with the functional clock at 0.909 ns. The port delays stay in
# picoseconds, because the neighbours' logic and the wires across the TSV field do not get faster with this clock;
# the uncertainty stays too, and scan shift stays at 100 MHz.
kind = "block"
kit = "asap7"
cells = 36000

[limits]
ir_drop_pct = 2.25

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"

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

# SOUTH EDGE, CHANNEL DECODERS AND HOST PHY
[[timing.port]]
name = ["req_valid*", "req_data*", "ret_valid*", "ret_tag*"]
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["req_ready*"]
modes = ["func"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["pt_out*"]
modes = ["func"]
output_ns = [0.0, 0.45]

# NORTH EDGE, TSV FIELD
[[timing.port]]
name = ["xreq_*"]
modes = ["func"]
output_ns = [0.0, 0.55]

[[timing.port]]
name = ["mig_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["ref_*"]
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["pt_in*"]
modes = ["func"]
input_ns = [0.0, 0.45]

# OTHER PORTS BY MODE
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# DRIVE AND LOAD
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# SUSTAINED WORKLOAD
[[goal]]
figure = "bench_lookups_per_cycle"
min = 8.0

[[goal]]
figure = "bench_latency_max_cycles"
max = 9

[[goal]]
figure = "latency_spread_cycles"
value = "bench_latency_max_cycles - bench_latency_min_cycles"
max = 0

[[goal]]
figure = "bench_port_bank_pairs"
min = 64

# OUTLINE
# The 1.1 GHz grade keeps the footprint of the 1.0 GHz design: 466.016 x 377.54 um.
[[goal]]
figure = "die_area_um2"
max = 176000
