include = "signoff/pcs_monitor.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/pcs_monitor/synth.v"
odb = "build/flow/pcs_monitor/final.odb"
gds = "build/flow/pcs_monitor/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pcs_monitor.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pcs_monitor.shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "pcs_lane"
lef = "build/flow/pcs_lane/views/pcs_lane.lef"
gds = "build/flow/pcs_lane/final.gds"
lib = { slow = "build/flow/pcs_lane/views/pcs_lane_ss.lib", typical = "build/flow/pcs_lane/views/pcs_lane_tt.lib", fast = "build/flow/pcs_lane/views/pcs_lane_ff.lib" }

# shift mode, where only scan_clk is defined and every port is timed to it
[[timing.port]]
name = "phy_tx_data*"
modes = ["shift"]
output_ns = [-0.030, 5.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# clocks, resets and test ports
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after placement"
