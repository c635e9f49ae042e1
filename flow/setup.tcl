set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/checks.tcl

set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

# technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/$macro_master.lef

# corners, slow and fast unless a stage asks for others
if {![info exists corners]} {
  set corners {slow SS fast FF}
}
set libdir $platform/lib/NLDM
define_corners {*}[dict keys $corners]
# the fast RVT SIMPLE library is a later release whose XOR arcs differ from the slow one's
suppress_message STA 1111
suppress_message STA 1212
# both corners share the one SRAM library
suppress_message STA 1140
foreach {corner tag} $corners {
  foreach vt {LVT RVT SLVT} {
    read_liberty -corner $corner $libdir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $libdir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty -corner $corner $libdir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $libdir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $libdir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  # the SRAM ships a typical view only, which the constraints derate
  read_liberty -corner $corner $libdir/$macro_master.lib
}

# settings that need a linked design
proc apply_settings {} {
  # the platform's congestion exclusions, and flops without a scan twin
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7*}

  source $::platform/setRC.tcl
  # M8 and M9 carry no resistance in the platform, which stops the grid analysis (PSM-0021)
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3

  # routing layers need the tracks, which the floorplan makes
  if {[llength [[ord::get_db_block] getTrackGrids]]} {
    set_routing_layers -signal [join $::signal_layers -] -clock [join $::clock_layers -]
  }
}

proc load_stage {odb mode} {
  read_db $odb
  apply_settings
  read_constraints [constraint_file $mode]
}
