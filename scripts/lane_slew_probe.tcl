# Which net breaks the slew limit on the partition's final database at SS, and its driver.
# usage: LEVEL=pcs_lane PROJECT_DIR=$PWD openroad -no_init -exit -threads 2 scripts/lane_slew_probe.tcl
source $::env(PROJECT_DIR)/flow/scripts/common.tcl
read_db $project/build/flow/pcs_lane/final.odb
read_libraries SS
read_spef $project/build/flow/pcs_lane/final.spef
read_sdc $project/constraints/pcs_lane.func.sdc
foreach name {u_syndrome_engine/_13817_/B2 u_syndrome_engine/_09761_/A1} {
  set pin [get_pins $name]
  set net [get_nets -of_objects $pin]
  set drivers [get_pins -of_objects $net -filter "direction==output"]
  foreach d $drivers {
    set inst [get_cells -of_objects $d]
    puts "$name: net [get_full_name $net] driver [get_full_name $d] [get_property $inst ref_name] fanout [llength [get_pins -of_objects $net -filter "direction==input"]]"
  }
}
report_check_types -max_slew -violators
