===============
Repeat workload
===============

The repeat workload (interface document, section "Throughput and latency")
accesses every data line twice in a row, in read-read, read-write,
write-read and write-write pairs, at a 100-cycle round trip. It was run on the
RTL of the first pass (rtl/ unchanged since the RTL freeze at 0001ddf), with
the bench of this change, on 2026-12-24.

::

   $ build/vet_engine/sim/obj/Vvet_tb +test=repeat +period_ns=0.851
   FIGURE repeat_accepted_per_kcycle 126
   ERROR cycle 7778: 126 requests per kcycle, goal 990
   accepted 688, reads 344, writes 344, unmapped 0, responses 344, cycles 8142
   BENCH FAIL with 1 errors

With sign-off's seed (+verilator+seed+1) the figure is 129, and seeds 2 and 3
give 127 and 126. Every response was scored correct: the only error is the
rate, against the goal of at least 990.

Cause
-----

The tracker keeps one waiting read per word, and a write may not overtake a
waiting read of its word. In a read-read or read-write pair whose first read
waits for the fill, the second access stalled E5 for the whole round trip.
A check line of 16 requests then cost about 115 cycles, with only about seven
fetches outstanding, far below one request per cycle.

Fix
---

The specification now parks the second access in a free slot chained behind
the tail and completes the chain in order after the fill (plan, sections
"Tracker rules" and "Chained slots"). The change had its own review, which
found four serious faults in the first wording, all fixed in the
specification, and the pipeline model was extended to three slots with the
chain rules (plan, section "Model checking").

The RTL of the chain first reached 828 per kcycle on the same run: the
hand-over waited for the slot ahead to start its write-back, and one port
took a write-back at best every 5 cycles (about 8 measured), because a line
was read only once its port was ready. The chains queued behind the
write-backs and used all 64 slots (932 write-backs in 7,657 cycles, 31 cycles
from a fill to the start of the write-back ahead). Reading the line without
waiting for the port's ready, with one write-back in flight over all ports,
took it to 998 per kcycle and the chained-slot lifetime from about 247 to 165
cycles, with up to 63 slots in use. That change went into the specification
and had its own review (design review, case S6). The review showed that a
chained slot could then be freed while the write of the slot ahead still
waited at its port, so the hand-over now starts only once the port has taken
that line. The figure stayed at 998.

The layout of the chain with the first clock tree missed its insertion limit
in the buffer region; the tree stage was changed for it
(``runs/clock_rebalance.rst``).

Before and after
----------------

=============================  ===================  ========
RTL                            repeat figure        goal
=============================  ===================  ========
first pass                     126 (129 at seed 1)  990
chain, write-back at ready     828                  990
chain, write-back read ahead   998                  990
of ready, hand-over after the
port takes the line (landed)
=============================  ===================  ========

The landed figure is from ``make sim`` on the landed RTL (2026-12-24); the
sign-off bench check gives its own figure in ``runs/README.rst``. The runs
``+test=repeat`` and ``+test=chains`` are now in design.json.
