Whole sign-off runs
===================

Run that signs the block off
----------------------------

``make signoff SIGNOFF_ARGS=--record PNR_THREADS=8`` ran on a clean clone of
commit 30ea188 with an empty build folder, from 22:59 UTC on 2026-12-24 to
00:44 UTC on 2026-12-25: synthesis and the whole layout flow to GDS (8
threads, 13 minutes), then ``signoff run signoff/vet_engine.toml -j 6
--record`` (92 minutes) and the own checks. Its design inputs are those of
commit e82a373 apart from the crossing entry of commit 7471dd0, and every
figure that it wrote to ``runs/signoff.csv`` equals the one of the run on
e82a373 below, so the file did not change.

.. code-block:: text

   PASS  crossings    9 of 9 items passed, 168 s
   PASS  mutants      2 of 2 items passed, 3005 s
           note: all: 76.7% by the design's own bench alone, which is what binds at a release
   PASS  clocks       13 of 13 items passed, 5537 s
   SIGNOFF PASS vet_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   ...
   11 passed, 0 failed

The own checks (reset-x and its cases, equiv, scan-shift and its cases,
check_floorplan, check_clock, check-gating, check-vt, check-cases) all
passed. The mutant check caught 26 of 30 over all modules and 18 of 20 in
control logic with the extra bench counted; the main bench alone catches 23
of 30, which is what a release counts (``runs/mutants.rst``). The not
applicable checks have nothing to judge here: no frozen design or rebuilt
view is configured, the kit has no antenna rules, the design has one level,
no fault case is listed, and a run with ``--record`` writes the record
instead of comparing with it.

The own clock check gave the same arrivals as on e82a373: insertion 372.8
ps at SS and 248.9 ps at FF, skew 52.9 and 36.5 ps, every region within 25
ps of the trunk plan (worst the buffer mean at SS, 362.2 ps against 343.5
ps).

Run on the layout with chained slots
------------------------------------

``make signoff SIGNOFF_ARGS=--record`` ran on a clean checkout of commit
e82a373 with an empty build folder, from 18:55 to 20:32 UTC on 2026-12-24:
synthesis and the whole layout flow to GDS (8 threads), then
``signoff run signoff/vet_engine.toml -j 6 --record`` (18:59 to 20:30, 91
minutes) and the own checks. It wrote ``runs/signoff.csv``. The layout is the
one that ``runs/clock_rebalance.rst`` names as the layout after the last
hand-over change; a rebuild gave the same figures to the picosecond.

.. code-block:: text

   FAIL  crossings    7 of 9 items passed, 208 s
           fail unlisted/func: 1 crossings with no [[crossing]] entry: u_ring.answer_rdata[30] (clk_ring) to scan_out[15] (clk_core).
           fail other/u_ring.answer_rdata[16]: u_ring.answer_rdata[16], scan_out: matches no crossing that an earlier entry has not taken
   OPEN  mutants      1 of 2 items passed, 3154 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   SIGNOFF FAIL vet_engine (not signed off): 26 passed; failed: crossings; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks of ``make signoff`` all passed (reset-x and its cases, equiv,
scan-shift and its cases, check_floorplan, check_clock, check-gating,
check-vt, check-cases): 10 passed, 1 failed (the sign-off run).

crossings. The ring-domain scan chain ends on whichever ring flop the
stitching by location puts last, which moved from answer_rdata[16] to
answer_rdata[30], and the entry named the old flop. The entry now names the
unit (``from = ["u_ring.*"]``, ``to = ["scan_out"]``, commit 7471dd0), and
``signoff run ... --only crossings`` on the same layout passed. The whole run
was not repeated, so no whole run has passed crossings on this layout.

mutants. 25 of 30 over all modules (bar 26), 18 of 20 in control. The
survivors and the attempts are in ``runs/mutants.rst`` and stay listed in
``signoff/pending``.

.. list-table:: Main figures
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func SS
     - +47.2 ps, rsp_ready to u_lookup.u_response_queue.read_ptr[3]
   * - hold slack, func FF
     - +5.2 ps, req_check[52] to u_lookup.u_ingress.entry_check[3][52]
   * - setup slack, shift SS
     - +5.53 ns
   * - hold slack, shift FF
     - +4.1 ps, req_check[52] to u_lookup.u_ingress.entry_check[3][52]
   * - port register skew, func SS
     - 27.7 ps of 42.6 ps allowed, 2,868 port registers
   * - clock tree, func SS
     - mean arrival 350.0 ps, skew 52.7 ps; clock pin slew 31.7 ps of 60 ps (TT)
   * - static drop, 30 um bumps
     - 1.89% VDD (13.2 mV at clock_macro_13), 2.12% VSS (14.9 mV at lane 6)
   * - power, workload at TT
     - 154.2 mW (macros 103.8 mW, sequential 32.0 mW, clock 14.3 mW)
   * - coverage
     - 98.6% of lines, 98.0% of branches
   * - bench goals
     - 996 per kcycle, 998 per kcycle on the repeat workload, 8 cycles hit to channel
   * - placed cells, utilization
     - 134,672, 68.4%
   * - wire length, vias
     - 1,124,673 um, 1,472,859
   * - DRC
     - 0 markers judged; 73,687 in 15 rules that stock blocks break too, on 88 of 437 windows

Paths and power through the SRAM macros rest on their typical-only models,
so the slack through them, the power and the drop are estimates.

=============================  ==================  ==================
Figure                         run on 300b311      run on e82a373
=============================  ==================  ==================
setup, func SS                 +31.2 ps            +47.2 ps
hold, func FF / shift FF       +7.5 / +1.1 ps      +5.2 / +4.1 ps
static drop VDD / VSS          3.10 / 3.42% (40    1.89 / 2.12% (30
                               um bumps)           um bumps)
mutants, all / control         23 / 17             25 / 18
repeat workload                no figure (126)     998 per kcycle
synthesized cells              114,731             117,783
placed cells                   132,795             134,672
=============================  ==================  ==================

Earlier run on the frozen layout
--------------------------------

The first whole run (commit 300b311, 04:26 to 05:58 UTC on 2026-12-24, 91
minutes, 37 GB at most) ended SIGNOFF FAIL on the static drop at the 40 um
bumps (3.10% VDD, 3.42% VSS, at the check-line buffer macros) with the
mutants open at 23 of 30. The feed points moved to 30 um bump arrays (2.86%
and 2.48% on that layout, ``--only power,ir``), and the macro supply bars
were joined over their length (``runs/power_grid_trial.rst``).

Worst register-to-register paths
--------------------------------

``make worst-paths`` on the layout of the run above (router's extraction,
func mode, one corner per session, 2026-12-24), clk_core paths from a flop or
macro clock pin to a flop or macro data pin, port and crossing paths left
out:

==========  ======  =====================================================  ========================================================
Check       Slack   From                                                   To
==========  ======  =====================================================  ========================================================
setup, SS   +39.3   u_tracker.e5_stall                                     u_lookup.u_remap_cache.lru_read/D
setup, SS   +56.3   u_lookup.u_remap_cache.g_bank[1].g_way[0] macro        u_lookup.u_ingress.req_ready/D
setup, SS   +56.7   u_router.g_port[2].u_port.head_valid                   u_line_buffer.g_lane[1].u_lane.u_macro/wen_in
hold, FF    +6.6    u_router.g_port[2].u_port.wr_data[71]                  u_router.g_port[2].u_port.wr_data[17]/SI
hold, FF    +8.1    u_lookup.install_dpn[17]                               u_lookup.unmapped_dpn[18]/SI
==========  ======  =====================================================  ========================================================

The worst setup path is the tracker's E5 stall into the remap cache's LRU
read, the next ones the remap read into the request ready and the router's
fill arbitration into a buffer lane's write enable. The worst hold paths at
FF are scan links, which are timed in the functional mode too. On the layout
of 300b311 the worst were +18.2 ps (fill arbitration) and +7.7 ps (a scan
link). These are the router's figures, not sign-off's, and the paths through
the macro pins rest on typical-only models.
