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

Each new check was seen to fail on the mutant it targets, by repeating that
mutant's run (``mutants/runs/NUMBER.log.cmd``): "control gate passed 2478
edges during datapath traffic with no ring command" (16), "8342 buffer lane
reads, expected 5369 to 6132" (21), "engine did not drain: 0 queued, 44
reads waiting" (94). A build without the lane bind and with a misspelt gate
name failed with "found 3 clock gate cells and 0 lane macros". The LRU run
was repeated with the clear of bank 1, set 141 taken out by hand: "1 sets
took their first install after a core reset in way 1 or none, first bank 1
set 141", from zero, all-ones and random starts.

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
1      vet_lookup          lru_deferred loses its reset. It is cleared at
                           the start of the sweep before any use.
13     vet_response_queue  The FIFO count loses its reset. The 16-entry
                           FIFO drains within the 51-cycle minimum reset.
17     vet_engine          ct_wake is dropped from the datapath wake. Only
                           the synchronized ring reset is lost, because the
                           pending command is already in the busy term, and
                           the specification does not say that a ring reset
                           wakes the datapath regions.
28     vet_tracker         slot_next_valid resets to 1. It is read only
                           through slot_open, masked by slot_valid, and an
                           allocation clears it. The prover timed out.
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
