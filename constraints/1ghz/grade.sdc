# 1 GHz speed grade: core_clk's period and the port budgets in ps, with the
# same share of the cycle as at 900 MHz: 45% for lookups, history and scan
# inputs, 55% for training and configuration, 50% for predictions and the
# test outputs
set core_clk_period 1000
set rename_input_delay 450
set lsu_input_delay 550
set rename_output_delay 500
