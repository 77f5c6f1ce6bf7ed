===========
Release 1.1
===========

Release 1.1 of vet_engine is commit b95587b
(b95587bafcaf27dac260556b8e371ac3b06389eb). Its RTL, constraints, flow and sign-off
limits are those of release 1.0 (commit 30ea188). It changes the testbench,
the extra bench, the interface and specification text and the records, so
the layout rebuilds with the figures of 1.0. Later commits change only the
testbench, documents and records.

The release was to bring the release run to SIGNOFF PASS with the main
bench catching the mutants on its own. It does not: the release run fails
the mutant check alone, as 1.0's did, with the main bench at 23 of 30 over
all modules (bar 26). ``signoff/pending`` keeps the miss under its own key,
``release-mutants``, because the ordinary run passes that check with the
extra bench and sign-off refuses a row under a check that passes.

Runs
----

Both runs used one clean clone of the release commit with an empty build
folder under /var/cache.

.. list-table::
   :header-rows: 1

   * - run
     - when (UTC)
     - verdict
   * - ``make signoff SIGNOFF_ARGS=--release PNR_THREADS=8`` (GDS from the
       empty build folder in 3 minutes, sign-off 80 minutes, own checks 1
       minute)
     - 2026-12-25 08:50 to 10:15
     - SIGNOFF FAIL, 28 passed, failed: mutants, not applicable: frozen,
       antenna, rebuilt, levels, faults; own checks 10 passed, 1 failed
       (the sign-off run)
   * - ``make views views-read`` in the same build
     - 2026-12-25 10:25 to 10:31
     - every view written and read, the same files as release 1.0

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 2904 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)
   PASS  exceptions   3 of 3 items passed, 4833 s
   PASS  clocks       13 of 13 items passed, 4834 s
   PASS  constrained  19 of 19 items passed, 4834 s
   PASS  sdc          22 of 22 items passed, 4837 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL vet_engine (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults
   ...
   10 passed, 1 failed

Every check other than the mutant check passed at the release bars,
gate-level simulation included (24 of 24 items: every run of the new bench
on the synthesized and the final netlist, from three random starts and from
all ones). The record check compared the run with ``runs/signoff.csv`` of
the release 1.0 sign-off run, without ``--record``, and passed 18 of 18
items. The own checks (reset-x and its cases, equiv, scan-shift and its
cases, check_floorplan, check_clock, check-gating, check-vt, check-cases)
all passed.

Mutants
-------

Three attempts went into this release (``runs/mutants.rst``, attempts 6 to
9, and the second draw):

1. The checkers at the gate cells and macros were moved into the main
   bench. Sign-off's design check refused the binds ("the bench reaches
   inside the design", 23 places), and gate-level simulation found no gate
   cell by its instance path. They went back to the extra bench.
2. Each survivor got a test at the ports where the interface states what it
   changes: the response FIFO across a minimum core reset with the FIFO
   full, rsp_ready low and high, and the interface's datapath wake on a ring
   reset (now stated, with a test at the gate cells). Neither the response
   test nor any other port test fails a survivor of the bound draw.
3. A probe folded every output in every cycle into a hash over the twelve
   runs. Six of the main bench's seven survivors (0, 1, 13, 17, 21, 28)
   change no output in any cycle, and mutant 16 changes only timing that
   the interface leaves free. Mutants 1 and 28 were also proved equivalent
   by k-induction on hand-mutated copies of their modules.

On the draw that sign-off binds, the main bench alone catches 23 of 30 over
all modules and 18 of 20 in control logic. With the extra bench the
ordinary run catches 27 of 30 and 18 of 20 (commit 2e0e943). On a second
draw (``--seed 2``) the main bench alone catches 26 of 30 and 19 of 20,
after new tests of the remap sets and of replacement in every set.

Figures
-------

From the release run above and its own checks. Every figure equals the
one of the release 1.0 sign-off run. Paths and power through the SRAM
macros rest on their typical-only models, so slack through them, power and
the static drop are estimates.

================================================  ============================================
Figure                                            Release 1.1
================================================  ============================================
setup slack, func / shift at SS                   +47.2 ps / +5.53 ns
hold slack, func / shift at FF                    +5.2 ps / +4.1 ps
clk_core insertion, SS / FF (limit 380 ps)        372.8 ps / 248.9 ps
clk_core skew, SS / FF (limit 60 ps)              52.9 ps / 36.5 ps
regions against the trunk plan (limit 25 ps)      worst 18.7 ps, buffer mean at SS
static drop VSS, 30 um bumps (limit 3%)           2.12% (14.9 mV)
power, workload at TT                             154.2 mW
flops behind clock gates (at least 90%)           98.43%
SLVT share (at most 28%)                          0%
synthesized / placed cells, utilization           117,783 / 134,672, 68.4%
bench: workload, repeat workload, hit latency     996 and 998 per kcycle, 8 cycles
coverage, lines / branches                        98.6% / 98.0%
mutants, all modules / control logic, main bench  23 of 30 / 18 of 20 (bar 26 and 14)
DRC, LVS                                          0 judged markers; LVS 7 of 7 items
================================================  ============================================

Hand-off views
--------------

``make views`` wrote the views into ``build/vet_engine/views/`` from the
release database, and ``make views-read`` read each one in a fresh session.
Every file has the size of its release 1.0 counterpart, and every SHA-256
but the GDS's is the same. The GDS differs only in the date fields of its
library and structure headers: with the BGNLIB and BGNSTR dates set to zero,
both GDS files hash to 295aca4b40d88f84. The read-back lines equal those of
release 1.0 (``runs/release_1.0.rst``). The comparison found a mistyped
SHA-256 start for the functional SDC in the release 1.0 record
(f9d8984889784119 for f9d89848897841bf), now corrected there.

=========================  ============  ================  ================
File                       Size (bytes)  SHA-256 (start)   Release 1.0
=========================  ============  ================  ================
vet_engine.gds             200,748,424   a8d355d49011147a  5abe1af08b9a0932
vet_engine.lef             415,652       b54fa9ec519251bf  same
vet_engine_slow.lib        6,751,175     2fc2ee5f4f701549  same
vet_engine_typical.lib     6,748,796     90b100b650026173  same
vet_engine_fast.lib        6,910,820     6920d9f3bae39ca4  same
vet_engine.v               32,884,624    26cea4cb99901445  same
vet_engine_slow.spef       201,900,684   d42a31abdfc9a03d  same
vet_engine_typical.spef    201,900,684   d42a31abdfc9a03d  same
vet_engine_fast.spef       201,900,684   d42a31abdfc9a03d  same
vet_engine_func.sdc        1,187,446     f9d89848897841bf  same
vet_engine_shift.sdc       3,338,245     f42b01da3012c256  same
=========================  ============  ================  ================

.. code-block:: text

   READ lef vet_engine 223.560 x 186.840 um, 2542 signal pins (west 201, east 2284, south 57, north 0), supply on M8 M9, obstructions on M1 M2 M3 M4 M5 M6 M7
   READ sdc_func setup slack slow 40.0, typical 167.4, fast 220.6; hold slack slow 23.5, typical 13.0, fast 6.1 ps; unconstrained endpoints 0, unclocked register pins 0, inputs without delay 1
   READ sdc_shift setup slack slow 4625.6, typical 5006.8, fast 5222.9; hold slack slow 19.8, typical 12.2, fast 4.9 ps; unconstrained endpoints 0, unclocked register pins 0, inputs without delay 2
   READ gds top vet_engine, 223.560 x 186.840 um (as the LEF, 223.560 x 186.840), 130 cells, black boxes fakeram_256x64 x8, fakeregfile_64x64 x8

Not checked
-----------

- A whole ordinary ``make signoff`` of the release commit. The release run
  made every check of it at the release bars, and the ordinary run differs
  only in counting the extra bench for mutants, which
  ``--only lock,design,bench,coverage,mutants`` of commit 2e0e943 passed
  (27 of 30, 18 of 20). That commit's bench equals the release commit's.
- DRC and LVS of the view GDS, the Liberty arcs against flat timing in a
  parent, the shift SDC in a timer other than OpenSTA, and silicon
  behaviour of the typical-only fakeram macros, as for release 1.0.
- A core reset during or shortly after a migration leaves the page's check
  words undefined (design review row S7, open, stated in the interface
  document).
- The fetch-queue stall behind a port waiting for write credits (row S8,
  open, stated in the interface document). The release commit's bench
  asserts the rule only while the held port has room; commit bfb4a1a,
  after the release, asserts the stall itself.
