source [file dirname [info script]]/setup.tcl

read_db $build/cts/cts.odb
apply_settings
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints [constraint_file flow]

# global route
# M2 and M3 lose tracks to the cell pins and to the via stacks that the grid
# drops from M9, so they keep more room in reserve than the upper layers.
set_global_routing_layer_adjustment M2-M3 0.35
set_global_routing_layer_adjustment M4-M7 0.2
file mkdir $build/grt
pin_access
global_route -congestion_iterations 100 -congestion_report_file $build/grt/congestion.rpt -verbose

# repair on global-route parasitics
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
# On a 30 um net of 85 loads the extracted slew at FF was 333 ps against a
# global-route estimate of 265 ps, with about the same capacitance, since the
# routed wire's resistance is higher. Slew keeps 30% in reserve here.
repair_design -slew_margin 30 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/grt/congestion_repair_design.rpt

estimate_parasitics -global_routing
set delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
repair_timing -setup -repair_tns 100
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 2 -max_buffer_percent 10
set_dont_use $delay_cells
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/grt/congestion_repair_timing.rpt
connect_supplies
check_placement -verbose

estimate_parasitics -global_routing
write_guides $build/grt/route.guide
write_db $build/grt/grt.odb

check_supplies
report_worst_slack -max
report_tns -max
report_worst_slack -min
puts "grt: setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps, hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
