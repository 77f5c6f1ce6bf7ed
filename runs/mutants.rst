=======
Mutants
=======

Sign-off's mutant check draws 30 mutants over all modules (bar 26) and 20 in
control logic (bar 14). The first pass caught 23 and 17. Every survivor was
applied by hand to a copy of the RTL, and each got a test where the
specification states what it changes.

Attempts
--------

1. The migration run checks the sequencer's exact edge counts (interface
   document, section Migration). It catches the control region clocked on
   the falling edge at the ports (probe after 10 edges, expected 11): 24 of
   30 in the CI rehearsal of commit 615b121.
2. ``make sim-gates`` binds a checker of each regional gate's idle and wake
   bounds and of the buffer lane reads into the RTL. It catches the idle
   counter read at the wrong index and the lane read enable stuck at 1
   (25,912 lane reads in the latency run, 194 to 215 allowed), but
   sign-off's bench sees only the ports, so these did not count.
3. The same checker became an extra bench of sign-off (``[[extra_bench]]`` in
   ``signoff/vet_engine.toml``). Sign-off flattens the RTL for its mutants,
   so only the top, the kit cells and the macros keep their names, and a bind
   into a submodule never elaborates. The checker therefore also binds to the
   gate cells (ICGx4 in the RTL) and the lane macros, and fails a run that
   does not find 4 gates and 8 lanes. Two runs were added to both benches:
   ``idle_gates`` (IDLE_CYCLES 4, no control-region edge during datapath
   traffic, no edge at all in 200 cycles of a drained engine) and
   ``repeat_deep`` (the repeat workload at a 400-cycle round trip, every
   slot in use, reads answered in order and memory correct at the end).

4. The specification now states that the sweep clears the LRU bit of every
   set, so the first install into a set after a sweep writes way 0 (plan,
   section Remap cache). The checker records the way of each write into the
   remap macros, and the run ``lru_sweep`` (merged with ``misses``) leaves all
   1,024 sets pointing at way 1, resets the core and checks that the first
   install into every set goes to way 0. Sign-off's mutant 0 drops the clear
   of one set only (bank 1, set 141, in the flattened netlist), so a test of
   one set did not see it; the test of every set does.

5. The run ``response_reset`` (joined to the core reset group) fills the
   16-entry response FIFO with rsp_ready low until the request port stalls
   (87 reads taken, far more than the FIFO holds, and the next read
   offered), then resets the core for exactly the 51-cycle minimum,
   once with rsp_ready low and once with it high. It checks rsp_valid in
   every cycle of the reset from the fifth edge, checks that rsp_valid
   stays low after the reset until the read offered through the reset is
   taken, and checks the tag and check word of the first response. It does
   not catch mutant 13 (see `Survivors`_).

Each check of attempts 1 to 4 was seen to fail on the mutant it targets, by
repeating that mutant's run (``mutants/runs/NUMBER.log.cmd``): "control
gate passed 2478 edges during datapath traffic with no ring command" (16),
"8342 buffer lane reads, expected 5369 to 6132" (21), "engine did not
drain: 0 queued, 44 reads waiting" (94). A build without the lane bind and
with a misspelt gate name failed with "found 3 clock gate cells and 0 lane
macros". The LRU run was repeated with the clear of bank 1, set 141 taken
out by hand: "1 sets took their first install after a core reset in way 1
or none, first bank 1 set 141", from zero, all-ones and random starts.

Result
------

Sign-off mutant run on the RTL with chained slots (``--only mutants``,
2026-12-24, 673 s), same draw as before:

=========================  ==============  ==============
Bench                      all modules     control logic
=========================  ==============  ==============
before the extra bench     23 of 30        17 of 20
with the extra bench       25 of 30        18 of 20
and the LRU run            26 of 30        18 of 20
main bench alone           23 of 30        18 of 20
bar                        26 of 30        14 of 20
=========================  ==============  ==============

The last row but two is ``signoff run ... --only
lock,design,bench,coverage,mutants`` on commit 7471dd0 with the LRU run
(2026-12-24, 360 s). The extra bench does not count at a release, where the
main bench alone gives 23 of 30 and would miss the bar.

Survivors
---------

=====  ==================  ===============================================
No.    Module              Why no test sees it
=====  ==================  ===============================================
1      vet_lookup          lru_deferred loses its reset. It clears at the
                           second reset edge, and the one LRU flop it may
                           write first is cleared by the sweep before any
                           lookup reads it.
13     vet_response_queue  The FIFO count loses its reset. The 16-entry
                           FIFO drains within the 51-cycle minimum reset.
17     vet_engine          ct_wake is dropped from the datapath wake. Only
                           the synchronized ring reset is lost, because the
                           pending command is already in the busy term, and
                           the specification does not say that a ring reset
                           wakes the datapath regions.
28     vet_tracker         slot_next_valid resets to 1. It is read only
                           through slot_open, masked by slot_valid, and an
                           allocation clears it.
99     vet_migrate         old_cpn loads every cycle. Its source changes
                           only on a probe fill, and migrations run one at
                           a time. The prover timed out.
102    vet_tracker         The server pick loads only on srv_load, which
                           costs a bubble in serving waiting reads and no
                           stated rate.
=====  ==================  ===============================================

Mutant 0 (the LRU bit of one set not cleared by the sweep) is caught by
the LRU run of the extra bench. Mutant 26 (a write-back address bit) was
proved to change no output. The specification could state a wake of the
datapath regions on a ring reset, and a test could then follow for 17.

Why 1, 13, 17 and 28 survive
----------------------------

Each of the four was read in the RTL and run on the bench built against
sign-off's mutated RTL of release 1.0, all twelve runs, seed 1 with
all-ones start values. None of them fails a run. We found no behaviour at
the ports or at a bound macro that the specification states and that one
of them changes.

*13.* While the core reset is high, rsp_valid is held at 0, so the output
register loads and the FIFO pops one entry on every edge. The lookup
region's gate passes every edge of the reset, and arrivals stop at the
first reset edge. fill_count, at most 16 in operation and 31 from a
random start, therefore reaches 0 within 32 reset edges. The minimum
reset gives at least 49 edges to the region, so the count is 0 at the end
of every legal reset and the two designs are in the same state from then
on. To show that the checks of ``response_reset`` would see a count left
behind, a copy of the bench held core_rst_n low for 8 cycles only, below
the minimum. The mutant then failed:

::

    ERROR cycle 1940: rsp_ready low: rsp_valid 1 4 cycles after the core reset, before any read was taken
    ERROR cycle 1940: rsp_ready low: first response after the core reset tag 17 check a0b311e86cbf24fd, expected tag 90 check 0000000000000000

and the unmutated design passed the same shortened run. A second copy
that expected rsp_valid low from the second reset edge failed on the
unmutated design with "rsp_ready low: rsp_valid 1 after edge 1 of the core
reset", so the check inside the reset is live as well. With the 51-cycle
reset the run passes on mutant 13 with seeds 1, 2 and 3 and all-ones and
random start values, as does the unmutated design.

*1.* The mutant keeps the clear of lru_deferred on a sweep start but not on
reset. lru_pending, the install state and E1 are still reset at the first
reset edge, so cache_write and lru_pending are 0 before the second edge,
and that edge clears lru_deferred. The only other effect is one LRU flop
of the remap cache written at the second edge. The LRU bits are flops, not
macros. sweep_active is set at the first reset edge, read_en is masked
while it is high, and the sweep after the reset clears the LRU bit of
every set, so the flop is cleared before any lookup reads it.

The first part was proved by k-induction (SymbiYosys with z3, depth 6) on
a copy of vet_lookup with the mutation applied by hand and its four
submodules cut to free outputs. From any start state, after two reset
edges in a row lru_deferred is 0 and no deferred LRU update is made. The
same check from one reset edge fails at step 1, as it should. A first
attempt with the submodules and macros left in did not finish in 10
minutes. The sweep part rests on the RTL text and on the LRU run.

*28.* slot_next_valid is read only in slot_open, where it is masked by
slot_valid. slot_valid is set only by an allocation, which clears
slot_next_valid in the same edge, and a chain behind a slot sets it in
both designs alike. So every flop is equal in both designs, except
slot_next_valid of a slot whose slot_valid is 0, from the first reset
edge on, and slot_open is equal under that relation.

This was proved by k-induction (depth 3, 116 s) on a copy of vet_tracker
with every slot's slot_next_valid reset to 1 and the pick trees cut to free
outputs. A shadow flop per slot follows the release's slot_next_valid, and
the proof shows, after the first reset, that the two agree wherever
slot_valid is 1 and that slot_open equals the release's slot_open. The
same check without the slot_valid guard fails at step 1.

*17.* ct_wake is pending | ring_in_reset. pending is also in ct_busy and
through it in the datapath busy term, so the mutant loses only the wake of
the three datapath regions by the synchronized ring reset. No datapath flop
reads the ring reset, and req_ready takes its wake from lk_wake and the
lookup's own busy, not from the gate enable, so no port sees it. The
regional gate cells do see it. A copy of the ``idle_gates`` run with the
gate checker bound in, built against the mutated RTL, ends with a ring
reset of the 30 ns minimum on the drained engine and counts gate edges from
the reset to 100 clk_core cycles after it:

=============  ===================  ==================
Design         datapath gate edges  control gate edges
=============  ===================  ==================
release        117                  39
mutant 17      0                    39
=============  ===================  ==================

The interface document, section Clock gating seen at the ports, gives the
datapath wake as req_valid through the lookup's flop and does not list a
ring reset, so a test written from it would expect the mutant's behaviour,
and the release's 117 edges are outside the rules written there. We wrote no test, and the specification
was not changed.

Run time
--------

``make sim`` runs the twelve runs of ``design.json``. They took 5.3 s
before the new run, and 6.7 s and 4.9 s in two runs with it (wall clock,
on a shared machine), well within the 40 s that the bench allows.

