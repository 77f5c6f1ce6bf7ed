source [file join [file dirname [info script]] settings.tcl]
set results $::env(RESULTS)
file mkdir $results

proc report_timing_summary {title} {
  puts "TIMING $title"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
}

# READ
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_db $::env(INPUT)
set ::clock_tree_built 1
source $sdc_file
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells

# GLOBAL ROUTE
set_routing_layers -signal $routing_layers -clock $trunk_layers
set_global_routing_layer_adjustment $routing_layers $route_adjustment
global_route -guide_file $results/route.guide -congestion_report_file $results/congestion.rpt \
  -congestion_iterations $route_congestion_iterations
estimate_parasitics -global_routing
report_timing_summary "global route"

# REPAIR ON GLOBAL ROUTES
# Clock and trunk cells are dont_touch from the tree stage, so repair leaves them
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $results/congestion_repaired.rpt
estimate_parasitics -global_routing
report_timing_summary "repaired on global routes"

# ANTENNAS
# The kit has no diode cell, so any fault is mended by jumpers on upper metal
check_antennas
repair_antennas -jumper_only

# DETAILED ROUTE
detailed_route -output_drc $results/route_drc.rpt -droute_end_iter $route_iterations \
  -bottom_routing_layer [lindex [split $routing_layers -] 0] -top_routing_layer [lindex [split $routing_layers -] 1] \
  -droute_time_limit $route_time_limit

# FILL
filler_placement $filler_cells
global_connect
check_placement
check_antennas

# SAVE
write_db $results/$design_name.odb
write_def $results/$design_name.def
write_verilog $results/$design_name.v
