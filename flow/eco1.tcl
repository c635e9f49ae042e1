source [file dirname [info script]]/setup.tcl

set eco $::env(ECO_DIR)
read_db $eco/patch/patched.odb
apply_settings
set block [ord::get_db_block]

# The patch stage left the touched nets without wires and with new guides,
# so the router routes them and keeps every other wire.
file mkdir $eco/route
detailed_route -output_drc $eco/route/drc.rpt -output_maze $eco/route/maze.log -drc_report_iter_step 5 -verbose 1
write_db $eco/route/routed.odb

set violations [expr {[file exists $eco/route/drc.rpt] ? [llength [regexp -all -inline -line {^\s*violation type} [exec cat $eco/route/drc.rpt]]] : 0}]
puts "eco1: $violations router violations"
if {$violations} {
  error "eco1: $violations violations left, see $eco/route/drc.rpt"
}
