include = "signoff/chiayi_de_ihp_eco1.limits.toml"
design = "designs/chiayi_de_ihp_eco1.json"

[files]
synth = "build/eco1/src/build/chiayi_de_ihp/synth.v"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
