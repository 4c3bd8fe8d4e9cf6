include = "signoff/culcairn_scu.limits.toml"
design = "design.json"
# about 91,000 placed instances: every tool gets four times its usual time
patience = 4

# the flow's variant whose layout is judged; make builds "base" and, from it, "eco"
[vars]
variant = "eco"

[files]
synth = "build/flow/results/asap7/culcairn_scu/base/1_2_yosys.v"
odb = "build/flow/results/asap7/culcairn_scu/$variant/6_final.odb"
gds = "build/flow/results/asap7/culcairn_scu/$variant/6_final.gds"

# activity of the 256-point PROVE in the workload run
[power]
workload = "test=workload"
from_ns = "layer_start_ns"
to_ns = "layer_end_ns"

# the clock gate's own model counts the edges of each gate for the bench's lane clock check
[sim]
models = ["sim/ICGx1_ASAP7_75t_L.sv"]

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

[[allow]]
what = "unread_input"
names = ["apb_wdata[12]", "apb_wdata[13]", "apb_wdata[14]", "apb_wdata[15]", "apb_wdata[16]", "apb_wdata[17]", "apb_wdata[18]", "apb_wdata[19]", "apb_wdata[20]", "apb_wdata[21]", "apb_wdata[22]", "apb_wdata[23]", "apb_wdata[24]", "apb_wdata[25]", "apb_wdata[26]", "apb_wdata[27]", "apb_wdata[28]", "apb_wdata[29]", "apb_wdata[30]", "apb_wdata[31]"]
reason = "no register takes write data above bit 11"

# Crossings: only the command bridge crosses between clk and pclk
[[crossing]]
scheme = "synchroniser"
from = ["u_cmd_bridge.request_toggle", "u_cmd_bridge.snapshot_seen", "u_cmd_bridge.snapshot_toggle"]
reason = "request, acknowledge and snapshot toggles of the command bridge, each through scu_sync"

[[crossing]]
scheme = "qualified"
from = ["u_cmd_bridge.request_held_clear", "u_cmd_bridge.request_held_data"]
reason = "request held static on pclk until acknowledged; the core takes it on the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_cmd_bridge.held"]
reason = "status snapshot held static on clk until acknowledged; pclk takes it on the synchronized snapshot toggle"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous reset ports, each synchronized into both clocks by scu_reset_sync"
