proc slew_violators {} {
  tee -variable text -quiet {report_check_types -max_slew -violators}
  return [lmap {-> pin} [regexp -all -inline -line {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)$} $text] {set pin}]
}

# signal nets with a pin over the slew limit; the timer prints names without
# the netlist's escapes
proc slew_nets {} {
  set block [ord::get_db_block]
  set nets [dict create]
  foreach pin [slew_violators] {
    if {[string first / $pin] < 0} continue
    set name [string map {[ \\[ ] \\]} [file dirname $pin]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "no instance $name for the slew violation at $pin"
    }
    set net [[$inst findITerm [file tail $pin]] getNet]
    if {[$net getSigType] ne "CLOCK"} {
      dict set nets [$net getName] $net
    }
  }
  return [dict values $nets]
}
