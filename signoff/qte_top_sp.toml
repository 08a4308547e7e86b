# Quantizer trial engine, top level of release 4.0: release 2.2's top in
# the second revision's slot, on release 4.0's partition with single-port
# level buffers
include = "signoff/qte_top_sp.limits.toml"
design = "designs/qte_top_sp.json"

[vars]
# Build folder of the layout under judgement
build = "build"
# Folder of the release's levels under the build folder; the top's netlist
# is release 2.2's
revision = "sp"
partition_views = "$build/$revision/qte_trial"
partition_report = "$build/signoff/qte_trial_sp/report.json"

[files]
synth = "$build/lp/qte_top/synth.v"
def = "$build/$revision/qte_top/final.def"
gds = "$build/$revision/qte_top/final.gds"

# Memories, at both levels, and the hardened partition
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# The partition's views come from its routed database; CI's early checks
# point them at views of the placed partition instead.
[[macro]]
name = "qte_trial"
lef = "$partition_views/qte_trial.lef"
gds = "$build/$revision/qte_trial/final.gds"
report = "$partition_report"
lib = { slow = "$partition_views/qte_trial_slow_1p08V_125C.lib", typical = "$partition_views/qte_trial_typ_1p20V_25C.lib", fast = "$partition_views/qte_trial_fast_1p32V_m40C.lib" }

[[mode]]
name = "func"
sdc = ["constraints/qte_top_135.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qte_top.shift.sdc"]

# Drivers and loads of the neighbours
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "mux_*"
load_ff = 20

# Scan ports: half the period of the chain's clock, in both modes
[[timing.port]]
name = "scan_*"
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
load_ff = 20

# Functional ports keep their budgets while shifting
[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = "out_*"
modes = ["shift"]
output_ns = [0.0, 3.9]

[[timing.port]]
name = "mux_*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# Reset pins
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_mux_n"]
modes = ["func"]
reason = "each reset pin is sampled by two-flop synchronizers in the domains that it clears"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_mux_n"]
modes = ["shift"]
reason = "in scan mode every internal reset is forced to its pin after the last flop, so no scan flop drives a clear"

# North link handshakes, on request and acknowledge levels
[[crossing]]
scheme = "synchroniser"
from = ["u_link.alloc_request", "u_rate.alloc_acknowledge", "u_complexity.message_request", "u_link.message_acknowledge"]
reason = "four-phase handshakes between clk_mux and clk_core, each level through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_link.alloc_channel", "u_link.alloc_drain"]
reason = "the allocation is held still from before alloc_request rises until the core's acknowledge has been seen low"

[[crossing]]
scheme = "qualified"
from = ["u_complexity.message_channel", "u_complexity.message_picture_type", "u_complexity.message_overrun", "u_complexity.message_complexity", "u_complexity.message_bits"]
reason = "the message is held still from before message_request rises until the link's acknowledge has been seen"

# Reset views of the other domain
[[crossing]]
scheme = "synchroniser"
from = ["u_reset.link_local_n"]
reason = "the link's timed reset reaches the core through a two-flop synchronizer"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in after the floorplan, and the RTL ties scan_out low"
