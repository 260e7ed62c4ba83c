include = "signoff/dsc_top.limits.toml"
design = "design.json"

[files]
synth = "build/dsc_top/synth/synth.v"
def = "build/dsc_top/final/final.def"
gds = "build/dsc_top/final/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "dsc_part"
lef = "build/dsc_part/views/dsc_part.lef"
gds = "build/dsc_part/final/final.gds"
lib = { slow = "build/dsc_part/views/dsc_part_slow.lib", typical = "build/dsc_part/views/dsc_part_typ.lib", fast = "build/dsc_part/views/dsc_part_fast.lib" }
