source [file dirname [info script]]/../../integration/setup.tcl
source [file dirname [info script]]/../../integration/checks.tcl

set bad $out/bad
file delete -force $bad
file mkdir $bad
set missed {}

proc expect_failure {name script pattern} {
  if {![catch {uplevel 1 $script} message]} {
    puts "MISSED $name: the check passed"
    lappend ::missed $name
  } elseif {![regexp $pattern $message]} {
    puts "MISSED $name: $message"
    lappend ::missed $name
  } else {
    puts "CAUGHT $name: [lindex [split $message \n] 0]"
  }
}

read_db $out/mdp_wrapper.odb
set block [ord::get_db_block]
set macro [$block findInst u_mdp]

# an abstract that is not there
expect_failure missing_view {
  read_checked read_lef $bad/mdp.lef
} {cannot read .*mdp.lef}

# pred1_hit renamed in the model
set handle [open $views/mdp_func_$corner.lib]
set model [read $handle]
close $handle
set handle [open $bad/mdp_func_$corner.lib w]
puts -nonewline $handle [string map {{pin("pred1_hit")} {pin("pred1_hits")}} $model]
close $handle
set views $bad
expect_failure renamed_pin_read {
  read_libraries
} {ORD-2002.*pred1_hit}
expect_failure renamed_pin_model {
  check_model
} {pin pred1_hit of the abstract is missing.*pin pred1_hits of mdp_func_\w+ is missing from the abstract}

# a router report with one violation, and none at all
set handle [open $bad/drc.rpt w]
puts $handle "violation type: Short\n  srcs: net:block_lkp0_valid net:VSS"
close $handle
expect_failure violation {
  check_violations $bad/drc.rpt
} {1 router violations}
expect_failure no_report {
  check_violations $bad/none.rpt
} {wrote no report}

# lkp0_valid between its buffer and the block left unrouted
odb::dbWire_destroy [[$block findNet block_lkp0_valid] getWire]
expect_failure unrouted {
  check_routes [trial_nets] {M1 M2 M3 M4 M5 M6 M7}
} {block_lkp0_valid is not routed}

# the vias over the block's first VSS shape removed, then every VSS via on M9
set vss [$block findNet VSS]
set box [lindex [[lindex [[[$macro getMaster] findMTerm VSS] getMPins] 0] getGeometry] 0]
lassign [$macro getOrigin] origin_x origin_y
foreach swire [$vss getSWires] {
  foreach wire [$swire getWires] {
    if {![$wire isVia]} continue
    set via [expr {[$wire getTechVia] ne "NULL" ? [$wire getTechVia] : [$wire getBlockVia]}]
    if {[[$via getBottomLayer] getName] ne "M9"} continue
    lassign [$wire getViaXY] x y
    if {$x > [$box xMin] + $origin_x && $x < [$box xMax] + $origin_x && $y > [$box yMin] + $origin_y && $y < [$box yMax] + $origin_y} {
      odb::dbSBox_destroy $wire
    }
  }
}
expect_failure supply_shape {
  check_block_supply $macro
} {VSS shape at .* has no via}
foreach swire [$vss getSWires] {
  foreach wire [$swire getWires] {
    if {![$wire isVia]} continue
    set via [expr {[$wire getTechVia] ne "NULL" ? [$wire getTechVia] : [$wire getBlockVia]}]
    if {[[$via getBottomLayer] getName] eq "M9"} {
      odb::dbSBox_destroy $wire
    }
  }
}
expect_failure open_supply {
  check_power_grid -net VSS -dont_require_terminals
} {PSM-0069}

if {[llength $missed]} {
  puts "integration-bad: [llength $missed] faults were not caught"
  exit 1
}
puts "integration-bad: every planted fault was caught"
