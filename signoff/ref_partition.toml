# ============================================================================
# ref_partition.toml : sign-off configuration of the hardened partition
# ============================================================================
include = "signoff/ref_partition.limits.toml"
design  = "designs/ref_partition.json"

[files]
synth = "build/ref_partition/1_synth.v"
odb   = "build/ref_partition/6_final.odb"
gds   = "build/ref_partition/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["flow/sdc/ref_partition.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/sdc/ref_partition.shift.sdc"]

# ----------------------------------------------------------------------------
# Macros and inserted logic
# ----------------------------------------------------------------------------
# The kit's view charges a placeholder 1.345 pJ a clock edge. The copy without
# internal power and leakage leaves the specification's 1.2 mW a macro.
[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]
lib   = { slow = "build/platform/asap7/lib/power/fakeram7_128x64.lib", typical = "build/platform/asap7/lib/power/fakeram7_128x64.lib", fast = "build/platform/asap7/lib/power/fakeram7_128x64.lib" }

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
reason = "scan flops are swapped in after synthesis and stitched after global placement; the spare cells and spare scan flops, inserted before global placement, drive no output or functional register, and the spare flops hold a constant in func"

# ----------------------------------------------------------------------------
# Power window: the sustained stream of the workload run, from the first beat
# to the last, so that power and drop are judged at full input rate and not
# averaged over the idle set-up and drain of the run.
# ----------------------------------------------------------------------------
[power]
from_ns = "stream_start_ns"
to_ns   = "stream_end_ns"

# ----------------------------------------------------------------------------
# Port budgets of the partition
# ----------------------------------------------------------------------------
[[timing.port]]
name   = ["clk"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name     = ["in_*", "cfg_trim", "rst_n"]
input_ns = [0.0, 0.4]
driver   = "SDFHx1_ASAP7_75t_R"

[[timing.port]]
name      = ["out_*"]
output_ns = [0.0, 0.5]
load_ff   = 3.0

[[timing.port]]
name   = ["scan_en"]
driver = "SDFHx1_ASAP7_75t_R"

[[timing.port]]
name     = ["scan_in*"]
modes    = ["func"]
input_ns = [0.0, 0.1]
driver   = "SDFHx1_ASAP7_75t_R"

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [0.0, 0.1]
load_ff   = 3.0

[[timing.port]]
name     = ["scan_in*"]
modes    = ["shift"]
input_ns = [0.0, 5.5]
driver   = "SDFHx1_ASAP7_75t_R"

[[timing.port]]
name      = ["scan_out*"]
modes     = ["shift"]
output_ns = [0.0, 5.5]
load_ff   = 3.0
