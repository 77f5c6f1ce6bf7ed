=======================
vet_engine: integration
=======================

One ``vet_engine`` serves one HBM channel, so a GPU with eight stacks of
sixteen channels carries 128 of them. Each engine sits between its channel's
request queue (west edge) and the four channel schedulers of its stack (east
edge), and hangs on the register ring (south edge). The block is one hard
macro in ASAP7 with M1 to M7 for signals and M8 and M9 for power. This note
lists what the chip team must provide and what it receives. The port-level
protocol is in the interface document (vet_engine: ports, protocol,
registers).


Clocks
======

=========  ==========================  =========================================
Clock      Enters                      Requirement
=========  ==========================  =========================================
clk_core   southwest corner pin        851 ps from the controller's clock spine.
                                       Its insertion delay inside the block is
                                       at most 380 ps at flops and macros, with
                                       60 ps skew. Port budgets count from the
                                       block's mean internal arrival.
clk_ring   south edge                  10 ns, asynchronous to clk_core, the
                                       same clock for every engine on one ring
clk_scan   south edge                  10 ns, used only with scan_mode = 1.
                                       It passes a port buffer before the
                                       clock mux, so the tree is about 22 ps
                                       later in shift mode.
=========  ==========================  =========================================

On the current layout the latest clk_core sink is at 372.8 ps at SS and
248.9 ps at FF, with 52.9 ps and 36.5 ps of skew (``make check_clock`` on the
layout of release 1.0, commit 30ea188). The parent balances its spine against these
figures, and the trunk plan (vet_engine: clock trunk plan) gives each
region's gate and mean sink arrival. In shift mode clk_scan reaches the
latest sink at 394.2 ps at SS and 259.9 ps at FF, with 52.9 ps and 51.5 ps of
skew. The tester's clk_scan is not balanced against the spine, so that
insertion is reported and only the skew is held to 60 ps.

clk_core and clk_ring must both run during either reset, because the block's
flops have synchronous reset only.

The block's timing assumes, at every port, a BUFx4 (LVT) driver and a 6 fF
load. Request and response ports have 340 ps of external delay on clk_core,
channel ports 425 ps, and ring ports 4 ns on clk_ring. The chip must meet the
rest of each cycle outside the block.


Resets
======

=============  ================================  ===============================
Reset          Minimum low time                  Shared with
=============  ================================  ===============================
core_rst_n     51 clk_core cycles (42.553 ns)    the controller's core reset
                                                 domain, including the four
                                                 channel schedulers
ring_rst_n     3 clk_ring cycles (30 ns)         every engine on the ring
=============  ================================  ===============================

Both are asserted asynchronously and synchronized inside. The derivation is in
the interface document, section Resets.

* The channel schedulers must be reset with core_rst_n. After a core reset the
  engine starts with full command (16) and write-beat (32) credits and assumes
  4 read-beat credits granted, so the schedulers must hold no command, write
  beat or read beat from before the reset.
* A ring reset must fall between packets, and the host must send no byte
  during it. Bytes inside the forwarders are lost, and every engine forgets
  its ring address.
* A ring reset alone leaves registers, migrations and traffic running. A core
  reset alone keeps the ring forwarding.


Channel schedulers
==================

Each port N connects to the scheduler of channel group N of the stack. The
scheduler must:

* keep commands to one address in the order received, so that a read after a
  write to the same address returns the written data, even when the write's
  beats arrive after the read command,
* return a command credit (chN_cmd_credit) when a command leaves its command
  queue, and a write-beat credit (chN_wr_credit) when a write beat leaves its
  write buffer, never more than were spent. The engine starts with 16 and 32,
  the depths the scheduler must provide,
* send a read beat only while it holds a read-beat credit. It holds 4 at the
  end of every core reset and gets one more for every cycle with
  chN_rd_credit high,
* return beat 0 and then beat 1 of a read with the command's id, and finish
  one line before starting another on the same port,
* accept the write beats of a write at any time after its command.

Commands to different addresses may complete in any order. The engine never
has two reads with one id outstanding.


Register ring
=============

The ring is a chain: ring_out_valid and ring_out_data of one engine drive
ring_in_valid and ring_in_data of the next, and the host closes the loop.
Each engine adds 16 clk_ring cycles, so a ring of 128 engines takes 2,048
cycles (20.5 us) plus the host's own delay for a packet to come back.

After every ring reset the host sends one ENUMERATE packet with byte 1 = 0.
Each engine takes the address it receives and passes on the next, so the
engines are numbered 0 to 127 in chain order, and the packet returns with byte
1 = 128. Addresses are 8 bits, so one ring holds at most 256 engines.

Before traffic, software writes TABLE_BASE and TABLE_GROUP of each engine and
fills its remap table in memory. An entry is mapped when bit 63 is set and
bits 56:34 hold DPN[32:10]. Requests to pages without a mapped entry read 0,
their writes are dropped, and STATUS[31:16] counts them. TABLE_BASE and
TABLE_GROUP must change only while the engine has no request outstanding and
an empty lock table. A migration's target check page must not be in use by
another page, since the engine does not check it.


Scan and test
=============

=========  ======================================================================
Port       Use
=========  ======================================================================
scan_mode  Static. 1 selects clk_scan on both clock trees. 0 in functional mode.
scan_en    1 shifts all 16 chains and opens every clock gate
scan_in    16 chain inputs: 0 to 14 on clk_core flops, 15 on the ring domain
scan_out   16 chain outputs. Each SDFHx flop has only QN, so the data invert
           at every stage and the pattern tool must follow each chain's parity.
=========  ======================================================================

The chains are balanced and ordered by placement within each region. In the
layout of release 1.0 they hold:

=================================  ==========  ============================
Chains                             Clock       Flops each
=================================  ==========  ============================
0, 1, 3, 4, 6, 7, 9, 10, 12, 13    clk_core    1,813
2, 5, 8, 11, 14                    clk_core    1,814
15                                 clk_ring    402
=================================  ==========  ============================

A shift of the longest chain takes 1,814 clk_scan cycles (18.1 us at 10 ns).
No chain crosses a clock domain or ends on the first stage of a
synchronizer. ``make scan-shift`` flushes every chain of the final netlist.

Two modes are timed: func (scan_mode = 0, scan_en = 0) and shift (scan_mode =
1, scan_en = 1). Capture (scan_mode = 1, scan_en = 0, clk_scan) is not a timed
mode. Its paths are the functional ones at a 10 ns period, and the paths
between the clk_core and clk_ring domains, asynchronous in function, are not
timed for capture.


Physical
========

The block is an east-west rectangle, fixed at RTL freeze (commit 0001ddf):
the die is 223.560 x 186.840 um (41,769.9 um2) and the core 221.400 x
184.680 um. Pins sit on the edges below, in the order of the interface
document:

========  ======================================================================
Edge      Pins
========  ======================================================================
west      req_*, rsp_*
east      ch0_* (north) to ch3_* (south), about 42 um each, on M4 and M6
south     ring_*, scan_*, clk_ring, clk_scan, core_rst_n, ring_rst_n
corner    clk_core at the southwest corner
========  ======================================================================

The supply pins are the M8 and M9 straps. The block keeps its static IR drop
within 3% per rail at its own power (about 90 mW at full rate in the plan;
sign-off counts 153.6 mW, an estimate resting on typical-only macro models).
The chip's grid adds its own drop, so the chip must keep that share of the
budget to itself.

Power feed required of the parent
---------------------------------

The drop figures assume that the parent feeds the block's M9 straps from bump
arrays directly above it:

=============  ==============================================================
Item           Requirement
=============  ==============================================================
Layer          M9 straps of the block, reached from the bumps above them
Pitch          30 um square arrays, VDD and VSS bumps alternating
Offsets        VDD bumps a quarter pitch (7.5 um) in from the die's lower
               left corner in x and y, VSS bumps three quarters of a pitch
               (22.5 um) in, so the two arrays interleave
Bump size      16 um pads. Every M9 strap of the bump's own rail under the
               pad is fed.
=============  ==============================================================

With these arrays the whole sign-off run of release 1.0 (commit 30ea188)
measured 1.89% on VDD and 2.12% on VSS (``runs/signoff_record.rst``), with
every macro supply bar joined to M5 straps over its length
(``runs/power_grid_trial.rst``). At the earlier 40 um pitch (VDD at half a
pitch, VSS offset by half a pitch) the same grid measured 1.97% and 2.86% in
its trial on the layout of commit 300b311, and the earlier grid 3.10% and
3.42%. A parent that cannot place bumps at 30 um must therefore rerun the
drop with its own feed, and the drops of the levels add within the 3% limit. Both figures are estimates, because the
macros' power comes from typical-only models. The feed points are listed in
``signoff/power_sources.toml`` (``make power-sources``).


Hand-off views
==============

``make views`` writes every view into ``build/vet_engine/views/`` from the
final stage's database, so all of them come from one checkout and one layout.
Each mode and each corner is written in a session of its own.

=========================  =====================================================
File                       Content
=========================  =====================================================
vet_engine.gds             Layout merged with the standard cells. The 16 SRAM
                           macros are empty references.
vet_engine.lef             Abstract: outline, signal pins on their edges, VDD
                           and VSS on the M8 and M9 straps, M1 to M7 blocked
                           over the whole block
vet_engine.v               Routed netlist with the macro instances, fill and
                           tap cells, without supply connections
vet_engine_slow.lib        Timing model at SS (0.63 V, 100 C), func mode
vet_engine_typical.lib     Timing model at TT, func mode
vet_engine_fast.lib        Timing model at FF (0.77 V, 0 C), func mode
vet_engine_slow.spef,      Parasitics of the routed block. The kit has one set
vet_engine_typical.spef,   of extraction rules, so the three files are equal,
vet_engine_fast.spef       and the views target stops if they ever differ.
vet_engine_func.sdc,       Constraints of each mode as resolved on the routed
vet_engine_shift.sdc       block, sourcing no other file
views.sha256               Checksums of the files above, written last
=========================  =====================================================

Notes for the top level:

- Each Liberty file is written with only its own corner loaded. With both
  corners in one session the FF model took the SS minimum period of clk_core.
- The models are timed from a copy of the functional constraints without any
  port driving cell. The model writer would otherwise count the clock port's
  driver into every arc (about 25 ps). The data ports lose theirs too,
  because the models' arcs take the input slew as an index and the top times
  its own drivers. The views target stops if a driving cell still reaches
  the model, for example from a file that the SDC sources.
- The hand-off copy of the functional SDC gives core_rst_n and ring_rst_n a
  zero input delay on the clock of their synchronizer, without a reference
  pin. Their requirement is still the 851 ps bound from the pin to the first
  stage, with no hold check, as in the constraints that sign-off reads. The
  input delay only gives the first stage a clocked arrival, without which
  the timer (OpenSTA 3.1.0) counts it as unconstrained. Sign-off's timing of
  the reset paths was the same with and without it (697.6 ps and 556.4 ps of
  slack at SS), but the flow's constraints were left as signed off.
- The shift SDC differs from the one that sign-off reads in a single point.
  scan_en is 1 in shift mode, but the hand-off copy holds it at the 27,602
  scan flop enables that its buffer tree reaches and leaves it free at the
  four regional clock gates' test enables. OpenSTA passes no rising edge
  through a kit clock gate whose SE is held at 1, so with scan_en held at
  the port every register behind the gates goes untimed. A free SE passes
  every edge, as SE = 1 does, and adds only the gates' enable checks
  against clk_scan. The copy says so in a comment above its case analysis.
- The models' delay arcs carry no derate, while their setup and hold arcs
  include the block's. The top must put the 5% cell-delay derate on the block
  instance too, and no check derate.
- The models leave out the bounds and hold false paths between clk_core and
  clk_ring, so they may be tighter than the block.
- The LEF blocks M1 to M7 over the block. M8 and M9 carry only the supply
  straps, where the top reaches VDD and VSS.

``make views-read`` reads each view once in a fresh session, as integration
would: the LEF with the three Liberty files in the router, each Liberty file
in the timer, each mode's SDC on the netlist with the SPEF in the timer, and
the GDS in KLayout. A read fails on a tool error, a missing key line or a
check_setup warning that it cannot parse, and an SDC read fails on any
unconstrained endpoint. ``make views-read-cases`` shows each read failing on
a bad input, among them the functional SDC without the core reset's input
delay and the shift SDC with scan_en held at the port.

All reads pass on the views of release 1.0, written on 2026-12-25 by
``make views`` in the build of its ``make signoff`` run. The LEF read gives 223.560 x 186.840 um, 2,542 signal pins
(west 201, east 2,284, south 57), supply on M8 and M9 and obstructions on M1
to M7, and every Liberty file matches its pins. The GDS reads as top cell
vet_engine of the same size, with the 16 macros as empty black boxes. The
SDC reads give:

==========  ==================  ==================  ====================
Mode        Worst setup (ps)    Worst hold (ps)     Unconstrained
            SS / TT / FF        SS / TT / FF        endpoints
==========  ==================  ==================  ====================
func        40.0 / 167.4 /      23.5 / 13.0 / 6.1   0 (2 without the
            220.6                                   reset input delays)
shift       4,625.6 / 5,006.8   19.8 / 12.2 / 4.9   0 (52,546 with
            / 5,222.9                               scan_en held at the
                                                    port, on the layout
                                                    of 300b311)
==========  ==================  ==================  ====================

These are the timer's figures on the final stage's parasitics, not
sign-off's. The worst shift setup is the path from scan_en to a clock gate's
test enable, which the sign-off constraints do not time. In func mode only
clk_scan has no input delay, and in shift mode only clk_core and clk_ring,
because no clock is defined on them there.

Not checked on the views: DRC and LVS of the GDS, whether the models' arcs
match flat timing, pin spacing and pitch, and the Liberty area, which is the
cell area (27,115.5 um2), not the outline's 41,769.9 um2.

The SRAMs are the kit's fakeram_256x64 (remap cache, eight) and
fakeregfile_64x64 (check-line buffer, eight). They have LEF, Liberty and
Verilog models but no GDS, so the block's GDS holds only references to them.
DRC and LVS of the block treat them as black boxes, and the chip team must
replace them with real macros of the same footprint and pins before tape-out.
Their timing and power come from typical-only models, so every figure that
rests on them (the remap read path, macro power and the IR drop) is an
estimate.


Speed grade vet_engine_1300
===========================

vet_engine_1300 is the same block for parts that run the controller's clock
spine at 1.3 GHz: the same RTL, pins, outline, macros, scan chains, resets,
modes and feed points, with clk_core at 769 ps. It is built with
``make GRADE=1300`` into ``build/vet_engine_1300/`` and signed off under
``signoff/vet_engine_1300.toml``. The views carry the same file names as
those of vet_engine, in ``build/vet_engine_1300/views/``, and the Liberty
cell is still ``vet_engine``, so the parent picks the grade by the folder it
reads.

The outside port budgets are those of vet_engine in nanoseconds, so the time
left inside the block shrinks by the whole 82 ps:

====================================  ==============  ==================
Item                                  vet_engine      vet_engine_1300
====================================  ==============  ==================
clk_core period                       851 ps          769 ps
Uncertainty, setup and hold           25 and 8 ps     25 and 8 ps
Request and response outside          340 ps          340 ps
Channel ports outside                 425 ps          425 ps
Ring, and every port in shift mode    4 ns on 10 ns   4 ns on 10 ns
rsp_ready to the response register    486 ps          404 ps
Channel output, clock to pin          401 ps          319 ps
Crossing and reset bounds             851 ps          769 ps
====================================  ==============  ==================

The tree of the grade is built by the same script. On its layout (run D of
``runs/grade_1300_closure.rst``) the latest clk_core sink is at 376.1 ps at SS
and 248.7 ps at FF, with 57.6 ps and 38.0 ps of skew, and the trunk plan gives
the grade's own planned arrivals. The parent balances its spine against these
figures as for vet_engine.

Timing repair swaps some cells to SLVT on paths that would otherwise fail, at
most 28% of cells by the specification (8.98% on run D). The hand-off GDS
therefore holds the kit's SLVT cells beside the LVT ones, and the netlist and
Liberty views name them. The SLVT cells leak more, which the grade's power
figure includes.

Sign-off counts 167.2 mW on the workload at TT for the grade (run D, with
3.32 mW for each 256x64 macro and 2.22 mW for each 64x64 macro at full
rate), against 154.2 mW for vet_engine. With the same 30 um bump arrays the
static drop was 1.70% on VDD and 2.30% on VSS, within 3%. Both are
estimates, because the macros' power rests on typical-only models, and the
parent must keep its own share of the drop as for vet_engine.

The grade's Liberty models are timed from the same model copy of the
functional SDC, at 769 ps. At SS they give req_valid a setup of -63.2 ps and
ch0_rd_valid -139.3 ps against the clock pin, and 575.9 ps from the clock
to rsp_valid and 518.5 ps to ch0_cmd_valid (``make GRADE=1300 views
views-read`` on the layout of commit 57ece93). Every view of the grade was
read back as for vet_engine, and the LEF is byte for byte the LEF of
vet_engine.

The bench runs both grades with the channel round trips of vet_engine in
cycles. At 769 ps the 100-cycle round trip of the workload is 76.9 ns, and
the 85.1 ns round trip of the 851 ps grade's channel would be about 111
cycles, which none of the design file's runs uses. ``make GRADE=1300
sim-workload-rt`` runs the bench's workload with every round trip at 111
cycles, and gave 996 per kcycle on 2026-12-26, as at 100 cycles. The repeat
workload keeps its 100 cycles, and the 400-cycle run bounds it from above
(design review, row G4).
