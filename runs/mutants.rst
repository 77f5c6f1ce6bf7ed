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

Each new check was seen to fail on the mutant it targets, by repeating that
mutant's run (``mutants/runs/NUMBER.log.cmd``): "control gate passed 2478
edges during datapath traffic with no ring command" (16), "8342 buffer lane
reads, expected 5369 to 6132" (21), "engine did not drain: 0 queued, 44
reads waiting" (94). A build without the lane bind and with a misspelt gate
name failed with "found 3 clock gate cells and 0 lane macros".

Result
------

Sign-off mutant run on the RTL with chained slots (``--only mutants``,
2026-12-24, 673 s), same draw as before:

=========================  ==============  ==============
Bench                      all modules     control logic
=========================  ==============  ==============
before the extra bench     23 of 30        17 of 20
with the extra bench       25 of 30        18 of 20
main bench alone           23 of 30        18 of 20
bar                        26 of 30        14 of 20
=========================  ==============  ==============

The extra bench does not count at a release.

Survivors
---------

=====  ==================  ===============================================
No.    Module              Why no test sees it
=====  ==================  ===============================================
0      vet_remap_cache     The LRU bit of one set is not cleared by the
                           sweep. A stale bit only moves the first install
                           into the other way. The specification does not
                           say that the sweep clears the LRU bits.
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

Mutant 26 (a write-back address bit) was proved to change no output.
The specification could state the LRU clear of the sweep and the wake on a
ring reset, and tests could then follow. For 0 such a test must touch all
1,024 sets through the ports.
