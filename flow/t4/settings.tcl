# Release 1.3, the derivative with four tagged tables: the settings that
# differ from flow/settings.tcl, which reads this file when GRADE_SETTINGS
# names it. Clocks, port budgets and the constraints are release 1.0's.
set t4_dir [file dirname [file normalize [info script]]]

# outline derived from the first synthesized netlist with scan at 56%, about
# 2:1, and kept since (make t4-outline reports the derivation and the share
# of this outline that the netlist uses)
set die_outline {0 0 160.272 82.620}
set core_outline {2.16 2.16 158.112 80.460}

# Half the width left beside the five pairs goes to an east strip, so that
# the row stands centred under the north and south pins, which every table
# serves alike.
set east_strip_share 0.5

# constraints by mode: release 1.0's, with the flow's own change
set constraints_dir [file normalize $t4_dir/../../constraints/t4]

# pins: the shapes of the delivered abstract, placed and fixed before
# placement, so that a new run keeps release 1.3's pins
set pins_from_lef [file normalize $t4_dir/../../views/t4/mdp.lef]
