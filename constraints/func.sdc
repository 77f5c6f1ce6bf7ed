# Times in ps, capacitances in fF

# CLOCKS
# The speed grade gives the clk_core period: 851 for vet_engine, 769 for
# vet_engine_1300. Sign-off and make set it; a reader without it stops here.
set core_period $::env(CORE_PERIOD_PS)
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 25 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

create_clock -name clk_ring -period 10000 [get_ports clk_ring]
set_clock_uncertainty -setup 25 [get_clocks clk_ring]
set_clock_uncertainty -hold 8 [get_clocks clk_ring]

# MODE
# Functional mode: both clock muxes pass the functional clocks and the
# regional gates follow their enables
set_case_analysis 0 [get_ports scan_mode]
# Shift enable held low, so the gates' test enable stays off
set_case_analysis 0 [get_ports scan_en]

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

# REQUEST AND RESPONSE, WEST EDGE
set core_outside [at_mean_arrival clk_core]

set request_inputs [get_ports -filter "direction == input" {req_* rsp_*}]
set request_outputs [get_ports -filter "direction == output" {req_* rsp_*}]
set_input_delay {*}$core_outside -max 340 $request_inputs
set_input_delay {*}$core_outside -min 0 $request_inputs
set_output_delay {*}$core_outside -max 340 $request_outputs
set_output_delay {*}$core_outside -min 0 $request_outputs

# CHANNEL PORTS, EAST EDGE
set channel_inputs [get_ports -filter "direction == input" {ch0_* ch1_* ch2_* ch3_*}]
set channel_outputs [get_ports -filter "direction == output" {ch0_* ch1_* ch2_* ch3_*}]
set_input_delay {*}$core_outside -max 425 $channel_inputs
set_input_delay {*}$core_outside -min 0 $channel_inputs
set_output_delay {*}$core_outside -max 425 $channel_outputs
set_output_delay {*}$core_outside -min 0 $channel_outputs

# REGISTER RING, SOUTH EDGE
set ring_outside [at_mean_arrival clk_ring]

set ring_inputs [get_ports {ring_in_valid ring_in_data*}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set_input_delay {*}$ring_outside -max 4000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 4000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# RING AND CORE CROSSINGS
# clk_ring and clk_core are asynchronous. Every path between them ends on a
# two-stage synchronizer or carries data that a toggle handshake holds stable
# until the synchronized toggle is seen, at least one receiving cycle later.
# The paths are therefore bounded instead of timed, to one clk_core period
# (the smaller period), so held data settle before the toggle can be used on
# either side. Hold between unrelated edges has no meaning here.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]

# RESETS
# core_rst_n and ring_rst_n are asynchronous at the pins and only feed the
# first stage of their synchronizers. They are bounded to one clk_core period
# like the other crossings, which keeps the pin-to-flop wire short, and have
# no hold requirement because either edge may arrive at any time.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# SCAN DATA
# The chains carry data in shift mode only, where clk_scan times them. In
# functional mode scan_in reaches no capturing pin (scan_en is low) and
# scan_out is not observed, but both stay constrained against clk_core with a
# 100 ps outside budget, so every port has a delay and the chain ends keep a
# hold check.
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$core_outside -max 100 $scan_inputs
set_input_delay {*}$core_outside -min 0 $scan_inputs
set_output_delay {*}$core_outside -max 100 $scan_outputs
set_output_delay {*}$core_outside -min 0 $scan_outputs
