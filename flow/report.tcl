source [file dirname [info script]]/setup.tcl

set database $::env(STAGE_DB)
set mode $::env(MODE)
read_db $database
apply_settings
estimate_parasitics -placement
# port budgets count from the tree's mean arrival once it is built
set ::clock_tree_built [expr {[info exists ::env(CLOCK_TREE)] && $::env(CLOCK_TREE)}]
read_constraints [constraint_file $mode]

set report [file rootname $database]_timing_$mode.txt
report_worst_slack -max > $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
puts "timing [file tail $database] $mode: [join [split [exec grep -E {^(worst slack|tns)} $report] \n] {, }]"
