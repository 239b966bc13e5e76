include = ["signoff/bfe_lanes2.limits.toml", "signoff/power_sources_lanes2.toml", "signoff/bfe_design.toml"]
design = "design_lanes2.json"

# working banks of two lanes
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[files]
synth = "build/lanes2/synth/bfe.v"
def = "build/lanes2/flow/final.def"
gds = "build/lanes2/flow/final.gds"

[decks]
extra_rules = false

# outline of the derivative: 62 % of its first synthesis's cell area and the macro area, 1.6:1, in the same
# window as the four-lane block's outline goal
[[goal]]
figure = "die_area_um2"
min = 2980000
max = 3000000

# the plan's line interval with two lanes
[[goal]]
figure = "bench_line_interval_cycles"
max = 14576
