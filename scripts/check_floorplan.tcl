source [file dirname [info script]]/../flow/settings.tcl
source [file dirname [info script]]/../flow/checks.tcl

read_db $::env(FLOORPLAN_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set faults {}

proc fault {text} {
  lappend ::faults $text
  puts "FAIL $text"
}

proc microns {value} {
  return [expr {$value / double($::units)}]
}

# frozen outline: die and core as set at RTL freeze, every instance inside the core
set settings_files [list flow/settings.tcl]
if {[info exists ::env(GRADE_SETTINGS)] && $::env(GRADE_SETTINGS) ne ""} {
  lappend settings_files $::env(GRADE_SETTINGS)
}
puts "outline: frozen outline from [join $settings_files { and }]"
foreach {name box outline} [list die $die $die_outline core $core $core_outline] {
  set found [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  set numbers [expr {[llength $outline] == 4}]
  foreach value $outline {
    if {![string is double -strict $value]} {
      set numbers 0
    }
  }
  if {!$numbers} {
    fault "the settings give no frozen $name outline ('$outline')"
    continue
  }
  foreach value $found frozen $outline {
    if {abs($value - $frozen) > 0.0005} {
      fault [format "%s is %s um, not the frozen %s um" $name [join [lmap v $found {format %.3f $v}] " "] $outline]
      break
    }
  }
}
set outside 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    if {[incr outside] <= 5} {
      puts "outline: [$inst getName] lies outside the core"
    }
  }
}
if {$outside} {
  fault "$outside instances lie outside the frozen core"
}
puts [format "outline: die %.3f x %.3f um, %.0f um2" [microns [$die dx]] [microns [$die dy]] [expr {[microns [$die dx]] * [microns [$die dy]]}]]

# outline and utilization
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set used 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} continue
  set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set utilization [expr {$used / ($core_width * $core_height)}]
set aspect [expr {$core_width / $core_height}]
puts [format "outline: core %.2f x %.2f um, aspect %.2f, utilization %.1f%%" $core_width $core_height $aspect [expr {100 * $utilization}]]
if {abs($aspect - $aspect_ratio) > 0.1 * $aspect_ratio} {
  fault [format "aspect ratio %.2f is not about %.1f" $aspect $aspect_ratio]
}
if {$utilization < $target_utilization - 0.02 || $utilization > $target_utilization + 0.08} {
  fault [format "utilization %.1f%% is outside %.0f%% -2/+8" [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
}

# macro row: one pair per table, bank 0 mirrored, pins facing across the channel
set banks [dict create]
foreach inst $macros {
  if {![regexp {^g_table\\?\[(\d+)\\?\]\.u_table\.u_bank(\d)\.u_ram$} [$inst getName] -> table bank]} {
    fault "macro [$inst getName] belongs to no table bank"
    continue
  }
  dict set banks $table $bank $inst
}
set tables [lsort -integer [dict keys $banks]]

# one mbist_fail bit for each macro, and tables numbered from T0 without a gap
set fail_bits 0
foreach bterm [$block getBTerms] {
  if {[regexp {^mbist_fail\\?\[\d+\\?\]$} [$bterm getName]]} {
    incr fail_bits
  }
}
puts "macros: [llength $macros] in [llength $tables] tables, mbist_fail of $fail_bits bits"
if {[llength $macros] != $fail_bits} {
  fault "[llength $macros] macros, but mbist_fail has $fail_bits bits"
}
for {set table 0} {$table < [llength $tables]} {incr table} {
  if {[lindex $tables $table] != $table} {
    fault "table $table is missing from the macro row"
    break
  }
}

set previous_east ""
foreach table $tables {
  if {[dict size [dict get $banks $table]] != 2} {
    fault "table $table does not have two banks"
    continue
  }
  set bank0 [dict get $banks $table 0]
  set bank1 [dict get $banks $table 1]
  if {[$bank0 getOrient] ne "MY" || [$bank1 getOrient] ne "R0"} {
    fault "table $table banks are [$bank0 getOrient] and [$bank1 getOrient], not MY and R0"
  }
  set box0 [$bank0 getBBox]
  set box1 [$bank1 getBBox]
  if {[$box0 yMin] != [$box1 yMin]} {
    fault "table $table banks are not in one row"
  }
  set channel [microns [expr {[$box1 xMin] - [$box0 xMax]}]]
  puts [format "table %d: channel %.2f um at x %.2f um" $table $channel [microns [$box0 xMax]]]
  if {$channel < $channel_min - 0.001 || $channel > $channel_max + 0.432} {
    fault [format "table %d channel %.2f um is outside %.0f to %.0f um" $table $channel $channel_min $channel_max]
  }
  if {$previous_east ne "" && [$box0 xMin] != $previous_east} {
    fault "table $table does not stand back to back with table $previous_table"
  }
  set previous_east [$box1 xMax]
  set previous_table $table
}

# The width beside the row is a west strip, and an east strip only where the
# settings share it out (east_strip_share), since release 1.0's row ends at
# the core's east edge.
set first [lindex $tables 0]
set last [lindex $tables end]
if {[llength $tables] && [dict exists $banks $first 0] && [dict exists $banks $last 1]} {
  set west_strip [microns [expr {[[[dict get $banks $first 0] getBBox] xMin] - [$core xMin]}]]
  set east_strip [microns [expr {[$core xMax] - [[[dict get $banks $last 1] getBBox] xMax]}]]
  puts [format "row: west strip %.2f um, east strip %.2f um" $west_strip $east_strip]
  if {$west_strip < $west_strip_min - 0.001} {
    fault [format "west strip %.2f um is under %.1f um" $west_strip $west_strip_min]
  }
  if {$east_strip > 0.432 && ![info exists east_strip_share]} {
    fault [format "east strip %.2f um, but the settings give no east_strip_share" $east_strip]
  }
}
set y_mid [expr {([$core yMin] + [$core yMax]) / 2.0}]
foreach inst $macros {
  set box [$inst getBBox]
  if {abs(([$box yMin] + [$box yMax]) / 2.0 - $y_mid) > 2.16 * $units} {
    fault "macro [$inst getName] is not across the middle of the core"
  }
}

# keep-outs: no cell within the halo of a macro
set halo [expr {round($macro_halo * $units)}]
set intruders [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMin] < [$keep xMax] + $halo && [$keep xMin] - $halo < [$box xMax] &&
        [$box yMin] < [$keep yMax] + $halo && [$keep yMin] - $halo < [$box yMax]} {
      dict lappend intruders [$macro getName] [$inst getName]
    }
  }
}
dict for {macro cells} $intruders {
  fault "[llength $cells] cells lie in the keep-out of $macro, such as [lindex $cells 0]"
}

# pin sides
foreach bterm [$block getBTerms] {
  set name [string map {\\ {}} [$bterm getName]]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set edge ""
  foreach {side patterns} [list top $north_pins bottom $south_pins left $west_pins] {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set edge $side
      }
    }
  }
  if {$edge eq ""} {
    fault "port $name has no edge in the floorplan settings"
    continue
  }
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    fault "port $name is not placed"
    continue
  }
  foreach bpin $bpins {
    set box [$bpin getBBox]
    set actual [expr {[$box yMax] == [$die yMax] ? "top" : [$box yMin] == [$die yMin] ? "bottom" : [$box xMin] == [$die xMin] ? "left" : [$box xMax] == [$die xMax] ? "right" : "inside"}]
    if {$actual ne $edge} {
      fault "port $name is on the $actual edge, not $edge"
    }
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[lsearch -exact $supply_only_layers $layer] >= 0} {
        fault "port $name has a shape on supply-only $layer"
      }
    }
  }
}

# scan chains: each from scan_in[i] to scan_out[i], through buffers only
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return ""
}

proc buffer_output {iterm} {
  set master [[$iterm getInst] getMaster]
  if {![string match BUF* [$master getName]] && ![string match HB* [$master getName]]} {
    return ""
  }
  return [output_net [$iterm getInst]]
}

proc next_flops {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || $net eq ""} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [$iterm getInst]
      } else {
        lappend pending [buffer_output $iterm]
      }
    }
  }
  return $found
}

proc reaches_port {net port} {
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || $net eq ""} continue
    foreach bterm [$net getBTerms] {
      if {$bterm eq $port} {
        return 1
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend pending [buffer_output $iterm]
      }
    }
  }
  return 0
}

set chained [dict create]
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    fault "chain $chain has no scan_in or scan_out port"
    continue
  }
  set net [$scan_in getNet]
  set length 0
  set last ""
  while 1 {
    set next [next_flops $net]
    if {[llength $next] == 0} break
    if {[llength $next] > 1} {
      fault "chain $chain forks after $length flops"
      break
    }
    set flop [lindex $next 0]
    if {[dict exists $chained $flop]} {
      fault "chain $chain meets [$flop getName] a second time"
      break
    }
    dict set chained $flop $chain
    incr length
    set last $flop
    set net [output_net $flop]
  }
  if {$last eq "" || ![reaches_port $net $scan_out]} {
    fault "chain $chain does not end at scan_out\[$chain\]"
  }
  if {$last ne "" && [scan_excluded [$last getName]]} {
    fault "chain $chain ends on [$last getName]"
  }
  lappend lengths $length
}

# Scan flops are found by their SI pin and plain flops by their CLK and D
# pins, because resizing and threshold swaps change the master's name.
set total 0
set masters [dict create]
set unchained [dict create]
set excluded {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  if {[$master findMTerm SI] ne "NULL"} {
    incr total
    dict incr masters [$master getName]
    if {[scan_excluded [$inst getName]]} {
      fault "synchronizer flop [$inst getName] is a scan flop"
    }
    if {![dict exists $chained $inst]} {
      dict lappend unchained [$master getName] [$inst getName]
    }
  } elseif {[$master findMTerm CLK] ne "NULL" && [$master findMTerm D] ne "NULL"} {
    if {[scan_excluded [$inst getName]]} {
      lappend excluded [$inst getName]
    } else {
      fault "flop [$inst getName] is not a scan flop"
    }
  }
}
dict for {master names} $unchained {
  fault "[llength $names] $master flops are in no chain, such as [lindex $names 0]"
}
if {![llength $excluded]} {
  fault "no flop matches scan_excluded ($scan_excluded)"
}
puts "scan: $scan_chains chains of [join $lengths {, }] flops, $total scan flops"
puts "scan: [join [lmap {name count} $masters {format "%d %s" $count $name}] {, }]"
puts "scan: [llength $excluded] flops left out of scan, [join $excluded {, }]"
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  fault "chains are not balanced: [join $lengths {, }]"
}

# layers: signals up to the top signal layer, supply only above it
set top_signal [[$tech findLayer [lindex $signal_layers 1]] getRoutingLevel]
foreach layer $supply_only_layers {
  if {[[$tech findLayer $layer] getRoutingLevel] <= $top_signal} {
    fault "supply-only layer $layer is not above the signal layers"
  }
}
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] ne "NULL"} {
    set routed 1
  }
  foreach swire [$net getSWires] {
    fault "signal net [$net getName] has special wires"
    break
  }
}

# routed signal layers, read back from a DEF since Tcl cannot walk a dbWire
if {$routed} {
  set def_file [file rootname $::env(FLOORPLAN_DB)]_routes.def
  write_def $def_file
  set handle [open $def_file]
  set in_nets 0
  set net_name ""
  set high {}
  while {[gets $handle line] >= 0} {
    if {[regexp {^NETS } $line]} {
      set in_nets 1
      continue
    }
    if {!$in_nets} continue
    if {[regexp {^END NETS} $line]} break
    regexp {^\s*-\s+(\S+)} $line -> net_name
    foreach layer $supply_only_layers {
      if {[regexp "\\m$layer\\M" $line] && $net_name ni $high} {
        lappend high $net_name
      }
    }
  }
  close $handle
  foreach net_name [lrange $high 0 9] {
    fault "signal net $net_name is routed on a supply-only layer"
  }
  puts "routing: [llength $high] signal nets on [join $supply_only_layers {, }]"
}

if {[llength $faults]} {
  puts "check_floorplan: [llength $faults] faults"
  exit 1
}
puts "check_floorplan: clean"
