set views $::env(VIEWS_DIR)
set corner $::env(CORNER)
source [file dirname [info script]]/../flow/settings.tcl
source [file dirname [info script]]/../flow/checks.tcl
source [file dirname [info script]]/port_timing.tcl

# the model first, since the first library sets the units (ps), then the
# SRAM's, only for the mode's derate to find its cells
read_liberty $views/mdp_func_$corner.lib
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib

# a wrapper with the block's ports around the model
set ports {}
set declarations {}
set handle [open $views/mdp.v]
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([\w\[\]]+);} $line -> direction range name]} {
    lappend ports $name
    lappend declarations "  $direction $range$name;"
  } elseif {[regexp {^\s*(wire|\w+_ASAP7)} $line]} {
    break
  }
}
close $handle
set wrapper $views/compare/wrapper.v
file mkdir [file dirname $wrapper]
set handle [open $wrapper w]
puts $handle "module mdp_model_top ([join $ports {, }]);"
puts $handle [join $declarations \n]
set connections {}
foreach name $ports {
  lappend connections ".$name\($name\)"
}
puts $handle "  mdp u_mdp ([join $connections {, }]);"
puts $handle "endmodule"
close $handle
read_verilog $wrapper
link_design mdp_model_top

set ::clock_tree_built 1
read_sdc [file dirname [info script]]/../constraints/views/model_func.sdc
set model [port_timing core_clk]

# block figures: group, quantity, value
set block {}
set handle [open $views/port_timing_$corner.txt]
while {[gets $handle line] >= 0} {
  if {![regexp {^(\w+) (\w+) (-?[\d.]+)$} $line -> group quantity value]} {
    error "compare: unparsed line '$line' in port_timing_$corner.txt"
  }
  dict set block $group $quantity $value
}
close $handle

puts [format "%-6s %-5s %-20s %8s %8s %8s" corner ports quantity model block model-block]
foreach row $model {
  lassign $row group quantity value
  if {![dict exists $block $group $quantity]} {
    error "compare: the block has no $group $quantity at $corner"
  }
  set own [dict get $block $group $quantity]
  puts [format "%-6s %-5s %-20s %8.1f %8.1f %8.1f" $corner $group $quantity $value $own [expr {$value - $own}]]
}
