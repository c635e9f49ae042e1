set top mdp
set platform $::env(FLOW_HOME)/platforms/asap7

# clock period for synthesis, in ps, and the constraints that each stage reads
set core_clk_period_ps 1111
set synth_abc_script $::env(FLOW_HOME)/scripts/abc_speed.script
set constraints_dir [file normalize [file dirname [info script]]/../constraints]

# floorplan
# outline frozen with the RTL, die and core in um
set die_outline {0 0 184.464 95.040}
set core_outline {2.16 2.16 182.304 92.88}
set target_utilization 0.56
# global placement's density: the target utilization plus this margin
set place_density_margin 0.12
set aspect_ratio 2.0
set macro_master fakeram7_256x32
set macro_halo 2.0
set channel_min 6.0
set channel_max 12.0
set channel_density 0.5
set west_strip_min 8.0
set tap_distance 25

# pins
set north_pins {lkp* hist* pred*}
set south_pins {trn*}
set west_pins {core_clk test_clk core_rst_n test_mode scan_en scan_in* scan_out* mbist_*}
set pin_layer_horizontal M4
set pin_layer_vertical M5
# an abstract whose pin shapes are placed and fixed at the floorplan, in
# place of the pin placement by edge; empty for release 1.0
set pins_from_lef ""

# scan
set scan_chains 8
set scan_flop SDFHx1_ASAP7_75t_L
set scan_excluded {u_reset_sync.*}

# routing
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set supply_only_layers {M8 M9}

# power grid
set bump_pitch 50.0
set bump_pad 16.0
set bump_points {-6.0 0.0 6.0}

# IR map: the specification's power of an SRAM accessed every cycle, in W
set sram_access_watts 1.8e-3

# setup slack in ps under which the routed ECO moves logic to SLVT
set eco_setup_target 65.0

# A speed grade's settings file, named by GRADE_SETTINGS, overrides the
# values above; release 1.0 reads none.
if {[info exists ::env(GRADE_SETTINGS)] && $::env(GRADE_SETTINGS) ne ""} {
  source $::env(GRADE_SETTINGS)
}
