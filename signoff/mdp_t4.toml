# Release 1.3: the derivative with four tagged tables, release 1.1's function
# at 900 MHz in an outline of its own
include = ["signoff/mdp_t4.limits.toml", "signoff/mdp.common.toml", "signoff/mdp.tables4.toml"]
design = "designs/mdp_t4.json"
patience = 3

[vars]
constraints = "constraints"
layout = "finish/final"

[files]
synth = "build/t4/synth/mdp.v"
odb = "build/t4/$layout.odb"
gds = "build/t4/finish/final.gds"

# hand-off views: the committed abstract and timing models equal the ones
# that make t4-views builds from the derivative's final database
[[rebuilt]]
committed = "views/t4/mdp.lef"
built = "build/t4/views/mdp.lef"

[[rebuilt]]
committed = "views/t4/mdp_*.lib"
built = "build/t4/views/mdp_*.lib"

# outline frozen at the derivative's first full pass: 56% utilization of the
# core with the macros, about 2:1, a die of 160.272 x 82.620 um
[[goal]]
figure = "die_area_um2"
max = 13242
