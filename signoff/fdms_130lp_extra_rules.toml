# The kit's extra DRC rules on the low-power database of release 1.4, in a run of their own from its
# copy. Its configuration leaves them out, since they run on one core over the whole die.
include = ["signoff/fdms_130lp.limits.toml"]
name = "fdms_130lp"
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
