include = "signoff/rac.limits.toml"
design = "design.json"

[files]
synth = "build/rac/synth/rac.v"
odb = "build/rac/final/rac.odb"
gds = "build/rac/final/rac.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = ["tb/sram_models.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/sram_models.sv"]
