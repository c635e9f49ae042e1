# Period and port budgets in ps. A speed grade's constraints set these
# before they source this file; release 1.0's values stand otherwise.
if {![info exists core_clk_period]} { set core_clk_period 1111 }
if {![info exists rename_input_delay]} { set rename_input_delay 500 }
if {![info exists lsu_input_delay]} { set lsu_input_delay 611 }
if {![info exists rename_output_delay]} { set rename_output_delay 556 }

create_clock -name core_clk -period $core_clk_period [get_ports core_clk]
set_clock_uncertainty -setup 33 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

source [file dirname [info script]]/mdp_electrical.sdc

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]

# rename, north edge
set_input_delay {*}$core_edge -max $rename_input_delay [get_ports {lkp* hist*}]
set_input_delay {*}$core_edge -min 0 [get_ports {lkp* hist*}]
set_output_delay {*}$core_edge -max $rename_output_delay [get_ports pred*]
set_output_delay {*}$core_edge -min 0 [get_ports pred*]

# load-store unit, south edge
set_input_delay {*}$core_edge -max $lsu_input_delay [get_ports trn*]
set_input_delay {*}$core_edge -min 0 [get_ports trn*]

# test controller, west edge
set_input_delay {*}$core_edge -max $rename_input_delay [get_ports scan_in*]
set_input_delay {*}$core_edge -min 0 [get_ports scan_in*]
set_output_delay {*}$core_edge -max $rename_output_delay [get_ports {scan_out* mbist_done mbist_fail*}]
set_output_delay {*}$core_edge -min 0 [get_ports {scan_out* mbist_done mbist_fail*}]

# core_rst_n is asynchronous at the pin and enters only through the two-flop
# synchronizer. Its input delay only anchors the path, without the tree's
# latency, and the path's delay is bounded while its hold is not checked.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_max_delay -ignore_clock_latency 500 -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
