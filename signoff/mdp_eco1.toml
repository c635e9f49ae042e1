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
