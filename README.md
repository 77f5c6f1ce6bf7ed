# vet_engine

vet_engine is the virtualized-ECC translation engine of one HBM channel in a GPU memory controller. For every read or write of a 64-byte data line it finds the check line that holds the line's 64-bit check word, orders the access against others to the same check line, and moves whole check lines over four credit-based channel ports, one per channel group of the stack. A remap cache in eight SRAM macros maps data pages to check pages, a 64-slot tracker with a 64-line check-line buffer merges check words, and a migration sequencer moves check pages between channel groups under a page lock. Configuration and migration commands arrive on a daisy-chained register ring on their own clock.

The block is one flat level in ASAP7 with clk_core at 851 ps: 114,747 synthesized cells at 64 tracker slots and 16 SRAM macros, on a 223.6 x 186.8 um die. The routed layout holds 131,419 cells at 67% utilization.

![Routed layout: remap macros west, buffer macros east, clock nets](runs/layout.png)

**vet_engine is not signed off.** It is placed, routed and streamed to GDS, and the checks that CI runs pass or are listed, but the whole sign-off run has not been made. Open items stand in `signoff/pending`: the mutant score (23 of 30 over all modules) and the unbuffered clk_scan port. The runs and their records are in `runs/`.

## Targets and results

Figures below come from the CI run of commit 8ec84ad (`make check` on a clean checkout, 2026-12-24; `runs/ci_first_pass.rst`) unless a row names another run. The sign-off subset that CI runs covers placement, macros, grid, routing, slack and electrical rules on the routed layout, and the constraint checks on the placed one. Coverage, gate-level simulation, crossings, power, static drop, DRC and LVS wait for the whole sign-off run. Timing of paths through the SRAM macros rests on their typical-only models, so those slacks are estimates.

| target | limit | result | source |
|---|---|---|---|
| setup at SS, func (sign-off, extracted) | slack at least 0, clk_core at 851 ps | +18.4 ps (worst path on the ring crossing bound) | CI run |
| hold at FF, func and shift (sign-off) | at least 0 | +3.7 ps, +3.4 ps | CI run |
| placed setup at SS, ideal clocks | within 5% of the period (-43 ps) | -35.8 ps, on the ring-to-core crossing | CI run |
| clk_core insertion delay, flops and macros | at most 380 ps | 371.9 ps SS, 247.7 ps FF | CI run, `make check_clock` |
| clk_core skew | at most 60 ps | 34.2 ps SS, 28.9 ps FF | CI run |
| region gate and mean arrival against the trunk plan | within 25 ps | all within, worst 23.6 ps (control mean, SS) | CI run, `doc/trunk_plan.rst` |
| flops behind clock gates | at least 90% | 98.39% | CI run, `make check-gating` |
| SLVT share of cells | at most 28% | 0% | CI run, `make check-vt` |
| sustained rate, workload at 100-cycle round trip | at least 990 per kcycle | 996 | CI run, bench |
| remap hit to channel port | at most 9 cycles | 8 | CI run, bench |
| static IR drop per rail | at most 3% | 2.52% VDD, 2.08% VSS (estimate at placement) | `doc/power_plan.rst` |
| starting utilization, outline 1.2:1 | 63% | 62.9%, core 221.4 x 184.7 um | CI run |
| synthesized cells at 64 slots | about 80,000 planned | 114,747 (planned size corrected in `doc/spec.rst`) | CI run |
| router DRC, overflow | none | 0 markers, no overflow | CI run |
| equivalence, scan chains | proved, flushed | both proofs pass, 16 chains pass | CI run |
| mutants caught (sign-off) | 26 of 30, 14 of 20 in control | 23 of 30 (open), 15 of 20 | CI bench step on a9f7a92 |

## Use

The test command is `make check`, which `.ci/run` calls after installing what it needs. It runs the bench and the mutants through the sign-off command, synthesis and the whole layout flow to GDS, the equivalence proofs, the scan shift simulation, the early and layout sign-off checks on the placed and routed design, and the project's own checks, and it fails on any miss that `signoff/pending` does not list.

| target | what it does |
|---|---|
| `make sim` | the twelve testbench runs listed in `design.json` |
| `make synth` | synthesis into `build/vet_engine/synth/` |
| `make floorplan pdn place cts route eco final` | the layout stages, each with a database and DEF checkpoint |
| `make equiv` | the synthesized netlist against the RTL, and the final netlist against the synthesized one |
| `make scan-shift` | a flush of all 16 scan chains of the final netlist |
| `make check_floorplan check_clock check-gating check-vt` | the project's own checks of the floorplan, clock tree, clock gating and threshold mix |
| `make model` | the two Murphi models (outside CI; needs the rumur package) |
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

The design is one flat level, so there is no flat-timing script across a hierarchy.
