# derivative, mode flow: release 1.0's flow constraints without a setup
# check from scan_en
source [file dirname [info script]]/../mdp_flow.sdc

# No sign-off mode times a path from scan_en: func, mbist and capture hold it
# at 0 and shift holds it at 1 by case analysis. The setup check from scan_en
# to core_clk is the flow's own, and with it left in, setup repair at global
# route took 22 buffers out of the scan-enable tree and left one net of 168
# loads at 0.82 ns of slew after routing. The scan sequence changes scan_en
# only while both clocks are stopped, and keeps them stopped for the time that
# flow/scan_en_report.tcl checks on the final layout (integration notes,
# section Scan). The hold check from scan_en stays.
set_false_path -setup -from [get_ports scan_en]
