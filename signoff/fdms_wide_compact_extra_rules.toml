# The kit's extra DRC rules on release 2.1, the area-recovered derivative, in a run of their own from its
# copy. Its configuration leaves them out, since they run on one core over the whole die.
include = ["signoff/fdms_wide_compact.limits.toml"]
name = "fdms_wide_compact"
design = "design.json"

[files]
synth = "build/fdms/results/ihp-sg13g2/fdms/base/1_2_yosys.v"
def = "build/fdms/final.def"
gds = "build/fdms/final.gds"

[decks]
extra_rules = true

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"
