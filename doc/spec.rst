========================================================
vet_engine: virtualized-ECC translation engine, the plan
========================================================

The engine sits between one HBM channel's request queue and the check-word
storage of its stack. For every read or write of a 64-byte data line it finds
the check line that holds the line's 64-bit check word, orders the access
against others to the same check line, and moves whole check lines over four
credit-based channel ports, one per channel group of the stack. Reads return
their check word on the response port. Configuration and page migration arrive
on a register ring on its own clock.

We build the engine as one flat level, ``vet_engine``, in ASAP7 with clk_core
at 851 ps. It holds about 114,000 synthesized cells at 64 tracker slots (the
first estimate was 80,000; see Sizes and margins) and 16 SRAM macros. We do not harden
partitions. The whole engine fits one sign-off level, and its widest nets (the
tracker broadcast and the channel data) would all cross partition edges.

What the ports and registers show, to the level a testbench checks, is in
the interface document (vet_engine: ports, protocol, registers). This document
gives the design behind it. The data outcome is defined by the reference
model ``model/vet_model.py``: requests take effect in the order they were
accepted, a migration moves the 64 check lines of a page and rewrites its
table entry, reads of unmapped pages return 0 and writes to them are dropped.


Data flow
=========

A request enters at the west edge. The lookup reads the remap cache with the
request's data page number, compares tag and page lock, and forms the 40-bit
check line address {group, CPN, line}. The tracker matches that address
against every line in flight. A request that finds its line attaches to the
slot that holds it, otherwise it takes the lowest free slot and the slot
fetches the line. Each slot owns one line of the check-line buffer. Writes
merge their word into the buffer at once, and reads are answered from the
buffer, either at once or when the fill arrives. A dirty slot writes its line
back once its fill has arrived. The router steers fetches and write-backs to
the channel port of the line's group and brings fill beats back into the
buffer. Responses cross the die in one registered hop to the response FIFO at
the west edge.

Units
-----

============================  ========  ===============================================
Unit                          Region    Main state
============================  ========  ===============================================
Ingress and response queue    lookup    request register, 16-entry response FIFO
Remap cache                   lookup    8 fakeram_256x64 macros (4 banks, 2 ways, 256
                                        sets), LRU bits in flops, one demand miss and
                                        one prefetch outstanding
Page-lock table               lookup    32 entries {DPN, group, CPN, copying}, a
                                        circular queue compared with every request
In-flight tracker             tracker   TRACKER_SLOTS slots (64 planned)
Check-line buffer             buffer    8 fakeregfile_64x64 macros, line i belongs to
                                        slot i, lane w holds word w of every line
Router and channel ports      buffer    per port a 4-beat read FIFO, 2-beat write
                                        staging, command queue and credit counters
Migration sequencer           control   copy state, table rewrite
Ring interface and registers  control,  forwarder and packet assembler on clk_ring,
                              ring      registers and handshake on clk_core
============================  ========  ===============================================

Address fields, the remap entry, the table layout and the line layout are given
in the interface document (section Addresses and formats).

Pipeline
--------

A remap hit passes these stages, one cycle each:

======  ===============================================================
Stage   Work
======  ===============================================================
E0      Ingress register (the request pins' flops)
E1      Remap macro read, address from E0. Wakes the tracker and buffer
        regions.
E2      Tag and lock compare on the macro outputs, line address formed
E3      Tracker broadcast registers, four copies of 16 slots each
E4      Match against every slot and the requests in E5 and E6
E5      Allocate or attach, buffer word write
E6      Fetch command register toward the router
E7      Router arbitration register
E8      Channel command register (the chN_cmd pins)
======  ===============================================================

The command is at the port 8 cycles after the request handshake, one under the
limit of 9.

Tracker rules
-------------

A slot holds the 40-bit line address, its state (fetching, ready, writing
back), a word-written mask, a read-pending mask with one 10-bit tag for each
of the 8 words, and a dirty bit.

* A write goes into the buffer in E5 and sets its word's written bit. The
  fill writes only words not yet written, with the mask taken from the written
  bits of the same cycle.
* A read of a written word, or of any word of a filled slot, is answered in
  E5. A read of an unwritten word of a slot still fetching waits in the slot.
  Waiting reads of a filled slot are served by level, one a cycle.
* A request attaches only to the newest slot of its line, the tail. A slot
  that has a chained slot behind it takes no further request.
* A read of a word that already has a waiting read in the tail, and a write
  to such a word, take a free slot chained behind the tail (section Chained
  slots). The pipeline does not stall for them while a slot is free.
* The pipeline stalls at E5 when no slot is free for an allocation or a
  chain, when the tracker has no response credit left for a read it must
  answer, and when the fetch register cannot pass its command to the router.
  These are the only stalls of the tracker. The tracker may raise one a cycle
  early, which costs throughput only.
* A slot writes back when it is dirty and its fill has arrived. Reading the
  line out of the buffer clears dirty, so a write that attaches during the
  write-back sets dirty again and the slot writes back once more.
* One write-back is in flight at a time, over all four ports. Its buffer read
  does not wait for the port's ready. The line is held in the tracker's
  write-back register, with the address and id of its buffer read, until the
  port takes it, and the next write-back's buffer read may take place in that
  same cycle. A port takes a line when its write staging is free and its
  command queue has room, and the write command then stands in the port's
  command order ahead of every later command of that port. This is the one
  event that ends a write-back for the free rule, the hand-over and the
  migration steps below. A port whose staging or queue stays full (no
  write-beat or command credits) therefore holds back the write-backs of the
  other ports too, and through them chains and frees, until its credits
  return.
* Which dirty slot is read next is free. A stream of E5 response reads can
  hold back write-back and server reads for as long as it lasts, as an E5
  word write can hold a fill beat. We accept this, because every stated
  workload leaves idle read cycles.
* A slot is freed only when it is not dirty, no read waits, its port has
  taken its write-back line, no copy or sequencer operation holds it, no chained slot
  behind it still waits for its line, and no request in E4 or E5 matched it.
* The slot table is written at the end of E5. A request in E4 sees the
  allocation of the request in E5 through the E5 bypass. The E6 compare is
  kept as planned. The pipeline model shows it never changes a result while
  allocation is written at E5, so it is needed only if a later design moves
  the slot write past E5.
* One response leaves the tracker per cycle. An E5 read has priority over
  waiting reads, and a write-back buffer read takes a cycle with no response
  read.

Chained slots
-------------

A slot holds one waiting read per word, and a write may not overtake a
waiting read of its word. A second access to such a word therefore goes into
a new slot, chained behind the tail, and the chain completes in order after
the fill.

* The chained slot takes the same line address, issues no fetch and becomes
  the tail. Every later request to the line attaches to it. Only the tail
  counts as matched, for attaching and for the free rule.
* A waiting read of the word in the tail decides first: a read or a write of
  that word takes a chained slot even when the tail is filled or has written
  the word.
* The chain decision is taken in E4. The E5 bypass carries the new tail and
  the waiting and written bits that the request in E5 sets, so a request in
  E4 behind it resolves against the new tail.
* A write into the chained slot goes into its own buffer line and sets its
  written bit. The chained slot answers no read before it is filled, not even
  of a word that it has written, because an earlier read of that word may
  still wait in a slot ahead. Its reads wait, one per word, and a second
  access to a word with a waiting read chains a further slot.
* The chained slot is filled from the slot ahead of it instead of from a
  channel. This hand-over starts once the slot ahead is filled, has no
  waiting read and is not dirty, and its port has taken its write-back
  line, so its own reads have left and its write is in the port's command
  order. A chained slot may be freed before the slot ahead, and a new fetch
  of the line then follows that write on the same port. The tracker then copies the line ahead into the
  chained slot's line, except the words that the chained slot has written,
  with the mask taken from the written bits in the cycle of the lane's write.
  The chained slot counts as filled only when its hand-over has ended, that
  is when each of the eight words has been copied or found written, even if
  its own writes covered every word earlier. It then serves its waiting reads
  and writes back its own writes by the usual rules.
* The slot ahead is freed only once the chained slot counts as filled, and
  then by the usual rule. Its write-back is taken by the port before the
  hand-over starts, so the chain's write-backs leave in chain order and the
  channel's per-address order keeps memory right.
* Chains may be of any length.
* One hand-over runs at a time, and slots ready for one take turns in
  round-robin order. Each lane is read in a cycle when no response, server or
  write-back read uses its read port, and written in the next cycle. A lane
  whose write port is taken in that cycle by the E5 word write of another
  slot is read again. A lane that the E5 word write of the chained slot
  itself takes in that cycle is done, because the written word is newer.
  Fill beats wait in their read FIFO while a hand-over write uses their lane
  group.
* A migration copy never chains. It attaches to the tail like any request
  and retargets that slot once it is filled and idle. Requests to a page
  stall at E2 while it is copied, and the sequencer waits until no request
  for the page is in E3 to E5, so no slot is chained behind the copy.
* A core reset clears every slot and chain.

Why the order rules hold: the reads of one word in the slot ahead leave
before the hand-over, and the chained slot serves its reads only once filled,
so responses of reads to one word leave in acceptance order, also when a
write to the word comes between them. A read in the chained slot sees the
writes accepted before the chain, through the copied line, and those accepted
after it, in its own line.

A hand-over lane, like a fill beat, waits while the E5 word write takes its
lane. A requester that writes the same word of other lines in every cycle
could hold it indefinitely. We accept this: the stated workloads rotate the
word, and any cycle without a write to that lane lets the lane through.

Buffer ports
------------

Each lane macro takes one write a cycle. The E5 word write has priority on its
lane. Fill beats wait in their port's 4-beat read FIFO and drain into a lane
group (words 0 to 3 or 4 to 7) that is free in that cycle. Read data is
credit-based, so four ports returning beats in the same cycle lose nothing. A
read and a write of one buffer address in the same cycle return the old word.
Each lane's read port serves responses, write-back reads and hand-overs, and
is enabled only for them. The second testbench build (``make sim-gates``)
counts the reads at the lane macros against those three in every run that has
no core reset.

Remap cache
-----------

A remap miss squashes E0 and E1. The table line is fetched with id 64 on the
port of TABLE_GROUP. The fill writes the LRU way of the set, and the missing
request and those behind it replay in order from E1, because E2 compares the
macro outputs directly. When a request touches check line 0 of page P, the
lookup steals one E1 cycle to probe DPN + 1, modulo 2^33. On a miss it
prefetches that table line with id 65 and installs it in another stolen
cycle. A sequential
stream then finds each new page cached, at a cost of two bubbles in 512
requests.

One page is never cached twice: a demand miss for a page whose prefetch is
outstanding waits for it, and every install overwrites a way that already
holds the same tag. Unmapped entries are never installed. After every core
reset, and after every write of TABLE_BASE or TABLE_GROUP, the lookup sweeps
the 256 rows of all eight macros to invalid before the next lookup, with
req_ready low. The sweep also clears the LRU bit of every set, so the first
install into a set after a sweep writes way 0.

Unmapped pages
--------------

An entry with valid = 0, or with a tag that differs from DPN[32:10], means the
page is not mapped. The request passes to the tracker marked unmapped. A read
is answered with 0 without a slot or fetch, a write is dropped, and both are
counted in STATUS[31:16].


Migration
=========

A MIGRATE ring command enters the page-lock table as queued, which blocks
nothing. The sequencer takes entries in order, one at a time:

1. The head entry becomes copying. A request to the page taken from this
   edge on stalls at E2. Requests to the page that are already in the
   ingress queue are marked at this edge and pass the lock compare with the
   old mapping, however long they wait before E2.
2. The sequencer waits two cycles, then until no demand or prefetch table
   fetch is outstanding, no marked request is left in the ingress queue and
   no request for the page is in E3 to E5.
3. It probes the old entry from memory with id 66. An unmapped page skips the
   copy.
4. It injects 64 copy operations into the request stream at the E2 output,
   ahead of waiting requests. Each attaches to or allocates the slot of the
   old line like a whole-line read. Once the fill has arrived and its waiting
   reads are served, the slot is retargeted to the new line, marked dirty in
   every word and written back. A copy completes when its port takes that
   write-back.
5. It injects a write of the new entry into the table line, through a slot
   (read, merge, write back), and waits for its port to take the write-back.
6. It writes the new entry into the remap cache, frees the lock entry and
   counts the migration.

While any entry is copying, the lookup issues no prefetch, a prefetch fill
that arrives while any entry is copying is dropped, and a demand fill of a
mapped entry is installed. The lock stall has priority over a remap miss.
When the stall ends, the stalled request and those behind it replay from E1,
so they read the rewritten entry.

The plan had the lock table hold only the page and its state, and let the
stalled request continue from E2 when the lock cleared. We decided otherwise:
the lock table holds the target group and CPN (it is the command queue), and
the stalled request replays from E1, because a request that read the macro
before the cache update would otherwise use the old mapping. The pipeline
model finds that case when the replay is removed.


Clocks and regions
==================

================  ========  ==================================  =========================
Clock             Period    Pin                                 Domain
================  ========  ==================================  =========================
clk_core          0.851 ns  southwest corner, clock spine       all four regions
clk_ring          10 ns     south edge, asynchronous to         ring forwarder and packet
                            clk_core                            assembler
clk_scan          10 ns     south edge                          both trees, shift mode
                                                                only
================  ========  ==================================  =========================

Two modes are timed: ``func`` (scan_mode = 0, scan_en = 0) and ``shift``
(scan_mode = 1, scan_en = 1, clk_scan on both trees). A clock mux beside each
clock pin selects clk_scan when scan_mode is set. No other clock is created in
either mode.

The same RTL is also signed off as a second level, ``vet_engine_1300``, with
clk_core at 0.769 ns for parts that run the clock spine at 1.3 GHz. Outline,
pins, macros, scan chains, regions and every cycle count of the interface are
those of vet_engine, and the port budgets outside the block are the same in
nanoseconds, so the time inside the block is 82 ps shorter. Its timing is
closed by synthesis at the shorter period, SLVT cells swapped in by setup
repair and a setup step in the ECO stage, not by changes to the RTL
(``runs/grade_1300_closure.rst``). The integration notes list what differs
at the boundary.

Trunk and regional gates
------------------------

The clk_core tree is a planned trunk. From the corner pin and its mux, a
buffered trunk on M6 and M7 with double width and spacing runs to a hub in the
middle of the die. Four branches of equal delay leave the hub for the four
regional gates (ICGx cells with their SE pin on scan_en), placed at the region
taps. Below each gate the tree builder makes a leaf tree, with the clock wire
estimated on M5.

=====================================  =============  ===============
Point                                  First target   Limit
=====================================  =============  ===============
Hub                                    110 ps
Each regional gate's clock pin         160 ps
Flops and macros, mean                 330 ps
Flops and macros, latest                              380 ps
Skew over all clk_core flops, macros                  60 ps
Each region's gate and mean sink       trunk plan     within 25 ps
=====================================  =============  ===============

Times are at SS. The trunk plan document keeps the numbers, and the routed
design is measured against them.

The 380 ps insertion and 60 ps skew limits are clk_core's. They come from the
controller's clock spine, which the parent balances against the block's
insertion delay at 851 ps. In shift mode the same sinks are clocked by
clk_scan, a 10 ns clock from a tester that the parent does not balance
against the spine, through its port buffer ahead of the mux. Its insertion
delay is therefore reported, not bounded at 380 ps, and only its skew is held
to 60 ps, because skew is what hold in the shift paths depends on.

Gate enables
------------

Each regional gate's enable is one flop, placed beside the gate on an ungated
leaf of the same tap. Its input is the OR of the synchronized core reset, the
region's busy flags and its wake inputs, or an idle counter that holds the
region on for IDLE_CYCLES cycles after the last busy cycle. A region therefore
runs through every reset, while it holds work, while any input can still
arrive for it, and for IDLE_CYCLES (reset 16) idle cycles after. The three
datapath regions share one busy term, so a pulse between them is never lost.
The control region sleeps on its own and talks to the datapath only while its
busy keeps the datapath running.

The lookup wakes on req_valid, captured by an ungated flop. The request
handshake of the present cycle (req_valid and req_ready) is a wake input too,
because a request taken at the coming edge is work that no busy flag shows
yet. req_ready comes from an ungated flop and is low while the lookup
sleeps, so a sleeping engine takes its first request two cycles after
req_valid rises. The core-side
synchronizer of the ring handshake sits on the ungated leaf at the control tap
and its output wakes the control region. Ungated flops are limited to these,
the enable flops, the reset synchronizers and the ring domain, so at least 90%
of flops sit behind a gate.


Resets
======

core_rst_n and ring_rst_n are active low, asynchronous at the pins, and
synchronized by two flops in their own domain. All other flops use
synchronous reset, because the kit's scan flops have no asynchronous reset,
so each clock must run during its reset.

* Every register the core uses (table base and group, idle count, the lock
  table with accepted migrations) lives on the core side and is cleared only
  by a core reset.
* A ring reset alone clears the forwarder, the packet assembler and its half
  of the command handshake, and through a synchronized copy realigns the core
  half. The core keeps serving requests and keeps its registers and commands.
* A core reset alone clears every clk_core flop. The ring forwarder keeps
  passing bytes, and the ring side drops any held command when it sees the
  core reset through its own synchronizer, so no command from before a core
  reset runs after it.
* The channel schedulers sit in the controller's core reset domain and are
  reset with core_rst_n. The engine ignores read data and credit pulses while
  in reset. No port accepts a transfer while the logic behind it is in reset.

The minimum lengths (core_rst_n 4 Tr + 3 Tc, 42.553 ns or 51 clk_core cycles,
and ring_rst_n 3 Tr, 30 ns) and their derivation are in the interface
document, section Resets.


Scan
====

Scan is full, with 16 chains: 15 on clk_core and one on the ring domain. The
clk_core chains are balanced in length and ordered by placement, so each
stays inside one region where the region's flop count allows. No chain crosses
a clock domain or ends on the first stage of a synchronizer. Chains invert,
because the SDFHx cells have only QN. scan_in and scan_out sit on the south
edge. On the first netlist the chains held 1,914 or 1,915 flops on clk_core
and 402 on clk_ring (run record "Floorplan, grid and placement on the first
netlist", section Placement).


Floorplan
=========

The outline is an east-west rectangle of about 1.2:1 at 63% starting
utilization. The plan's budget gives about 203 x 170 um (see Sizes and
margins). The exact outline is set from the synthesized area and fixed at RTL
freeze. The first trial netlist, with several units still incomplete, gave a
core of 224.964 x 187.650 um, and the region boxes below were widened to match
(run record "Floorplan, grid and placement on the first netlist", sections
Outline and Region check). The boxes in the table are those of the plan.

========  =====================  ==============================================
Region    Box (um)               Content
========  =====================  ==============================================
Lookup    x 0 to 90              eight remap macros in two rows of four, flush
                                 with the north and south core edges. Each row
                                 holds two banks, and the two ways of a bank
                                 face each other across a 10 um pin channel.
                                 The south row starts 8 um east of the corner
                                 for the clock pin, mux and trunk root. Ingress,
                                 lock table, LRU and response FIFO between the
                                 rows beside the west pins.
Tracker   x 90 to 148, y 36      slots in four quadrants around the broadcast
          to 170                 registers and the trunk hub
Control   x 90 to 148, y 0 to    sequencer, registers and the ring domain,
          36                     beside the ring and scan pins
Buffer    x 148 to 203           eight buffer macros in two columns of four,
                                 pins facing the router, then the channel
                                 ports and their FIFOs against the east edge
========  =====================  ==============================================

These boxes are first estimates. The floorplan script checks each region's
synthesized cell area against its box at the target density before placing.
Macros are placed by script with 2 um halos, on the manufacturing grid, flush
with the core edge where they meet it, and block M1 to M4 only, so the trunk
and long wires cross them on M5 to M7. The script finds objects by query.

=====================  =====  ==================================================
Pins                   Edge   Order
=====================  =====  ==================================================
req_*, rsp_*           west   interface order
ch0 to ch3             east   port 0 at the north, about 42 um of edge each, M4
                              and M6
ring_*, scan_*         south  beside the control region
clk_core               south  at the southwest corner, next to the mux
other clocks, resets   south  near the control region
=====================  =====  ==================================================

M1 to M7 carry signals and clocks. M8 and M9 carry the grid.


Power
=====

The grid has M1 and M2 rails, M5 and M6 straps, and M8 and M9 straps that are
the block's supply pins. Macros get M5 straps over their M4 pins. M6 and M8
run the same way, so short M7 straps under each M9 strap carry the via stack.
The static IR drop limit is 3% per rail (21 mV at the nominal 0.7 V) at the
workload's power, taking 3 mW for each 256x64 macro and 2 mW for each 64x64
macro at full rate (40 mW for the 16 macros). We estimate 90 mW in all, about
2.6 W/mm2 over a 0.0345 mm2 core, or about 130 mA per rail. The grid pitch and
the M9 feed points are designed for it in the Power plan document and given
to sign-off as the power sources. The drop is estimated at the floorplan,
before routing. All power figures are estimates that rest on the typical-only
SRAM models.


Sizes and margins
=================

Flops
-----

==================  ======  ===================================================
Unit                Flops   Derivation
==================  ======  ===================================================
Tracker             9,300   64 slots x 141 bits (address 40, state 2, written
                            8, read-pending 8, tags 80, dirty, copy and
                            sequencer flags, fill beats), plus 4 broadcast
                            copies of about 60 bits
Channel ports       7,000   read FIFOs 4 x 4 x 256 = 4,096 data bits plus ids,
                            write staging 4 x 2 x 256 = 2,048, command queues
                            and credit counters about 800
Lookup              5,000   lock table 32 x 68 = 2,176, response FIFO
                            16 x 74 = 1,184, LRU 4 x 256 = 1,024, pipeline
                            registers about 600
Control and ring    1,000   sequencer, registers 160, ring forwarder
                            16 x 9 = 144, packet assembler and handshake
Total               22,300
==================  ======  ===================================================

The lock table holds the target group and CPN (68 bits an entry, where the
plan counted 35), which adds about 1,050 flops to the lookup. The total stays
near the plan's 22,000.

The trial synthesis of the complete RTL (run record "Trial synthesis at 64
tracker slots") held 26,972 registers, 23% above this budget. The tracker
(per-word read tags alone take 5,120 flops), the channel ports (8,695 flops
with their pin registers and write staging) and the lock table (2,230) hold
most of the difference. We correct the flop budget to about 27,000 instead of
shrinking the design, for the reason given under TRACKER_SLOTS.

Cells and area
--------------

The 80,000-cell figure is an estimate at 64 slots. At about 0.35 um2 for a
scan flop and 0.11 um2 for an average other cell, 22,300 flops and about
58,000 other cells take about 14,200 um2. The macros take 7,490 um2 (eight
16.72 x 42 um and eight 8.36 x 28 um), and their 2 um halos about 3,300 um2
more. At 63% the core is 14,200 / 0.63 + 7,490 + 3,300, about 33,300 um2,
which we round up to 34,500 um2 for pin channels. At 1.2:1 that gives
203 x 170 um.

TRACKER_SLOTS
-------------

TRACKER_SLOTS is the sizing parameter, 64 planned. Each slot owns one buffer
line and the buffer holds 64 lines, so this architecture takes 16 to 64 slots.
The statement of work allows up to 80 after trial synthesis, but a slot beyond
64 could never hold data, so we do not use that range. If trial synthesis at
64 slots lands far from 80,000 cells, the planned size is corrected instead.
The trial synthesis at 64 slots gave 113,646 cells, 42% above the 80,000 of
the first estimate. About 27,600 of them are inverters, because the only flops
with a scan twin (DFFHQNx and SDFHx) have an inverted output alone. A trial at
32 slots gave 89,172 cells. We keep 64 slots and correct the planned size to
about 114,000 synthesized cells, because fewer slots cannot carry the
specified workload. A sequential slot lives about one round trip plus ten
cycles and serves 8 requests, so one request per cycle at a round trip of 400
cycles needs about 410 / 8 = 52 slots, and 32 slots would give about 620
requests per kcycle there. Sign-off fits this machine up to about 110,000
synthesized cells in one level, so the whole sign-off run is made with fewer
parallel jobs, and the layout must keep repair and hold buffers low.

Port budgets
------------

Port budgets count from the mean clock arrival at the port registers, so the
launch latency cancels.

* Request and response: 851 - 340 - 25 = 486 ps. The only port that drives
  logic directly, rsp_ready, reaches the response register's load enable
  through one mux level in that time. Every other port has a flop next to the
  pin.
* Channel outputs: 851 - 425 - 25 = 401 ps for clock-to-output (about 70 ps
  for an x4 scan flop at SS), the output buffer, wire and about 35 ps of derate
  on the latency.
* Port registers must sit within about 40 ps of the mean arrival, which
  sign-off checks.

Remap read
----------

The remap macro's clock-to-output is 240 ps (the typical view with 10% derate,
an estimate). Tag compare and way select in E2 therefore have about
851 - 240 - 25 - 35 (setup) = 551 ps.

Enable path
-----------

The enable flop's clock arrives at leaf latency (330 ps) and the gate's at
tap latency (160 ps), so the enable path loses about 170 ps and has
851 - 170 - 25 - 45 (gate setup) = 611 ps for clock-to-output and wire.

Long wires
----------

There is a flop stage at each region boundary. The response word crosses the
die from the buffer to the west edge in one registered hop.

Throughput
----------

A slot lives one channel round trip plus about ten cycles. A sequential stream
shares one slot among 8 requests, so at one request a cycle it holds
(RT + 10) / 8 slots, and 64 slots sustain the full rate up to RT = 64 x 8 - 10,
about 500 cycles. Random traffic takes a slot for each request, and the rate
is then 64 / (RT + 10), 0.58 a cycle at RT = 100.

The workload loses two stolen E1 cycles per page of 512 requests for the
prefetch, 3.9 per thousand, which leaves about 996 per kcycle against the goal
of 990. With half the requests writes, nearly every check line is also written
back, so a port sees two commands per eight requests. Command credits that
return 4 cycles after use keep that rate with 16 credits.

The repeat workload accesses every data line twice in a row, so a check line
takes 16 requests. In a read-read or read-write pair whose first read waits,
the second access takes a chained slot. Counted over every sequence of the
four pair kinds, a check line holds one fetching slot and 4.0 chained ones,
and 3.375 of its slots write back. That is 6.75 write beats and 4.4
commands in 16 cycles on one port, within the port's rate and the 16 command
credits. Chains complete one link after another. A link takes the reads
ahead, the write-back's buffer read and its taking by the port, and a
hand-over of 2 to 3 cycles, because response reads and E5 word writes take a
lane in about half the cycles each. That is about 8 to 10 cycles a link, with
the one hand-over unit busy about three quarters of the time. A slot
therefore lives about RT + 48 cycles, and at RT = 100 the tracker holds about
5 x 148 / 16 = 46 slots of 64. The one write-back in flight carries 3.375
lines in 16 cycles, about half its rate. The workload crosses a page every
1,024 requests, so the prefetch costs two cycles in 1,024, and we expect
about 998 per kcycle.

Latency
-------

The handshake captures the request into E0 at edge 0. Each of E1 to E8 adds
one edge, so chN_cmd_valid is high after edge 8, one under the limit of 9.


Model checking
==============

The ordering rules are model-checked in two Murphi models with Rumur
(v2025.02.02, 4 threads, ``make -C model/murphi``), written from this plan
while the tracker and sequencer RTL was being written.
Both check ownership (in messages.m never two slots for one line, in
pipeline.m the slots of one line form one chain and only its tail takes a
request), data (every read returns
the last write accepted before it, and memory holds every write once the model
has drained), order (requests reach E5 in acceptance order, and the channel's
per-address order is relied on, not assumed away) and deadlock (every state
can drain).

messages.m
  The messages between the lookup and sequencer, the tracker slots and one
  channel: fetch, fill, write-back, free, the remap demand fetch and fill, the
  probe, the copy and the table rewrite. The channel keeps one queue per
  address, so it reorders different addresses only, and delivers fills of
  different ids in any order. A message that its receiver does not expect is
  an error. Deadlock detection is "stuck", with a self-loop only in the
  drained state.

pipeline.m
  The pipeline E0 to E6, cycle by cycle, with the remap entry, the lock entry,
  the slots, the buffer lanes, the read FIFO, the response credit, the
  write-back register and the sequencer. It has only the stalls and bypasses
  listed in Tracker rules, with chained slots and their hand-over lane by
  lane. The write-back read may go to any dirty slot that is ready for one,
  because slot indexes are arbitrary. Channel events and the requester run
  between clock steps. Deadlock detection is "stuttering", and the drained state toggles a
  flag so that only a state that never drains is reported.

Both use the smallest size at which requests collide: one data page of two
check lines of two words, old and new check pages, one table line, two slots
(three in pipeline.m, so that a chain of two can form behind a head),
three requests with check word values 0 and 1, one migration and (in
messages.m) one remap eviction. Idle fields are undefined. messages.m keeps
the stall on a word with a waiting read, because chains stay inside the
tracker and do not change its messages.

Results
-------

=================================  ===========  ===========  ========  ========
Run                                States       Rules fired  Time      Verdict
=================================  ===========  ===========  ========  ========
messages.m, verifier run alone     5,029,215    21,399,011   23 s      no error
pipeline.m, verifier run alone     27,920,681   103,452,354  253 s     no error
messages.m, ``make``               5,029,215    21,399,011   24 s      no error
pipeline.m, ``make``               27,920,681   103,452,354  277 s     no error
pipeline.m, hand-over after the    27,917,957   103,442,474  270 s     no error
port takes the line, ``make``
=================================  ===========  ===========  ========  ========

Neither model found an error in the rules as this document states them. The
``make`` run builds and runs both models in 5 min 17 s, on a machine running
other jobs (load average about 9). pipeline.m then had 23 s left under the
300 s limit, so a loaded machine can push it past the limit and fail the
run. The last row is pipeline.m alone after the hand-over's wait for the
port (load average about 10). The Makefile was
also seen to fail, on a model with a removed rule and on a time limit of 5 s.

Every cover statement of both models was hit (migration drained with the new
mapping, a request held on the lock, every slot busy, a chain formed, a
hand-over completed, a chain of length 2, an E5 write meeting a hand-over
lane, a write into a slot being
written back, a fill beat waiting for its lane, E4 matching the request in
E5, a table fill arriving while copying).

Each check was seen to fail. We removed one rule at a time and ran the model
again (the mutant runs, same tool and threads). The pipeline.m rows down to
the response credit stall were run on the model before chained slots were
added, the rows from the hand-over mask on the present model:

=============================================  =========  ==============================
Rule removed                                   Model      Result
=============================================  =========  ==============================
Fill writes only unwritten words               both       read returns stale data
Free needs not dirty                           messages   waiting read returns stale data
Stall on a word with a waiting read            both       waiting read returns stale data
Per-address order in the channel               messages   two reads with one id
Sequencer completion                           messages   deadlock
Wait for table idle before the probe           messages   request uses a stale mapping
No free while E4 or E5 matched the slot        pipeline   attach to a freed slot
No free while E4 matched the slot              pipeline   attach to a slot that lost its
                                                          line
Replay from E1 after the lock stall            pipeline   request uses a stale mapping
Lock stall at E2                               pipeline   attach to a slot that lost its
                                                          line
E5 bypass                                      pipeline   two slots for one line
Write during write-back sets dirty again       pipeline   memory misses a write
Response credit stall                          pipeline   credit count out of range
Hand-over write masked by the written bits     pipeline   waiting read returns stale data
Free waits for the hand-over                   pipeline   hand-over reads a freed slot
Hand-over waits for no waiting read ahead      pipeline   responses of reads to one word
                                                          out of order
Hand-over waits for the slot ahead not dirty   pipeline   write-backs of one chain out
                                                          of order
Displaced hand-over lane read again            pipeline   read of an undefined word
Fill beat yields to a hand-over write          pipeline   two writes on one lane
E5 bypass to a chained slot                    pipeline   attach behind the tail
Requests attach only to the tail               pipeline   attach behind the tail
Chained slot answers reads only once filled    pipeline   responses of reads to one word
                                                          out of order
Waiting read in the tail decides first         pipeline   responses of reads to one word
                                                          out of order
Chained slot filled only when its hand-over    pipeline   memory misses a write
ends
=============================================  =========  ==============================

The early-fill mutant fails on three requests: a read of word 0 waits in the
head, a write of word 0 chains a slot, and a write of word 1 completes it.
The chained slot then counts as filled, writes back and is freed before the
head, so the head becomes the tail again with stale data. The "not dirty"
mutant survived while the model's write-back pick went to the lowest slot,
and fails since the pick is free.

Some rules of the plan were not needed in the models. Each mutant below ran
to the full state space without an error:

=============================================  =========  ===========  =======
Rule removed                                   Model      States       Time
=============================================  =========  ===========  =======
Drop a table fill for a locked page            messages   5,029,215    22 s
Retarget only after waiting reads are served   messages   5,359,641    25 s
E6 bypass                                      pipeline   26,821,912   179 s
Wait for table idle                            pipeline   27,806,104   171 s
Wait until no page request is in E3 to E5      pipeline   27,194,010   176 s
Two settle cycles after the lock starts        pipeline   25,573,974   166 s
=============================================  =========  ===========  =======

* The table fill drop is covered by the wait for table idle together with the
  lock stall, which comes before a miss.
* The wait for table idle is not needed in pipeline.m, where the table fill
  lands in the cycle after the channel reads the line. messages.m needs it,
  because there a fill may arrive after the whole migration. We keep both
  guards.
* The E6 bypass never changes a result while allocation is written at the
  end of E5.
* The copy enters E3 behind any request already past the lock compare and
  attaches to its slot, so the wait for E3 to E5 adds nothing in the model.
* The RTL needs the settle cycles because its table-idle flag is registered.
  The model has no such delay.
* A waiting read is served from the same buffer line before or after the
  retarget.

Decisions the models made
-------------------------

The plan left these open. The RTL follows the same choices:

* A waiting read is served only after both beats have landed.
* E5 responses have priority over waiting reads, and a write-back buffer read
  takes a cycle without a response read.
* A read that must answer stalls at E5 when no response credit is left.
* The buffer read of a write-back clears dirty, and the port takes the line
  later. A copy or table write completes when the port takes its
  write-back.
* A free is decided on the state at the start of the cycle, and a freed slot
  is allocated again at the earliest in the next cycle.
* E0 takes no request while a remap miss is outstanding.
* A new check page must not be in use by another page. The engine does not
  check this, and the models assume it.

What the models leave out
-------------------------

* Remap sets, ways, LRU and the prefetch (id 65). The false hit of
  finding DR3 needs two pages in one set and is left to its directed test.
* Unmapped pages other than the probe's, resets, the ring, the register
  crossing and the lock queue beyond one entry.
* Chains longer than two slots behind a head, more than one lane group per
  fill beat (a word stands for a lane group), and the round-robin turn of
  hand-overs: with three slots at most one slot is ever ready for a hand-over
  (an assertion run on that claim found no error in 27,920,681 states).
  A chained slot's own E5 write that counts a lane as done has no mutant of
  its own.
* Command and write-beat credits, four ports (one port is modelled), the
  buffer read latency and the replay path through E1 (the model replays
  through E0, one cycle later, in the same order). The one port takes a
  write-back line at any cycle, so the model holds a line at the port for
  any number of cycles, but the coupling of ports through the one
  write-back in flight is not modelled.
* The model did not find the case of a chained slot freed while the write of
  the slot ahead still waited at the port (design review, S6). It came from
  the review, and the model's hand-over waits for the port since.

Counterexamples as tests
------------------------

Each failing run above gives a directed testbench case:

* Write a word, let the fill arrive, then read it back (fill mask).
* Read a word that waits for its fill, then write the same word in the next
  cycle; the read must return the old word (waiting-read stall).
* Two reads of one word back to back while the fill is outstanding.
* A write attaching to a slot in every cycle from its write-back buffer read
  to its acceptance by the router, then a read through a new fetch.
* A read and a write to another word of a line in the cycle the slot would be
  freed (E4 and E5 match).
* A migration command while a demand table fetch is outstanding, with the
  table fill delayed by 300 cycles; the next request must use the new
  mapping.
* A request held on the page lock in E2 while the cache update and the unlock
  happen, and one in E1 in the cycle of the cache update; both must use the
  new mapping.
* Two requests to one new line back to back (E5 bypass).
* rsp_ready low for 100 cycles under read hits, so the response credits run
  out.


Verification
============

The specification and the reference model come before the RTL. The
self-checking testbench is written from the interface document and uses the
reference model's rules in its own scoreboard. Its workload run measures the
throughput goal and gives the activity for power. The directed latency run
measures the latency goal. Other runs cover the resets at their minimum
lengths, alone and together, from a random start and in every cycle of a
clock crossing, and the directed cases of the design review.

Our own scripts cover what sign-off does not measure: utilization and
floorplan rules, scan chains and a shift simulation through every chain, a
four-state reset simulation, insertion delay and skew at flops and macros,
region arrivals against the trunk plan, the share of gated flops and the SLVT
share (at most 28% of cells).
