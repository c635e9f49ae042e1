source [file dirname [info script]]/setup.tcl

load_stage $build/place/placed.odb flow
set block [ord::get_db_block]

# The platform estimates clock wires at 51 ohm/um, M5 has 19, and the tree is routed there.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# SRAM clock pins off the tree builder
# Left on, the SRAMs share a macro tree with the clock gates and are clocked
# well before the flops beside them. They join the register tree afterwards.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  lappend sram_clocks $iterm [$iterm getNet]
  $iterm disconnect
}
set root_net [lindex $sram_clocks 1]

# The kit's smallest clock gate drives the root of a large branch with a slow
# edge, so gates of more than 64 registers are taken up to ICGx4.
set upsized 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ICGx1_ASAP7_75t_L"} continue
  if {[llength [[[$inst findITerm GCLK] getNet] getITerms]] > 65} {
    $inst swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
    incr upsized
  }
}
puts "cts: $upsized clock gates upsized"
detailed_placement

clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable
set_propagated_clock [all_clocks]

# leaf nets of the ungated register tree, and nets that drive both buffers and registers
set register_leaves {}
set mixed_nets {}
set pending [list $root_net 0]
while {[llength $pending]} {
  lassign $pending net gated
  set pending [lrange $pending 2 end]
  set flops 0
  set buffers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[string match BUF* [$master getName]]} {
      set output [[[$iterm getInst] findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend pending $output $gated
        incr buffers
      }
    } elseif {[string match ICG* [$master getName]]} {
      set output [[[$iterm getInst] findITerm GCLK] getNet]
      if {$output ne "NULL"} {
        lappend pending $output 1
      }
    } elseif {[$master isSequential]} {
      incr flops
    }
  }
  if {$flops && !$gated} {
    lappend register_leaves $net
  }
  if {$flops && $buffers} {
    lappend mixed_nets $net
  }
}
puts "cts: [llength $register_leaves] leaf nets on the ungated register tree"

# A register left on a net that also drives the next level of the tree sees
# that net's long wire and slow edge. It gets a buffer of its own, which also
# puts it at the depth of its neighbours behind the leaf buffers.
set index 0
foreach net $mixed_nets {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {![$iterm isInputSignal] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] clkbuf_sink_$index]
    set sink_net [odb::dbNet_create $block clknet_sink_$index]
    $sink_net setSigType CLOCK
    $iterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $sink_net
    $iterm connect $sink_net
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "cts: [$inst getName] behind its own buffer on [$net getName]"
    incr index
  }
}

# each SRAM on a copy of the buffer that drives its nearest leaf buffer
# The macro needs 50 ps of hold on every input. Clocked a tree level ahead of
# the flops that feed it, it needs fewer hold buffers there, and its read
# paths, which have the least setup slack of the two, gain that level.
set index 0
foreach {iterm old_net} $sram_clocks {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 1e18
  foreach net $register_leaves {
    set driver [[$net getFirstOutput] getInst]
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  set parent [[[[$best findITerm A] getNet] getFirstOutput] getInst]
  if {[string match BUF* [[$parent getMaster] getName]]} {
    set best $parent
  }
  set clone [odb::dbInst_create $block [$best getMaster] clkbuf_sram_$index]
  [$clone findITerm A] connect [[$best findITerm A] getNet]
  set sram_net [odb::dbNet_create $block clknet_sram_$index]
  $sram_net setSigType CLOCK
  [$clone findITerm Y] connect $sram_net
  $iterm connect $sram_net
  lassign [$best getLocation] x y
  $clone setLocation [expr {($x + $pin_x) / 2}] [expr {($y + $pin_y) / 2}]
  $clone setPlacementStatus PLACED
  puts "cts: [[$iterm getInst] getName] on a copy of [$best getName], [format %.1f [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]] um away"
  incr index
}
connect_supplies
repair_clock_nets
detailed_placement
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold

# scan chains regrouped by clock leaf
# Chain neighbours on different leaves see the tree's skew, and in the first
# full run every hold miss between neighbours was of that kind. Each chain
# keeps its flops and its ends, and takes them leaf by leaf, in the order in
# which the leaves first appear along the placed chain.
proc scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend loads $iterm
    } elseif {[string match BUF* [[$inst getMaster] getName]]} {
      lappend loads {*}[scan_loads [[$inst findITerm Y] getNet]]
    }
  }
  return $loads
}

# a buffer left driving nothing goes, and so may the one before it
proc drop_if_unloaded {net} {
  if {[llength [$net getBTerms]]} return
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} return
  set input [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  drop_if_unloaded $input
}

set moved 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  while {[llength [set loads [scan_loads $net]]]} {
    if {[llength $loads] != 1} {
      error "cts: chain $chain forks after [llength $flops] flops"
    }
    set flop [[lindex $loads 0] getInst]
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
  set leaves [dict create]
  foreach flop $flops {
    dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set order [concat {*}[dict values $leaves]]

  # the scan_out port's path starts at the last flop's output
  set last [lindex $flops end]
  set out_load ""
  foreach iterm [[[$last findITerm QN] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set path_net [[$inst findITerm Y] getNet]
      while {![llength [$path_net getBTerms]]} {
        set next ""
        foreach load [$path_net getITerms] {
          if {[$load isInputSignal] && [string match BUF* [[[$load getInst] getMaster] getName]]} {
            set next [[[$load getInst] findITerm Y] getNet]
          }
        }
        if {$next eq ""} break
        set path_net $next
      }
      if {[llength [$path_net getBTerms]]} {
        set out_load $iterm
      }
    }
  }
  if {$out_load eq ""} {
    error "cts: chain $chain does not reach scan_out\[$chain\]"
  }

  set previous [lindex $order 0]
  foreach flop [lrange $order 1 end] {
    set source [[$previous findITerm QN] getNet]
    set si [$flop findITerm SI]
    set old [$si getNet]
    if {$old ne $source} {
      $si disconnect
      $si connect $source
      drop_if_unloaded $old
      incr moved
    }
    set previous $flop
  }
  if {[lindex $order end] ne $last} {
    $out_load disconnect
    $out_load connect [[[lindex $order end] findITerm QN] getNet]
  }
  puts "cts: chain $chain takes its [llength $order] flops from [dict size $leaves] clock leaves"
}
puts "cts: $moved scan inputs moved"
connect_supplies
detailed_placement
estimate_parasitics -placement

# the tree before repair, for the hold classes
file mkdir $build/cts
write_db $build/cts/tree.odb

# port budgets follow the tree
set ::clock_tree_built 1
read_constraints [constraint_file flow]

# setup, then hold at both corners
repair_timing -setup -repair_tns 100
# Every scan input sits right beside the flop before it, so hold takes
# many buffers. The kit's delay cells are freed for that repair only.
set delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 2 -max_buffer_percent 40
set_dont_use $delay_cells
connect_supplies
detailed_placement
check_placement -verbose
estimate_parasitics -placement

file mkdir $build/cts
write_db $build/cts/cts.odb

check_timing_setup
check_supplies
report_clock_skew
report_worst_slack -max
report_worst_slack -min
