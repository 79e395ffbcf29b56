# ============================================================================
# ref_builder.common.toml : top-level settings of the sign-off
# ============================================================================
patience = 4

# ----------------------------------------------------------------------------
# Power window: the sustained stream of the workload run, from the first beat
# to the last, so that power and drop are judged at full input rate. Each
# partition copy is loaded with the partition's own run over the same window.
# ----------------------------------------------------------------------------
[power]
from_ns = "stream_start_ns"
to_ns   = "stream_end_ns"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["flow/sdc/ref_builder.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/sdc/ref_builder.shift.sdc"]

# ----------------------------------------------------------------------------
# Macros and the hardened partition
# ----------------------------------------------------------------------------
# The kit's view charges a placeholder 1.345 pJ a clock edge. The copy without
# internal power and leakage leaves the specification's 1.2 mW a macro.
[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]
lib   = { slow = "build/platform/asap7/lib/power/fakeregfile_128x64.lib", typical = "build/platform/asap7/lib/power/fakeregfile_128x64.lib", fast = "build/platform/asap7/lib/power/fakeregfile_128x64.lib" }

# The kit's view charges a placeholder 1.345 pJ a clock edge. The copy without
# internal power and leakage leaves the specification's 1.2 mW a macro.
[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]
lib   = { slow = "build/platform/asap7/lib/power/fakeram7_128x64.lib", typical = "build/platform/asap7/lib/power/fakeram7_128x64.lib", fast = "build/platform/asap7/lib/power/fakeram7_128x64.lib" }

[[macro]]
name = "ref_partition"
lef  = "build/ref_partition/views_final/ref_partition.lef"
gds  = "build/ref_partition/6_final.gds"
lib  = { slow = "build/ref_partition/views_final/ref_partition_ss.lib", typical = "build/ref_partition/views_final/ref_partition_tt.lib", fast = "build/ref_partition/views_final/ref_partition_ff.lib" }

# ----------------------------------------------------------------------------
# Inserted logic and allowed structure
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
reason = "scan flops are swapped in after synthesis and stitched after global placement; the spare cells and spare scan flops, inserted before global placement, drive no output or functional register, and the spare flops hold a constant in func"

[[allow]]
what   = "unread_input"
names  = ["fs_side[28]", "fs_side[29]", "fs_side[30]", "fs_side[31]"]
reason = "reserved sideband bits, ignored by the specification"

[[allow]]
what   = "unread_input"
names  = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "the byte offset within a 32-bit register"

# ----------------------------------------------------------------------------
# Port budgets beyond the specification's
# ----------------------------------------------------------------------------
[[timing.port]]
name   = ["clk"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name     = ["rst_n", "axi_phase"]
input_ns = [0.0, 0.5]
driver   = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name   = ["scan_en"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name     = ["scan_in*"]
modes    = ["func"]
input_ns = [0.0, 0.1]
driver   = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [0.0, 0.1]
load_ff   = 3.0

[[timing.port]]
name     = ["scan_in*"]
modes    = ["shift"]
input_ns = [0.0, 5.0]
driver   = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = ["scan_out*"]
modes     = ["shift"]
output_ns = [0.0, 5.0]
load_ff   = 3.0

[[timing.port]]
name     = ["fs_*"]
modes    = ["shift"]
input_ns = [0.0, 0.5]
driver   = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = ["det_*"]
modes     = ["shift"]
output_ns = [0.0, 0.4]
load_ff   = 3.0

[[timing.port]]
name      = ["s_axi_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.9]
output_ns = [0.0, 0.9]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 3.0
