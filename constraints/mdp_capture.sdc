# capture mode: test_mode holds the internal reset off and selects the macro
# bypass, and the clock mux passes core_clk, pulsed at speed by the core
set_case_analysis 1 [get_ports test_mode]
# every scan flop takes its functional input
set_case_analysis 0 [get_ports scan_en]
# MBIST is idle during capture
set_case_analysis 0 [get_ports mbist_en]

source [file dirname [info script]]/mdp_core_clk.sdc
