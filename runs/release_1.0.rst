===========
Release 1.0
===========

Release 1.0 of vet_engine is commit 30ea188
(30ea18800eb2b07e595cd162e57815265f75dfe2). Later commits change only records,
documents, the testbench and the run list of the extra bench, so the release
database is rebuilt by ``make final`` on a clean checkout of that commit.

Runs
----

The three runs used one clean clone of the release commit with an empty
build folder under /var/cache.

.. list-table::
   :header-rows: 1

   * - run
     - when (UTC)
     - verdict
   * - ``make signoff SIGNOFF_ARGS=--record`` (GDS from an empty build in 13
       minutes, sign-off 92 minutes)
     - 2026-12-24 22:59 to 2026-12-25 00:44
     - SIGNOFF PASS, 28 passed, 6 not applicable; own checks 11 passed, 0
       failed
   * - ``make views views-read`` in the same build
     - 2026-12-25 00:45 to 00:58
     - every view written and read
   * - ``make signoff SIGNOFF_ARGS=--release`` in the same build (``make
       final`` up to date, sign-off 83 minutes)
     - 2026-12-25 00:44 to 02:26
     - SIGNOFF FAIL, 28 passed, mutants failed; own checks 10 passed, 1
       failed (the sign-off run)

The release run judges with the release bars, where nothing may stay open
and the extra bench does not count. Every check passed again except the
mutant check, where the main bench alone catches 23 of 30 over all modules
(bar 26) and 18 of 20 in control logic (bar 14):

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 3360 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL vet_engine (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

The seven survivors change no port behaviour that the specification
defines: the LRU clear of one set by the sweep, the reset of lru_deferred,
of the response FIFO count and of slot_next_valid, the idle counter read for
the wrong region, the ring-reset term of the datapath wake, and a lane read
enable stuck at 1. Three of them (the LRU clear, the idle counter and the
lane read enable) are caught by the extra bench, whose checker binds to the
gate cells and the SRAM macros, and which counts in the ordinary run
(``runs/mutants.rst``). Release 1.0 is therefore signed off by the ordinary
run and misses the release bar on mutants only. The record check compared
the run with ``runs/signoff.csv`` of the ordinary run and passed (18 of 18
items).

Figures
-------

From the ``make signoff`` run of the release commit (``runs/signoff.csv``,
``runs/signoff_record.rst``). It gave the same figures as the earlier whole
run on commit e82a373, whose design inputs differ only in one crossing entry.
Paths and power through the SRAM macros rest on their typical-only models,
so slack through them, power and the static drop are estimates.

================================================  ============================================
Figure                                            Release 1.0
================================================  ============================================
setup slack, func / shift at SS                   +47.2 ps / +5.53 ns
hold slack, func / shift at FF                    +5.2 ps / +4.1 ps
clk_core insertion, SS / FF (limit 380 ps)        372.8 ps / 248.9 ps
clk_core skew, SS / FF (limit 60 ps)              52.9 ps / 36.5 ps
regions against the trunk plan (limit 25 ps)      worst 18.7 ps, buffer mean at SS
static drop VDD / VSS, 30 um bumps (limit 3%)     1.89% / 2.12%
power, workload at TT                             154.2 mW
flops behind clock gates (at least 90%)           98.43%
SLVT share (at most 28%)                          0%
synthesized / placed cells, utilization           117,783 / 134,672, 68.4%
bench: workload, repeat workload, hit latency     996 and 998 per kcycle, 8 cycles
coverage, lines / branches                        98.6% / 98.0%
mutants, all modules / control logic              26 of 30 / 18 of 20 with the extra bench;
                                                  23 of 30 / 18 of 20 by the main bench alone
DRC, LVS                                          0 judged markers; LVS 7 of 7 items
================================================  ============================================

Hand-off views
--------------

``make views`` wrote these files into ``build/vet_engine/views/`` from the
release database. The first 16 hex digits of each SHA-256 are given, so
that a copy can be matched to the release.

=========================  ============  ================  ==========================================
File                       Size (bytes)  SHA-256 (start)   Read back by ``make views-read``
=========================  ============  ================  ==========================================
vet_engine.gds             200,748,424   5abe1af08b9a0932  top vet_engine, 223.560 x 186.840 um, 130
                                                           cells, the 16 macros as black boxes
vet_engine.lef             415,652       b54fa9ec519251bf  2,542 signal pins (west 201, east 2,284,
                                                           south 57, north 0), supply on M8 and M9,
                                                           obstructions on M1 to M7
vet_engine_slow.lib        6,751,175     2fc2ee5f4f701549  2,542 pins as the LEF; 1,210 setup, 1,208
vet_engine_typical.lib     6,748,796     90b100b650026173  hold and 2,642 clock-to-output arcs each
vet_engine_fast.lib        6,910,820     6920d9f3bae39ca4
vet_engine.v               32,884,624    26cea4cb99901445  264,380 instances, 129,692 of them taps,
                                                           fill and decap
vet_engine_slow.spef       201,900,684   d42a31abdfc9a03d  read with the netlist at each corner; the
vet_engine_typical.spef    201,900,684   d42a31abdfc9a03d  three are equal, because the kit has one
vet_engine_fast.spef       201,900,684   d42a31abdfc9a03d  set of extraction rules
vet_engine_func.sdc        1,187,446     f9d89848897841bf  no unconstrained endpoint; setup 40.0 /
                                                           167.4 / 220.6 ps, hold 23.5 / 13.0 / 6.1
                                                           ps (SS / TT / FF)
vet_engine_shift.sdc       3,338,245     f42b01da3012c256  no unconstrained endpoint; setup 4,625.6 /
                                                           5,006.8 / 5,222.9 ps, hold 19.8 / 12.2 /
                                                           4.9 ps
=========================  ============  ================  ==========================================

Lines of the read-back log:

.. code-block:: text

   READ lef vet_engine 223.560 x 186.840 um, 2542 signal pins (west 201, east 2284, south 57, north 0), supply on M8 M9, obstructions on M1 M2 M3 M4 M5 M6 M7
   READ lib_slow vet_engine_slow/vet_engine: clk_core setup req_valid 23.3, hold req_valid 285.8, to rsp_valid 556.8, setup ch0_rd_valid -114.8, to ch0_cmd_valid 540.3; clk_ring setup ring_in_valid -165.0, to ring_out_valid 545.7 ps
   READ sdc_func setup slack slow 40.0, typical 167.4, fast 220.6; hold slack slow 23.5, typical 13.0, fast 6.1 ps; unconstrained endpoints 0, unclocked register pins 0, inputs without delay 1
   READ sdc_shift setup slack slow 4625.6, typical 5006.8, fast 5222.9; hold slack slow 19.8, typical 12.2, fast 4.9 ps; unconstrained endpoints 0, unclocked register pins 0, inputs without delay 2
   READ gds top vet_engine, 223.560 x 186.840 um (as the LEF, 223.560 x 186.840), 130 cells, black boxes fakeram_256x64 x8, fakeregfile_64x64 x8

The fakeram macros have no layout in the kit, so the GDS holds them as black
boxes and the parent must merge their layout. The SDC slacks are the timer's
on the router's extraction, not sign-off's. The inputs that the timer finds
without an input delay are clock ports that the mode does not use: clk_scan
in the functional mode, clk_core and clk_ring in shift mode.

Not checked
-----------

- DRC and LVS of the view GDS. Sign-off checked the layout's own GDS, which
  the view copies.
- Whether the Liberty arcs match flat timing of the block inside a parent.
- The shift SDC in a timer other than OpenSTA, and the Liberty area.
- Silicon behaviour of the fakeram macros, whose models are typical-only.
- A core reset during a migration (design review row S7) has a stated outcome
  but no bench run in the release commit. The run came in commit cb4a0a4,
  after the release, with a test of one port held without write credits.
  ``signoff run ... --only gatesim`` of that commit on the release build
  passed (24 of 24 items: every run on the synthesized and the final netlist,
  from random starts and from all ones).
