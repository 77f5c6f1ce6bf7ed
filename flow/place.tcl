source [file join [file dirname [info script]] settings.tcl]
set results $::env(RESULTS)
file mkdir $results

proc save_stage {name} {
  global results design_name
  write_db $results/${design_name}_$name.odb
  write_def $results/${design_name}_$name.def
}

proc report_timing_summary {title} {
  puts "TIMING $title"
  report_worst_slack -max -digits 1
  report_tns -digits 1
}

# READ
read_db $::env(INPUT)
foreach lib $slow_libs {
  read_liberty $lib
}
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layers

# FIRST GLOBAL PLACEMENT
global_placement -density $place_density -skip_io

# SCAN CHAINS
source [file join [file dirname [info script]] scan_stitch.tcl]
save_stage stitched

# PORT BUFFERS
# Every port that switches gets a buffer of its own, after stitching so that
# the scan ports get one too. scan_en and scan_mode are held by case analysis
# in both modes and are left out, as are clk_core and clk_ring, which are
# clocks of the functional constraints. clk_scan is not one there, so it gets
# a buffer that drives both clock muxes.
buffer_ports -inputs
buffer_ports -outputs

# The scan clock's buffer is made strong, because in shift mode its delay adds
# to the insertion delay of the whole core tree
set block [ord::get_db_block]
set test_clock_net [[$block findBTerm $test_clock_port] getNet]
foreach iterm [$test_clock_net getITerms] {
  [$iterm getInst] swapMaster [[ord::get_db] findMaster $test_clock_buffer_cell]
}

# GLOBAL PLACEMENT
# Only the placer's second repair pass is kept. The first one buffers for
# slack estimated on a half-spread placement, and about 1,000 of its cells
# were not needed once the cells had spread (runs/eco.rst).
global_placement -timing_driven -routability_driven -density $place_density -keep_resize_below_overflow 0.2
estimate_parasitics -placement
report_timing_summary "global placement"
save_stage global

# REPAIR
# scan_en is held by case analysis in the functional constraints, and its tree is built here too
repair_design -case_ports
estimate_parasitics -placement
report_timing_summary "repair_design"

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_timing_summary "detailed placement"
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_design_area
check_routability -report_file $results/congestion.rpt

# SAVE
write_db $results/$design_name.odb
write_def $results/$design_name.def
write_verilog $results/$design_name.v
