include = "signoff/eos_lane.limits.toml"
design = "designs/eos_lane.json"

# The gate-level workload run that gives the activity for power and IR drop
# had no verdict after the default 40 minutes on the routed lane.
patience = 3

[vars]
build = "build"
stage = "6_final"

[files]
synth = "$build/eos_lane/results/asap7/eos_lane/base/1_2_yosys.v"
odb = "$build/eos_lane/results/asap7/eos_lane/base/$stage.odb"
gds = "$build/eos_lane/results/asap7/eos_lane/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/eos_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/eos_lane.shift.sdc"]

# the lane's own port budgets, from the top's registers
[[timing.port]]
name = "rx_data*"
modes = ["func"]
input_ns = [0.0, 1.5]

[[timing.port]]
name = "rx_fs"
modes = ["func"]
input_ns = [0.0, 1.5]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "pw_*"
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "gp_*"
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "me_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "st_*"
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.3]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.3]

# every other port meets the top's registers on scan_clk while shifting
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# The lane's own ports, for cases that the top hides: the top ignores
# register requests until its own reset ends.
[[extra_bench]]
top = "eos_lane_tb"
files = ["tb/eos_lane_tb.sv"]
plusargs = ["+test=resets"]
timescale = "1ns/1ps"

# SRAMs of the rest of the design, which the bench simulates around the lane
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

# register port bits beyond the lane's widest fields
[[allow]]
what = "unread_input"
names = ["cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "the widest writable field of the lane's registers is MEMBER_CONFIG[18:0], so write data bits 31 to 19 are not stored"

[[allow]]
what = "constant_output"
names = ["cfg_rdata[29]", "cfg_rdata[30]", "cfg_rdata[31]", "me_mfi[3]"]
reason = "the lane's registers have no field above bit 28 (MEMBER_STATUS), so read data bits 31 to 29 read 0, and me_mfi carries MFI1 = 7 in its low four bits, whose bit 3 is always 0"

# lock-up latches at the ends of the rx chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each rx_clk scan chain ends on a latch open while its clock is low, so that scan_out changes half a scan_clk cycle after the rx tree's edge: the rx tree is shorter than the core tree, whose mean arrival the scan ports' budgets count from, and without the latch the top read -645.3 ps of shift-mode hold at those scan_out ports"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops and stitches the chains after synthesis"

# crossings between rx_clk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_buffer_write.write_gray", "u_buffer_read.read_gray", "u_buffer_read.read_pointer[3]"]
reason = "Gray pointers of the elastic buffer, one eos_sync for each bit; synthesis shares the read pointer's top bit with its Gray code"

[[crossing]]
scheme = "synchroniser"
from = ["u_buffer_write.overflow_toggle", "u_framer.state[1]"]
reason = "the overflow toggle and the framer's in-frame state, each through one eos_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.second", "u_rx_reset.second"]
reason = "each side's synchronized reset, which the other side sees through an eos_sync and uses to hold its pointer at zero"

[[crossing]]
scheme = "qualified"
from = ["u_buffer_write.storage"]
reason = "elastic buffer words, read only once the Gray write pointer that covers them has passed its synchronizer"

[[crossing]]
scheme = "reset"
from = ["rx_rst_n", "core_rst_n"]
modes = ["func"]
reason = "raw reset pins, asserted asynchronously and released through their reset synchronizers"

[[crossing]]
scheme = "other"
from = ["rx_rst_n", "core_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers while shifting"
