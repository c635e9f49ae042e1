source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/eco1_touch.tcl

set eco $::env(ECO_DIR)
read_db $::env(ECO_START)
apply_settings
set block [ord::get_db_block]
set db [ord::get_db]

# worst setup path at SS before the change, on the start's parasitics
set ::clock_tree_built 1
read_constraints $flow_dir/../constraints/mdp_func.sdc
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_START_SPEF)
}
set worst [lindex [find_timing_paths -path_delay max -corner slow -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
set worst_cells {}
foreach point [get_property $worst points] {
  set pin [get_property $point pin]
  if {[get_property $pin is_port]} continue
  set inst [[sta::sta_to_db_pin $pin] getInst]
  if {[lsearch -exact $worst_cells [$inst getName]] < 0} {
    lappend worst_cells [$inst getName]
  }
}
file mkdir $eco
set handle [open $eco/worst_path_before.txt w]
foreach name $worst_cells {
  puts $handle "$name [[[$block findInst $name] getMaster] getName]"
}
close $handle
puts "eco1: worst setup path of the start, [format %.1f [get_property $worst slack]] ps, through [llength $worst_cells] cells"

set_global_routing_layer_adjustment M2-M3 0.35
set_global_routing_layer_adjustment M4-M7 0.2
remove_fillers
global_route -start_incremental

# cells by their netlist names, without the database's escapes
set by_name [dict create]
foreach inst [$block getInsts] {
  dict set by_name [string map {\\ {}} [$inst getName]] $inst
}

proc cell {name} {
  if {![dict exists $::by_name $name]} {
    error "eco1: no cell $name in the start"
  }
  return [dict get $::by_name $name]
}

proc cells {pattern} {
  set found [lsort [dict keys $::by_name $pattern]]
  if {![llength $found]} {
    error "eco1: no cell matches $pattern"
  }
  return [lmap name $found {dict get $::by_name $name}]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco1: [$inst getName]/$pin has no net"
  }
  return $net
}

# new cells and nets
set added {}
set touched [dict create]
set patch_count 0

proc touch {net} {
  dict set ::touched [$net getName] $net
}

proc gate {master inputs} {
  set name eco1_gate_[incr ::patch_count]
  set inst [odb::dbInst_create $::block [$::db findMaster ${master}_ASAP7_75t_R] $name]
  lappend ::added $inst
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
    touch $net
  }
  set output [odb::dbNet_create $::block ${name}_y]
  [$inst findITerm Y] connect $output
  touch $output
  return $output
}

proc driver_of {net} {
  return [[$net getFirstOutput] getInst]
}

proc move_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}

# a net through its buffers back to the cell that makes it
proc net_root {net} {
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $net
    }
    set master [[$driver getInst] getMaster]
    if {[$master isSequential] || ![regexp {^(BUF|HB)} [$master getName]]} {
      return $net
    }
    set net [pin_net [$driver getInst] A]
  }
}

# input pins of the cells that a net and its buffers feed
proc tree_loads {root} {
  set loads {}
  set nets [list $root]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[lsearch -exact $::added $inst] >= 0} continue
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend nets [pin_net $inst Y]
      } else {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

# registers and macros that a cell reaches through logic, or {} past the depth
proc endpoints {inst depth} {
  set found [dict create]
  set front [list $inst]
  for {set level 0} {$level < $depth && [llength $front]} {incr level} {
    set next {}
    foreach cell $front {
      foreach iterm [$cell getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
          if {![$load isInputSignal]} continue
          set other [$load getInst]
          set master [$other getMaster]
          if {[$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
            dict set found [string map {\\ {}} [$other getName]] 1
          } else {
            lappend next $other
          }
        }
        if {[llength [[$iterm getNet] getBTerms]]} {
          dict set found <port> 1
        }
      }
    }
    set front $next
  }
  if {[llength $front]} {
    return {}
  }
  return [dict keys $found]
}

# the reset or clear term of a group of registers: the input of their D
# gates that every register of the group shares, traced through buffers
proc shared_term {registers} {
  set common {}
  foreach register $registers {
    set driver [[pin_net $register D] getFirstOutput]
    set roots {}
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend roots [[net_root [$iterm getNet]] getName]
      }
    }
    if {$register eq [lindex $registers 0]} {
      set common $roots
      continue
    }
    set kept {}
    foreach root $common {
      if {[lsearch -exact $roots $root] >= 0} {
        lappend kept $root
      }
    }
    set common $kept
  }
  if {[llength [lsort -unique $common]] != 1} {
    error "eco1: no single shared term for [llength $registers] registers: $common"
  }
  return [$::block findNet [lindex $common 0]]
}

# the term's pins whose gates feed only the given registers of one table
proc move_term {root patterns net} {
  set moved 0
  foreach iterm [tree_loads $root] {
    set reached [endpoints [$iterm getInst] 8]
    if {![llength $reached]} continue
    set own 1
    foreach name $reached {
      set match 0
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set match 1
        }
      }
      if {!$match} {
        set own 0
        break
      }
    }
    if {!$own} continue
    move_pin [$iterm getInst] [[$iterm getMTerm] getName] $net
    incr moved
  }
  return $moved
}

# inverted outputs of lane l's port registers: valid, kind bits 1:0 and
# configuration address bits 3:0
proc packet_nets {lane} {
  set valid_n [pin_net [cell u_train.port_valid\[$lane\]\$_SDFF_PP0_] QN]
  set kind_n {}
  set address_n {}
  foreach bit {0 1} {
    lappend kind_n [pin_net [cell u_train.port_kind\[[expr {2 * $lane + $bit}]\]\$_DFF_P_] QN]
  }
  foreach bit {0 1 2 3} {
    lappend address_n [pin_net [cell u_train.config_addr\[[expr {4 * $lane + $bit}]\]\$_DFF_P_] QN]
  }
  return [list $valid_n $kind_n $address_n]
}

# TABLE_OFF register
# The port registers of lane l hold the record of the packet in stage 1:
# address bits 3:0 in config_addr[4l+3:4l], data bits 3:0 in
# config_data[4l+3:4l] and data bits 6:4 in g_filter[l].record[10:8]. Every
# register has only an inverted output.
set not_reset [shared_term [cells {g_table*.u_table.g_bank*.lane_priority$*}]]
set not_clear [shared_term [cells {g_table*.u_table.write_valid*}]]
set mbist_en ""
foreach iterm [[[$block findBTerm mbist_en] getNet] getITerms] {
  if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    set mbist_en [pin_net [$iterm getInst] Y]
  }
}
puts "eco1: reset term [$not_reset getName], clear term [$not_clear getName], mbist_en [$mbist_en getName]"

# The patch takes both terms through a buffer of its own, so that the start's
# drivers of the terms keep their load.
set reset_in [gate BUFx4f [list A $not_reset]]
set clear_in [gate BUFx4f [list A $not_clear]]

set write {}
set write_n {}
for {set lane 0} {$lane < 2} {incr lane} {
  lassign [packet_nets $lane] valid_n kind_n address_n
  # valid, kind CONFIG (2), address 3, and no MBIST
  set low [gate OR3x1 [list A [lindex $address_n 0] B [lindex $address_n 1] C $mbist_en]]
  set high [gate NOR3x1 [list A $valid_n B [lindex $kind_n 1] C $low]]
  set hit [gate AND4x1 [list A $high B [lindex $kind_n 0] C [lindex $address_n 2] D [lindex $address_n 3]]]
  lappend write $hit
  lappend write_n [gate INVx1 [list A $hit]]
}
# the register and its next-state logic sit beside the port registers that
# carry the packet
set at_ports [lrange $added 0 end]

# lane 1 wins, as for the other configuration registers
set off_n {}
set next_n {}
set scan_master [$db findMaster $scan_flop]
set registers {}
for {set table 0} {$table < 7} {incr table} {
  set register [odb::dbInst_create $block $scan_master "g_table\\\[$table\\\].u_table.off\$_SDFF_PP0_"]
  lappend added $register
  lappend registers $register
  set q_n [odb::dbNet_create $block eco1_table_off_n_$table]
  [$register findITerm QN] connect $q_n
  lappend off_n $q_n
  set data_n {}
  for {set lane 0} {$lane < 2} {incr lane} {
    if {$table < 4} {
      lappend data_n [pin_net [cell u_train.config_data\[[expr {4 * $lane + $table}]\]\$_DFF_P_] QN]
    } else {
      lappend data_n [pin_net [cell u_train.g_filter\[$lane\].record\[[expr {$table + 4}]\]\$_DFF_P_] QN]
    }
  }
  set lane0 [gate AO22x1 [list A1 [lindex $write 0] A2 [lindex $data_n 0] B1 [lindex $write_n 0] B2 $q_n]]
  set result_n [gate AO22x1 [list A1 [lindex $write 1] A2 [lindex $data_n 1] B1 [lindex $write_n 1] B2 $lane0]]
  lappend next_n $result_n
  set result [gate INVx1 [list A $result_n]]
  [$register findITerm D] connect [gate AND2x2 [list A $reset_in B $result]]
  lappend at_ports $register [driver_of $lane0] [driver_of $result_n] [driver_of $result] [driver_of [pin_net $register D]]
}

# write requests and sweeps: the clear term of each table also holds it off
# lookups: the reset term of lane_read and lane priority also holds them off
for {set table 0} {$table < 7} {incr table} {
  set off [lindex $off_n $table]
  set clear_off [gate AND2x2 [list A $clear_in B $off]]
  set own "g_table\\\[$table\\\].u_table"
  set patterns [list $own.write_valid* $own.g_bank*.g_sweep.state* $own.g_bank*.sweep_pointer*]
  set moved_clear [move_term $not_clear $patterns $clear_off]
  set reset_off [gate AND2x2 [list A $reset_in B $off]]
  set patterns [list $own.lane_read* $own.lane_match* $own.g_bank*.lane_priority*]
  set moved_reset [move_term $not_reset $patterns $reset_off]
  puts "eco1: T$table off joins $moved_clear pins of the clear and $moved_reset pins of the reset"

  # Where the reset does not reach a register at the outer AND of its D
  # gate, the mask goes onto the D pin itself.
  foreach register [concat [cells "$own.lane_*\\\[*\\\]\$*"] [cells "$own.g_bank*.lane_priority\$*"] [cells "$own.write_valid*"]] {
    if {![string match *lane_read* [$register getName]] && ![string match *lane_match* [$register getName]] && ![string match *lane_priority* [$register getName]] && ![string match *write_valid* [$register getName]]} continue
    set driver [[pin_net $register D] getFirstOutput]
    set gate [$driver getInst]
    set outer {}
    switch -glob -- [[$gate getMaster] getName] {
      AND* {
        set outer [lmap iterm [$gate getITerms] {expr {[$iterm isInputSignal] ? [$iterm getNet] : "NULL"}}]
      }
      OA21* {
        set outer [list [pin_net $gate B]]
      }
    }
    if {[lsearch -exact $outer $clear_off] >= 0 || [lsearch -exact $outer $reset_off] >= 0} continue
    move_pin $register D [gate AND2x2 [list A [pin_net $register D] B $off]]
    puts "eco1: T$table off masks [$register getName] at its D pin"
  }

  # the sweep state is one-hot: bit 0 (stopped) is set, the others cleared
  if {$table > 0} {
    set on [gate INVx1 [list A $off]]
    foreach register [cells "$own.g_bank*.g_sweep.state*"] {
      if {[string match {*state\\\[0\\\]*} [$register getName]]} {
        move_pin $register D [gate OR2x2 [list A [pin_net $register D] B $on]]
      } else {
        move_pin $register D [gate AND2x2 [list A [pin_net $register D] B $off]]
      }
    }
  }
}

# chip enables: a table that is off keeps the clear, its registered writes
# and MBIST
set clear_active [gate INVx1 [list A [pin_net [cell clear_active\$_SDFFE_PP1P_] QN]]]
set owned [gate AO21x1 [list A1 $mbist_en A2 $reset_in B $clear_active]]
for {set table 0} {$table < 7} {incr table} {
  set allowed [gate OR2x2 [list A [lindex $off_n $table] B $owned]]
  foreach bank {0 1} {
    set enable [pin_net [cell g_table\[$table\].u_table.u_bank$bank.u_bypass_gate] ENA]
    set writing [gate INVx1 [list A [pin_net [cell g_table\[$table\].u_table.write_valid\[$bank\]\$_SDFF_PP0_] QN]]]
    set loads {}
    foreach iterm [$enable getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    set masked [gate OA21x2 [list A1 $allowed A2 $writing B $enable]]
    foreach iterm $loads {
      move_pin [$iterm getInst] [[$iterm getMTerm] getName] $masked
    }
    # the macro's enable and the bypass gate share the wrapper's enable
    set macro_enable [[[pin_net [cell g_table\[$table\].u_table.u_bank$bank.u_ram] ce_in] getFirstOutput] getInst]
    if {[lsearch -exact [lmap iterm [$macro_enable getITerms] {$iterm getNet}] $masked] < 0} {
      error "eco1: the chip enable of T$table bank $bank does not come from [$enable getName]"
    }
  }
}

# violation records: a table that is off reads as not read, and with T0 off a
# violation without provider takes T0
for {set lane 0} {$lane < 2} {incr lane} {
  set kind {}
  foreach bit {0 1} {
    lappend kind [pin_net [cell u_train.port_kind\[[expr {2 * $lane + $bit}]\]\$_DFF_P_] D]
  }
  set not_violation [gate OR2x2 [list A [lindex $kind 0] B [lindex $kind 1]]]
  for {set table 1} {$table < 7} {incr table} {
    set bit [expr {6 + $table}]
    if {$bit == 7} {
      set register [cell u_train.config_data\[[expr {4 * $lane + 3}]\]\$_DFF_P_]
    } else {
      set register [cell u_train.g_filter\[$lane\].record\[$bit\]\$_DFF_P_]
    }
    set masked [gate OA21x2 [list A1 [lindex $next_n $table] A2 $not_violation B [pin_net $register D]]]
    move_pin $register D $masked
  }
  set provider {}
  foreach bit {0 1 2} {
    lappend provider [cell u_train.config_addr\[[expr {4 * $lane + $bit}]\]\$_DFF_P_]
  }
  set some_provider [gate NAND3x1 [list A [pin_net [lindex $provider 0] D] B [pin_net [lindex $provider 1] D] C [pin_net [lindex $provider 2] D]]]
  foreach register $provider {
    set masked [gate OA31x2 [list A1 [lindex $next_n 0] A2 $not_violation A3 $some_provider B1 [pin_net $register D]]]
    move_pin $register D $masked
  }
}
# training queue: the entry of the oldest message counts as free
# Release 1.0 counts the free entries before the oldest message leaves, so
# from 11 queued only lane 0's message enters. Its logic reads the four-bit
# count c in the entry decision, the departures and the count's next state.
# The patch gives all of that logic phi(c) in place of c: c itself up to 10,
# 11 for 12, and 10 for 11 and for 13 to 15, which no sequence reaches. The
# start's logic then decides from 12 queued as it did from 11 (lane 0 only) and
# from 11 as from 10 (both lanes), which is the new rule. The departures read
# the same, since phi(c) is 0 only for 0 and 1 only for 1. The count's next
# state becomes the start's at phi(c), to which the patch adds c - phi(c) (1
# for 11 and 12, 3 to 5 for 13 to 15) unless a reset or a clear zeroes it.
# The scan chain keeps the registers' own outputs.
set count_n {}
set count_loads {}
foreach bit {0 1 2 3} {
  set register [cell u_train.count\[$bit\]\$_SDFF_PP0_]
  set net [pin_net $register QN]
  lappend count_n $net
  set loads {}
  foreach iterm [tree_loads $net] {
    if {[[$iterm getMTerm] getName] ne "SI"} {
      lappend loads $iterm
    }
  }
  lappend count_loads $loads
}
lassign $count_n q0 q1 q2 q3
# hi: c is 11 or more; is12_n: c is not 12
set above [gate OA21x2 [list A1 $q1 A2 $q0 B $q2]]
set hi [gate NOR2x1 [list A $above B $q3]]
set hi_n [gate OR2x2 [list A $above B $q3]]
set top_pair [gate NOR2x1 [list A $q3 B $q2]]
set is12_n [gate NAND3x1 [list A $top_pair B $q1 C $q0]]
# inverted phi(c), bit 3 being c's own
set phi_n [list \
  [gate AO22x1 [list A1 $q0 A2 $hi_n B1 $hi B2 $is12_n]] \
  [gate AND2x2 [list A $q1 B $hi_n]] \
  [gate OR2x2 [list A $q2 B $hi]]]
set moved_count 0
foreach bit {0 1 2} {
  foreach iterm [lindex $count_loads $bit] {
    move_pin [$iterm getInst] [[$iterm getMTerm] getName] [lindex $phi_n $bit]
    incr moved_count
  }
}
# no reset and no clear: rst is low and no lane holds a CLEAR packet
# (valid, kind CONFIG, address 2, no MBIST)
set hits {}
for {set lane 0} {$lane < 2} {incr lane} {
  lassign [packet_nets $lane] valid_n kind_n address_n
  set low [gate OR2x2 [list A [lindex $address_n 1] B $mbist_en]]
  set high [gate NOR3x1 [list A $valid_n B [lindex $kind_n 1] C $low]]
  lappend hits [gate AND5x1 [list A $high B [lindex $kind_n 0] C [lindex $address_n 0] D [lindex $address_n 2] E [lindex $address_n 3]]]
}
set no_clear [gate NOR2x1 [list A [lindex $hits 0] B [lindex $hits 1]]]
set correct [gate AND3x1 [list A $hi B $reset_in C $no_clear]]
# c - phi(c): bit 0 for 11, 12, 13 and 15, bit 1 for 13, bit 2 for 14 and 15
set c21 [gate NOR2x1 [list A $q2 B $q1]]
set add0 [gate AND2x2 [list A $correct B [gate NAND2x1 [list A $c21 B $q0]]]]
set add1 [gate AND3x1 [list A $correct B $q1 C [gate NOR2x1 [list A $q2 B $q0]]]]
set add2 [gate AND2x2 [list A $correct B $c21]]
set next {}
foreach bit {0 1 2 3} {
  lappend next [pin_net [cell u_train.count\[$bit\]\$_SDFF_PP0_] D]
}
lassign $next d0 d1 d2 d3
set carry1 [gate AND2x2 [list A $d0 B $add0]]
set half1 [gate XOR2x1 [list A $d1 B $add1]]
set carry2 [gate MAJx2 [list A $d1 B $add1 C $carry1]]
set half2 [gate XOR2x1 [list A $d2 B $add2]]
set carry3 [gate MAJx2 [list A $d2 B $add2 C $carry2]]
set sums [list \
  [gate XOR2x1 [list A $d0 B $add0]] \
  [gate XOR2x1 [list A $half1 B $carry1]] \
  [gate XOR2x1 [list A $half2 B $carry2]] \
  [gate XOR2x1 [list A $d3 B $carry3]]]
foreach bit {0 1 2 3} {
  move_pin [cell u_train.count\[$bit\]\$_SDFF_PP0_] D [lindex $sums $bit]
}
puts "eco1: the training queue's count reaches $moved_count pins through phi, and its next state is corrected"
puts "eco1: [llength $added] cells added, [llength $registers] of them registers"

# every register that the moved pins served must have lost the old term
foreach {root patterns} [list $not_clear {g_table*.u_table.write_valid* g_table*.u_table.g_bank*.g_sweep.state* g_table*.u_table.g_bank*.sweep_pointer*} \
                             $not_reset {g_table*.u_table.lane_read* g_table*.u_table.lane_match* g_table*.u_table.g_bank*.lane_priority*}] {
  foreach iterm [tree_loads $root] {
    if {[lsearch -exact $added [$iterm getInst]] >= 0} continue
    foreach name [endpoints [$iterm getInst] 8] {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          puts "eco1: [$root getName] still reaches $name through [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
}


# a buffer of the start whose loads all moved is removed
set removed {}
set sweeping 1
while {$sweeping} {
  set sweeping 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [$inst isPhysicalOnly] || [lsearch -exact $added $inst] >= 0} continue
    set dead 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] == 1 && ![llength [[$iterm getNet] getBTerms]]} {
        set dead 1
      }
    }
    if {!$dead} continue
    if {![regexp {^(BUF|HB)} [$master getName]]} {
      error "eco1: [$inst getName] ([$master getName]) of the start lost its loads"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        touch $net
      }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    set sweeping 1
  }
}
foreach net [$block getNets] {
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]] && ![$net isSpecial]} {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
  }
}
puts "eco1: [llength $removed] buffers of the start left without loads and removed"

# each new cell where its nets lead, then legalized around the locked start
# A mask gate sits beside the register or macro pin that it feeds, so only
# its narrow nets place it, and a wide net (the TABLE_OFF bits, the reset
# and clear terms) counts only for a cell that has no narrow one.
proc placed_centre {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend nets $net
    }
  }
  set narrow {}
  foreach net $nets {
    if {[llength [$net getITerms]] <= 4} {
      lappend narrow $net
    }
  }
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend outputs [$iterm getNet]
    }
  }
  foreach group [list $narrow $outputs $nets] {
    set xs {}
    set ys {}
    foreach net $group {
      # a wide net counts by its first forty pins
      foreach other [lrange [$net getITerms] 0 39] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst || ![$neighbour isPlaced]} continue
        set box [$neighbour getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    if {[llength $xs]} break
  }
  if {![llength $xs]} {
    return {}
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

proc legalize {cells} {
  set status [dict create]
  foreach inst [$::block getInsts] {
    if {[lsearch -exact $cells $inst] >= 0} continue
    dict set status [$inst getName] [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  # a free site each side keeps the pins of the locked neighbours reachable
  foreach inst $cells {
    dpl::set_padding_inst $inst 1 1
  }
  detailed_placement
  foreach inst $cells {
    dpl::set_padding_inst $inst 0 0
  }
  dict for {name placement} $status {
    [$::block findInst $name] setPlacementStatus $placement
  }
  check_placement -verbose
}

set ports {}
foreach pattern {u_train.config_addr* u_train.config_data*} {
  set ports [concat $ports [cells $pattern]]
}
set x 0
set y 0
foreach register $ports {
  set box [$register getBBox]
  set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
  set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
}
foreach inst $at_ports {
  $inst setLocation [expr {$x / [llength $ports]}] [expr {$y / [llength $ports]}]
  $inst setPlacementStatus PLACED
}
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $added {
    if {[lsearch -exact $at_ports $inst] >= 0} continue
    set centre [placed_centre $inst]
    if {![llength $centre]} continue
    $inst setLocation {*}$centre
    $inst setPlacementStatus PLACED
  }
}
foreach inst $added {
  if {![$inst isPlaced]} {
    error "eco1: [$inst getName] has no placed neighbour"
  }
}
legalize $added
# scan: one new flop on each of seven chains, beside the nearest flop of its chain
proc scan_next {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found $iterm
    } elseif {[string match BUF* [$master getName]] || [string match HB* [$master getName]]} {
      foreach other [[$iterm getInst] getITerms] {
        if {[$other isOutputSignal] && [llength [scan_path [$other getNet]]]} {
          lappend found $iterm
        }
      }
    }
  }
  return $found
}

proc scan_path {net} {
  if {[llength [$net getBTerms]]} {
    return [$net getBTerms]
  }
  return [scan_next $net]
}

set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set members {}
  while 1 {
    set flop ""
    set pending [list $net]
    while {[llength $pending] && $flop eq ""} {
      set pending [lassign $pending current]
      foreach iterm [scan_next $current] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          set flop [$iterm getInst]
        } else {
          foreach other [[$iterm getInst] getITerms] {
            if {[$other isOutputSignal]} {
              lappend pending [$other getNet]
            }
          }
        }
      }
    }
    if {$flop eq ""} break
    lappend members $flop
    set net [[$flop findITerm QN] getNet]
  }
  lappend chains $members
}
set lengths {}
foreach members $chains {
  lappend lengths [llength $members]
}
puts "eco1: chains of [join $lengths {, }] flops before the change"

set shortest [tcl::mathfunc::min {*}$lengths]
set longer_used 0
set used {}
foreach flop $registers {
  set box [$flop getBBox]
  set best ""
  set best_distance 1e12
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    if {[lsearch -exact $used $chain] >= 0} continue
    set length [lindex $lengths $chain]
    if {$length > $shortest && $longer_used} continue
    foreach member [lindex $chains $chain] {
      # the new registers need the free-running clock, not a gated one
      if {![string match *_clk_regs [[[$member findITerm CLK] getNet] getName]]} continue
      set other [$member getBBox]
      set distance [expr {abs([$other xMin] - [$box xMin]) + abs([$other yMin] - [$box yMin])}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [list $chain $member]
      }
    }
  }
  if {$best eq ""} {
    error "eco1: no chain left for [$flop getName]"
  }
  lassign $best chain member
  lappend used $chain
  if {[lindex $lengths $chain] > $shortest} {
    set longer_used 1
  }

  # member -> new flop -> the member's old successor
  set member_net [[$member findITerm QN] getNet]
  set flop_net [[$flop findITerm QN] getNet]
  if {$flop_net eq "NULL"} {
    set flop_net [odb::dbNet_create $block "[$flop getName]_q"]
    [$flop findITerm QN] connect $flop_net
  }
  set moved 0
  foreach iterm [scan_next $member_net] {
    $iterm disconnect
    $iterm connect $flop_net
    incr moved
  }
  foreach bterm [$member_net getBTerms] {
    $bterm disconnect
    $bterm connect $flop_net
    incr moved
  }
  if {$moved != 1} {
    error "eco1: [$member getName] has $moved scan successors"
  }
  [$flop findITerm SI] connect $member_net
  # the scan enable and the clock leaf of the chain neighbour
  set enable_net [[$member findITerm SE] getNet]
  [$flop findITerm SE] connect $enable_net
  set clock_net [[$member findITerm CLK] getNet]
  [$flop findITerm CLK] connect $clock_net
  foreach net [list $member_net $flop_net $clock_net $enable_net] {
    dict set touched [$net getName] $net
  }
  lset lengths $chain [expr {[lindex $lengths $chain] + 1}]
  puts "eco1: [$flop getName] on chain $chain after [$member getName], clock [$clock_net getName]"
}
puts "eco1: chains of [join $lengths {, }] flops after the change"
connect_supplies

# timing repair of the patch
# Only the patch's nets may be buffered, and only cells on them may change,
# to a master of the same footprint, so that no start cell moves. Every
# mode's paths are repaired, so the test controls lose their case analysis.
unset_case_analysis [get_ports {test_mode scan_en mbist_en}]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set free_nets [dict create]
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set free_nets [$net getName] 1
    }
  }
}
eco1_touch_only $free_nets
repair_design -slew_margin 30 -cap_margin 10 -match_cell_footprint
repair_timing -setup -repair_tns 100 -match_cell_footprint
set delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 2 -max_buffer_percent 10 -match_cell_footprint
set_dont_use $delay_cells
eco1_touch_all
set buffers {}
set resized {}
foreach inst [$block getInsts] {
  if {[dict exists $masters [$inst getName]] && [dict get $masters [$inst getName]] ne [[$inst getMaster] getName] && [lsearch -exact $added $inst] < 0} {
    lappend resized $inst
  }
  if {![dict exists $masters [$inst getName]]} {
    lappend buffers $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        touch [$iterm getNet]
      }
    }
  }
}
set added [concat $added $buffers]
puts "eco1: repair added [llength $buffers] buffers and resized [llength $resized] start cells within their footprint"
report_worst_slack -max
report_worst_slack -min
# the repair may also have resized new cells, so all of them are legalized again
legalize $added

# only the nets whose pins changed are routed again
set rerouted 0
dict for {name net} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
global_route -end_incremental -congestion_report_file $eco/congestion.rpt
puts "eco1: $rerouted nets to route again"

# records
set handle [open $eco/cells_added.txt w]
foreach inst $added {
  puts $handle "[$inst getName] [[$inst getMaster] getName]"
}
close $handle
set handle [open $eco/cells_removed.txt w]
puts -nonewline $handle [join [lmap name $removed {string cat $name "\n"}] ""]
close $handle
set handle [open $eco/cells_resized.txt w]
foreach inst $resized {
  puts $handle "[$inst getName] [[$inst getMaster] getName]"
}
close $handle
set handle [open $eco/nets_rerouted.txt w]
puts $handle [join [lsort [dict keys $touched]] "\n"]
close $handle
write_db $eco/patched.odb
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $eco/patched.v
puts "eco1: [llength $added] cells added, [llength $removed] removed, [dict size $touched] nets touched"
