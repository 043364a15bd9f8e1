# The top's worst shift-mode hold and functional setup paths of top-grt-16 on a
# fresh global route of a written database, with full clock paths, for the
# run records. The stage's own report came after its incremental routes.
# usage: LEVEL=pcs_monitor ODB=DATABASE PROJECT_DIR=$PWD openroad -no_init -exit scripts/global_route_path_probe.tcl
source $::env(PROJECT_DIR)/flow/scripts/common.tcl
read_db $::env(ODB)
read_corners $repair_modes
set ::clock_tree_built 1
read_constraints $project/constraints/$level.func.sdc
free_scan_controls
read_repair_modes
source $kit/setRC.tcl
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_routing_layers -]
dict for {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_iterations $congestion_iterations -allow_congestion
estimate_parasitics -global_routing
report_checks -path_delay min -scenes {ff_shift} -from [get_pins {u_csr_block/lane_map[4]$_SDFF_PN0_/CLK}] -to [get_pins {u_lane_crossbar/transmit_lane[1].stage_status[0]$_SDFF_PN0_/D}] -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay max -scenes {ss} -from [get_pins {u_lane_crossbar/rx_data_held[778]$_DFF_P_/CLK}] -to [get_pins {u_lane_crossbar/transmit_lane[1].stage_word[78]$_DFF_P_/D}] -format full_clock_expanded -fields {slew cap fanout} -digits 1
