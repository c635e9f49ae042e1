# Lawsonite MDP, the specification's limits for the block mdp.

kind = "block"
kit = "asap7"

# planned size: twice the estimate of 34,000 placed instances at six tagged
# tables, corrected from 45,000 after trial synthesis
cells = 68000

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

# outline frozen with the RTL: 56% utilization with the SRAMs, about 2:1,
# a die of 184.464 x 95.040 um
[[goal]]
figure = "die_area_um2"
max = 17532
