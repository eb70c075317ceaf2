include = "signoff/frer_common.toml"
design = "design.json"

# B stepping: the routed base after the timing ECO rounds at 162.5 MHz
# -D stage=eco/roundN signs off another round, -D stage=final the base at this clock
[vars]
build = "build/frer"
stage = "eco/round3"

# the density rules run over 800 um windows of a 3 x 2 mm die
patience = 4

[files]
synth = "$build/synth/frer.v"
def = "$build/$stage/frer.def"
# the GDS with the block's own metal fill (scripts/metal_fill.py), as delivered
gds = "$build/$stage/fill/frer.gds"

# 6.154 ns core and 12.308 ns CSR clock, with the port budgets at the same
# shares of the period
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_PERIOD = "6.154" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[goal]]
figure = "period_ns"
max = 6.154

# the routed base as the flow rebuilds it
[frozen]
start = "$build/final/frer.def"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
reason = "the ECO rounds only resize cells, add or remove buffers and move cells on the routed base"

# the workload at the B stepping's clock
[power]
workload = "test=workload +period_ns=6.154"

# the kit's extra DRC rules are left out here, as in a release run above 10,000
# cells; signoff/frer_decks.toml runs them on this level's GDS (make drc-full)
[decks]
extra_rules = false
# the kit's density rules on the delivered, filled GDS
density = true
