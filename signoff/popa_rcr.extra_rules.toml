# The kit's extra DRC rules on the final GDS, for a run of the drc check alone. The main
# configuration leaves them out, because they take over an hour on this die.
include = "signoff/popa_rcr.limits.toml"
name = "popa_rcr"
design = "design.json"

[files]
synth = "build/synth/popa_rcr.v"
def = "build/flow_b/results/ihp-sg13g2/popa_rcr/base/6_final.def"
gds = "build/flow_b/results/ihp-sg13g2/popa_rcr/base/6_final.gds"

[decks]
extra_rules = true

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_2048x64_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_1024x64_c2_bm_bist.sv"]
