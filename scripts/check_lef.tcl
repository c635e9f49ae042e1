set faults 0

proc fault {text} {
  incr ::faults
  puts "FAIL $text"
}

proc verdict {} {
  if {$::faults} {
    puts "check_lef: $::faults [expr {$::faults == 1 ? "fault" : "faults"}] in $::env(LEF)"
    exit 1
  }
  puts "check_lef: $::env(LEF) matches $::env(FINAL_DB)"
}

foreach variable {LEF FINAL_DB SOURCES CELL_ANTENNA} {
  if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
    fault "[expr {[info exists ::env($variable)] ? $::env($variable) : $variable}] is missing"
  }
}
if {$faults} {
  verdict
}

# the abstract, statement by statement; a line that fits no statement fails
set macro ""
set size {}
set site ""
set lef_pins {}
set obstructions {}
set state top
set number 0
set handle [open $::env(LEF)]
while {[gets $handle line] >= 0} {
  incr number
  regsub {#.*$} $line {} line
  set words [regexp -all -inline {\S+} $line]
  if {![llength $words]} continue
  set known 1
  switch $state {
    top {
      if {[regexp {^(VERSION \S+|BUSBITCHARS "\[\]"|DIVIDERCHAR "/") ;$} [join $words]]} {
      } elseif {[llength $words] == 2 && [lindex $words 0] eq "MACRO" && $macro eq ""} {
        set macro [lindex $words 1]
        set state macro
      } elseif {[join $words] eq "END LIBRARY"} {
        set state done
      } else {
        set known 0
      }
    }
    macro {
      if {[regexp {^(CLASS BLOCK|ORIGIN 0 0|FOREIGN \S+ 0 0|SYMMETRY( [XY]| R90)+) ;$} [join $words]]} {
      } elseif {[regexp {^SIZE ([\d.]+) BY ([\d.]+) ;$} [join $words] -> width height]} {
        set size [list $width $height]
      } elseif {[regexp {^SITE (\S+) ;$} [join $words] -> site]} {
      } elseif {[llength $words] == 2 && [lindex $words 0] eq "PIN"} {
        set pin [lindex $words 1]
        if {[dict exists $lef_pins $pin]} {
          fault "pin $pin is given twice, at line $number"
        }
        dict set lef_pins $pin {direction "" use "" shapes {} antenna {}}
        set state pin
      } elseif {[join $words] eq "OBS"} {
        set layer ""
        set state obs
      } elseif {[join $words] eq "END $macro"} {
        set state top
      } else {
        set known 0
      }
    }
    pin {
      if {[regexp {^DIRECTION (INPUT|OUTPUT|INOUT) ;$} [join $words] -> direction]} {
        dict set lef_pins $pin direction $direction
      } elseif {[regexp {^USE (SIGNAL|CLOCK|POWER|GROUND) ;$} [join $words] -> use]} {
        dict set lef_pins $pin use $use
      } elseif {[regexp {^(ANTENNAGATEAREA|ANTENNADIFFAREA) (\d+\.\d+) ;$} [join $words] -> kind area]} {
        if {[dict exists $lef_pins $pin antenna $kind]} {
          fault "pin $pin gives $kind twice, again at line $number"
        }
        dict set lef_pins $pin antenna $kind $area
      } elseif {[join $words] eq "PORT"} {
        set layer ""
        set state port
      } elseif {[join $words] eq "END $pin"} {
        set state macro
      } else {
        set known 0
      }
    }
    port - obs {
      if {[regexp {^LAYER (\S+) ;$} [join $words] -> layer]} {
      } elseif {$layer ne "" && [regexp {^RECT (-?[\d.]+) (-?[\d.]+) (-?[\d.]+) (-?[\d.]+) ;$} [join $words] -> xl yl xh yh]} {
        if {$state eq "port"} {
          dict with lef_pins $pin {
            lappend shapes [list $layer $xl $yl $xh $yh]
          }
        } else {
          lappend obstructions [list $layer $xl $yl $xh $yh]
        }
      } elseif {[join $words] eq "END"} {
        set state [expr {$state eq "port" ? "pin" : "macro"}]
        set layer ""
      } else {
        set known 0
      }
    }
    default {
      set known 0
    }
  }
  if {!$known} {
    fault "line $number is not understood in state $state: [string trim $line]"
  }
}
close $handle
if {$state ne "done"} {
  fault "the abstract ends inside $state, without END LIBRARY"
} elseif {!$faults} {
  puts "PASS parse: all $number lines read"
}

read_db $::env(FINAL_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($units)}]
set die_height [expr {[$die dy] / double($units)}]

proc microns {value} {
  return [expr {$value / double($::units)}]
}

proc near {a b} {
  return [expr {abs($a - $b) < 0.0005}]
}

# the edge that a pin shape lies on
proc edge {xl yl xh yh} {
  if {[near $xl 0]} {
    return west
  } elseif {[near $xh $::die_width]} {
    return east
  } elseif {[near $yl 0]} {
    return south
  } elseif {[near $yh $::die_height]} {
    return north
  }
  return inside
}

# outline
if {$macro ne [$block getName]} {
  fault "macro '$macro' is not the block [$block getName]"
}
if {[llength $size] != 2 || ![near [lindex $size 0] $die_width] || ![near [lindex $size 1] $die_height]} {
  fault "SIZE '$size' is not the die, $die_width by $die_height um"
} else {
  puts "PASS size $die_width by $die_height um"
}
set row_site [[[lindex [$block getRows] 0] getSite] getName]
if {$site ne $row_site} {
  fault "SITE '$site' is not the rows' site $row_site"
} else {
  puts "PASS site $site"
}

# signal pins: name, direction, edge, layer and shape
set pin_faults $faults
set signal_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr signal_count
  if {![dict exists $lef_pins $name]} {
    fault "pin $name is missing"
    continue
  }
  set pin [dict get $lef_pins $name]
  if {[dict get $pin direction] ne [$bterm getIoType]} {
    fault "pin $name is [dict get $pin direction], not [$bterm getIoType]"
  }
  if {[dict get $pin use] ni {SIGNAL CLOCK}} {
    fault "pin $name has USE '[dict get $pin use]'"
  }
  set expected {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set xl [microns [expr {[$box xMin] - [$die xMin]}]]
      set yl [microns [expr {[$box yMin] - [$die yMin]}]]
      set xh [microns [expr {[$box xMax] - [$die xMin]}]]
      set yh [microns [expr {[$box yMax] - [$die yMin]}]]
      lappend expected [list [[$box getTechLayer] getName] [edge $xl $yl $xh $yh] $xl $yl $xh $yh]
    }
  }
  set shapes [dict get $pin shapes]
  if {[llength $shapes] != [llength $expected]} {
    fault "pin $name has [llength $shapes] shapes, the database [llength $expected]"
    continue
  }
  foreach shape [lsort $shapes] want [lsort $expected] {
    lassign $shape layer xl yl xh yh
    lassign $want want_layer want_edge want_xl want_yl want_xh want_yh
    set side [edge $xl $yl $xh $yh]
    if {$side ne $want_edge} {
      fault "pin $name is on the $side edge, the database has it on the $want_edge edge"
    } elseif {$layer ne $want_layer} {
      fault "pin $name is on $layer, the database has it on $want_layer"
    } elseif {![near $xl $want_xl] || ![near $yl $want_yl] || ![near $xh $want_xh] || ![near $yh $want_yh]} {
      fault "pin $name lies at ($xl $yl $xh $yh), the database at ($want_xl $want_yl $want_xh $want_yh)"
    }
  }
}
foreach name [dict keys $lef_pins] {
  if {$name ni {VDD VSS} && [$block findBTerm $name] eq "NULL"} {
    fault "pin $name is not a port of the block"
  }
}
if {$faults == $pin_faults} {
  puts "PASS pins: all $signal_count signal pins match the database in name, direction, edge, layer and shape"
}

# cell table
set cell_areas {}
set handle [open $::env(CELL_ANTENNA)]
set number 0
while {[gets $handle line] >= 0} {
  incr number
  if {[regexp {^(\S+)\t(\S+)\t([\d.]+)\t([\d.]+)$} $line -> cell pin gate_area diffusion_area]} {
    dict set cell_areas $cell/$pin [list $gate_area $diffusion_area]
  } elseif {$line ne "" && ![string match #* $line]} {
    fault "line $number of $::env(CELL_ANTENNA) is not understood: $line"
  }
}
close $handle

# a row for every signal pin of the masters in use
set table_faults $faults
set masters {}
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
set cell_count 0
dict for {name master} $masters {
  if {[$master isBlock]} continue
  set counted 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set counted 1
    if {![dict exists $cell_areas $name/[$mterm getName]]} {
      fault "pin [$mterm getName] of $name, which the block uses, is not in the cell table"
    }
  }
  incr cell_count $counted
}
if {$faults == $table_faults} {
  puts "PASS cell table: every signal pin of the $cell_count cell masters in the block is in $::env(CELL_ANTENNA)"
}

# antenna figures of each signal pin, from its net's cell pins
set antenna_faults $faults
set macro_pins 0
set largest {ANTENNAGATEAREA 0 ANTENNADIFFAREA 0}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || ![dict exists $lef_pins $name]} continue
  set expected {ANTENNAGATEAREA 0.0 ANTENNADIFFAREA 0.0}
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      set key [$master getName]/[[$iterm getMTerm] getName]
      if {[$master isBlock]} {
        incr macro_pins
      } elseif {[dict exists $cell_areas $key]} {
        lassign [dict get $cell_areas $key] gate_area diffusion_area
        dict set expected ANTENNAGATEAREA [expr {[dict get $expected ANTENNAGATEAREA] + $gate_area}]
        dict set expected ANTENNADIFFAREA [expr {[dict get $expected ANTENNADIFFAREA] + $diffusion_area}]
      } else {
        fault "pin $name reaches $key, which is not in the cell table"
      }
    }
  }
  dict for {kind area} $expected {
    if {![dict exists $lef_pins $name antenna $kind]} {
      fault "pin $name has no $kind"
    } elseif {abs([dict get $lef_pins $name antenna $kind] - $area) > 0.000001} {
      fault "pin $name has $kind [dict get $lef_pins $name antenna $kind] um2, the database's cells give [format %.6f $area] um2"
    }
    dict set largest $kind [expr {max([dict get $largest $kind], $area)}]
  }
}
if {$faults == $antenna_faults} {
  puts "PASS antenna: all $signal_count signal pins carry the gate and diffusion area of their nets' cell pins within 0.000001 um2 (largest [format %.6f [dict get $largest ANTENNAGATEAREA]] and [format %.6f [dict get $largest ANTENNADIFFAREA]] um2, $macro_pins macro pins not counted)"
}

# supply pins on the M9 straps of their own net, one under every source point
set handle [open $::env(SOURCES)]
set sources [read $handle]
close $handle
foreach {net use} {VDD POWER VSS GROUND} {
  set supply_faults $faults
  if {![dict exists $lef_pins $net]} {
    fault "supply pin $net is missing"
    continue
  }
  set pin [dict get $lef_pins $net]
  if {[dict get $pin use] ne $use || [dict get $pin direction] ne "INOUT"} {
    fault "supply pin $net is USE '[dict get $pin use]' DIRECTION '[dict get $pin direction]', not $use INOUT"
  }
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
        lappend straps [list [microns [$wire xMin]] [microns [$wire yMin]] [microns [$wire xMax]] [microns [$wire yMax]]]
      }
    }
  }
  foreach shape [dict get $pin shapes] {
    lassign $shape layer xl yl xh yh
    if {$layer ne "M9"} {
      fault "supply pin $net has a shape on $layer"
      continue
    }
    set on_strap 0
    foreach strap $straps {
      lassign $strap sxl syl sxh syh
      if {$xl >= $sxl - 0.0005 && $xh <= $sxh + 0.0005 && $yl >= $syl - 0.0005 && $yh <= $syh + 0.0005} {
        set on_strap 1
      }
    }
    if {!$on_strap} {
      fault "supply pin $net shape ($xl $yl $xh $yh) is on no M9 strap of $net"
    }
  }
  if {![regexp "sources\\.$net = (\\\[.*?\\\])\\n" $sources -> points]} {
    fault "no $net source points in $::env(SOURCES)"
    continue
  }
  set point_count 0
  foreach {-> layer x y} [regexp -all -inline {\["(\w+)", ([\d.]+), ([\d.]+)\]} $points] {
    incr point_count
    set covered 0
    foreach shape [dict get $pin shapes] {
      lassign $shape layer xl yl xh yh
      if {$x >= $xl && $x <= $xh && $y >= $yl && $y <= $yh} {
        set covered 1
      }
    }
    if {!$covered} {
      fault "$net source point ($x, $y) lies under no $net pin"
    }
  }
  if {!$point_count} {
    fault "no $net source points could be read from $::env(SOURCES)"
  }
  if {$faults == $supply_faults} {
    puts "PASS supply $net: USE $use, [llength [dict get $pin shapes]] M9 strap shapes covering all $point_count source points"
  }
}

# an obstruction over the whole block on every routing layer that it uses
set used {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        set via [expr {[$wire getTechVia] ne "NULL" ? [$wire getTechVia] : [$wire getBlockVia]}]
        dict set used [[$via getBottomLayer] getName] 1
        dict set used [[$via getTopLayer] getName] 1
      } else {
        dict set used [[$wire getTechLayer] getName] 1
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  for {set index 0} {$index < [$wire length]} {incr index} {
    # path, short and virtual wire openings name their layer; tech vias name both
    set opcode [expr {[$wire getOpcode $index] & 31}]
    if {$opcode in {0 1 13}} {
      dict set used [[odb::dbTechLayer_getTechLayer $tech [$wire getData $index]] getName] 1
    } elseif {$opcode == 8} {
      set via [odb::dbTechVia_getTechVia $tech [$wire getData $index]]
      dict set used [[$via getBottomLayer] getName] 1
      dict set used [[$via getTopLayer] getName] 1
    }
  }
}
set obstruction_faults $faults
set checked {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || ![dict exists $used [$layer getName]]} continue
  lappend checked [$layer getName]
  set covered 0
  foreach shape $obstructions {
    lassign $shape name xl yl xh yh
    if {$name eq [$layer getName] && $xl <= 0.0005 && $yl <= 0.0005 && $xh >= $die_width - 0.0005 && $yh >= $die_height - 0.0005} {
      set covered 1
    }
  }
  if {!$covered} {
    fault "no obstruction covers the block on [$layer getName], which it uses"
  }
}
if {$faults == $obstruction_faults} {
  puts "PASS obstructions over the block on [join $checked {, }]"
}

verdict
