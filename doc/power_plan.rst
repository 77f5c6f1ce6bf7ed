Power plan
==========

The engine has one supply pair, VDD and VSS, at 0.7 V in the typical corner that the static drop is judged at. The grid is built by ``flow/pdn.tcl`` from the values in the POWER GRID section of ``flow/settings.tcl``. The limit is 3% static drop per rail, which is 21 mV.

Grid
----

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - use
     - width (um)
     - pitch per pair (um)
   * - M1, M2
     - horizontal
     - rails on the cell rows
     - 0.018
     - 0.54
   * - M5
     - vertical
     - straps over the cell rows
     - 0.12
     - 5.4
   * - M5
     - vertical
     - straps over each SRAM (see below)
     - 0.12
     - 3.216 (64x64), 3.664 (256x64)
   * - M6
     - horizontal
     - straps
     - 0.288
     - 5.4
   * - M7
     - vertical
     - via landing under the M9 straps
     - 0.544
     - 10.8
   * - M8
     - horizontal
     - straps, block supply pins
     - 1.6
     - 10.8
   * - M9
     - vertical
     - straps, block supply pins, feed points
     - 1.6
     - 10.8

Notes on the grid:

- M6 and M8 both run horizontally, so a via stack from M6 cannot land on M8. We add short-pitch M7 straps, centred under each M9 strap, to carry the stack. They take about 10% of the M7 tracks.
- The M6 to M7 vias use a cut pitch of 0.078 um and the M8 to M9 vias 0.114 um, because the tool's default arrays break the kit's cut spacing there.
- The platform gives M8 and M9 no resistance. For estimates we set 8.4e-3 and 8.9e-3 kohm/um (about 0.34 and 0.36 ohm per square), which match the extraction rules.

Macro grids
~~~~~~~~~~~

The supply pins of both SRAM masters are horizontal M4 bars across the whole macro, 0.096 um wide and repeated every 1.536 um (64x64) or 0.768 um (256x64). A bar has about 5 ohm per um (0.487 ohm per square in sign-off), so the distance from any point of a bar to its nearest via matters. Each master therefore gets its own macro grid, whose M5 straps are derived from the master's pins rather than from the core pitch:

- ``flow/pdn.tcl`` reads the M4 shapes of the master's VDD and VSS pins and takes the span that every bar covers.
- The first and last strap are placed at the two ends of that span, and the others evenly between them, VDD and VSS alternating, no more than ``macro_strap_step`` (2.0 um) apart. Every bar thus has a via within one step of each end.
- The offsets count from the placed macro's lower left corner, so the strap set is kept symmetric about the macro's centre line, and mirrored macros get the same straps. The script stops if a master's bars are not centred.
- The straps join the core M6 straps that cross the macro.

.. list-table::
   :header-rows: 1

   * - master
     - bar span (um)
     - M5 straps
     - strap step (um)
     - vias on each bar
   * - fakeregfile_64x64
     - 0.096 to 8.264
     - 6
     - 1.608
     - 3
   * - fakeram_256x64
     - 0.048 to 16.672
     - 10
     - 1.832
     - 5

The macro grids have a halo of 2.0 um at the sides and 1.0 um above and below the macro (``macro_grid_halo_y``). The rows stop 2.0 um from a macro, so the last rail lies just outside a 2.0 um halo, where the core M5 straps had already ended. With the smaller halo the straps run on past that rail and give it its vias.

The strap step was chosen with sign-off's solver script on the layout and instance power of the 30 um run in the table under "Why 30 um", with only the grid rebuilt (estimates):

.. list-table::
   :header-rows: 1

   * - macro grid
     - straps on 64x64 / 256x64
     - VDD drop
     - VSS drop
   * - core pitch (5.4 um), before
     - 3 / 7
     - 2.86%
     - 2.48%
   * - step 2.7 um
     - 4 / 8
     - 2.06%
     - 2.45%
   * - step 2.0 um (taken)
     - 6 / 10
     - 1.57%
     - 2.13%
   * - step 1.6 um
     - 8 / 12
     - 1.55%
     - 1.99%

The 2.0 um step takes most of the gain. The first line reproduces the sign-off figures exactly, so the method matches sign-off.

Feed points
-----------

Each rail is fed from bumps on a 30 um square pitch, with the VSS array offset by half a pitch in both directions. The VDD array starts a quarter pitch in from the core's lower left corner and the VSS array three quarters, so no core edge lies more than three quarters of a pitch from a bump of either rail. A bump is modelled as a 16 um pad: every M9 strap of its own rail that lies under the pad is fed at four points, 6 and 2 um above and below the bump centre. The feed points are written by ``flow/ir_estimate.tcl`` into ``sources.txt`` of the IR stage, as ``NET M9 x y`` lines, and ``make power-sources`` turns them into ``signoff/power_sources.toml``, which the sign-off configuration includes as ``power.sources``.

Bump centres at the frozen outline (core 221.400 x 184.680 um, die 223.560 x 186.840 um), in um:

.. list-table::
   :header-rows: 1

   * - rail
     - x
     - y
   * - VDD
     - 8.6, 38.6, 68.6, 98.6, 128.6, 158.6, 188.6, 218.6
     - 8.6, 38.6, 68.6, 98.6, 128.6, 158.6
   * - VSS
     - 23.6, 53.6, 83.6, 113.6, 143.6, 173.6, 203.6
     - 23.6, 53.6, 83.6, 113.6, 143.6, 173.6

That gives 48 VDD and 42 VSS bumps, fed at 264 and 240 points.

Requirement on the parent
~~~~~~~~~~~~~~~~~~~~~~~~~

The block meets the drop limit only when it is fed as above, so the parent must provide:

- Bumps for VDD and VSS, or a parent grid that acts as bumps, with each rail on a 30 um square pitch and a pad of at least 16 um over the block's M9 straps of its own rail.
- The VDD array a quarter pitch (7.5 um) in from the core's lower left corner in both directions, and the VSS array three quarters of a pitch (22.5 um) in. The first bumps are then at (8.6, 8.6) and (23.6, 23.6) um in block coordinates.

At the earlier 40 um pitch, with the same quarter and three-quarter offsets (30 VDD and 20 VSS bumps), sign-off (``--only power,ir``, table below) reads 1.97% on VDD and 2.86% on VSS on the current layout. VSS then keeps only 0.14 points of margin, which is too little for this block.

Why 30 um
~~~~~~~~~

The first arrays had a 40 um pitch, with VDD at half a pitch from the corner (30 VDD and 20 VSS bumps). The whole sign-off run on the layout of commit 300b311 (``runs/signoff_record.rst``) measured 153.6 mW on the workload at the typical corner, against the 90 mW that the plan assumed, and read a drop of 3.10% on VDD and 3.42% on VSS with those feed points. The cells take 49.9 mW, close to the 50 mW planned. The macros take 103.7 mW, because sign-off adds the specification's 3 mW and 2 mW per macro to the 63.8 mW that the macros' Liberty models give on the workload (5.3 mW for each 64x64 macro and 2.7 mW for each 256x64 macro). The drop is therefore judged at more macro power than the specification states, which we leave as it is, since it only adds margin. The worst points were the supply pins of the check-line buffer macros and, on VSS, the cells of the southwest corner, 40 um from the nearest VSS bump. We ran sign-off's own solver script again on the same layout and power with other feed points:

.. list-table::
   :header-rows: 1

   * - feed points
     - VDD drop
     - VSS drop
   * - 40 um pitch, VDD at half a pitch (sign-off run)
     - 3.10%
     - 3.42%
   * - 40 um pitch, VDD at a quarter pitch
     - 3.27%
     - 3.25%
   * - 30 um pitch, VDD at a quarter pitch (sign-off ``--only power,ir`` too)
     - 2.86%
     - 2.48%
   * - 40 um pitch, quarter, and M5 macro straps at 2.16 um (other layout)
     - 1.87%
     - 2.69%
   * - 30 um pitch, quarter, macro grids of this plan (sign-off ``--only power,ir``)
     - 1.61%
     - 2.13%
   * - 40 um pitch, quarter, macro grids of this plan (sign-off ``--only power,ir``)
     - 1.97%
     - 2.86%

Denser M5 straps over the macros gave the lowest VDD drop, but they changed the placement, and the clock tree of that layout missed the 380 ps insertion limit by 8.7 ps. The 30 um bump pitch was taken first because it left the layout as it was. Its VDD margin was small, so the macro grids above were then added on top of it.

The last two lines come from ``signoff run --only power,ir`` on the layout built with the macro grids of this plan, once with ``signoff/power_sources.toml`` and once with feed points made by the same generator at a 40 um pitch. Both runs read 153.6 mW. With the 30 um arrays the worst drop is 11.2 mV on VDD, at the cell rows near (175, 48) um in the line buffer band, and 14.9 mV on VSS, at the lane 6 macro. That leaves 1.39 and 0.87 points of margin to 3%. The drops are estimates, because the macro power rests on the typical-only SRAM models and on the specification's added 3 mW and 2 mW per macro. If the whole drop scaled with the macro power, a 20% rise in it would take VSS to about 2.6%.

Early static drop
-----------------

The drop was estimated on the placed design of the first synthesized netlist (placement run in ``runs/floorplan_place.rst``), before routing. The method:

- Each 256x64 macro is given 3 mW and each 64x64 macro 2 mW.
- The remaining 50 mW of the 90 mW workload figure is spread over the standard cells in proportion to their area. There is no activity before routing, so hot spots of real switching are not seen.
- The router's static solver is run per rail with the feed points above.

.. list-table::
   :header-rows: 1

   * - rail
     - worst drop (mV)
     - worst drop (% of 0.7 V)
     - average drop (mV)
   * - VDD
     - 17.7
     - 2.52
     - 1.6
   * - VSS
     - 14.6
     - 2.08
     - 2.5

On the placement of the current netlist (``runs/floorplan_place.rst``, section "Clock pins, lane pairs and regions") the same method gave a worst drop of 7.3 mV (1.05%) on VDD and 10.6 mV (1.51%) on VSS. We have not traced why these are lower than on the first netlist, so the first figures are kept as the bound.

These figures are estimates. They rest on an area-spread power, on the typical-only SRAM models and on layer resistances from the extraction rules, and the margin to 3% is small. If the routed workload power is higher or concentrated in the tracker, the M9 pitch can go down to 5.4 um or the bump pitch to 30 um.

Known gaps
----------

- The early estimate reads far below sign-off. On the placement with the macro grids and the 30 um arrays it gives 0.72% on VDD and 0.67% on VSS, against 1.61% and 2.13% from sign-off on the routed layout at the measured power. It spreads 90 mW by cell area, so it serves only to compare grids.
- Two pairs of remap macros abut (bank 0 way 1 with bank 1 way 0, and bank 2 way 1 with bank 3 way 0). Each macro grid in such a pair loses the two straps nearest the shared edge to the neighbour's 2.0 um side halo. The bars of those four macros have 4 vias for each net instead of 5, and their ends at the shared edge lie 5.6 um from the nearest via. A side halo of zero keeps the second strap (3.7 um) in a trial of the grid alone, but it has not been taken through routing.
- The denser macro grid shifts the placement a little, and the clock tree of this layout has a functional insertion delay of 392.8 ps at SS, against the 380 ps limit (``make check_clock``). The latest sinks are in the line buffer band, whose mean arrival rose from 366.0 to 381.8 ps, and the lookup band rose from 353.1 to 366.6 ps.
- Current density is not checked. The kit gives no limits.

The 1.3 GHz grade
-----------------

vet_engine_1300 uses the same grid, macro grids and bump arrays, so the same
``signoff/power_sources.toml`` serves it (the grade's IR stage writes the
same feed points). Its limits give each 256x64 macro 3.32 mW and each 64x64
macro 2.22 mW at full rate, the 851 ps figures scaled to 1.3 GHz, and the
early estimate spreads 100 mW (90 mW scaled alike) by cell area.

The plan expected about 171 mW at TT and about 2.35% on VSS. On the layout of
run D (``runs/grade_1300_closure.rst``), ``signoff run --only power,ir`` read:

.. list-table::
   :header-rows: 1

   * - figure
     - vet_engine (release 1.0)
     - vet_engine_1300 (run D)
   * - power at TT on the workload
     - 154.2 mW
     - 167.2 mW
   * - of it, macros
     - not recorded here
     - 112.9 mW
   * - leakage
     - not recorded here
     - 2.3 mW (8.98% of cells SLVT)
   * - static drop, VDD
     - 1.89%
     - 1.70%
   * - static drop, VSS
     - 2.12%
     - 2.30%

The worst points are at the check-line buffer macros (lane 2 on VDD, lane 6
on VSS). We have not traced why the VDD figure is lower than vet_engine's at
more power. All figures are
estimates, because the macro power rests on the typical-only SRAM models and
on the specification's added power per macro.
