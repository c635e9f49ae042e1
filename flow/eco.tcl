source [file dirname [info script]]/setup.tcl

read_db $build/route/route.odb
apply_settings
set block [ord::get_db_block]
set db [ord::get_db]

# extracted parasitics, read into each corner as sign-off does
# Extraction in this session annotates only one corner, so the SPEF is
# written and read back for each.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
file mkdir $build/eco
write_spef $build/eco/route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/eco/route.spef
}

# A buffer ECO reroutes every net near its cells, so the last hold misses
# are mended by slowing their launching flops instead. A flop of another
# threshold flavour has the same footprint and pins, so the wiring stays.
proc hold_launchers {margin} {
  set launchers [dict create]
  foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
    set start [get_property $path startpoint]
    if {[get_property $start is_port]} continue
    set inst [[sta::sta_to_db_pin $start] getInst]
    dict set launchers [$inst getName] $inst
  }
  return $launchers
}

proc slower_master {master} {
  if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} [$master getName] -> cell flavour]} {
    return ""
  }
  set next [expr {$flavour eq "SL" ? "L" : "R"}]
  return [[ord::get_db] findMaster ${cell}_ASAP7_75t_$next]
}

set ::clock_tree_built 1
read_constraints [constraint_file flow]
report_worst_slack -max
report_worst_slack -min

# the libraries count time in ps
set hold_margin 3.0
set original [dict create]
foreach inst [$block getInsts] {
  dict set original [$inst getName] [[$inst getMaster] getName]
}

# setup: the logic cells of the slowest paths at SS go to SLVT, which keeps
# footprint and pins, before the hold swaps below slow their launchers
set setup_target $::eco_setup_target
set faster 0
foreach path [find_timing_paths -path_delay max -slack_max $setup_target -group_path_count 200 -endpoint_path_count 1 -corner slow] {
  foreach point [get_property $path points] {
    if {[get_property [get_property $point pin] is_port]} continue
    set iterm [sta::sta_to_db_pin [get_property $point pin]]
    if {$iterm eq "NULL" || ![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock] || [[$iterm getNet] getSigType] eq "CLOCK"} continue
    if {![regexp {^(.*)_ASAP7_75t_(L|R)$} [$master getName] -> cell flavour]} continue
    set fast [[ord::get_db] findMaster ${cell}_ASAP7_75t_SL]
    if {$fast eq "NULL"} continue
    $inst swapMaster $fast
    incr faster
  }
}
puts "eco: $faster cells on paths under $setup_target ps of setup swapped to SLVT"
report_worst_slack -max
set swapped 0
for {set round 1} {$round <= 4} {incr round} {
  set launchers [hold_launchers $hold_margin]
  puts "eco: round $round, [dict size $launchers] flops launch hold paths under $hold_margin ps"
  if {![dict size $launchers]} break
  set changed 0
  dict for {name inst} $launchers {
    set slower [slower_master [$inst getMaster]]
    if {$slower eq "" || $slower eq "NULL"} continue
    puts "eco: $name [[$inst getMaster] getName] -> [$slower getName]"
    $inst swapMaster $slower
    incr changed
  }
  incr swapped $changed
  if {!$changed} break
}
puts "eco: $swapped flops swapped to a slower flavour"

# a grade's own step for the hold misses that are left, named by ECO_HOLD
if {[info exists ::env(ECO_HOLD)] && $::env(ECO_HOLD) ne ""} {
  source $::env(ECO_HOLD)
}
report_worst_slack -max
report_worst_slack -min

# Extraction drops the router's patches from the database, so this session
# writes only the list of swaps, and flow/eco_apply.tcl applies it to the
# routed database in a session of its own.
set handle [open $build/eco/swaps.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $original $name] && [dict get $original $name] ne [[$inst getMaster] getName]} {
    puts $handle "$name [[$inst getMaster] getName]"
  }
}
close $handle
