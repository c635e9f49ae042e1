# nets between the block, the wrapper cells and the wrapper ports
proc trial_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      lappend nets $net
    }
  }
  return $nets
}

# Every terminal of a net must hold a point or a via of its routed wire on
# the terminal's own layer, and no wire may use a supply-only layer. Returns
# the total length (um), the via count and the layers used.
proc check_routes {nets signal_layers} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set length 0
  set vias 0
  set used {}
  set faults {}
  set decoder [odb::dbWireDecoder]
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      lappend faults "[$net getName] is not routed"
      continue
    }

    # points of the wire, each with its layer
    set points {}
    $decoder begin $wire
    set layer ""
    set previous {}
    while {[set opcode [$decoder next]] != 12} {
      switch $opcode {
        0 - 1 - 2 {
          set layer [[$decoder getLayer] getName]
          dict incr used $layer
          set previous {}
        }
        4 - 5 {
          set point [$decoder getPoint]
          lappend points [list $layer {*}[lrange $point 0 1]]
          if {[llength $previous]} {
            set length [expr {$length + abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
          }
          set previous $point
        }
        6 - 7 {
          set via [expr {$opcode == 7 ? [$decoder getTechVia] : [$decoder getVia]}]
          set bottom [[$via getBottomLayer] getName]
          set top [[$via getTopLayer] getName]
          incr vias
          if {[llength $previous]} {
            lappend points [list $bottom {*}$previous] [list $top {*}$previous]
          }
          set layer [expr {$layer eq $bottom ? $top : $bottom}]
        }
      }
    }

    # terminal shapes as {layer xmin ymin xmax ymax}
    set terminals {}
    foreach iterm [$net getITerms] {
      set shapes {}
      foreach geometry [$iterm getGeometries] {
        lassign $geometry tech_layer rect
        lappend shapes [list [$tech_layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
      lappend terminals "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $shapes
    }
    foreach bterm [$net getBTerms] {
      set shapes {}
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      lappend terminals "port [$bterm getName]" $shapes
    }
    foreach {name shapes} $terminals {
      set reached 0
      foreach shape $shapes {
        lassign $shape shape_layer xmin ymin xmax ymax
        foreach point $points {
          lassign $point point_layer x y
          if {$point_layer eq $shape_layer && $x >= $xmin && $x <= $xmax && $y >= $ymin && $y <= $ymax} {
            set reached 1
            break
          }
        }
        if {$reached} break
      }
      if {!$reached} {
        lappend faults "[$net getName] does not reach $name"
      }
    }
  }
  foreach layer [dict keys $used] {
    if {$layer ni $signal_layers} {
      lappend faults "a signal wire lies on $layer"
    }
  }
  if {[llength $faults]} {
    error "integration: [llength $faults] routing faults, [join [lrange $faults 0 4] {; }]"
  }
  return [list [expr {$length / double($units)}] $vias [lsort [dict keys $used]]]
}

# Each supply shape of the block's abstract must carry a via of its own net
# from the wrapper's grid above it, and none of the other net. Returns the
# shapes and the vias on them.
proc check_block_supply {macro} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  lassign [$macro getOrigin] origin_x origin_y
  if {[$macro getOrient] ne "R0"} {
    error "integration: the supply check expects the block in R0"
  }

  # via centres of each supply net, with the via's lower layer
  set vias {}
  foreach name {VDD VSS} {
    dict set vias $name {}
    foreach swire [[$block findNet $name] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia]} continue
        set via [$wire getTechVia]
        if {$via eq "NULL"} {
          set via [$wire getBlockVia]
        }
        dict lappend vias $name [list {*}[$wire getViaXY] [[$via getBottomLayer] getName]]
      }
    }
  }

  set faults {}
  set landed 0
  set landing_vias 0
  foreach name {VDD VSS} {
    set mterm [[$macro getMaster] findMTerm $name]
    if {$mterm eq "NULL"} {
      error "integration: the abstract has no $name pin"
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [[$box getTechLayer] getName]
        set xmin [expr {[$box xMin] + $origin_x}]
        set ymin [expr {[$box yMin] + $origin_y}]
        set xmax [expr {[$box xMax] + $origin_x}]
        set ymax [expr {[$box yMax] + $origin_y}]
        set count [dict create VDD 0 VSS 0]
        dict for {net points} $vias {
          foreach point $points {
            lassign $point x y via_layer
            if {$via_layer eq $layer && $x > $xmin && $x < $xmax && $y > $ymin && $y < $ymax} {
              dict incr count $net
            }
          }
        }
        set where "$name shape at ([expr {$xmin / double($units)}], [expr {$ymin / double($units)}]) um"
        set other [expr {$name eq "VDD" ? "VSS" : "VDD"}]
        if {[dict get $count $other]} {
          lappend faults "$where has a via of $other"
        } elseif {![dict get $count $name]} {
          lappend faults "$where has no via"
        } else {
          incr landed
          incr landing_vias [dict get $count $name]
        }
      }
    }
  }
  if {[llength $faults]} {
    error "integration: [llength $faults] block supply faults, [join [lrange $faults 0 4] {; }]"
  }
  return [list $landed $landing_vias]
}

proc check_violations {report} {
  if {![file exists $report]} {
    error "integration: the router wrote no report $report"
  }
  set handle [open $report]
  set violations [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
  if {$violations} {
    error "integration: $violations router violations, see $report"
  }
}
