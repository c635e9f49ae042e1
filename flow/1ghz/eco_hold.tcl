# Hold paths that start at an input port have no launching flop to slow.
# The first cell after the port that has a slower twin takes it instead,
# which keeps footprint, pins and wiring.
set slowed 0
foreach path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 1000 -endpoint_path_count 1] {
  if {![get_property [get_property $path startpoint] is_port]} continue
  foreach point [lrange [get_property $path points] 1 end] {
    set iterm [sta::sta_to_db_pin [get_property $point pin]]
    if {$iterm eq "NULL" || ![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set slower [slower_master [$inst getMaster]]
    if {$slower eq "" || $slower eq "NULL"} continue
    puts "eco: [$inst getName] [[$inst getMaster] getName] -> [$slower getName], after port [get_full_name [get_property $path startpoint]]"
    $inst swapMaster $slower
    incr slowed
    break
  }
}
puts "eco: $slowed cells after input ports swapped to a slower flavour"
report_worst_slack -min
