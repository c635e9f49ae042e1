source [file dirname [info script]]/setup.tcl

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
set added [read_cells $eco/route/cells_added.txt]
set resized [read_cells $eco/route/cells_resized.txt]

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
    dict set resized [$buffer getName] [[$buffer getMaster] getName]
    incr leaves
  }
}
puts "eco1: $leaves clock leaf buffers of new flops moved to SLVT"
file mkdir $eco/finish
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
set worst [read_cells $eco/route/worst_path_before.txt]
dict for {name master} $worst {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
    error "eco1: $name of the start's worst path is gone or resized"
  }
}
puts "eco1: the worst setup path of the start keeps its [dict size $worst] cells"
