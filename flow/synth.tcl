yosys -import

set top mdp
set platform $::env(FLOW_HOME)/platforms/asap7
set libdir $platform/lib/NLDM
set out $::env(SYNTH_DIR)
# the period, and a speed grade's settings
source [file dirname [info script]]/settings.tcl

# slow corner libraries
set libs {}
foreach vt {LVT RVT SLVT} {
  foreach group {AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib} {
    lappend libs $libdir/asap7sc7p5t_[subst $group]
  }
}
set sram_lib $libdir/fakeram7_256x32.lib
set flop_lib $libdir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# the platform's congestion and no-scan-twin exclusions
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* SDF* ICG*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
set lib_args {}
foreach lib $libs {
  lappend lib_args -liberty $lib
}

# read
read_liberty -overwrite -setattr liberty_cell -lib {*}$libs $sram_lib
# the clock wrappers stay black boxes until they are mapped to kit cells
read_slang --top $top --keep-hierarchy --blackboxed-module mdp_clock_gate --blackboxed-module mdp_clock_mux {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# clock gates, clock mux
techmap -map [file dirname [info script]]/cells_map.v
hierarchy -check -top $top

# The synchronizer stays a level of its own until its flops are named, or its
# second stage takes the name of the top-level reset net.
setattr -mod -set keep_hierarchy 1 mdp_sync*
synth -top $top -flatten -run :fine
synth -top $top -run fine:check
chformal -remove
delete t:\$print
opt -purge

# keep register names for equivalence and scan
splitnets
yosys rename -wire t:*DFF*

# map flops to DFFHQN so that each one has an SDFH twin
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

setundef -zero

set constraints $out/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.898"
close $handle
abc -D $core_clk_period_ps -script $synth_abc_script -constr $constraints {*}$lib_args {*}$dont_use_args

setattr -mod -unset keep_hierarchy mdp_sync*
flatten
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# reports
tee -o $out/check.txt check
tee -o $out/stat.txt stat {*}$lib_args -liberty $sram_lib
check -assert -mapped

# slvt share, held below a quarter of the instances
scan [tee -q -s result.string select -count t:*_ASAP7_75t_SL] %d slvt
scan [tee -q -s result.string select -count t:*] %d cells
set share [expr {100.0 * $slvt / $cells}]
puts [format "SLVT instances: %d of %d (%.1f%%)" $slvt $cells $share]
if {$share >= 25.0} {
  error "SLVT share [format %.1f $share]% is over the 25% cap"
}

write_verilog -noattr -noexpr -nohex -nodec $out/$top.v
