# Times in ps, capacitances in fF

# CLOCKS
create_clock -name clk_scan -period 10000 [get_ports clk_scan]
set_clock_uncertainty -setup 25 [get_clocks clk_scan]
set_clock_uncertainty -hold 8 [get_clocks clk_scan]

# MODE
# Scan mode: both clock muxes pass clk_scan, so it clocks the core and the
# ring trees alike and no other clock exists in this mode
set_case_analysis 1 [get_ports scan_mode]
# Shift enable held high, so every regional gate passes each clk_scan edge
set_case_analysis 1 [get_ports scan_en]

# PORT ENVIRONMENT
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 6 [all_inputs]
set_load 6 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so they take twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# EVERY PORT, ON CLK_SCAN
# The tester drives and samples every port from clk_scan, resets included.
# clk_core and clk_ring are left out because the muxes block them here.
set scan_outside [at_mean_arrival clk_scan]

set tester_inputs [delete_from_list [all_inputs] [get_ports {clk_scan clk_core clk_ring}]]
set_input_delay {*}$scan_outside -max 4000 $tester_inputs
set_input_delay {*}$scan_outside -min 0 $tester_inputs
set_output_delay {*}$scan_outside -max 4000 [all_outputs]
set_output_delay {*}$scan_outside -min 0 [all_outputs]
