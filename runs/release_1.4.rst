===========
Release 1.4
===========

Release 1.4 repairs one RTL fault that both grades share, req_ready dropping
for one edge inside a burst, and lays out both grades again.
The new vet_engine netlist placed its units differently, and the ECO stage
gained a clock balance against the trunk plan so that the routed layout meets
it. Both grades pass a whole sign-off run on their new layouts, and both meet
the trunk plan.

RTL repair
----------

When the first request of a burst was taken at the edge that ended the
lookup region's idle count, req_ready was low at the next edge although
req_valid stayed high, so the burst lost one edge. In the cycle before that
edge the idle count had just reached 0, no busy flag was set yet, and the
req_valid flop (lk_wake) still held the low req_valid of the cycle before.
The enable term of the datapath regions was therefore 0, the regions' clocks
stopped for one edge with a request in the ingress queue, and req_ready, which
takes the same term, fell with them. With the response taken at edge r and
IDLE_CYCLES at N, a burst first sampled at edge r + N + 2 lost edge r + N + 3.

The datapath wake term now includes the handshake of the present cycle
(req_valid and req_ready), so the enable flops, the idle counters and the
req_ready flop count a request taken at the coming edge (commit 4bbe4a4). The
control region takes its work as levels that stay up until they are taken
(the synchronized command toggle, the ring reset copy, the lock-table head,
the sequencer's busy), so it needed no new term.

The new term starts at the req_valid port. On each grade's final layout the
router's extraction at SS reads its worst path into the buffer region's
enable flop (u_clocking.region_on[2]) at +54.3 ps at 851 ps and +51.5 ps at
769 ps, through ten cells from the west pins.

The bench run ``burst_ready`` (commit 48eca52), written from the interface
document, answers a read of the remembered unmapped page for IDLE_CYCLES 0,
1, 2, 16 and 31, then offers four reads back to back so that req_valid is
first sampled at each edge from N - 3 to N + 5 after the edge that took the
response (offsets below 2, which the bench cannot offer at, are skipped and
counted). The three reads behind the first must be taken at the next three
edges. It joins the run line ``+test=latency,idle_ready,burst_ready``, so the
list stays at 12 lines. On the RTL of 32feac8 it fails at both periods with
one gap for each value, at offset N + 2:

.. code-block:: text

   32feac8, +test=burst_ready, 851 ps (the same five gaps at 769 ps)
   ERROR cycle 2842: IDLE_CYCLES 0: burst at answer + 2 taken at answer + {2, 4, 5, 6}, req_ready low at answer + 3 with req_valid high
   ERROR cycle 3571: IDLE_CYCLES 1: burst at answer + 3 taken at answer + {3, 5, 6, 7}, req_ready low at answer + 4 with req_valid high
   ERROR cycle 4386: IDLE_CYCLES 2: burst at answer + 4 taken at answer + {4, 6, 7, 8}, req_ready low at answer + 5 with req_valid high
   ERROR cycle 5593: IDLE_CYCLES 16: burst at answer + 18 taken at answer + {18, 20, 21, 22}, req_ready low at answer + 19 with req_valid high
   ERROR cycle 7079: IDLE_CYCLES 31: burst at answer + 33 taken at answer + {33, 35, 36, 37}, req_ready low at answer + 34 with req_valid high
   33 bursts of 4 reads checked, 5 with a gap, 12 offsets below answer + 2 skipped
   BENCH FAIL with 5 errors

On the repaired RTL ``make sim``, ``make GRADE=1300 sim`` and
``make sim-gates`` pass all 12 lines. The note of ``idle_ready`` that allowed
one edge of sleep behind a request taken at the last edge of the on time was
removed from ``tb/NOTES.rst``, because the interface now rules it out. No
check of the bench changed.

On the repaired RTL the same run reads ``33 bursts of 4 reads checked, 0 with
a gap``. Each of its other checks (a burst not offered as planned, fewer than
four reads taken, a sweep that does not cross the end of the on time, a read
that makes a channel command) was seen to fail once on a copy of the bench.

What the test does not cover:

- The first read of a burst is not timed against the edge that first
  samples it, only the reads behind it.
- Offsets N - 3 to 1 cannot be offered for N of 0, 1 and 2, so with
  IDLE_CYCLES at 0 only one burst lands inside the on time.
- Every burst is four reads of one line of the remembered unmapped page, so
  no gap behind a write, a remap hit, a fetch or another page is checked.
- The run sees the ports only and does not check the lookup gate's edges,
  even in ``make sim-gates``.
- It assumes that the end of the on time falls inside its sweep. The
  interface does not promise this, so a change of that timing fails the run
  rather than passing it.

Layouts
-------

Both grades were laid out again with ``make final`` at 8 threads, because the
change enters the enable logic. Synthesis gave 120,044 cells at 851 ps and
118,263 at 769 ps.

vet_engine's new netlist placed the lock table in the control band and the
tracker across the west of the lookup band (``runs/layout.png``). Before the
ECO stage's balance its routed clock missed the trunk plan in two regions, by
the ECO stage's own sample:

.. code-block:: text

   ECO func clock lookup   mean 326.6 ps SS (-36.1), 215.3 ps FF (-9.7), latest 346.0 ps SS
   ECO func clock tracker  mean 368.8 ps SS (+13.7), 242.1 ps FF (+25.6), latest 377.1 ps SS

The tree stage balances on estimated wire, which routes 10 to 25 ps earlier,
by a different amount in each region. The lookup region's leaves are short
and came out early. The tracker's leaf tree spans its wider placement, and
its upper levels (BUFx24 cells between the gate and the leaf cells) load the
gate and each other more than they speed the leaves: timed on the routed
layout, stepping every upper BUFx24 down to BUFx16f took the tracker mean
6.0 ps earlier at FF and 4.6 ps at SS, while stepping every tree cell up to
BUFx24 made it 6.0 ps later.

The ECO stage (commits fb2e3f5 and a8195ca) now measures each region
against the plan before its setup and hold steps. An early region gets up to
two BUFx12f pads between its gate and its leaf tree, until its mean is
within 20 ps of the plan at both corners. A pad is taken out again where it
would put the region's latest sink over the insertion limit or its mean at FF
more than 20 ps late. A late region has its upper buffers stepped down, which
is undone where the region gets no earlier or ends more than 20 ps early:

.. code-block:: text

   ECO func clock lookup   mean 335.1 ps SS (-27.6), 222.0 ps FF (-3.0), latest 354.9 ps SS
   ECO func clock lookup   mean 350.8 ps SS (-11.9), 231.6 ps FF (+6.6), latest 370.6 ps SS
   ECO func clock tracker  mean 364.3 ps SS (+9.2), 236.2 ps FF (+19.7), latest 370.9 ps SS
   ECO func clock tracker: 27 upper buffers stepped down to BUFx16f_ASAP7_75t_L

vet_engine_1300's layout met the plan without a change by the balance.

.. list-table:: ``make check_clock`` on the routed layouts, functional mode
   :header-rows: 1

   * - layout
     - worst region against the plan
     - insertion SS / FF (ps)
     - skew SS / FF (ps)
   * - vet_engine, release 1.3
     - tracker mean -19.9 ps at SS (met)
     - 363.9 / 248.1
     - 32.9 / 32.7
   * - vet_engine, new netlist, no balance
     - lookup mean -36.1 ps at SS, tracker mean +25.6 ps at FF (missed; ECO sample)
     - 
     - 
   * - vet_engine, release 1.4
     - tracker mean +21.8 ps at FF (met)
     - 378.0 / 249.9
     - 42.6 / 33.8
   * - vet_engine_1300, release 1.3
     - lookup mean -38.7 ps at SS (missed)
     - 355.5 / 236.4
     - 43.0 / 33.2
   * - vet_engine_1300, release 1.4
     - control mean -20.7 ps at SS (met)
     - 369.9 / 250.1
     - 43.6 / 35.5

Sign-off's slack check read two hold misses on an earlier layout of the same
vet_engine netlist (-0.16 ps on a functional end and -0.8 ps on an end behind
a scan input, both above zero at the router), so vet_engine's ECO now mends
ends within 6 ps to 8 ps and the ends behind the scan inputs to 12 ps. On
vet_engine_1300 the slack check failed scan_in[15] into the ring forwarder by
0.1 ps: sign-off counts 10.5 ps for the port's BUFx4 driver and the router
none. The grade's ECO now trims delay cells on functional ends below 15 ps.

Floorplan check
---------------

CI on these layouts (``make check`` on a clean clone of 8473b35, empty build
folder and HOME) failed at vet_engine_1300's floorplan check, the only step
of that grade that failed:

.. code-block:: text

   FAIL chain 6 does not reach scan_out[6]
   FAIL chain 6 holds 187 flops, the list says 1814
   FAIL chain 6 ends differ from the list
   FAIL 1627 scan flops are on no chain

The chains are whole. Timing repair in the grade's placement drives the scan
output of u_tracker.tk_rt_wb_data[312] through a CKINVDCx20 cell, which the
check's walk did not follow, since it followed only BUF, HB and INV cells.
The walk now follows CKINVDC cells too (commit 8fab006), and both grades'
placed designs pass (16 chains, 27,606 scan flops). A copy of that DEF with
the inverter's input taken off the chain net still fails with the same four
faults. ``make GRADE=1300 scan-shift`` flushes all 16 chains of the grade's
final netlist.

The other steps of that CI run passed for vet_engine_1300: the lock, design
and bench checks at 769 ps, the flow to GDS, both equivalence proofs, the
early checks, the layout checks (below), gating, threshold mix and the clock
tree. For vet_engine it passed the bench, coverage (98.6% of lines, 98.0% of
branches) and mutants (27 of 30, 18 of 20 in control), the gate-level bench
runs, both equivalence proofs and the early checks, and was then stopped to
free the machine for the whole sign-off run below.

CI was run again on a clean clone of e5cf1ab, which holds the mended
check and every change to the flow and the trunk plan of this release, with an
empty build folder and HOME (``.ci/run``, 4162 s). Both grades passed every
step: vet_engine 16 of 16, vet_engine_1300 9 of 9.

vet_engine_1300's layout checks in the first run (``signoff run --only
placement,macros,grid,routing,slack,electrical``):

.. code-block:: text

   PASS  slack        36 of 36 items passed
   setup/func/SS pass 0.020429 ns (at least 0), ch0_rd_data[239] to u_router.g_port[0].u_port.rd_data_q[239]$_DFF_P_/D
   hold/func/FF pass 0.002031 ns (at least 0), ch0_rd_data[214] to u_router.g_port[0].u_port.rd_data_q[214]$_DFF_P_/D
   hold/shift/FF pass 0.001006 ns (at least 0), ch0_rd_data[214] to u_router.g_port[0].u_port.rd_data_q[214]$_DFF_P_/D
   PASS  electrical   13 of 13 items passed
   PASS  placement, macros, grid, routing

vet_engine
----------

``make signoff SIGNOFF_ARGS=--record PNR_THREADS=8`` on a clean clone of
8fab006 (empty build folder and HOME), 05:09 to 07:26 UTC, rebuilt the layout
(its final DEF is the same file as the one above) and ended:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1643 s
   setup/func/SS pass 0.02271 ns (at least 0), u_tracker.slot_waiting[62]$_SDFF_PP0_/QN to u_tracker.handover_to[1]$_DFFE_PP_/D
   hold/func/FF pass 0.003179 ns (at least 0), u_control.u_migrate.sq_lk_op_addr[25]$_DFFE_PP_/QN to u_lookup.op_addr[25]$_DFFE_PP_/D
   drop/VDD pass 1.5673 % (at most 3), 11 mV at u_line_buffer.g_lane[2].u_lane.u_macro (168.66, 68.64)
   drop/VSS pass 2.1236 % (at most 3), 14.9 mV at u_line_buffer.g_lane[6].u_lane.u_macro (187.02, 68.64)
   all pass 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
   PASS  sdc          22 of 22 items passed, 7746 s
   SIGNOFF PASS vet_engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   11 passed, 0 failed

All 11 own checks passed, ``make check_clock`` against the trunk plan among
them. Of the 27 mutants caught, the main bench alone catches 25 (the bar of a
release run is 26), and the other two fall to the extra bench. The survivors
are 1, 13 and 28, the ones that ``signoff/pending`` and ``runs/mutants.rst``
already discuss (1 and 28 proved equivalent by ``make mutant-proofs``, 13
cleared by every legal reset). The constraint checks took 7,740 s, the
longest step of the run. A first try of this run beside CI was
stopped by the kernel for memory (its sign-off process held 18 GB) and
was started again once the machine was free.

.. list-table:: vet_engine, release 1.3 against release 1.4 (whole runs)
   :header-rows: 1

   * - figure
     - release 1.3 (542ba8a)
     - release 1.4 (8fab006)
   * - setup at SS, func (sign-off)
     - +34.3 ps
     - +22.7 ps
   * - hold at FF, func / shift (sign-off)
     - +2.3 / +1.3 ps
     - +3.2 / +3.2 ps
   * - insertion SS / skew SS (make check_clock)
     - 363.9 / 32.9 ps
     - 378.0 / 42.6 ps
   * - worst region against the trunk plan
     - 19.9 ps
     - 21.8 ps
   * - power at TT (estimate)
     - 154.4 mW
     - 154.9 mW
   * - drop VDD / VSS (estimate)
     - 1.58 / 2.12%
     - 1.57 / 2.12%
   * - synthesized cells (sign-off)
     - 117,971
     - 120,028
   * - placed cells, utilization (sign-off)
     - 135,484, 68.4%
     - 138,299, 68.9%
   * - coverage, lines / branches
     - 98.6 / 98.0%
     - 98.6 / 98.0%
   * - mutants, all / main bench alone
     - 27 / 24 of 30
     - 27 / 25 of 30

vet_engine_1300
---------------

``make signoff GRADE=1300 SIGNOFF_ARGS=--record PNR_THREADS=8`` on a clean
clone of c4c45f4 (empty build folder and HOME, nothing else running on the
machine), 09:35 to 11:54 UTC, rebuilt the grade's layout (its final DEF is
the same file as the one above and the one CI builds) and ended:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1563 s
   setup/func/SS pass 0.020429 ns (at least 0), ch0_rd_data[239] to u_router.g_port[0].u_port.rd_data_q[239]$_DFF_P_/D
   hold/func/FF pass 0.002031 ns (at least 0), ch0_rd_data[214] to u_router.g_port[0].u_port.rd_data_q[214]$_DFF_P_/D
   hold/shift/FF pass 0.001006 ns (at least 0), ch0_rd_data[214] to u_router.g_port[0].u_port.rd_data_q[214]$_DFF_P_/D
   drop/VDD pass 1.9551 % (at most 3), 13.7 mV at clock_macro_13 (175.446, 48.33)
   drop/VSS pass 2.3041 % (at most 3), 16.1 mV at u_line_buffer.g_lane[6].u_lane.u_macro (187.02, 68.64)
   all pass 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
   PASS  sdc          22 of 22 items passed, 7887 s
   SIGNOFF PASS vet_engine_1300: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   11 passed, 0 failed

All 11 own checks passed, ``make check_clock`` against the trunk plan among
them, so this grade now meets the plan that release 1.3's layout missed. The
slack and drop figures are those that CI's layout checks read on the same
layout. Of the 26 mutants caught, the main bench alone catches 24 (bar 26 at a
release), and the extra bench takes 0 and 21. The survivors are 1, 11, 13
and 28, as in release 1.3's run of this grade, and 98 and 101 of control.
The constraint checks took 7,887 s with the machine to themselves, so their
length does not come from sharing it.

The VDD drop rose from 1.70% to 1.96%. Its worst point is clock_macro_13,
the BUFx12f that drives the clock pins of buffer lane 3's macro. Release 1.3's
record keeps only the figure, not the place, so the cause of the rise was not
traced. Both rails stay under the 3% limit.

.. list-table:: vet_engine_1300, release 1.3 against release 1.4 (whole runs)
   :header-rows: 1

   * - figure
     - release 1.3 (7e89828)
     - release 1.4 (c4c45f4)
   * - setup at SS, func (sign-off)
     - +4.1 ps
     - +20.4 ps
   * - hold at FF, func / shift (sign-off)
     - +7.9 / +6.2 ps
     - +2.0 / +1.0 ps
   * - insertion SS / skew SS (make check_clock)
     - 355.5 / 43.0 ps
     - 369.9 / 43.6 ps
   * - worst region against the trunk plan
     - lookup mean -38.7 ps (missed)
     - control mean -20.7 ps (met)
   * - power at TT (estimate)
     - 167.5 mW
     - 167.7 mW
   * - drop VDD / VSS (estimate)
     - 1.70 / 2.30%
     - 1.96 / 2.30%
   * - synthesized cells (sign-off)
     - 118,052
     - 118,247
   * - placed cells, SLVT share
     - 134,791, 5.53%
     - 134,882, 7.45%
   * - coverage, lines / branches
     - 98.6 / 97.8%
     - 98.6 / 97.8%
   * - mutants, all / main bench alone
     - 26 / 23 of 30
     - 26 / 24 of 30
