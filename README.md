# vet_engine

vet_engine is the virtualized-ECC translation engine of one HBM channel in a GPU memory controller. For every read or write of a 64-byte data line it finds the check line that holds the line's 64-bit check word, orders the access against others to the same check line, and moves whole check lines over four credit-based channel ports, one per channel group of the stack. A remap cache in eight SRAM macros maps data pages to check pages, a 64-slot tracker with a 64-line check-line buffer merges check words, and a migration sequencer moves check pages between channel groups under a page lock. Configuration and migration commands arrive on a daisy-chained register ring on their own clock.

The block is one flat level in ASAP7 with clk_core at 851 ps: 117,783 synthesized cells at 64 tracker slots and 16 SRAM macros, on a 223.56 x 186.84 um die fixed at RTL freeze (`runs/rtl_freeze.rst`). The routed layout holds 134,672 cells at 68.4% utilization, with decap and filler cells in the rest of the rows. The same RTL is a second sign-off level, vet_engine_1300, with clk_core at 769 ps for parts that run the controller's clock spine at 1.3 GHz (`make GRADE=1300`, picture in `runs/layout_1300.png`). It keeps the outline, pins, macros, scan chains, clock tree and every cycle count of the interface, and is closed by synthesis at the shorter period, SLVT cells swapped in by setup repair, a repair margin and a setup and hold ECO, with no change to the RTL (`runs/grade_1300_closure.rst`).

![Routed layout of vet_engine: placed cells by region (lookup green, tracker yellow, buffer cyan, control magenta), SRAM macros and clock nets in red](runs/layout.png)

**vet_engine is signed off in both modes at both corners.** `make signoff` on a clean clone of commit e77e5d6 (release 1.2, 2026-12-25, 18:53 to 20:11 UTC) ended SIGNOFF PASS with 28 checks passed and the six others not applicable, its figures equal to those of release 1.0 (commit 30ea188, `runs/signoff_record.rst`), and every own check passed (`runs/release_1.2.rst`). A second whole run on a clean clone of ff14efc (2026-12-26, 01:46 to 03:12 UTC), the commit of vet_engine_1300's last whole run, ended SIGNOFF PASS the same way. Its RTL, constraints and layout are those of release 1.0: the functional SDC takes its period from the grade, and the flow steps added for vet_engine_1300 do nothing at 851 ps, so `make views` on the current flow wrote the netlist, LEF, Liberty, SPEF and both SDC files of release 1.1 byte for byte, and its GDS apart from the header dates.

**vet_engine_1300 is not signed off.** `make signoff GRADE=1300` on a clean clone of commit 57ece93 (2026-12-25, 15:29 to 17:07 UTC) passed every check but one: setup at +7.5 ps and hold at +2.4 ps in both modes at all corners, clocks, DRC and LVS with the SLVT cells in, power and drop, crossings, equivalence, the bench at 769 ps, coverage and mutants, and every own check. Gate-level simulation failed 1 of its 24 runs: on the final netlist, from one random start, one read was answered 88 cycles after its request while a port waited for write-beat credits, against the bench's bound of 87. A trace of that run (`make answer-trace` gives the same timeline on the RTL) shows 6 cycles of channel jitter and one cycle of fill arbitration, because the jitter brought beat 0 of three ports into one cycle where the idle run had two. The interface allows a read of another group to be later than on an engine with every credit free by the variation of the channel's round trip, and the bench's bound counts that variation as one line's jitter only. The design therefore meets the interface and the locked check is tighter than it, so the run stands in `signoff/pending` with its figure and cause (`runs/release_1.2.rst`, `tb/NOTES.rst`). The grade's release run on commit e77e5d6 rebuilt the same layout from an empty build folder with the same figures, and a whole run on a clean clone of ff14efc (2026-12-26) ended SIGNOFF OPEN, with that gate-level run the only check open, the same figures and 11 of 11 own checks. The grade's first placement with the flow of release 1.0 reached -152 ps; the records of its closure, and of RTL changes that were tried and not taken, are in `runs/grade_1300_closure.rst`.

**The release runs of 1.0, 1.1 and 1.2 fail sign-off's mutant check, so no release passes the release bars.** At a release only the main bench counts, and it catches 23 of 30 over all modules at 851 ps and 22 of 30 at 769 ps (bar 26). The ordinary run also counts the extra bench, whose checkers bind to the clock gate cells and SRAM macros, and catches 27 of 30. Sign-off does not let the main bench reach inside the design, six of the seven survivors of the 851 ps draw change no output in any cycle, and 1 and 28 are proved equivalent by `make mutant-proofs` while sign-off's own proofs of them end at its time limit (`runs/mutants.rst`), so the miss stands in `signoff/pending` under its own key. The 769 ps draw adds survivor 11, a lock-table fault that the locked bench's migration run meets at 851 ps and never at 769 ps, because its ring commands land in other core cycles (`make lock-insert-probe`). A core reset during or shortly after a migration can leave a page's check words undefined, which the interface document states, a bench run tests and `doc/design_review.rst` lists as open (S7), and a port waiting for write credits can stop the fetches of every port once its own fetches fill its queue (S8, stated and tested, open). The runs and their records are in `runs/`; the tools and their versions are in `tools/README.rst`.

## Targets and results

Figures of vet_engine come from the whole `make signoff` run on a clean checkout of commit 30ea188, release 1.0 (`runs/signoff_record.rst`), unless a row names another source; the release run of 1.1 and the whole run of release 1.2 on e77e5d6 rebuilt the same layout with every figure the same. Figures of vet_engine_1300 come from its whole `make signoff` run on a clean clone of commit 57ece93 and the own checks of that run (`runs/release_1.2.rst`); router figures and the planned arrivals are those of the same layout. Timing of paths through the SRAM macros, macro power and the static drop rest on the macros' typical-only models, so those figures are estimates.

| target | limit | vet_engine (851 ps) | vet_engine_1300 (769 ps) | source |
|---|---|---|---|---|
| setup at SS, func and shift (sign-off, extracted) | slack at least 0 at the grade's period | +47.2 ps func (rsp_ready into the response FIFO's read pointer), +5.53 ns shift | +7.5 ps func, +5.61 ns shift | sign-off |
| hold at FF, func and shift (sign-off) | at least 0 | +5.2 ps func, +4.1 ps shift | +3.9 ps func, +2.4 ps shift | sign-off |
| setup and hold, router's own extraction | at least 0 | +39.3 ps SS, +3.2 ps FF func, +3.3 ps FF shift | -0.0 ps SS, +8.0 ps FF func, +8.0 ps FF shift | `make final` |
| clk_core insertion delay, flops and macros | at most 380 ps | 372.8 ps SS and 248.9 ps FF in func; clk_scan in shift 394.2 ps SS, 259.9 ps FF (reported, not bounded) | 376.1 ps SS and 248.7 ps FF in func; clk_scan in shift 397.6 ps SS, 259.7 ps FF | `make check_clock` |
| clk_core skew | at most 60 ps | 52.9 ps SS, 36.5 ps FF; clk_scan in shift 52.9 ps SS, 51.5 ps FF | 57.6 ps SS, 38.0 ps FF; clk_scan in shift 57.6 ps SS, 48.3 ps FF | `make check_clock` |
| region gate and mean arrival against the trunk plan | within 25 ps | missed: lookup mean 334.5 ps at SS, 28.2 ps under the plan's 362.7 ps; the flow of bb4e5a3 meets it on a layout not yet signed off, worst 22.6 ps (buffer mean, FF) | missed: lookup mean 329.9 ps at SS, 32.8 ps under; the flow of bb4e5a3 meets it on a layout not yet signed off, worst 23.3 ps (buffer mean, FF) | `make check_clock`, `doc/trunk_plan.rst` |
| flops behind clock gates | at least 90% | 98.43% (27,168 of 27,602) | 98.43% | `make check-gating` |
| SLVT share of cells | at most 28% | 0% | 8.98% (by setup repair; 2.3 mW of leakage) | `make check-vt` |
| sustained rate, workload at 100-cycle round trip | at least 990 per kcycle | 996 | 996 | bench (sign-off) |
| sustained rate, repeat workload (every line accessed twice) | at least 990 per kcycle | 998 | 998 | bench (sign-off) |
| remap hit to channel port | at most 9 cycles | 8 | 8 | bench (sign-off) |
| power at TT on the workload | reported | 154.2 mW (estimate) | 167.2 mW (estimate) | sign-off |
| static IR drop per rail, fed at 30 um bumps | at most 3% | 1.89% VDD, 2.12% VSS (estimate, typical-only macro models) | 1.70% VDD, 2.30% VSS (estimate) | sign-off |
| starting utilization, outline 1.2:1 | 63% | 62.9%, core 221.40 x 184.68 um | 64.2%, same core | floorplan stage |
| die area, outline frozen at RTL freeze | at most 41,770 um2 | 41,769.9 um2 (223.560 x 186.840 um) | 41,769.9 um2 | sign-off goals |
| synthesized cells at 64 slots | about 80,000 planned | 117,783 (planned size corrected in `doc/spec.rst`) | 118,312 | synthesis, sign-off |
| router DRC, overflow | none | 0 markers, no overflow | 0 markers, no overflow | `make final`, sign-off routing |
| equivalence, scan chains, reset to known | proved, flushed, no X | both proofs pass, 16 chains pass, no control output unknown | both proofs pass, 16 chains pass, no control output unknown | `make signoff` own checks |
| coverage (sign-off) | 90% of lines and branches | 98.6% of lines, 98.0% of branches | 98.6% of lines, 97.8% of branches | sign-off |
| mutants caught (sign-off) | 26 of 30, 14 of 20 in control | the main bench alone, which is what a release counts: 23 of 30 and 18 of 20 (release run of 1.1, fails); with the extra bench 27 of 30 and 18 of 20 | 26 of 30 and 18 of 20 with the extra bench; the main bench alone, which is what a release counts, 22 of 30 (vet_engine's draw gives 23) | sign-off |
| clock-domain crossings (sign-off) | every crossing listed with its scheme | passes, each of the 2,127 crossings counted taken by an entry | passes, 2,127 crossings | sign-off |
## Open items

- Function: the release bar of the mutant check (the main bench alone catches 23 of 30 at 851 ps and 22 of 30 at 769 ps, bar 26; `release-mutants` in `signoff/pending`). S7 (a core reset during or after a migration leaves the page undefined) and S8 (a held port can stop every port's fetches) are stated and tested, and stay open. The 85.1 ns channel is 111 cycles at 769 ps, which no run of the design file uses: the workload at that round trip, run by `make GRADE=1300 sim-workload-rt` through the bench's round-trip plusarg, accepts 996 per kcycle, while the repeat workload has a fixed 100 cycles and is not run there (design review, row G4).
- Gate-level simulation of vet_engine_1300: one run of 24 answers a read one cycle over the bench's bound, under traffic that only the final netlist's random start makes. The extra cycle is fill arbitration among three ports that the channel's jitter brought together, which the interface allows and the locked bench's bound leaves out (`signoff/pending`, `tb/NOTES.rst`).
- Function, found by reading: the specification says that slots ready for a hand-over take turns in round-robin order, while the tracker takes the lowest-numbered ready slot. No run has shown a slot kept waiting, and the bench does not check the order. A change of the RTL would lay out and sign off both grades again, so it is left for a later release. The pick also ends the second-worst register path of vet_engine_1300 (slot_waiting to handover_to, +1.9 ps at the router's extraction, `runs/release_1.2.rst`), and a round-robin turn adds a mask and a second priority stage ahead of that register, so the path would have to be reshaped first (reasoned from the path, not tried).
- Release runs of 1.2 (`SIGNOFF_ARGS=--release`, `runs/release_1.2.rst`): vet_engine_1300's failed on the mutant bar (the main bench alone catches 22 of 30) and on the gate-level run above, with every other check passed. vet_engine's failed on the mutant bar alone (23 of 30), as release 1.1's did.
- Clock trunk plan: the 25 ps target against the trunk plan is missed on the signed-off layouts of both grades. The plan's arrivals come from its stage model (`doc/trunk_plan.rst`), and the lookup region's mean lies 28.2 ps (vet_engine) and 32.8 ps (vet_engine_1300) under it at SS, so the work is not complete on these layouts. The flow of commit bb4e5a3 puts a pad in front of the lookup and control gates, and `make check_clock` passes on the layouts it builds at both grades, with the buffer region's mean at FF 22.6 and 23.3 ps over the plan. Those layouts have not been through a whole sign-off run. Sign-off's layout checks (`make check-layout`) pass on vet_engine_1300's, while vet_engine's fails hold at FF by 1.4 ps (func) and 2.5 ps (shift) on channel read data into port 0 and the slew limit on one repair buffer's net (364.9 of 320 ps), and vet_engine_1300's setup at the router's extraction reads -1.1 ps on a channel input (`runs/clock_rebalance.rst`). The change goes into the next layout, with the RTL repairs, which must close these.
- Thin margins of vet_engine_1300, met: setup +7.5 ps and hold +2.4 ps at sign-off, skew 57.6 of 60 ps, insertion 376.1 of 380 ps. vet_engine keeps +47.2 ps, 52.9 ps and 372.8 ps.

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
