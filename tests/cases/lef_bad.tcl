lassign $argv good folder
set handle [open $good]
set lines [split [read $handle] \n]
close $handle

# lkp0_valid moved to the south edge, pred1_hit dropped
set faulty {}
set pin ""
foreach line $lines {
  regexp {^  PIN (\S+)$} $line -> pin
  if {$pin eq "pred1_hit"} continue
  if {$pin eq "lkp0_valid" && [regexp {^(\s+RECT \S+) \S+ (\S+) \S+ ;$} $line -> head right]} {
    set line "$head 0.000 $right 0.084 ;"
  }
  lappend faulty $line
}
set handle [open $folder/moved_dropped.lef w]
puts -nonewline $handle [join $faulty \n]
close $handle

# a statement that the check does not read, and an antenna figure without
# its semicolon
set index [lsearch -exact $lines "  PIN core_rst_n"]
set unread [linsert $lines [expr {$index + 3}] "    ANTENNAPARTIALMETALAREA 0.05 LAYER M4 ;"]
set pin ""
set faulty {}
foreach line $unread {
  regexp {^  PIN (\S+)$} $line -> pin
  if {$pin eq "test_mode"} {
    regsub {^(    ANTENNAGATEAREA \S+) ;$} $line {\1} line
  }
  lappend faulty $line
}
set handle [open $folder/unread_line.lef w]
puts -nonewline $handle [join $faulty \n]
close $handle

# lkp0_valid with its gate area 0.001 um2 too large, pred0_valid without its
# diffusion area
set pin ""
set faulty {}
foreach line $lines {
  regexp {^  PIN (\S+)$} $line -> pin
  if {$pin eq "lkp0_valid" && [regexp {^(    ANTENNAGATEAREA) (\S+) ;$} $line -> head area]} {
    set line "$head [format %.6f [expr {$area + 0.001}]] ;"
  }
  if {$pin eq "pred0_valid" && [string match "    ANTENNADIFFAREA *" $line]} continue
  lappend faulty $line
}
set handle [open $folder/antenna.lef w]
puts -nonewline $handle [join $faulty \n]
close $handle
