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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after placement"
