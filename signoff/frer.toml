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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan swap and the chains are made after the floorplan and after the first placement, and the RTL ties scan_out low"

[power]
mode = "func"
