# derivative, mode mbist: release 1.0's constraints of the mode
source [file dirname [info script]]/../mdp_mbist.sdc
