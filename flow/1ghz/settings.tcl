# Release 1.2, the 1 GHz speed grade of release 1.1: the settings that differ
# from flow/settings.tcl, which reads this file when GRADE_SETTINGS names it.
set grade_dir [file dirname [file normalize [info script]]]

# core_clk at 1,000 ps for synthesis; the grade's constraints by mode
set core_clk_period_ps 1000
set constraints_dir [file normalize $grade_dir/../../constraints/1ghz]

# release 1.1's pins: every shape from its committed abstract, fixed before
# placement, so that the grade drops into the same core tile
set pins_from_lef [file normalize $grade_dir/../../views/mdp.lef]

# IR map: an SRAM accessed every cycle takes 2.0 mW at 1 GHz
set sram_access_watts 2.0e-3
