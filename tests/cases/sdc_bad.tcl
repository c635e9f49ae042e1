lassign $argv good folder
set handle [open $good]
set lines [split [string trimright [read $handle]] \n]
close $handle

proc write {name lines changed} {
  if {!$changed} {
    error "sdc_bad: nothing to change for the $name case"
  }
  set handle [open $::folder/$name.sdc w]
  puts $handle [join $lines \n]
  close $handle
}

# the lookup budget against the sign-off helper, as the release 1.0 copies had it
set faulty {}
set changed 0
foreach line $lines {
  if {[regexp {^set_input_delay -clock core_clk -max \S+ (\[get_ports \{lkp\* hist\*\}\])$} $line -> ports]} {
    lappend faulty "source /opt/signoff/sdc.tcl" "set core_edge \[at_mean_arrival core_clk\]" "set_input_delay {*}\$core_edge -max 500 $ports"
    incr changed
  } else {
    lappend faulty $line
  }
}
write sourced $faulty $changed

# a port pattern that matches nothing
set faulty {}
set changed 0
foreach line $lines {
  incr changed [regsub {\{lkp\* hist\*\}} $line {{lkp* hist* lookup*}} line]
  lappend faulty $line
}
write unmatched $faulty $changed

# the training budget 50 ps later than the layout allows
set faulty {}
set changed 0
foreach line $lines {
  if {[regexp {^(set_input_delay -clock core_clk -max) (\S+) (\[get_ports trn\*\])$} $line -> head value ports]} {
    set line "$head [format %.1f [expr {$value + 50}]] $ports"
    incr changed
  }
  lappend faulty $line
}
write shifted $faulty $changed
