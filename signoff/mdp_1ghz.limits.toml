# Lawsonite MDP, 1 GHz speed grade: the specification's limits for the
# block mdp_1ghz, which has release 1.1's function, outline and pins.

kind = "block"
kit = "asap7"

# planned size: twice the estimate of 34,000 placed instances at six tagged
# tables, as for the 900 MHz grade
cells = 68000

[limits]
# 3% of the supply at 1.25 times peak-workload power; drop is linear in current
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# core_clk at 1 GHz in every mode that it clocks; uncertainty as for the
# 900 MHz grade
[[timing.clock]]
name = "core_clk"
modes = ["func", "mbist", "capture"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "test_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# the port budgets keep their share of the cycle: 45% for lookups and
# history, 55% for training and configuration, 50% for predictions

# lookups and history, from rename
[[timing.port]]
name = ["lkp*", "hist*"]
modes = ["func", "mbist", "capture"]
input_ns = [0.0, 0.45]

# training and configuration, from the load-store unit
[[timing.port]]
name = ["trn*"]
modes = ["func", "mbist", "capture"]
input_ns = [0.0, 0.55]

# predictions, to rename
[[timing.port]]
name = ["pred*"]
modes = ["func", "mbist", "capture"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# two lookups accepted every cycle
[[goal]]
figure = "bench_lookup_rate"
min = 2.0

# each prediction within six cycles of its lookup
[[goal]]
figure = "bench_lookup_latency"
max = 6

# the frozen outline of release 1.0: a die of 184.464 x 95.040 um
[[goal]]
figure = "die_area_um2"
max = 17532
