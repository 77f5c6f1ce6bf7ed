============================
vet_engine: clock trunk plan
============================

clk_core enters the engine at the southwest corner, 4 um east of the core's
lower left corner on M7, and passes the scan clock mux (u_clocking.u_core_mux,
an AO22x2) before it reaches any register. The other ports of that mux
(clk_scan and scan_mode) stand 1 um and 2 um further east. clk_scan passes a
port buffer on its way to the two clock muxes, so shift mode sees the same
tree about 22 ps later than the functional mode. The buffer is placed as a
BUFx12f, and timing repair later resizes it (a BUFx2, input1065, in the
layout of commit 300b311). About 27,000 flops and the 16 SRAM
macros sit behind four regional clock gates (one each for the lookup,
tracker, buffer and control regions, ICGx4 in the RTL and resized to ICGx8DC
by the tree stage), and 32 flops stay ungated. This note
derives the arrival at the hub, at each gate and at the sinks, which
``scripts/check_clock.py`` holds the routed design to. The limits come from the
plan, section "Trunk and regional gates".

Topology
--------

The tree is built by ``flow/cts.tcl``, which finds the mux, the gates and the
gates' enable flops by tracing the netlist, so it does not depend on instance
names beyond the gates' region suffix.

- The mux is placed at the clock pin, on the lowest row.
- Three INVx13 inverters carry the clock north along the west edge and then
  east to the hub. They stand at 0, 1/3 and 2/3 of the 199 um path, so each
  drives about 66 um of wire.
- The hub is the middle of the core (111.9, 93.6 um at the current outline).
  Each region has its own INVx13 there, which drives the wire (the arm) to that
  region's gate. Three trunk inverters and one branch inverter keep the
  polarity.
- A region's tap is the centre of the clock pins behind its gate. The gate is
  placed at the tap, with its enable flop and that flop's inverter beside it.
- The gates are resized from the RTL's ICGx4 to ICGx8DC, which drives the
  first leaf level about 11 ps faster at SS. Where the tree builder gives a
  gate a single first buffer, that buffer is moved to the row above the gate.
  The builder places it where its own topology wants it, up to 25 um away,
  and the gate then drove that wire (``runs/clock_rebalance.rst``).
- Each tap also has a BUFx4f on the same arm, which drives the ungated flops
  nearest to that tap, the region's enable flop among them. These are the
  free leaves.
- Below each gate and each free leaf the tree builder makes a leaf tree, with
  its wire estimated on M5 and a skew bound of 15 ps, from BUFx12f, BUFx16f
  and BUFx24 cells only. Left to choose, the builder also took BUFx4 to BUFx10
  cells, which put the latest sinks 8 to 15 ps later.
- The SRAM clock pins are taken off the gated nets before the tree is built,
  because the tree builder would give them a tree of their own. Afterwards each
  macro is driven by a copy of the leaf buffer nearest to its pins, placed at
  the pins and fed from the level above that buffer's own input, since the
  copy's wire back to that level costs about a leaf stage.
- Regions whose leaf tree comes out shallower (control has three levels and
  492 sinks), and the free leaves, get BUFx4f cells right behind their gate or
  leaf buffer. A macro that is early gets further copies of its own buffer in
  front of it, which step by about 16 ps where a BUFx4f would step by 40 ps.
  A group takes a pad only while the whole pad fits under a target 10 ps below
  the latest region's estimated mean (``balance_offset``). The routed leaf
  trees come out 10 to 25 ps earlier than their estimate, while the macros'
  short wires route as estimated, so padding up to the estimated mean put the
  latest macros over the insertion limit.
- The ring tree (clk_ring, 400 flops) has its mux placed 2 um east of the core
  mux and is padded behind it with BUFx4f cells. In shift mode clk_scan drives
  both trees as one clock, so the ring's mean sink arrival is brought to the
  core target in that mode: its functional target is the core target plus the
  delay from the clk_ring pin to the ring mux, which only the functional mode
  has. The two clocks are asynchronous in functional mode, where this costs
  nothing but insertion delay on clk_ring.

The trunk uses inverters because an ASAP7 buffer at SS costs about 30 ps even
unloaded, against 15 to 25 ps for an INVx13 stage.

Arms are not padded. They differ only in upper-metal wire (31 to 95 um), about
13 ps from the shortest to the longest, which the leaf balance takes up.

Layers and wire
---------------

The trunk and arm nets carry a non-default rule (clock_trunk) at twice the
width and twice the spacing, and are held to M6 and M7 by the clock layer
range. The router keeps these wires at the layer's least width, because the
vias under them would have to be as wide as the metal, so the rule buys no
lower resistance. The plan therefore takes the resistance and capacitance that
the extraction rules give for the routed trunk wire, vias included. Leaf nets
are estimated on M5 and take the platform's M5 values.

========  ===================  ===============
Net       Resistance (ohm/um)  Capacitance
                               (fF/um)
========  ===================  ===============
trunk     15                   0.126
leaf      19.3                 0.172
========  ===================  ===============

A wire of resistance R and capacitance C that drives a load C_L adds
0.69 R C_L + 0.38 R C, and its slew grows by ln 9 times its Elmore delay,
added in quadrature to the driver's.

Stage delays
------------

Cell delays are read from the LVT Liberty tables as the mean of rise and fall,
at the load given and at the slew that the stage before delivers. The SDC's
BUFx4 driving cell counts only its delay above the unloaded one, as the timer
takes it.

===================================  ==========  =========  =========  =========
Stage                                Load (fF)   SS cell    FF cell    Wire
===================================  ==========  =========  =========  =========
port driver, above unloaded          6.9         10.5       5.1        0.2
clock mux AO22x2                     7.6         45.9       23.3       0.2
trunk inverter 1, 66 um              15.6        18.2       9.0        8.1
trunk inverter 2, 66 um              15.6        16.8       9.6        8.1
trunk inverter 3, 66 um to the hub   37.1        26.2       15.2       22.9
branch inverter, 31 um arm           6.6         16.0       9.5        1.5
branch inverter, 90 um arm           14.0        21.3       12.4       8.3
branch inverter, 91 um arm           14.1        21.4       12.5       8.5
branch inverter, 95 um arm           14.6        21.8       12.7       9.1
===================================  ==========  =========  =========  =========

Times are in ps. This gives 157.2 ps at the hub at SS and 101.8 ps at FF.

Each leaf tree is taken as the tree builder makes it: an ICGx8DC gate
driving a buffer beside it (25.4 ps at SS and 13.0 ps at FF for 7 fF at the
input slew of the arm, against 36.2 ps and 18.5 ps for an ICGx4),
then levels of 3 to 12 buffers, and leaves of about 45 flops within a cluster
of 60 um of wire. A level's path is taken as 1/2.5 of the one above, starting
from 1/2.5 of the region's span, and its net as 0.8 of a path per load.

========  ==========  =====  =============  ==========  ==========
Region    Sinks       Span   Buffers per    Gate to     Gate to
                      (um)   level          sinks, SS   sinks, FF
========  ==========  =====  =============  ==========  ==========
lookup    5,827       160    3, 4, 11       175.9       102.5
tracker   11,532      140    4, 6, 11       180.4       103.7
buffer    8,711       100    4, 4, 12       164.1       93.5
control   492         45     2, 6           109.8       62.4
========  ==========  =====  =============  ==========  ==========

A region's gate arrival is the hub's plus its branch stage, and its mean sink
arrival adds the gate-to-sink figure above. The lookup region comes out
latest, at 186.8 + 175.9 = 362.7 ps at SS and 122.5 + 102.5 = 225.0 ps at FF.
The balance aims every other group at 10 ps under it at SS (352.7 ps), and a
group takes a pad only while a whole pad fits under that target. The control
region (187.1 + 109.8 = 296.9 ps), the free leaves and the macros are
therefore padded to 352.7 ps at SS, and to 218.8 ps at FF in the same
proportion. The tracker region (174.7 + 180.4 = 355.1 ps) already lies above
the target and the buffer region (188.1 + 164.1 = 352.2 ps) lies within a pad
under it, so neither takes a pad, and each keeps its own estimate at both
corners (216.5 ps and 217.1 ps at FF).

The plan's first target of 110 ps at the hub is not reachable with this
outline: the mux alone costs 46 ps at SS, and the hub is 199 um of wire from
the pin. The first target of 330 ps mean is missed by about 44 ps for the same
reason.

Planned arrivals
----------------

Arm lengths run from the hub to each tap as placed on the second netlist
(tracker 31 um, lookup 90 um, control 91 um, buffer 95 um). On the netlist of
the shift clock run the tracker tap moved next to the hub (9 um), and the
others are 82 to 89 um away.

The planned arrivals are those of the stage model above, which was derived
before routing. Times are in ps, midway between early and late.

========  =========  =========  =========  =========
region    gate SS    mean SS    gate FF    mean FF
========  =========  =========  =========  =========
lookup    186.8      362.7      122.5      225.0
tracker   174.7      355.1      112.8      216.5
buffer    188.1      352.2      123.6      217.1
control   187.1      352.7      122.8      218.8
========  =========  =========  =========  =========

Planned arrivals, vet_engine_1300
---------------------------------

The 1.3 GHz grade has the same outline, macros, pins, hub, gates and
leaf-tree settings, and its tree is built by the same script from the same
cells. Its netlist differs (synthesis at 769 ps, SLVT cells swapped in by
repair, more repair buffers), which moves the taps by about a micron and the
leaf loads a little. Its planned arrivals are therefore derived from the same
stage model in the same way, and they are the same as vet_engine's. Times
are in ps, midway between early and late.

========  =========  =========  =========  =========
region    gate SS    mean SS    gate FF    mean FF
========  =========  =========  =========  =========
lookup    186.8      362.7      122.5      225.0
tracker   174.7      355.1      112.8      216.5
buffer    188.1      352.2      123.6      217.1
control   187.1      352.7      122.8      218.8
========  =========  =========  =========  =========

Measured arrivals
-----------------

``make check_clock`` on the layouts that ``make final`` and
``make GRADE=1300 final`` build from the commit of release 1.4, routed and
extracted, in the functional mode. Times are in ps, with the difference from
the plan in parentheses.

The ECO stage measures each region against this plan before its setup and
hold steps. A region more than the plan tolerance early gets pad buffers
(BUFx12f) between its gate and its leaf tree, at most two, until its mean is
within 20 ps at both corners. A region more than the tolerance late has the
upper buffers of its tree (between the gate and the leaf cells) stepped down
from BUFx24 to BUFx16f, which lowers the load on the gate and on each upper
level. A pad is taken out again where it would put the region's latest sink
over the insertion limit or its mean at FF more than 20 ps late, and a
step-down is undone where the region gets no earlier or ends more than 20 ps
early.

vet_engine (two pads behind the lookup gate, 27 upper buffers of the tracker
tree stepped down):

========  ==============  ==============  ==============  ==============
region    gate SS         mean SS         gate FF         mean FF
========  ==============  ==============  ==============  ==============
lookup    166.1 (-20.7)   354.9 (-7.8)    118.9 (-3.6)    235.2 (+10.2)
tracker   166.2 (-8.5)    367.1 (+12.0)   118.6 (+5.8)    238.3 (+21.8)
buffer    170.7 (-17.4)   341.9 (-10.3)   122.9 (-0.7)    224.7 (+7.6)
control   165.5 (-21.6)   342.3 (-10.4)   118.6 (-4.2)    224.7 (+5.9)
========  ==============  ==============  ==============  ==============

Every figure is within the plan tolerance. The latest sink is at 378.0 ps at
SS and 249.9 ps at FF, with 42.6 ps and 33.8 ps of skew. Before the ECO the
lookup mean lay 36.1 ps under the plan at SS and the tracker mean 25.6 ps over
it at FF (the ECO stage's own sample).

vet_engine_1300 (no change by the ECO balance):

========  ==============  ==============  ==============  ==============
region    gate SS         mean SS         gate FF         mean FF
========  ==============  ==============  ==============  ==============
lookup    173.6 (-13.2)   355.1 (-7.6)    124.8 (+2.3)    236.1 (+11.1)
tracker   158.4 (-16.3)   342.5 (-12.6)   112.4 (-0.4)    222.2 (+5.7)
buffer    173.1 (-15.0)   346.6 (-5.6)    124.3 (+0.7)    227.1 (+10.0)
control   172.1 (-15.0)   332.0 (-20.7)   123.9 (+1.1)    220.2 (+1.4)
========  ==============  ==============  ==============  ==============

Every figure is within the plan tolerance. The latest sink is at 369.9 ps at
SS and 250.1 ps at FF, with 43.6 ps and 35.5 ps of skew.

Limits
------

These are the plan's limits for every clk_core flop and macro. The check
applies the insertion delay and skew limits to clk_core in the functional mode
at both corners. In shift mode it reports clk_scan over the core and ring
trees and holds only its skew to the skew limit, because hold in shift rests
on it, while the insertion is not bounded (plan, section "Trunk and regional
gates"). The plan tolerance applies to the planned arrivals in the functional
mode.

==================  ==========
limit               ps
==================  ==========
insertion delay     380
skew                60
plan tolerance      25
==================  ==========

Known weaknesses
----------------

- In shift mode the clk_scan port buffer adds about 22 ps ahead of the mux, so
  the latest sink is about 22 ps later than in the functional mode (399.9 ps
  at SS, 261.1 ps at FF, skew 42.6 and 47.1 ps, vet_engine's layout above).
  This is reported, not bounded. Sign-off asks for a buffer at every port
  that switches, and clk_scan is a plain input in the functional mode.
- The tree stage balances on estimated wire, which is 10 to 25 ps late and by
  a different amount in each region and each netlist, so the ECO stage
  corrects the routed means. Its pads and step-downs are judged on the
  stage's own sample of sinks with the new nets unextracted, and vet_engine's
  latest sink ends 2.0 ps under the insertion limit after them.
- Placement has no region bounds, so a small netlist change can move whole
  units. On release 1.4's vet_engine netlist the lock table sits in the
  control band and the tracker spreads across the west of the lookup band,
  which made the tracker's leaf tree wider than its box.
- The stage model's leaf delays are early at FF. Every routed mean at FF lies
  above the plan on vet_engine's layout, by 5.9 to 21.8 ps (tracker).
- The ring tree's balance rests on the estimated delay from the clk_ring pin
  to its mux. The routed trees differ by about 15 ps at FF in shift mode.
- The taps follow the placed cells. A new netlist moves them, and with them the
  arm lengths above, by a few microns.
