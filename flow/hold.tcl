source [file dirname [info script]]/setup.tcl

# hold in one sign-off mode, on the tree built by cts.tcl
set mode $::env(MODE)
read_db $build/cts/cts.odb
apply_settings
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints [constraint_file $mode]

unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
repair_timing -hold -hold_margin 2 -max_buffer_percent 40
set_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
connect_supplies
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_db $build/cts/cts.odb
check_supplies
set count 0
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match hold* [$inst getName]]} {
    incr count
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
  }
}
puts [format "cts %s: %d hold buffers in the design, %.1f um2" $mode $count $area]
puts "cts $mode: hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps, setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"
