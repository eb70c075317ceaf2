# The kit's whole DRC deck, its extra rules included, on one level's GDS. Run
# it with --only drc: make drc-full (the base) and make drc-full-eco (the B
# stepping). The levels' own configurations leave the extra rules out
# ([decks] extra_rules = false, as a release run above 10,000 cells does).
# -D stage=eco/round3 takes the B stepping's database and GDS.
include = "signoff/frer_common.toml"
design = "design.json"

# the extra rules run on one core: over an hour at this size
patience = 4

[vars]
build = "build/frer"
stage = "final"

[files]
synth = "$build/synth/frer.v"
def = "$build/$stage/frer.def"
# the GDS with the block's own metal fill, as delivered
gds = "$build/$stage/fill/frer.gds"

# the filler rules of the extra deck (Fil.a1, .b, .d) read the fill; the
# density rules run as well
[decks]
density = true

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
