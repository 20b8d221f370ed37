# ------------------------------------------------------------------
# yoakum_qm.toml  Sign-off configuration of the yoakum_qm block
# ------------------------------------------------------------------

include = "signoff/yoakum_qm.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/flow/results/1_synth.v"
odb   = "build/flow/results/final.odb"
gds   = "build/flow/results/final.gds"

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/constraints/func.sdc"]

[[mode]]
name = "scan"
sdc  = ["flow/constraints/scan.sdc"]

[[mode]]
name = "mbist"
sdc  = ["flow/constraints/mbist.sdc"]
