# 1 GHz speed grade, mode shift: release 1.1's shift constraints, since
# test_clk keeps its period of 10 ns
source [file dirname [info script]]/../mdp_shift.sdc
