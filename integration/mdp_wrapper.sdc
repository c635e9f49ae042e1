create_clock -name core_clk -period 1111 [get_ports core_clk]
set_clock_uncertainty -setup 33 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
set_propagated_clock [get_clocks core_clk]

# The core's tree is taken as balanced to the block's, so the core's own
# registers see the edge the block's mean insertion delay after its pin.
# The session sets block_insertion from the model's clock tree paths.
set core_edge $block_insertion

# rename, north edge
set_input_delay -clock core_clk -max [expr {$core_edge + 500}] [get_ports {lkp* hist*}]
set_input_delay -clock core_clk -min $core_edge [get_ports {lkp* hist*}]
set_output_delay -clock core_clk -max [expr {556 - $core_edge}] [get_ports pred*]
set_output_delay -clock core_clk -min [expr {-$core_edge}] [get_ports pred*]

# load-store unit, south edge
set_input_delay -clock core_clk -max [expr {$core_edge + 611}] [get_ports trn*]
set_input_delay -clock core_clk -min $core_edge [get_ports trn*]

# test controller, west edge
set_output_delay -clock core_clk -max [expr {556 - $core_edge}] [get_ports mbist*]
set_output_delay -clock core_clk -min [expr {-$core_edge}] [get_ports mbist*]

# core_rst_n is asynchronous at the block's pin, so only its delay is bounded
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_max_delay -ignore_clock_latency 500 -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 4 [all_outputs]
