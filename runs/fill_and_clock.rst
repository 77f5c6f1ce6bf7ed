Fill, scan clock buffer and leaf trees
======================================

Runs of 2026-12-24, 03:17 to 03:50 UTC, each from the placed database of the
run before unless noted, 4 threads (8 for the last). Figures are the router's
own on its extraction, and the clock figures come from
``scripts/check_clock.py`` on the final stage.

Fill
----

The layout of 00:32 UTC held 532,048 instances, of which 392,923 were
one- and two-site fillers, and the first whole sign-off run spent 10 to 12
minutes on each of its grid and LVS checks. To cut the instance count, fill
now uses the kit's decap cells (DECAPx1 to DECAPx10) ahead of the two
fillers. Decaps carry first-metal shapes, so they go in before detailed
routing (and before the ECO's reroute), where the router sees them. The
layout then holds 273,157 instances, 132,942 of them fill, and detailed
routing still ends with 0 violations. In the whole sign-off run on the new layout the
grid check took 147 s against 692 s before; LVS took 700 s against 622 s, with
six checks running at once instead of two.

Scan clock buffer
-----------------

Sign-off's electrical check failed on clk_scan, the one switching port without
a buffer (it met its two clock muxes directly). It now gets a port buffer,
made a BUFx12f by the placement script. In shift mode that buffer comes ahead
of the mux, so the whole core tree is later by its delay.

Leaf trees
----------

The first run with the buffer (pd3) put the latest clk_core sink at 387.6 ps
at SS, over the 380 ps limit, and 409.6 ps in shift mode. The latest path
ran through a BUFx4 that the tree builder had taken for one branch of the
buffer region's leaf tree (61.2 ps for that stage):

.. code-block:: text

     4   31.0   34.9   27.2  200.5 ^ clkbuf_0__0516_/Y (BUFx16f_ASAP7_75t_L)
     3   14.7   53.3   61.2  314.6 ^ clkbuf_2_1_0__0516_/Y (BUFx4_ASAP7_75t_L)
    21   57.1   49.9   51.0  365.6 ^ clkbuf_3_2__f__0516_/Y (BUFx24_ASAP7_75t_L)
    40   24.2   35.6   59.0  424.7 ^ clkbuf_leaf_66__0516_/Y (BUFx12_ASAP7_75t_L)

A wider sink cluster (100 um in place of 60) changed nothing, so the cluster
span was not the cause. The builder's choice of cells and its skew bound were
tried alone and together:

.. list-table::
   :header-rows: 1

   * - run
     - leaf settings
     - latest sink, func SS
     - latest sink, shift SS
     - skew SS
     - worst region against the plan
   * - pd3
     - builder's cells, 25 ps bound
     - 387.6
     - 409.6
     - 53.7
     - -20.0 (lookup gate)
   * - t1
     - as pd3, 100 um clusters
     - 387.6
     - 409.0
     - 58.1
     - -20.1 (lookup gate)
   * - tA
     - 15 ps bound
     - 379.5
     - 401.5
     - 40.0
     - -19.9 (lookup gate)
   * - tC
     - BUFx12f, BUFx16f, BUFx24 only
     - 372.9
     - 394.2
     - 45.8
     - -27.6 (tracker mean, fails)
   * - tAC, make run
     - both
     - 372.9
     - 394.3
     - 43.1
     - -20.4 (lookup mean)

Both are kept. The functional mode now meets the insertion limit by 7.1 ps,
with every region within the plan's 25 ps. Setup is +18.2 ps at SS and hold
+4.0 ps at FF in the functional mode (+3.2 ps in shift), with 14 hold cells
from the ECO.

What is still open
------------------

Shift mode misses the insertion limit by 14.3 ps, because the scan clock's
buffer (about 22 ps) comes ahead of the whole tree. A faster clock mux was
computed from the Liberty tables and would gain 2.5 ps (NAND2x2 pairs against
the AO22x2), so it was not made. The miss is listed in ``signoff/pending``.
