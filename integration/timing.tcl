source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/checks.tcl

read_checked read_db $out/mdp_wrapper.odb
read_libraries
check_model
read_checked read_spef $out/mdp_wrapper.spef
puts "integration: $corner read mdp_wrapper.odb and mdp_wrapper.spef of the routed wrapper"

# mean of the shortest and longest rising clock tree paths in the model
set model $views/mdp_func_$corner.lib
set handle [open $model]
set text [read $handle]
close $handle
set start [string first {pin("core_clk")} $text]
set section [string range $text $start [string first {pin(} $text [expr {$start + 1}]]]
set insertion {}
foreach type {min max} {
  set pattern [string map [list TYPE $type] {TYPE_clock_tree_path;\s*cell_rise\(scalar\)\s*.\s*values\("([0-9.]+)"\)}]
  if {$start < 0 || ![regexp $pattern $section -> value]} {
    error "integration: $model gives no $type clock tree path of core_clk"
  }
  lappend insertion $value
}
set block_insertion [expr {([lindex $insertion 0] + [lindex $insertion 1]) / 2}]
puts [format "integration: %s block insertion %.1f ps, mean of the model's %.1f and %.1f ps" $corner $block_insertion {*}$insertion]

read_checked read_sdc [file dirname [info script]]/mdp_wrapper.sdc
puts [format "integration: %s read mdp_wrapper.sdc, core_clk %.0f ps" $corner [get_property [get_clocks core_clk] period]]

# trialled block pins, timed at the pin for inputs and through it for outputs
set report $out/timing_$corner.txt
set handle [open $report w]
set missing {}
foreach direction {input output} {
  set worst [dict create max {} min {}]
  set count 0
  foreach net [trial_nets] {
    foreach iterm [$net getITerms] {
      if {[[$iterm getInst] getName] ne "u_mdp" || [$iterm getIoType] ne [string toupper $direction]} continue
      set pin [get_pins u_mdp/[[$iterm getMTerm] getName]]
      if {[get_property $pin is_clock]} continue
      incr count
      foreach delay {max min} {
        if {$direction eq "input"} {
          set ends [find_timing_paths -path_delay $delay -to $pin -unconstrained]
        } else {
          set ends [find_timing_paths -path_delay $delay -through $pin -unconstrained]
        }
        set slack [expr {[llength $ends] ? [get_property [lindex $ends 0] slack] : "INF"}]
        # core_rst_n has no hold check, since its hold is not timed
        if {$slack eq "INF" || abs($slack) > 1e20} {
          if {$delay eq "max" || [get_name $pin] ne "core_rst_n"} {
            lappend missing "$delay [get_full_name $pin]"
          }
          continue
        }
        puts $handle [format "%-24s %s %-3s %8.1f" [get_full_name $pin] $direction $delay $slack]
        if {![llength [dict get $worst $delay]] || $slack < [lindex [dict get $worst $delay] 0]} {
          dict set worst $delay [list $slack [get_name $pin]]
        }
      }
    }
  }
  if {[llength $missing]} {
    error "integration: [llength $missing] trialled pins have no timed path, [join [lrange $missing 0 4] {; }]"
  }
  set where [expr {$direction eq "input" ? "into" : "out of"}]
  puts [format "integration: %s paths %s the block at %d pins, worst setup %+.1f ps (%s), worst hold %+.1f ps (%s)" \
    $corner $where $count {*}[dict get $worst max] {*}[dict get $worst min]]
}
puts $handle ""
close $handle
report_checks -path_delay max -group_path_count 3 -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
