source [file dirname [info script]]/setup.tcl

set eco $::env(ECO_DIR)
set start $::env(ECO_START)
read_db $start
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
set worst_slack [get_property $worst slack]
set handle [open $eco/worst_path_before.txt w]
foreach name $worst_cells {
  puts $handle "$name [[[$block findInst $name] getMaster] getName]"
}
close $handle
puts "eco1: worst setup path of the start, [format %.1f $worst_slack] ps, through [llength $worst_cells] cells"

# global route of the start, so that only changed nets are routed again
set_global_routing_layer_adjustment M2-M3 0.35
set_global_routing_layer_adjustment M4-M7 0.2
remove_fillers
global_route -start_incremental

# the patch
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] 1
}
set scan_master [$db findMaster $scan_flop]
set touched [dict create]
set added {}
set registers {}
set reconnected 0

proc patch_net {kind name} {
  global block tie
  switch -- $kind {
    old {
      set net [$block findNet $name]
    }
    new {
      set net [$block findNet $name]
    }
    const {
      set net [dict get $tie $name]
    }
    default {
      error "eco1: net kind $kind"
    }
  }
  if {$net eq "NULL"} {
    error "eco1: no net $name"
  }
  return $net
}

# constants come from ties of their own beside the new cells
set tie [dict create]
foreach {level master pin} {1'b0 TIELOx1_ASAP7_75t_L L 1'b1 TIEHIx1_ASAP7_75t_L H} {
  dict set tie $level [odb::dbNet_create $block eco1_tie_[string index $level end]]
}
set tie_used [dict create]

set handle [open $::env(ECO_PATCH)]
set lines [split [read $handle] "\n"]
close $handle
foreach line $lines {
  if {$line eq ""} continue
  switch -- [lindex $line 0] {
    net {
      if {[odb::dbNet_create $block [lindex $line 1]] eq "NULL"} {
        error "eco1: net [lindex $line 1] of the patch exists already"
      }
    }
    register {
      # every new register is a scan flop
      set inst [odb::dbInst_create $block $scan_master [lindex $line 1]]
      lappend registers $inst
      lappend added $inst
    }
    cell {
      set inst [odb::dbInst_create $block [$db findMaster [lindex $line 2]] [lindex $line 1]]
      lappend added $inst
    }
    pin {
      lassign $line - name pin kind net_name
      set inst [$block findInst $name]
      if {$kind eq "clock"} continue
      set net [patch_net $kind $net_name]
      if {$kind eq "const"} {
        dict set tie_used $net_name 1
      }
      [$inst findITerm $pin] connect $net
      dict set touched [$net getName] $net
    }
    reconnect {
      lassign $line - name pin kind net_name
      set iterm [[$block findInst $name] findITerm $pin]
      set net [patch_net $kind $net_name]
      # a hold buffer chain ahead of the pin is kept, and its head is moved
      while {1} {
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL" || [llength [[$iterm getNet] getITerms]] != 2} break
        set master [[$driver getInst] getMaster]
        if {![string match HB* [$master getName]] && ![string match BUF* [$master getName]]} break
        if {[[[$driver getInst] findITerm A] getNet] eq "NULL"} break
        set iterm [[$driver getInst] findITerm A]
      }
      dict set touched [[$iterm getNet] getName] [$iterm getNet]
      $iterm disconnect
      $iterm connect $net
      dict set touched [$net getName] $net
      incr reconnected
    }
  }
}
dict for {level net} $tie {
  if {[dict exists $tie_used $level]} {
    set master [expr {$level eq "1'b0" ? "TIELOx1_ASAP7_75t_L" : "TIEHIx1_ASAP7_75t_L"}]
    set inst [odb::dbInst_create $block [$db findMaster $master] eco1_tie_[string index $level end]]
    [$inst findITerm [expr {$level eq "1'b0" ? "L" : "H"}]] connect $net
    lappend added $inst
  } else {
    odb::dbNet_destroy $net
  }
}
puts "eco1: [llength $added] cells added, [llength $registers] of them registers, $reconnected endpoints moved"

# dead logic of the start
set removed {}
set unused {}
set sweeping 1
while {$sweeping} {
  set sweeping 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [$inst isPhysicalOnly]} continue
    if {[string match TAPCELL* [$master getName]]} continue
    set outputs 0
    set loaded 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      incr outputs
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
        incr loaded
      }
    }
    if {!$outputs || $loaded} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set touched [$net getName] $net
      }
    }
    set index [lsearch -exact $added $inst]
    if {$index >= 0} {
      # a patch cell whose output nothing reads
      set added [lreplace $added $index $index]
      lappend unused [$inst getName]
    } else {
      lappend removed [$inst getName]
    }
    odb::dbInst_destroy $inst
    set sweeping 1
  }
}
puts "eco1: [llength $removed] cells of the start left without loads and removed, and [llength $unused] patch cells that nothing reads"
foreach net [$block getNets] {
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]] && ![$net isSpecial]} {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
  }
}

# new cells where their nets lead, then legalized around the locked start
proc placed_centre {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    # a wide net counts by its first forty pins
    foreach other [lrange [$net getITerms] 0 39] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || ![$neighbour isPlaced]} continue
      set box [$neighbour getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {![llength $xs]} {
    return {}
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $added {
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

set status [dict create]
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] >= 0} continue
  dict set status [$inst getName] [$inst getPlacementStatus]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
# a free site beside each new cell keeps the pins of its locked
# neighbours reachable
foreach inst $added {
  dpl::set_padding_inst $inst 1 1
}
detailed_placement
foreach inst $added {
  dpl::set_padding_inst $inst 0 0
}
dict for {name placement} $status {
  [$block findInst $name] setPlacementStatus $placement
}
check_placement -verbose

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
# The patch comes from synthesis unsized. Only the nets that it touches may
# be buffered, and only cells on those nets may change, to a master of the
# same footprint, so that no start cell moves. Every mode's paths are repaired, so
# the test controls lose their case analysis here.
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
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set free_nets [$net getName] 1
    }
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $free_nets [$net getName]]} {
    $net setDoNotTouch 1
  }
}
foreach inst [$block getInsts] {
  set free 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [dict exists $free_nets [$net getName]]} {
      set free 1
    }
  }
  if {!$free} {
    $inst setDoNotTouch 1
  }
}
# The routed patch read 100 ps worse than this placement estimate, mostly on
# long wires from unsized gates, so long wires are buffered and the setup
# margin is wide.
repair_design -slew_margin 30 -cap_margin 10 -max_wire_length 50 -match_cell_footprint
set delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
repair_timing -setup -setup_margin 130 -repair_tns 100 -match_cell_footprint
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 2 -max_buffer_percent 10 -match_cell_footprint
set_dont_use $delay_cells
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
set buffers {}
set resized {}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    lappend buffers $inst
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName] && [dict exists $start_cells $name]} {
    lappend resized $inst
  }
}
set added [concat $added $buffers]
puts "eco1: repair added [llength $buffers] buffers and resized [llength $resized] start cells within their footprint"
report_worst_slack -max
report_worst_slack -min

# repair buffers legalized like the patch
set status [dict create]
foreach inst [$block getInsts] {
  if {[lsearch -exact $buffers $inst] >= 0} continue
  dict set status [$inst getName] [$inst getPlacementStatus]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
foreach inst $buffers {
  dpl::set_padding_inst $inst 1 1
}
detailed_placement
foreach inst $buffers {
  dpl::set_padding_inst $inst 0 0
}
dict for {name placement} $status {
  [$block findInst $name] setPlacementStatus $placement
}
check_placement -verbose

# The router computes pin access only for the pins of nets that it routes,
# and stops (DRT-1231) when it later rips up an untouched net beside the new
# cells whose pins then have no access point. The nets of every cell within
# 2 um of a new cell are therefore routed again too.
set margin [expr {2 * [$block getDefUnits]}]
set boxes {}
foreach inst $added {
  set box [$inst getBBox]
  lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
set neighbours 0
foreach inst [$block getInsts] {
  if {[$inst isPhysicalOnly] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set near 0
  foreach area $boxes {
    lassign $area x0 y0 x1 y1
    if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
      set near 1
      break
    }
  }
  if {!$near} continue
  incr neighbours
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] $net
    }
  }
}
puts "eco1: nets of $neighbours cells beside the new ones routed again as well"

# wires of every touched net are routed again
set rerouted 0
dict for {name net} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
global_route -end_incremental -congestion_report_file $eco/congestion.rpt
puts "eco1: $rerouted nets routed again"

# record
set handle [open $eco/cells_added.txt w]
foreach inst $added {
  puts $handle "[$inst getName] [[$inst getMaster] getName]"
}
close $handle
set handle [open $eco/cells_removed.txt w]
puts $handle [join $removed "\n"]
close $handle
set handle [open $eco/cells_resized.txt w]
foreach inst $resized {
  puts $handle "[$inst getName] [[$inst getMaster] getName]"
}
close $handle

write_db $eco/patched.odb

# detailed route, as in the flow
# The router can stop on a pin that its first passes left without an access
# point (DRT-1231). The wires of every net within 3 um of that pin are then
# taken up, and the route is run again.
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc $eco/drc.rpt -output_maze $eco/maze.log -drc_report_iter_step 5 -verbose 1} message]} break
  # the error's text is in the stage's log, not in the Tcl error
  set log [read [set handle [open $::env(ECO_LOG)]]]
  close $handle
  set pins [regexp -all -inline {Pin (\S+)/\S+ does not have access point} $log]
  if {$attempt >= 3 || ![llength $pins]} {
    error "eco1: detailed route stopped: $message"
  }
  set name [lindex $pins end]
  set box [[$block findInst $name] getBBox]
  set margin [expr {3 * [$block getDefUnits]}]
  set cleared 0
  foreach inst [$block getInsts] {
    set other [$inst getBBox]
    if {[$other xMax] < [$box xMin] - $margin || [$other xMin] > [$box xMax] + $margin} continue
    if {[$other yMax] < [$box yMin] - $margin || [$other yMin] > [$box yMax] + $margin} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
      odb::dbWire_destroy [$net getWire]
      dict set touched [$net getName] $net
      incr cleared
    }
  }
  puts "eco1: detailed route stopped on $name, wires of $cleared nets near it taken up"
}
write_db $eco/routed.odb

set handle [open $eco/nets_rerouted.txt w]
puts $handle [join [lsort [dict keys $touched]] "\n"]
close $handle

set violations [expr {[file exists $eco/drc.rpt] ? [llength [regexp -all -inline -line {^\s*violation type} [exec cat $eco/drc.rpt]]] : 0}]
puts "eco1: $violations router violations"
if {$violations} {
  error "eco1: $violations violations left, see $eco/drc.rpt"
}
