include = "signoff/culcairn_scu.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/culcairn_scu/base/1_2_yosys.v"
odb = "build/flow/results/asap7/culcairn_scu/base/6_final.odb"
gds = "build/flow/results/asap7/culcairn_scu/base/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["flow/constraints/culcairn_scu.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/culcairn_scu.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"
