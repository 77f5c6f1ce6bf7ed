====
Runs
====

One row for each run that decided something. Slack is in ps at SS for setup
and at FF for hold, from the router's own timing on its extraction unless the
row says sign-off. Paths through the SRAM macros rest on their typical-only
models, so every slack is an estimate. The records give the reports and the
reasons.

``signoff.csv`` holds the main figures of each grade's last whole sign-off
run. It is written by ``signoff run signoff/vet_engine.toml --record`` and its
``vet_engine_1300`` counterpart, and the sign-off command's record check
compares later runs with it.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - setup WNS
     - setup TNS
     - hold WNS
     - overflow
     - router DRC
     - cells, utilization
     - record
   * - first netlist, 21:29 (RTL partly written)
     - placement
     - -12.6
     - -12.6
     - not timed
     - none
     - not routed
     - 114,791, 65.1%
     - floorplan_place.rst
   * - trial synthesis, 22:06
     - synthesis
     - +6 (estimate)
     - 0
     - not timed
     -
     -
     - 113,646
     - trial_synthesis.rst
   * - tree and routing, 22:47
     - GDS
     - +51.6
     - 0
     - +10.0
     - none
     - 2
     - about 127,000, 68%
     - cts_route.rst
   * - floorplan fixes and hold margin, 23:25
     - GDS
     - +31.4
     - 0
     - -6.1
     - none
     - 0
     - 131,149, 67%
     - cts_route.rst
   * - sign-off subset on the layout of 23:27
     - sign-off (placement, macros, grid, routing, slack, electrical)
     - met
     - 0
     - -4.0 (sign-off)
     -
     - 0 (sign-off)
     - 131,149
     - electrical.rst
   * - hold ECO, 23:56
     - GDS
     - +37.6
     - 0
     - +0.1
     - none
     - 0
     - 130,020
     - eco.rst
   * - port buffers and scan_en repair, 00:25
     - GDS
     - +18.0
     - 0
     - +3.0
     - none
     - 0
     - 131,721
     - electrical.rst
   * - CI run, commit 8ec84ad
     - GDS and sign-off subset
     - +18.4 (sign-off)
     - 0
     - +3.4 (sign-off)
     - none
     - 0
     - 131,419, 67.0%
     - ci_first_pass.rst
   * - first whole sign-off run, 02:55 (stopped at 93 min)
     - sign-off, 25 of 34 checks reported
     - met
     - 0
     - -1.4 (sign-off)
     - none
     - 0 (sign-off)
     - 131,721
     - signoff_first_pass.rst
   * - decap fill, scan clock buffer, leaf trees (pd3 to tAC), 03:17 to 03:50
     - GDS
     - +18.2
     - 0
     - +4.0
     - none
     - 0
     - 132,811, 67%
     - fill_and_clock.rst
   * - whole sign-off run, layout of 300b311, 04:26
     - sign-off, FAIL (ir), mutants open
     - +31.2 (sign-off)
     - 0
     - +1.1 (sign-off)
     - none
     - 0 (sign-off)
     - 132,795, 67.2%
     - signoff_record.rst
   * - sign-off power and ir, 30 um bump arrays, same layout, 06:07
     - sign-off (power, ir)
     -
     -
     -
     -
     -
     - 132,795
     - signoff_record.rst
   * - CI rehearsal, clean checkout of 07d3bac, empty HOME, 40 min
     - GDS and CI sign-off subset; 13 passed, 0 failed, check_clock open
     - met (sign-off)
     - 0
     - met (sign-off)
     - none
     - 0 (sign-off)
     - 132,795
     - this table
   * - second whole sign-off run, 06:56 (stopped at 08:13, disk full)
     - sign-off, 9 checks passed before the stop
     -
     -
     -
     -
     -
     - 132,795
     - signoff_record.rst
   * - repeat workload, RTL of the first pass, bench, 2026-12-24
     - bench: 126 per kcycle, goal 990
     -
     -
     -
     -
     -
     -
     - repeat_workload.rst
   * - chained slots, RTL trial on a branch, ``make final``, 15:04
     - GDS; repeat workload 998 per kcycle
     - -44.7
     - not read
     - +4.8
     - none
     - 0
     - 117,978 synthesized
     - repeat_workload.rst
   * - macro grid over the supply bars, trial from the grid stage, 2026-12-24
     - GDS; sign-off power and ir 1.61% VDD, 2.13% VSS (30 um bumps)
     - met
     -
     - met
     - none
     - 0
     - layout of 300b311 with the new grid
     - power_grid_trial.rst
   * - CI rehearsal, clean checkout of 615b121, empty HOME, 37 min
     - GDS and CI sign-off subset; 14 passed, 0 failed, sim-open open, mutants 24 of 30 (open)
     - met (sign-off)
     - 0
     - met (sign-off)
     - none
     - 0 (sign-off)
     - 132,795
     - this table
   * - macro grid and chained slots together, tree as before, ``make final``, 2026-12-24
     - GDS; clock insertion 387.9 ps at SS, over 380
     - +19.5
     - 0
     - +3.5
     - none
     - 0
     - 117,978 synthesized
     - clock_rebalance.rst
   * - first leaf buffer at its gate, then ICGx8DC gates, from the tree stage
     - GDS; insertion 377.5 ps, then 357.7 ps
     - +34.3, +18.7
     - 0
     - +5.9, +5.2
     - none
     - 0
     - same placement
     - clock_rebalance.rst
   * - mutant check with the extra bench, RTL with chained slots, ``--only mutants``
     - mutants 25 of 30, 18 of 20 in control (23 and 17 before)
     -
     -
     -
     -
     -
     -
     - mutants.rst
   * - ``make signoff SIGNOFF_ARGS=--record``, clean checkout of e82a373, 18:55 to 20:32
     - SIGNOFF FAIL: crossings (stale chain-end entry, fixed in 7471dd0 and passed ``--only crossings``), mutants open; own checks pass; insertion 372.8 ps, skew 52.9 ps
     - +47.2 (sign-off)
     - 0
     - +4.1 (sign-off, shift FF)
     - none
     - 0 (sign-off)
     - 117,783 synthesized, 134,672 placed, 68.4%
     - signoff_record.rst
   * - hand-off views and their read-back, layout of e82a373, 2026-12-24
     - views written and read, no unconstrained endpoint, six bad inputs caught
     - +40.0 (timer)
     - 0
     - +4.9 (timer, shift FF)
     -
     -
     - 264,380 instances in the netlist view
     - views.rst
   * - CI rehearsal, clean checkout of 7471dd0, empty HOME, 41 min
     - GDS and CI sign-off subset; 15 passed, 0 failed, mutants 25 of 30 (open)
     - met (sign-off)
     - 0
     - met (sign-off)
     - none
     - 0 (sign-off)
     - 134,672
     - this table
   * - LRU run added, ``--only lock,design,bench,coverage,mutants``, 2026-12-24
     - mutants 26 of 30, 18 of 20 in control (bar met); bench, coverage pass
     -
     -
     -
     -
     -
     -
     - mutants.rst
   * - CI rehearsal, clean checkout of 1b07af6, empty HOME, 36 min
     - GDS and CI sign-off subset; 15 passed, 0 failed, nothing open (mutants pass)
     - met (sign-off)
     - 0
     - met (sign-off)
     - none
     - 0 (sign-off)
     - 134,672
     - this table
   * - whole ``make signoff --record``, clean checkout of 30ea188, 2026-12-24
     - GDS, every sign-off check, own checks; SIGNOFF PASS, 28 passed, own checks 11 passed
     - +47.2 (sign-off)
     - 0
     - +4.1 (sign-off, shift FF)
     - none
     - 0 (sign-off)
     - 117,783 synthesized, 134,672 placed, 68.4%
     - signoff_record.rst
   * - release 1.0: ``make signoff SIGNOFF_ARGS=--release`` on the build of 30ea188, 2026-12-25
     - every sign-off check at the release bars; SIGNOFF FAIL, 28 passed, mutants 23 of 30 by the main bench; own checks pass
     - +47.2 (sign-off)
     - 0
     - +4.1 (sign-off, shift FF)
     - none
     - 0 (sign-off)
     - 117,783 synthesized, 134,672 placed, 68.4%
     - release_1.0.rst
   * - release 1.0 views: ``make views views-read`` on the build of 30ea188, 2026-12-25
     - every view written and read, no unconstrained endpoint
     - +40.0 (timer)
     - 0
     - +4.9 (timer, shift FF)
     -
     -
     - 264,380 instances in the netlist view
     - release_1.0.rst
   * - tests migration_reset and write_credits, ``--only lock,design,bench,coverage,mutants`` on cb4a0a4
     - bench 17 of 17, coverage 98.6% and 98.0%, mutants 26 of 30 and 18 of 20 (main bench 23 of 30); ``--only gatesim`` on the release build 24 of 24
     -
     -
     -
     -
     -
     -
     - this table
   * - CI rehearsal, clean checkout of cb4a0a4, empty HOME, 37 min
     - GDS and CI sign-off subset; 15 passed, 0 failed, nothing open
     - met (sign-off)
     - 0
     - met (sign-off)
     - none
     - 0 (sign-off)
     - 134,672
     - this table
   * - checkers at the cells in the main bench, ``--only lock,design,bench`` on a66bb9b
     - design check failed: the bench reaches inside the design in 23 places (the binds); ``--only gatesim`` on the release build 0 of 24 (no gate cell found); undone in fb0876b
     -
     -
     -
     -
     -
     -
     - mutants.rst
   * - new tests, ``--only lock,design,bench,coverage,mutants`` on 2e0e943
     - bench 17 of 17, coverage 98.6% and 98.0%, mutants 27 of 30 and 18 of 20 (main bench 23 of 30); ``--only gatesim`` on the release 1.0 build 24 of 24
     -
     -
     -
     -
     -
     -
     - mutants.rst
   * - second draw, ``--seed 2 --only mutants`` on fb0876b and on 2e0e943
     - 23 of 30 and 19 of 20, then 26 of 30 and 19 of 20 by the main bench alone (not a bar)
     -
     -
     -
     -
     -
     -
     - mutants.rst
   * - release 1.1: ``make signoff SIGNOFF_ARGS=--release PNR_THREADS=8`` on a clean clone of b95587b, 2026-12-25
     - GDS, every sign-off check at the release bars; SIGNOFF FAIL, 28 passed, mutants 23 of 30 by the main bench; record check passed; own checks pass
     - +47.2 (sign-off)
     - 0
     - +4.1 (sign-off, shift FF)
     - none
     - 0 (sign-off)
     - 117,783 synthesized, 134,672 placed, 68.4%
     - release_1.1.rst
   * - release 1.1 views: ``make views views-read`` on the build of b95587b, 2026-12-25
     - every view written and read; the files of release 1.0 (the GDS apart from its header dates)
     - +40.0 (timer)
     - 0
     - +4.9 (timer, shift FF)
     -
     -
     - 264,380 instances in the netlist view
     - release_1.1.rst
   * - CI rehearsal, clean checkout of dc76295, empty HOME, 42 min
     - GDS and CI sign-off subset; 15 passed, 0 failed, nothing open
     - met (sign-off)
     - 0
     - met (sign-off)
     - none
     - 0 (sign-off)
     - 134,672
     - this table
   * - vet_engine_1300 first placement, flow of release 1.0, 1bddd93
     - placement
     - -152.1
     - -8,249
     - not timed
     - none
     - not routed
     - 118,328 synthesized, 64.2%
     - grade_1300_closure.rst
   * - vet_engine_1300 run A, flow of release 1.0 to GDS
     - GDS
     - -96.9
     - -545.2
     - +7.4
     - none
     - 0
     - 68% (cell count not recorded)
     - grade_1300_closure.rst
   * - vet_engine_1300 run B, SLVT in setup repair and setup ECO, c34bf5a
     - GDS; sign-off layout checks pass, +0.3 (sign-off)
     - -8.3
     - -22.3
     - +8.0
     - none
     - 0
     - 134,685, 68%, SLVT 5.63%
     - grade_1300_closure.rst
   * - vet_engine_1300 run D, repair margin 12 ps, 7a15d28
     - GDS; sign-off power 167.2 mW, drop 2.30% (estimates)
     - -0.0
     - -0.0
     - +7.4
     - none
     - 0
     - 134,759, 68%, SLVT 8.98%
     - grade_1300_closure.rst
   * - lookup, response and router RTL changes (f3034f7, reverted)
     - GDS at both grades
     - +2.3 at 769, -32.7 at 851 (margin 0)
     - 0
     - +4.7
     - none
     - 0
     - insertion 382.5 ps at 769 (over 380)
     - grade_1300_closure.rst
   * - vet_engine at 851 ps on the grades' flow, c34bf5a
     - GDS and views
     - +39.3
     - 0
     - +3.2
     - none
     - 0
     - views equal to release 1.1's
     - grade_1300_closure.rst
   * - CI rehearsal of both grades, clean checkout of 5cc8d52, empty HOME, 40 min
     - vet_engine 16 passed, 0 failed; vet_engine_1300 8 passed, 1 failed: sign-off hold in shift mode at FF -1.3 ps (scan_in[2] into a remap LRU flop), mended by the grade's ECO margin in 3cb4477
     - +7.5 (sign-off, 769)
     - 0
     - -1.3 (sign-off, 769 shift FF)
     - none
     - 0 (sign-off)
     - 
     - grade_1300_closure.rst
   * - vet_engine_1300 whole sign-off: ``make signoff GRADE=1300 SIGNOFF_ARGS=--record`` on a clean clone of 57ece93, 2026-12-25 15:29 to 17:07
     - GDS, every sign-off check; SIGNOFF FAIL, 26 passed, gatesim 23 of 24 (one run one cycle over the bench's answer bound); own checks 10 of 11 pass
     - +7.5 (sign-off)
     - 0
     - +2.4 (sign-off, shift FF)
     - none
     - 0 (sign-off)
     - 118,312 synthesized, 134,778 placed, 68.2%, SLVT 8.98%
     - release_1.2.rst
   * - vet_engine_1300, first and second whole runs on 3cb4477 and 539a0f3, stopped
     - crossings failed on the ring chain's end (entry order), then hold failed by 0.01 ps on a scan input
     - +7.5 (sign-off)
     - 0
     - -0.01 (sign-off, shift FF)
     - none
     - 0
     - 
     - grade_1300_closure.rst
   * - CI rehearsal of both grades, clean checkout of 73143cd, empty HOME, 40 min
     - vet_engine 16 passed, 0 failed; vet_engine_1300 9 passed, 0 failed; nothing open
     - met (sign-off)
     - 0
     - met (sign-off)
     - none
     - 0 (sign-off)
     - 
     - this table
   * - vet_engine whole sign-off: ``make signoff`` on a clean clone of e77e5d6, 2026-12-25 18:53 to 20:11
     - GDS, every sign-off check; SIGNOFF PASS, 28 passed, record 18 of 18 equal to release 1.0; own checks 11 of 11 pass
     - +47.2 (sign-off)
     - 0
     - +4.1 (sign-off, shift FF)
     - none
     - 0 (sign-off)
     - 117,783 synthesized, SLVT 0%
     - release_1.2.rst
   * - vet_engine_1300 release run: ``make signoff GRADE=1300 SIGNOFF_ARGS=--release`` on a clean clone of e77e5d6, 2026-12-25 20:11 to 21:34
     - GDS, every sign-off check; SIGNOFF FAIL, 26 passed, record 18 of 18 equal to the run on 57ece93; gatesim 23 of 24 (the traced bench bound), mutants 22 of 30 by the main bench (bar 85%); own checks 10 of 11 pass
     - +7.5 (sign-off)
     - 0
     - +2.4 (sign-off, shift FF)
     - none
     - 0 (sign-off)
     - 118,312 synthesized, SLVT 8.98%
     - release_1.2.rst
   * - vet_engine release run: ``make signoff SIGNOFF_ARGS=--release`` on a clean clone of e77e5d6, 2026-12-25 21:35 to 22:51
     - GDS, every sign-off check; SIGNOFF FAIL, 27 passed, mutants 23 of 30 by the main bench (bar 85%); own checks 10 of 11 pass
     - +47.2 (sign-off)
     - 0
     - +4.1 (sign-off, shift FF)
     - none
     - 0 (sign-off)
     - 117,783 synthesized, SLVT 0%
     - release_1.2.rst
   * - vet_engine_1300 whole sign-off: ``make signoff GRADE=1300`` on a clean clone of ff14efc, 2026-12-26 00:12 to 01:40
     - GDS, every sign-off check; SIGNOFF OPEN, 27 passed, open gatesim 23 of 24 (the traced bench bound, listed), record 18 of 18 equal to the run on 57ece93; mutants 26 of 30 with the extra bench; own checks 11 of 11 pass
     - +7.5 (sign-off)
     - 0
     - +2.4 (sign-off, shift FF)
     - none
     - 0 (sign-off)
     - 118,312 synthesized, SLVT 8.98%
     - release_1.2.rst
   * - vet_engine whole sign-off: ``make signoff`` on a clean clone of ff14efc, 2026-12-26 01:46 to 03:12
     - GDS, every sign-off check; SIGNOFF PASS, 28 passed, record 18 of 18 equal to release 1.0; mutants 27 of 30 with the extra bench; own checks 11 of 11 pass
     - +47.2 (sign-off)
     - 0
     - +4.1 (sign-off, shift FF)
     - none
     - 0 (sign-off)
     - 117,783 synthesized, SLVT 0%
     - release_1.2.rst
   * - CI rehearsal of both grades, clean checkout of 882e4f6, empty HOME, 37 min
     - vet_engine 16 passed, 0 failed; vet_engine_1300 9 passed, 0 failed; nothing open
     - met (sign-off)
     - 0
     - met (sign-off)
     - none
     - 0 (sign-off)
     - 
     - this table
   * - CI rehearsal of both grades, clean checkout of 13139d5, empty HOME, 37 min
     - vet_engine 16 passed, 0 failed; vet_engine_1300 9 passed, 0 failed; nothing open
     - met (sign-off)
     - 0
     - met (sign-off)
     - none
     - 0 (sign-off)
     - 
     - this table
   * - trunk plan from the stage model, ``make final`` of both grades on dee1531, 4 threads each
     - GDS; the release layouts' arrivals; ``make check_clock`` fails on the lookup mean at SS, 28.2 ps (vet_engine) and 32.8 ps (vet_engine_1300) under the plan
     - +39.3, -0.0
     - 0, -0.0
     - +3.2, +8.0
     - none
     - 0
     - same as the release layouts
     - clock_rebalance.rst
   * - pads in front of the lookup and control gates, ``make final`` of both grades on bb4e5a3
     - GDS; ``make check_clock`` passes at both grades, worst buffer mean at FF +22.6 and +23.3 ps; ``make check-layout`` passes for vet_engine_1300 and fails hold (-2.5 ps) and slew for vet_engine
     - +35.4, -1.1
     - 0, -1.1
     - +3.7, +8.0
     - none
     - 0
     - 
     - clock_rebalance.rst
   * - RTL repairs, ``make final`` of both grades on 534c323 with the arm pads, 8 threads
     - GDS; ``make check_clock`` fails for vet_engine (insertion 392.7 ps, lookup mean at FF 25.4 ps over the plan)
     - +13.6, -5.1
     - 0, -13.9
     - +3.1, +8.0
     - none
     - 0
     - 117,987 and 118,068 synthesized
     - clock_rebalance.rst
   * - RTL repairs without the pads, ``make final`` of both grades on 7039d36
     - GDS; ``make check_clock`` passes for vet_engine and fails for vet_engine_1300 (lookup mean 38.7 ps under the plan at SS)
     - +19.4, +14.2
     - 0, 0
     - +3.3, +8.1
     - none
     - 0
     - 135,402 and 134,913 placed, 68%
     - release_1.3.rst
   * - sign-off subset (slack, electrical) on the layouts of 7039d36
     - vet_engine fails hold at FF (-6.3 / -7.2 ps, ch3_rd_data) and slew (18 scan enable pins); vet_engine_1300 fails setup (-13.7 ps, ch0_rd_data, 104 ends)
     - +34.3, -13.7 (sign-off)
     - 
     - -7.2, +6.2 (sign-off)
     - 
     - 
     - 
     - release_1.3.rst
   * - ECO stage with input margins and scan enable slew buffers, layouts of bc6ca00 (vet_engine) and b2472c2 (vet_engine_1300), sign-off subset
     - vet_engine and vet_engine_1300 pass slack and electrical (vet_engine_1300 failed at -9.0 and -11.2 ps on the two steps before, release_1.3.rst)
     - +34.3, +4.1 (sign-off)
     - 0, 0
     - +1.3, +6.2 (sign-off)
     - 
     - 
     - 
     - release_1.3.rst
   * - vet_engine whole sign-off: ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of 542ba8a, 2026-12-26 14:37 to 16:29
     - SIGNOFF PASS, 27 passed; own checks 11 of 11
     - +34.3 (sign-off)
     - 0
     - +1.3 (sign-off)
     - none
     - 0 (sign-off)
     - 117,971 synthesized, 135,484 placed, 68.4%
     - release_1.3.rst
   * - vet_engine_1300 whole sign-off: ``make signoff GRADE=1300 SIGNOFF_ARGS=--record`` on a clean clone of 7e89828, 2026-12-26 16:04 to 18:00
     - SIGNOFF PASS, 27 passed; own checks 10 passed, check_clock open (trunk plan missed)
     - +4.1 (sign-off)
     - 0
     - +6.2 (sign-off)
     - none
     - 0 (sign-off)
     - 118,052 synthesized, 134,791 placed, SLVT 5.53%
     - release_1.3.rst
   * - release 1.4 vet_engine layout from the repaired RTL (4bbe4a4), ECO stage without the clock balance, ``make final``
     - final; make check_clock fails (lookup mean -36.1 ps at SS, tracker mean +25.6 ps at FF, ECO sample)
     - +7.9
     - 0
     - +6.0
     - none
     - 0
     - 120,044 synthesized
     - release_1.4.rst
   * - release 1.4 vet_engine with the ECO clock balance (a8195ca), ``make final``
     - final; make check_clock passes; sign-off ``--only slack,electrical`` passes (setup +22.7, hold +3.2)
     - +7.1
     - 0
     - +6.0
     - none
     - 0
     - 138,315 placed, 69%
     - release_1.4.rst
   * - release 1.4 vet_engine_1300 layout from the repaired RTL, ``make GRADE=1300 final``
     - final; make check_clock passes (no change by the balance)
     - +11.4
     - 0
     - +1.1
     - none
     - 0
     - 118,263 synthesized, 134,898 placed, SLVT 7.45%
     - release_1.4.rst
   * - CI, ``make check`` on a clean clone of 8473b35
     - vet_engine_1300: 8 passed, check_floorplan failed (the chain walk stopped at a CKINVDC cell, mended in 8fab006); layout checks pass (setup +20.4, hold +1.0 shift, sign-off); vet_engine stopped after its early checks, all passed
     - +20.4 (sign-off, vet_engine_1300)
     - 0
     - +1.0 (sign-off, vet_engine_1300)
     - none
     - 0 (sign-off)
     - 134,882 placed, 68.3% (vet_engine_1300, sign-off)
     - release_1.4.rst
   * - vet_engine whole sign-off: ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of 8fab006, 2026-12-27 05:09 to 07:26
     - SIGNOFF PASS, 27 passed; own checks 11 of 11 (trunk plan met)
     - +22.7 (sign-off)
     - 0
     - +3.2 (sign-off)
     - none
     - 0 (sign-off)
     - 120,028 synthesized, 138,299 placed, 68.9%
     - release_1.4.rst
   * - CI, ``make check`` on a clean clone of e5cf1ab (4162 s)
     - both grades pass every step (vet_engine 16, vet_engine_1300 9)
     - +20.4 (sign-off, vet_engine_1300)
     - 0
     - +1.0 (sign-off, vet_engine_1300)
     - none
     - 0 (sign-off)
     - as above
     - release_1.4.rst
   * - vet_engine_1300 whole sign-off: ``make signoff GRADE=1300 SIGNOFF_ARGS=--record`` on a clean clone of c4c45f4, 2026-12-27 09:35 to 11:54
     - SIGNOFF PASS, 27 passed; own checks 11 of 11 (trunk plan met)
     - +20.4 (sign-off)
     - 0
     - +1.0 (sign-off)
     - none
     - 0 (sign-off)
     - 118,247 synthesized, 134,882 placed, 68.3%, SLVT 7.45%
     - release_1.4.rst
