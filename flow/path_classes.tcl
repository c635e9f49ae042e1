source [file dirname [info script]]/setup.tcl

# worst setup path of each class at SS, in one mode
set database $::env(STAGE_DB)
set mode $::env(MODE)
read_db $database
apply_settings
if {[file exists [file rootname $database].spef]} {
  read_spef -corner slow [file rootname $database].spef
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set ::clock_tree_built [expr {[info exists ::env(CLOCK_TREE)] && $::env(CLOCK_TREE)}]
read_constraints [constraint_file $mode]

# classes by endpoint register, or by a port at either end
set classes {
  port         {}
  write        {g_table*.u_table.write_valid* g_table*.u_table.write_addr* g_table*.u_table.write_data*}
  select       {pred0_* pred1_*}
  restore      {fold_index* fold_tag* fold_tag2* u_history.head* u_history.buffer*}
  sram         {*.u_ram}
  gate         {*.u_gate}
  other        {*}
}
proc path_class {path} {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  if {[get_property $start is_port] || [get_property $end is_port]} {
    return port
  }
  regsub {/[^/]+$} [string map {\\ {}} [get_full_name $end]] {} inst
  foreach {class patterns} $::classes {
    foreach pattern $patterns {
      if {[string match $pattern $inst]} {
        return $class
      }
    }
  }
  return other
}

set slack_limit 150
if {[info exists ::env(SLACK_LIMIT)]} {
  set slack_limit $::env(SLACK_LIMIT)
}
set worst [dict create]
set counts [dict create]
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 50000 -endpoint_path_count 1 -slack_max $slack_limit] {
  set class [path_class $path]
  dict incr counts $class
  if {![dict exists $worst $class]} {
    dict set worst $class $path
  }
}

set report [file rootname $database]_classes_$mode.txt
set handle [open $report w]
foreach {class patterns} $classes {
  if {![dict exists $worst $class]} {
    puts "classes $mode $class: no endpoint under $slack_limit ps of slack"
    puts $handle "class $class: no endpoint under $slack_limit ps of slack"
    continue
  }
  set path [dict get $worst $class]
  set stages 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
      incr stages
    }
  }
  set line [format "class %s: slack %.1f ps, %d stages, %s -> %s, %d endpoints under %s ps" $class \
    [get_property $path slack] $stages [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]] [dict get $counts $class] $slack_limit]
  puts "classes $mode $line"
  puts $handle $line
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set cell port
    if {![get_property $pin is_port]} {
      set cell [[[[sta::sta_to_db_pin $pin] getInst] getMaster] getName]
    }
    puts $handle [format "  %8.1f  %s (%s)" [get_property $point arrival] [get_full_name $pin] $cell]
  }
}
close $handle
