include = ["signoff/bfe.limits.toml", "signoff/power_sources.toml", "signoff/bfe_design.toml"]
design = "design.json"

[files]
synth = "build/synth/bfe.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# the extra rules run on one core for over an hour at this size, and a release leaves them out. The
# configuration bfe_extra_rules runs them with the same design and limits.
[decks]
extra_rules = false
