# vet_engine

vet_engine is the virtualized-ECC translation engine of one HBM channel in a GPU memory controller. For every read or write of a 64-byte data line it finds the check line that holds the line's 64-bit check word, orders the access against others to the same check line, and moves whole check lines over four credit-based channel ports, one per channel group of the stack. A remap cache in eight SRAM macros maps data pages to check pages, a 64-slot tracker with a 64-line check-line buffer merges check words, and a migration sequencer moves check pages between channel groups under a page lock. Configuration and migration commands arrive on a daisy-chained register ring on their own clock.

The block is one flat level in ASAP7 with clk_core at 851 ps: 117,783 synthesized cells at 64 tracker slots and 16 SRAM macros, on a 223.56 x 186.84 um die fixed at RTL freeze (`runs/rtl_freeze.rst`). The routed layout holds 134,672 cells at 68.4% utilization, with decap and filler cells in the rest of the rows.

![Routed layout: placed cells by region (lookup green, tracker yellow, buffer cyan, control magenta), SRAM macros and clock nets in red](runs/layout.png)

**vet_engine is signed off in both modes at both corners.** `make signoff` on a clean checkout of commit 30ea188 (release 1.0, 2026-12-24, 22:59 to 00:44 UTC) ended SIGNOFF PASS with 28 checks passed and the six others not applicable, and every own check passed (`runs/signoff_record.rst`). **The release runs of 1.0 and 1.1 fail sign-off's mutant check, so neither release passes the release bars.** Release 1.1 is commit b95587b (`runs/release_1.1.rst`), with the RTL, constraints and flow of 1.0 and a stronger testbench. `make signoff SIGNOFF_ARGS=--release` on a clean clone of it (2026-12-25, 08:50 to 10:15 UTC) rebuilt the layout with every figure of 1.0, the record check passed against `runs/signoff.csv`, and the run ended SIGNOFF FAIL with 28 checks passed and the mutant check failed: at a release only the main bench counts, and it catches 23 of 30 over all modules (bar 26). The ordinary run also counts the extra bench, whose checkers bind to the clock gate cells and SRAM macros, and catches 27 of 30. Sign-off does not let the main bench reach inside the design, and six of its seven survivors change no output in any cycle (`runs/mutants.rst`), so the miss stands in `signoff/pending` under its own key. `make views views-read` on that build gave the views of 1.0 again. A core reset during or shortly after a migration can leave a page's check words undefined, which the interface document states, a bench run tests and `doc/design_review.rst` lists as open (S7), and a port waiting for write credits can stop the fetches of every port once its own fetches fill its queue (S8, stated and tested, open). The runs and their records are in `runs/`; the tools and their versions are in `tools/README.rst`.

## Targets and results

Figures below come from the whole `make signoff` run on a clean checkout of commit 30ea188, release 1.0 (2026-12-24, 22:59 to 00:44 UTC): the flow's own reports, the project's checks and the sign-off command on that layout (`runs/signoff_record.rst`), unless a row names another source. The release run of 1.1 (commit b95587b, 2026-12-25) and the earlier whole run on commit e82a373 built the same layout and gave every figure the same. Timing of paths through the SRAM macros, macro power and the static drop rest on the macros' typical-only models, so those figures are estimates.

| target | limit | result | source |
|---|---|---|---|
| setup at SS, func and shift (sign-off, extracted) | slack at least 0, clk_core at 851 ps | +47.2 ps func (rsp_ready into the response FIFO's read pointer), +5.53 ns shift | sign-off |
| hold at FF, func and shift (sign-off) | at least 0 | +5.2 ps func, +4.1 ps shift | sign-off |
| setup and hold, router's own extraction | at least 0 | +39.3 ps SS, +3.2 ps FF func, +3.3 ps FF shift | `make final` |
| clk_core insertion delay, flops and macros | at most 380 ps | 372.8 ps SS and 248.9 ps FF in func; clk_scan in shift 394.2 ps SS, 259.9 ps FF (reported, not bounded) | `make check_clock` |
| clk_core skew | at most 60 ps | 52.9 ps SS, 36.5 ps FF; clk_scan in shift 52.9 ps SS, 51.5 ps FF | `make check_clock` |
| region gate and mean arrival against the trunk plan | within 25 ps | all within, worst 18.7 ps (buffer mean, SS) | `make check_clock`, `doc/trunk_plan.rst` |
| flops behind clock gates | at least 90% | 98.43% (27,168 of 27,602) | `make check-gating` |
| SLVT share of cells | at most 28% | 0% | `make check-vt` |
| sustained rate, workload at 100-cycle round trip | at least 990 per kcycle | 996 | bench (sign-off) |
| sustained rate, repeat workload (every line accessed twice) | at least 990 per kcycle | 998 | bench (sign-off) |
| remap hit to channel port | at most 9 cycles | 8 | bench (sign-off) |
| static IR drop per rail, fed at 30 um bumps | at most 3% | 1.89% VDD, 2.12% VSS at 154.2 mW (estimate, typical-only macro models) | sign-off |
| starting utilization, outline 1.2:1 | 63% | 62.9%, core 221.40 x 184.68 um | floorplan stage |
| die area, outline frozen at RTL freeze | at most 41,770 um2 | 41,769.9 um2 (223.560 x 186.840 um) | sign-off goals |
| synthesized cells at 64 slots | about 80,000 planned | 117,783 (planned size corrected in `doc/spec.rst`) | synthesis, sign-off |
| router DRC, overflow | none | 0 markers, no overflow | `make final`, sign-off routing |
| equivalence, scan chains, reset to known | proved, flushed, no X | both proofs pass, 16 chains pass, no control output unknown | `make signoff` own checks |
| coverage (sign-off) | 90% of lines and branches | 98.6% of lines, 98.0% of branches | sign-off |
| mutants caught (sign-off) | 26 of 30, 14 of 20 in control | the main bench alone, which is what a release counts: 23 of 30 and 18 of 20 (release run of 1.1, fails); with the extra bench 27 of 30 and 18 of 20 (commit 2e0e943); on a second draw the main bench 26 of 30 | sign-off |
| clock-domain crossings (sign-off) | every crossing listed with its scheme | passes, each of the 2,127 crossings counted taken by an entry | sign-off |

## Use

The test command is `make check`, which `.ci/run` calls after installing what it needs. It runs both grades side by side. For vet_engine it runs the bench, coverage and mutants through the sign-off command, the four-state reset check, synthesis and the whole layout flow to GDS, the equivalence proofs, the scan shift simulation, the early and layout sign-off checks on the placed and routed design, and the project's own checks. For vet_engine_1300 it runs the lock, design and bench checks at 769 ps, the flow to GDS, the equivalence proofs, the early and layout sign-off checks, the floorplan check and the own checks of the clock tree, gating and threshold mix. It fails on any miss that `signoff/pending` does not list. The whole sign-off run (`signoff run signoff/vet_engine.toml -j 6`) took 91 minutes, so it stays outside CI.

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
| `make bench-fault-cases` | the bench against faulty copies of the RTL of release 1.1, each of which a named test must fail (outside CI) |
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
