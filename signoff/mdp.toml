include = ["signoff/mdp.limits.toml", "signoff/mdp.common.toml", "signoff/mdp.tables6.toml"]
design = "design.json"
patience = 3

[vars]
constraints = "constraints"

[files]
synth = "build/synth/mdp.v"
odb = "build/finish/final.odb"
gds = "build/finish/final.gds"
