# Trial partition of release 4.0, with one single-port 256x48 level buffer
# SRAM a lane
include = "signoff/qte_trial_sp.limits.toml"
design = "designs/qte_trial_sp.json"

[vars]
# Build folder of the layout under judgement
build = "build"
# Folder of the release's levels under the build folder
revision = "sp"

[files]
synth = "$build/$revision/qte_trial/synth.v"
def = "$build/$revision/qte_trial/final.def"
gds = "$build/$revision/qte_trial/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# The top's memories, for the bench that tests the partition where it stands
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/qte_trial_135.func.sdc"]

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

# The partition at its own ports, with the locked bench
[[extra_bench]]
top = "qte_trial_tb"
files = ["build/sp/src/rtl/qte_pkg.sv", "build/sp/src/rtl/qte_check_enable.sv", "build/sp/src/rtl/ihp/qte_clock_gate.sv", "build/sp/src/rtl/ihp/qte_sram_1p_256x48.sv",
         "build/sp/src/rtl/qte_quantizer.sv", "build/sp/src/rtl/qte_vlc_length.sv", "build/sp/src/rtl/qte_lane.sv", "build/sp/src/rtl/qte_scale_table.sv",
         "build/sp/src/rtl/qte_level_buffer.sv", "build/sp/src/rtl/qte_trial.sv", "build/sp/src/tb/qte_model_pkg.sv", "build/sp/src/tb/qte_trial_bench_pkg.sv",
         "build/sp/src/tb/qte_trial_tb.sv"]
plusargs = ["+test=basic +seed=1", "+test=extremes +seed=2", "+test=protocol +seed=3", "+test=reset +seed=4",
            "+test=stray +seed=5", "+test=random +seed=6", "+test=random +seed=7"]

# Release 4.0's own cases of the single-port level buffers, on the locked
# bench's classes
[[extra_bench]]
top = "qte_trial_sp_tb"
files = ["build/sp/src/rtl/qte_pkg.sv", "build/sp/src/rtl/qte_check_enable.sv", "build/sp/src/rtl/ihp/qte_clock_gate.sv", "build/sp/src/rtl/ihp/qte_sram_1p_256x48.sv",
         "build/sp/src/rtl/qte_quantizer.sv", "build/sp/src/rtl/qte_vlc_length.sv", "build/sp/src/rtl/qte_lane.sv", "build/sp/src/rtl/qte_scale_table.sv",
         "build/sp/src/rtl/qte_level_buffer.sv", "build/sp/src/rtl/qte_trial.sv", "build/sp/src/tb/qte_model_pkg.sv", "build/sp/src/tb/qte_trial_bench_pkg.sv",
         "build/sp/src/tb/qte_trial_sp_cases_pkg.sv", "build/sp/src/tb/qte_trial_sp_tb.sv"]
plusargs = ["+test=sp_gaps +seed=1", "+test=sp_wrap +seed=3", "+test=sp_lanes +seed=4", "+test=sp_early +seed=5",
            "+test=sp_reset +seed=6", "+test=sp_pressure +seed=8", "+test=sp_rule +seed=9"]

# The outline of 86 rows at the top's column width, sized at 53% from the
# synthesized area
[[goal]]
figure = "core_width_um"
min = 2227.8
max = 2228.5

[[goal]]
figure = "core_height_um"
min = 324.7
max = 325.5

[[goal]]
figure = "die_width_um"
min = 2237.4
max = 2238.1

[[goal]]
figure = "die_height_um"
min = 332.2
max = 333.0

[[goal]]
figure = "utilisation_pct"
max = 53.0
