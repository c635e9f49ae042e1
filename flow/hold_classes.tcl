source [file dirname [info script]]/setup.tcl

# hold endpoints by class on the built tree, before any hold repair
set mode $::env(MODE)
read_db $::env(STAGE_DB)
apply_settings
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints [constraint_file $mode]
set block [ord::get_db_block]

proc clock_leaf {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isClocked]} {
      return [[$iterm getNet] getName]
    }
  }
  return ""
}

# the margin that the flow's repair uses, in ps
set margin 2.0
set classes {input_port scan_shift register macro_pin output_port}
foreach class $classes {
  set count($class) 0
  set worst($class) 0.0
  set total($class) 0.0
}
set shared_leaf 0
foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
  set slack [get_property $path slack]
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  if {[get_property $start is_port]} {
    set class input_port
  } elseif {[get_property $end is_port]} {
    set class output_port
  } else {
    set start_inst [[sta::sta_to_db_pin $start] getInst]
    set end_iterm [sta::sta_to_db_pin $end]
    set end_inst [$end_iterm getInst]
    if {[[$start_inst getMaster] isBlock] || [[$end_inst getMaster] isBlock]} {
      set class macro_pin
    } elseif {[[$end_iterm getMTerm] getName] eq "SI"} {
      set class scan_shift
      if {[clock_leaf $start_inst] eq [clock_leaf $end_inst]} {
        incr shared_leaf
      }
    } else {
      set class register
    }
  }
  incr count($class)
  set worst($class) [expr {min($worst($class), $slack)}]
  set total($class) [expr {$total($class) + min(0.0, $slack - $margin)}]
}

puts [format "hold_classes %s: endpoints under %.1f ps at the fast corner, before repair" $mode $margin]
puts [format "hold_classes %-12s %9s %12s %14s" class endpoints "worst ps" "deficit ps"]
set all 0
foreach class $classes {
  puts [format "hold_classes %-12s %9d %12.1f %14.1f" $class $count($class) $worst($class) [expr {-$total($class)}]]
  incr all $count($class)
}
puts [format "hold_classes %-12s %9d" all $all]
puts "hold_classes scan_shift endpoints whose launching flop shares its clock leaf: $shared_leaf"
