Clock tree, routing and final layout
====================================

These runs took the placed design through ``flow/cts.tcl``, ``flow/route.tcl`` and
``flow/final.tcl`` at 8 threads. Trials 1 to 7 and runs 8 and 9 used the first
placed netlist (29,113 flops). Runs 10 to 13 and the make run used the netlist
placed after the second synthesis (26,972 flops, 113,646 cells before layout),
which appeared while this work went on. All timing is the router's own, on its
extraction of the routed layout with both corners loaded, and rests on the
typical-only SRAM models, so every slack and arrival below is an estimate. No
sign-off run was made.

Trunk structure
---------------

The first trunk was four BUFx16f stages spaced evenly from the mux to the hub.
It reached the hub at 230 ps at SS, because an ASAP7 buffer costs about 30 ps
even unloaded and the mux (AO22x2) another 50 ps driving the first segment.
Every sink would have been near 500 ps. Two stages (a root and a hub buffer)
were slower still, since the root then drove 200 um of wire with a 293 ps slew.

A trunk of INVx13 inverters halved the stage cost. Putting the gates directly
on the hub net and padding the earliest branch did not converge: each pad took
load off the hub, which made the other branches earlier. One inverter per branch
at the hub, behind three common trunk inverters, isolates the arms, and the
arms are now left unpadded. Trial 5 stopped on an error of the script and is
not listed.

.. list-table:: Trials on the first netlist (estimated wires, SS, midway arrivals from trial 3 on)
   :header-rows: 1

   * - trial
     - trunk
     - hub (ps)
     - gates (ps)
     - region means (ps)
     - WNS after tree repair (ps)
   * - 1
     - 4 x BUFx16f, two buffers per branch
     - 230
     - 298 to 309
     - 470 to 508 (late)
     - -26.8
   * - 2
     - root and hub buffer
     - 249
     - 283 to 316
     - 450 to 475
     - -48.6
   * - 3
     - 4 x INVx13, buffer at each tap
     - 213
     - 255 to 282
     - 370 to 405
     - -51.3
   * - 4
     - gates on the hub net, padded
     - 180
     - 273 to 289
     - 447 to 456
     - -63.0
   * - 6
     - 3 x INVx13 and an inverter per branch
     - 187
     - 236 to 249
     - 375 to 397
     - -44.9
   * - 7
     - as 6, leaf clusters of 64 within 60 um
     - 187
     - 236 to 249
     - 370 to 388
     - -43.1

Trial 7 was routed (route on trial 7): setup +30.3 ps at SS and hold +0.9 ps
at FF after repair on global routes, but the latest sink was a remap macro at
451 ps and the skew 102 ps. The macros had been hung on the nearest leaf net,
50 to 70 um away.

Macros, hold and rules
----------------------

- Each macro now gets a copy of the nearest leaf buffer beside its clock pins.
  Fed like the leaf (run 10), the lane macros came 10 to 24 ps late and the
  latest sink was 385.3 ps. Fed one level up (run 11), every macro came 30 to
  50 ps early and the skew was 63.3 ps. A small BUFx4f pad behind the copy
  (run 12) stepped by 40 to 56 ps and put the lane macros at 393 ps. The make
  run feeds the copy one level up and pads it with copies of itself in front,
  which step by about 16 ps.
- Hold at FF missed by 2.7 ps (run 8) into a remap macro's write data, against
  its 50 ps hold time. The routed fast corner read about 8 ps less than the
  global routes, so the hold margin went from 5 to 15 ps. That adds about 3,600
  hold buffers, most of them on scan paths into SI pins.
- The arms had no non-default rule, because the gate's latch makes it count as
  a sequential cell. Gates are now treated as clock cells there.
- The router writes the wide rule as taper at least width (DRT-9973), so the
  trunk is single width on M6 and M7. The extraction gives about 15 ohm/um and
  0.126 fF/um on the trunk nets, vias included, and ``doc/trunk_plan.rst`` takes
  those values.

.. list-table:: Routed runs
   :header-rows: 1

   * - run
     - change
     - latest sink SS (ps)
     - skew SS (ps)
     - WNS SS (ps)
     - hold FF (ps)
     - router DRC
   * - 8
     - arms unpadded, macro copies fed like the leaf
     - 375.5
     - 33.4
     - +42.1
     - -2.7
     - 4
   * - 9
     - hold margin 15 ps
     - 374.4
     - 33.1
     - +38.8
     - +4.4
     - 4
   * - 10
     - second netlist, arms with the wide rule
     - 385.3
     - 43.7
     - +56.6
     - +5.9
     - 2
   * - 11
     - macro copies fed one level up
     - 374.9
     - 63.3
     - +33.5
     - +10.8
     - 2
   * - 12
     - BUFx4f pad behind each copy
     - 393.1
     - 47.1
     - +44.3
     - +9.4
     - 2
   * - 13, make
     - pads are copies in front of each copy
     - 374.4
     - 30.0
     - +51.6
     - +10.0
     - 2

Result of the make run
----------------------

``make cts route final`` and ``make check_clock`` on the second netlist. The
figures equal those of run 13.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - WNS / TNS setup, clk_core (ps)
     - +51.6 / 0
     - +222.7 / 0
   * - worst hold (ps)
     - +33.1
     - +10.0
   * - latest clk_core sink, func (ps)
     - 374.4
     - 246.9
   * - skew over flops and macros, func (ps)
     - 30.0
     - 23.1
   * - latest sink, shift (ps)
     - 425.0 (fails)
     - 277.6
   * - skew, shift (ps)
     - 30.1
     - 23.1

.. list-table:: Region arrivals against the plan, func mode (ps)
   :header-rows: 1

   * - region
     - gate SS (plan)
     - mean SS (plan)
     - gate FF (plan)
     - mean FF (plan)
   * - lookup
     - 168.3 (186.8)
     - 355.7 (373.5)
     - 120.7 (122.5)
     - 237.2 (230.5)
   * - tracker
     - 155.8 (174.7)
     - 366.7 (373.5)
     - 110.6 (112.8)
     - 237.9 (230.5)
   * - buffer
     - 171.1 (188.1)
     - 361.1 (373.5)
     - 123.1 (123.6)
     - 239.9 (230.5)
   * - control
     - 169.5 (187.1)
     - 359.0 (373.5)
     - 121.5 (122.7)
     - 232.2 (230.5)

Global routing held back 25% of each layer. 262 gcell edges exceed that
adjusted capacity by 262 tracks, and all of them still have free tracks, so
there is no overflow. Detailed routing ends with two markers, the GDS is
written and the SRAM macros are empty cells in it.

.. code-block:: text

   TIMING both corners
   worst slack max 51.6
   worst slack min 10.0
   Violations left: 2 Metal Spacing on M4.
     1 at ( 164.90 53.39 ) - ( 173.06 53.42 ): pins or wires hemmed in by obstructions or supply wires
     1 at ( 183.26 53.39 ) - ( 191.42 53.42 ): pins or wires hemmed in by obstructions or supply wires
   [WARNING] LEF Cell 'fakeram_256x64' ignored. Matches GDS_ALLOW_EMPTY.
   [WARNING] LEF Cell 'fakeregfile_64x64' ignored. Matches GDS_ALLOW_EMPTY.
   FAIL shift slow: insertion 425.0 ps over 380

The tree stage added 719 buffers in the leaf trees (the clk_ring tree's 22
among them), 100 trunk, branch, free leaf, macro and pad cells (73 of them
pads), 1,225 setup buffers and 12,986 hold buffers. Utilization went from 65% after
placement to 68%.

``scripts/check_clock.py`` was seen to fail on ``tests/cases/check_clock_bad``
(a skew of 66 ps, a region mean 50 ps off the plan and an unreadable line), and
on a folder that lacks the shift reports.

Shift clock, lane gap and hold repair
-------------------------------------

The runs below took the netlist synthesized during this work (114,747 cells,
26,996 flops) from the floorplan to GDS with ``make floorplan pdn place cts
route final check_clock check_floorplan`` at 8 threads. The functional
constraints changed between the runs as well: scan_in and scan_out now have a
zero outside budget against clk_core instead of false paths, so the chain ends
keep a hold check in functional mode. As before, all timing is the router's
own on its extraction, with typical-only SRAM models, so every figure is an
estimate. No sign-off run was made.

Shift-mode insertion. clk_scan and scan_mode now stand beside clk_core at the
southwest corner (see ``runs/floorplan_place.rst``), so the shift mode reaches
the mux over the same short wire as the functional mode. The shift-mode
insertion delay fell from 425.0 ps to 370.6 ps at SS, within 0.2 ps of the
functional mode.

Router DRC. The two lane macros of each pair now stand at least 4.032 um apart (both
halos, on the M4 pitch). Detailed routing ends without markers::

   [INFO DRT-0199]   Number of violations = 0.

Hold buffers. We read the hold paths at FF in both modes on the tree of the
last run, before repair. The shift paths are not the problem as such: a scan
flop's QN reaches its neighbour's SI after about 30 ps at FF, and the SI
slack without margin has a median of 17.1 ps. Only 43 SI endpoints missed hold
at zero margin, but 4,213 missed by the 15 ps margin, which the flow applied
to every endpoint to cover an 8 ps shortfall on the SRAM inputs. Chain
neighbours share their clock well: in the routed tree 99% of neighbour pairs
are within 3.2 ps of each other and none is more than 15.2 ps later, so
restitching the chains would have gained little and the chain order is
unchanged. The other repairs were on data pins, mostly the input ports
(ch*_rd_data, req_check, 1,600 endpoints at up to -53 ps), which the zero
minimum input delay against a derated tree needs. The platform's dont-use
pattern bars the HB delay cells, so each of those took about five BUFx2.

The fix is in three parts:

- The common hold margin is 5 ps. Repair sees 10 ps more hold uncertainty at
  the 24 SRAM clock pins only (18 ps in place of the SDC's 8), which keeps the
  old margin where the estimate fell short.
- Hold repair may use the HB delay cells, which stay barred for all else.
- A second hold repair on global routes runs in shift mode, which the flow had
  never timed. It found -81.2 ps between the core and ring trees and on ports
  against clk_scan. The ring tree is now padded so that its shift-mode arrival
  meets the core tree's (12 BUFx4f behind its mux, which stands beside the
  core mux). The 235 registers that end a crossing or a reset path in
  functional mode get 23 ps of hold uncertainty in this repair, because
  extraction read those paths up to 19 ps shorter than the global routes
  (without it, 21 such endpoints missed by up to 11.7 ps after extraction).

.. list-table:: Hold repair at the tree stage
   :header-rows: 1

   * - run
     - hold repair
     - hold buffers
   * - last make run
     - 15 ps margin everywhere, second netlist
     - 12,986
   * - A
     - 5 ps margin, 18 ps uncertainty at the SRAM clock pins
     - 8,991
   * - B
     - as A, delay cells allowed
     - 3,596
   * - make run
     - as B, new placement and constraints
     - 3,503

Trials A and B used the new netlist with the old functional constraints.

Trials with a 10 ps margin on global routes, and with the ring tree 10 ps
later, gave worse setup (-11.1 ps at SS) and worse shift hold, and were not
kept. A 20 ps margin for the whole shift-mode repair added 23,873 buffers, and
an 8 ps margin on global routes changed nothing.

Result of the make run
~~~~~~~~~~~~~~~~~~~~~~

These are the figures of the last make run, with every change above in place.

.. code-block:: text

   TIMING hold uncertainty 23 ps at 235 registers of bounded paths
   TIMING func
   worst slack max 31.4
   worst slack min -6.1
   TIMING shift
   worst slack max 5537.9
   worst slack min -5.8
   shift slow 26618 sinks, insertion 370.6 ps at u_lookup.u_remap_cache.lru\[1\]\[167\]$_DFFE_PP_/CLK, skew 40.8 ps
   PASS clock tree

.. list-table::
   :header-rows: 1

   * - figure
     - last run
     - this run
   * - setup WNS / TNS at SS, func (ps)
     - +51.6 / 0
     - +31.4 / 0
   * - setup WNS at FF, func (ps)
     - +222.7
     - +219.4
   * - hold WNS at SS / FF, func (ps)
     - +33.1 / +10.0
     - +25.4 / -6.1 (TNS -9.2)
   * - hold WNS at SS / FF, shift (ps)
     - not timed
     - +22.3 / -5.8 (TNS -8.1)
   * - global routing overflow
     - none (262 edges over the adjusted capacity)
     - none (44 edges over the adjusted capacity)
   * - router DRC markers
     - 2
     - 0
   * - cells, without taps and fill
     - not counted
     - 131,149
   * - hold buffers, tree stage + global routes
     - 12,986 + not counted
     - 3,503 + 2,963 (2,179 func, 784 shift)
   * - utilization after placement / final
     - 65% / 68%
     - 65% / 67%
   * - insertion / skew, func SS (ps)
     - 374.4 / 30.0
     - 370.4 / 40.7
   * - insertion / skew, func FF (ps)
     - 246.9 / 23.1
     - 249.1 / 34.1
   * - insertion / skew, shift SS (ps)
     - 425.0 / 30.1
     - 370.6 / 40.8
   * - insertion / skew, shift FF (ps)
     - 277.6 / 23.1
     - 248.5 / 34.1

.. list-table:: Region arrivals against the plan, func mode (ps)
   :header-rows: 1

   * - region
     - gate SS (plan)
     - mean SS (plan)
     - gate FF (plan)
     - mean FF (plan)
   * - lookup
     - 168.5 (186.8)
     - 354.7 (373.5)
     - 120.9 (122.5)
     - 233.9 (230.5)
   * - tracker
     - 153.7 (174.7)
     - 348.6 (363.5)
     - 109.2 (112.8)
     - 226.3 (224.3)
   * - buffer
     - 169.1 (188.1)
     - 353.4 (363.5)
     - 121.1 (123.6)
     - 234.1 (224.3)
   * - control
     - 167.5 (187.1)
     - 344.7 (363.5)
     - 120.0 (122.7)
     - 223.7 (224.3)

The skew rose from 30 to 41 ps at SS, because the groups are now padded to
within one pad under the target instead of half a pad around it. It stays
under the 60 ps limit. The plan's padded means moved from 373.5 ps to 363.5 ps
at SS (``doc/trunk_plan.rst``).

Failed, open or unchecked
-------------------------

- Hold at FF misses after extraction, although it met on global routes, on
  the same four endpoints in both modes: three ch*_rd_data inputs into
  rd_data_q (-1.3 ps) and scan_in[11] into the first SI of its chain in
  u_router (-6.1 ps in functional mode, -5.8 ps in shift mode). Extraction
  reads these port paths 7 to 11 ps shorter than the global routes. They want
  a hold pass on the extracted layout, which the flow does not have.
- The layout adds 16,402 cells to the 114,747 of synthesis: 8,911 rebuffer
  cells from timing-driven global placement, 6,465 hold cells and 999 clock
  cells. At 131,149 cells (138,553 with taps) the layout is above the 110,000
  to 120,000 cells that a sign-off run fits on this machine. The rebuffer
  cells were not examined.
- The insertion delay of clk_ring in functional mode rose from about 250 ps to
  444 ps at SS by the ring padding. Its ports are budgeted against its mean
  arrival and the crossings ignore latency, so no path was seen to suffer.
- The plan's gate arrivals at SS are still 17 to 21 ps above the routed ones,
  and the routed means 9 to 20 ps below the plan's. Both stay within the
  25 ps tolerance.
- The first targets of the plan (110 ps at the hub, 160 ps at the gates,
  330 ps mean) are not met.
- Global and detailed routing use M2 to M7. M1 is left to the cells' pins.
- The clock slew at the sinks was not measured.
- ASAP7 has no antenna rules, so the antenna checks pass by construction.
