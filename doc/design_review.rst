=============
Design review
=============

The plan was reviewed from the statement of work and the plan alone. Each
finding below was shown with a failing case, and the plan was fixed before
design work. A second round, on the interfaces between the units, added the
cases S1 to S6, and the review of the chained slots and of the write-back
change added S7. Tests are named by what they do; the testbench keeps one run
or directed case for each. Every bench run named below passes on the RTL in
the sign-off bench check of the CI run recorded in ``runs/README.rst``. The
Murphi models cover only what ``doc/spec.rst`` says they keep.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - DR1
     - All four ports return beat 0 of a fill in the same cycle. Lanes 0 to 3
       take 4 writes where 16 arrive, and the next beats overwrite the beat
       registers, so check words are lost. Stalling E5 on every clash instead
       costs about 30 per kcycle.
     - serious
     - Read data is credit-based (chN_rd_credit, 4 beats per port at reset)
       with a 4-beat read FIFO per port. The E5 word write has priority on
       its lane, and fills drain into free lane groups with the written bits
       of the same cycle as mask.
     - Directed run with all four ports returning beat 0 in one cycle and
       beat 1 in the next, and with two ports one cycle apart, every word
       scored. Workload at round trips 100 to 107. Fill-lane conflict in
       pipeline.m.
   * - DR2
     - A slot is freed, or finishes its write-back, between a request's match
       in E4 and its attach in E5. A write to another word merges after the
       write-back data left and never reaches memory, and a read attaches to
       a freed slot and never answers.
     - serious
     - No free while a request in E4 or E5 matched the slot. A write into a
       slot that is writing back sets dirty again. Free needs not dirty and
       no waiting read, and waiting reads are served by level.
     - Directed sweep sending a write, and separately a read, to another
       word of the line in every cycle from two before the fill to three
       after the free, then reading it back through a new fetch. pipeline.m
       fails without each of these rules.
   * - DR3
     - A remap miss replays only the missing request. The request held in E1
       compares the macro outputs of the replayed set and can hit falsely on
       another page's entry (DPN 0x1000 then 0x1004), so its check word goes
       to the wrong check page.
     - serious
     - A miss squashes E0 and E1, and all replay in order from E1.
     - Directed run with a cold set: two requests back to back to pages of
       one bank and tag in adjacent sets, channel address and check word of
       the second checked. pipeline.m has one set and does not show this
       case.
   * - DR4
     - A blocking remap miss costs about 110 cycles each time a sequential
       stream enters a new page (every 512 requests), about 823 per kcycle
       at a round trip of 100.
     - serious
     - Next-page prefetch with id 65 in a stolen E1 cycle. The workload
       crosses cold pages.
     - Workload over cold pages, and a run at round trip 400, each at 990 or
       more.
   * - DR5
     - With rsp_ready behind a port flop, the engine repeats a response or
       must drop rsp_valid every other cycle, halving read streams.
     - serious
     - rsp_ready drives the response register's load enable through one mux
       level, in 486 ps.
     - All-read sequential run with rsp_ready always high and with random
       rsp_ready. The scoreboard rejects duplicate tags and a valid withdrawn
       before its transfer, and the rate is 990 or more with ready high.
   * - DR6
     - Regional gate enables have no reset term. Flops with synchronous reset
       in a sleeping region get no edge during reset and keep unknown or
       stale handshake state, and the ring crossing can deadlock after reset.
     - serious
     - Each enable's input is the OR of the region's synchronized reset, busy
       flags and wake inputs. The reset minimum lengths include the two
       enable cycles.
     - Four-state reset simulation from all unknown, no control output
       unknown after reset. Reset at minimum length from a random start with
       every region asleep.
   * - DR7
     - The core-side synchronizer of the ring handshake is clocked by the
       control region's own gate, so a ring command to an idle engine never
       wakes control and every later command is blocked.
     - serious
     - The synchronizer sits on the ungated leaf at the control tap, and its
       output wakes control.
     - Idle the engine for 100 cycles, then send a MIGRATE. It must reach
       the lock table within 1 clk_ring cycle plus 6 clk_core cycles, idle
       and under traffic.
   * - DR8
     - A core reset alone, shorter than the channel round trip, lets old
       fills with reused ids land in new slots, and the credit counters
       restart while the schedulers still hold old commands.
     - serious
     - The channel schedulers are reset with core_rst_n (integration notes).
       The engine ignores read data and credit pulses in reset.
     - Core reset at minimum length with 40 fetches outstanding and the
       channel model reset with it, a request in the first cycle after
       release, scored. The channel model asserts that its queues never
       overflow.
   * - DR9
     - A ring reset alone clears registers the core still uses (table base
       and group, queued migrations), so later misses read the table at base
       0 and may corrupt check lines.
     - serious
     - Those registers and the accepted commands live on the core side and
       are cleared only by a core reset. A ring reset clears only the
       forwarder, the packet assembler and its half of the handshake.
     - Ring reset alone in mid-traffic with forced remap misses, one
       migration copying and two queued. Scoreboard and lock table checked,
       and any access to the table line at base 0 flagged.
   * - DR10
     - The remap macros do not fit the west third: a row of four with pin
       channels is about 87 um wide, and the regions overlap the tracker and
       control.
     - serious
     - Floorplan redrawn: lookup x 0 to 90 um, tracker x 90 to 148 above a
       control band (y 0 to 36), buffer x 148 to 203. The floorplan script
       checks each region's synthesized area against its box.
     - Floorplan script and the floorplan check in CI: each macro inside its
       region, each region's cell area within its box at the target density.
   * - DR11
     - The flop count was understated at 14,000. The lookup's own state needs
       about 4,000 flops and the read FIFOs add 4,096.
     - minor
     - Budgets restated: about 22,300 flops and 14,200 um2 of cells, outline
       about 203 x 170 um.
     - Trial synthesis report of flops and area per unit against the budget
       table of the specification.
   * - DR12
     - Channel outputs are said to miss 425 ps by 21 to 74 ps, counting the
       launch clock latency and clock-to-output against the budget.
     - rejected
     - Port budgets count from the mean clock arrival at the port registers,
       so the launch latency cancels. Clock-to-output, output buffer, wire
       and about 35 ps of derate fit in 401 ps, with port registers within
       about 40 ps of the mean arrival.
     - Routed slack on the ch*_cmd_* and ch*_wr_* outputs at SS in func mode,
       and the port register check of sign-off.
   * - S1
     - A request stalled on a page lock continues from E2 with the macro
       output it read before the migration rewrote the entry, and uses the
       old check page.
     - serious
     - When the lock stall ends, the stalled request and those behind it
       replay from E1. The lock stall has priority over a miss.
     - Directed run with a request held in E2 and another in E1 while the
       cache update and the unlock happen, both scored against the new
       mapping. pipeline.m fails without the replay.
   * - S2
     - The remap macros hold random data after power-up, and entries of the
       old table stay cached after TABLE_BASE or TABLE_GROUP changes, so a
       request can hit on a stale or random entry.
     - serious
     - The lookup sweeps all 256 rows of the eight macros to invalid after
       every core reset and every table change, with req_ready low.
     - Run from a random start: req_ready must stay low through the sweep
       (within 300 cycles after reset), and the first requests miss. Table
       base change between two traffic phases, scored.
   * - S3
     - A demand miss for a page whose prefetch is outstanding installs the
       page in one way, and the prefetch installs it again in the other.
       After a migration rewrites one way, the other still holds the old
       mapping.
     - serious
     - A demand miss waits for an outstanding prefetch of its page, and
       every install overwrites a way that already holds the same tag.
     - Directed run: request page P + 1 while its prefetch is outstanding,
       then migrate P + 1 and read it back.
   * - S4
     - A core reset alone while the ring side holds a command: after the
       reset the core sees the ring toggle differ from its own and runs the
       command again.
     - serious
     - The ring side sees the core reset through its own synchronizer,
       clears its toggle and answers 0x03. core_rst_n must last 50 clk_core
       cycles so that the cleared toggle reaches the core first.
     - Core reset at minimum length in every ring cycle of a WRITE_REG and a
       MIGRATE transfer. The register and the lock table must show at most
       one execution, and the status must match it.
   * - S5
     - A request to a page whose table entry is invalid fetches the table
       line, installs nothing useful and replays for ever, so the page's
       requests and the channel's traffic behind them never end.
     - serious
     - Handled by the unmapped-page rule (interface document, section
       Unmapped pages). An invalid entry, or one whose tag belongs to another
       page, marks the request unmapped: a read returns check word 0, a write
       is dropped without a channel command, STATUS[31:16] counts both, and
       the entry is not installed. The lookup remembers the last unmapped
       page, so further requests to it need no fetch.
     - Bench run ``+test=misses``, unmapped-page case: reads and writes to a
       page with an all-zero entry and to a page whose entry carries another
       page's tag, each read scored as 0, and STATUS[31:16] checked against
       the count.
   * - S6
     - Sequential data lines, each read twice in a row, at a 100-cycle round
       trip. The second read of a word with a waiting read, and a write to
       such a word, stalled E5 for the whole fill, so a check line of 16
       requests cost about 115 cycles: 126 per kcycle against one request a
       cycle, with about seven fetches outstanding.
     - serious, fixed
     - The second access takes a free slot chained behind the tail, filled by
       a hand-over from the slot ahead (plan, section "Chained slots"). The
       first review of the chain found a read answered ahead of an earlier
       waiting read (R-W-R), a chain that could fork without the E5 bypass, a
       full-tracker deadlock through the free rule, and a free before a
       displaced lane was copied, all fixed in the specification. The hand-over
       can be held by a write to its lane in every cycle, as a fill beat can,
       and that is accepted. To reach the rate, a write-back line is read
       ahead of its port's ready, one in flight over all ports. The review of
       that change found a chained slot that could be freed while the write
       of the slot ahead still waited at its port, after which a new fetch of
       the line could pass the write. The hand-over now starts only once the
       port has taken that line. The same review asked for one name for the
       end of a write-back, the coupling of the ports through the one
       write-back in flight, the id of a delayed write command and corrected
       throughput figures, all now in the plan and the interface document.
       Starvation of write-back reads by a stream of response reads is
       accepted.
     - Bench runs ``+test=repeat`` (998 per kcycle, goal 990) and
       ``+test=chains`` (failing case, full tracker, core reset in mid-chain,
       migration copy with a chain open). pipeline.m with three slots and the
       chain mutants. ``+test=backpressure,write_credits`` holds one port's
       write-beat credits back under traffic to all four groups, checks that
       no write command leaves any port meanwhile and that every word reaches
       memory once the credits return. pipeline.m has one port, so the model
       does not cover the coupling of the ports.
   * - S7
     - A core reset while a migration's last copy write waits in the new
       group's channel, after its table write was carried out on another
       port. The reset of that channel's scheduler drops the copy write, and
       the table maps the page to a check page with one line missing.
     - serious, open
     - The outcome is stated (interface document, section "Core reset
       alone"): a migration under way at a core reset leaves the page's check
       words undefined until software writes the entry and the page again.
       A fix would hold the table write until the new group's port has every
       credit back, and would still lose the writes of slots that were
       retargeted to the new page. Not made in this change. The bench run
       showed that the same holds after the migration has been counted in
       MIGRATIONS_DONE, which the interface document now states too.
     - ``+test=core_reset,ring_reset,migration_reset``: a core reset early
       in a copy with a second command queued and a third cut on the ring,
       and one after the table write with copy writes still in the new
       group's channel. Lock table, STATUS and MIGRATIONS_DONE clear, no
       command of the abandoned migration after the reset, other pages
       correct, the page correct once software rewrites it. The undefined
       page itself is not scored.
   * - S8
     - One port held without write-beat credits, with three reads of new
       lines of its group behind the waiting write. The port takes two
       fetches, the third waits at the head of the tracker's single fetch
       queue, and fetches to every other group stop until the credits
       return, while the interface said that other ports' fetches go on.
     - minor, open
     - The interface document (section Credits) now states the limit: other
       ports' fetches go on only while the held port has room for the
       fetches sent to it. The channel must return credits within a bounded
       time, so the stall ends. A fix would give each port its own fetch
       queue; not made, because the RTL of the release stays as it is.
     - ``+test=backpressure,write_credits`` asserts the rule while the held
       port has room (nothing of the held group leaves before the waiting
       write, other groups fetched within 9 cycles and answered within the
       unloaded time plus the channel's jitter). The same run asserts the
       stall, once on data group 2 and once on the table group. A write
       waits at the held port, and three reads of new lines of its group are
       queued, then two reads of new lines in each other group and, on the
       table group, a read that misses in the remap cache. For 300 cycles no
       port sends a command, although at least four of the reads have been
       taken. Once the credits return, the held port sends the waiting write,
       the first two fetches next and the third after them, with the remap
       miss's table fetch after the first two. The other groups' lines are
       fetched in request order, each once, and every read is answered with
       the right word. A copy of the RTL whose fetch queue swaps a blocked
       head with the entry behind it fails this run on both groups (the
       other three ports sent two commands each during the 300 cycles).

Speed grade vet_engine_1300
---------------------------

The plan for the 1.3 GHz grade (the same block with clk_core at 769 ps) was
reviewed from the statement of work, the plan with its section on the grade,
the draft limits of the grade and the constraints and records of the 851 ps
grade, hunting faults against the budgets, at the limits and at mode
changes.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - G1
     - The draft limits set the outside port delays at 40% and 50% of the
       shorter period (308 and 385 ps), below the statement of work's 340
       and 425 ps. The channel figure is the distance to the schedulers,
       which does not shrink with the clock.
     - serious
     - The grade keeps 340 and 425 ps. Inside the block rsp_ready then has
       404 ps (769 - 340 - 25) and a channel output 319 ps.
     - ``signoff/vet_engine_1300.limits.toml`` and the functional SDC, held by
       sign-off's sdc check in the early run of every CI landing; slack of
       the port paths in the layout checks of the grade
       (``runs/grade_1300_closure.rst``).
   * - G2
     - An added flop stage breaks the cycle counts that the interface states
       and the bench checks (copy read 10 edges after the probe fill, probe
       11 edges after the table fill, wake in 2 cycles, hit latency 8 of 9),
       for both grades.
     - serious
     - Paths are fixed inside their stage, by placement or by cell choice. A
       path that needs a new stage is recorded, since that changes the
       interface of both grades. rsp_ready takes no flop: the response queue
       forms its next state for both values of rsp_ready, which selects it.
     - The bench on the RTL at 769 ps and at 851 ps (12 runs each, hit
       latency 8 cycles, migration edge counts), and on both netlists in the
       gate-level runs of each grade's whole sign-off run.
   * - G3
     - The deficits were stated as 40 to 85 ps. The period drops by 82 ps, so
       every path with less than 82 ps of slack at 851 ps fails: rsp_ready
       about -34.8 ps, and the router's worst paths -42.7, -25.7 and
       -25.3 ps.
     - minor
     - Restated. The work was sized from the slack histogram of the first
       placement at 769 ps.
     - First placement at 769 ps with the flow of release 1.0: histogram and
       classes in ``runs/grade_1300_closure.rst``.
   * - G4
     - The plan said that the bench's round trips cover the longer channel.
       The 85.1 ns channel of the 851 ps grade is about 111 cycles at
       769 ps, which no run uses, and only the 400-cycle run bounds it.
     - minor, open in part
     - Restated. The bench is the same for both grades and cannot add a run
       while the grade is closed. Its workload takes the round trip as a
       plusarg, so the workload at 111 cycles is run outside the design
       file's runs. The repeat workload has a fixed 100 cycles, so its gap
       stays listed.
     - Workload and round-trip runs at 769 ps as they stand (100 to 107 and
       400 cycles), and ``make GRADE=1300 sim-workload-rt``: the workload at
       111 cycles, 996 per kcycle (2026-12-26). The repeat workload at 111
       cycles is not run.
