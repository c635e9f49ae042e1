# Release 1.2: the 1 GHz speed grade of release 1.1, a new implementation of
# release 1.1's RTL with release 1.1's function, outline and pins
include = ["signoff/mdp_1ghz.limits.toml", "signoff/mdp.common.toml", "signoff/mdp.tables6.toml"]
design = "designs/mdp_1ghz.json"
patience = 3

# the frozen check's failing case reads a layout with one pin moved
# (-D layout=bad/pin_moved)
[vars]
constraints = "constraints/1ghz"
layout = "finish/final"

[files]
synth = "build/1ghz/synth/mdp.v"
odb = "build/1ghz/$layout.odb"
gds = "build/1ghz/finish/final.gds"

# The grade drops into release 1.1's core tile: its ports, their pin shapes
# and order, and the outline are release 1.1's. Cells, wires and the tree
# are the grade's own.
[frozen]
start = "build/eco1/finish/final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "a new implementation of release 1.1's RTL at 1 GHz for the same core tile: only the ports, pins, pin order and outline carry over"

# hand-off views: the committed abstract and timing models equal the ones
# that make views builds from the grade's final database
[[rebuilt]]
committed = "views/1ghz/mdp.lef"
built = "build/1ghz/views/mdp.lef"

[[rebuilt]]
committed = "views/1ghz/mdp_*.lib"
built = "build/1ghz/views/mdp_*.lib"
