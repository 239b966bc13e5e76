include = ["signoff/bfe.limits.toml", "signoff/power_sources.toml", "signoff/bfe_design.toml"]
design = "design.json"

# working banks
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[files]
synth = "build/synth/bfe.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# the extra rules run on one core for over an hour at this size, and a release leaves them out. The
# configuration bfe_extra_rules runs them with the same design and limits.
[decks]
extra_rules = false

# targets of release 1.2: 10 % below release 1.1's 193.1 mW, no setup margin given away against release 1.1's
# +0.138 ns, and no cycle added to the line interval
[[goal]]
figure = "power_mw"
max = 173.7

[[goal]]
figure = "setup_slack_ns"
min = 0.138

[[goal]]
figure = "bench_line_interval_cycles"
max = 7408
