include = "signoff/mamey_tex.limits.toml"
design = "design.json"
patience = 3

# the ECO starts from the frozen block's synthesis, so equivalence is proved against that netlist
[files]
synth = "build/mamey_tex/synth.v"
odb = "build/mamey_tex_eco/final.odb"
gds = "build/mamey_tex_eco/final.gds"

# corners
# ASAP7 ships one set of extraction rules, so every corner takes the kit update's scaled copy.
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

# frozen block
[frozen]
start = "build/mamey_tex/final.odb"
keep = ["logic", "pins", "pin_order", "outline"]

# ECO bounds
# The ECO may move or resize at most 6% of the frozen block's 45,816 standard cells (2,748 on run
# r7), banned cells aside. signoff counts the banned swaps among resized cells and a banned cell
# that had to move among moved ones, so only moves are bounded here, a little tighter than the
# rule. make changed-share judges the share itself.
[[goal]]
figure = "cells_moved"
max = 2748

# core clock skew as the integration notes allow it
[[goal]]
figure = "clock_skew_ns"
max = 0.080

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
sources.VDD = [["M9", 6.160, 5.340], ["M9", 6.160, 45.340], ["M9", 6.160, 85.340], ["M9", 6.160, 125.340], ["M9", 14.800, 5.340], ["M9", 14.800, 45.340], ["M9", 14.800, 85.340], ["M9", 14.800, 125.340], ["M9", 23.440, 5.340], ["M9", 23.440, 45.340], ["M9", 23.440, 85.340], ["M9", 23.440, 125.340], ["M9", 32.080, 5.340], ["M9", 32.080, 45.340], ["M9", 32.080, 85.340], ["M9", 32.080, 125.340], ["M9", 40.720, 5.340], ["M9", 40.720, 45.340], ["M9", 40.720, 85.340], ["M9", 40.720, 125.340], ["M9", 49.360, 5.340], ["M9", 49.360, 45.340], ["M9", 49.360, 85.340], ["M9", 49.360, 125.340], ["M9", 58.000, 5.340], ["M9", 58.000, 45.340], ["M9", 58.000, 85.340], ["M9", 58.000, 125.340], ["M9", 66.640, 5.340], ["M9", 66.640, 45.340], ["M9", 66.640, 85.340], ["M9", 66.640, 125.340], ["M9", 75.280, 5.340], ["M9", 75.280, 45.340], ["M9", 75.280, 85.340], ["M9", 75.280, 125.340], ["M9", 83.920, 5.340], ["M9", 83.920, 45.340], ["M9", 83.920, 85.340], ["M9", 83.920, 125.340], ["M9", 92.560, 5.340], ["M9", 92.560, 45.340], ["M9", 92.560, 85.340], ["M9", 92.560, 125.340], ["M9", 101.200, 5.340], ["M9", 101.200, 45.340], ["M9", 101.200, 85.340], ["M9", 101.200, 125.340], ["M9", 109.840, 5.340], ["M9", 109.840, 45.340], ["M9", 109.840, 85.340], ["M9", 109.840, 125.340], ["M9", 118.480, 5.340], ["M9", 118.480, 45.340], ["M9", 118.480, 85.340], ["M9", 118.480, 125.340], ["M9", 127.120, 5.340], ["M9", 127.120, 45.340], ["M9", 127.120, 85.340], ["M9", 127.120, 125.340], ["M9", 135.760, 5.340], ["M9", 135.760, 45.340], ["M9", 135.760, 85.340], ["M9", 135.760, 125.340], ["M9", 144.400, 5.340], ["M9", 144.400, 45.340], ["M9", 144.400, 85.340], ["M9", 144.400, 125.340], ["M9", 153.040, 5.340], ["M9", 153.040, 45.340], ["M9", 153.040, 85.340], ["M9", 153.040, 125.340], ["M9", 161.680, 5.340], ["M9", 161.680, 45.340], ["M9", 161.680, 85.340], ["M9", 161.680, 125.340]]
sources.VSS = [["M9", 4.160, 5.340], ["M9", 4.160, 45.340], ["M9", 4.160, 85.340], ["M9", 4.160, 125.340], ["M9", 12.800, 5.340], ["M9", 12.800, 45.340], ["M9", 12.800, 85.340], ["M9", 12.800, 125.340], ["M9", 21.440, 5.340], ["M9", 21.440, 45.340], ["M9", 21.440, 85.340], ["M9", 21.440, 125.340], ["M9", 30.080, 5.340], ["M9", 30.080, 45.340], ["M9", 30.080, 85.340], ["M9", 30.080, 125.340], ["M9", 38.720, 5.340], ["M9", 38.720, 45.340], ["M9", 38.720, 85.340], ["M9", 38.720, 125.340], ["M9", 47.360, 5.340], ["M9", 47.360, 45.340], ["M9", 47.360, 85.340], ["M9", 47.360, 125.340], ["M9", 56.000, 5.340], ["M9", 56.000, 45.340], ["M9", 56.000, 85.340], ["M9", 56.000, 125.340], ["M9", 64.640, 5.340], ["M9", 64.640, 45.340], ["M9", 64.640, 85.340], ["M9", 64.640, 125.340], ["M9", 73.280, 5.340], ["M9", 73.280, 45.340], ["M9", 73.280, 85.340], ["M9", 73.280, 125.340], ["M9", 81.920, 5.340], ["M9", 81.920, 45.340], ["M9", 81.920, 85.340], ["M9", 81.920, 125.340], ["M9", 90.560, 5.340], ["M9", 90.560, 45.340], ["M9", 90.560, 85.340], ["M9", 90.560, 125.340], ["M9", 99.200, 5.340], ["M9", 99.200, 45.340], ["M9", 99.200, 85.340], ["M9", 99.200, 125.340], ["M9", 107.840, 5.340], ["M9", 107.840, 45.340], ["M9", 107.840, 85.340], ["M9", 107.840, 125.340], ["M9", 116.480, 5.340], ["M9", 116.480, 45.340], ["M9", 116.480, 85.340], ["M9", 116.480, 125.340], ["M9", 125.120, 5.340], ["M9", 125.120, 45.340], ["M9", 125.120, 85.340], ["M9", 125.120, 125.340], ["M9", 133.760, 5.340], ["M9", 133.760, 45.340], ["M9", 133.760, 85.340], ["M9", 133.760, 125.340], ["M9", 142.400, 5.340], ["M9", 142.400, 45.340], ["M9", 142.400, 85.340], ["M9", 142.400, 125.340], ["M9", 151.040, 5.340], ["M9", 151.040, 45.340], ["M9", 151.040, 85.340], ["M9", 151.040, 125.340], ["M9", 159.680, 5.340], ["M9", 159.680, 45.340], ["M9", 159.680, 85.340], ["M9", 159.680, 125.340]]
