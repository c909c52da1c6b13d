include = "signoff/collagen.limits.toml"
design = "design.json"

[files]
synth = "build/collagen/synth/collagen_chip.v"
def = "build/collagen/final/collagen_chip.def"
gds = "build/collagen/final/collagen_chip.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/collagen_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/collagen_shift.sdc"]
