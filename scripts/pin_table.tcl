set root [file dirname [file dirname [file normalize [info script]]]]
set output [expr {[info exists ::env(PINS)] ? $::env(PINS) : "$root/doc/pins.rst"}]

proc fail {text} {
  puts "FAIL $text"
  puts "pin_table: no pin table written"
  exit 1
}

# source: the abstract, or the final database inside openroad
set lef [expr {[info exists ::env(LEF)] ? $::env(LEF) : ""}]
set database [expr {[info exists ::env(FINAL_DB)] ? $::env(FINAL_DB) : ""}]
if {($lef eq "") == ($database eq "")} {
  fail "give either LEF or FINAL_DB"
}
set source [expr {$lef ne "" ? $lef : $database}]
if {![file readable $source]} {
  fail "$source is missing"
}

# pins as {name direction use shapes}, each shape {layer xl yl xh yh} in um
# from the die's lower-left corner
set pins {}
set width ""
set height ""

if {$lef ne ""} {
  # statement by statement; a line that fits no statement fails
  set macro ""
  set origin {0 0}
  set state top
  set number 0
  set handle [open $lef]
  while {[gets $handle line] >= 0} {
    incr number
    regsub {#.*$} $line {} line
    set statement [join [regexp -all -inline {\S+} $line]]
    if {$statement eq ""} continue
    set known 1
    switch $state {
      top {
        if {[regexp {^(VERSION \S+|BUSBITCHARS "\[\]"|DIVIDERCHAR "/") ;$} $statement]} {
        } elseif {[regexp {^MACRO (\S+)$} $statement -> name] && $macro eq ""} {
          set macro $name
          set state macro
        } elseif {$statement eq "END LIBRARY"} {
          set state done
        } else {
          set known 0
        }
      }
      macro {
        if {[regexp {^(CLASS BLOCK|FOREIGN \S+ 0 0|SYMMETRY( [XY]| R90)+|SITE \S+) ;$} $statement]} {
        } elseif {[regexp {^ORIGIN (-?[\d.]+) (-?[\d.]+) ;$} $statement -> x y]} {
          set origin [list $x $y]
        } elseif {[regexp {^SIZE ([\d.]+) BY ([\d.]+) ;$} $statement -> width height]} {
        } elseif {[regexp {^PIN (\S+)$} $statement -> pin]} {
          if {[dict exists $pins $pin]} {
            close $handle
            fail "$lef line $number gives pin $pin a second time"
          }
          dict set pins $pin {direction "" use SIGNAL shapes {}}
          set state pin
        } elseif {$statement eq "OBS"} {
          set state obs
        } elseif {$statement eq "END $macro"} {
          set state top
        } else {
          set known 0
        }
      }
      pin {
        if {[regexp {^DIRECTION (INPUT|OUTPUT|INOUT) ;$} $statement -> direction]} {
          dict set pins $pin direction $direction
        } elseif {[regexp {^USE (SIGNAL|CLOCK|POWER|GROUND) ;$} $statement -> use]} {
          dict set pins $pin use $use
        } elseif {[regexp {^ANTENNA(GATE|DIFF)AREA \d+\.\d+ ;$} $statement]} {
        } elseif {$statement eq "PORT"} {
          set layer ""
          set state port
        } elseif {$statement eq "END $pin"} {
          set state macro
        } else {
          set known 0
        }
      }
      port {
        if {[regexp {^LAYER (\S+) ;$} $statement -> layer]} {
        } elseif {$layer ne "" && [regexp {^RECT (-?[\d.]+) (-?[\d.]+) (-?[\d.]+) (-?[\d.]+) ;$} $statement -> xl yl xh yh]} {
          lassign $origin x y
          dict with pins $pin {
            lappend shapes [list $layer [expr {$xl + $x}] [expr {$yl + $y}] [expr {$xh + $x}] [expr {$yh + $y}]]
          }
        } elseif {$statement eq "END"} {
          set state pin
        } else {
          set known 0
        }
      }
      obs {
        if {[regexp {^(LAYER \S+ ;|RECT( -?[\d.]+){4} ;)$} $statement]} {
        } elseif {$statement eq "END"} {
          set state macro
        } else {
          set known 0
        }
      }
      default {
        set known 0
      }
    }
    if {!$known} {
      close $handle
      fail "$lef line $number is not understood in state $state: [string trim $line]"
    }
  }
  close $handle
  if {$state ne "done"} {
    fail "$lef ends in state $state, without END LIBRARY"
  }
  if {$width eq ""} {
    fail "$lef gives no SIZE"
  }
} else {
  if {[info commands read_db] eq ""} {
    fail "FINAL_DB needs openroad, which provides read_db"
  }
  read_db $database
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set width [expr {[$die dx] / double($units)}]
  set height [expr {[$die dy] / double($units)}]
  foreach bterm [$block getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] \
          [expr {([$box xMin] - [$die xMin]) / double($units)}] [expr {([$box yMin] - [$die yMin]) / double($units)}] \
          [expr {([$box xMax] - [$die xMin]) / double($units)}] [expr {([$box yMax] - [$die yMin]) / double($units)}]]
      }
    }
    set use [expr {[$bterm getSigType] in {POWER GROUND CLOCK} ? [$bterm getSigType] : "SIGNAL"}]
    dict set pins [string map {\\ {}} [$bterm getName]] [list direction [$bterm getIoType] use $use shapes $shapes]
  }
  # the database's supply nets carry no pin shapes until the abstract cuts them
  foreach net {VDD VSS} {
    if {[dict exists $pins $net] && ![llength [dict get $pins $net shapes]]} {
      dict unset pins $net
    }
  }
}

# each signal pin on exactly one edge
proc near {a b} {
  return [expr {abs($a - $b) < 0.0005}]
}

set buses {}
set supplies {}
dict for {name pin} $pins {
  set shapes [dict get $pin shapes]
  if {![llength $shapes]} {
    fail "pin $name has no shape"
  }
  if {[dict get $pin direction] eq ""} {
    fail "pin $name has no direction"
  }
  if {[dict get $pin use] in {POWER GROUND}} {
    dict set supplies $name $pin
    continue
  }
  set places {}
  foreach shape $shapes {
    lassign $shape layer xl yl xh yh
    if {[near $xl 0]} {
      lappend places [list west $layer [expr {($yl + $yh) / 2}]]
    } elseif {[near $xh $width]} {
      lappend places [list east $layer [expr {($yl + $yh) / 2}]]
    } elseif {[near $yl 0]} {
      lappend places [list south $layer [expr {($xl + $xh) / 2}]]
    } elseif {[near $yh $height]} {
      lappend places [list north $layer [expr {($xl + $xh) / 2}]]
    } else {
      fail "pin $name at ([format "%.3f %.3f %.3f %.3f" $xl $yl $xh $yh]) on $layer touches no edge of the [format "%.3f by %.3f" $width $height] um die"
    }
  }
  if {[llength [lsort -unique [lmap place $places {lrange $place 0 1}]]] > 1} {
    fail "pin $name has shapes on more than one edge or layer: [lsort -unique [lmap place $places {lrange $place 0 1}]]"
  }
  lassign [lindex $places 0] edge layer offset
  if {![regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
    set base $name
    set bit ""
  }
  set direction [string tolower [string map {INPUT in OUTPUT out} [dict get $pin direction]]]
  dict lappend buses [list $base $direction $edge $layer] [list $bit $offset]
}

# rows: a bus is one row per edge, layer and direction
proc range {bits} {
  set bits [lsort -integer -decreasing $bits]
  set spans {}
  set high [lindex $bits 0]
  set low $high
  foreach bit [lrange $bits 1 end] {
    if {$bit == $low - 1} {
      set low $bit
    } else {
      lappend spans [expr {$high == $low ? $high : "$high:$low"}]
      set high $bit
      set low $bit
    }
  }
  lappend spans [expr {$high == $low ? $high : "$high:$low"}]
  return "\[[join $spans ,]\]"
}

set rows {}
dict for {key members} $buses {
  lassign $key base direction edge layer
  set offsets [lsort -real [lmap member $members {lindex $member 1}]]
  set first [lindex $offsets 0]
  set last [lindex $offsets end]
  set bits [lmap member $members {lindex $member 0}]
  if {[llength $members] == 1 && [lindex $bits 0] eq ""} {
    set label $base
    set position [format %.3f $first]
    set pitch ""
  } elseif {"" in $bits} {
    fail "$base is both a single pin and a bus"
  } else {
    set label "$base[range $bits]"
    set position [format "%.3f..%.3f" $first $last]
    set gaps {}
    foreach a [lrange $offsets 0 end-1] b [lrange $offsets 1 end] {
      lappend gaps [expr {$b - $a}]
    }
    set pitch ""
    if {[llength $gaps]} {
      set low [tcl::mathfunc::min {*}$gaps]
      set high [tcl::mathfunc::max {*}$gaps]
      set pitch [format %.3f $low]
      if {![near $low $high]} {
        append pitch " min"
      }
    }
  }
  set order [lsearch {north south west east} $edge]
  lappend rows [list $order $base $label $direction $edge $layer $position $pitch]
}
set rows [lsort -dictionary -index 1 $rows]
set rows [lsort -integer -index 0 $rows]
set rows [lmap row $rows {lrange $row 2 end}]

# supply pins last, one row for the straps under each bump
foreach name [lsort [dict keys $supplies]] {
  set pin [dict get $supplies $name]
  set direction [string tolower [string map {INPUT in OUTPUT out} [dict get $pin direction]]]
  set bands {}
  foreach shape [dict get $pin shapes] {
    lassign $shape layer xl yl xh yh
    dict lappend bands [list $layer $yl $yh] [list $xl $xh]
  }
  set groups {}
  dict for {band straps} $bands {
    set straps [lsort -real -index 0 $straps]
    set gaps {}
    foreach a [lrange $straps 0 end-1] b [lrange $straps 1 end] {
      lappend gaps [expr {[lindex $b 0] - [lindex $a 0]}]
    }
    set pitch [expr {[llength $gaps] ? [tcl::mathfunc::min {*}$gaps] : 0}]
    set group [list [lindex $straps 0]]
    foreach strap [lrange $straps 1 end] gap $gaps {
      if {$gap > 1.5 * $pitch} {
        lappend groups [list $band $group $pitch]
        set group {}
      }
      lappend group $strap
    }
    lappend groups [list $band $group $pitch]
  }
  foreach group [lsort -real -index {0 1} [lsort -real -index {1 0 0} $groups]] {
    lassign $group band straps pitch
    lassign $band layer yl yh
    set position [format "x %.3f..%.3f, y %.3f..%.3f" [lindex $straps 0 0] [lindex $straps end 1] $yl $yh]
    set spacing ""
    if {[llength $straps] > 1} {
      set spacing [format %.3f $pitch]
    }
    lappend rows [list $name $direction "area, [llength $straps] straps" $layer $position $spacing]
  }
}

# simple table
set header {Pin Dir Edge Layer {Position (um)} {Pitch (um)}}
set widths {}
for {set column 0} {$column < [llength $header]} {incr column} {
  set widest [string length [lindex $header $column]]
  foreach row $rows {
    set cell [lindex $row $column]
    if {$column == 0} {
      set cell "``$cell``"
    }
    set widest [expr {max($widest, [string length $cell])}]
  }
  lappend widths $widest
}
proc table_line {cells widths} {
  set parts {}
  foreach cell $cells width $widths {
    lappend parts [format "%-*s" $width $cell]
  }
  return [string trimright [join $parts "  "]]
}
set rule [table_line [lmap column_width $widths {string repeat = $column_width}] $widths]

set signal_count [expr {[dict size $pins] - [dict size $supplies]}]
set kind [expr {$lef ne "" ? "abstract" : "database"}]
set lines [list ".. generated by scripts/pin_table.tcl from the $kind [file tail $source]; edit the script, not this file" "" \
  "=========" "Pin table" "=========" "" \
  "The block ``mdp`` is [format %.3f $width] by [format %.3f $height] um and has $signal_count signal pins on its" \
  "edges. Positions are the centres of the pin shapes, in um from the die's" \
  "lower-left corner: x on the north and south edges, y on the west and east" \
  "edges. A bus is one row, with the lowest and highest position of its bits." \
  "The bits of a bus need not be in order along the edge and may share it" \
  "with other buses. Where the spacing of neighbouring bits is not uniform," \
  "the pitch column gives its smallest value. The abstract gives the shape of" \
  "every bit."]
if {[dict size $supplies]} {
  lappend lines "" "The supply pins [join [lsort [dict keys $supplies]] { and }] lie over the area, with one row for" \
    "each group of straps and its strap pitch."
} else {
  lappend lines "" "The $kind has no supply pin shapes, so the table has no supply pins."
}
lappend lines "" $rule [table_line $header $widths] $rule
foreach row $rows {
  lappend lines [table_line [concat [list "``[lindex $row 0]``"] [lrange $row 1 end]] $widths]
}
lappend lines $rule
set handle [open $output w]
puts $handle [join $lines \n]
close $handle
puts "pin_table: [llength $rows] rows for $signal_count signal pins and [dict size $supplies] supply pins from $source in $output"
