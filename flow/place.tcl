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
# in both modes and are left out, as are the clock ports with their muxes.
buffer_ports -inputs
buffer_ports -outputs

# clk_scan is a clock in shift mode only, so the buffer that it gets here is
# taken out again. It would delay the scan clock by about 20 ps against the
# core clock at the muxes.
set block [ord::get_db_block]
foreach name $unbuffered_ports {
  set port_net [[$block findBTerm $name] getNet]
  foreach iterm [$port_net getITerms] {
    set buffer [$iterm getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} {
      continue
    }
    set buffered_net [[$buffer findITerm Y] getNet]
    foreach load [$buffered_net getITerms] {
      if {[$load getInst] ne $buffer} {
        $load disconnect
        $load connect $port_net
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $buffered_net
  }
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
