# Lawsonite MDP, derivative with four tagged tables: the specification's
# limits for the block mdp_t4, which has release 1.1's function at 900 MHz.

kind = "block"
kit = "asap7"

# planned size: twice the estimate of 24,000 placed instances at four
# tagged tables and ten macros
cells = 48000

[limits]
# 3% of the supply at 1.25 times peak-workload power; drop is linear in current
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# capture: the clock mux passes core_clk, which the core's clock controller
# pulses at speed
[[timing.clock]]
name = "core_clk"
modes = ["func", "mbist", "capture"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "test_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# lookups and history, from rename
[[timing.port]]
name = ["lkp*", "hist*"]
modes = ["func", "mbist", "capture"]
input_ns = [0.0, 0.5]

# training and configuration, from the load-store unit
[[timing.port]]
name = ["trn*"]
modes = ["func", "mbist", "capture"]
input_ns = [0.0, 0.611]

# predictions, to rename
[[timing.port]]
name = ["pred*"]
modes = ["func", "mbist", "capture"]
output_ns = [0.0, 0.556]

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
