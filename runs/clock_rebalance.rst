======================================
Leaf roots at the gates, larger gates
======================================

Both trials of the last change (the macro grid and the chained slots) moved
the latest clk_core sink over the 380 ps limit. On the combined layout (macro
grid and chained slots, 2026-12-24, 8 threads) ``make check_clock`` gave::

   func  slow clk_core 27224 sinks, insertion 387.9 ps at u_router.rt_lk_tfill_data\[173\]$_DFFE_PP_/CLK, skew 49.1 ps
         buffer   gate  167.4 (plan  188.1), mean  379.5 (plan  363.5) over 8711 sinks
   FAIL func slow: clk_core insertion 387.9 ps over 380
   FAIL func fast: buffer mean 249.9 ps is more than 25 ps off the plan's 224.3

Cause
-----

The clock path to that sink at SS, on the routed layout and its extraction,
shows five buffer levels below the gate. The first one, a BUFx16f with three
loads, stood 23.1 um from the gate (178.2, 73.7 um against 190.2, 84.8 um),
where the tree builder's own topology put it, so the ICGx4 drove that wire.
On the landed layout the same buffer stood beside its gate. The tracker's gate
drove two BUFx24 cells 32 and 54 um away directly. An ICGx4 is slow into such
loads: 36.2 ps at 7 fF and 63.1 ps at 30 fF at SS, from the Liberty tables at
the arm's slew.

Fix
---

Each step was tried on the same placement, from the tree stage on:

* Moving a gate's single first buffer to the row above the gate: insertion
  377.5 ps, buffer region mean 367.0 ps (12.5 ps earlier). The tracker region
  then came last.
* Taking that buffer out, so that the gate drives the next level: 391.2 ps.
  Not kept.
* The first step and every regional gate resized to ICGx8DC (25.4 ps at
  7 fF and 39.4 ps at 30 fF at SS): insertion 357.7 ps, skew 40.4 ps.

The tree stage now does the first and the third. The trunk plan's gate-to-sink
figures drop by the 10.8 ps (SS) and 5.5 ps (FF) of the smaller gate delay at
7 fF. The planned means follow from them (``doc/trunk_plan.rst``).

=============================  ===========  ==========  ===========
Layout                         insertion    skew        setup,
                               SS (ps)      SS (ps)     hold (ps)
=============================  ===========  ==========  ===========
combined, tree as before       387.9        49.1        +19.5, +3.5
first buffer at its gate       377.5        44.6        +34.3, +5.9
and ICGx8DC gates              357.7        40.4        +18.7, +5.2
the same, after the last       372.8        52.9        +39.3, +3.2
hand-over change
=============================  ===========  ==========  ===========

Slack is the router's own, on its extraction, worst of both modes for hold.
The region means of the last row, at SS and FF:

========  =========  =========  =========  =========
region    gate SS    mean SS    gate FF    mean FF
========  =========  =========  =========  =========
lookup    173.1      345.0      125.3      230.1
tracker   159.1      342.7      113.9      229.1
buffer    172.4      343.8      124.7      227.5
control   170.5      335.6      123.0      223.5
========  =========  =========  =========  =========

The last row's netlist differs only by the hand-over condition, yet its
buffer region came 18 ps later (mean 362.2 ps at SS) and its lookup region
11 ps earlier (334.5 ps). The balance works on estimated wire, whose error
differs by region (``doc/trunk_plan.rst``, Known weaknesses), so the planned
arrivals of the trunk plan are now taken from these two routed layouts. The
estimated wire of the clock nets does not follow set_wire_rc -clock in this
router (a trial with M6 values gave the same tree to the picosecond), so
that setting was left at M5.
