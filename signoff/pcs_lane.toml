include = "signoff/pcs_lane.limits.toml"
design = "designs/pcs_lane.json"

[files]
synth = "build/flow/pcs_lane/synth.v"
odb = "build/flow/pcs_lane/final.odb"
gds = "build/flow/pcs_lane/final.gds"

# the top's SRAM, which the bench simulates around the partition
[[macro]]
name = "fakeram_256x64"

[[mode]]
name = "func"
sdc = ["constraints/pcs_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pcs_lane.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after placement"

# port budgets, derived from the top in the partition's constraints
[[timing.port]]
name = "phy_rx_data*"
modes = ["func"]
input_ns = [0.025, 0.300]

[[timing.port]]
name = "phy_tx_data*"
modes = ["func"]
output_ns = [-0.030, 0.426]

[[timing.port]]
name = "lane_tx_*"
modes = ["func"]
input_ns = [0.025, 0.700]

[[timing.port]]
name = "cfg_tx_status*"
modes = ["func"]
input_ns = [0.025, 0.700]

[[timing.port]]
name = "lane_rx_*"
modes = ["func"]
output_ns = [0.0, 0.700]

[[timing.port]]
name = "cw_*"
modes = ["func"]
output_ns = [0.0, 0.700]

[[timing.port]]
name = "stat_*"
modes = ["func"]
output_ns = [0.0, 0.700]

[[timing.port]]
name = "phy_tx_data*"
modes = ["shift"]
output_ns = [-0.030, 5.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.025, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# scan and unused ports
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches that the scan stitch places where a chain changes clock branch, as the specification, section Test, requires"

[[allow]]
what = "unread_input"
names = ["lane_tx_side[2]"]
reason = "cw_start is not registered, because the status insertion finds the marker codeword's status and parity words from the marker bit and cw_offset alone (the specification, sections Sideband and Status insertion and parity patch)"

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rx_rst_n"]
modes = ["func"]
reason = "each raw reset enters only its own two-flop reset_sync, as the specification, section Resets, states"

[[crossing]]
scheme = "reset"
from = ["u_elastic_buffer.writer_settled"]
modes = ["func"]
reason = "the elastic buffer's write side takes the receive reset into writer_settled, which crosses to core_clk through a two-flop synchronizer in place of the reset (the specification, sections Resets and Elastic buffer)"

[[crossing]]
scheme = "reset"
from = ["u_result_sync.source_settled"]
modes = ["func"]
reason = "the result crossing's sender takes the receive reset into source_settled, which crosses to core_clk through a two-flop synchronizer in place of the reset (the specification, section Resets)"

# settings load
[[crossing]]
scheme = "synchroniser"
from = ["cfg_load_req"]
reason = "the settings load toggle from reg_clk enters a two-flop synchronizer (the specification, section Settings load)"

[[crossing]]
scheme = "qualified"
from = ["cfg_marker_spacing", "cfg_lock_misses"]
reason = "the held copy of the marker settings is loaded only when the synchronized load toggle changes or a receive reset ends (the specification, section Settings load)"

# results
[[crossing]]
scheme = "synchroniser"
from = ["u_result_sync.source_toggle"]
reason = "the result toggle enters a two-flop synchronizer in core_clk (the specification, section Result crossing)"

[[crossing]]
scheme = "qualified"
from = ["u_result_sync.held_degree", "u_result_sync.held_uncorrectable", "u_result_sync.held_marker"]
reason = "the held result is taken only on a change of the synchronized toggle (the specification, section Result crossing)"

# elastic buffer
[[crossing]]
scheme = "synchroniser"
from = ["u_elastic_buffer.write_pointer"]
reason = "each bit of the Gray write pointer enters a two-flop synchronizer, one bit changing per step (the specification, section Elastic buffer)"

[[crossing]]
scheme = "qualified"
from = ["u_elastic_buffer.g_entry[*].word"]
reason = "an entry is read only once the synchronized write pointer shows it written and not due to be written again (the specification, section Synchronized fill)"

# lock state
[[crossing]]
scheme = "synchroniser"
from = ["u_marker_lock.locked"]
reason = "the receive lock state is a level that enters a two-flop synchronizer (the specification, section Lock state)"
