source [file join [file dirname [info script]] settings.tcl]
set results $::env(RESULTS)
file mkdir $results

# READ
define_corners {*}$corners
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_db $::env(INPUT)

# LAYOUT AND NETLIST
# Written before extraction, which drops the router's patches
write_db $results/$design_name.odb
write_def $results/$design_name.def
write_verilog $results/$design_name.v
write_verilog -include_pwr_gnd $results/${design_name}_power.v

# PARASITICS
# The kit has one set of extraction rules, so both corners take the same SPEF
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner $corners {
  write_spef $results/${design_name}_$corner.spef
}

# TIMING
set ::clock_tree_built 1
source $sdc_file
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $results/${design_name}_$corner.spef
}
foreach corner $corners {
  puts "TIMING $corner"
  report_check_types -scenes $corner -max_delay -min_delay -digits 1
}
puts "TIMING both corners"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1
report_checks -path_delay max -scene slow -group_path_count 3 -format full_clock_expanded -digits 1
report_checks -path_delay min -scene fast -group_path_count 3 -format full_clock_expanded -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# SCAN PORTS FREE
# The timer checks no slew on nets held by case analysis, but sign-off does,
# so scan_en and scan_mode are set free for a last electrical report.
unset_case_analysis [get_ports {scan_en scan_mode}]
puts "ELECTRICAL case analysis lifted"
report_check_types -max_slew -max_capacitance -violators -digits 1
