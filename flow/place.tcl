source [file dirname [info script]]/setup.tcl

read_db $build/pdn/$top.odb
set block [ord::get_db_block]

# scan flops
# scan_replace fails on this kit, so each flop is rebuilt as its scan twin with the same name and nets
set scan_master [[ord::get_db] findMaster $scan_flop]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match DFFHQN* [$master getName]] || [scan_excluded [$inst getName]]} continue
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
      lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $pins {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}
connect_supplies
puts "place: $swapped flops swapped to $scan_flop"

apply_settings
read_constraints [constraint_file flow]

# pins over the logic they feed
set density [expr {$target_utilization + $place_density_margin}]
global_placement -skip_io -density $density
place_edge_pins

global_placement -timing_driven -density $density

# scan chains by location
# The flops are cut into bands of equal count from south to north. Each chain
# runs east along the lower half of its band and back west along the upper
# half, so that both of its ends lie at the west edge.
# Timing-driven placement may have resized a scan flop, so flops are found
# by their scan input rather than by the master.
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] eq "NULL"} continue
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y]
}
set flops [lsort -integer -index 2 [lsort -integer -index 1 $flops]]
set ports [dict create]
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_(in|out)\\?\[(\d+)\\?\]$} [$bterm getName] -> direction chain]} {
    dict set ports $direction$chain $bterm
  }
}
set count [llength $flops]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set band [lrange $flops [expr {$chain * $count / $scan_chains}] [expr {($chain + 1) * $count / $scan_chains - 1}]]
  set half [expr {[llength $band] / 2}]
  set order [concat \
    [lsort -integer -increasing -index 1 [lrange $band 0 [expr {$half - 1}]]] \
    [lsort -integer -decreasing -index 1 [lrange $band $half end]]]
  set net [[dict get $ports in$chain] getNet]
  foreach entry $order {
    set flop [lindex $entry 0]
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
  }
  set scan_out [dict get $ports out$chain]
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  # The RTL ties the port low through a buffer. Left in place, that net keeps
  # the port's name and becomes a second driver of it in the written netlist.
  foreach iterm [$tied getITerms] {
    if {[$iterm isOutputSignal]} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  odb::dbNet_destroy $tied
  puts "place: chain $chain has [llength $order] flops"
}
place_edge_pins

# tie cells left without loads
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set tie_net [[$inst findITerm [expr {[string match TIEHI* [[$inst getMaster] getName]] ? "H" : "L"}]] getNet]
  if {$tie_net eq "NULL"} {
    odb::dbInst_destroy $inst
  } elseif {[llength [$tie_net getITerms]] + [llength [$tie_net getBTerms]] == 1} {
    odb::dbNet_destroy $tie_net
    odb::dbInst_destroy $inst
  }
}

# drivers, slew and capacitance
buffer_ports
repair_design
connect_supplies

detailed_placement
check_placement -verbose

file mkdir $build/place
write_db $build/place/placed.odb

check_timing_setup
check_macros
check_supplies
