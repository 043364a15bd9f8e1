#!/bin/bash
# Where the clock-tree stage spends its time: runs a copy of the stage script
# (flow/scripts/clock_tree.tcl) on a detailed-placement database, with every
# command and level procedure below traced, and prints each one's calls and
# inclusive wall-clock seconds (PROF lines) before writing the database.
# Nested calls count in their callers too.
#   scripts/cts_profile.sh PLACED_ODB OUT_DIR [THREADS]
set -euo pipefail
cd "$(dirname "$0")/.."
placed=$1
out=$2
threads=${3:-1}
mkdir -p "$out"
python3 - "$out/cts_profile.tcl" <<'PY'
import sys
source = open('flow/scripts/clock_tree.tcl').read()
source = source.replace('source [file dirname [info script]]/common.tcl',
                        'source $::env(PROJECT_DIR)/flow/scripts/common.tcl')
traces = '''
set ::prof_stack {}
set ::prof_total {}
set ::prof_count {}
proc prof_enter {command op} { lappend ::prof_stack [clock microseconds] }
proc prof_leave {command code result op} {
  set start [lindex $::prof_stack end]
  set ::prof_stack [lrange $::prof_stack 0 end-1]
  set name [namespace tail [lindex $command 0]]
  dict incr ::prof_count $name
  if {![dict exists $::prof_total $name]} { dict set ::prof_total $name 0 }
  dict set ::prof_total $name [expr {[dict get $::prof_total $name] + [clock microseconds] - $start}]
}
proc prof_report {} {
  foreach {name total} [lsort -stride 2 -index 1 -integer -decreasing $::prof_total] {
    puts [format "PROF %-28s %6d calls %9.1f s" $name [dict get $::prof_count $name] [expr {$total / 1e6}]]
  }
}
foreach command {register_mean pin_arrival pins_mean measure_delays add_delay_chains build_core_trunk
    direct_port_clock build_scan_trunk balance_scan_clock balance_clock balance_crossbar delay_port
    connect_sram_clocks clock_candidates split_long_leaves global_connect ::clock_arrival::latencies
    ::clock_arrival::macros after_clock_tree before_clock_tree scan_domain_mean add_clock_stage
    nearest_candidate lane_arrival sta::worst_slack_cmd estimate_parasitics clock_tree_synthesis
    repair_design repair_timing detailed_placement read_sdc report_clock_latency_summary
    report_checks} {
  if {[info commands $command] ne ""} {
    trace add execution $command enter prof_enter
    trace add execution $command leave prof_leave
  } else {
    puts "PROF no command $command"
  }
}
'''
hook = 'if {[info procs before_clock_tree] ne ""} {'
if hook not in source or 'write_db $::env(STAGE_OUTPUT)' not in source:
    sys.exit('the stage script has changed: no level hook or write_db to profile around')
source = source.replace(hook, traces + hook, 1)
source = source.replace('write_db $::env(STAGE_OUTPUT)', 'prof_report\nwrite_db $::env(STAGE_OUTPUT)')
open(sys.argv[1], 'w').write(source)
PY
LEVEL=pcs_monitor STAGE_INPUT=$placed STAGE_OUTPUT=$out/cts.odb PROJECT_DIR=$PWD NUM_CORES=$threads \
  openroad -no_init -exit -threads "$threads" "$out/cts_profile.tcl" > "$out/cts_profile.log" 2>&1
grep '^PROF ' "$out/cts_profile.log" || { echo "FAIL no profile in $out/cts_profile.log"; exit 1; }
