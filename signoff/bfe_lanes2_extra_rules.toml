include = ["signoff/bfe_lanes2.limits.toml", "signoff/power_sources_lanes2.toml", "signoff/bfe_design.toml"]
name = "bfe_lanes2"
design = "design_lanes2.json"

# a copy of the layout may stand in, so that the flow can go on during the hour that the decks take
[vars]
layout = "build/lanes2/flow"

# working banks
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[files]
synth = "build/lanes2/synth/bfe.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[decks]
extra_rules = true
