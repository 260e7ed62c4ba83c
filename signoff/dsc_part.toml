include = "signoff/dsc_part.limits.toml"
design = "designs/dsc_part.json"

[files]
synth = "build/dsc_part/synth/synth.v"
def = "build/dsc_part/final/final.def"
gds = "build/dsc_part/final/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
