===========
Release 1.2
===========

Release 1.2 brings the 1.3 GHz grade, vet_engine_1300, beside vet_engine.
Both grades are built from commit 57ece93
(57ece93dd0686fae65515561e8a1c34f02484d12). The whole run of vet_engine and
the release runs of both grades were made on commit e77e5d6
(e77e5d665f1142dd9b60791f7e8e251c48b14882), which with the later commits
changes only records, the pending list and make targets outside the flow, so
both layouts are those of 57ece93. The RTL, the testbench and the
sign-off limits of vet_engine are those of release 1.1. The functional SDC
takes the clk_core period from the grade, the flow has steps that only the
grade uses (SLVT cells in setup repair, a repair margin, a setup step and
wider hold margins in the ECO), and the sign-off configuration of both grades
shares one common file.

vet_engine_1300
---------------

``make signoff GRADE=1300 SIGNOFF_ARGS=--record PNR_THREADS=8`` on a clean
clone of 57ece93 with an empty build folder under /var/cache, with an empty
HOME (2026-12-25, 15:29 to 17:07 UTC: GDS from the empty build folder in 6 minutes, sign-off 91 minutes, own checks 1 minute):

The run ended SIGNOFF FAIL on gate-level simulation alone. 26 checks
passed, lock was not applicable in a clone outside the project's own folder,
and frozen, antenna, rebuilt, levels, faults and record (written, not
compared, with ``--record``) were not applicable. The own checks passed 10
of 11 (the 11th is the sign-off run).

.. code-block:: text

   FAIL  gatesim      23 of 24 items passed, 2544 s
           fail final/test=backpressure,write_credits: fails from seed3: BENCH FAIL with 1 errors, after: ERROR cycle 23613: read of line 0000400449 answered 88 cycles after its request while port 1 waited for write-beat credits, limit 87
   PASS  slack        36 of 36 items passed, 944 s
   PASS  clocks       13 of 13 items passed, 5481 s
   PASS  goals        4 of 4 items passed, 0 s
   figures: bench_accepted_per_kcycle=996 bench_hit_to_channel_cycles=8 bench_repeat_accepted_per_kcycle=998 synth_cells=1.1831e+05 die_area_um2=41770 core_area_um2=40888 cell_area_um2=20173 wire_length_um=1.1089e+06 power_mw=167.22 period_ns=0.769 setup_slack_ns=0.007488 hold_slack_ns=0.0024 timed_endpoints=1.1549e+05 exceptions=10 excepted_endpoints=472 max_delays_ns=0.769
   SIGNOFF FAIL vet_engine_1300 (not signed off): 26 passed; failed: gatesim; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   10 passed, 1 failed

Every other check passed: setup, hold, recovery and removal in both modes at
all three corners, clocks and port register skew, electrical rules, the
constraint checks, DRC and LVS with the SLVT cells in, power and drop,
crossings, equivalence, the bench at 769 ps, coverage and mutants (26 of 30
with the extra bench, 18 of 20 in control).

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - vet_engine_1300
   * - setup slack, func SS / TT / FF
     - +7.5 / +96.8 / +142.6 ps
   * - hold slack, func SS / TT / FF
     - +27.9 / +14.9 / +3.9 ps
   * - hold slack, shift SS / TT / FF
     - +27.9 / +13.5 / +2.4 ps
   * - clock latency, skew, port register skew, clock slew
     - 392.1 ps (clk_ring), 54.4 ps, 35.7 ps, 32.4 ps
   * - power at TT, of it leakage (estimate)
     - 167.2 mW, 2.3 mW
   * - static drop (estimate)
     - 1.70% VDD, 2.30% VSS
   * - synthesized cells, placed cells, utilization
     - 118,312, 134,778, 68.2%
   * - coverage, lines and branches
     - 98.6%, 97.8%
   * - DRC, router violations
     - 0, 0

The own checks on the same build:

.. code-block:: text

   func  slow clk_core 27224 sinks, insertion 376.1 ps at u_router.rt_lk_tfill_data\[22\]$_DFFE_PP_/CLK, skew 57.6 ps
   func  fast clk_core 27224 sinks, insertion 248.7 ps, skew 38.0 ps
   PASS clock tree
   check_gating: PASS: 98.43% of flip-flops gated (at least 90%)
   check_vt: PASS: SLVT 8.98% of cells (at most 28%)
   SCAN SHIFT PASS 16 chains, 5570 cycles, seed 1

The gate-level failure is one run of 24: the final netlist from random start
3. The bench takes the limit from the same requests on an idle engine, plus
the 6 cycles of jitter that its channel model adds, and the other runs
answered within 82 to 85 cycles. The random start fills every variable of
the design and the bench and reseeds the bench's random numbers, so the
traffic of a run depends on the netlist too: the synthesized netlist's run
from the same start took 166 requests in the traffic phase of port 2, where
the final netlist's took 122. ``make GRADE=1300 sim-random`` runs the same
bench test on the RTL from 24 random starts. All 24 passed at 769 ps, and
again at 851 ps with the same figures, with the slowest such read answered
in 81 to 87 cycles (start 6 at the limit).

Trace of the failing read
~~~~~~~~~~~~~~~~~~~~~~~~~

``make answer-trace`` copies the bench, adds prints at the request and
response monitors and at the channel model (command scheduled with its due
cycle, read beat sent, read credit returned), and gives the timeline of the
slowest read of the phase. The same prints were compiled once by hand with
sign-off's gate-level build of the failing run (its flattened final netlist
and its compile command, with the bench folder changed) and run from the
same start. The run failed at the same cycle with the same line, so the
prints changed nothing. The read of tag 230 (group 0, word 0) against the
idle run of the same round:

.. code-block:: text

   idle run                              port 1 held without write credits
   accept 22488 tag 227                  accept 23218 tag 230
   port 0 id 0 due 22555, id 1 22556     port 0 id 0 due 23291, id 1 23291
   beat 22555 port 0 id 0 last 0         beat 23291 port 0 id 0 last 0
   beat 22557 port 0 id 1 last 0         beat 23293 port 0 id 1 last 0
   beat 22557 port 2 id 2 last 0         beat 23293 port 3 id 4 last 0
                                         beat 23293 port 2 id 3 last 0
   response 22569 tag 227 (81)           response 23306 tag 230 (88)

The channel took 6 cycles of the 7: jitter of 6 on the line ahead on the
same port and 5 on the read's own line, so both came due in one cycle and
the read's beats followed the other's. The seventh cycle is the fill
arbitration. Beat 0 of every port drains into lanes 0 to 3, one beat a
cycle, with a turn pointer. In the idle run port 0's beat met only port 2's
and was taken first. In the failing run the jitter brought beat 0 of ports
0, 2 and 3 into one cycle, the pointer stood after port 1 (where port 1's
fetches, made before the hold, had left it), and port 0 was taken third:
read credits returned at 23297 (port 2), 23298 (port 3) and 23299 (port 0).
From the drain to the response took 7 cycles in both runs.

Port 1 sent no read beat in that window, and the held credits stop only
write commands and the commands behind them on port 1. With every credit
free, the same traffic and the same round trips would give the same fill
order, and the write-backs that the hold keeps back would only add reads at
the lanes, so the read would be answered no sooner. The interface allows a
read of another group to be later than on an engine with every credit free
by the variation of the channel's round trip (``doc/interface.rst``,
Credits). The bench's limit counts that variation as the 6 cycles of one
line's jitter and leaves out the fill arbitration that the variation brings.
The design therefore meets the interface, and the check is tighter than it.
The bench is locked for the grade, so the check stands as it is and the run
stays listed in ``signoff/pending`` with its figure and this cause
(``tb/NOTES.rst``). A later run of the same commit ends SIGNOFF OPEN, not
PASS.

``runs/signoff.csv`` holds the figures of this run for vet_engine_1300, next
to those of vet_engine.

vet_engine
----------

``make signoff PNR_THREADS=8`` on a clean clone of e77e5d6 with an empty
build folder under /var/cache and an empty HOME (2026-12-25, 18:53 to 20:11
UTC, 78 minutes with the flow to GDS) ended SIGNOFF PASS. 28 checks passed,
lock was not applicable in a clone outside the project's folder, and frozen,
antenna, rebuilt, levels and faults had nothing to judge. The record check
compared the run's main figures with those of release 1.0 in
``runs/signoff.csv`` and passed all 18. The own checks passed 11 of 11.

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 2036 s
   PASS  mutants      2 of 2 items passed, 2874 s
           note: all: 76.7% by the design's own bench alone, which is what binds at a release
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_accepted_per_kcycle=996 bench_hit_to_channel_cycles=8 bench_repeat_accepted_per_kcycle=998 synth_cells=1.1778e+05 die_area_um2=41770 core_area_um2=40888 cell_area_um2=20264 wire_length_um=1.1247e+06 power_mw=154.22 period_ns=0.851 setup_slack_ns=0.047231 hold_slack_ns=0.004143 timed_endpoints=1.1549e+05 exceptions=10 excepted_endpoints=472 max_delays_ns=0.851
   SIGNOFF PASS vet_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   func  slow clk_core 27224 sinks, insertion 372.8 ps at u_router.g_port\[3\].u_port.staging_high\[143\]$_DFFE_PP_/CLK, skew 52.9 ps
   func  fast clk_core 27224 sinks, insertion 248.9 ps at u_router.g_port\[3\].u_port.staging_high\[143\]$_DFFE_PP_/CLK, skew 36.5 ps
   check_gating: PASS: 98.43% of flip-flops gated (at least 90%)
   check_vt: PASS: SLVT 0.00% of cells (at most 28%)
   11 passed, 0 failed

Every figure equals release 1.0's: setup +47.2 ps (rsp_ready into the
response FIFO's read pointer), hold +5.2 ps in func and +4.1 ps in shift at
FF, power 154.2 mW at TT and drop 1.89% VDD and 2.12% VSS (estimates),
coverage 98.6% of lines and 98.0% of branches, mutants 27 of 30 with the
extra bench and 23 of 30 by the main bench alone. The commit differs from
57ece93, on which the grade's run below was made, only in records, in the
pending list and in make targets outside the flow (``sim-random``,
``answer-trace``), so the layouts of both grades are those of 57ece93.

Its views are unchanged from release 1.1. ``make final views`` on the flow
of commit c34bf5a (the grades' flow, with every step that 57ece93 adds for
the grade switched off at 851 ps) wrote views equal to release 1.1's, and
the final netlist of 57ece93's flow at 851 ps has the same SHA-256
(26cea4cb).

.. list-table::
   :header-rows: 1

   * - view
     - release 1.1, size and SHA-256 start
     - grades' flow at 851 ps
   * - vet_engine.gds
     - 200,748,424, a8d355d4
     - 200,748,424, 90cbe042 (equal with the header dates zeroed: 295aca4b)
   * - vet_engine.lef
     - 415,652, b54fa9ec
     - same
   * - vet_engine.v
     - 32,884,624, 26cea4cb
     - same
   * - vet_engine_slow.lib
     - 6,751,175, 2fc2ee5f
     - same
   * - vet_engine_typical.lib
     - 6,748,796, 90b100b6
     - same
   * - vet_engine_fast.lib
     - 6,910,820, 6920d9f3
     - same
   * - vet_engine_slow.spef (and typical, fast)
     - 201,900,684, d42a31ab
     - same
   * - vet_engine_func.sdc
     - 1,187,446, f9d89848
     - same
   * - vet_engine_shift.sdc
     - 3,338,245, f42b01da
     - same

The hand-off SDC of the functional mode is written by the timer from the
constraints as read, so its equality shows that the functional SDC, which
now reads its period from the grade, comes out as release 1.0's at 851 ps.
Only the GDS differs, in its BGNLIB and BGNSTR dates.

Release runs
------------

``make signoff GRADE=1300 SIGNOFF_ARGS=--release PNR_THREADS=8`` on the same
clean clone of e77e5d6, after vet_engine's run (2026-12-25, 20:11 to 21:34
UTC), ended SIGNOFF FAIL. At a release nothing may stay open, so the pending
rows do not count. Two checks failed, 26 passed, and the record check found
all 18 main figures equal to those of the grade's run on 57ece93, so the
layout rebuilt from the empty build folder is the same.

.. code-block:: text

   FAIL  gatesim      23 of 24 items passed, 2001 s
           fail final/test=backpressure,write_credits: fails from seed3: BENCH FAIL with 1 errors, after: ERROR cycle 23613: read of line 0000400449 answered 88 cycles after its request while port 1 waited for write-beat credits, limit 87
   FAIL  mutants      1 of 2 items passed, 2691 s
           fail all: 73.333 % (at least 85), 22 of 30 caught (1 others proved equivalent); see build/signoff/vet_engine_1300/mutants/mutants.csv
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL vet_engine_1300 (not signed off): 26 passed; failed: mutants, gatesim; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   10 passed, 1 failed

The gate-level run is the one traced above, at the same cycle. The mutant
check counts only the main bench at a release: 22 of 30 against 85%, and 18
of 20 in control. Its survivors 0, 1, 13, 16, 17, 21 and 28 are those of
release 1.1's draw (``runs/mutants.rst``), and survivor 11 (the lock table's
head CPN with the last entry freed, ``rtl/vet_lock_table.sv`` line 121) is
new to this grade's draw. ``make lock-insert-probe`` traces it to the
bench's stimulus: the ``migration`` run inserts a command in the cycle that
frees the only lock-table entry six times at 851 ps and never at 769 ps, so
the mutant is caught at one period and not at the other
(``runs/mutants.rst``, section "Survivor 11 of the 769 ps grade"). The
own checks passed as in the grade's first run, the 11th being the sign-off
run itself.

``make signoff SIGNOFF_ARGS=--release PNR_THREADS=8`` for vet_engine on a
fresh clean clone of e77e5d6 (2026-12-25, 21:35 to 22:51 UTC) ended SIGNOFF
FAIL on the mutant check alone, as release 1.1's did: the main bench catches
23 of 30 (bar 85%) and 18 of 20 in control, with survivors 0, 1, 13, 16, 17,
21 and 28. The 27 other checks passed, and the own checks passed as in the
whole run.

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 2565 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent); see build/signoff/vet_engine/mutants/mutants.csv
   SIGNOFF FAIL vet_engine (not signed off): 27 passed; failed: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   10 passed, 1 failed

Neither grade therefore passes the release bars, and the reason common to
both is the main bench's mutant score (``release-mutants`` in
``signoff/pending``, ``runs/mutants.rst``). The bench is locked for this
release, so no test could be added.

Whole runs of both grades on one commit
---------------------------------------

``make signoff GRADE=1300 PNR_THREADS=8`` on a clean clone of ff14efc
(2026-12-26, 00:12 to 01:40 UTC, empty HOME and build folder), whose design,
flow and bench are those of e77e5d6 and 57ece93, ended SIGNOFF OPEN. The only
failing check is the gate-level run traced above, which ``signoff/pending``
lists, so the grade is still not signed off. The record check found all 18
main figures equal to those of the run on 57ece93, and the own checks passed
11 of 11.

.. code-block:: text

   OPEN  gatesim      23 of 24 items passed, 2253 s
           fail final/test=backpressure,write_credits: fails from seed3: BENCH FAIL with 1 errors, after: ERROR cycle 23613: read of line 0000400449 answered 88 cycles after its request while port 1 waited for write-beat credits, limit 87
   PASS  mutants      2 of 2 items passed, 3122 s
   PASS  clocks       13 of 13 items passed, 4921 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF OPEN vet_engine_1300 (not signed off): 27 passed; open: gatesim; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   func  slow clk_core 27224 sinks, insertion 376.1 ps at u_router.rt_lk_tfill_data\[22\]$_DFFE_PP_/CLK, skew 57.6 ps
   func  fast clk_core 27224 sinks, insertion 248.7 ps at u_tracker.tk_rt_wb_data\[226\]$_DFFE_PP_/CLK, skew 38.0 ps
   check_vt: PASS: SLVT 8.98% of cells (at most 28%)
   11 passed, 0 failed

The mutant check passed with the extra bench (26 of 30, 18 of 20 in
control), and its survivors were 1, 11, 13 and 28. Setup slack was +7.5 ps
and hold +2.4 ps, power 167.2 mW, as before.

``make signoff PNR_THREADS=8`` for vet_engine on a second clean clone of
ff14efc (2026-12-26, 01:46 to 03:12 UTC) ended SIGNOFF PASS with 28 checks
passed, the record check 18 of 18 equal to release 1.0, and the own checks
11 of 11. Both grades' plain whole runs are thus on one commit: vet_engine
signed off, vet_engine_1300 open on the listed gate-level run alone.

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 1965 s
   PASS  mutants      2 of 2 items passed, 2645 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS vet_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   func  slow clk_core 27224 sinks, insertion 372.8 ps at u_router.g_port\[3\].u_port.staging_high\[143\]$_DFFE_PP_/CLK, skew 52.9 ps
   func  fast clk_core 27224 sinks, insertion 248.9 ps at u_router.g_port\[3\].u_port.staging_high\[143\]$_DFFE_PP_/CLK, skew 36.5 ps
   check_vt: PASS: SLVT 0.00% of cells (at most 28%)
   11 passed, 0 failed

Workload at the grade's channel round trip
------------------------------------------

The channel's round trip is fixed in nanoseconds, and the 85.1 ns of the
851 ps grade's workload is 111 cycles at 769 ps (design review, row G4). The
bench's workload takes the round trip from ``+rt``, which the runs of the
design file leave at 100. ``make GRADE=1300 sim-workload-rt`` on the RTL of
commit 43641aa (2026-12-26):

.. code-block:: text

   FIGURE accepted_per_kcycle 996
   pass workload at round trip 111, period 0.769 ns

The rate is the same as at 100 cycles. With ``WORKLOAD_RT=2000`` the
target fails as it must (256 per kcycle, "ERROR cycle 8020: 256 requests
per kcycle, goal 990"), since 64 slots then cover a round trip of about
500 cycles at most. The repeat workload fixes its round trip at 100 cycles
in the bench, so it was not run at 111.

Views of vet_engine_1300
------------------------

``make GRADE=1300 views views-read`` on the layout of 57ece93 wrote and read
every view. The LEF is byte for byte vet_engine's (same outline and pins).
The netlist holds 265,830 instances, SLVT cells among them.

.. code-block:: text

   READ sdc_func setup slack slow 1.0, typical 96.1, fast 143.6; hold slack slow 28.0, typical 15.2, fast 6.4 ps; unconstrained endpoints 0
   READ sdc_shift setup slack slow 5145.0, typical 5364.2, fast 5479.7; hold slack slow 28.0, typical 14.7, fast 5.2 ps; unconstrained endpoints 0
   READ gds top vet_engine, 223.560 x 186.840 um (as the LEF, 223.560 x 186.840), 235 cells, black boxes fakeram_256x64 x8, fakeregfile_64x64 x8

These are the timer's figures on the final stage's parasitics, not
sign-off's.

Worst paths of vet_engine_1300
------------------------------

``make GRADE=1300 worst-paths`` on the same layout, the router's extraction,
clk_core register to register:

.. code-block:: text

   setup, mode func, corner slow, clk_core register to register, router's extraction, ps

   1  slack +1.0
      from  u_tracker.e5_op[0]$_DFFE_PP_ (SDFHx4_ASAP7_75t_L)
      to    u_line_buffer.g_lane[1].u_lane.u_macro/wen_in (fakeregfile_64x64)
      38 pins on the data path
        451.3  u_tracker.e5_op[0]$_DFFE_PP_/QN (SDFHx4_ASAP7_75t_L)
        451.4  u_tracker._057382_/A (INVx1_ASAP7_75t_SL)
        466.1  u_tracker._057382_/Y (INVx1_ASAP7_75t_SL)
           ...
        983.1  rebuffer19681/A (BUFx6f_ASAP7_75t_SL)
       1008.5  rebuffer19681/Y (BUFx6f_ASAP7_75t_SL)
       1033.0  u_line_buffer.g_lane[1].u_lane.u_macro/wen_in (fakeregfile_64x64)

   2  slack +1.9
      from  u_tracker.slot_waiting[172]$_SDFF_PP0_ (SDFHx1_ASAP7_75t_L)
      to    u_tracker.handover_to[2]$_DFFE_PP_/D (SDFHx4_ASAP7_75t_L)
      24 pins on the data path
        505.4  u_tracker.slot_waiting[172]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
        509.0  u_tracker._073798_/D (AND4x1_ASAP7_75t_L)
        612.6  u_tracker._073798_/Y (AND4x1_ASAP7_75t_L)
           ...
       1051.9  u_tracker._102824_/B (AO21x1_ASAP7_75t_SL)

   hold, mode func, corner fast, clk_core register to register, router's extraction, ps

   1  slack +8.0
      from  u_tracker.srv_words[3]$_DFFE_PP_ (SDFHx1_ASAP7_75t_L)
      to    u_tracker.srv_word_mask[1]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
      2 pins on the data path
        241.1  u_tracker.srv_words[3]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
        241.2  u_tracker.srv_word_mask[1]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)

   2  slack +8.1
      from  u_router.g_port[1].u_port.staging_high[190]$_DFFE_PP_ (SDFHx1_ASAP7_75t_L)
      to    u_router.g_port[1].u_port.staging_high[253]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
      2 pins on the data path
        244.7  u_router.g_port[1].u_port.staging_high[190]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
