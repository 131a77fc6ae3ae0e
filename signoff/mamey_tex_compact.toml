include = "signoff/mamey_tex_compact.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/mamey_tex_compact/synth.v"
odb = "build/mamey_tex_compact/final.odb"
gds = "build/mamey_tex_compact/final.gds"

# corners
# the derivative is built on the updated kit, so every corner takes the kit update's scaled
# extraction rules
[[corner]]
name = "SS"
role = "slow"
rcx = "build/mamey_tex_eco/kit/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
rcx = "build/mamey_tex_eco/kit/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
rcx = "build/mamey_tex_eco/kit/rcx_patterns.rules"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched into nine chains after synthesis"

# shift mode keeps the functional budgets; both clocks run at 10 ns there
[[timing.port]]
name = "tex_*"
modes = ["shift"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]

[[timing.port]]
name = "smp_*"
modes = ["shift"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.365]

# scan ports are timed against their chain's clock
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# crossings between core_clk and ring_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_core_registers.ack", "u_ring_node.request"]
reason = "four-phase handshake levels, each into a two-flop synchronizer of the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_core_registers.ack_busy", "u_core_registers.ack_data"]
to = ["u_ring_node.held_word"]
reason = "the answer is held stable beside the acknowledge and loaded only after the synchronized acknowledge rises"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.held_word"]
to = ["u_core_registers.command_data_reg", "u_core_registers.command_reg", "u_core_registers.ring_wdata", "u_core_registers.ring_write"]
reason = "the command is held stable beside the request and loaded only after the synchronized request rises"

# reset inputs
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.u_sync.stage1"]
modes = ["func"]
reason = "core reset sampled on both edges by a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.u_sync.stage1", "u_core_registers.u_ring_reset_sync.stage1"]
modes = ["func"]
reason = "ring reset sampled on both edges by a two-flop synchronizer in the ring domain, and by one in the core domain that arms the crossing"

# power over the running stream of the workload
[power]
workload = "test=workload"
from_ns = "stream_start_ns"
to_ns = "stream_end_ns"

# feed points 40 um apart on every M9 stripe, as the integration notes require of the
# parent grid; written by flow/feed_points.tcl from the final database
sources.VDD = [["M9", 6.160, 21.020], ["M9", 6.160, 61.020], ["M9", 6.160, 101.020], ["M9", 14.800, 21.020], ["M9", 14.800, 61.020], ["M9", 14.800, 101.020], ["M9", 23.440, 21.020], ["M9", 23.440, 61.020], ["M9", 23.440, 101.020], ["M9", 32.080, 21.020], ["M9", 32.080, 61.020], ["M9", 32.080, 101.020], ["M9", 40.720, 21.020], ["M9", 40.720, 61.020], ["M9", 40.720, 101.020], ["M9", 49.360, 21.020], ["M9", 49.360, 61.020], ["M9", 49.360, 101.020], ["M9", 58.000, 21.020], ["M9", 58.000, 61.020], ["M9", 58.000, 101.020], ["M9", 66.640, 21.020], ["M9", 66.640, 61.020], ["M9", 66.640, 101.020], ["M9", 75.280, 21.020], ["M9", 75.280, 61.020], ["M9", 75.280, 101.020], ["M9", 83.920, 21.020], ["M9", 83.920, 61.020], ["M9", 83.920, 101.020], ["M9", 92.560, 21.020], ["M9", 92.560, 61.020], ["M9", 92.560, 101.020], ["M9", 101.200, 21.020], ["M9", 101.200, 61.020], ["M9", 101.200, 101.020], ["M9", 109.840, 21.020], ["M9", 109.840, 61.020], ["M9", 109.840, 101.020], ["M9", 118.480, 21.020], ["M9", 118.480, 61.020], ["M9", 118.480, 101.020], ["M9", 127.120, 21.020], ["M9", 127.120, 61.020], ["M9", 127.120, 101.020], ["M9", 135.760, 21.020], ["M9", 135.760, 61.020], ["M9", 135.760, 101.020], ["M9", 144.400, 21.020], ["M9", 144.400, 61.020], ["M9", 144.400, 101.020], ["M9", 153.040, 21.020], ["M9", 153.040, 61.020], ["M9", 153.040, 101.020]]
sources.VSS = [["M9", 4.160, 21.020], ["M9", 4.160, 61.020], ["M9", 4.160, 101.020], ["M9", 12.800, 21.020], ["M9", 12.800, 61.020], ["M9", 12.800, 101.020], ["M9", 21.440, 21.020], ["M9", 21.440, 61.020], ["M9", 21.440, 101.020], ["M9", 30.080, 21.020], ["M9", 30.080, 61.020], ["M9", 30.080, 101.020], ["M9", 38.720, 21.020], ["M9", 38.720, 61.020], ["M9", 38.720, 101.020], ["M9", 47.360, 21.020], ["M9", 47.360, 61.020], ["M9", 47.360, 101.020], ["M9", 56.000, 21.020], ["M9", 56.000, 61.020], ["M9", 56.000, 101.020], ["M9", 64.640, 21.020], ["M9", 64.640, 61.020], ["M9", 64.640, 101.020], ["M9", 73.280, 21.020], ["M9", 73.280, 61.020], ["M9", 73.280, 101.020], ["M9", 81.920, 21.020], ["M9", 81.920, 61.020], ["M9", 81.920, 101.020], ["M9", 90.560, 21.020], ["M9", 90.560, 61.020], ["M9", 90.560, 101.020], ["M9", 99.200, 21.020], ["M9", 99.200, 61.020], ["M9", 99.200, 101.020], ["M9", 107.840, 21.020], ["M9", 107.840, 61.020], ["M9", 107.840, 101.020], ["M9", 116.480, 21.020], ["M9", 116.480, 61.020], ["M9", 116.480, 101.020], ["M9", 125.120, 21.020], ["M9", 125.120, 61.020], ["M9", 125.120, 101.020], ["M9", 133.760, 21.020], ["M9", 133.760, 61.020], ["M9", 133.760, 101.020], ["M9", 142.400, 21.020], ["M9", 142.400, 61.020], ["M9", 142.400, 101.020], ["M9", 151.040, 21.020], ["M9", 151.040, 61.020], ["M9", 151.040, 101.020]]
