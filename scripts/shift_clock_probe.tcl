# Shift-mode clock arrivals of the top's registers by unit, at SS and FF,
# the partitions' scan_clk pin arrivals, the registers that the port budgets
# count from, and the worst hold paths into the receive capture and crossbar
# registers at FF, for the run records.
# usage: LEVEL=pcs_monitor ODB=DATABASE PROJECT_DIR=$PWD openroad -no_init -exit scripts/shift_clock_probe.tcl
source $::env(PROJECT_DIR)/flow/scripts/common.tcl
read_db $::env(ODB)
read_corners {func shift}
set ::clock_tree_built 1
read_constraints $project/constraints/$level.func.sdc
free_scan_controls
set repair_modes {func shift}
read_repair_modes
source $kit/setRC.tcl
# clock wires as the clock-tree stage estimates them
set_wire_rc -clock -layer M5
estimate_parasitics -placement
sta::set_cmd_scene ss_shift
puts "chosen references: [array names ::clock_arrival::chosen]"
set groups {}
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  if {$clock ne "scan_clk"} continue
  dict for {pin corners} $pins {
    set name [sta::get_full_name $pin]
    if {[regexp {^receive\[} $name]} { set g rx_capture } elseif {[regexp {^u_lane_crossbar} $name]} { set g crossbar } elseif {[regexp {^u_csr} $name]} { set g csr } elseif {[regexp {^monitor} $name]} { set g monitor } else { set g other }
    dict for {corner time} $corners { dict lappend groups "$g $corner" [expr {$time*1e12}] }
    dict for {corner time} $corners { dict lappend groups "ALL $corner" [expr {$time*1e12}] }
  }
}
foreach key [lsort [dict keys $groups]] {
  set v [dict get $groups $key]
  puts [format "%-22s %5d  min %5.0f max %5.0f mean %5.0f" $key [llength $v] [tcl::mathfunc::min {*}$v] [tcl::mathfunc::max {*}$v] [expr {[tcl::mathop::+ {*}$v]/[llength $v]}]]
}
foreach lane {0 1 2 3 4 5 6 7} {
  set a [::clock_arrival::at_vertex [lindex [[get_pins u_lane$lane/scan_clk] vertices] 0] rise]
  puts "u_lane$lane/scan_clk pin arrival: $a"
}

# each lane's crossbar and receive capture registers, behind their muxes
proc mux_sinks {driver} {
  set found {}
  foreach load [[$driver getNet] getITerms] {
    if {[$load isOutputSignal]} continue
    set inst [$load getInst]
    if {[[$load getMTerm] getName] eq "CLK"} {
      lappend found [$inst getName]/CLK
    } elseif {[string match BUF* [[$inst getMaster] getName]]} {
      lappend found {*}[mux_sinks [$inst findITerm Y]]
    }
  }
  return $found
}
set block [ord::get_db_block]
foreach {unit pattern} {crossbar {crossbar_lane\[%d\].u_clock_mux/u_mux} rx_capture {receive\[%d\].u_rx_clock_mux/u_mux}} {
  foreach lane {0 1 2 3 4 5 6 7} {
    set mux [$block findInst [format $pattern $lane]]
    foreach corner {ss_shift ff_shift} {
      set times {}
      foreach pin [mux_sinks [$mux findITerm Y]] {
        set arrivals [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
        if {[dict exists $arrivals scan_clk $corner]} {
          lappend times [expr {[dict get $arrivals scan_clk $corner] * 1e12}]
        }
      }
      if {![llength $times]} {
        puts "$unit lane $lane $corner: no scan_clk arrival found"
        continue
      }
      puts [format "%-10s lane %d %-8s %5d  min %5.0f max %5.0f mean %5.0f" $unit $lane $corner [llength $times] \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
    }
  }
}
foreach name [array names ::clock_arrival::chosen] { puts "reference $name" }
report_checks -path_delay min -scenes {ff_shift} -through [get_pins {receive[0].u_rx_capture/data_out[0]$_DFF_P_/D}] -format full_clock_expanded -digits 1
report_checks -path_delay min -scenes {ff_shift} -to [get_pins -hierarchical u_lane_crossbar/*/D] -format full_clock_expanded -digits 1
