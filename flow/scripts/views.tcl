source [file dirname [info script]]/common.tcl

read_db $::env(STAGE_INPUT)
set view $::env(STAGE_OUTPUT)

# abstract
if {[file extension $view] eq ".lef"} {
  write_abstract_lef -bloat_occupied_layers $view
  exit
}

# timing model of one corner
# The ports' driving cells are left out: write_timing_model would count the
# clock port's driver into every arc, and the top has its own drivers.
regexp {_(ss|tt|ff)\.lib$} $view -> corner
read_libraries [string toupper $corner]
rename set_driving_cell set_driving_cell_in_sdc
proc set_driving_cell {args} {}
read_constraints $project/constraints/$level.func.sdc

# scan_clk
# The top takes one model for both modes, so the model carries arcs on
# scan_clk as well. The clock muxes keep scan_clk apart from the functional
# clocks, which only meet it there.
free_scan_controls
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_groups -logically_exclusive -group scan_clk -group {core_clk rx_clk}

source $kit/setRC.tcl
estimate_parasitics -placement
write_timing_model -library_name ${level}_$corner -cell_name $level $view

# clock tree arcs
# Before clock tree synthesis the partition's clocks are ideal, as the top's
# are, and its registers are to stand at the top's own insertion delay. The
# generator propagates the untreed clock nets instead (1 to 4 ns at SS), so its
# clock tree arcs are set to zero until views come from a built tree.
set file [open $view]
set model [read $file]
close $file
set zeroed [regsub -all {(_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[^"]+("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[^"]+} $model {\10\20} model]
if {$zeroed != 6} {
  utl::error FLW 17 "expected six clock tree arcs in $view, found $zeroed"
}
set file [open $view w]
puts -nonewline $file $model
close $file
