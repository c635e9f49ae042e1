source [file dirname [info script]]/setup.tcl

read_db $build/route/route.odb
apply_settings
set block [ord::get_db_block]
set db [ord::get_db]

# threshold swaps found by flow/eco.tcl on extracted parasitics
set handle [open $build/eco/swaps.txt]
set flops 0
set logic 0
while {[gets $handle line] >= 0} {
  lassign [split $line " "] name master_name
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "eco: $name or $master_name is not in the routed database"
  }
  if {[[$inst getMaster] isSequential]} {
    incr flops
  } else {
    incr logic
  }
  $inst swapMaster $master
}
close $handle
puts "eco: [expr {$flops + $logic}] threshold swaps, $flops flops to a slower flavour and $logic logic cells to SLVT"

write_db $build/eco/eco.odb
