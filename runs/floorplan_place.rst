Floorplan, grid and placement on the first netlist
===================================================

This run took the first synthesized netlist (114,791 cells, 29,113 registers, 24,294 um2 with macros) through ``make floorplan pdn place ir picture check_floorplan``, with the router at 8 threads. The RTL of several units was still being written, so the netlist is a trial and every figure below is an estimate on the typical-only SRAM models.

Outline
-------

The floorplan sizes the core from the cell area after the scan swap (each flop grows from DFFHQNx to SDFHx) plus the macros, at 63% and 1.2:1.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - cells before scan swap
     - 16,955 um2
   * - growth from scan flops
     - 2,122 um2
   * - macros
     - 7,491 um2
   * - core
     - 224.964 x 187.650 um
   * - die
     - 227.124 x 189.810 um

The outline is about 11% larger than the 203 x 170 um of the plan, because the netlist has 29,000 flops against the 22,000 of the plan's budget.

Region check
------------

The first floorplan failed its own region check. With the plan's boxes the tracker needed 86% of its free area and the buffer 72%, against a bound of 70%, while the lookup used 35%. We changed the boxes:

- The tracker also takes the east end of the band between the remap rows (x 61 to 98 um), and the lookup logic keeps the west 60 um of that band, beside the west pins.
- The control band is 24 um high instead of 36 um (it holds 536 um2 of cells).
- The buffer band is 60 um wide instead of 55 um.

.. list-table::
   :header-rows: 1

   * - region
     - plan boxes
     - new boxes
   * - lookup
     - 35.1%
     - 52.8%
   * - tracker
     - 86.4% (fails)
     - 64.6%
   * - buffer
     - 71.5% (fails)
     - 63.2%
   * - control
     - 20.4%
     - 32.8%

Note also that the south remap row ends at x = 96 um (8 um offset plus 86.9 um of macros and channels), so the lookup region runs to 98 um and not to 90 um as in the plan.

Placement
---------

Global placement ran first without timing, the 29,113 scan flops were stitched into 15 chains of 1,914 or 1,915 flops on clk_core and one of 402 on clk_ring, and global placement ran again, timing and routability driven, before repair and detailed placement. Clocks are ideal at this stage.

.. code-block:: text

   TIMING detailed placement
   worst slack max -12.6
   tns max -12.6
   Design area 27465 um^2 65% utilization.
   [INFO GRT-9041] The design will route. The tightest area, (190.4, 136.8) (192.7, 139.1) um,
   asks for 118% of what detailed routing fills with ease; 3% of the die asks for over 100%

The only failing endpoint is the bounded crossing from ``u_ring.rn_cmd_op[6]`` (clk_ring) to ``u_control.u_regs.command_rdata[16]`` (clk_core), which the constraints limit to 851 ps; it misses by 12.6 ps. All paths inside clk_core meet at SS with ideal clocks. The crowded spot lies among the lane macros of the buffer region.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - WNS / TNS at SS (func, ideal clocks)
     - -12.6 ps / -12.6 ps
   * - utilization after repair
     - 65.1%
   * - routing estimate, top 1% / top 5%
     - 1.20 / 1.00 of target
   * - static drop VDD / VSS
     - 2.52% / 2.08% (estimate, ``doc/power_plan.rst``)

The check of the placed design (``scripts/check_floorplan.py``) passed: utilization, keep-outs, macro sides and positions, pin edges and order, pin layers and all 16 chains traced through the DEF. On a copy of the DEF with two remap ways turned, one request pin moved to M8 and a chain list one flop short, it failed with five faults, as it should.

Not done or unchecked
---------------------

- The power grid did not build at first: M6 and M8 run the same way, so no via stack joined them (PDN-0179). M7 straps under the M9 straps fixed it.
- The scan_en tree was built by repair_design. Its depth and slew in shift mode were not checked.
- The check takes each chain's clock from the chain list and does not trace the clock pins itself.
- Scan shift and capture were not simulated.
- The layout picture is drawn without the GUI, so the power grid hides the cells.
- The floorplan was not checked by sign-off's early run.

Clock pins, lane pairs and regions
----------------------------------

These runs took the netlist synthesized during this work (114,747 cells,
26,996 flops) through ``make floorplan pdn place check_floorplan``. The core
is now 221.400 x 184.680 um (62.9% at the floorplan, 65% after placement),
and placement ends at +46.8 ps with ideal clocks. As above, every figure rests
on the typical-only SRAM models and is an estimate.

Clock mux pins. The floorplan finds the ports of the core clock mux through
the netlist (the one load of clk_core, and the ports on its inputs directly or
behind one inverter) and places them on M7 on the south edge, 1 um apart, in
the order of the port list. clk_scan and scan_mode left the south pin row.

.. code-block:: text

   PIN clk_core   at 5.080 um on the south edge
   PIN clk_scan   at 6.080 um on the south edge
   PIN scan_mode  at 7.080 um on the south edge

The shift-mode effect is in ``runs/cts_route.rst``.

Lane pairs. The two lanes of a pair stood 0.03 um apart, and the router left
an M4 spacing marker between each of the lower pairs. They now stand at least
``lane_pair_gap`` (4.032 um, both halos on the M4 pitch) apart: 4.064 um for
lanes 0/1 and 4/5, and 4.112 um for lanes 2/3 and 6/7 after place_macro put
the pins on tracks. The gap lies inside the halos, so it holds no cells and no
taps. Every macro is on the manufacturing grid.

Regions. The regions are a sizing plan for the outline, not fences, and the
floorplan check now says so. No fence was added, for these reasons:

- The clock plan does not need them. Each gate's tap is the centre of its
  sinks as placed, so the tree follows the cells wherever they are.
- The placer puts the control logic at x 40 to 64 um, y 53 to 100 um, next to
  the lock table and lookup that it talks to, and the ring logic beside it.
  A fence in the south box would stretch those paths across the tracker.
- A fence leaves no room for the clock and repair buffers that join no group,
  and the tracker and buffer regions are at 62% and 66% of their free area.

.. code-block:: text

   regions are a sizing plan, not fences; cells inside their own boxes: lookup 79%, tracker 83%, buffer 79%, control 0%
   pins 2544 checked, west 201, south 54, clock mux clk_core clk_scan scan_mode
   floorplan check: PASS (0 faults)

The check was seen to fail on a copy of the placed DEF with lane 3 moved
3.984 um up and clk_scan moved to x = 120 um: it reported the lane gap
(0.128 um), clk_scan away from the southwest corner and the mux pins out of
interface order. That copy was not kept in the tests.

Not done or unchecked
~~~~~~~~~~~~~~~~~~~~~

- The region figures of the floorplan (REGION lines) size the outline only.
  The share of each region's cells inside its boxes is reported, not held.
- The static drop was estimated again on this placement (1.05% on VDD, 1.51%
  on VSS, ``doc/power_plan.rst``), lower than on the first netlist for a
  reason we have not traced.
