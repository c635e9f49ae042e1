source [file dirname [info script]]/settings.tcl
set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

# The session holds no Liberty and no SDC. With the timer linked, the grid
# analysis read 20 mV where this script's table gives 11 mV, so the power
# that it solves with is not the table's alone.
set database $::env(STAGE_DB)
read_db $database
set block [ord::get_db_block]

# The platform's resistances, in kOhm per um of default-width wire and kOhm
# per cut, become the technology's ohms per square and per cut. M8 and M9
# have none there and take the extraction rules' values.
set rules [open $platform/setRC.tcl]
set resistances [dict create M8 8.4e-3 M9 8.9e-3]
while {[gets $rules line] >= 0} {
  if {[regexp {^set_layer_rc -(?:layer|via) (\S+) -resistance (\S+)} $line -> layer value]} {
    dict set resistances $layer $value
  }
}
close $rules
if {[dict size $resistances] < 17} {
  error "ir: $platform/setRC.tcl gave resistances for [dict size $resistances] layers, not 17"
}
set units [expr {double([$block getDbUnitsPerMicron])}]
dict for {layer value} $resistances {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  if {[$tech_layer getType] eq "ROUTING"} {
    $tech_layer setResistance [expr {$value * 1e3 * [$tech_layer getWidth] / $units}]
  } else {
    $tech_layer setResistance [expr {$value * 1e3}]
  }
}
foreach layer {M1 M5 M9 V1} {
  puts [format "ir: %s %.3f ohm" $layer [[[ord::get_db_tech] findLayer $layer] getResistance]]
}

# instance power from the workload on the final netlist, raised to the margin
# of the specification's drop limit
set scale [expr {[info exists ::env(POWER_SCALE)] ? $::env(POWER_SCALE) : 1.25}]
set names [dict create]
foreach inst [$block getInsts] {
  dict set names [string map {\\ {}} [$inst getName]] [$inst getName]
}
# An SRAM takes the specification's power when accessed every cycle
# (sram_access_watts of the settings, 1.8 mW at 900 MHz), times
# the share of the workload's cycles in which its chip enable is high, or
# with SRAM_POWER=liberty its Liberty power, which is higher.
set sram_model [expr {[info exists ::env(SRAM_POWER)] ? $::env(SRAM_POWER) : "spec"}]
set sram_full_watts $sram_access_watts
set access_rate [dict create]
if {$sram_model eq "spec"} {
  set activity [open $::env(ACTIVITY)]
  while {[gets $activity line] >= 0} {
    if {[regexp {activity\((\S+)\.ce_in\)" \{(\S+) (\S+)\}} $line -> name density high]} {
      dict set access_rate [string map {\\ {}} $name] $high
    }
  }
  close $activity
} elseif {$sram_model ne "liberty"} {
  error "ir: SRAM_POWER is $sram_model, not spec or liberty"
}

# every SRAM of the database must have a power
set srams [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    dict set srams [string map {\\ {}} [$inst getName]] 0
  }
}
if {![dict size $srams]} {
  error "ir: $database has no $macro_master"
}

set table [open $::env(POWER_TABLE)]
gets $table
set total 0.0
set sram_total 0.0
set count 0
while {[gets $table line] >= 0} {
  lassign [split $line \t] name cell internal switching leakage watts
  if {![dict exists $names $name]} {
    error "ir: $name of the power table is not in $database"
  }
  if {$cell eq $macro_master && $sram_model eq "spec"} {
    if {![dict exists $access_rate $name]} {
      error "ir: the workload's activity has no chip enable of $name"
    }
    set watts [expr {$sram_full_watts * [dict get $access_rate $name]}]
    puts [format "ir: %s accessed in %.1f%% of cycles, %.3f mW" $name [expr {100 * [dict get $access_rate $name]}] [expr {$watts * 1e3}]]
  }
  set watts [expr {$watts * $scale}]
  set_pdnsim_inst_power -inst [dict get $names $name] -power $watts
  set total [expr {$total + $watts}]
  if {$cell eq $macro_master} {
    set sram_total [expr {$sram_total + $watts}]
    dict incr srams $name
  }
  incr count
}
close $table
set unpowered [dict keys [dict filter $srams value 0]]
if {[llength $unpowered]} {
  error "ir: the power table has no power for [llength $unpowered] of [dict size $srams] SRAMs, such as [lindex $unpowered 0]"
}
puts "ir: [dict size $srams] SRAMs in $database, each with its power"
puts [format "ir: %d instances, %.2f mW at %.2f times the workload, SRAMs %.2f mW from %s power" $count [expr {$total * 1e3}] $scale [expr {$sram_total * 1e3}] $sram_model]

# drop on each rail, fed only at the bump source points
set out $::env(IR_PREFIX)
set handle [open ${out}_srams.txt w]
puts $handle [join [dict keys $srams] \n]
close $handle

# The source points come from the power grid stage of BUILD_DIR, so they are
# held to the bump array of this die, to avoid feeding one layout from the
# bumps of another.
set die [$block getDieArea]
set die_width [expr {[$die dx] / $units}]
set die_height [expr {[$die dy] / $units}]
set columns [expr {int(($die_width - $bump_pad) / $bump_pitch) + 1}]
set rows [expr {int(($die_height - $bump_pad) / $bump_pitch) + 1}]
set first_x [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]
set first_y [expr {($die_height - ($rows - 1) * $bump_pitch) / 2}]
set reach [tcl::mathfunc::max {*}[lmap offset $bump_points {expr {abs($offset)}}]]
foreach net {VDD VSS} {
  set fed [dict create]
  set points 0
  set input [open $build/pdn/$net.vsrc]
  while {[gets $input line] >= 0} {
    lassign [lmap value [split $line ,] {string trim $value}] x y
    set column [expr {round(($x - $first_x) / $bump_pitch)}]
    set row [expr {round(($y - $first_y) / $bump_pitch)}]
    set bump_net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
    if {$column < 0 || $column >= $columns || $row < 0 || $row >= $rows || $bump_net ne $net
        || abs($x - $first_x - $column * $bump_pitch) > $bump_pad / 2
        || abs($y - $first_y - $row * $bump_pitch) > $reach + 0.001} {
      error "ir: source point ($x, $y) of $build/pdn/$net.vsrc is under no $net bump of the $columns x $rows array of $database"
    }
    dict set fed "$column $row" 1
    incr points
  }
  close $input
  set bumps [expr {($columns * $rows + ($net eq "VDD")) / 2}]
  if {[dict size $fed] != $bumps} {
    error "ir: $build/pdn/$net.vsrc feeds [dict size $fed] of the $bumps $net bumps of $database"
  }
  puts "ir: $net fed at $bumps bumps of the $columns x $rows array, $points source points"
}

# each source point spans the width of the M9 strap under the bump
set strap_width 1.6
foreach {net volts} {VDD 0.7 VSS 0.0} {
  set_pdnsim_net_voltage -net $net -voltage $volts
  set sources ${out}_$net.vsrc
  set input [open $build/pdn/$net.vsrc]
  set output [open $sources w]
  while {[gets $input line] >= 0} {
    lassign [split $line ,] x y size level
    puts $output "[string trim $x], [string trim $y], $strap_width, [string trim $level]"
  }
  close $input
  close $output
  tee -variable report [list analyze_power_grid -net $net -vsrc $sources -voltage_file ${out}_$net.csv]
  set worst [lindex [regexp -inline -line {Worstcase IR drop: .*$} $report] 0]
  puts "ir: $net $worst"
}
