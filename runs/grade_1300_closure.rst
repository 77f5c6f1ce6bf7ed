Closure of vet_engine_1300 at 769 ps
====================================

vet_engine_1300 is the same RTL, outline, macros and tree as vet_engine, with
clk_core at 769 ps. The period is 82 ps shorter and the port budgets outside
the block stay in nanoseconds, so every path with less than 82 ps of slack at
851 ps fails at first. Slack below is the router's own, at SS in the
functional mode, and rests on the typical-only SRAM models, so every figure is
an estimate. Placement figures use wires estimated from placement and ideal
clocks. Routed figures use the router's extraction and the built tree.

First placement with the flow of release 1.0
--------------------------------------------

``make GRADE=1300 place`` on commit 1bddd93, with the flow, RTL and settings
of release 1.0 and only the grade's period (and its IR estimate figures)
changed. Synthesis at 769 ps gave 118,328 cells and 27,602 registers (117,783
at 851 ps) and estimated the clock met by 10 ps. Placement reached 64.2%
utilization (62.9% at 851 ps) and WNS -152.1 ps, TNS -8,249 ps. The same
flow at 851 ps on the same day gave -17.8 ps at placement and +39.3 ps once
routed, so the placement estimate reads about 55 ps worse than the routed
result.

``flow/slack_report.tcl`` and ``scripts/path_classes.py`` give the histogram
of the 613 endpoints under +82 ps (one path each):

.. code-block:: text

   -160 to -150    1      -40 to -30    27      +20 to +30     4
   -150 to -140    2      -30 to -20   106      +30 to +40    13
   -120 to -110    1      -20 to -10    70      +40 to +50    47
   -110 to -100    3      -10 to  +0    16      +50 to +60    45
   -100 to  -90    1       +0 to +10    13      +60 to +70    59
    -80 to  -70    3      +10 to +20    13      +70 to +80   108
    -70 to  -60    2                            +80 to +90    33
    -60 to  -50   18
    -50 to  -40   28

278 endpoints failed. A path is counted as a port path if it starts or ends at
a port, as macro access if it starts or ends at an SRAM, as fan-out if one
net on it drives 32 loads or more, as wire if wire is 40% or more of its
delay, and as logic depth otherwise. No class of wire alone appeared.

.. list-table::
   :header-rows: 1

   * - class
     - endpoints
     - worst
     - register pairs (worst first)
   * - logic depth
     - 15
     - -152.1
     - slot_waiting to handover_to (16 cells, 741 ps of cells), handover_from
       to handover_to, e3_valid to the LRU read (the E5 stall into
       lru_read), slot_waiting to handover_from, srv_id to rs_tag,
       slot_beat to srv_pick_id
   * - macro access
     - 8
     - -142.9
     - e5_alloc to the lane macros' write enable, head_valid of the channel
       ports to the lane macros (fill arbitration)
   * - fan-out
     - 255
     - -57.2
     - read_bank of the remap cache (34 loads) into e3_addr (136
       endpoints), e1_dpn, the prefetch and demand state, issue_ptr and
       req_ready of the ingress
   * - port
     - 0
     -
     - none at placement, where the clocks are ideal

rsp_ready does not fail at placement, because its budget counts from the
mean clock arrival and the clocks are ideal there. At 851 ps it had +47.2 ps
at sign-off, so it becomes about -34.8 ps once the tree is built.

Routed with the flow of release 1.0 (run A)
-------------------------------------------

The same database taken through the tree, routing, ECO and final stages.
The route stage already read the SLVT Liberty of the next change, but the
database held no SLVT masters, so no cell was swapped and the run is the flow
of release 1.0 in effect.

.. code-block:: text

   TIMING repaired                    worst slack max -44.2   (after the tree)
   TIMING repaired on global routes   worst slack max -1.4
   TIMING func                        worst slack max -96.9   tns max -545.2
   path delay                                         -30.3

The register paths came out within 13.4 ps of meeting (the tracker's
hand-over, the E5 stall into the LRU read, the fill pointer into a lane
macro). The worst paths were channel read-data inputs into rd_data_q and
scan_in[15] into the ring chain's first flop, each behind a string of hold
delay cells:

.. code-block:: text

   ch1_rd_data[219] (in)      input external delay 425.0
   hold16281/Y (BUFx3)           22.8
   hold16282/Y (BUFx2)           18.1
   input400/Y (HB1xp67)         140.6    port buffer, resized by hold repair
   hold20928/Y (HB2xp67)         83.3
   hold20929/Y (HB2xp67)         39.3
   slack (VIOLATED)             -96.9

The same path had +81 ps of hold slack at FF in func and +74 ps in shift.
Hold repair after the tree and on global routes had padded it against
estimated wire and left more delay than extraction needs, and an HB cell
costs two to three times its FF delay at SS. At 851 ps the same kind of
padding fitted in the 82 ps more. The latest sink stood at 373.6 ps (SS) and
251.0 ps (FF), with 56.2 and 40.6 ps of skew.

SLVT in setup repair and a setup ECO (run B)
--------------------------------------------

Two changes of the flow, both made for the grade and both no-ops at 851 ps
(commit c34bf5a):

- The grade loads the SLVT cells (LEF, SS and FF Liberty, fillers) but bars
  them everywhere except in setup repair after the tree and on global
  routes. Repair then swaps SLVT cells onto failing paths only.
- The ECO stage first takes each functional endpoint under 0 ps at SS and
  steps every delay cell on its path (HB4 to HB3 to HB2 to HB1 to BUFx2) down
  one size at a time while every hold path through that cell keeps the ECO
  hold margin of 5 ps at FF. A port buffer that hold repair had made a delay
  cell is stepped down alike. The cells are legalized and their nets routed
  again with the hold cells of the ECO.

.. code-block:: text

   ECO func: 13 setup endpoints below 0 ps at SS
   ECO func u_ring.stage_data[4][0]$_DFF_P_/SI setup -30.2 -> 6.1 ps: input1202 HB3xp67 -> HB2xp67, HB2xp67 -> HB1xp67
   ECO func u_router.g_port[1].u_port.rd_data_q[203]$_DFF_P_/D setup -37.2 -> 27.8 ps: input383 HB1xp67 -> BUFx2
   ECO func u_tracker.handover_to[3]$_DFFE_PP_/D setup -8.3 -> -8.3 ps:

.. list-table::
   :header-rows: 1

   * - figure
     - run A
     - run B
   * - setup WNS, func SS
     - -96.9
     - -8.3
   * - setup TNS
     - -545.2
     - -22.3
   * - failing endpoints under 0 ps
     - 45
     - 5
   * - path delay (crossings, resets)
     - -30.3
     - +6.2
   * - hold, func FF
     - +7.4
     - +8.0
   * - SLVT cells
     - 0
     - 7,577 (5.63%)
   * - insertion SS / FF, skew SS / FF
     - 373.6 / 251.0, 56.2 / 40.6
     - 372.7 / 249.9, 56.6 / 40.9

What was left failing in run B is logic depth in the tracker: slot_waiting
into handover_to at -8.3 ps (four endpoints, 14 cells), and handover_to into
a lane macro at -0.1 ps. The whole flow from synthesis to GDS took 2 minutes
15 seconds at 8 threads.

The same flow run for vet_engine (851 ps) gave hand-off views whose netlist,
LEF, slow Liberty, SPEF and both SDC files have the SHA-256 of release 1.1
(26cea4cb, b54fa9ec, 2fc2ee5f, d42a31ab, f9d89848 and f42b01da), so the
functional SDC that now takes its period from the grade comes out as
release 1.0's, and the new flow steps change nothing at 851 ps.

Sign-off's view of run B
------------------------

``make GRADE=1300 check-layout`` (sign-off's placement, macros, grid,
routing, slack and electrical checks) passed on the layout of run B. Sign-off
extracts afresh, and its worst functional setup slack at SS was +0.3 ps
(slot_waiting into handover_to), where the router's extraction read
-8.3 ps. The path from rsp_ready into the response FIFO's read pointer had
+39.0 ps, so the -34.8 ps that the plan foresaw for it did not appear: the
netlist synthesized at 769 ps and the repair after the tree took that path
well inside its 404 ps.

Repair margin (run D)
---------------------

At 851 ps the register paths read about 12 ps worse on the router's
extraction than on global routes (+51.7 to +39.3 ps). The grade's repair
after the tree and on global routes therefore aims at +12 ps instead of 0
(``setup_margin`` in ``flow/grade_1300.tcl``, commit 7a15d28). vet_engine keeps
0, so its layout stays that of release 1.1.

.. list-table::
   :header-rows: 1

   * - figure
     - run B
     - run D
   * - setup WNS / TNS, func SS (router)
     - -8.3 / -22.3
     - -0.0 / -0.0
   * - hold, func FF
     - +8.0
     - +7.4
   * - SLVT cells
     - 5.63%
     - 8.98%
   * - insertion SS / FF
     - 372.7 / 249.9
     - 376.1 / 248.7
   * - skew SS / FF
     - 56.6 / 40.9
     - 57.6 / 38.0
   * - endpoints trimmed by the setup ECO
     - 13
     - 42

``signoff run signoff/vet_engine_1300.toml --only power,ir`` on run D read
167.2 mW on the workload at TT (macros 112.9 mW, clock 15.5 mW, leakage
2.3 mW) and a static drop of 1.70% on VDD and 2.30% on VSS, against
154.2 mW and 1.89% and 2.12% for vet_engine. These are estimates, because
the macro power rests on the typical-only SRAM models.

RTL changes tried and not taken
-------------------------------

Two sets of RTL changes were made and measured in parallel, each keeping
every cycle count of the interface, and each passing the bench at both
periods, the four-state reset check and coverage (98.7% of lines, 98.0 and
97.8% of branches):

- Lookup, response queue and router: each remap bank compares its own tag
  and the hit selects late, the LRU bits are read from their own index
  registers, the response queue forms its next state for both values of
  rsp_ready, which then only selects, and the channel ports issue from
  registered flags. At placement the read_bank fan-out paths went from
  -57.2 to -9.4 ps and the stall into the LRU read disappeared, while the
  1,024-bit LRU reads themselves came out at -12.9 and -23.2 ps.
- Tracker: the hand-over request, the fill arbitration, the E5 word write and
  the server's tags were registered a cycle ahead or made one-hot. At
  placement slot_waiting into handover_to went from -152.1 to +47.9 ps and
  e5_alloc into the lane macros disappeared. The router's head slot into a
  lane write enable stayed between -6.8 and -70.9 ps from one placement to
  the next, and a change on the router's side would be needed to hold it.

Routed, the lookup changes gave +2.3 ps at 769 ps with the margin of run D,
but the 769 ps tree's latest sink moved to 382.5 ps, over the 380 ps limit,
and vet_engine at 851 ps routed at -32.7 ps (remap macro into issue_ptr,
prefetch_state and req_ready) where release 1.1 had +39.3 ps. With an
intermediate state of the tracker changes as well, the 769 ps layout came
out at -11.0 ps. The flow alone meets 769 ps on the released RTL, and any RTL
change would lay out and sign off vet_engine again for no gain at 851 ps, so
the released RTL stays (commit b7cdf7e). The lookup, response queue and
router changes are kept in the history of the repository as the merge
f3034f7 and its revert. The tracker changes were not merged.

Hold at sign-off
----------------

The CI rehearsal on a clean checkout of commit 5cc8d52 ran the layout checks
of sign-off on the layout of run D. Setup passed at +7.5 ps (the router had
read -0.0 ps), but hold in shift mode at FF failed at one endpoint:

.. code-block:: text

   fail hold/shift/FF: -0.001257 ns (at least 0), scan_in[2] to u_lookup.u_remap_cache.lru[1][26]$_DFFE_PP_/SI; 1 of 56424 endpoints miss

The router had read about +5 ps on the same path. Sign-off's extraction put
that flop's clock 6.3 ps later, on a lookup leaf net of 90 fF. The ECO stage
of vet_engine mends ends within 3 ps and pads them to 5 ps, which covered the
1.4 ps gap seen at 851 ps but not this one. The grade now mends every end
within 8 ps and pads it to 10 ps (commit 3cb4477). The ECO then added 12 more
delay cells in the two modes, and the router read +8.0 ps of hold in both
modes and -0.3 ps of setup, on a channel read-data input whose port buffer
hold repair had made an HB1 cell, which the setup ECO could not step down
without taking hold under 10 ps.

Crossings at sign-off
---------------------

The first whole sign-off run of the grade (on a clean clone of commit
3cb4477) failed the crossing check, and was stopped:

.. code-block:: text

   fail qualified/u_ring.rn_cmd_op: scan_out[15] takes u_ring.rn_cmd_payload with no select, enable or clock gate that follows from a listed synchroniser out of clk_ring
   fail other/u_ring.*: u_ring.*, scan_out: matches no crossing that an earlier entry has not taken

The ring chain is stitched by location, and in the 769 ps layout it ends on
an rn_cmd_payload flop. Sign-off gives each crossing to the first entry that
names it, so the entry of the held command words took the chain end, whose
scheme does not fit it, before the entry written for the chain end. That
entry now comes first in ``signoff/vet_engine_common.toml`` (commit 539a0f3),
and ``signoff run signoff/vet_engine_1300.toml --only crossings`` then
passed 9 of 9 on the same layout. vet_engine's chain ends on another ring
flop, which the same entry takes in either order.

Hold of the scan inputs at sign-off
-----------------------------------

The second whole sign-off run (clean clone of commit 539a0f3) passed every
check that it reached in 34 minutes (placement, size, structure, grid,
design, crossings, equivalence, LVS, macros, parasitics, electrical,
corners, bench, RTL, coverage and power), but failed hold again, by 0.01 ps:

.. code-block:: text

   fail hold/shift/FF: -9e-06 ns (at least 0), scan_in[1] to u_lookup.u_remap_cache.lru[1][21]$_DFFE_PP_/SI; 1 of 56424 endpoints miss, by 9e-06 ns in all

The router read +13.0 ps in func and about +10.6 ps in shift on that path,
so sign-off read it about 10.6 ps shorter. Both misses were scan inputs into
the heads of chains in the remap cache's LRU flops, on the same lookup leaf
nets. The scan inputs have nanoseconds of setup slack in shift mode and a
100 ps outside budget in the functional one, so the grade's ECO now pads
every end that a scan input reaches to 20 ps (``eco_scan_inputs`` and
``eco_scan_hold_margin``, commit 57ece93), instead of raising the margin of
every end, which would have cost setup on the channel read-data inputs. The
ECO then padded 8 ends in func and 2 more in shift, and the router read
+8.0 ps of hold in both modes and -0.0 ps of setup. The run was stopped and
started again on that commit.

Result
------

The third whole run (clean clone of commit 57ece93) passed every check of
timing and layout: setup +7.5 ps (func, SS), hold +3.9 ps (func, FF) and
+2.4 ps (shift, FF), 54.4 ps of clock skew and 35.7 ps of port register skew
by sign-off's count, DRC and LVS clean. It failed one gate-level run of 24,
which ``runs/release_1.2.rst`` describes and ``signoff/pending`` lists.

.. list-table::
   :header-rows: 1

   * - figure
     - first placement (flow of 1.0)
     - run A (flow of 1.0)
     - release 1.2 (57ece93)
   * - setup WNS, router
     - -152.1 (placement)
     - -96.9
     - -0.0
   * - setup WNS, sign-off
     - not run
     - not run
     - +7.5
   * - hold, sign-off, worst mode
     - not run
     - not run
     - +2.4 (shift FF)
   * - SLVT share
     - 0%
     - 0%
     - 8.98%
   * - insertion SS, skew SS
     - not built
     - 373.6, 56.2
     - 376.1, 57.6
