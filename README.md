# vet_engine

vet_engine is the virtualized-ECC translation engine of one HBM channel in a GPU memory controller. For every read or write of a 64-byte data line it finds the check line that holds the line's 64-bit check word, orders the access against others to the same check line, and moves whole check lines over four credit-based channel ports, one per channel group of the stack. A remap cache in eight SRAM macros maps data pages to check pages, a 64-slot tracker with a 64-line check-line buffer merges check words, and a migration sequencer moves check pages between channel groups under a page lock. Configuration and migration commands arrive on a daisy-chained register ring on their own clock.

The block is one flat level in ASAP7 with clk_core at 851 ps: 120,028 synthesized cells at 64 tracker slots and 16 SRAM macros, on a 223.56 x 186.84 um die fixed at RTL freeze (`runs/rtl_freeze.rst`). The routed layout holds 138,299 placed cells at 68.9% utilization, with decap and filler cells in the rest of the rows. The same RTL is a second sign-off level, vet_engine_1300, with clk_core at 769 ps for parts that run the controller's clock spine at 1.3 GHz (`make GRADE=1300`, picture in `runs/layout_1300.png`). It keeps the outline, pins, macros, scan chains, clock tree and every cycle count of the interface, and is closed by synthesis at the shorter period, SLVT cells swapped in by setup repair, a repair margin and the setup and hold steps of the ECO stage (`runs/grade_1300_closure.rst`).

![Routed layout of vet_engine: placed cells by region (lookup green, tracker yellow, buffer cyan, control magenta), SRAM macros and clock nets in red](runs/layout.png)

Release 1.4 (`runs/release_1.4.rst`) repairs a fault of the RTL that both grades share: a burst whose first request was taken in the lookup region's last on cycle lost one edge, because req_ready fell behind that request. A request taken at the coming edge now counts as work in the datapath regions' enable term, and a bench run that failed on the earlier RTL covers it. Both grades were laid out again from the repaired RTL, and the ECO stage now measures each region's clock against the trunk plan and pads an early region or steps down a late region's upper tree buffers.

**vet_engine is signed off in both modes at both corners, and its layout meets the trunk plan.** `make signoff SIGNOFF_ARGS=--record` on a clean clone of commit 8fab006 (2026-12-27, 05:09 to 07:26 UTC, empty build folder and HOME) ended SIGNOFF PASS with 27 checks passed and the others not applicable, and all 11 own checks passed, `make check_clock` against the trunk plan among them (`runs/release_1.4.rst`).

**vet_engine_1300 is signed off in both modes at both corners, and its layout meets the trunk plan.** `make signoff GRADE=1300 SIGNOFF_ARGS=--record` on a clean clone of commit c4c45f4 (2026-12-27, 09:35 to 11:54 UTC, empty build folder and HOME, nothing else running) ended SIGNOFF PASS with 27 checks passed and the others not applicable, and all 11 own checks passed (`runs/release_1.4.rst`). Each run rebuilt its layout from the committed files, and the commits after 8fab006 change only documents and records.

**The release bar is not met.** Both grades meet the completion condition of the statement of work in an ordinary whole run: sign-off passes in both modes at both corners, and both routed designs meet the trunk plan. A release run (`--release`) counts the main bench alone against the mutant bar, which it misses at both grades (25 of 30 at 851 ps and 24 of 30 at 769 ps in release 1.4's runs, bar 26). The release runs of 1.0, 1.1 and 1.2 failed on it, and no release run of 1.3 or 1.4 has been made (`release-mutants` in `signoff/pending`). A core reset during or shortly after a migration can leave a page's check words undefined, which the interface document states, a bench run tests and `doc/design_review.rst` lists as open (S7), and a port waiting for write credits can stop the fetches of every port once its own fetches fill its queue (S8, stated and tested, open). The runs and their records are in `runs/`; the tools and their versions are in `tools/README.rst`.

## Targets and results

Figures of each grade come from its whole `make signoff` run on a clean clone (vet_engine on commit 8fab006, vet_engine_1300 on commit c4c45f4) and the own checks of that run (`runs/release_1.4.rst`). The router's figures come from `make final` on the same layouts. Timing of paths through the SRAM macros, macro power and the static drop rest on the macros' typical-only models, so those figures are estimates.

| target | limit | vet_engine (851 ps) | vet_engine_1300 (769 ps) | source |
|---|---|---|---|---|
| setup at SS, func and shift (sign-off, extracted) | slack at least 0 at the grade's period | +22.7 ps func (slot_waiting into handover_to in the tracker), +5.52 ns shift | +20.4 ps func (ch0_rd_data[239] into its port register), +5.58 ns shift | sign-off |
| hold at FF, func and shift (sign-off) | at least 0 | +3.2 ps func, +3.2 ps shift (sq_lk_op_addr into the lookup's op_addr) | +2.0 ps func, +1.0 ps shift (ch0_rd_data[214], an input trimmed for setup) | sign-off |
| setup and hold, router's own extraction | at least 0 | +7.1 ps SS, +6.0 ps FF func, +6.0 ps FF shift | +11.4 ps SS, +1.1 ps FF func, 0.0 ps FF shift | `make final` |
| clk_core insertion delay, flops and macros | at most 380 ps | 378.0 ps SS and 249.9 ps FF in func; clk_scan in shift 399.9 ps SS, 261.1 ps FF (reported, not bounded) | 369.9 ps SS and 250.1 ps FF in func; clk_scan in shift 391.3 ps SS, 261.1 ps FF | `make check_clock` |
| clk_core skew | at most 60 ps | 42.6 ps SS, 33.8 ps FF; clk_scan in shift 42.6 ps SS, 47.1 ps FF | 43.6 ps SS, 35.5 ps FF; clk_scan in shift 43.5 ps SS, 45.7 ps FF | `make check_clock` |
| region gate and mean arrival against the trunk plan | within 25 ps | all within, worst 21.8 ps (tracker mean, FF), after the ECO balance | all within, worst 20.7 ps (control mean, SS) | `make check_clock`, `doc/trunk_plan.rst` |
| flops behind clock gates | at least 90% | 98.43% (27,172 of 27,606) | 98.43% | `make check-gating` |
| SLVT share of cells | at most 28% | 0% | 7.45% (by setup repair) | `make check-vt` |
| sustained rate, workload at 100-cycle round trip | at least 990 per kcycle | 996 | 996 | bench (sign-off) |
| sustained rate, repeat workload (every line accessed twice) | at least 990 per kcycle | 998 | 998 | bench (sign-off) |
| remap hit to channel port | at most 9 cycles | 8 | 8 | bench (sign-off) |
| power at TT on the workload | reported | 154.9 mW (2.2 mW leakage, estimate) | 167.7 mW (2.3 mW leakage, estimate) | sign-off |
| static IR drop per rail, fed at 30 um bumps | at most 3% | 1.57% VDD, 2.12% VSS (estimate, typical-only macro models) | 1.96% VDD, 2.30% VSS (estimate) | sign-off |
| starting utilization, outline 1.2:1 | 63% | 64.5% on the outline frozen at 62.9% (RTL freeze), core 221.40 x 184.68 um | 64.3%, same core | floorplan stage |
| die area, outline frozen at RTL freeze | at most 41,770 um2 | 41,769.9 um2 (223.560 x 186.840 um) | 41,769.9 um2 | sign-off goals |
| synthesized cells at 64 slots | about 80,000 planned | 120,028 by sign-off's count, 120,044 by synthesis's (planned size corrected in `doc/spec.rst`) | 118,247 by sign-off's count, 118,263 by synthesis's | sign-off, synthesis |
| router DRC, overflow | none | 0 markers, no overflow | 0 markers, no overflow | `make final`, sign-off routing |
| equivalence, scan chains, reset to known | proved, flushed, no X | both proofs pass, 16 chains pass, no control output unknown | both proofs pass, 16 chains pass, no control output unknown | own checks |
| coverage (sign-off) | 90% of lines and branches | 98.6% of lines, 98.0% of branches | 98.6% of lines, 97.8% of branches | sign-off |
| mutants caught (sign-off) | 26 of 30, 14 of 20 in control | 27 of 30 and 18 of 20 with the extra bench; the main bench alone, which is what a release counts, 25 of 30 (short of the bar) | 26 of 30 and 18 of 20 with the extra bench; the main bench alone 24 of 30 (short of the bar) | sign-off |
| clock-domain crossings (sign-off) | every crossing listed with its scheme | passes, 2,127 crossings each taken by an entry | passes, 2,127 crossings each taken by an entry | sign-off |

## Open items

- Function: the release bar of the mutant check (the main bench alone catches 25 of 30 at 851 ps and 24 of 30 at 769 ps in release 1.4's whole runs, bar 26, and the release runs of 1.2 failed on it; `release-mutants` in `signoff/pending`). S7 (a core reset during or after a migration leaves the page undefined) and S8 (a held port can stop every port's fetches) are stated and tested, and stay open. The 85.1 ns channel is 111 cycles at 769 ps, which no run of the design file uses: the workload at that round trip, run by `make GRADE=1300 sim-workload-rt`, accepts 996 per kcycle, while the repeat workload has a fixed 100 cycles and is not run there (design review, row G4). The migration run places no lock-table insert in each cycle around the free of the only entry, so survivor 11 of the 769 ps draw passes at that period (`make lock-insert-probe`).
- Bench checks that a correct design can fail: the answer limit of `write_credits` while a port waits for write-beat credits leaves out the fill arbitration that the channel's jitter brings, so a gate-level run from a random start can exceed it by a cycle, as one did on vet_engine_1300's earlier netlist (`tb/NOTES.rst`). No check of the bench is weakened.
- Tests of the RTL repairs that do not reach everything: no run has requests waiting behind missing response credits while their page becomes copying; the scoreboard does not predict an unmapped page's requests taken after its entry became copying; the answer word checker runs only in `make sim-gates`, so sign-off's benches run answer_reset with its port checks alone (`runs/release_1.3.rst`).
- Function, found by reading: the specification says that slots ready for a hand-over take turns in round-robin order, while the tracker takes the lowest-numbered ready slot. No run has shown a slot kept waiting, and the bench does not check the order. The pick ends a register path of the tracker (slot_waiting to handover_to, the worst clk_core register path of vet_engine at the router's extraction, +19.4 ps), and a round-robin turn adds a mask and a second priority stage ahead of that register, so the path would have to be reshaped first (reasoned from the path, not tried).
- Port budgets: sign-off and the router take the input and output budgets from different reference registers, and sign-off counts the ports' BUFx4 driver where the router counts none (10.5 ps on scan_in[15]), so the ECO stage keeps fixed margins on the input paths (`runs/release_1.3.rst`, `runs/release_1.4.rst`). A new layout can need other margins.
- Clock trunk: placement has no region bounds, so a small netlist change can move whole units, and the tree stage balances on estimated wire. The ECO stage corrects the routed region means against the trunk plan on its own sample of sinks, and vet_engine's latest sink ends 2.0 ps under the 380 ps insertion limit after it (`doc/trunk_plan.rst`).
- The test of release 1.4 (`burst_ready`) times only the reads behind a burst's first, offers bursts of reads to one line of a remembered unmapped page only, and reaches just one burst inside the on time with IDLE_CYCLES at 0 (`runs/release_1.4.rst`).
- Thin margins: vet_engine's hold at FF (+3.2 ps at sign-off), its latest clock sink (378.0 ps against the 380 ps insertion limit), and vet_engine_1300's hold at FF on the channel inputs trimmed for setup (+2.0 ps func and +1.0 ps shift at sign-off, 0.0 ps in shift at the router).

## Use

The test command is `make check`, which `.ci/run` calls after installing what it needs. It runs both grades side by side. For vet_engine it runs the bench, coverage and mutants through the sign-off command, the four-state reset check, synthesis and the whole layout flow to GDS, the equivalence proofs, the scan shift simulation, the early and layout sign-off checks on the placed and routed design, and the project's own checks. For vet_engine_1300 it runs the lock, design and bench checks at 769 ps, the flow to GDS, the equivalence proofs, the early and layout sign-off checks, the floorplan check and the own checks of the clock tree, gating and threshold mix. It fails on any miss that `signoff/pending` does not list. The whole sign-off run (`make signoff`, with `signoff run signoff/vet_engine.toml -j 6`) took 137 minutes for vet_engine and 139 minutes for vet_engine_1300 in release 1.4, and needs the machine to itself, so it stays outside CI.

Every target takes `GRADE=1300` for the 1.3 GHz grade, which builds into `build/vet_engine_1300/` with `design_1300.json`, `signoff/vet_engine_1300.toml` and the settings of `flow/grade_1300.tcl` on top of `flow/settings.tcl`. Without it the target serves vet_engine. Both grades can be built side by side from one checkout.

| target | what it does |
|---|---|
| `make sim` | the testbench runs listed in `design.json` |
| `make sim-gates` | the same runs with the extra bench's checkers at the gate cells and macros (gate timing, buffer lane reads, remap installs) and a check of each gate against its region's terms in the RTL |
| `make synth` | synthesis into `build/vet_engine/synth/` |
| `make floorplan pdn place cts route eco final` | the layout stages, each with a database and DEF checkpoint |
| `make equiv` | the synthesized netlist against the RTL, and the final netlist against the synthesized one |
| `make scan-shift` | a flush of all 16 scan chains of the final netlist |
| `make reset-x` | the four-state reset check of the RTL (no control output unknown after reset) |
| `make views` | the hand-off views (GDS, LEF, Liberty and SPEF per corner, netlist, SDC per mode) in `build/vet_engine/views/` |
| `make views-read` | each hand-off view read once in a fresh session (router, timer, KLayout); `make views-read-cases` shows it failing on bad inputs |
| `make power-sources` | `signoff/power_sources.toml`, the supply feed points under the bumps |
| `make check_floorplan check_clock check-gating check-vt` | the project's own checks of the floorplan, clock tree, clock gating and threshold mix |
| `make model` | the two Murphi models (outside CI; needs the rumur package) |
| `make signoff` | the build to GDS, the whole sign-off run and the own checks, failing on any miss that `signoff/pending` does not list (`SIGNOFF_ARGS=--record` or `--release` pass through; needs 60 GB free) |
| `make grade-design` | `design_1300.json`, generated from `design.json` with the grade's clk_core period and committed; `make check-grade-design` fails where it is out of date |
| `make mutant-proofs mutant-proofs-cases` | k-induction proofs that survivors 1 and 28 of release 1.1 change no output, and their failures on bad inputs (outside CI) |
| `make output-hash output-hash-cases` | every output of every cycle of the bench runs folded into a hash, compared between sign-off's mutants and the RTL (outside CI) |
| `make sim-workload-rt` | the bench's workload at the round trip `WORKLOAD_RT` (default 111 cycles, the 85.1 ns channel at 769 ps) (outside CI) |
| `make lock-insert-probe` | the migration run at both periods on the RTL and on a copy with survivor 11 of the 769 ps draw, counting lock-table inserts in the cycle that frees the only entry (outside CI) |
| `make bench-fault-cases` | the bench against faulty copies of the RTL of release 1.1, each of which a named test must fail (outside CI) |
| `make sim-random` | one bench test (`RANDOM_TEST`) on the RTL from 24 random starts, as the gate-level runs of sign-off make them (outside CI) |
| `make worst-paths` | the worst clk_core register-to-register paths of the final layout, setup at SS and hold at FF |
| `make layout-picture` | `runs/layout.png` from the final DEF |

Stages rebuild when the content of their inputs changes. `build/` holds every result and is not committed.

Required tools: the sign-off command `signoff` (the project's sign-off, configured in `signoff/`), the four EDA tools named with their versions and steps in `tools/README.rst`, Verilator 5, OpenROAD (pictures), KLayout (GDS merge) and Python 3.11. The fakeram macros have no GDS, so they stay black boxes in the merged layout.

## Where things are

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, with wrappers for the SRAMs, clock gates, clock muxes and synchronizers |
| `sim/` | simulation models of the two SRAM macros and the kit cells that the RTL instantiates |
| `tb/` | the self-checking testbench; `tests/` the own checks' benches and bad inputs |
| `constraints/` | functional and shift-mode SDC |
| `flow/` | one Tcl script per layout stage, the settings by stage and the make include |
| `tools/` | everything that names the EDA tools: synthesis script, make include, equivalence jobs |
| `scripts/` | own checks in Python |
| `doc/` | specification, interface, design review, integration notes, trunk plan, power plan |
| `model/` | Python reference model and Murphi models |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | run table and records |

The design is one flat level, so there is no flat-timing script across a hierarchy. The SDC sets no slew limit on clock paths, so there is no own clock-slew check beyond sign-off's.
