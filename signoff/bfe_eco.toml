include = ["signoff/bfe.limits.toml", "signoff/power_sources.toml", "signoff/bfe_design.toml"]
name = "bfe-eco"
# release 1.1: the patched copy of the sources, and the ECO on the routed database of release 1.0
design = "build/eco/src/design.json"

[files]
synth = "build/eco/synth/bfe.v"
def = "build/eco/flow/final.def"
gds = "build/eco/flow/final.gds"

[decks]
extra_rules = false

# The change moves one input pin of the dropped mark's next-state logic onto a tie cell's net, so only
# wiring differs from the final database of release 1.0.
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]

# targets of the change, from its plan: no cell added, removed, resized or moved, and two nets routed
# again (the net that loses the pin and the tie cell's net that gains it)
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2
