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
