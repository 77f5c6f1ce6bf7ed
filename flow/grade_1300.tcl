# DESIGN AND KIT
# SLVT cells are loaded but barred, and only setup repair after the tree and
# on global routes may swap them in, on paths that still fail
lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
lappend slow_libs \
  $lib_dir/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz \
  $lib_dir/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz
set slvt_cells *_ASAP7_75t_SL
lappend dont_use_cells $slvt_cells

# CLOCK TREE
# Extraction read register paths about 12 ps worse than the global routes at
# 851 ps, so repair aims that far beyond zero
set setup_margin 12
lappend fast_libs \
  $lib_dir/asap7sc7p5t_AO_SLVT_FF_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_INVBUF_SLVT_FF_nldm_220122.lib.gz \
  $lib_dir/asap7sc7p5t_OA_SLVT_FF_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_SIMPLE_SLVT_FF_nldm_211120.lib.gz

# IR ESTIMATE
set power_total_mw 100.0             ;# the 90 mW estimate scaled from 851 to 769 ps
set power_macro_mw {fakeram_256x64 3.32 fakeregfile_64x64 2.22}
# ROUTING
# Filling goes by threshold implant, so SLVT cells need SLVT fillers beside them
lappend filler_cells DECAPx10_ASAP7_75t_SL DECAPx6_ASAP7_75t_SL DECAPx4_ASAP7_75t_SL DECAPx2_ASAP7_75t_SL \
  DECAPx1_ASAP7_75t_SL FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL

# ECO
# Sign-off's extraction read a shift-mode scan input path 6.5 ps shorter for
# hold at FF than the router's (scan_in[2] into the remap LRU flops), so the
# grade mends every end within 8 ps and pads it to 10 ps
set eco_hold_trigger 8
set eco_hold_margin 10

# Sign-off then read another scan input path into a remap LRU flop 10.6 ps
# shorter than the router and missed it by 0.01 ps. The scan inputs have
# nanoseconds of setup slack in shift mode and 100 ps of outside budget in
# the functional one, so every end that they reach is padded to 20 ps.
set eco_scan_inputs scan_in*
set eco_scan_hold_margin 20

# Sign-off read the channel read data into the port registers 19 to 35 ps
# slower at SS than the router, against a later reference register and with a
# port buffer's long wire, while the router's hold repair had left up to 48 ps
# of hold slack at FF on them. Their delay cells are trimmed until the router
# reads 45 ps of setup slack. Sign-off times them against a later register,
# which gives them more hold slack than the router reads, so trimming may take
# their hold at the router down to 0 ps.
set eco_port_inputs {}
set eco_setup_inputs {req_* rsp_ready ch*}
set eco_input_setup_trigger 45
set eco_input_hold_floor 0

# Sign-off counts the ports' BUFx4 driver (10.5 ps on scan_in[15] into the
# ring forwarder) where the router counts none, and read that functional path
# 0.1 ps short of setup, so delay cells come out of ends below 15 ps
set eco_setup_trigger 15
