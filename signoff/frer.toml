include = "signoff/frer.limits.toml"
design = "design.json"

[files]
synth = "build/frer/synth/frer.v"
def = "build/frer/final/frer.def"
gds = "build/frer/final/frer.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"
