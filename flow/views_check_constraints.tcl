set sdc $::env(VIEW_SDC)
set corner $::env(CORNER)
set views $::env(VIEWS_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set faults 0

proc fault {text} {
  incr ::faults
  puts "FAIL $text"
}

proc verdict {} {
  if {$::faults} {
    puts "check_sdc: $::faults [expr {$::faults == 1 ? "fault" : "faults"}] in $::sdc"
    exit 1
  }
  puts "check_sdc: $::sdc is plain SDC and times the block as sign-off does"
  exit 0
}

foreach file [list $sdc $::env(REFERENCE) $views/mdp.v $views/mdp_$corner.spef] {
  if {![file readable $file]} {
    fault "$file is missing"
  }
}
if {$faults} {
  verdict
}

# plain SDC: known commands, object queries as the only brackets, and
# nothing that a bare SDC reader would have to evaluate
set commands {
  create_clock create_generated_clock set_propagated_clock set_clock_uncertainty
  set_clock_latency set_clock_transition set_clock_groups set_units
  set_case_analysis set_input_delay set_output_delay set_driving_cell
  set_input_transition set_load set_max_transition set_max_fanout
  set_max_capacitance set_timing_derate set_false_path set_max_delay
  set_min_delay set_multicycle_path set_disable_timing
}
set query {\[(?:get_ports|get_pins|get_cells|get_nets|get_clocks|get_lib_cells|get_lib_pins|all_inputs|all_outputs|all_clocks|all_registers)(?: +(?:-\w+|\{[^{}$]*\}|[^\s{}\[\]$]+))*\]}
set number 0
set handle [open $sdc]
while {[gets $handle line] >= 0} {
  incr number
  set line [string trim $line]
  if {[regexp {\msource\M} $line]} {
    fault "line $number sources a file: $line"
  }
  if {[string first "sdc.tcl" $line] >= 0} {
    fault "line $number names sdc.tcl: $line"
  }
  if {[string first "\$" $line] >= 0} {
    fault "line $number uses a Tcl variable: $line"
  }
  if {$line eq "" || [string match "#*" $line]} continue
  if {[lindex [split $line] 0] ni $commands} {
    fault "line $number is no SDC command: $line"
  }
  regsub -all $query $line {} bare
  if {[regexp {[][{}\\;]} $bare]} {
    fault "line $number has brackets, braces or a separator outside an object query: $line"
  }
}
close $handle
if {$faults} {
  verdict
}
puts "PASS text: $number lines of plain SDC commands"

# the final netlist with the kit's cells and the SRAM's model at the corner
set tag [dict get {ss SS tt TT ff FF} $corner]
set libdir $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
  read_liberty $libdir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $libdir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
  read_liberty $libdir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $libdir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $libdir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
read_liberty $libdir/fakeram7_256x32.lib
read_verilog $views/mdp.v
link_design mdp

# every warning while reading counts, an unmatched name among them
sta::redirect_string_begin
set stopped [catch {read_sdc $sdc} problem]
set messages [sta::redirect_string_end]
if {$stopped} {
  fault "read_sdc stopped: $problem"
  verdict
}
set warnings [regexp -all -inline -line {^.*(?:Warning|Error|WARNING|ERROR).*$} $messages]
foreach warning $warnings {
  fault "read_sdc: $warning"
}
if {$faults} {
  verdict
}
puts "PASS read: no warning against the netlist, the kit's cells and the SRAM model at [string toupper $corner]"

# with the corner's parasitics, every port's slack and the worst slacks
# equal those of the sign-off reading on the database
read_spef $views/mdp_$corner.spef
set figures [dict create worst [list [worst_slack -max] [worst_slack -min]]]
foreach port [concat [all_inputs] [all_outputs]] {
  dict set figures "port [get_full_name $port]" [list [get_property $port slack_max] [get_property $port slack_min]]
}
set compared 0
set handle [open $::env(REFERENCE)]
while {[gets $handle line] >= 0} {
  if {![regexp {^(worst|port \S+) (\S+) (\S+)$} $line -> key setup hold]} {
    fault "unparsed line in $::env(REFERENCE): $line"
    continue
  }
  if {![dict exists $figures $key]} {
    fault "$key is not in the netlist"
    continue
  }
  foreach value [dict get $figures $key] expected [list $setup $hold] check {setup hold} {
    incr compared
    if {[string equal -nocase $expected inf] ? $value < 1e29 : abs($value - $expected) > 0.1} {
      fault "$key: $check slack [format %.2f $value] ps against $expected ps in the sign-off reading"
    }
  }
}
close $handle
if {!$compared} {
  fault "no figures in $::env(REFERENCE)"
}
if {!$faults} {
  puts "PASS timing: $compared slacks within 0.1 ps of the sign-off reading at [string toupper $corner]"
}

verdict
