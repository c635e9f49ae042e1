set platform $::env(FLOW_HOME)/platforms/asap7
set views $::env(INTEGRATION_VIEWS)
set out $::env(INTEGRATION_DIR)
set corner $::env(CORNER)
set_thread_count $::env(THREADS)
file mkdir $out

# a file that is missing or gives any warning stops the run
proc read_checked {command file} {
  if {![file readable $file]} {
    error "integration: cannot read $file"
  }
  tee -variable messages -quiet [list $command $file]
  set problems [regexp -all -inline -line {^.*(?:WARNING|ERROR).*$} $messages]
  if {[llength $problems]} {
    puts $messages
    error "integration: reading $file gave [llength $problems] warnings, [lindex $problems 0]"
  }
}

proc read_libraries {} {
  set tag [string toupper $::corner]
  read_checked read_liberty $::platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${tag}_nldm_220122.lib.gz
  set cells [llength [get_lib_cells asap7sc7p5t_INVBUF_RVT_${tag}*/*]]
  puts "integration: read asap7sc7p5t_INVBUF_RVT_${tag}_nldm_220122.lib.gz, $cells cells"
  read_checked read_liberty $::views/mdp_func_$::corner.lib
  puts "integration: read $::views/mdp_func_$::corner.lib, [llength [get_lib_cells mdp_func_$::corner/*]] cells"
}

# the abstract's signal pins and the model's pins, name by name and direction
proc check_model {} {
  set master [[ord::get_db] findMaster mdp]
  if {$master eq "NULL"} {
    error "integration: no abstract of mdp was read"
  }
  set abstract {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    dict set abstract [$mterm getName] [string tolower [$mterm getIoType]]
  }

  set library mdp_func_$::corner
  set cells [get_lib_cells -quiet $library/mdp]
  if {[llength $cells] != 1} {
    error "integration: $library has no cell mdp"
  }
  set model {}
  foreach pin [get_lib_pins $library/mdp/*] {
    if {![$pin is_bus]} {
      dict set model [get_name $pin] [get_property $pin direction]
    }
  }

  set faults {}
  dict for {name direction} $abstract {
    if {![dict exists $model $name]} {
      lappend faults "pin $name of the abstract is missing from $library"
    } elseif {[dict get $model $name] ne $direction} {
      lappend faults "pin $name is $direction in the abstract and [dict get $model $name] in $library"
    }
  }
  dict for {name direction} $model {
    if {![dict exists $abstract $name]} {
      lappend faults "pin $name of $library is missing from the abstract"
    }
  }
  if {[llength $faults]} {
    error "integration: [llength $faults] pin mismatches, [join [lrange $faults 0 4] {; }]"
  }
  puts "integration: $library cell mdp has [dict size $model] pins, each in the abstract with its direction"
}
