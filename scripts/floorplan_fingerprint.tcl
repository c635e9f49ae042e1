source [file dirname [info script]]/../flow/settings.tcl

# outline, rows, macros, pins and supply wiring of a database, one item a
# line and sorted, so that two floorplans compare by diff
read_db $::env(FLOORPLAN_DB)
set block [ord::get_db_block]
set lines {}

foreach name {Die Core} {
  set box [$block get${name}Area]
  lappend lines "[string tolower $name] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend lines "row [$row getOrient] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend lines "macro [$inst getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]"
}

foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend lines "pin [$bterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}

foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set layer [expr {[$box getTechVia] ne "NULL" ? [[$box getTechVia] getName] : [[$box getBlockVia] getName]}]
      } else {
        set layer [[$box getTechLayer] getName]
      }
      lappend lines "supply $net $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}

set handle [open $::env(FINGERPRINT) w]
puts $handle [join [lsort $lines] \n]
close $handle
puts "fingerprint: [llength $lines] items of $::env(FLOORPLAN_DB)"
