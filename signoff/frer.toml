include = "signoff/frer_common.toml"
design = "design.json"

# the flow's build folder; -D build=... times another copy of the flow
[vars]
build = "build/frer"

[files]
synth = "$build/synth/frer.v"
def = "$build/final/frer.def"
gds = "$build/final/frer.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# the kit's extra DRC rules are left out here, as in a release run above 10,000
# cells; signoff/frer_decks.toml runs them on this level's GDS (make drc-full)
[decks]
extra_rules = false
