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

# SRAM hold pessimism, as in the tree stage
set block [ord::get_db_block]
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [string match clock_macro_* [[$iterm getNet] getName]]} {
        lappend macro_clock_pins "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
set_clock_uncertainty -hold $macro_hold_uncertainty [get_pins $macro_clock_pins]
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
if {$slvt_cells ne ""} {
  unset_dont_use $slvt_cells
}
repair_timing -setup -setup_margin $setup_margin
if {$slvt_cells ne ""} {
  set_dont_use $slvt_cells
}
unset_dont_use $hold_cells
if {$slvt_cells ne ""} {
  set_dont_use $slvt_cells
}
repair_timing -hold -hold_margin $hold_margin
estimate_parasitics -global_routing
report_timing_summary "repaired on global routes"

# SHIFT MODE HOLD
# Shift mode times the paths between the core and ring trees, which are one
# clock there, and every port against clk_scan. Its constraints replace the
# functional ones for a last hold repair, which only adds delay, so functional
# hold and setup are judged again in the final stage.
#
# The registers that end a bounded path in functional mode (the crossings and
# the reset inputs) are timed for hold only here, across two trees or from a
# port. Extraction read those paths up to 19 ps shorter than global routes, so
# their clock pins get more hold uncertainty in this repair.
set bounded_clock_pins {}
set bounded_paths [concat \
  [find_timing_paths -from [get_clocks clk_ring] -to [get_clocks clk_core] -group_path_count 100000 -endpoint_path_count 1] \
  [find_timing_paths -from [get_clocks clk_core] -to [get_clocks clk_ring] -group_path_count 100000 -endpoint_path_count 1] \
  [find_timing_paths -from [get_ports {core_rst_n ring_rst_n}] -group_path_count 100000 -endpoint_path_count 1]]
foreach path $bounded_paths {
  set endpoint [get_full_name [get_property $path endpoint]]
  set clock_pin [get_pins -quiet [regsub {/[^/]+$} $endpoint /CLK]]
  if {[llength $clock_pin] == 1} {
    lappend bounded_clock_pins [get_full_name $clock_pin]
  }
}
set bounded_clock_pins [lsort -unique $bounded_clock_pins]
puts "TIMING hold uncertainty $bounded_hold_uncertainty ps at [llength $bounded_clock_pins] registers of bounded paths"

set_mode shift
source [dict get $mode_sdc shift]
set_propagated_clock [all_clocks]
set_clock_uncertainty -hold $macro_hold_uncertainty [get_pins $macro_clock_pins]
set_clock_uncertainty -hold $bounded_hold_uncertainty [get_pins $bounded_clock_pins]
estimate_parasitics -global_routing
report_timing_summary "shift mode on global routes"
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
global_route -end_incremental -congestion_report_file $results/congestion_repaired.rpt
estimate_parasitics -global_routing
report_timing_summary "shift mode repaired"

# ANTENNAS
# The kit has no diode cell, so any fault is mended by jumpers on upper metal
check_antennas
repair_antennas -jumper_only

# FILL
# Decap and filler cells go in before detailed routing, so that the router
# keeps its wires clear of the decaps' first metal
filler_placement $filler_cells
global_connect
check_placement

# DETAILED ROUTE
detailed_route -output_drc $results/route_drc.rpt -droute_end_iter $route_iterations \
  -bottom_routing_layer [lindex [split $routing_layers -] 0] -top_routing_layer [lindex [split $routing_layers -] 1] \
  -droute_time_limit $route_time_limit

check_antennas

# SAVE
write_db $results/$design_name.odb
write_def $results/$design_name.def
write_verilog $results/$design_name.v
