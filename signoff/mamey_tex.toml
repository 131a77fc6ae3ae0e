include = "signoff/mamey_tex.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/mamey_tex/synth.v"
odb = "build/mamey_tex/final.odb"
gds = "build/mamey_tex/final.gds"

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
to = ["u_ring_reset.u_sync.stage1"]
modes = ["func"]
reason = "ring reset sampled on both edges by a two-flop synchronizer"

# power over the running stream of the workload
[power]
workload = "test=workload"
from_ns = "stream_start_ns"
to_ns = "stream_end_ns"
