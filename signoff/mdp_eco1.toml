include = ["signoff/mdp.limits.toml", "signoff/mdp.common.toml", "signoff/mdp.tables6.toml", "signoff/mdp_eco1.frozen.toml"]
design = "designs/mdp_eco1.json"
patience = 3

# the proof before routing reads the placed patch (-D layout=patch/patched)
[vars]
layout = "finish/final"
constraints = "constraints"

[files]
synth = "build/eco1/synth/mdp.v"
odb = "build/eco1/$layout.odb"
gds = "build/eco1/finish/final.gds"

# hand-off views: the committed abstract and timing models equal the ones
# that make views builds from the final database
[[rebuilt]]
committed = "views/mdp.lef"
built = "build/views/mdp.lef"

[[rebuilt]]
committed = "views/mdp_*.lib"
built = "build/views/mdp_*.lib"

# the ECO's own targets
# size: the patch of the TABLE_OFF change, its seven flops and its repair
# buffers, against the plan's estimate of about a hundred cells
[[goal]]
figure = "cells_added"
max = 300

# start cells removed: only buffers whose loads all moved to the patch
[[goal]]
figure = "cells_removed"
max = 20

# nets routed again: the patch's own nets and those whose pins it moved
[[goal]]
figure = "nets_rerouted"
max = 1500

# signal wire within 2% of release 1.0's 247,416 um
[[goal]]
figure = "wire_length_um"
max = 252365

# setup at SS within 10 ps of release 1.0's +77.5 ps
[[goal]]
figure = "setup_slack_ns"
min = 0.0675

# hold at or above zero at every corner and in every mode
[[goal]]
figure = "hold_slack_ns"
min = 0.0
