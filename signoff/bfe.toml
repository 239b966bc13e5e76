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

# targets of release 1.4: less power than release 1.2's 154.17 mW, with its setup slack of +0.167 ns and
# line interval kept
[[goal]]
figure = "power_mw"
max = 154.17

[[goal]]
figure = "setup_slack_ns"
min = 0.167

[[goal]]
figure = "bench_line_interval_cycles"
max = 7408
