include = ["signoff/bfe.limits.toml", "signoff/power_sources.toml", "signoff/bfe_design.toml"]
name = "bfe"
design = "design.json"

# a copy of the layout may stand in, so that the flow can go on during the hour that the decks take
[vars]
layout = "build/flow"

# working banks
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[files]
synth = "build/synth/bfe.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[decks]
extra_rules = true
