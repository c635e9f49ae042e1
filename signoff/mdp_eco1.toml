include = ["signoff/mdp.limits.toml", "signoff/mdp.common.toml", "signoff/mdp_eco1.frozen.toml"]
design = "designs/mdp_eco1.json"
patience = 3

[files]
synth = "build/eco1/synth/mdp.v"
odb = "build/eco1/finish/final.odb"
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
# size: the exact patch as computed before layout (3,409 cells with the
# seven registers) and the buffers of its timing repair before routing (178
# on the placed trial), against the plan's estimate of about a hundred; the
# bar was 3,500 until the routed patch showed that it needs that repair
# (runs/eco1.rst)
[[goal]]
figure = "cells_added"
max = 3700

# setup at SS within 10 ps of release 1.0's +77.5 ps
[[goal]]
figure = "setup_slack_ns"
min = 0.0675
