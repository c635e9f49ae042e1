proc read_constraints {file} {
  tee -variable messages -quiet [list read_sdc $file]
  set problems [regexp -all -inline -line {^.*(?:WARNING|ERROR) STA-.*$} $messages]
  if {[llength $problems]} {
    puts $messages
    error "constraints $file: [llength $problems] warnings, [lindex $problems 0]"
  }
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

proc scan_excluded {name} {
  foreach pattern $::scan_excluded {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# the mode's constraints, from the directory that the settings name
proc constraint_file {mode} {
  return [file join $::constraints_dir mdp_$mode.sdc]
}

# Pins by edge, or, where the settings name an abstract, its pin shapes,
# placed once and fixed so that the placement that follows keeps them.
proc place_edge_pins {} {
  if {$::pins_from_lef ne ""} {
    place_pins_from_lef $::pins_from_lef
    return
  }
  foreach {edge patterns} [list top $::north_pins bottom $::south_pins left $::west_pins] {
    set_io_pin_constraint -region $edge:* -pin_names [get_ports $patterns]
  }
  place_pins -hor_layers $::pin_layer_horizontal -ver_layers $::pin_layer_vertical -min_distance 2 -min_distance_in_tracks
}

# Every signal pin of the abstract, on the block's port of that name, with
# the abstract's layer and rectangle. A port without a pin there, or a pin
# without a port, stops the stage.
proc place_pins_from_lef {lef} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set placed 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "FIRM"} {
      incr placed
    }
  }
  if {$placed} return
  set handle [open $lef]
  set pins [dict create]
  set name ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^  PIN (\S+)$} $line -> name]} {
      set use ""
      set layer ""
    } elseif {$name ne "" && [regexp {^    USE (\w+) ;} $line -> use]} {
    } elseif {$name ne "" && [regexp {^      LAYER (\w+) ;} $line -> layer]} {
    } elseif {$name ne "" && [regexp {^        RECT ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+) ;} $line -> x1 y1 x2 y2]} {
      if {$use eq "SIGNAL" || $use eq "CLOCK"} {
        dict lappend pins $name [list $layer $x1 $y1 $x2 $y2]
      }
    } elseif {[regexp {^  END (\S+)$} $line -> ended] && $ended eq $name} {
      set name ""
    }
  }
  close $handle
  set faults {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set port [string map {\\ {}} [$bterm getName]]
    if {![dict exists $pins $port]} {
      lappend faults "port $port has no pin in $lef"
      continue
    }
    foreach shape [dict get $pins $port] {
      lassign $shape layer x1 y1 x2 y2
      set tech_layer [[ord::get_db_tech] findLayer $layer]
      if {$tech_layer eq "NULL"} {
        lappend faults "pin $port is on unknown layer $layer"
        continue
      }
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $tech_layer {*}[lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $units)}}]
      $bpin setPlacementStatus FIRM
    }
    dict unset pins $port
  }
  dict for {port shapes} $pins {
    lappend faults "pin $port of $lef has no port"
  }
  if {[llength $faults]} {
    error "pins: [llength $faults] faults, [lrange $faults 0 4]"
  }
  puts "floorplan: [llength [$block getBTerms]] ports take their pins from $lef"
}

# every macro placed and fixed, inside the core, on the grid, on tracks and apart
proc check_macros {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set grid [$tech getManufacturingGrid]
  set core [$block getCoreArea]
  set track_grid [$block findTrackGrid [$tech findLayer M4]]
  set track_y [lindex [$track_grid getGridY] 0]
  set track_pitch [expr {[lindex [$track_grid getGridY] 1] - $track_y}]
  set boxes {}
  set faults {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {![$inst isFixed]} {
      lappend faults "$name is not fixed"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "SIGNAL"} continue
      set pin [$iterm getBBox]
      if {([$pin yCenter] - $track_y) % $track_pitch} {
        lappend faults "$name pin [[$iterm getMTerm] getName] is off the M4 tracks"
        break
      }
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
          [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {![llength $boxes]} {
    lappend faults "no macro found"
  }
  if {[llength $faults]} {
    error "macros: [join $faults {; }]"
  }
}

# every supply pin on its net, and each net in one piece
proc check_supplies {} {
  set faults {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [$iterm getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $faults]} {
    error "supplies: [llength $faults] pins unconnected, [lrange $faults 0 4]"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net -dont_require_terminals
  }
}

proc connect_supplies {} {
  add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
  global_connect
}

# no unconstrained endpoint, unclocked register or loop; test_clk has no input
# delay outside shift, where it stops at the clock mux
proc check_timing_setup {} {
  tee -variable report -quiet {check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks}
  if {[string length [string trim $report]]} {
    puts $report
    error "timing setup: [lindex [split [string trim $report] \n] 0]"
  }
}
