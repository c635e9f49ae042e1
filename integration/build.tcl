source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/checks.tcl

# kit and abstract
read_checked read_lef $platform/lef/asap7_tech_1x_201209.lef
puts "integration: read asap7_tech_1x_201209.lef, [[[ord::get_db] getTech] getLayerCount] layers"
foreach file [list $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef $views/mdp.lef] {
  read_checked read_lef $file
  set lib [[ord::get_db] findLib [file rootname [file tail $file]]]
  puts "integration: read $file, [llength [$lib getMasters]] cells"
}
read_libraries
check_model

set db [ord::get_db]
set tech [$db getTech]
set units [$tech getDbUnitsPerMicron]
set master [$db findMaster mdp]
set block_width [expr {[$master getWidth] / double($units)}]
set block_height [expr {[$master getHeight] / double($units)}]

# abstract's pins by edge and layer
set edge_count [dict create]
set supply_layers {}
set signal_pins 0
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        dict lappend supply_layers $name [[$box getTechLayer] getName]
      }
    }
    continue
  }
  incr signal_pins
  set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
  if {[$box xMin] == 0} {
    set edge west
  } elseif {[$box xMax] == [$master getWidth]} {
    set edge east
  } elseif {[$box yMin] == 0} {
    set edge south
  } elseif {[$box yMax] == [$master getHeight]} {
    set edge north
  } else {
    error "integration: pin $name of the abstract touches no edge"
  }
  dict incr edge_count "$edge on [[$box getTechLayer] getName]"
}
set edges {}
dict for {key count} $edge_count {
  lappend edges "$count $key"
}
puts [format "integration: abstract mdp is %.3f x %.3f um, class %s, %d signal pins (%s)" \
  $block_width $block_height [$master getType] $signal_pins [join $edges {, }]]
foreach net {VDD VSS} {
  if {![dict exists $supply_layers $net]} {
    error "integration: the abstract has no $net pin"
  }
  set layers [lsort -unique [dict get $supply_layers $net]]
  if {$layers ne "M9"} {
    error "integration: $net pin of the abstract is on $layers, the integration notes give M9"
  }
  puts "integration: abstract $net pin has [llength [dict get $supply_layers $net]] shapes on $layers"
}

# wrapper netlist
read_checked read_verilog $::env(INTEGRATION_WRAPPER)
link_design mdp_wrapper
set block [ord::get_db_block]

# floorplan
# The margin is a whole number of sites, rows and track pitches, so the
# block's pins fall on the wrapper's tracks.
set margin 17.28
set die_width [expr {$block_width + 2 * $margin}]
set die_height [expr {$block_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 2.16 2.16 [expr {$die_width - 2.16}] [expr {$die_height - 2.16}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7

# block
set macro [$block findInst u_mdp]
place_macro -macro_name u_mdp -location [list $margin $margin] -orientation R0
$macro setPlacementStatus FIRM
lassign [$macro getOrigin] origin_x origin_y
set row [lindex [$block getRows] 0]
lassign [$row getOrigin] row_x row_y
if {($origin_x - $row_x) % [[$row getSite] getWidth] || ($origin_y - $row_y) % [[$row getSite] getHeight]} {
  error "integration: the block's origin is off the site grid"
}
cut_rows -halo_width_x 2.0 -halo_width_y 2.0
set block_right [expr {$origin_x + [$master getWidth]}]
set block_top [expr {$origin_y + [$master getHeight]}]

# every signal pin of the block on a wrapper track, and the trialled ones by edge
set off_track {}
set trial_pins {}
set edge_pins {}
foreach iterm [$macro getITerms] {
  if {[$iterm getSigType] in {POWER GROUND}} continue
  set box [$iterm getBBox]
  set layer [[lindex [lindex [$iterm getGeometries] 0] 0] getName]
  set tracks [$block findTrackGrid [$tech findLayer $layer]]
  if {[$box xMin] == $origin_x || [$box xMax] == $block_right} {
    set grid [$tracks getGridY]
    set position [$box yCenter]
  } else {
    set grid [$tracks getGridX]
    set position [$box xCenter]
  }
  if {($position - [lindex $grid 0]) % ([lindex $grid 1] - [lindex $grid 0])} {
    lappend off_track [[$iterm getMTerm] getName]
  }

  set net [$iterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$box xMin] == $origin_x} {
    set edge west
  } elseif {[$box yMax] == $block_top} {
    set edge north
  } elseif {[$box yMin] == $origin_y} {
    set edge south
  } else {
    error "integration: trialled pin [[$iterm getMTerm] getName] is not on the west, north or south edge"
  }
  dict set trial_pins [$net getName] [list $edge [$box xCenter] [$box yCenter]]
  dict lappend edge_pins $edge [[$iterm getMTerm] getName]
}
if {[llength $off_track]} {
  error "integration: [llength $off_track] block pins are off the wrapper's tracks, [lrange $off_track 0 4]"
}
puts [format "integration: block at (%.3f, %.3f) um in R0, every signal pin on a wrapper track, %d pins trialled" \
  [expr {$origin_x / double($units)}] [expr {$origin_y / double($units)}] [dict size $trial_pins]]
dict for {edge names} $edge_pins {
  puts "integration: trialled on the $edge edge: [join [lsort -dictionary $names] {, }]"
}

# a buffer 3 um outside the block beside each trialled pin, and its port on the die edge beyond
set gap [expr {3 * $units}]
set die_top [expr {[[$block getDieArea] yMax] / double($units)}]
dict for {net_name pin} $trial_pins {
  lassign $pin edge x y
  set net [$block findNet $net_name]
  set ports [$net getBTerms]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $macro} continue
    set cell_width [[$inst getMaster] getWidth]
    set cell_height [[$inst getMaster] getHeight]
    switch $edge {
      west  { $inst setLocation [expr {$origin_x - $gap - $cell_width}] [expr {$y - $cell_height / 2}] }
      north { $inst setLocation [expr {$x - $cell_width / 2}] [expr {$block_top + $gap}] }
      south { $inst setLocation [expr {$x - $cell_width / 2}] [expr {$origin_y - $gap - $cell_height}] }
    }
    $inst setPlacementStatus PLACED
    foreach other [$inst getITerms] {
      if {[$other getNet] ne "NULL" && [$other getNet] ne $net} {
        lappend ports {*}[[$other getNet] getBTerms]
      }
    }
  }
  if {[llength $ports] != 1} {
    error "integration: net $net_name leads to [llength $ports] wrapper ports"
  }
  set x [expr {$x / double($units)}]
  set y [expr {$y / double($units)}]
  switch $edge {
    west  { place_pin -pin_name [[lindex $ports 0] getName] -layer M4 -location [list 0 $y] -pin_size {0.084 0.024} -force_to_die_boundary }
    north { place_pin -pin_name [[lindex $ports 0] getName] -layer M5 -location [list $x $die_top] -pin_size {0.024 0.084} -force_to_die_boundary }
    south { place_pin -pin_name [[lindex $ports 0] getName] -layer M5 -location [list $x 0] -pin_size {0.024 0.084} -force_to_die_boundary }
  }
}
detailed_placement
check_placement -verbose

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# wrapper grid, from the rails to M9 straps around the block
define_pdn_grid -name wrapper -voltage_domains CORE
add_pdn_stripe -grid wrapper -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid wrapper -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid wrapper -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid wrapper -layer M8 -width 1.6 -spacing 0.4 -pitch 8.0 -offset 1.0
add_pdn_stripe -grid wrapper -layer M9 -width 1.6 -spacing 0.4 -pitch 8.0 -offset 1.0
add_pdn_connect -grid wrapper -layers {M1 M2}
add_pdn_connect -grid wrapper -layers {M2 M5}
add_pdn_connect -grid wrapper -layers {M5 M8}
add_pdn_connect -grid wrapper -layers {M8 M9} -cut_pitch 0.114

# The abstract obstructs M9 over the whole block, so its supply pins can only
# be reached from above. Straps on the kit's Pad layer, standing in for the
# package's bumps, join them to the wrapper's M9 straps.
add_pdn_stripe -grid wrapper -layer Pad -width 4.0 -spacing 2.0 -pitch 12.0 -offset 6.0
add_pdn_connect -grid wrapper -layers {M9 Pad}
define_pdn_grid -name block -macro -instances u_mdp -voltage_domains CORE
add_pdn_connect -grid block -layers {M9 Pad}
pdngen

# supply checks
lassign [check_block_supply $macro] landed landing_vias
foreach net {VDD VSS} {
  check_power_grid -net $net -dont_require_terminals
}
puts "integration: supply, $landed block supply shapes on M9 carry $landing_vias via arrays from the wrapper's Pad straps, each of its own net"
puts "integration: supply, check_power_grid finds VDD and VSS each in one piece"

# global and detailed route
global_route -verbose
file delete $out/drc.rpt
detailed_route -output_drc $out/drc.rpt -verbose 1

# route checks
check_violations $out/drc.rpt
set nets [trial_nets]
lassign [check_routes $nets {M1 M2 M3 M4 M5 M6 M7}] length vias layers
puts "integration: routed [llength $nets] nets on [join $layers {, }], [format %.1f $length] um of wire, $vias vias, 0 router violations"

# parasitics for the timing sessions
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/mdp_wrapper.spef
write_db $out/mdp_wrapper.odb
