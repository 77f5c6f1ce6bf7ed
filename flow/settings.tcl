# DESIGN AND KIT
set design_name vet_engine
set platform_dir /opt/orfs/flow/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef]
set macro_masters {fakeram_256x64 fakeregfile_64x64}
set slow_libs [list \
  $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
  $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
  $lib_dir/fakeram_256x64.lib \
  $lib_dir/fakeregfile_64x64.lib]
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7*}
set slvt_cells {}                    ;# cells that setup repair alone may swap in, none at 851 ps
set site_name asap7sc7p5t

# FLOORPLAN
set core_utilization 0.63            ;# cells after the scan swap, and macros, over the core
set core_aspect 1.2                  ;# width over height
# The outline was frozen with the RTL, from the synthesized cell area, scan
# growth and macros at 63% utilization and 1.2:1 (runs/rtl_freeze.rst)
set core_size {221.400 184.680}      ;# {width height} in um
set core_margin 1.08                 ;# die edge to core edge, four rows
set macro_halo 2.0
set remap_pin_channel 10.0           ;# between the two ways of a bank
set remap_south_offset 8.0           ;# room for the clock pin, its mux and the trunk root
set remap_north_banks {0 1}
set remap_south_banks {2 3}
set buffer_width 60.0                 ;# east band for the line buffer, router and channel ports
set buffer_pin_channel 10.0          ;# between the two lane columns
set buffer_column_lanes {{0 1 2 3} {4 5 6 7}}
set lane_pair_gap 4.032              ;# between the two lanes of a pair: both halos, on the M4 pitch
set control_height 24.0              ;# control band under the tracker
set lookup_band_width 60.0           ;# lookup logic between the remap rows, from the west edge
set region_density 0.70              ;# most cell area a region may hold over its free area
set region_cells {
  lookup  {u_lookup u_lock_table}
  tracker {u_tracker}
  buffer  {u_line_buffer u_router}
  control {u_control u_ring u_clocking}
}
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 20.0                ;# taps must stand within 30 um of every cell

# PINS
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}
set pins_west {req_valid req_ready req_write req_addr req_tag req_check rsp_valid rsp_ready rsp_tag rsp_check}
set pins_channel {cmd_valid cmd_write cmd_addr cmd_id cmd_credit wr_valid wr_data wr_credit rd_valid rd_id rd_data rd_credit}
set pins_channel_count 4
set pins_south {ring_in_valid ring_in_data ring_out_valid ring_out_data scan_en scan_in scan_out core_rst_n ring_rst_n clk_ring}
set pin_clock clk_core
set pin_clock_offset 4.0             ;# from the southwest core corner, on the south edge
set pin_clock_pitch 1.0              ;# between the ports of the core clock mux
set pin_clock_layer M7

# SCAN
set scan_swap {DFFHQNx SDFHx DFFLQNx SDFLx}
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_core_chains 15
set scan_ring_chains 1
set scan_clock_ports {clk_core clk_ring}
set scan_region_order {lookup control tracker buffer}
set scan_sync_first_stage {*stage1*}  ;# first flop of each synchronizer, never a chain end
set scan_band_height 5.4             ;# rows of the snake that orders a region

# POWER GRID
set rail_width 0.018
set m5_width 0.12
set m5_pitch 5.4
set m5_offset 0.3
set m6_width 0.288
set m6_pitch 5.4
set m6_offset 0.513
set m7_width 0.544                   ;# only under the M9 straps, to land the stacked vias
set m8_width 1.6
set m8_pitch 10.8
set m8_offset 2.7
set m9_width 1.6
set m9_pitch 10.8
set m9_offset 2.7
set macro_strap_step 2.0             ;# most distance between a macro's M5 straps, VDD and VSS alternating
set macro_grid_halo_y 1.0            ;# less than the rows' halo, so the core straps reach the last rail
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114
set m8_resistance 8.4e-3             ;# kohm/um, from the extraction rules; the platform leaves M8 and M9 at zero
set m9_resistance 8.9e-3

# IR ESTIMATE
set supply_volts 0.7
set bump_pitch 30.0                  ;# VDD and VSS bumps alternate on this pitch
set bump_size 16.0
set power_total_mw 90.0
set power_macro_mw {fakeram_256x64 3.0 fakeregfile_64x64 2.0}

# PLACEMENT
set place_density 0.66
set place_max_utilization 0.75
set routing_layers M2-M7
set clock_wire_layer M5
set sdc_file constraints/func.sdc
set test_clock_port clk_scan
set test_clock_buffer_cell BUFx12f_ASAP7_75t_L

# CLOCK TREE
set fast_libs [list \
  $lib_dir/asap7sc7p5t_AO_LVT_FF_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_INVBUF_LVT_FF_nldm_220122.lib.gz \
  $lib_dir/asap7sc7p5t_OA_LVT_FF_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_SIMPLE_LVT_FF_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib \
  $lib_dir/fakeram_256x64.lib \
  $lib_dir/fakeregfile_64x64.lib]
set other_clock_pins {clk_ring}
set gate_master_pattern ICG*
set gate_region_pattern {u_gate_([a-z]+)}
set gate_cell ICGx8DC_ASAP7_75t_L      ;# regional gates, resized from the RTL's ICGx4 for their wire to the leaf trees
set trunk_layers M6-M7
set trunk_width_factor *2
set trunk_spacing_factor *2
set trunk_stage_cells {INVx13_ASAP7_75t_L INVx13_ASAP7_75t_L INVx13_ASAP7_75t_L}
set branch_cell INVx13_ASAP7_75t_L
set free_leaf_cell BUFx4f_ASAP7_75t_L
set pad_cell BUFx4f_ASAP7_75t_L
set pad_step 20.0                    ;# ps, first guess of one pad buffer at SS
set pad_limit 16
set balance_offset 10                ;# ps at SS, pads aim this far under the latest estimated region mean
set balance_sample 200               ;# sinks timed for a group's mean arrival
set leaf_max_skew 15
set leaf_cluster_size 64
set leaf_cluster_diameter 60          ;# um
set leaf_buffer_cells {BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L} ;# strong cells only, fewer levels
set post_tree_slew_margin 10          ;# percent of the slew limit, in repair after the tree
set setup_margin 0
set hold_margin 5                    ;# ps
set hold_cells {HB*_ASAP7*}          ;# delay cells, barred by the xp pattern except for hold repair
set macro_hold_uncertainty 18        ;# ps at the SRAM clock pins in repair only, the SDC's 8 and 10 for estimated wire
set ring_balance_offset 0            ;# ps at SS, how far the ring tree stays ahead of the core tree in shift mode

# ROUTING
set route_adjustment 0.25            ;# share of each layer's tracks held back in global routing
set route_congestion_iterations 100
set route_iterations 64
set route_time_limit 3600            ;# s of wall time for detailed routing
set bounded_hold_uncertainty 23      ;# ps in shift-mode repair, the SDC's 8 and 15 for extraction
set filler_cells {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L
  DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# ECO
set eco_clock_pad_cell BUFx12f_ASAP7_75t_L ;# the leaf trees' smallest cell, about 14 ps at SS behind a gate
set eco_clock_window 20              ;# ps, a padded region's mean comes this close to the plan at both corners
set eco_clock_pad_limit 2
set eco_clock_sample 400             ;# sinks timed for a region's mean
set eco_clock_upper_from {BUFx24_ASAP7_75t_L} ;# upper tree cells of a late region that step down
set eco_clock_upper_cell BUFx16f_ASAP7_75t_L

# Sign-off's extraction read hold at FF a little shorter than the router's on
# a functional end (-0.16 ps) and on an end behind a scan input (-0.8 ps), so
# ends within 6 ps are padded to 8 ps and those behind the scan inputs to 12 ps
set eco_hold_margin 8                ;# ps at FF on extracted wires, for pins that miss hold
set eco_hold_trigger 6               ;# ps at FF, pins below it are mended
set eco_delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set eco_scan_inputs scan_in*          ;# ports whose paths get the larger scan hold margin
set eco_scan_hold_margin 12
# Sign-off takes the port budgets from another reference register than the
# router, and read a channel input's hold at FF 10 ps shorter, so the data
# inputs are padded to a larger margin
set eco_port_inputs {req_* rsp_ready ch*_credit ch*_rd_*}
set eco_port_hold_margin 15
set eco_setup_inputs {}              ;# input ports whose delay cells are trimmed up to the next trigger
set eco_input_setup_trigger 0
set eco_input_hold_floor 5           ;# ps at FF, the least hold that trimming leaves on those inputs
set eco_slew_cell BUFx4f_ASAP7_75t_L
set eco_setup_trigger 0              ;# ps at SS, functional endpoints below it get their delay cells trimmed
set eco_trim_cells {HB4xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_L BUFx2_ASAP7_75t_L}

# FINAL
set corners {slow fast}
set mode_sdc {func constraints/func.sdc shift constraints/shift.sdc}

# VIEWS
set views_reset_clocks {core_rst_n clk_core ring_rst_n clk_ring} ;# asynchronous reset pins, each with its synchronizer's clock

# GRADE
# A speed grade other than vet_engine overrides some settings above
if {[info exists ::env(GRADE_SETTINGS)] && $::env(GRADE_SETTINGS) ne ""} {
  source $::env(GRADE_SETTINGS)
}

# TRIALS
if {[info exists ::env(SETTINGS_EXTRA)]} {
  source $::env(SETTINGS_EXTRA)
}
