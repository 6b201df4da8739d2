# The kit's extra DRC rules on the metal ECO's database of release 1.2, in a run of their own from the
# copy with both patches. Its configuration leaves them out, since they run on one core over the whole die.
include = ["signoff/fdms_eco2.limits.toml"]
name = "fdms_eco2"
design = "design.json"

[files]
synth = "build/fdms/results/ihp-sg13g2/fdms/base/1_2_yosys.v"
def = "build/fdms/final.def"
gds = "build/fdms/final.gds"

[decks]
extra_rules = true

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
