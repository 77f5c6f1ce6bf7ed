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
     - straps, also over every macro
     - 0.12
     - 5.4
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

- The macros' supply pins are M4 bars across the macro. A macro grid puts M5 straps over them and joins them to the core M6 straps, so the macros need no ring.
- M6 and M8 both run horizontally, so a via stack from M6 cannot land on M8. We add short-pitch M7 straps, centred under each M9 strap, to carry the stack. They take about 10% of the M7 tracks.
- The M6 to M7 vias use a cut pitch of 0.078 um and the M8 to M9 vias 0.114 um, because the tool's default arrays break the kit's cut spacing there.
- The platform gives M8 and M9 no resistance. For estimates we set 8.4e-3 and 8.9e-3 kohm/um (about 0.34 and 0.36 ohm per square), which match the extraction rules.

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

Denser M5 straps over the macros gave the lowest VDD drop, but they changed the placement, and the clock tree of that layout missed the 380 ps insertion limit by 8.7 ps. The 30 um bump pitch leaves the layout as it is, so it was taken. Its VDD margin is small, and the macro straps are the next step if the drop rises.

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

- The early estimate reads far below sign-off. On the current placement with the 30 um arrays it gives 0.98% on VDD and 0.83% on VSS, against 2.86% and 2.48% from sign-off's solver on the routed layout at the measured power. It spreads 90 mW by cell area and feeds the macros as if their pin rails were joined over their whole length, so it serves only to compare grids.

- The solver reports that the supply pin metal of the eight 64x64 macros is joined to the grid over only part of its area (PSM-9101). The drop inside those macros is therefore taken as if the pins were joined, which sign-off may not do.
- Ten rail segments beside the remap and lane macros have no via to the straps within two strap pitches (PDN-0257).
- Current density is not checked. The kit gives no limits.
