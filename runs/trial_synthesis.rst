Trial synthesis at 64 tracker slots
===================================

This is the first synthesis of the whole engine, at TRACKER_SLOTS = 64, with
``make synth`` on the functional-mode constraints. The main figures come from
the run of 2026-12-23, 22:06 UTC, on the working tree (not yet committed).
The RTL of the tracker, lookup and router was still changing that evening, so
every figure here is a trial. Macro timing rests on the typical-only SRAM
models, so slacks near the macros are estimates.

Result
------

The design elaborated and synthesized without errors in 28 s of CPU, and
synthesis reported each of its own steps as proved. It gave two kinds of
warning:

- scan_mode reaches every clock pin by two ways through the clock muxes.
  That is expected of a static select, which both modes hold by case
  analysis.
- Three reads in ``rtl/vet_channel_port.sv`` (lines 317 to 319, of ring_id,
  ring_beat and ring_data) can index past the end of their three-entry
  arrays. Simulation gives x there and the netlist any value, so the
  comparison of netlist and RTL can fail on them. It must be
  mended in the RTL.

.. list-table::
   :header-rows: 1

   * - figure
     - trial
     - plan
   * - cells
     - 113,646
     - 80,000
   * - cells without buffers, inverters and ties
     - 85,622
     -
   * - flops
     - 26,972
     - 22,000
   * - inverters and buffers
     - 27,595 and 427
     -
   * - standard-cell area
     - 16,346 um2
     - 14,200 um2
   * - macro area (8 fakeram_256x64, 8 fakeregfile_64x64)
     - 7,338 um2
     - 7,490 um2
   * - setup slack at SS, by the layout estimate
     - +6 ps
     - 0 or more

A rerun at about 23:00 UTC, after a further lookup change, gave 114,747
cells, 26,996 flops, 23,602 um2 and +22 ps, so the picture holds while the
RTL settles.

The 80,000-cell figure is not near. The trial is 42% over it in cells, 23%
over in flops and 15% over in cell area. About a quarter of all cells are
inverters. The only flops allowed are those with a scan twin (DFFHQNx), which
give an inverted output alone, so nearly every flop is followed by an
inverter. A run without the rule that registers keep their polarity gave the
same netlist size, so the rule costs nothing here.

By unit
-------

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flops
     - inverters and buffers
     - macros
     - area (um2, macros included)
   * - u_tracker
     - 56,067
     - 11,532
     - 12,163
     - 0
     - 7,852
   * - u_router
     - 29,297
     - 8,695
     - 7,731
     - 0
     - 4,569
   * - u_lookup
     - 16,850
     - 3,591
     - 4,711
     - 8
     - 7,767
   * - u_lock_table
     - 8,054
     - 2,230
     - 2,399
     - 0
     - 1,193
   * - u_control
     - 2,051
     - 496
     - 563
     - 0
     - 286
   * - u_ring
     - 1,167
     - 400
     - 400
     - 0
     - 179
   * - u_clocking
     - 127
     - 28
     - 34
     - 0
     - 18
   * - u_line_buffer
     - 9
     - 0
     - 0
     - 8
     - 1,835
   * - top level
     - 24
     - 0
     - 21
     - 0
     - 2

Against the flop budget of the plan, the tracker holds 11,532 flops (9,000
planned), the router 8,695 (7,000), and the lookup with its lock table 5,821
(4,000). The same tree at other sizes gave 100,821 cells and 24,444 flops at 48
slots, and 89,172 cells and 21,906 flops at 32 slots. The tracker costs about
770 cells a slot, so even 32 slots do not reach 80,000 cells, and the size
must be corrected in the RTL or in the plan.

The run also puts the whole design close to what the sign-off runs were seen
to fit on this machine at ASAP7 (about 110,000 synthesized cells). That limit
concerns the full sign-off run, not synthesis.

Worst setup paths
-----------------

Synthesis times the design at the slow corner with the constraints of
``constraints/func.sdc``, ideal clocks and the 5% derates. Its layout estimate
(wires by a rough placement, buffers on wide nets) closes with 6 ps to spare.
These are the latest paths by that estimate:

.. list-table::
   :header-rows: 1

   * - start
     - end
     - slack (ps)
   * - u_tracker/e4_word[0]
     - u_tracker/e5_stall
     - 6.2
   * - u_router/g_port[2].u_port/head_valid
     - u_line_buffer/g_lane[7].u_lane/u_macro/wen_in
     - 8.5
   * - u_tracker/e4_word[0]
     - u_tracker/e5_word_present
     - 15.7
   * - req_valid
     - u_lookup/u_ingress/tail_ptr[2]
     - 35.1

The timing report without buffering (wires by fan-out alone, before any
repair) shows the same two groups, worse, because the wide nets are still
unbuffered there: -114 ps at the write enable of buffer lane 7, -39 ps at
u_tracker/e5_stall and -27 ps at bits of u_tracker/slot_addr.

The fill path runs from a channel port's FIFO head through the tracker's lane
arbitration into the write enable of a buffer macro in one cycle (about 20
levels, with one net of 174 loads). The interface allows tk_rt_fill_ready to be
combinational there, but the path has no margin for the wire between the
router and the buffer columns. The E4 to E5 stall decision in the tracker is
the other limit. Both must be shortened in the RTL before layout can add
its wires.

Settings tried
--------------

Two settings were compared on an earlier tree of the same evening (run of
2026-12-23, about 21:50 UTC, before the last tracker change):

.. list-table::
   :header-rows: 1

   * - setting
     - cells
     - flops
     - area (um2)
     - estimated slack
   * - registers kept, modules kept, logic optimized across units
     - 113,079
     - 29,113
     - 24,337
     - +13 ps
   * - registers kept, modules kept, no logic across units (chosen)
     - 114,791
     - 29,113
     - 24,294
     - +27 ps
   * - registers free, modules kept across units
     - 109,287
     - 28,912
     - 24,000
     - +21 ps

Keeping every register costs about 3.5% of cells, which the register-by-
register sign-off check needs. Optimizing across unit borders saved no area
and moved tracker logic into ``u_line_buffer``, so units are kept whole. This
gives exact cells by unit for the floorplan's region check.

Constraints check
-----------------

``signoff run --early`` could not run in the repository, because design.json
does not exist yet. It was run on a copy of the tree with a provisional
design.json (netlist of about 21:50 UTC). The sdc (22 of 22 items) and
constrained (19 of 19) checks passed in both modes. The exceptions check
failed on one item:

.. code-block:: text

   2 of 12 exceptions match no path in any mode: set_false_path at
   constraints/func.sdc:91, set_false_path at constraints/func.sdc:92

These are the functional-mode false paths on scan_in and scan_out. The chains
are not stitched in the synthesized netlist (scan_out is tied low and scan_in
drives nothing), so the exceptions have no path yet. They are kept because
the stitched layout needs them, and the check must be repeated on the first
placed DEF with stitched chains.

Not done
--------

- The equivalence check of the netlist against the RTL did not pass. Two
  trial jobs on the same netlist (both resets held low for 8 cycles, scan_en
  and scan_mode held at 0, the stages as hints, the pulse rule off for the
  three clocks, the second also letting registers without a reset start at
  any value after reset) ended with no answer (exit 2) after their budgets of
  20 and 15 minutes: no relation between the registers was found. The job is
  not scripted yet, and the netlist is not proved equal to the RTL.
- Hold is not timed by synthesis. OpenSTA on the earlier netlist (about
  21:50 UTC, ideal clocks, no wires) showed hold misses of about 8 ps on the
  channel read-data inputs, which layout must repair. The same session showed
  the crossings and both reset inputs bounded by their 851 ps limits, with
  401 ps of slack or more.
- ``make sim`` was only seen to fail: two runs with unknown test names, on a
  provisional design.json, both reported FAIL. No passing run was seen, and
  the testbench build took 38 minutes of wall time on the loaded machine.
- ``make lint`` fails on three warnings outside the units (unused scan_in and
  region_on bits at the top, and a file-name warning in the cell models).
