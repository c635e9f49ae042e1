# Time from a change of scan_en at its port to the last pin that must see it,
# on a final layout at SS with its extracted parasitics.
#
# No sign-off mode times paths from scan_en: every mode holds it by case
# analysis. The scan sequence of the integration notes changes scan_en only
# while both clocks are stopped, and this report gives how long they must stay
# stopped after the change: for every timing endpoint that scan_en reaches
# (the SE pins of the scan flops and clock gates), its arrival plus that
# endpoint's setup time, and the arrival at the clock mux's select. One ideal clock on
# both clock ports captures every endpoint at a time zero at the port, so the
# figure takes no credit for the clock tree's insertion delay. The report fails
# above SCAN_EN_LIMIT_PS, or when a scan flop's or clock gate's SE pin has no
# path from scan_en.
set corners {slow SS}
source [file dirname [info script]]/setup.tcl

set database $::env(STAGE_DB)
set limit $::env(SCAN_EN_LIMIT_PS)
set spef [file rootname $database].spef
if {![file exists $spef]} {
  error "scan_en: no parasitics $spef"
}
read_db $database
apply_settings
read_spef $spef
source $flow_dir/../constraints/mdp_electrical.sdc

# scan_en changes at time 0 of a long period. test_mode and mbist_en carry
# no case analysis: held constant, they hold clock gates' enables at a
# constant, and OpenSTA then passes no edge to the MBIST registers.
set period 100000.0
create_clock -name scan_en_reference -period $period [get_ports {core_clk test_clk}]
set_input_delay 0 -clock scan_en_reference [get_ports scan_en]

set block [ord::get_db_block]
set se_pins {}
foreach inst [$block getInsts] {
  set iterm [$inst findITerm SE]
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    lappend se_pins [string map {\\ {}} "[$inst getName]/SE"]
  }
}
if {![llength $se_pins]} {
  error "scan_en: no SE pins in $database"
}

set paths [find_timing_paths -path_delay max -from [get_ports scan_en] -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
if {![llength $paths]} {
  error "scan_en: no path from scan_en"
}
set needed {}
set reached [dict create]
foreach path $paths {
  set pin [get_property $path endpoint]
  set name [string map {\\ {}} [get_full_name $pin]]
  dict set reached $name 1
  lappend needed [list [expr {$period - [get_property $path slack]}] $name]
}
# the clock mux's select, which must settle before the next clock edge; with
# the clocks defined its pins are clock pins, so they are timed from a
# virtual clock alone
delete_clock [get_clocks scan_en_reference]
create_clock -name scan_en_virtual -period $period
set_input_delay 0 -clock scan_en_virtual [get_ports scan_en]
set mux [$block findInst u_clock_mux]
if {$mux eq "NULL"} {
  error "scan_en: no clock mux u_clock_mux"
}
set select_pins 0
foreach iterm [$mux getITerms] {
  if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
  set name "u_clock_mux/[[$iterm getMTerm] getName]"
  set to_mux [find_timing_paths -path_delay max -from [get_ports scan_en] -through [get_pins $name] -unconstrained]
  if {![llength $to_mux]} continue
  foreach point [get_property [lindex $to_mux 0] points] {
    if {[get_full_name [get_property $point pin]] eq $name} {
      lappend needed [list [get_property $point arrival] "$name (clock mux select)"]
      incr select_pins
    }
  }
}
if {!$select_pins} {
  error "scan_en: no path from scan_en to the clock mux"
}
set missing 0
foreach name $se_pins {
  if {![dict exists $reached $name]} {
    if {$missing < 40} {
      puts "scan_en: no path to $name"
    }
    incr missing
  }
}
set needed [lsort -real -decreasing -index 0 $needed]
foreach entry [lrange $needed 0 4] {
  puts [format "scan_en: %7.1f ps  %s" {*}$entry]
}
foreach entry $needed {
  if {[string match "*clock mux select*" [lindex $entry 1]]} {
    puts [format "scan_en: %7.1f ps  %s" {*}$entry]
  }
}
lassign [lindex $needed 0] worst worst_pin
puts [format "scan_en: %d endpoints, %d of them SE pins of %d, and %d clock mux pins; clocks must stay stopped %.1f ps after a change (at %s), limit %.0f ps" \
  [llength $paths] [expr {[llength $se_pins] - $missing}] [llength $se_pins] $select_pins $worst $worst_pin $limit]
if {$missing} {
  error "scan_en: $missing SE pins have no path from scan_en"
}
if {$worst > $limit} {
  error [format "scan_en: %.1f ps is over the limit of %.0f ps" $worst $limit]
}
