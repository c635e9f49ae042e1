# derivative, mode flow: release 1.0's flow constraints without a setup
# check from scan_en
source [file dirname [info script]]/../mdp_flow.sdc

# Sign-off holds scan_en by case analysis in func, mbist and capture and
# times it against test_clk in shift, so no mode checks its setup to
# core_clk. With that check left in, setup repair at global route took 22
# buffers out of the scan-enable tree and left one net of 168 loads at
# 0.82 ns of slew after routing.
set_false_path -setup -from [get_ports scan_en]
