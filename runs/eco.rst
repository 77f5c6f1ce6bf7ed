Hold ECO and placement buffering
================================

These runs took the netlist of the last make run in ``runs/cts_route.rst``
(114,747 cells after synthesis, 26,996 flops) through the new ECO stage
(``flow/eco.tcl``) and a changed placement, with the router at 8 threads.
All timing is the router's own on its extraction of the routed layout, with
both corners loaded, and rests on the typical-only SRAM models, so every
slack below is an estimate. No sign-off run was made.

Hold after extraction
---------------------

The routed layout met hold on global routes but missed it at FF on the
extracted wires, in both modes, at four endpoints: three ch*_rd_data inputs
into rd_data_q (-1.3 ps) and scan_in[11] into the first SI of a chain in
u_router (-6.1 ps func, -5.8 ps shift). Extraction reads these port paths 7 to
11 ps shorter than the global routes, and the flow had no hold step after
detailed routing.

The ECO stage runs between ``route`` and ``final``, and ``final`` now reads
its database. It works one mode at a time, first func and then shift, each in
a session of its own:

- The routed layout is extracted with the kit's rules and the SPEF is read for
  both corners, after the mode's SDC. The port budgets pick their reference
  register from the timing at the moment the SDC is sourced, so this order
  keeps the ECO's slacks equal to those of the final stage.
- Every endpoint (pin or output port) with hold slack below 0 ps at FF gets
  an HB delay cell in front of it, at its place. The cell grows from HB1 to
  HB4 until the endpoint has 5 ps (``eco_hold_margin``), and a second cell is
  added only if HB4 is not enough. Endpoints that meet hold are left alone.
- Setup through the new cells is reported at SS. The stage stops with an
  error if any endpoint still misses hold.
- The fillers are removed, every other cell is locked, and detailed
  placement legalizes the new cells only. The wires of the changed nets are
  dropped, global routing is closed incrementally, and the router, filler
  placement and global_connect run again.
- Each mode is then timed on the new extraction with the final stage's
  report script (``timing_func.log``, ``timing_shift.log``).

On the routed layout of ``runs/cts_route.rst`` (ECO trial 1, an earlier form
of the script that timed both modes in one session) the stage added four
delay cells, and the router ended with no markers:

.. code-block:: text

   ECO func u_router.g_port[0].u_port.rd_data_q[156]$_DFF_P_/D hold -1.3 -> 8.2 ps
   ECO func u_router.g_port[0].u_port.rd_data_q[160]$_DFF_P_/D hold -0.6 -> 9.2 ps
   ECO func u_router.g_port[1].u_port.rd_data_q[235]$_DFF_P_/D hold -1.2 -> 8.2 ps
   ECO func u_router.g_port[1].u_port.ring_data[203]$_DFFE_PP_/SI hold -6.1 -> 10.7 ps
   [INFO DRT-0199]   Number of violations = 0.

Hold at FF went from -6.1 to +0.5 ps in func and from -5.8 to +0.8 ps in
shift, and setup at SS stayed at +31.4 ps. The worst hold after the ECO is at
lk_rsp_credit, which met at +0.5 ps before and was not touched.

In the one-session form, the shift SDC was sourced after the parasitics had
been read, and the ECO then saw the shift-mode output ports 1 ps better than
the final stage did. On the layout of trial C (below), two ports at -0.9 and
-0.7 ps were missed that way. That is why each mode now gets its own session.

Placement buffers
-----------------

Timing-driven global placement added 8,878 rebuffer cells, 8,911 with the
few that later repairs named alike. The placer repairs the netlist twice on
the way, at overflow 0.3 and 0.18, and keeps both passes by default. We traced each cell back to the net it buffers, on the placed design
with estimated wires:

- 1,027 cells form the scan_en tree (27,000 SI mux loads). That tree is
  needed, and repair_design would build it otherwise.
- 3,777 cells buffer 600 broadcast nets of 64 loads or more, such as the
  tracker's e4_word and wbd_valid flops (about 1,000 loads each).
- 4,054 cells buffer 3,058 nets of fewer than 64 loads, 2,465 of them on nets
  of fewer than 16.
- The median setup slack at the buffers' outputs is 261 ps, and only 156 of
  them are below 100 ps.

Placement trials A to C then ran the placement stage alone. Trial A kept
neither pass, so only repair_design buffered (for slew and capacitance).
Trial B kept the second pass only. Trial C was trial A with repair_timing
after repair_design.

.. list-table:: Buffers added at placement, by the loads of the net they drive
   :header-rows: 1

   * - net
     - routed run (placer)
     - trial A (repair_design)
     - make run, as B (placer)
   * - scan_en tree
     - 1,027
     - 786
     - 1,005
   * - 64 loads or more
     - 3,777
     - 1,885
     - 3,230
   * - 16 to 63 loads
     - 1,589
     - 658
     - 1,385
   * - fewer than 16 loads
     - 2,465
     - 776
     - 2,167
   * - other input ports
     - 20
     - 9
     - 24
   * - total
     - 8,878
     - 4,114
     - 7,811
   * - repair_design after the placer
     - 74
     - (above)
     - 142
   * - WNS after detailed placement, SS (ps)
     - +46.8
     - -76.6
     - +24.5

About 4,100 of the placer's cells are what repair_design needs for slew and
capacitance on the same nets. The other 4,700 or so buffer for setup against
ideal clocks and estimated wires. Without them, placement misses setup by 77
ps. Trial C mended that with 990 buffers, 383 removed and 10,155 cells
resized (WNS +109.7 ps at placement), so most of those cells were not needed. The full chain, however, did not hold:

- Trial C through the ECO ended with 128,496 cells, setup +21.2 ps and hold
  +2.0 / +3.3 ps at FF, but the clock tree missed its plan limits at SS
  (insertion 389.0 ps over 380, skew 60.4 ps over 60). The tree and global
  route repairs added 1,202 rebuffer cells to the 962 of placement, and hold
  repair took 7,258 cells.
- Trial D (as trial C, with the setup repair at placement limited to the
  cells of failing paths, which left placement at -76.6 ps) ended with
  129,193 cells and setup +39.2 ps. Its insertion of 381.3 ps still missed
  the 380 ps limit.

On either placement the tree stage estimates the buffer region's leaf tree
14 to 17 ps later than before (379 and 382 ps against 365 ps), and that
unpadded group sets the insertion. We kept trial B in the flow: the
placer drops its first pass (``-keep_resize_below_overflow 0.2``) and keeps
the second. That removes 1,067 rebuffer cells at placement and 904 at the
end, and every check passes.

Result of the make run
----------------------

``make -o build/vet_engine/synth/vet_engine.v place cts route eco final
check_clock check_floorplan`` with both changes.

.. code-block:: text

   ECO func u_router.g_port[0].u_port.rd_data_q[249]$_DFF_P_/D hold -4.6 -> 10.3 ps
   ECO shift: 9 hold endpoints below 0 ps at FF
   ECO shift ring_out_data[0] hold -24.6 -> 11.5 ps
   ECO shift 9 delay cells: HB1xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L ... HB4xp67_ASAP7_75t_L
   [INFO DRT-0199]   Number of violations = 0.
   TIMING func
   worst slack max 37.6
   worst slack min 0.7
   TIMING shift
   worst slack max 5527.5
   worst slack min 0.1
   PASS clock tree
   floorplan check: PASS (0 faults)

.. list-table::
   :header-rows: 1

   * - figure
     - routed run (runs/cts_route.rst)
     - make run
   * - setup WNS / TNS at SS, func (ps)
     - +31.4 / 0
     - +37.6 / 0
   * - setup WNS at FF, func (ps)
     - +219.4
     - +225.6
   * - setup WNS at SS, shift (ps)
     - +5537.9
     - +5527.5
   * - hold WNS at SS / FF, func (ps)
     - +25.4 / -6.1 (TNS -9.2)
     - +18.9 / +0.7
   * - hold WNS at SS / FF, shift (ps)
     - +22.3 / -5.8 (TNS -8.1)
     - +23.4 / +0.1
   * - cells, without taps and fill
     - 131,149
     - 130,020
   * - rebuffer cells
     - 8,911
     - 8,007
   * - hold cells (tree, global routes, ECO)
     - 6,465
     - 5,763 + 10
   * - router DRC markers
     - 0
     - 0
   * - global routing overflow
     - none (44 edges over the adjusted capacity)
     - none (48 edges over the adjusted capacity)
   * - insertion / skew, func SS (ps)
     - 370.4 / 40.7
     - 372.3 / 43.7
   * - utilization after placement / final
     - 65% / 67%
     - 65% / 67%

The ECO stage was seen to stop on a bad input. With ``eco_hold_margin`` set
to -100 ps through ``SETTINGS_EXTRA`` it inserted nothing and ended with
``hold still missed at ch1_wr_data[105], ring_out_data[0], ...``.

Failed, open or unchecked
-------------------------

- The layout still has 130,020 cells, above the 110,000 to 120,000 that a
  sign-off run fits on this machine. Even with no placer buffering (trial C)
  it ended at 128,496. The rest must come from the hold cells (about 5,800)
  or from synthesis.
- Hold after the ECO is thin: +0.7 ps in func at ch0_rd_data[201] into
  rd_data_q and +0.1 ps in shift at the output ch0_wr_data[25]. Neither was
  below 0 ps, and the ECO only mends endpoints that are.
- In shift mode, ring_out_data missed hold by up to 24.6 ps after extraction,
  although the routing stage's shift repair had met it on global routes.
  That repair sources the shift SDC while estimated parasitics are loaded, so
  its port budgets may take another reference register than the final stage.
  This is likely but was not checked. The ECO mends those ports for now.
- Setup through the ECO cells is checked in their own mode only. The final
  stage times both modes again, but a shift-mode cell is not judged for func
  setup until then.
- The one-session ECO of trial 1 was not repeated with the per-mode script
  on the layout of ``runs/cts_route.rst``.
- The router never stopped on a pin without an access point on an untouched
  net, and the script has no handling for that case.
- No sign-off run was made, so none of these slacks has been compared with
  sign-off's.
