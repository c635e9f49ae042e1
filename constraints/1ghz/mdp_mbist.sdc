# 1 GHz speed grade, mode mbist: release 1.1's constraints of the mode at the
# grade's period and port budgets
source [file dirname [info script]]/grade.sdc
source [file dirname [info script]]/../mdp_mbist.sdc
