# Clock arrivals of the registers either side of the crossbar's status
# stage, in both modes at SS and FF: the flag registers that feed the status
# select (the watchdogs' locked, the SER flags, the register block's lane
# map), each transmit lane's stage registers and its other registers, with
# their places, and the worst shift-mode hold paths into the status stage
# and the flag outputs with their clock paths. WIRES=placement estimates
# the wires as the clock-tree stage does (clock wires on M5), and
# WIRES=global_route routes the database globally first.
# usage: LEVEL=pcs_monitor ODB=DATABASE WIRES=placement|global_route PROJECT_DIR=$PWD openroad -no_init -exit scripts/flag_clock_probe.tcl
source $::env(PROJECT_DIR)/flow/scripts/common.tcl
read_db $::env(ODB)
read_corners $repair_modes
set ::clock_tree_built 1
read_constraints $project/constraints/$level.func.sdc
free_scan_controls
read_repair_modes
source $kit/setRC.tcl
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_routing_layers -]
switch $::env(WIRES) {
  placement {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  global_route {
    dict for {layer adjustment} $routing_adjustments {
      set_global_routing_layer_adjustment $layer $adjustment
    }
    pin_access
    global_route -congestion_iterations $congestion_iterations -allow_congestion
    estimate_parasitics -global_routing
  }
  default {
    utl::error FLW 104 "WIRES must be placement or global_route"
  }
}
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc arrivals {pin} {
  set found {}
  set times [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
  foreach {scene clock} {ss core_clk ff core_clk ss_shift scan_clk ff_shift scan_clk} {
    if {[dict exists $times $clock $scene]} {
      lappend found [format %.0f [expr {[dict get $times $clock $scene] * 1e12}]]
    } else {
      lappend found -
    }
  }
  return $found
}

proc show {label pattern} {
  global block micron
  sta::worst_slack_cmd max
  set rows {}
  foreach inst [$block getInsts] {
    if {![string match $pattern [string map {\\ {}} [$inst getName]]]} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL"} continue
    lassign [$inst getLocation] x y
    lappend rows [format "%-14s %-58s (%6.1f %6.1f) func ss/ff %s  shift ss/ff %s  clock net %s" $label [$inst getName] \
      [expr {double($x) / $micron}] [expr {double($y) / $micron}] [join [lrange [arrivals [$inst getName]/CLK] 0 1] /] \
      [join [lrange [arrivals [$inst getName]/CLK] 2 3] /] [[$clock getNet] getName]]
  }
  puts [join $rows \n]
}

show watchdog {monitor\[[0-7]\].u_lane_watchdog/locked*}
show ser_flag {fec_degraded\[[0-7]\]*}
show lane_map {u_csr_block/lane_map*}
show stage_status {u_lane_crossbar/transmit_lane\[[0-7]\].stage_status*}
show output {u_lane_crossbar/tx_status*}

# scan_clk at the partitions' pins
foreach lane {0 1 2 3 4 5 6 7} {
  puts "u_lane$lane/scan_clk pin: [lrange [arrivals u_lane$lane/scan_clk] 2 3]"
}

# the worst paths
report_checks -path_delay min -scenes {ff_shift} -to [get_pins -hierarchical u_lane_crossbar/*stage_status*/D] \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes {ff_shift} -to [get_ports fec_degraded*] -format full_clock_expanded -digits 1
report_checks -path_delay min -scenes {ff} -to [get_pins -hierarchical u_lane_crossbar/*stage_status*/D] \
  -format full_clock_expanded -digits 1
