# The kit's extra DRC rules on the derivative's final GDS, for a run of the drc check alone. The main
# configuration leaves them out, because they take over an hour on this die.
include = "signoff/popa_rcr_460.limits.toml"
name = "popa_rcr_460"
design = "designs/popa_rcr_460.json"

[files]
synth = "build/popa_rcr_460/synth/popa_rcr_460.v"
def = "build/popa_rcr_460/flow/results/ihp-sg13g2/popa_rcr_460/base/6_final.def"
gds = "build/popa_rcr_460/flow/results/ihp-sg13g2/popa_rcr_460/base/6_final.gds"

[decks]
extra_rules = true

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_2048x64_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv"]
