include = "signoff/eos_top.limits.toml"
design = "design.json"
# The top holds about 200,000 cells beside four lanes, several times the
# lane, and every tool's time-out is stretched to match.
patience = 4

[vars]
build = "build"

[files]
synth = "$build/eos_top/results/asap7/eos_top/base/1_2_yosys.v"
odb = "$build/eos_top/results/asap7/eos_top/base/6_final.odb"
gds = "$build/eos_top/results/asap7/eos_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/eos_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/eos_top.shift.sdc"]

# the functional ports meet the tester on scan_clk while shifting
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[macro]]
name = "eos_lane"
lef = "$build/eos_lane/results/asap7/eos_lane/base/eos_lane.lef"
gds = "$build/eos_lane/results/asap7/eos_lane/base/6_final.gds"
lib = { slow = "$build/eos_lane/results/asap7/eos_lane/base/eos_lane_slow.lib", typical = "$build/eos_lane/results/asap7/eos_lane/base/eos_lane_typical.lib", fast = "$build/eos_lane/results/asap7/eos_lane/base/eos_lane_fast.lib" }

# The raw core reset reaches the top's reset synchronizer, and each lane
# synchronizes its own resets inside. The crossing search does not see
# inside a lane, so the lane's reset pins, and the lane outputs that its
# core_clk registers drive, are entered here; they come before the reset
# entry, which would otherwise take the lanes' reset pins.
[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["g_lane[*].u_lane.core_rst_n"]
modes = ["func"]
reason = "each lane releases its core reset through its own synchronizer (eos_reset_sync on core_clk), inside the lane"

[[crossing]]
scheme = "other"
from = ["rx_rst_n*"]
to = ["g_lane[*].u_lane.rx_rst_n"]
reason = "each lane releases its rx reset through its own synchronizer (eos_reset_sync on rx_clk), inside the lane"

[[crossing]]
scheme = "other"
from = ["g_lane[*].u_lane.cfg_rdata", "g_lane[*].u_lane.me_mfi"]
reason = "registers of the lane's core_clk domain (its register block and event queue), read by the top's core_clk registers and timed as synchronous paths through the lane's timing view"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["g_lane[*].u_lane.scan_in"]
modes = ["func"]
reason = "the tester holds scan_in still in the functional mode; it is used only while shifting"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "core reset pin, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift"]
reason = "the reset synchronizer is bypassed by scan_mode while shifting"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops and stitches the chains after synthesis"

# the read controller held to 15 steps in 16 cycles, 7.5 bytes per cycle,
# must fail the workload's drain rate
[[fault]]
patch = "tests/faults/read_rate_cap.patch"
fails = "bench:run/test=workload"
