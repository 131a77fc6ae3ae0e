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
