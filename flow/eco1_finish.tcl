source [file dirname [info script]]/setup.tcl

set eco $::env(ECO_DIR)
read_db $eco/route/routed.odb
apply_settings

# The clock leaf of a new flop drives one more sink, which took its slew at
# the new flop's clock pin to 60.3 ps at TT. The leaf's buffer moves to its
# SLVT twin, which keeps footprint and pins, so no wire changes.
set block [ord::get_db_block]
set handle [open $eco/route/cells_added.txt]
set resized {}
while {[gets $handle line] >= 0} {
  lassign [split $line " "] name master
  if {![string match SDFH* $master]} continue
  set driver [[[[$block findInst $name] findITerm CLK] getNet] getFirstOutput]
  set buffer [$driver getInst]
  if {[regexp {^(.*)_ASAP7_75t_(L|R)$} [[$buffer getMaster] getName] -> cell flavour]} {
    $buffer swapMaster [[ord::get_db] findMaster ${cell}_ASAP7_75t_SL]
    lappend resized "[$buffer getName] [[$buffer getMaster] getName]"
  }
}
close $handle
# the list of resized cells holds the timing repair's as well
set handle [open $eco/route/cells_resized.txt]
set repaired [split [string trim [read $handle]] "\n"]
close $handle
set resized [lsort -unique [concat [lsearch -all -inline -not -exact $repaired ""] $resized]]
file mkdir $eco/finish
set handle [open $eco/finish/cells_resized.txt w]
puts -nonewline $handle [join $resized "\n"]
close $handle
puts "eco1: [llength $resized] clock leaf buffers of new flops moved to SLVT"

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
set handle [open $eco/route/worst_path_before.txt]
set kept 0
while {[gets $handle line] >= 0} {
  # names hold backslashes, so the line is split, not read as a list
  lassign [split $line " "] name master
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
    error "eco1: $name of the start's worst path is gone or resized"
  }
  incr kept
}
close $handle
puts "eco1: the worst setup path of the start keeps its $kept cells"
