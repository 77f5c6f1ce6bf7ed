======================================
vet_engine: ports, protocol, registers
======================================

The engine takes read and write requests for 64-byte data lines from one HBM
channel's request queue. For each request it finds the check line that holds
the line's 64-bit check word, reads or merges that word, and moves whole check
lines over four credit-based channel ports, one for each channel group of the
stack. Reads return their check word on the response port. Configuration and
page migration arrive on a byte-wide register ring that runs on its own clock.

A testbench built from this document and the reference model
(``model/vet_model.py``) can check every transfer. Times are in cycles of the
clock named for the port. A transfer takes place at a rising edge where
valid and ready (or valid alone, for credit-based ports) are sampled high.


Ports
=====

Clocks, resets and test
-----------------------

=============  =====  ===  =========  ==========================================
Port           Width  Dir  Clock      Meaning
=============  =====  ===  =========  ==========================================
clk_core       1      in   (clock)    Main clock, 851 ps, from the controller's
                                      clock spine
clk_ring       1      in   (clock)    Ring clock, 10 ns, asynchronous to clk_core
clk_scan       1      in   (clock)    Scan shift clock, 10 ns, used only when
                                      scan_mode is 1
core_rst_n     1      in   async      Core reset, active low, asserted
                                      asynchronously, synchronized inside
ring_rst_n     1      in   async      Ring reset, active low, asserted
                                      asynchronously, synchronized inside
scan_mode      1      in   static     1 selects clk_scan on both clock trees
scan_en        1      in   clk_scan   1 shifts the scan chains and opens every
                                      clock gate
scan_in        16     in   clk_scan   Scan chain inputs
scan_out       16     out  clk_scan   Scan chain outputs
=============  =====  ===  =========  ==========================================

In functional mode scan_mode and scan_en are held at 0. scan_out is
meaningful only in shift mode.

Request and response
--------------------

=============  =====  ===  ========  ==============================================
Port           Width  Dir  Clock     Meaning
=============  =====  ===  ========  ==============================================
req_valid      1      in   clk_core  A request is offered
req_ready      1      out  clk_core  The engine takes the request at this edge
req_write      1      in   clk_core  1 write, 0 read
req_addr       48     in   clk_core  Byte address of the 64-byte data line
                                     (bits 5:0 are ignored)
req_tag        10     in   clk_core  Returned unchanged with a read's response
req_check      64     in   clk_core  Check word of a write (ignored for reads)
rsp_valid      1      out  clk_core  A response is offered
rsp_ready      1      in   clk_core  The receiver takes the response at this edge
rsp_tag        10     out  clk_core  req_tag of the read
rsp_check      64     out  clk_core  Check word read
=============  =====  ===  ========  ==============================================

Channel ports
-------------

Each of the four ports (N = 0 to 3) has the same signals. Port N serves
channel group N.

================  =====  ===  ========  ===========================================
Port              Width  Dir  Clock     Meaning
================  =====  ===  ========  ===========================================
chN_cmd_valid     1      out  clk_core  One command this cycle, spends a command
                                        credit
chN_cmd_write     1      out  clk_core  1 write of a whole line, 0 read of a line
chN_cmd_addr      38     out  clk_core  Check line address in the group,
                                        {CPN[31:0], line[5:0]}, or a table line
chN_cmd_id        7      out  clk_core  Command id (see `Command ids`_)
chN_cmd_credit    1      in   clk_core  Returns one command credit per cycle high
chN_wr_valid      1      out  clk_core  One write beat this cycle, spends a
                                        write-beat credit
chN_wr_data       256    out  clk_core  Write beat
chN_wr_credit     1      in   clk_core  Returns one write-beat credit per cycle
                                        high
chN_rd_valid      1      in   clk_core  One read beat this cycle, spends a
                                        read-beat credit held by the channel
chN_rd_id         7      in   clk_core  Id of the read command the beat answers
chN_rd_data       256    in   clk_core  Read beat
chN_rd_credit     1      out  clk_core  Returns one read-beat credit per cycle
                                        high
================  =====  ===  ========  ===========================================

Register ring
-------------

================  =====  ===  ========  ===========================================
Port              Width  Dir  Clock     Meaning
================  =====  ===  ========  ===========================================
ring_in_valid     1      in   clk_ring  A packet byte this cycle
ring_in_data      8      in   clk_ring  Packet byte
ring_out_valid    1      out  clk_ring  A forwarded byte this cycle
ring_out_data     8      out  clk_ring  Forwarded byte
================  =====  ===  ========  ===========================================


Addresses and formats
=====================

A request address is split as follows. A data page is 32 KiB and maps to one
4 KiB check page of 64 check lines. One check line holds the eight check words
of eight consecutive data lines.

===================================  ====  ===========================
Field                                Bits  Source
===================================  ====  ===========================
Data page number (DPN)               33    req_addr[47:15]
Check line within the check page     6     req_addr[14:9]
Check word within the check line     3     req_addr[8:6]
Remap bank                           2     DPN[1:0]
Remap set                            8     DPN[9:2]
Remap tag                            23    DPN[32:10]
===================================  ====  ===========================

Remap entry
-----------

A remap entry is 64 bits, the same in memory and in the remap cache.

=======  ==============================================================
Bits     Field
=======  ==============================================================
63       valid
62:57    reserved, written as 0 and ignored on read
56:34    tag, DPN[32:10] of the page the entry maps
33:32    channel group of the check page
31:0     check page number (CPN)
=======  ==============================================================

The remap table lives in memory on channel group TABLE_GROUP, eight entries
to a 512-bit line. The entry of page DPN is word DPN[2:0] of the table line at
channel address TABLE_BASE + DPN[32:3] (a 38-bit sum that wraps).

A page is mapped when its entry has valid = 1 and a tag equal to DPN[32:10].
Its check word then lives on channel port ``group`` at channel address
{CPN, req_addr[14:9]}, as word req_addr[8:6] of that line.

Line and word layout
--------------------

A 512-bit line moves as two 256-bit beats, beat 0 first. Beat 0 carries words
0 to 3 and beat 1 words 4 to 7. Word w sits in bits [64*(w mod 4) +: 64] of
beat w/4. Table lines use the same layout, with entry DPN[2:0] as the word.


Request and response
====================

Both ports use a valid/ready handshake. The side that drives valid holds valid
and every payload signal unchanged until the transfer. valid never waits for
ready.

req_ready is driven by a flop. It is low:

* while core_rst_n is asserted, and until the remap cache sweep after the
  reset has finished (`Remap cache sweep`_),
* during a sweep after a write of TABLE_BASE or TABLE_GROUP,
* while the lookup region sleeps. A sleeping engine takes its first request
  at the second rising edge after the edge that first samples req_valid
  high.

It may also be low while the pipeline is stalled (no free tracker slot, no
response credit, a page lock, a remap miss and its replay). The testbench must
not assume a request is taken in any given cycle, only that the rate goals
below are met.

Every accepted read gets exactly one response. A write gets none. Writes are
posted: their effect is seen by every later read and in memory once the
engine has written the line back.

rsp_valid and the response payload come from the response register. rsp_ready
drives that register's load enable through one mux level, so a response is
never repeated or dropped, and the engine can send one response in every cycle
in which rsp_ready is high. The engine holds up to 16 responses when rsp_ready
is low. It never withdraws rsp_valid before the transfer.

Responses carry the request's tag and are not in request order in general.
The engine does not look at tags, and two outstanding reads may carry one tag,
but only unique tags let the receiver tell their responses apart.


Channel ports
=============

Every command moves one 512-bit line. A read command is answered by two read
beats with the command's id. A write command is followed by two write beats,
beat 0 then beat 1.

Credits
-------

Each port keeps three credit counts. A credit input returns one credit in each
cycle in which it is high.

=================  ==============  =======================  =======================
Credit             Count at reset  Spent by                 Returned by
=================  ==============  =======================  =======================
Command            16              chN_cmd_valid (engine)   chN_cmd_credit
                                                            (channel)
Write beat         32              chN_wr_valid (engine)    chN_wr_credit (channel)
Read beat          4               chN_rd_valid (channel)   chN_rd_credit (engine)
=================  ==============  =======================  =======================

Rules for each port:

* The engine sends a command only while it holds a command credit, and a write
  beat only while it holds a write-beat credit. The channel must never return
  more credits than were spent.
* The channel starts with 4 read-beat credits at the end of every core reset.
  The engine does not pulse chN_rd_credit for them. It pulses chN_rd_credit
  once for each beat that leaves its 4-beat read FIFO, at most once a cycle.
  The channel sends a beat only while it holds a read-beat credit. Read beats
  are never refused or lost, even when all four ports return beats in the same
  cycle.
* A command credit stands for a place in the channel's command queue. The
  channel returns it when the command leaves that queue, not when the access
  completes, to avoid limiting the engine to 16 accesses per round trip.
* Write-backs leave the tracker one at a time over all four ports. A port
  without write-beat or command credits therefore holds back the write-backs
  of every port until its credits return, and through them chained slots,
  frees and finally req_ready. No write command leaves a port without the
  two write-beat credits of its line. A port keeps its commands in order, so
  a write waiting there for credits also holds back every later command of
  that port: the group's fetches and, on the table group, every remap miss.
  Fetches on the other ports go on while free slots remain and the held
  port has room for the fetches sent to it. It takes two fetches behind its
  waiting write. A further fetch to its group, or on the table group a
  further remap miss, then waits at the head of the tracker's fetch queue,
  which serves all ports in order, so no port gets a fetch until the
  credits return. While the held port has room, a read to
  another group that hits in the remap cache and finds a free slot is
  at its port within the 9 cycles of a remap hit
  (`Throughput and latency`_), and its response is no later than on an
  engine with every credit free, apart from the variation of the channel's
  round trip.
  The channel must return every credit within a bounded time, and never wait
  for anything that the engine does on another port.

Write beats
-----------

Write beats follow the write commands of their port in order. Beat 0 of a
write is sent in the cycle of its command or later, and beat 1 after beat 0.
Idle cycles may separate a command from its beats and the two beats from each
other, but the beats of one write are never separated by a beat of another
write. The channel must accept the beats of a write at any time after its
command and must treat the write as one access to its address. The engine sends
a write command only while it holds the two write-beat credits of its line,
so its beats never wait for a credit.

Read beats
----------

For each read command the channel returns beat 0 and then beat 1, both with
the command's id. Idle cycles may separate them, but a port finishes the two
beats of one line before it starts another line. Lines of different reads may
return in any order, except as `Channel ordering`_ requires.

Command ids
-----------

=========  =====================================================================
Id         Use
=========  =====================================================================
0 to 63    Tracker slot fetches and write-backs. The id is the slot number,
           below TRACKER_SLOTS.
64         Demand fetch of a remap table line (remap miss)
65         Prefetch of the remap table line of page DPN + 1, modulo 2^33
66         Migration probe of the table line (reads the old entry)
67 to 127  Never sent
=========  =====================================================================

At most one read with a given id is outstanding at a time over all four ports.
Ids 64 to 66 are sent only on port TABLE_GROUP. A write command carries the id
of the slot that held the line at its buffer read, and the channel returns
nothing for it. That slot may have been freed and taken again by the time
the command is sent.

Channel ordering
----------------

The engine keeps per-port command order as it decided it, and relies on the
channel's scheduler for the rest:

* The scheduler must keep commands to one address in the order received. A
  read after a write to the same address returns the written data, even when
  the write's beats arrive after the read command.
* Commands to different addresses may complete in any order.


Ring packets
============

A packet is 12 bytes. ring_in_valid is high for each byte, and the 12 bytes of
a packet arrive in consecutive cycles. Packets may follow each other without
gaps. The engine frames packets by counting valid bytes in groups of 12 from
the end of a ring reset, so a ring reset must fall between packets.

A byte on ring_in in clk_ring cycle n is on ring_out in cycle n + 16, with
ring_out_valid delayed the same way. Bytes pass unchanged except as the table
below says. The forwarder keeps running through a core reset.

=======  =====================================  ================================
Byte     Content                                Changed by this engine
=======  =====================================  ================================
0        Opcode: 0x01 ENUMERATE, 0x02           Never
         WRITE_REG, 0x03 READ_REG, 0x04
         MIGRATE, any other value is forwarded
1        Engine address                         ENUMERATE: forwarded as
                                                byte 1 + 1 (mod 256)
2        Status                                 Addressed WRITE_REG, READ_REG
                                                and MIGRATE: replaced by the
                                                status
3        Register index, or payload [7:0] of    Never
         MIGRATE
4 to 11  Value, little-endian (byte 4 holds     Addressed READ_REG with status
         bits 7:0)                              0x01: replaced by the value
=======  =====================================  ================================

The payload is bytes 3 to 11 read as one 72-bit little-endian number. For
MIGRATE, payload bits 31:0 are the new CPN, 33:32 the new group and 66:34 the
DPN. Bits 71:67 are ignored.

Every engine takes ENUMERATE, whether it was enumerated or not. It stores
byte 1 as its address, forwards byte 1 + 1 and uses the address from the next
packet on. A WRITE_REG, READ_REG or MIGRATE packet is addressed to the engine
when the engine is enumerated and byte 1 equals its address. An engine that
has not been enumerated since its last ring reset changes nothing and sends
nothing to the core. The host enumerates the ring after every ring reset with
one ENUMERATE packet with byte 1 = 0, so the engine nearest the host takes
address 0.

Timing of an addressed packet
-----------------------------

With byte 0 on ring_in in cycle t, byte 11 is sampled at the end of cycle
t + 11 and the command is handed to the core at the end of cycle t + 12. The
answer is sampled at the end of cycle t + 16, when byte 2 is about to leave.
An answer that arrives later is not used, the status is 0x03, and addressed
commands answer 0x03 until the late answer has arrived. The core needs about
6 clk_core cycles (5.1 ns) against the 20 ns it has.

A MIGRATE is in the lock table (STATUS[5:0] counts it) at most 1 clk_ring
cycle plus 6 clk_core cycles (15.1 ns) after the edge that samples its
byte 11, whether the engine is idle or under traffic.

Status codes
------------

======  =======================================================================
Code    Meaning
======  =======================================================================
0x01    Done: the register is written or read, or the MIGRATE is in the lock
        table, queued
0x02    Refused: MIGRATE while the lock table holds 32 entries. Nothing
        changes.
0x03    No answer: the core was in reset when the packet ended, the core was
        reset while the command was in flight, the previous command had not
        been answered, or the core did not answer in time
0x04    Bad register: index above 0x05, or WRITE_REG to a read-only register.
        Nothing changes.
======  =======================================================================

READ_REG bytes 4 to 11 are replaced only with status 0x01. With any other
status they pass unchanged.

Registers
---------

All registers are on the core side and are cleared only by a core reset. A
ring reset alone leaves them as they are.

=====  ===============  ======  ===========  ==================================
Index  Name             Access  Reset        Content
=====  ===============  ======  ===========  ==================================
0x00   ID               RO      0x56455401   Identifies the engine
0x01   TABLE_BASE       RW      0            [37:0] channel address of table
                                             line 0
0x02   TABLE_GROUP      RW      0            [1:0] channel group of the table
0x03   IDLE_CYCLES      RW      16           [4:0] cycles a region stays on
                                             after its last busy cycle
0x04   STATUS           RO      0            [5:0] lock table entries, [6]
                                             sequencer busy, [31:16] unmapped
                                             request count (saturates at
                                             65535)
0x05   MIGRATIONS_DONE  RO      0            [31:0] migrations completed,
                                             wraps
=====  ===============  ======  ===========  ==================================

Values are zero-extended to 64 bits on read, and bits above a register's width
are ignored on write. A write to TABLE_BASE or TABLE_GROUP starts a remap cache
sweep, also when the value written equals the old one.

A region stays on for IDLE_CYCLES cycles after its last busy cycle. With the
value 0 it stays on for one cycle.


Remap cache sweep
=================

The remap macros power up with random contents. After every core reset the
lookup writes all 256 rows of the eight macros to invalid before it accepts the
first request. A write to TABLE_BASE or TABLE_GROUP starts the same sweep.
req_ready stays low during the sweep, which takes 256 cycles. req_ready
rises within 300 clk_core cycles after core_rst_n rises.

TABLE_BASE and TABLE_GROUP must be written only while no request is
outstanding and the page-lock table is empty. Requests that are in flight when
either changes may use the old or the new table.


Unmapped pages
==============

A request to a page that is not mapped is taken like any other. A read returns
check word 0 and a write is dropped, without any channel command. Each one
adds 1 to STATUS[31:16]. Unmapped entries are not installed in the remap
cache, but the lookup remembers the last page that a demand fetch found
unmapped (a prefetch that finds its page unmapped is dropped and changes
nothing) and answers further requests to it without a table fetch, until the
next install
(demand fill, prefetch or migration), cache sweep or core reset. A page is
therefore mapped only by a MIGRATE command or by a new table (TABLE_BASE or
TABLE_GROUP written, which sweeps the cache), never by writing its entry in
memory alone, the same rule that holds for mapped entries in the cache.


Outcome where requests meet
===========================

The reference model defines the data outcome: a read returns the check word
of the last write to the same check word that was accepted before it, or the
memory's word if there was none. The rules below say what this means at the
ports, and where the order is free.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Outcome
   * - Write then read, same check word
     - The read returns the written word, served from the check-line buffer
       when the line is held.
   * - Read then write, same check word
     - The read returns the old word. A write to a word that has a waiting
       read takes a chained slot and does not stall the pipeline while a
       tracker slot is free.
   * - Write then write, same check word
     - Memory ends with the later word. Both may be written back, or only the
       merged line once.
   * - Read then read, same check word
     - Both return the same word. Their responses leave in the order the
       reads were accepted. A second read of a word that already has a
       waiting read takes a chained slot and does not stall the pipeline
       while a tracker slot is free.
   * - Different words of one check line
     - Independent. Writes merge into the line, and the fill never
       overwrites a written word. Responses may leave in any order. Where
       a second access to one word took a chained slot, each slot of the
       chain that took a write writes the line back, in acceptance order,
       so several write commands to one address may be sent.
   * - Write to a line being written back
     - The line is written back again, so memory ends with every write.
       Several write commands to one address may be sent.
   * - Different check lines
     - Independent. Fetches, write-backs and responses may be in any order.
   * - Page queued for migration
     - Requests proceed with the old mapping.
   * - Page being copied
     - The acceptance decides. A request to the page accepted before its
       entry became copying takes effect before the migration, with the
       mapping the page had, even when it waits in the pipeline. A request
       accepted later stalls the pipeline (and every request behind it)
       until the migration ends, then uses the new mapping. The entry
       becomes copying after its MIGRATE is handed to the core (end of ring
       cycle t + 12) and after the migration ahead of it has ended, and
       before its probe (id 66). The copy includes every write accepted
       before the entry became copying.
   * - After a migration
     - The new check page holds the page's check words, and the table entry
       in memory holds the new group and CPN. The old check page's contents
       are not specified.
   * - Remap miss or prefetch against lookups
     - Every request uses the entry in memory at the time it was looked up.
       A miss replays the missing request and those behind it in order. A
       page is never cached in two ways.
   * - Check-line buffer ports
     - A request's word write has priority over fill beats, which wait in the
       read FIFO, and over the hand-over into a chained slot, which is
       retried. Only timing changes: the read credit returns later.
   * - Credits
     - The engine never exceeds the credits it holds. A credit pulse in the
       cycle of a transfer is counted in that cycle.


Throughput and latency
======================

The engine accepts one request per cycle and sustains that rate while the
check-line fetches it has outstanding fit in the tracker (64 slots). Beyond
that the rate is slots per channel round trip plus about 10 cycles. A
sequential stream shares one slot among eight requests, so the full rate
holds up to a round trip of about 500 cycles.

Three goals are measured by the testbench:

* ``FIGURE accepted_per_kcycle N``: at least 990 requests accepted per 1,000
  cycles, over a 4,000-cycle window after warm-up, on the workload below.
* ``FIGURE repeat_accepted_per_kcycle N``: at least 990 per 1,000 cycles,
  over a 4,000-cycle window after warm-up, on the repeat workload below.
* ``FIGURE hit_to_channel_cycles N``: at most 9. The request handshake is at
  rising edge 0 on an idle engine, with a remap hit, no matching slot and
  every credit free. N is the first rising edge after which chN_cmd_valid is
  high. The pipeline gives 8.

The workload reads and writes sequential data lines (req_addr rising by 64)
across pages whose remap entries are cold after the first page. Half the
requests are writes, chosen at random. rsp_ready is always high. The channel
model answers a read command with beat 0 after 100 cycles and beat 1 in the
next cycle, and returns command and write-beat credits 4 cycles after they are
spent. The same run is repeated at each fixed round trip from 101 to 107
cycles, with each read's round trip drawn at random from 100 to 107 cycles,
and at 400 cycles, and must reach the same rate. Only the directed latency
run prints the latency figure.

The repeat workload runs the same way at a round trip of 100 cycles, with
sequential data lines over cold pages after the first, but every data line is
accessed twice in a row. The pairs are read-read, read-write, write-read and
write-write in equal shares, chosen at random. Its figure,
``repeat_accepted_per_kcycle``, holds because a second access to a word with
a waiting read takes a chained slot instead of stalling.


Resets
======

core_rst_n and ring_rst_n are active low. Each is asserted asynchronously at
its pin and leaves reset synchronously through a two-flop synchronizer on its
own clock. Both clocks must run during either reset.

Core reset alone
----------------

* Clears every clk_core flop that holds state: the pipeline, tracker,
  response FIFO, credit counters, channel ports, registers, page-lock table,
  sequencer and the core half of the ring handshake. The answer of the last
  ring command (its status and READ_REG value) is kept, because the ring side
  may be sampling it, so a command that the reset meets is answered either
  0x03 or 0x01 with the whole register value.
* req_ready, rsp_valid, chN_cmd_valid, chN_wr_valid and chN_rd_credit are low
  from the fifth clk_core edge after core_rst_n falls (two synchronizer
  stages, two enable cycles, one reset edge) until the reset ends.
  The engine ignores chN_rd_valid and the credit inputs meanwhile.
* At the end every credit count is at its reset value. The channel schedulers
  are reset with core_rst_n, so they hold no command from before the reset.
* The ring keeps forwarding. A command held by the ring side is dropped with
  status 0x03, and addressed packets get 0x03 until the core is out of reset.
  No ring command from before a core reset is carried out after it.
* Reads accepted before the reset may get no response. For each check line,
  memory holds the writes accepted before the reset up to some point in
  acceptance order, never a later write without an earlier one.
* The remap cache is swept before the first request is accepted.
* A migration under way is abandoned. Its copy writes and its table write
  may each have been carried out or lost with the reset of their port's
  scheduler, in any combination, so the page's check words are undefined
  until software writes the table entry and the page again. The engine does
  not guard against this.
* The same holds for a migration that has already ended. A migration counts
  in MIGRATIONS_DONE and frees its lock entry once its port has taken the
  last write, at most 5 clk_core cycles after its table write command is at
  the port, and earlier while the port holds that command for lack of
  credits, so its copy writes can still wait in the new group's scheduler
  and be lost with it. After a core reset, software must treat every page
  whose migration ended before the channels were known to be drained as
  undefined.

Ring reset alone
----------------

* Clears the forwarder, the packet assembler and the ring half of the
  command handshake. The engine forgets its ring address.
* ring_out_valid is low from the third clk_ring edge after ring_rst_n falls
  (two synchronizer stages, one reset edge) until 16 cycles after the reset
  ends, and bytes on ring_in during the reset are dropped.
* A command handed to the core before a ring reset may or may not be carried
  out, and its answer is lost.
* The core half of the handshake is realigned through a synchronized copy of
  the ring reset. The core keeps serving requests and keeps its registers,
  lock table entries and any migration in progress.

Minimum lengths
---------------

Both pins pass through two synchronizer flops in their own domain, and the
flops have synchronous reset only, so the clock of a domain must run during its
reset. A pin held low for a time L gives at least floor(L / T) - 1 cycles of
synchronized reset, because one edge may be lost at each end. Tc is the
clk_core period (0.851 ns) and Tr the clk_ring period (10 ns).

================  ================================================  ===============
Reset             Must cover                                        Minimum low
================  ================================================  ===============
core_rst_n        The ring side sees the core reset through its     4 Tr + 3 Tc,
                  own two-flop synchronizer within 3 Tr and clears  42.553 ns, 51
                  its command toggle at the next ring edge (4 Tr).  clk_core cycles
                  That zero must reach the core synchronizer
                  before the core reset ends (1 Tc), so that no
                  command from before the reset runs after it.
                  The two enable cycles and the core
                  synchronizers (2 Tc each) are shorter. The pin
                  synchronizer adds 2 Tc.
ring_rst_n        The ring command toggle is cleared at the first   3 Tr, 30 ns
                  ring edge of the reset, and the reset stays one
                  more ring cycle so that the core sees the zero
                  toggle before its copy of the ring reset ends.
                  That copy (3 Tc) wakes the control region (2 Tc)
                  and clears the core toggle, 6 Tc in all, well
                  inside one ring cycle. One more Tr covers the
                  edge lost at the pin.
================  ================================================  ===============

When the two resets overlap, each must still meet its own minimum. An
addressed command handed to the core (end of cycle t + 12) less than 3
clk_ring cycles after core_rst_n rises may be answered 0x03. A later one is
carried out. The remap cache sweep keeps req_ready low for about 256 cycles.
After a ring reset the bytes inside the forwarder are lost (`Ring reset
alone`_), and the engine is not enumerated. A request in the first cycle after
a core reset is held by the requester and taken after the sweep.

The first ring byte taken after a ring reset is the one sampled at the third
rising clk_ring edge after ring_rst_n rises (the synchronized reset is high at
the first two). It is framed as byte 0, and bytes sampled earlier are dropped.
If the rise of ring_rst_n misses the setup time of the first edge, everything
moves one edge later, so a host that releases the reset asynchronously should
present byte 0 no earlier than the fourth edge.

Clock gating seen at the ports
==============================

Each region stops its clock when it has had no work for IDLE_CYCLES
cycles. This is not visible at the ports except in the first request that
a sleeping engine takes, as the rules on req_ready give. A ring
command wakes the control region, idle or under traffic. Every read data,
credit or fill for an outstanding fetch or write is taken whether or not the
engine looks idle.

Gate timing
-----------

Each of the four regions (lookup, tracker, buffer, control) has one clock
gate, and its enable is one flop on the ungated clock. The flop takes the OR
of the synchronized core reset, the region's busy term and its wake term. The
three datapath regions share one busy term, which includes the control
region's busy. The control region wakes while a ring command waits for the
core (the synchronized command toggle has flipped) and while the ring reset,
synchronized into clk_core, is high. The three datapath regions share one
wake term: req_valid through its ungated flop, a request taken at the edge
that samples the term (req_valid and req_ready both high), or the control
region's wake. A request taken in a region's last on cycle therefore keeps
the region on, and req_ready stays high behind it.

==================  ========================================================
Case                Edges the gate passes
==================  ========================================================
Busy or woken       The edge after each edge that samples the term high
After the last      IDLE_CYCLES more edges, counted from the edge after the
busy edge           last one that sampled the term high, with the value
                    IDLE_CYCLES had at that edge. The next edge is blocked
                    unless the region is busy again.
Core reset          Every edge while the synchronized reset is high, and 16
                    more after it (the reset value of IDLE_CYCLES)
==================  ========================================================

A gate passes only rising edges of clk_core, so every region works on the
same edge. With IDLE_CYCLES at 0 a region is on only in the cycle after its
last busy edge, and a sleeping region is on again at the second edge after
its wake term rises (the enable flop, then the gate).

A second testbench build checks these rules at the four gate cells, whose
instance names the RTL and the netlists keep. In every run it checks that a
gate passes only rising edges, that every gate passes each edge while the
synchronized reset is high and 16 more, and that the three datapath gates
pass the second edge after req_valid is sampled high. The busy terms are not seen at
the ports, so the closing rule is checked where the engine is known to have no
work: the control gate passes no edge during datapath traffic without a ring
command, no gate passes an edge in 200 cycles of a drained engine, and a ring
reset alone on a drained engine opens every gate. The
same build counts the buffer lane reads and records the way of every remap
install. ``make sim-gates`` runs it, together with a check of every row of the
table against the region terms of the RTL. Sign-off's own bench sees the
ports only, so these checks count there only as its extra bench.


Migration
=========

A MIGRATE packet names a DPN, a new group and a new CPN. The engine queues it
in the page-lock table (status 0x01) or refuses it when 32 entries are in use
(0x02). Commands are carried out one at a time, in the order accepted:

1. The entry becomes copying. Requests to the page accepted from then on
   stall (`Outcome where requests meet`_).
2. The engine waits until no table fetch is outstanding, every request to the
   page accepted before step 1 has passed the lock compare, and no request
   for the page is in the pipeline past the lock compare.
3. It reads the old entry from memory (id 66). When the page is unmapped, the
   copy is skipped.
4. It copies the 64 check lines of the old check page to the new one, each
   through a tracker slot (a read of the old line with the slot's id, then a
   write of the new line).
5. It writes the new entry (valid, tag, new group, new CPN) into the table
   line in memory (a read and a write of the table line through a slot) and
   into the remap cache.
6. It frees the lock entry and adds 1 to MIGRATIONS_DONE.

A page is treated as unmapped by the probe when entry bit 63 is 0 or its tag
differs from DPN[32:10].

On an engine with no other work, the probe follows the last beat of the table
fetch that the sequencer waits for in step 2, and the first copy read follows
the probe's last beat, after a fixed number of clk_core edges. They are
counted from the edge that takes the last beat to the edge after which
chN_cmd_valid is high.

============================================  ==========================  =====
From                                          To                          Edges
============================================  ==========================  =====
Last beat of a demand fetch (id 64) that      Probe command (id 66)       11
finds the page mapped
Last beat of a prefetch (id 65), or of a      Probe command (id 66)       8
demand fetch that finds the page unmapped
Last beat of the probe                        First copy read of step 4   10
============================================  ==========================  =====

These are the register stages of the path through the lookup, the sequencer
and the router, and the copy read takes the six stages E3 to E8 of a
request. The testbench holds the first and last rows exact, so a change of
timing on the sequencer's path shows at the ports.

A migration of an unmapped page therefore maps it without copying. The new
check page must not be in use by another page. The engine does not check this.
