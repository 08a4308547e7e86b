# Trial partition on IHP SG13G2
include = "signoff/qte_trial.limits.toml"
design = "designs/qte_trial.json"

[files]
synth = "build/qte_trial/synth.v"
def = "build/qte_trial/final.def"
gds = "build/qte_trial/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# The top's memories, for the bench that tests the partition where it stands
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/qte_trial.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qte_trial.shift.sdc"]

# Partition ports: half the core period on each side, driven and loaded like
# the top's own cells
[[timing.port]]
name = "*"
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_out*"
load_ff = 20

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in after the floorplan, and the RTL ties scan_out low"
