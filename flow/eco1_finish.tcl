source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/eco1_touch.tcl

set eco $::env(ECO_DIR)
read_db $eco/route/routed.odb
apply_settings

set block [ord::get_db_block]
proc read_cells {path} {
  set cells [dict create]
  set handle [open $path]
  while {[gets $handle line] >= 0} {
    # names hold backslashes, so the line is split, not read as a list
    lassign [split $line " "] name master
    if {$name ne ""} {
      dict set cells $name $master
    }
  }
  close $handle
  return $cells
}
set added [read_cells $eco/patch/cells_added.txt]
set resized [read_cells $eco/patch/cells_resized.txt]

# threshold swaps from the timing of the routed ECO
set swaps [read_cells $eco/timing/swaps.txt]
dict for {name master} $swaps {
  [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
  if {![dict exists $added $name]} {
    dict set resized $name $master
  }
}
puts "eco1: [dict size $swaps] threshold swaps from the timing of the routed ECO"

# The clock leaf of a new flop drives one more sink, which took its slew at
# the new flop's clock pin to 60.3 ps at TT. The leaf's buffer moves to its
# SLVT twin, which keeps footprint and pins, so no wire changes.
set leaves 0
dict for {name master} $added {
  if {![string match SDFH* $master]} continue
  set buffer [[[[[$block findInst $name] findITerm CLK] getNet] getFirstOutput] getInst]
  if {[regexp {^(.*)_ASAP7_75t_(L|R)$} [[$buffer getMaster] getName] -> cell flavour]} {
    $buffer swapMaster [[ord::get_db] findMaster ${cell}_ASAP7_75t_SL]
    dict set resized [$buffer getName] "[[$buffer getMaster] getName] clock"
    incr leaves
  }
}
puts "eco1: $leaves clock leaf buffers of new flops moved to SLVT"
# slew repair on the routed database
# Routing again moves some wires of the start, and a net can then exceed
# the slew limit at SS where no threshold swap mends it. Such nets get
# buffers or a driver of the same footprint, and only the wires around the
# changes are routed again.
set ::clock_tree_built 1
read_constraints $flow_dir/../constraints/mdp_flow.sdc
foreach corner {slow fast} {
  read_spef -corner $corner $eco/timing/routed.spef
}
source $flow_dir/eco1_slew.tcl
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set_global_routing_layer_adjustment M2-M3 0.35
set_global_routing_layer_adjustment M4-M7 0.2
global_route -start_incremental

# slew
set nets [slew_nets]
puts "eco1: [llength [slew_violators]] pins on [llength $nets] nets over the slew limit"
if {[llength $nets]} {
  set free [dict create]
  foreach net $nets {
    dict set free [$net getName] 1
  }
  eco1_touch_only $free
  repair_design -slew_margin 10 -match_cell_footprint
  eco1_touch_all
}

# changed cells legalized around the locked start
set buffers {}
set changed {}
set status [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    lappend buffers $inst
    lappend changed $inst
    continue
  }
  set master [[$inst getMaster] getName]
  if {[dict get $masters $name] ne $master} {
    # a threshold twin keeps footprint and pins, so its wires stay
    if {[regsub {_ASAP7_75t_(L|R|SL)$} [dict get $masters $name] {}] ne [regsub {_ASAP7_75t_(L|R|SL)$} $master {}]} {
      lappend changed $inst
    }
    if {![dict exists $added $name]} {
      dict set resized $name $master
    }
  }
  if {[dict exists $added $name] && [lsearch -exact $changed $inst] >= 0} continue
  dict set status $name [$inst getPlacementStatus]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
if {[llength $changed]} {
  foreach inst $changed {
    dpl::set_padding_inst $inst 1 1
  }
  detailed_placement
  foreach inst $changed {
    dpl::set_padding_inst $inst 0 0
  }
  dict for {name placement} $status {
    [$block findInst $name] setPlacementStatus $placement
  }
  check_placement -verbose
  connect_supplies

  # The nets of every cell within 2 um of a changed one are routed again
  # for the router's pin access, as in the ECO's route, except nets of more
  # than 20 pins, whose far pins can lack access.
  set margin [expr {2 * [$block getDefUnits]}]
  set rerouted [dict create]
  foreach inst [$block getInsts] {
    if {[$inst isPhysicalOnly] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set near 0
    foreach other $changed {
      set area [$other getBBox]
      if {[$box xMax] >= [$area xMin] - $margin && [$box xMin] <= [$area xMax] + $margin
          && [$box yMax] >= [$area yMin] - $margin && [$box yMin] <= [$area yMax] + $margin} {
        set near 1
        break
      }
    }
    if {!$near} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      if {[lsearch -exact $changed $inst] >= 0 || [llength [$net getITerms]] <= 20} {
        dict set rerouted [$net getName] $net
      }
    }
  }
  dict for {name net} $rerouted {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  file mkdir $eco/finish
  # pinned like the ECO's route, since the router's result depends on it
  set_thread_count 12
  # The router can stop on an untouched pin whose access the new wires of
  # the ECO's route closed (DRT-1231). The small nets of the cells within
  # 1 um of it and the pin's own net are then taken up, and the route runs
  # again.
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $eco/finish/drc.rpt -verbose 1} message]} break
    set handle [open $eco/finish/finish.log]
    set pins [regexp -all -inline {Pin (\S+)/(\S+) does not have access point} [read $handle]]
    close $handle
    if {$attempt >= 3 || ![llength $pins]} {
      error "eco1: detailed route stopped: $message"
    }
    set inst [$block findInst [lindex $pins end-1]]
    set box [$inst getBBox]
    set margin [$block getDefUnits]
    set cleared [list [[$inst findITerm [lindex $pins end]] getNet]]
    foreach other [$block getInsts] {
      set area [$other getBBox]
      if {[$area xMax] < [$box xMin] - $margin || [$area xMin] > [$box xMax] + $margin} continue
      if {[$area yMax] < [$box yMin] - $margin || [$area yMin] > [$box yMax] + $margin} continue
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] <= 20} {
          lappend cleared $net
        }
      }
    }
    foreach net [lsort -unique $cleared] {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      dict set rerouted [$net getName] $net
    }
    puts "eco1: detailed route stopped on [lindex $pins end-1], wires of [llength [lsort -unique $cleared]] nets near it taken up"
  }
  set violations [expr {[file exists $eco/finish/drc.rpt] ? [llength [regexp -all -inline -line {^\s*violation type} [exec cat $eco/finish/drc.rpt]]] : 0}]
  if {$violations} {
    error "eco1: $violations router violations after the repair, see $eco/finish/drc.rpt"
  }
  set_thread_count $::env(THREADS)
  puts "eco1: repair changed [llength $changed] cells, [llength $buffers] of them new buffers, routed [dict size $rerouted] nets again, 0 router violations"
} else {
  global_route -end_incremental
}
file mkdir $eco/finish
set handle [open $eco/finish/cells_added.txt w]
foreach inst $buffers {
  puts $handle "[$inst getName] [[$inst getMaster] getName]"
}
close $handle

set handle [open $eco/finish/cells_resized.txt w]
foreach name [lsort [dict keys $resized]] {
  puts $handle "$name [dict get $resized $name]"
}
close $handle

# filler as in release 1.0
set fillers {}
foreach vt {L R SL} {
  foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${size}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
connect_supplies
check_placement -verbose

file mkdir $eco/finish
write_db $eco/finish/final.odb
write_def $eco/finish/final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $eco/finish/mdp.v

check_supplies

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco/finish/final.spef
puts "finish: [llength [[ord::get_db_block] getInsts]] instances, written to $eco/finish"

# the worst setup path of the start keeps its cells
set block [ord::get_db_block]
set worst [read_cells $eco/patch/worst_path_before.txt]
dict for {name master} $worst {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
    error "eco1: $name of the start's worst path is gone or resized"
  }
}
puts "eco1: the worst setup path of the start keeps its [dict size $worst] cells"
