==========================================
Macro supply bars joined over their length
==========================================

The static drop of the whole sign-off run on the layout of commit 300b311
failed at the check-line buffer macros (3.10% VDD, 3.42% VSS at the 40 um
bumps), and the grid stage reported rail segments beside the remap and lane
macros with no via up to the straps within two strap pitches (12 PDN-0257
warnings), for example::

   [WARNING PDN-0257] Rails beside macro u_line_buffer.g_lane\[0\].u_lane.u_macro have no via up
   over two pitches of the straps: VSS (160.7400, 166.3110) - (176.8200, 166.3290) on M2

An earlier trial's IR estimate also reported PSM-9101, macro supply bars
joined to the grid over only part of their area (10.5% of the VSS bar of
lane 0 unjoined). The layout of 300b311 does not show that warning.

Trial
-----

One macro grid for each SRAM master replaces the single default grid. It
reads the master's M4 supply bars and spreads M5 straps evenly from one end
of the bars to the other, VDD and VSS alternating: 6 straps 1.608 um apart on
the 64x64 lanes (3 before) and 10 straps 1.832 um apart on the 256x64 remap
macros (7 before). The grid's halo is 2.0 um at the sides and 1.0 um above and
below, so the core straps reach the rails beside the macros. The strap step
(2.0 um) was chosen by rebuilding only the grid on the old layout and running
sign-off's own solver script with that run's power: step 2.7 gave 2.06% and
2.45%, 2.0 gave 1.57% and 2.13%, 1.6 gave 1.55% and 1.99%.

The layout was then rebuilt from the grid stage (2026-12-24, 4 threads), and
sign-off's power and IR checks ran on it (``--only power,ir``, 153.6 mW):

=============================  ==========  ==========
Feed                           VDD         VSS
=============================  ==========  ==========
30 um bumps, old grid          2.86%       2.48%
30 um bumps, trial grid        1.61%       2.13%
40 um bumps, trial grid        1.97%       2.86%
=============================  ==========  ==========

The PDN-0257 warnings went from 12 to none, and ``--only grid,macros``
passed. All figures rest on typical-only macro models and are estimates.

Landing
-------

The rebuilt layout's clock tree first missed its limit: the latest clk_core
sink at SS moved from 372.9 ps to 392.8 ps (``make check_clock``), at
u_router.g_port[1].u_port.ring_data[245] in the buffer region, whose mean
arrival rose from 366.0 ps to 381.8 ps. The grid moves the placement
slightly, and the buffer region's first leaf buffer then stood 23 um from its
gate. The tree stage now places that buffer at the gate and uses larger
regional gates (``runs/clock_rebalance.rst``), and the grid landed with the
chained slots. The drop of the landed layout is in ``runs/README.rst``.
