lassign $argv out_dir platform_dir sdc_file tracker_slots
set rtl_files [lrange $argv 4 end]

set_thread_count 4

# LIBRARIES
# Slow corner, LVT only: flops and clock cells stay LVT, and SLVT comes in
# later by timing repair alone. The macros' Liberty goes last because the
# first file sets the units (ps and fF).
set lib_dir $platform_dir/lib/NLDM
read_liberty [list \
  $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
  $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib]
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeregfile_64x64.lib

# Cells without a scan twin are barred, so that scan insertion can swap
# every flop: DFFHQx4 and DFFLQx4, the set/reset flop and the latches.
# Scan flops come only from insertion. The weak *xp* and *x1p* cells are
# barred as in the platform's own flow. Clock gates need no bar because
# gating is not inferred, and the four regional gates are instantiated.
set_dont_use [list \
  DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_* \
  DHLx*_ASAP7_75t_* DLLx*_ASAP7_75t_* SDF*_ASAP7_75t_* \
  *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*]

# WIRES
read_lef -tech $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef -library [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/fakeram_256x64.lef \
  $platform_dir/lef/fakeregfile_64x64.lef]
flow_source $platform_dir/setRC.tcl

# DESIGN
read_rtl -top vet_engine -parameter TRACKER_SLOTS=$tracker_slots $rtl_files

# Registers keep their names, values and polarity, so that the sign-off
# comparison with the RTL and the equivalence check pair them one to one.
# Constant and equal registers stay too, at a few percent of cells.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_cells

# Every module keeps its own cells, for area by unit and region. No logic
# moves across unit borders. That cost no area in the trial run, because
# units register their outputs, and it keeps each cell in its unit's region.
set_keep_hierarchy -all

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc_file

# Port budgets count from the mean clock arrival at the registers, which
# cancels the tree. Without a zero latency here, synthesis would charge every
# output with the whole estimated tree and starve the port paths.
set_clock_latency 0 [all_clocks]

# SYNTHESIS
file delete -force $out_dir/stages
synthesize -stages $out_dir/stages

# REPORTS
report_results > $out_dir/results.txt
report_design_area > $out_dir/area.txt
report_cell_usage -flat > $out_dir/cells.txt
report_cell_usage > $out_dir/cells_by_module.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_checks -path_count 200 -format end > $out_dir/endpoints.txt
report_check_types > $out_dir/design_rules.txt
report_self_check > $out_dir/self_check.txt

# Cells, flops, buffers and area by instance of the top
set units {}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set unit [expr {[regexp {^(u_[a-z_]+)[./]} $name -> prefix] ? $prefix : "top"}]
  set ref [get_property $cell ref_name]
  dict incr units $unit
  dict incr units $unit,area [expr {int(round([get_property $cell area] * 1000))}]
  if {[regexp {^(DFF|SDF)} $ref]} { dict incr units $unit,flops }
  if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} { dict incr units $unit,buffers }
  if {[get_property $cell is_macro]} { dict incr units $unit,macros }
}
set report [open $out_dir/units.txt w]
puts $report [format "%-16s %8s %8s %8s %7s %12s" unit cells flops buf_inv macros area_um2]
foreach unit [lsort [lsearch -all -inline -not [dict keys $units] *,*]] {
  set figures {}
  foreach key {flops buffers macros area} {
    lappend figures [expr {[dict exists $units $unit,$key] ? [dict get $units $unit,$key] : 0}]
  }
  lassign $figures flops buffers macros area
  puts $report [format "%-16s %8d %8d %8d %7d %12.2f" $unit [dict get $units $unit] $flops $buffers $macros [expr {$area / 1000.0}]]
}
close $report

# NETLIST
write_register_record -flat $out_dir/registers.tsv
write_netlist -flat -paths $out_dir/vet_engine.v
