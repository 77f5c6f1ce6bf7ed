===========
Release 1.3
===========

Release 1.3 repairs three RTL faults that both grades share and one fault of
the layout flow, and lays out and signs off both grades again. The trunk plan
takes its planned arrivals from its stage model again
(``runs/clock_rebalance.rst``). The testbench, which was locked while
vet_engine_1300 was closed, is the project's own again and gains a test for
each RTL fault. No existing check of it changed.

RTL repairs
-----------

Each test was run on the RTL of dee1531 and failed there, then on the
repaired RTL, where it passes at 851 and 769 ps with every other bench run
(``make sim``, ``make GRADE=1300 sim``, ``make sim-gates``).

Requests taken before a page's lock entry became copying
    A request to an unmapped page was carried out with the mapping of a later
    migration. The lock compare stalled every request that reached E2 while
    its page's entry was copying, whenever the request had been taken, and
    the sequencer makes the next queued entry copying as soon as the one
    ahead is freed. A request waiting in the ingress queue (behind a remap
    miss and its replay, another page's lock stall or a full tracker) then
    replayed after the migration with the new entry. The ingress queue now
    marks, at the edge at which the lock table's head becomes copying, every
    request that it holds for that page. A marked request passes the lock
    compare with the old mapping, and the sequencer sends no probe while one
    is left. A first version marked every held request, whatever its page,
    and delayed the probe of the bench's migration run to 14 edges after the
    table fill against the interface's 11, so only requests to the page are
    marked.

    .. code-block:: text

       dee1531, +test=migration_accept, 851 ps (the same 9 errors at 769 ps)
       ERROR cycle 3345: tag 1 word 00001a2024d: check 8098e82035f4790f, expected 0000000000000000
       ERROR cycle 4446: case a: STATUS unmapped count rose by 0, expected 2 for the write and the read of page 00000d101 accepted before its MIGRATE
       ERROR cycle 4538: case a: the dropped write of page 00000d101 reached its new check page 3/00010001, 1 write commands, line 9 word 5 holds 8098e82035f4790f and reads back 8098e82035f4790f
       (the same three for case b, a stall behind another page's copy, and case c, a full tracker)
       BENCH FAIL with 9 errors

req_ready and IDLE_CYCLES
    The ready flop took only the lookup's busy flags and its req_valid flop,
    so req_ready fell 3 edges after a response whatever IDLE_CYCLES held,
    while the region's clock still ran. It now takes the lookup region's
    enable term without the reset (busy, wake or idle count left), the term
    that the region's enable flop registers.

    .. code-block:: text

       dee1531, +test=idle_ready, 851 ps (the same lines at 769 ps)
       ERROR cycle 2834: IDLE_CYCLES 31: read offered at answer + 6 taken at answer + 8, not at the first edge that sampled it
       ERROR cycle 4443: IDLE_CYCLES 16: req_ready low at answer + 3, while the lookup region is on through answer + 17
       ERROR cycle 5058: req_ready fell 0 edges later with IDLE_CYCLES 31 than with 0, expected 31
       ERROR cycle 8901: IDLE_CYCLES 31: 30 of 30 bursts started after the answer waited with req_valid high, the first at answer + 2

Ring answer words and a core reset
    A core reset cleared the answer words (status and READ_REG value) and the
    core toggle in one clk_core edge, while the ring side sees both only two
    clk_ring edges later, so a READ_REG whose answer point fell in that
    window sampled words that were changing. The answer words now have no
    reset. The check binds to the ring crossing in ``make sim-gates`` and
    fails when the words change between the toggle flip and the ring side's
    sample; the run sweeps a core reset of minimum length over 289 offsets
    around the answer point.

    .. code-block:: text

       dee1531, make sim-gates, +test=answer_reset
       851 ps: ERROR cycle 12556: ring side sampled the answer words (status 03) 18.054 ns after they changed, 35.946 ns after the core toggle flip it agrees with, with a core reset in between
       769 ps: ERROR cycle 14335: ring side sampled the answer words (status 03) 18.445 ns after they changed, 36.155 ns after the core toggle flip it agrees with, with a core reset in between

What these tests do not cover:

- No case has requests waiting behind missing response credits while their
  page becomes copying. With rsp_ready low, 8 to 70 reads of one fetched line
  were all taken at one per cycle and none waited before E2, so the case was
  not built.
- The scoreboard predicts each request from the table in memory when it is
  taken. That is right for every request of migration_accept, but a request
  to an unmapped page taken after its entry became copying would be
  predicted wrongly, so the half of the rule that says such a request takes
  effect after the migration is not checked on unmapped pages.
- The answer word checker binds by RTL names, so it runs in ``make
  sim-gates`` only. Sign-off's benches run answer_reset with its port checks
  alone, which a zero-delay simulation cannot fail. The checker orders
  events with zero delay and does not see a path that is only late against
  the ring edge.
- With IDLE_CYCLES at 0 req_ready falls at the same edge on the old and the
  repaired RTL, so idle_ready catches the fault only through the difference
  between values.

Routing stage inputs
--------------------

The routing stage sources the shift-mode SDC for its shift-mode hold repair,
through ``mode_sdc`` in the FINAL section of ``flow/settings.tcl``, but its
input stamp hashed neither, and no earlier stage did. A change to
``constraints/shift.sdc`` followed by ``make final`` in a kept build folder
reused a route repaired against the old constraints. The stamp now hashes
both. A check of every stage script's settings against its stamp's
sections, and the sections of the stamps before it, found no other variable
outside them.

Layouts
-------

Both grades were laid out from the repaired RTL with ``make final`` at 8
threads. Synthesis gave 117,987 cells at 851 ps and 118,068 at 769 ps
(117,783 and 118,312 before). The clock tree is the one of release 1.0; a pad
in front of the lookup and control gates, tried for the trunk plan, moved
vet_engine's latest sinks over the insertion limit on these netlists and was
taken out again (``runs/clock_rebalance.rst``).

The router passed both layouts, but sign-off's layout subset (``signoff run
--only slack,electrical``) did not:

.. code-block:: text

   vet_engine
   fail hold/func/FF: -0.006294 ns (at least 0), ch3_rd_data[27] to u_router.g_port[3].u_port.rd_data_q[27]$_DFF_P_/D; 7 of 56429 endpoints miss
   fail hold/shift/FF: -0.007179 ns (at least 0), ch3_rd_data[27] to u_router.g_port[3].u_port.rd_data_q[27]$_DFF_P_/D; 9 of 56432 endpoints miss
   fail slew/func/SS: 18 pins over; worst u_clocking.region_on[2]$_SDFF_PP1_/SE 0.3799 ns (at most 0.32)
   vet_engine_1300
   fail setup/func/SS: -0.013695 ns (at least 0), ch0_rd_data[208] to u_router.g_port[0].u_port.rd_data_q[208]$_DFF_P_/D; 104 of 56432 endpoints miss, by 0.3105 ns in all

Both timing misses are input port paths. The SDC times a port against the
register whose clock arrival is nearest the mean, and sign-off and the router
pick different registers: on vet_engine_1300 sign-off took a port register
at 381.9 ps and the router a remap LRU flop at 366.8 ps at SS, so sign-off
read ch0_rd_data[208] 18.8 ps later (-13.7 ps against +5.1 ps). On that path
the router's hold repair had left two delay cells (134 ps at SS) and 48.8 ps
of hold slack at FF. The slew misses are the scan enable pins of the
clocking block, which the tree stage moves to the taps after placement has
buffered scan_en (``runs/electrical.rst``).

The router chooses its reference register when the constraints are read,
which the flow's stages do before the parasitics, and sign-off after them.
On vet_engine_1300's layout the router took a lookup register at 188.5 ps at
FF, in the region whose clock comes earliest, so it reads the input paths
with more setup slack and less hold slack than sign-off. The ECO stage
(commits bc6ca00, 3f0ca2e and b2472c2) now:

- pads the hold of vet_engine's data inputs to 15 ps at the router,
- trims the delay cells on vet_engine_1300's inputs until the router reads
  45 ps of setup slack or 0 ps of hold at FF, and leaves those inputs' ends
  out of the hold mend while they meet hold,
- buffers the pins of each net over the slew limit with the scan ports free,
  halfway between the driver and the pins.

A buffer at the pins' centre left its own input at 342.6 ps on the long
scan_en net to the buffer region's gate. On vet_engine_1300 a 25 ps trigger
left 8 ends at -9.0 ps, whose port buffer drives a long wire with a 295 ps
slew that the router read 35 ps faster, and a 45 ps trigger with the grade's
10 ps hold margin left 4 ends at -11.2 ps, where the margin stopped the trim
at 40.5 ps. The router's hold of -4.5 ps at FF on ch0_rd_data[144] that the
last step leaves is read at no less than +6.2 ps by sign-off. Each step was
judged by the same subset:

.. list-table::
   :header-rows: 1

   * - layout
     - router setup, hold func, hold shift (ps)
     - sign-off subset
   * - vet_engine, before the ECO steps
     - +19.4, +6.3, +3.3
     - hold -6.3 / -7.2 ps, 18 pins over the slew limit
   * - vet_engine, input hold 15 ps, slew buffer at the pins
     - +19.4, +7.2, +5.5
     - slack passes (setup +34.3 ps, hold +1.3 ps), 1 pin over the slew limit
   * - vet_engine, slew buffer halfway
     - +19.4, +7.2, +5.5
     - slack and electrical pass (setup +34.3 ps, hold +1.3 ps)
   * - vet_engine_1300, before the ECO steps
     - +14.2, +8.1, +8.1
     - setup -13.7 ps, 104 ends
   * - vet_engine_1300, inputs trimmed to 25 ps
     - +15.9, +0.9, +8.1
     - setup -9.0 ps, 8 ends
   * - vet_engine_1300, inputs trimmed to 45 ps
     - +11.5, +0.9, +8.1
     - setup -11.2 ps, 4 ends
   * - vet_engine_1300, inputs trimmed to 45 ps down to 0 ps of router hold
     - +19.9, -4.5, +3.0
     - slack and electrical pass (setup +4.1 ps, hold +6.2 ps)

vet_engine
----------

``make signoff SIGNOFF_ARGS=--record PNR_THREADS=8`` on a clean clone of
542ba8a with an empty build folder under /var/cache and an empty HOME
(2026-12-26, 14:37 to 16:29 UTC, with the layout built in the first
6 minutes). A first run on 62c1ae2 was stopped after 11 minutes, when its
design check failed at 15 bench runs (at most 12); 542ba8a joins the three
new tests to runs of their kind.

.. code-block:: text

   PASS  bench        17 of 17 items passed, 921 s
   PASS  coverage     3 of 3 items passed, 1434 s
   PASS  gatesim      24 of 24 items passed, 2859 s
   PASS  mutants      2 of 2 items passed, 3944 s
           note: all: 80.0% by the design's own bench alone, which is what binds at a release
   PASS  slack        36 of 36 items passed, 1010 s
   PASS  clocks       13 of 13 items passed, 6058 s
   SIGNOFF PASS vet_engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   11 passed, 0 failed

The own checks after it passed 11 of 11, ``make check_clock`` against the
trunk plan's stage-model arrivals among them. The final DEF of this run and
the one that the later commits build (``make final`` in the working tree,
ECO stage of b2472c2) have the same SHA-256, because vet_engine trims no
input. ``runs/signoff.csv`` holds the run's record figures.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - release 1.0 to 1.2
     - release 1.3
   * - setup slack, func SS, worst path
     - +47.2 ps, rsp_ready into the response FIFO
     - +34.3 ps, slot_waiting[204] to handover_to[2]
   * - hold slack at FF, func / shift
     - +5.2 / +4.1 ps
     - +2.3 / +1.3 ps
   * - clk_core insertion SS / FF, skew SS (``make check_clock``)
     - 372.8 / 248.9 ps, 52.9 ps
     - 363.9 / 248.1 ps, 32.9 ps
   * - worst region against the trunk plan
     - lookup mean 28.2 ps under (stage model)
     - tracker mean 19.9 ps under
   * - synthesized cells, placed cells
     - 117,783, 134,672
     - 117,971, 135,484
   * - power at TT, static drop VDD / VSS (estimates)
     - 154.2 mW, 1.89% / 2.12%
     - 154.4 mW, 1.58% / 2.12%
   * - coverage, lines / branches
     - 98.6% / 98.0%
     - 98.6% / 98.0%
   * - mutants, ordinary run / main bench alone
     - 27 of 30 / 23 of 30
     - 27 of 30 / 24 of 30

vet_engine_1300
---------------

``make signoff GRADE=1300 SIGNOFF_ARGS=--record PNR_THREADS=8`` on a clean
clone of 7e89828 with an empty build folder under /var/cache and an empty
HOME (2026-12-26, 16:04 to 18:00 UTC, partly beside the end of vet_engine's
run):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1082 s
   PASS  gatesim      24 of 24 items passed, 2953 s
   PASS  mutants      2 of 2 items passed, 4209 s
           note: all: 76.7% by the design's own bench alone, which is what binds at a release
   PASS  clocks       13 of 13 items passed, 6551 s
   SIGNOFF PASS vet_engine_1300: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   open: check_clock (signoff/pending)
   10 passed, 0 failed

Setup is +4.1 ps at SS (scan_in[15] into the ring forwarder, a crossing
bounded to one clk_core period) and +5.58 ns in shift, hold at FF +7.9 ps
(func) and +6.2 ps (shift). Power at TT is 167.5 mW with 2.3 mW of leakage,
and the static drop 1.70% on VDD and 2.30% on VSS (estimates). Coverage is
98.6% of lines and 97.8% of branches, and the mutant check catches 26 of 30
with the extra bench and 23 of 30 with the main bench alone (survivors 1, 11,
13 and 28 of all modules, 98 and 101 of control). The gate-level runs passed
24 of 24, so the pending row of the earlier netlist's 88-cycle answer was
right to go. ``make check_clock`` fails against the trunk plan, as listed.
