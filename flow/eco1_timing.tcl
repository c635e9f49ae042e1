source [file dirname [info script]]/setup.tcl

set eco $::env(ECO_DIR)
read_db $eco/route/routed.odb
apply_settings
set block [ord::get_db_block]

# extracted parasitics, read into each corner as sign-off does
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
file mkdir $eco/timing
write_spef $eco/timing/routed.spef
foreach corner {slow fast} {
  read_spef -corner $corner $eco/timing/routed.spef
}
set ::clock_tree_built 1
read_constraints $flow_dir/../constraints/mdp_flow.sdc
report_worst_slack -max
report_worst_slack -min
puts "timing: routed ECO before swaps, setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps, hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"

# Only threshold swaps are made here, since any other change would route
# the patch again. A flavour of the same cell keeps footprint and pins. The
# start's worst setup path keeps its cells.
set kept [dict create]
set handle [open $eco/patch/worst_path_before.txt]
while {[gets $handle line] >= 0} {
  dict set kept [lindex [split $line " "] 0] 1
}
close $handle
set original [dict create]
foreach inst [$block getInsts] {
  dict set original [$inst getName] [[$inst getMaster] getName]
}

proc flavour {inst vt} {
  if {![regexp {^(.*)_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> cell]} {
    return NULL
  }
  return [[ord::get_db] findMaster ${cell}_ASAP7_75t_$vt]
}

# slew: the driver of each net with a pin over the limit goes to SLVT
source $flow_dir/eco1_slew.tcl
set stronger [dict create]
foreach net [slew_nets] {
  set driver [[$net getFirstOutput] getInst]
  if {[dict exists $kept [$driver getName]] || [string match *_SL [[$driver getMaster] getName]]} continue
  set fast [flavour $driver SL]
  if {$fast ne "NULL"} {
    $driver swapMaster $fast
    dict set stronger [$driver getName] 1
  }
}
puts "timing: [dict size $stronger] drivers of nets over the slew limit swapped to SLVT, [llength [slew_violators]] pins still over"

# setup: logic cells of the paths under the target at SS go to SLVT, a
# little above the ECO's goal of 67.5 ps
set setup_target 72.0
set faster 0
for {set round 1} {$round <= 3} {incr round} {
  set changed 0
  foreach path [find_timing_paths -path_delay max -slack_max $setup_target -group_path_count 1000 -endpoint_path_count 1 -corner slow] {
    foreach point [get_property $path points] {
      if {[get_property [get_property $point pin] is_port]} continue
      set iterm [sta::sta_to_db_pin [get_property $point pin]]
      if {$iterm eq "NULL" || ![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential] || [$master isBlock] || [[$iterm getNet] getSigType] eq "CLOCK"} continue
      if {[dict exists $kept [$inst getName]] || [string match *_SL [$master getName]]} continue
      set fast [flavour $inst SL]
      if {$fast eq "NULL"} continue
      $inst swapMaster $fast
      incr changed
    }
  }
  puts "timing: setup round $round, $changed cells swapped to SLVT, setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"
  incr faster $changed
  if {!$changed} break
}
puts "timing: $faster cells on paths under $setup_target ps of setup swapped to SLVT"

# hold: the launching flops of paths under the margin go one flavour slower
set hold_margin 3.0
set slower 0
for {set round 1} {$round <= 4} {incr round} {
  set launchers [dict create]
  foreach path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 1000 -endpoint_path_count 1] {
    set start [get_property $path startpoint]
    if {[get_property $start is_port]} continue
    set inst [[sta::sta_to_db_pin $start] getInst]
    if {![dict exists $kept [$inst getName]] && ![dict exists $stronger [$inst getName]]} {
      dict set launchers [$inst getName] $inst
    }
  }
  puts "timing: round $round, [dict size $launchers] flops launch hold paths under $hold_margin ps"
  set changed 0
  dict for {name inst} $launchers {
    if {![regexp {_(L|SL)$} [[$inst getMaster] getName] -> vt]} continue
    set master [flavour $inst [expr {$vt eq "SL" ? "L" : "R"}]]
    if {$master eq "NULL"} continue
    $inst swapMaster $master
    incr changed
  }
  incr slower $changed
  if {!$changed} break
}
puts "timing: $slower flops swapped to a slower flavour"
report_worst_slack -max
report_worst_slack -min
puts "timing: [llength [slew_violators]] pins over the slew limit after swaps"
puts "timing: routed ECO after swaps, setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps, hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"

# Extraction drops the router's patches from the database, so the swaps go
# to a list that the finish applies to the routed database.
set handle [open $eco/timing/swaps.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict get $original $name] ne [[$inst getMaster] getName]} {
    puts $handle "$name [[$inst getMaster] getName]"
  }
}
close $handle
