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
The region means of the third row (ICGx8DC gates), at SS and FF:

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
differs by region (``doc/trunk_plan.rst``, Known weaknesses). For a while the
trunk plan took its planned arrivals from these two layouts (commit 600b8f6,
and from two layouts of vet_engine_1300 in 5cc8d52), which held a layout to a
mean that contained it. The plan is again the stage model's (commit 5424b9d).
The estimated wire of the clock nets does not follow set_wire_rc -clock in
this router (a trial with M6 values gave the same tree to the picosecond), so
that setting was left at M5.

Arm pads
--------

Against the stage model's arrivals, ``make check_clock`` on ``make final`` of
commit dee1531 (the arrivals of the release layouts, rebuilt at 4 threads)
failed at both grades::

   func  slow clk_core 27224 sinks, insertion 372.8 ps at u_router.g_port\[3\].u_port.staging_high\[143\]$_DFFE_PP_/CLK, skew 52.9 ps
         lookup   gate  164.4 (plan  186.8), mean  334.5 (plan  362.7) over 5842 sinks
         control  gate  162.7 (plan  187.1), mean  339.6 (plan  352.7) over 492 sinks
   FAIL func slow: lookup mean 334.5 ps is more than 25 ps off the plan's 362.7

vet_engine_1300 failed on the same figure, 329.9 ps. The balance aims at
10 ps under the latest estimated region mean, which was the buffer region's
(373.1 ps). The lookup region's estimate (357.2 ps) lay within a pad of that
target and took none. Routed, its leaf tree came 22.7 ps under the estimate
where the buffer region's came 10.9 ps under, and the trunk and arms arrive
10 to 24 ps earlier at SS than the stage model gives, which also left the
control gate 24.4 ps (22.5 ps at 769 ps) under its planned arrival.

The tree stage now puts a BUFx4f in front of the lookup and control gates
(``arm_pad_regions``), and leaves these regions out of the latest estimated
mean. The pad adds about 23 ps at SS. The control region takes one pad less in
the balance, so its mean moves by less than 5 ps. A first trial that kept both regions in
the latest mean gave the same pad counts at both grades, and they are left out
so that an arm pad cannot raise the other groups' target.

======================  ============  ============  ==============  ==============
Layout                  insertion     skew          worst plan      router setup,
                        SS (ps)       SS (ps)       difference      hold (ps)
======================  ============  ============  ==============  ==============
vet_engine, dee1531     372.8         52.9          -28.2 lookup    +39.3, +3.2
                                                    mean SS
vet_engine, bb4e5a3     376.5         48.7          +22.6 buffer    +35.4, +3.7
                                                    mean FF
1300, dee1531           376.1         57.6          -32.8 lookup    -0.0, +8.0
                                                    mean SS
1300, bb4e5a3           374.6         43.2          +23.3 buffer    -1.1, +8.0
                                                    mean FF
======================  ============  ============  ==============  ==============

Setup and hold are the router's own figures from ``make final``, the worst
of both modes. The per-region figures are in ``doc/trunk_plan.rst``. The
lookup region now sets vet_engine's insertion, 3.5 ps under the limit, and
the buffer region's mean at FF, which the pads do not touch, stays closest to
the tolerance.

vet_engine_1300's setup at the router's extraction goes from -0.0 to -1.1 ps,
on the channel read data into u_router.g_port[1].u_port.rd_data_q[81]. The
port budgets count from the mean clock arrival, which the lookup pad moves
about 4 ps later. The setup ECO trimmed the path's input cell to +0.1 ps, and
the extraction after its routing read -1.1 ps. SLVT cells fell from 8.98% to
5.91% (``make GRADE=1300 check-vt`` passes).

``make check-layout`` (sign-off's placement, macros, grid, routing, slack and
electrical checks) on the two layouts of bb4e5a3:

* vet_engine_1300 passes all six, setup +11.1 ps (func, SS) and hold +5.0 ps
  (func) and +3.8 ps (shift) at FF.
* vet_engine fails two. Hold at FF misses by 1.4 ps (func) and 2.5 ps
  (shift) on the channel read data into port 0 (ch0_rd_data[253] to
  u_router.g_port[0].u_port.rd_data_q[253], 4 and 10 endpoints), where the
  router's extraction gave no worse than +6.2 ps and +3.7 ps, so the ECO's
  trigger of 3 ps left them alone. The slew on the net of rebuffer12415, a
  repair buffer that drives rd_data_q[198], is 364.9 ps against 320 ps, and
  the final stage's own report shows it too (343.2 ps). Neither is a clock
  net, and neither missed on the release layout. Setup is +47.0 ps.

The whole sign-off, the equivalence proofs and the gate-level runs were not
run on these layouts.


The pads with the RTL of release 1.3
------------------------------------

The same tree on the netlists of release 1.3 (the RTL repairs, commit
534c323) did not hold. ``make final`` and ``make check_clock`` at 8 threads:

.. code-block:: text

   vet_engine, pads
   func  slow clk_core 27228 sinks, insertion 392.7 ps at u_lookup.u_remap_cache.lru\[0\]\[184\]$_DFFE_PP_/CLK, skew 50.0 ps
         lookup   gate  202.0 (plan  186.8), mean  379.9 (plan  362.7) over 5846 sinks
   FAIL func slow: clk_core insertion 392.7 ps over 380
   FAIL func fast: lookup mean 250.4 ps is more than 25 ps off the plan's 225.0
   vet_engine_1300, pads: router setup -5.1 ps after the ECO (u_tracker.e3_addr[14])

The lookup gate came out 37.6 ps later than on the layout of bb4e5a3, and
the tree stage's own estimate put the lookup region's mean at 400.3 ps. The
region's sinks spread over about 38 ps at SS, while the plan's mean and the
insertion limit leave it 17 ps, so a pad on its gate moves the latest sinks
over the limit before the mean reaches the plan, and the late lookup clock
takes setup time from the paths that it launches into the tracker. The pads
were taken out again. Without them the layouts of release 1.3 come out as
follows:

======================  ============  ============  ====================  ==============
Layout                  insertion     skew          worst plan            router setup,
                        SS (ps)       SS (ps)       difference            hold (ps)
======================  ============  ============  ====================  ==============
vet_engine, pads        392.7         50.0          +25.4 lookup mean FF  +13.6, +3.1
vet_engine, no pads     363.9         32.9          -19.9 tracker mean    +19.4, +5.5
                                                    SS (passes)
1300, pads              not run       not run       not run               -5.1, +8.0
1300, no pads           355.5         43.0          -38.7 lookup mean SS  +15.9, +0.9
======================  ============  ============  ====================  ==============

The router figures of the layouts without pads are those after the ECO
stage of commit bc6ca00 (``runs/release_1.3.rst``). vet_engine meets the plan
without pads, and vet_engine_1300 misses it in the
lookup region's mean (38.7 ps under) and in the control region's gate and
mean (25.8 ps and 35.8 ps under), which stands in ``signoff/pending``.
