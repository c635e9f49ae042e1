source [file dirname [info script]]/setup.tcl

set eco $::env(ECO_DIR)
read_db $eco/route/routed.odb
apply_settings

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
