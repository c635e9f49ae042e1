# one corner a session, as sign-off times them
set corner $::env(CORNER)
set corners [dict get {slow {slow SS} typical {typical TT} fast {fast FF}} $corner]
source [file dirname [info script]]/setup.tcl

set database $::env(STAGE_DB)
set mode $::env(MODE)
read_db $database
apply_settings
if {[file exists [file rootname $database].spef]} {
  read_spef [file rootname $database].spef
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_constraints [constraint_file $mode]

# every pin of the clock network, from the clock ports to the register and SRAM clock pins
set block [ord::get_db_block]
set pending {}
foreach port {core_clk test_clk} {
  lappend pending [[$block findBTerm $port] getNet]
}
set seen {}
set clock_pins {}
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set sink [expr {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])}]
    lappend clock_pins "[$inst getName]/[[$iterm getMTerm] getName]" $sink
    if {![$iterm isInputSignal] || $sink} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
}

# slew at each pin that the clock reaches in this mode
set slews {}
set tree_slews {}
foreach {name sink} $clock_pins {
  set pin [get_pins $name]
  if {![llength [get_property $pin clocks]]} continue
  if {$sink} {
    lappend slews [list [get_property $pin slew_max] $name]
  } else {
    lappend tree_slews [list [get_property $pin slew_max] $name]
  }
}
set slews [lsort -real -decreasing -index 0 $slews]
set tree_slews [lsort -real -decreasing -index 0 $tree_slews]
set limit [expr {[info exists ::env(CLOCK_SLEW_LIMIT)] ? $::env(CLOCK_SLEW_LIMIT) : 60.0}]
set over 0
foreach entry $slews {
  if {[lindex $entry 0] > $limit} {
    incr over
  }
}
puts "register and SRAM clock pins: [llength $slews], other pins of the tree: [llength $tree_slews]"
foreach entry [concat [lrange $slews 0 4] [lrange $tree_slews 0 4]] {
  puts [format "slew %6.1f ps  %s" {*}$entry]
}

# insertion and skew
report_clock_skew -setup
report_clock_skew -hold
foreach clock [get_clocks *] {
  set name [get_name $clock]
  report_clock_latency -clock $name
  puts [format "clock %s %s %s: mean insertion %.1f ps" $name $mode $corner [mean_clock_arrival $name]]
}
puts [format "clock %s %s: worst clock-pin slew %.1f ps at %s, %d of %d pins over %.0f ps, worst in the tree %.1f ps" $mode $corner {*}[lindex $slews 0] $over [llength $slews] $limit [lindex $tree_slews 0 0]]
if {$corner eq "typical" && $over} {
  error "clock $mode: $over clock pins over $limit ps at the typical corner"
}
