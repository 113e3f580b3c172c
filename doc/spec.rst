=============================
Numbat-TM specification
=============================

1. Design
=========

Numbat-TM is the subscriber traffic manager of the concentrator, which serves
512 subscribers behind one 20 Gb/s downstream path. It accepts packet
descriptors from the classifier at its west edge, forms one copy for a unicast
descriptor and one copy per member for a multicast descriptor, and queues each
copy on its subscriber's linked list in SRAM. Queues are served by deficit
round-robin, and each subscriber is shaped by its own token bucket. Scheduled
copies leave at the east edge towards the buffer reader, and dropped copies
release their packet handles at the west edge. What is seen at the ports
(ports, word formats, tables, drop rules, scheduling rules and resets) is
specified in the Numbat-TM interface specification. This document gives the
design behind it.

The main figures are listed below. They are design values and derived
figures, except the cell count and the core, which come from placement run P4
of the run records. The plan's 36,000 cells were exceeded once synthesis
mapped adders for speed, and the subscriber count stays at 512 because the
first synthesis at 512 gave 31,198 cells.

=============================== ==================================================
Item                            Value
=============================== ==================================================
Process and cells               sky130hd, sign-off at ss 1.60 V 100 C
Core clock                      79 MHz (12.66 ns)
Reference clock                 25 MHz (40 ns), asynchronous, timebase only
Subscribers                     512 (``NUM_SUBSCRIBERS``)
Queue nodes                     1,024, in two banks of 512
Groups, fan-out entries         256, 512
Copies accepted                 one per cycle, 79 M/s
Dequeues                        one per two cycles, 39.5 M/s
Unicast latency                 9 edges (derived), against a bound of 11
SRAM macros                     nine 512x32 and one 256x32
Standard cells                  45,434 after synthesis (run R3)
Core                            3,739.8 um x 1,830.6 um, frozen (section 11.1)
=============================== ==================================================

2. Units and data flow
======================

The units follow the data from west to east, in the order of the floorplan
columns (section 11.2). Each unit is one RTL module. SRAMs, clock gates and
synchronizers sit behind wrappers. The units are listed below.

============== ========================================================= ===================
Unit           Function                                                  Memories
============== ========================================================= ===================
Ingress        Three-word input buffer, word type decode, group lookup,  group
               configuration and readback dispatch, initialization count
Replication    Walk of a contiguous fan-out list, four-entry copy queue, fan-out
               one copy per cycle with its rewrite tag
Enqueue        Drop decision against the class byte limit, append, head  tail, head
               write buffer, handle release
Free list      Free nodes of both link banks, pending pointer writes,    link
               link port arbitration
Search         Active, eligible and held bitmaps, rotating               none
               find-first-set
Visit          Subscriber prefetch, deficit round-robin visit, dequeue,  DRR, link, head
               write-back
Sweeper        Timebase crossing, token refill, shaper port arbitration  shaper
Timebase       Tick counter and running flag on ``ref_clk``              none
Egress         Four-word egress queue ending in the output register      none
============== ========================================================= ===================

A descriptor is registered by the ingress, turned into copies by the
replication unit and handed to the enqueue one copy per cycle. The enqueue
reads the subscriber's tail and head words, drops the copy or appends it to
the queue in the link memory, and sets the subscriber's active bit. The search
picks active, eligible subscribers in rotation and hands them to the visit,
which prefetches their state and dequeues copies into the egress FIFO. Freed
nodes return to the free list. The sweeper refills every subscriber's tokens
once per sweep, independently of the traffic.

3. Pipeline
===========

3.1 Enqueue
-----------

Edges are counted from the edge at which the descriptor is accepted into the
ingress buffer (edge 0). A unicast copy is formed in the next cycle, and the
tail and head tables sample its subscriber's address on port 1 at edge 1.
The head table is read only for a subscriber whose active bit is set, because
an empty queue has an occupancy of zero and needs no bytes-sent value. In the
following cycle the active and eligible bits and the class limit are looked
up, and at edge 2 the tail word and bytes sent are registered. An ACTIVE
readback has a lookup of its own in the search, so that the decode of a
command word never stands ahead of the enqueue's 512-way select.

In the cycle before edge 3 the enqueue decides whether the queue is empty,
applies the drop rules of the Numbat-TM interface specification, section 4.3,
and allocates a node. Its writes are sampled at edge 3. A copy to a non-empty
queue writes the new node whole in one link bank, the old tail's next pointer
in the other bank, and the tail word (new tail, bytes received plus length). A
copy to an empty queue writes the new node, the tail word (new tail, bytes
received equal to the length) and the head word (new head, bytes sent
cleared). A dropped copy writes nothing and its handle is driven on
``drop_handle`` from edge 3. The active bit is set at edge 4, and the
enqueue's own lookups count the set from edge 3.

Once formed, a copy never waits inside the enqueue. Flow control acts on the
forming of copies (section 4.2).

3.2 Replication
---------------

The group table samples its address from ``in_data`` at edge 0, and the group
word is registered at edge 1. When a configuration or readback word is queued
ahead of the descriptor, the group word is read again when the descriptor
reaches the head of the ingress buffer. Copy 0 takes its subscriber from the
group word and addresses the tail and head tables at edge 2, one edge behind a
unicast copy. Its rewrite tag is read from fan-out entry ``first`` on port 1
at edge 2 and is registered in time for the drop stage.

Copy k (k of 1 or more) is issued one cycle after copy k - 1. Its fan-out
entry ``(first + k) mod 512`` is read on port 0, and the copy is formed when
the entry is registered, two cycles after the issue. A four-entry copy queue
keeps the copies in order. Copy 1 therefore addresses the tail table at
edge 4, and copy k at edge 3 + k. While the queue still holds copies of an
earlier descriptor, the next descriptor's fan-out reads overlap them, so a
stream of multicast descriptors forms one copy per cycle. A group with a count
of 0 forms no copy and releases the handle once.

3.3 Visit
---------

The visit carries each subscriber through a pick stage, a table stage, a
first-word stage, two ready entries, the running visit and a write-back. The
pick stage takes a subscriber from the search, or from the enqueue through the
idle bypass. The table stage reads the subscriber's DRR word (quantum,
deficit) and shaper word (rate, tokens) on port 1, and its head word on
whichever head-table port is free. The quantum is added to the deficit here,
saturating at the quantum plus 16,383, unless the visit resumes a suspended
one (below). The first-word stage holds up to two
subscribers. It reads the oldest one's head node on port 1 of its bank, in a
cycle in which the running visit does not read that bank, and only while
fewer than two subscribers are ready or in flight, or two are and a decision
promotes the first ready one with no running word. A subscriber is ready
once its first link word is registered. Two ready entries are needed because
a subscriber taken at one decision must be followed by another that is
already ready at the next.

The search skips every subscriber that the visit holds, from its pick to the
write-back that releases it, and the idle bypass is refused for such a
subscriber. A prefetch therefore never overlaps a visit of the same
subscriber (DR-09). A subscriber that the search would pick again does not go
round the search (DR-28). While no other subscriber is in the pick, table,
first-word or ready stages, none is being written back and the search offered
none in the cycle before, the running subscriber is alone and starts its next
visits in place (cases 1 and 3 below). Otherwise a visit that ends with copies
and tokens left is requeued, as described after the decision rules.

A dequeue decision is taken in any cycle in which the egress FIFO has room and
either the running copy's link word or the first ready subscriber's link word
is registered. The visit then does the first of these that applies:

1. The running copy fits (length no greater than the deficit, tokens above 0,
   or, for a subscriber that is alone, no greater than the deficit plus its
   quantum, saturating at the quantum plus 16,383, in which case its next
   visit starts with this decision). It is dequeued, the deficit and tokens
   are charged with its length, and its next node is read unless the queue is
   now empty, the tokens are 0 or less, or the deficit is spent to 0 and the
   subscriber is not alone. In those cases the visit ends with this dequeue.
2. The first ready subscriber's copy fits. The running visit ends and is
   written back, and the ready copy is dequeued in the same decision. Its
   subscriber becomes the running one and its second node is read.
3. The running copy does not fit even on the deficit plus its quantum, and
   the running subscriber is alone. It starts its next visit in place,
   without a write-back: its quantum is added again (saturating at the
   quantum plus 16,383) and the same copy is tested at the next decision.
4. Otherwise the running visit ends, and the first ready subscriber, if any,
   becomes the running one without a dequeue.

Two dequeues of different packets are never less than two cycles apart,
which is the slot that the buffer reader's prefetch schedule is built on, so
with ``out_ready`` at 1 their copy words leave at most one every two cycles.
Copies of one packet may leave in consecutive cycles, because the buffer
reader's prefetch for the first of them already covers the packet (DR-06). A
decision is therefore also taken in the cycle after a decision (a burst) when
the first ready subscriber came through the idle bypass with the copy that
the enqueue handed over, that copy has the packet handle of the copy decided
in the last cycle, and no running copy can be taken (none is registered, or
the running subscriber was promoted at the last decision with a copy that
did not fit). A visit whose handed-over copy is followed in the visit stages
by another copy of the same packet is suspended after that copy when it
would go on, so a burst reads no link word and the members behind keep
their slots. A suspended visit keeps its deficit and tokens and resumes at
the subscriber's next visit, which adds no quantum. A requeued context
carries its deficit. A written-back one sets the subscriber's bit in a
512-bit resume register, which the next pick clears and passes to the table
stage. A burst lasts as long as copies of the packet arrive, and none is
taken while a sweep is late (section 8). A change of subscriber costs no dequeue slot
(DR-17). A visit that dequeues nothing costs one cycle. A quantum of 0 adds
nothing, so a subscriber with a quantum of 0 dequeues only while the deficit
kept from earlier visits covers its copies.

The compare stage runs in the cycle from the registered link word to the next
link address at the SRAM pins. It compares the length with the deficit and the
tokens, selects the next node from the link word, the pointer writes that the
read did not see and the deferred pointer writes (section 6), and decodes the
bank. This cycle is the visit loop.

A visit ends when its queue empties, when its copy does not fit, when its
deficit is spent, or when its tokens reach 0 or less. The write-back then writes the deficit (0 if the queue
emptied) and the tokens, sets the eligible bit to whether the tokens are above
0, clears the active bit if the queue emptied, and releases the subscriber to
the search. A visit that dequeued at least one copy and did not empty its
queue also writes its head pointer and bytes sent through the head write
buffer (section 5.3).

A visit that ends with copies and tokens left is requeued when, in the cycle
in which it leaves, the search offers no other subscriber, the pick stage is
empty and the first-word stage has room. It is written back as above but
stays held, and it enters the first-word stage with its quantum already
added, behind a subscriber that enters from the table stage in the same
cycle, so the round-robin order is kept. Its next visit starts from its next
link word about four cycles later, which keeps one dequeue every two cycles
with three or four backlogged subscribers. When no other subscriber stands
between the table stage and the ready entries, the requeued subscriber skips
the first-word stage. A visit that ends on a copy that does not fit already
holds that copy's link word and enters the first ready entry with it in the
same decision. A visit that ends on its last dequeue reads its next node in
the cycle in which it leaves, as a first-word read, if the search offered no
other subscriber in the cycle before, and that word reaches a ready entry two
cycles later. Each of two backlogged subscribers is then ready when the
other's visit ends, so they get one dequeue every two cycles (DR-47). A
refill for a requeued subscriber is added to its tokens in the stage that
holds it.

When the pick stage is empty and the search offers nothing, the enqueue hands
a subscriber that it makes active, and that is eligible, straight to the pick
stage at edge 3 with its head pointer (idle bypass). The search pointer then
moves as if the search had chosen that subscriber.

3.4 Latency
-----------

The latency is counted in rising edges from the acceptance of the descriptor
(edge 0) to the edge at which the copy is taken at the east edge, for an
empty, eligible subscriber with the scheduler idle, ``out_ready`` at 1 and a
quantum no smaller than the copy. The table below gives the events of a
unicast copy and of copy 0 of a multicast group.

======= ======= ==================================================================
Unicast Copy 0  Event
======= ======= ==================================================================
0       0       Descriptor accepted, group address sampled from ``in_data``
--      1       Group word registered
1       2       Tail and head addresses sampled
2       3       Tail pointer and bytes received registered
3       4       Drop decision and allocation done, link, tail and head writes
                sampled, idle bypass to the pick stage
4       5       DRR and shaper addresses sampled (head pointer from the enqueue),
                active bit set
5       6       Quantum, deficit and tokens registered
6       7       First link address sampled
7       8       First link word registered
8       9       Dequeue decided, egress register loaded
9       10      Copy taken at the east edge
======= ======= ==================================================================

A unicast copy leaves at edge 9, two edges inside the bound of 11, and copy 0
leaves at edge 10. Copy k (k of 1 or more) addresses the tail table at
edge 3 + k, one edge after copy k - 1 from copy 1 on, and follows the same
events one edge later each, so it leaves at edge 11 + k. This holds whether
its predecessors were dropped, are not eligible or are dequeued, because
copies of one packet are decided in consecutive cycles (section 3.3, DR-06).
The bound of 11 + k is met with no margin for k of 1 or more, as the table
below shows.

==== =========== ================================
k    Bound       Copy k leaves
==== =========== ================================
0    11          10
1    12          12
k    11 + k      11 + k
7    18          18
==== =========== ================================

A burst covers copies 1 onwards of a group of any size, so copy 511 of a
512-member group leaves at edge 522 (DR-46). A member whose queue gets a later
copy before its group copy is decided, a member named twice and a member
whose quantum is below the copy length keep the burst going for the members
behind them (DR-45). The second copy to a member named twice joins a queue
that is not empty, and a copy above its member's quantum waits for later
visits, so the bound does not apply to those two copies. Each copy's pick
reads the shaper table and its write-back writes it, so a burst holds off
the sweeper for its length. A sweep is late only after bursts have held it
for about 5,118 of its cycles (section 8), which takes multicast bursts at
one copy per cycle for most of 6,000 cycles. No burst is then taken until
the next sweep starts, so the copies of a group decided then leave at most
one every two cycles and miss the bound.

4. Throughput
=============

4.1 Rates
---------

One dequeue every two cycles is 79 MHz / 2 = 39.5 M copies/s. A 20 Gb/s path
carries at most 20 Gb/s / ((64 + 20) bytes x 8) = 29.76 M minimum frames/s,
counting 20 bytes of preamble and gap, so the margin is 39.5 / 29.76 - 1 = 33%.
The enqueue forms one copy per cycle, 79 M copies/s, twice the dequeue rate.

The dequeue rate holds while a ready subscriber exists at every decision,
every quantum is at least the largest copy, and the egress FIFO has room. With
one backlogged subscriber the visit goes on in place, and with two to four the
requeue of section 3.3 brings each one back in time for its next decision,
so the rate does not depend on the number of backlogged subscribers (DR-28,
DR-47).
Without the same-slot change of section 3.3, a visit that ends on its deficit
would leave one slot unused. With 64-byte copies and a quantum of 100 a visit
dequeues 100 / 64 = 1.5625 copies on average, so the rate would fall to
39.5 x 1.5625 / 2.5625 = 24.1 M/s, below the line rate (DR-17).

4.2 Flow control
----------------

The replication unit stops forming copies, and ``in_ready`` falls once the
three-word ingress buffer is full, in the cases below.

* The head write buffer holds five or more of its eight entries (DR-19).
* Free nodes wait in the link memory while fewer than four are ready for
  allocation in both banks together.
* Four or more deferred pointer writes are pending (section 7).
* A bank's overflow queue holds five or more freed nodes (section 7).
* The initialization after a core reset is running.

Each of these holds ends by itself. The head write buffer drains on port 0
once the drop stage is empty, the free-list holds end as section 7 shows, and
the initialization takes 512 cycles.

A configuration or readback word holds the ingress until it finishes.
FANOUT words first wait until the replication unit is empty, and HEAD, TAIL,
LIMIT and ACTIVE words until every earlier copy has also passed the drop
stage, so that they keep their order against the copies formed before them.
A HEAD readback also waits until the head write buffer is empty (section 5.3).
In any other cycle one copy is formed, apart from the one cycle between copy 0
and copy 1 of a multicast descriptor that finds the copy queue empty.

Copies to queues whose tail is in the only bank with free nodes are the
exception to that rate. Each writes its new node and the old tail's next
pointer into the same low macro, which has one write port, so pending
writes fill and copy forming runs at about half rate until the other bank
has free nodes again (524.5 copies per 1,000 cycles with bank 1 empty and
150 nodes free in bank 0, DR-38).

5. Memories
===========

5.1 Macros
----------

All ten macros are the PDK's OpenRAM macros with one read-write port (port 0)
and one read-only port (port 1), written in 8-bit lanes under a mask. Address
and controls are sampled at the rising edge, and read data appears after the
falling edge of the same cycle. A write sampled at one edge is seen by a read
sampled at the next. The data pins drive at most 27.6 fF, so every read output
is registered or buffered at the macro, and half a cycle is left for wire. The
instances are listed below.

==================== ============ ========================================
Instance             Macro        Contents
==================== ============ ========================================
``u_link_b0_lo``     512x32       link bank 0 (even nodes), low half
``u_link_b0_hi``     512x32       link bank 0, high half
``u_link_b1_lo``     512x32       link bank 1 (odd nodes), low half
``u_link_b1_hi``     512x32       link bank 1, high half
``u_head_mem``       512x32       head pointer, bytes sent
``u_tail_mem``       512x32       tail pointer, bytes received
``u_drr_mem``        512x32       quantum, deficit
``u_shaper_mem``     512x32       rate, tokens
``u_fanout_mem``     512x32       subscriber, rewrite tag
``u_group_mem``      256x32       first member, first fan-out entry, count
==================== ============ ========================================

The 512x32 macro is ``sky130_sram_2kbyte_1rw1r_32x512_8`` and the 256x32
macro is ``sky130_sram_1kbyte_1rw1r_32x256_8``. The class limits (four of
22 bits), the active and eligible bitmaps (512 bits each) and the free counts
are flip-flops.

5.2 Word layouts
----------------

Node ``n`` lives in bank ``n mod 2`` at address ``n / 2`` of both macros of
that bank. Its 64 bits are laid out below. The next pointer and its valid bit
own byte lanes 1:0 of the low half, so an append writes them alone under the
mask. The class is used by the drop decision and is not stored.

====== ======= ====== ===============================================
Half   Bits    Lanes  Field
====== ======= ====== ===============================================
low    9:0     1:0    Next node
low    10      1      Next node valid
low    15:11   1      0
low    31:16   3:2    Handle bits 15:0
high   3:0     0      Handle bits 19:16
high   17:4    2:0    Length
high   31:18   3:2    Rewrite tag
====== ======= ====== ===============================================

The table words are laid out below. Each matches the readback format of its
table in the Numbat-TM interface specification, section 5.2. Where a word
holds configuration and state, the configuration owns lanes 3:2 and the state
lanes 1:0, and each is written under the mask.

============== ======= ====== ===============================================
Table          Bits    Lanes  Field
============== ======= ====== ===============================================
head           9:0     --     Head node (word written whole)
head           31:10   --     Bytes sent, modulo 2^22
tail           9:0     --     Tail node (word written whole)
tail           31:10   --     Bytes received, modulo 2^22
DRR            15:0    1:0    Deficit, 0 to 49,150 (state)
DRR            30:16   3:2    Quantum, 0 to 32,767 (configuration)
shaper         15:0    1:0    Tokens, two's complement (state)
shaper         31:16   3:2    Rate (configuration)
group          8:0     --     First member's subscriber (word written whole)
group          17:9    --     First fan-out entry
group          27:18   --     Member count, 0 to 512
fan-out        8:0     --     Subscriber (word written whole)
fan-out        22:9    --     Rewrite tag
============== ======= ====== ===============================================

5.3 Port schedules
------------------

No macro is read on port 1 and written on port 0 at one address in one cycle.
Where a schedule would do so, the read waits or is not issued (section 6).
Each port serves its requests in the priority order given below, and a
request that loses waits for a later cycle. Rates are the most that each
request reaches in sustained traffic. The initialization after a core reset
(section 9.3) owns port 0 of the head, tail, DRR and shaper macros for 512
cycles, while nothing else runs.

.. list-table::
   :header-rows: 1
   :widths: 16 6 46 8 24

   * - Macros
     - Port
     - Request
     - Priority
     - Rate
   * - link, low and high
     - 1
     - Visit read of the running queue's next node, at a decision or retried
       in the cycle after
     - 1
     - one per two cycles over both banks
   * - link, low and high
     - 1
     - First-word read of a picked subscriber, in a bank that the visit does
       not read in that cycle, or of a requeued subscriber's next node in a
       cycle without a decision (section 3.3)
     - 2
     - one per visit
   * - link, low
     - 1
     - Free-list pop, in a cycle without a decision and without another read
       of that bank, one pop in flight per bank
     - 3
     - one per two cycles per bank
   * - link, low and high
     - 0
     - New node, written whole
     - 1
     - one per cycle over both banks
   * - link, low
     - 0
     - Old tail's next pointer, lanes 1:0, in the bank opposite the new node
     - 1
     - one per cycle over both banks
   * - link, low
     - 0
     - Free-list push, lanes 1:0, while the FIFO is full, when the enqueue
       does not write the bank and no pop of the bank is in flight
     - 2
     - free write slots
   * - link, low
     - 0
     - Deferred next-pointer write, lanes 1:0, in a cycle without a decision,
       in a bank that the drop stage does not write, never to a node being
       read, one per cycle for both banks
     - 3
     - free write slots
   * - head
     - 1
     - Enqueue bytes-sent read (non-empty queue), or HEAD readback
     - 1
     - one per cycle
   * - head
     - 1
     - Visit table read
     - 2
     - one per visit
   * - head
     - 0
     - Enqueue head write (empty queue)
     - 1
     - one per cycle
   * - head
     - 0
     - Visit table read when port 1 is taken
     - 2
     - one per visit
   * - head
     - 0
     - Head write buffer drain
     - 3
     - remaining cycles
   * - tail
     - 1
     - Enqueue tail read, or TAIL readback
     - 1
     - one per cycle
   * - tail
     - 0
     - Enqueue tail write
     - 1
     - one per cycle
   * - DRR
     - 1
     - Visit table read
     - 1
     - one per visit
   * - DRR
     - 0
     - Visit write-back (deficit, lanes 1:0), then QUANTUM write (lanes 3:2)
       or readback
     - 1, 2
     - one per visit
   * - shaper
     - 1
     - Visit table read, then sweeper read
     - 1, 2
     - one per visit, one per two cycles
   * - shaper
     - 0
     - Visit write-back (tokens, lanes 1:0), sweeper write (tokens, lanes 1:0),
       then RATE write (lanes 3:2) or readback
     - 1, 2, 3
     - one per visit, one per two cycles
   * - fan-out
     - 0
     - Replication read of entry ``first + k`` (k of 1 or more), or a FANOUT
       write or readback while no copy is in flight
     - 1
     - one per cycle during a walk
   * - fan-out
     - 1
     - Replication read of entry ``first`` (copy 0's tag)
     - 1
     - one per multicast descriptor
   * - group
     - 0
     - GROUP write or readback, the read of the word being accepted, or a
       repeated read at the head of the ingress buffer
     - 1
     - one per cycle

The head table is the busiest macro. With appends to non-empty queues at one
per cycle, port 1 carries the bytes-sent reads and the visit's table reads
move to port 0. With copies to idle subscribers, port 1 carries no bytes-sent
read and serves the visit, while port 0 carries one head write per copy. The
visit's write-backs, at most one every two cycles, then have no port left,
which is 1.5 writes per cycle against one (DR-19). They enter an eight-entry
head write buffer, which drains in cycles that port 0 leaves free. Copies stop
being formed while the buffer holds five or more entries. The copies already
formed can then keep port 0 from draining for three more cycles, in which at
most four write-backs and fix-ups arrive (two per decision at most, with
decisions two cycles apart), so the buffer never overflows and the visit never
waits for it. A hold at three entries would stop copy forming in sustained
multicast traffic. The buffer also keeps fix-up writes (section 6). The
enqueue's bytes-sent value is taken from the buffer when it holds a live
entry of the subscriber, the pick stage refuses a subscriber with a buffered entry until
the entry has drained, and a HEAD readback waits until the buffer is empty.
A buffered write-back is cancelled when the visit empties that subscriber's
queue or writes it back again. The cancelled entry still takes its drain slot
but writes nothing, and the enqueue no longer takes bytes sent from it. Only
a HEAD readback reads head port 1, since a TAIL readback takes its data from
the tail table.

The shaper's ports each carry one visit access per visit and one sweeper
access every two cycles at most. The visit has priority, and a sweeper read
that loses is retried, which lengthens that sweep (section 8). Configuration
accesses come last on every port and hold the ingress while they wait.

6. Hazards
==========

The requests that can meet on one address or resource are listed below with
their outcomes. Where the outcome says free, the order between the requests is
not specified. The visit holds a subscriber from its pick to its write-back.
The next node of a link word is resolved from the word as read, overridden by
the next-pointer writes sampled after the read up to the edge before the
decision, and by the deferred next-pointer writes still pending.

.. list-table::
   :header-rows: 1
   :widths: 40 14 46

   * - Requests that meet
     - Resource
     - Outcome
   * - Visit read of node n, and the enqueue's next-pointer write of n (n is
       the old tail) at the same edge
     - link low macro
     - A read for a decision waits one cycle and is then issued, so that
       decision comes one cycle late. The enqueue goes ahead. A first-word
       read never waits: when it is due in the cycle of the write, the enqueue
       sends the write to the pending store instead (section 7).
   * - Visit decision on a queue's last node, and an append to that queue
       sampled after the node was read and before the decision edge
     - next-node select
     - The select takes the appended node from the pointer write, so the
       visit follows it (DR-08).
   * - Visit decision on a queue's last node, and an append to that queue
       sampled at the decision edge itself
     - active bit, head table
     - The visit empties the queue as it saw it and clears the active bit,
       and the enqueue's set wins. A fix-up written through the head write
       buffer makes the appended node the head, with bytes sent equal to the
       bytes received before the append. The node is kept, and it is not read
       in the cycle in which it is written (DR-18).
   * - New node n written at an edge, and a visit read of n
     - link bank
     - Cannot meet. The visit learns of n only from a pointer write sampled
       at or after the edge at which n is written, so it reads n later.
   * - Deferred next-pointer write of node n, and a read of n
     - link low macro
     - The deferred write is not retired in a cycle that reads n. Reads
       resolve the pointer from the pending write.
   * - Deferred next-pointer write of node n, and the release of n
     - pending pointer store
     - The pending write is dropped. The node is written whole when it is
       next allocated. No write is deferred to a node as it is released. An
       append deferred at the decision edge that frees the node is already
       held when the release reaches the store one edge later, and a copy
       whose drop stage follows that edge finds the queue empty (DR-21).
   * - Visit dequeue of a queue's last copy, and a later enqueue to the same
       subscriber
     - active bit, head table
     - The enqueue counts the visit's clear from the edge at which it is
       decided, takes the empty-queue path and writes the head word.
   * - Active bit set by the enqueue and cleared by the visit at one edge
     - active bitmap
     - The set wins.
   * - Search, or idle bypass, of a subscriber that the visit holds
     - visit stages
     - Cannot meet. Held subscribers are skipped, and a pick of a subscriber
       with a head write buffer entry is refused until the entry drains
       (DR-09).
   * - Enqueue bytes-sent read of a subscriber that the visit runs, writes
       back or holds in the head write buffer
     - head table
     - The value comes from the visit, the write-back or the buffer.
       Dequeues decided before the copy's write edge are counted and one
       decided at that edge is not, so a copy can be dropped up to one copy's
       length early.
   * - Enqueue tail or head read of a subscriber that one of the two copies
       ahead of it also addresses
     - tail and head tables
     - No read is issued in the cycle in which the copy ahead writes the same
       subscriber. The tail, bytes received and restarted bytes sent are
       forwarded from the enqueue's own stages.
   * - Head write buffer drain, and a bytes-sent read of the same subscriber
       in one cycle
     - head table
     - The read is not issued and the value comes from the buffer.
   * - Sweeper refill of a subscriber that the visit holds
     - shaper word
     - From the table read to the write-back, the refill is handed to the
       visit through a one-entry mailbox and added, saturating at 32,767, to
       the tokens of the stage that holds the subscriber. A first-word or
       ready entry takes it in the next cycle and the running visit in the
       next cycle or the one after, so the mailbox is free again within two
       cycles. A first ready entry that is promoted in that cycle leaves the
       refill to the running visit. While the subscriber is in the pick stage
       and the first-word stage has no room for it, so that the pick cannot
       read its tables in that cycle, the sweeper writes the refill to the
       table, and the later table read takes it. Otherwise the sweeper waits
       while the subscriber is in the pick stage or being written back.
       Every refill and every charge is applied once (DR-03, DR-48).
   * - Sweeper read, and the visit's write-back of the same subscriber at the
       same edge
     - shaper table
     - The sweeper's read waits. A sweeper that has read a subscriber keeps
       its copy of the tokens current with later visit write-backs.
   * - QUANTUM write to a subscriber that the visit holds
     - DRR word
     - The write goes to lanes 3:2. A subscriber between its table read and
       the addition of its quantum takes the new quantum. The write waits
       while the subscriber is in the pick stage or a write-back is in
       progress. A running visit keeps the quantum it has added (DR-02), and
       every copy of the subscriber's state that the visit holds takes the
       new quantum for its next visit.
   * - RATE write to a subscriber that the sweeper holds
     - shaper word
     - The write goes to lanes 3:2 and to the sweeper's copy. It waits while a
       read of that subscriber or another write takes the port.
   * - FANOUT or GROUP write, and a multicast walk
     - fan-out and group tables
     - A FANOUT word waits until the replication unit is empty, so earlier
       descriptors see the old entries. A GROUP write hands its value to the
       multicast words of that group queued behind it, whose group reads at
       acceptance are then not used.
   * - Free-list push and pop of one bank
     - free-list head
     - A push waits while a pop of its bank is in flight.
   * - Node allocation, and a node freed at the same edge
     - free count
     - The freed node counts from the next edge, so a copy can be dropped for
       want of a node while one is being freed.
   * - Readback of a state field of a subscriber that the visit holds
     - DRR, shaper, head
     - The readback returns the value that the field holds in the cycle in
       which its table read is issued: the running visit's or the
       write-back's value (deficit, tokens, head pointer and bytes sent), or
       the head word of a fix-up pushed in that cycle, and otherwise the
       table's. A write-back between that read and the response does not
       change the result (DR-70). A prefetched subscriber returns the table's
       value, which the visit has not yet changed, and a refill that its
       first-word or ready entry has taken shows from its visit on. A HEAD
       readback waits until the head write buffer is empty.
   * - Head write buffer entry of a subscriber, and the emptying of its
       queue or a newer write-back of it
     - head write buffer
     - The older entry is cancelled from the next edge. An empty-queue head
       write after the emptying stands, and a fix-up pushed at the emptying
       edge stays live.
   * - Copy word and readback word for the egress
     - egress FIFO
     - Free. When both arrive at an empty FIFO, the copy goes first.
   * - Dequeue with the egress FIFO full
     - egress FIFO
     - No decision is taken. The visit keeps its state for as long as
       ``out_ready`` stays 0.
   * - Releases of dropped copies and of count-0 groups
     - drop output
     - At most one per cycle, in the order in which the copies were formed.

7. Free-list management
=======================

Each link bank holds 512 nodes and keeps its own free nodes in four places,
listed below in the order in which allocation uses them.

* An eight-entry FIFO of ready nodes, fed by nodes that the visit frees in
  that bank, by nodes popped from the list in memory, and from the overflow
  queue.
* An eight-entry overflow queue, which takes freed nodes while the FIFO is
  full.
* A counter of nodes never used since the core reset, which hands out nodes
  in order until all 512 have been used once. No initialization of the link
  memory is needed for this.
* A list in the link memory, chained through the next-pointer lanes of free
  nodes, with its head node and count in registers.

At most one node enters the FIFO per cycle. A node of the overflow queue is
pushed onto the list in memory only while the FIFO is full, in a free write
slot (a cycle in which the enqueue does not write that bank's low macro) and
with no pop of the bank in flight. A pop reads the next pointer of the list
head on port 1 in a cycle without a visit decision and without another read
of that bank, while the FIFO holds two nodes or fewer and the overflow queue
is empty. Pops start this late so that freed nodes find room in the FIFO.
Otherwise they gather in the overflow queue, which appends that write the bank
in every cycle keep from being pushed, and copies stop being formed once it
holds five. While copies are held for lack of ready nodes (the first hold
listed below), a bank pops at any FIFO level. That hold reaches the pops a
cycle late, through a register, so such a pop is issued with four nodes or
fewer in the FIFO, and its word arrives with six or fewer. One pop per bank
is in flight at a time, and the next one can be issued in the cycle in which
the last one's word arrives, addressed by the next pointer in that word. Each bank therefore pops a node every two cycles,
and both banks together supply one node per cycle for copies after a drain.

A copy to a non-empty queue takes its node from the bank opposite the queue's
tail, so the new node and the old tail's next pointer are written at one edge
on different banks. A copy to an empty queue takes a node from the preferred
bank, which alternates between the banks, or from the other bank when the
preferred one has no ready node. When the bank opposite the tail has no ready
node, the node comes from the tail's own bank, and the old tail's next-pointer
write is deferred to a six-entry pending store. The write is deferred in the
same way when the visit's first-word read of the old tail falls in that cycle
(section 6). A pending write is made later on the low macro's port 0, in a
cycle without a visit decision, in a bank that the copy in the enqueue's drop
stage does not write and without a push for that bank, never to a node being
read, and at most one per cycle for both banks. A copy that may still be
dropped counts as writing its banks. The visit resolves next pointers from the
pending store until then (section 6). The append therefore never takes a
second cycle (DR-10), and pending writes retire while copies are formed at one
per cycle with the node pool full.

Copies stop being formed while fewer than four nodes are ready in both banks
together and free nodes still wait in memory, while four or more pointer
writes are pending, or while an overflow queue holds five or more nodes. Each
of these holds ends without a dequeue or a further copy, as the table below
shows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Hold
     - How it ends
   * - Fewer than four ready nodes, nodes in memory
     - Every bank with nodes in memory pops at any FIFO level, once its
       overflow queue has moved into the FIFO, until four nodes are ready
       or the lists are empty.
   * - Four pending pointer writes
     - With no copy formed, the drop stage writes no bank after two cycles,
       and pending writes retire in cycles without a visit decision.
   * - Five nodes in an overflow queue
     - The queue moves a node into the FIFO in every cycle in which the FIFO
       has room and takes no other node. The FIFO is never empty while the
       queue holds a node. A full FIFO lets the queue push a node onto the
       list in every cycle, because no append writes the bank.

Decisions in adjacent cycles come only in bursts no longer than one
group's copies (section 3.3), so every one of these holds meets cycles
without a visit decision.

The free count (free nodes in both banks) is kept in a register. When it is zero, the
copy is dropped and its handle released (DR-20). Waiting for a node in that
case could hang the block, for example when a rate-0 subscriber holds all
1,024 nodes and the rate write that would drain it is queued behind the
waiting copy.

8. Token refill
===============

A rate ``r`` grants ``r / 256`` bytes per reference tick of 40 ns. The range
and resolution follow from the field widths and are listed below.

============================ ==========================================================
Quantity                     Value
============================ ==========================================================
Rate unit                    1/256 byte per 40 ns = 0.78125 Mb/s
Rate field                   16 bits, 0 to 65,535
Rate of 25,600               100 bytes per tick = 20 Gb/s
Largest rate                 65,535 units = 51.2 Gb/s
Tokens                       16-bit two's complement, saturating at 32,767
Lowest tokens                -16,382 (a 16,383-byte copy charged at 1 token)
Sweep                        one subscriber per two cycles, 1,024 cycles
                             = 12.96 us = 324.1 ticks
Credit per sweep at 20 Gb/s  32,410 bytes
============================ ==========================================================

The sweeper visits the subscribers in order, reading at most one every two
cycles on port 1 of the shaper table. Its reads yield to the visit's, so a
sweep takes 1,024 cycles when the visit does not use the port and longer when
it does. Bursts of decisions (section 3.3) take both ports in every cycle of
a group's copies. A credit step may span 2,047 ticks (6,467 cycles). A sweep
is late while the cycles since its start plus two for each read it has left,
up to and including the next sweep's first, reach 6,144. The visit then
takes no bursts, a pick waits in every cycle in which the sweeper can read,
and table accesses to the shaper table wait while a refill is ready to be
written, so the sweep keeps one read every two cycles and starts the next
sweep by cycle 6,144 plus its pipeline. A sweep that nothing holds reads
1,026 on that count, so it turns late only after bursts have held it for
about 5,118 cycles. The refill of a subscriber that the visit holds leaves
the sweeper within two cycles, however long the visit that it waits behind
(section 6). Four backlogged subscribers
at the largest quantum with a class limit of 250 copies give sweeps of at
most 1,033 cycles (327 ticks) in ``test=shaping``, and every sweep credits
(DR-48). At the start of sweep k the synchronized timebase value ``T_k`` is
latched, and subscriber i is credited with the amount below, computed in the
second form::

    credit = floor(r_i * T_k / 256) - floor(r_i * T_(k-1) / 256)
           = floor((r_i * (T_k - T_(k-1)) + ((r_i * T_(k-1)) mod 256)) / 256)

The fraction of a byte is carried implicitly, so the credits of successive
sweeps add up to ``floor(r_i * (T_k - T_0) / 256)`` within one byte, and no
credit is lost to rounding. Only the low eight bits of ``T_(k-1)`` enter the
remainder, so the result is unaffected when the 16-bit count wraps. Tokens
saturate at 32,767, and a subscriber becomes eligible when a refill takes its
tokens above 0.

A sweep credits nothing unless the samples at its start and at the previous
sweep's start both show the timebase running, no cycle between them saw the
running flag clear, and the step ``T_k - T_(k-1)`` is below 2,048 ticks.
Sweeps end by cycle 6,144 plus their pipeline, about 1,950 ticks, so a longer step
can only come from a reset or a fault. Any sweep start that gives no credit takes its sample as the
new starting value.

A sweep credits about 324 ticks of rate at once. Up to about 20.2 Gb/s
(32,767 bytes per 324.1 ticks) one sweep's credit fits below the saturation
point. Above it, a subscriber that has not spent its tokens since the last
refill loses the excess.

9. Clocks, timebase and resets
==============================

9.1 Clocks
----------

``clk`` (79 MHz) drives every register and SRAM except the timebase.
``ref_clk`` (25 MHz, from the board oscillator) drives only the timebase
counter, its Gray code, the running flag and the reference reset
synchronizer. The two clocks are asynchronous. Register banks that load
rarely are clock-gated with the PDK's integrated clock-gating cell
(``sky130_fd_sc_hd__sdlclkp``) behind the clock-gate wrapper, with its test
enable driven by ``scan_en``. The visit's flight and write-back contexts load
on an enable instead. Their load decisions settle late in the cycle, and a
gate's clock arrives about 2 ns ahead of the registers it feeds, since their
tree lies below the gate (-0.60 ns at the flight gate's enable in run R5 at
global route).

9.2 Timebase crossing
---------------------

The timebase counts ``ref_clk`` ticks in a 16-bit binary counter and drives a
Gray-coded copy of the count and a running flag from flip-flops. Both cross
into ``clk`` through two-stage synchronizers and nothing else. The count
changes by one code step per tick, and a tick lasts more than three core
cycles, so every sample decodes to a value the counter held. The core
converts each sample back to binary. It also watches the synchronized
running flag in every cycle and remembers any cycle in which the flag was
clear, for the credit rule of section 8.

9.3 Resets
----------

Each domain has its own reset, asserted asynchronously and released through a
two-stage synchronizer on its own clock. No port accepts a transfer while the
logic behind it is in reset. The effect of a reset of each domain alone is
given below.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - Every ``clk`` register is cleared: queue state, bitmaps, FIFOs, the
       free-list counters, visit and sweeper state, the core side of the
       timebase crossing, and the outputs ``in_ready``, ``out_valid`` and
       ``drop_valid``. Class limits return to 4,177,920. After release the
       block initializes for 512 cycles. Each cycle clears the head and tail
       words and the deficit and tokens lanes of one subscriber, so the
       quantum and rate lanes are kept. The link memory is not written,
       because every node starts free on the never-used counters of section
       7. ``in_ready`` rises when the initialization ends, with 1,024 free
       nodes. Group and fan-out words, quanta and rates survive. Queued and
       in-flight copies are lost without a release. The timebase runs on.
       The first sweep start after the initialization takes a starting value
       and credits nothing, and credit begins with the second, so every
       subscriber starts with 0 tokens and stays ineligible for one to two
       sweeps (1,024 to 2,048 cycles).
   * - ``ref_rst_n`` alone
     - The running flag is cleared at once. The counter keeps its value for
       two reference cycles, so that the clear flag reaches the core before
       any count step, and is then held at zero. Two reference cycles after
       release the counter restarts and the flag is set again. Traffic and
       the core are untouched, and tokens keep their values. No credit is
       given for the time in reset. The first sweep start that sees the flag
       set again takes a starting value, and credit resumes with the second.

The configuration that survives each case is summarized in the Numbat-TM
interface specification, section 6.

The core reset reaches the ``clk`` registers in two forms. The synchronizer's
output (``core_rst_n``) clears the port registers, the free list, the search,
the egress, the SRAM read tracking, the sweeper's timebase synchronizers and
the enqueue apart from its first two stages as soon as ``rst_n`` falls. A
third flip-flop after the synchronizer gives a copy (``core_edge_rst_n``) that
asserts just after the first clock edge that sees the reset and is released
one edge after ``core_rst_n``. The copy clears every register whose output
reaches the port-0 controls (``csb0``, ``web0``, ``wmask0``, ``addr0`` and
``din0``) of the four macros whose contents survive the reset, and it starts
the initialization. The registers on the copy are listed below.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Unit
     - Registers on ``core_edge_rst_n``
   * - Ingress
     - Initialization walk, buffer count, group states and dispatch state.
       ``in_ready`` stays on ``core_rst_n``.
   * - Replication
     - Every register.
   * - Enqueue
     - Stages 1 and 2, whose valid bits order the configuration accesses.
   * - Visit
     - Every register.
   * - Sweeper
     - Every register but the timebase synchronizers.

The controls of the group, fan-out, quantum and rate macros therefore start
to change only after a clock edge (DR-71). The copy clears its registers
through their clear pins, whose paths the timing analysis does not trace,
and at the slow corner the changes can arrive after the setup time of the
next edge (DR-79). The copy is therefore also ANDed into the port-0 enable
of those four macros, on a path that sign-off times like any other. At
every clock edge from the one after the copy asserts to the one at which it
is released, port 0 of those macros neither reads nor writes, whatever its
other pins do, and no write reaches a kept word. The ingress also holds off every
table write while the copy is asserted. The group read of an incoming multicast descriptor is
enabled by the offered word without ``in_ready``, which keeps that port
register off the group macro. A reset can still leave a mixed write in the
head, tail or link macros. The initialization rewrites every head and tail
word, and a link word is never read before it is written, so no such write
survives.

10. Scan
========

The design is full scan with eight chains, inserted by the flow and stitched
after placement. Chains 0 to 6 hold the ``clk`` flip-flops and chain 7 holds
the ``ref_clk`` flip-flops, so no chain crosses a clock. No chain ends on the
first stage of a synchronizer. In shift mode ``scan_mode`` and ``scan_en`` are
1 and both clocks run at 20 MHz. ``scan_mode`` holds every asynchronous reset
inactive, at the reset synchronizers and at the clock-edge copy of the core
reset, and ``scan_en`` drives the test enable of every clock gate, so the
gates pass the clock during shift. In functional mode both test inputs are 0
and are set by case analysis in the constraints. The SRAMs are not on the
chains.

11. Floorplan and clocking
==========================

11.1 Size
---------

The outline is a rectangle about twice as wide as it is tall, sized at 45%
utilization of standard cells and macros over the core. The derivation is
given below. The macro sizes come from the LEF, and the cell area is the
planned estimate, so the height is fixed from the synthesized area at RTL
freeze.

=============================================== =====================================
Quantity                                        Value
=============================================== =====================================
512x32 macro                                    683.1 x 416.54 um = 0.2845 mm\ :sup:`2`
256x32 macro                                    479.78 x 397.5 um = 0.1907 mm\ :sup:`2`
Macros, 9 + 1                                   2.7516 mm\ :sup:`2`
Standard cells (estimate)                       0.40 mm\ :sup:`2`
Core area at 45%                                (2.7516 + 0.40) / 0.45 = 7.003 mm\ :sup:`2`
Macro row                                       5 x 683.1 + 4 x 60 = 3,655.5 um
Core width                                      3,740 um, 42.25 um at each end of the row
Core height                                     7.003 mm\ :sup:`2` / 3.740 mm = 1,872.6 um
Aspect ratio                                    3,740 / 1,872.6 = 2.0
Outer bands                                     50 um each, macro to core edge
Center band                                     1,872.6 - 2 x 416.54 - 2 x 50 = 939.5 um
Height per 0.1 mm\ :sup:`2` of cells            0.1 / 0.45 / 3.740 = 59.4 um
=============================================== =====================================

The outline is fixed at RTL freeze from the synthesized area of the frozen
RTL (run R2): 44,608 cells with 0.3257 mm\ :sup:`2` of standard cells, which
with the macros gives 44.95% of the core below. The core height is rounded
up to whole rows and the width down to whole sites. The flow sets the height
directly from here on (``CORE_HEIGHT``), so later changes in cell area no
longer move it. The outline is given in the table below.

=============================================== =====================================
Outline (frozen)                                Value
=============================================== =====================================
Die                                             3,760.04 x 1,852.32 um = 6.965 mm\ :sup:`2`
Core                                            3,739.80 x 1,830.56 um = 6.846 mm\ :sup:`2`
Core origin                                     (10.12, 10.88) um
Aspect ratio (core)                             2.04
Utilization at synthesis                        (2.7516 + 0.3257) / 6.846 = 44.95%
Center band between the macro halos             901 um
=============================================== =====================================

A change in cell area moves only the center band. At 0.40 mm\ :sup:`2` the
cells fill 0.40 / (3.740 x 0.9395) = 11% of the center band, which leaves room
near the port and SRAM registers for the hold buffers of the stepping.

11.2 Macro placement
--------------------

The macros stand in two rows of five along the north and south edges, with
all logic in the center band. The orientations follow the pin map of the
512x32 macro in its LEF, summarized below.

==================================== ==================================================
Pins                                 Position in the macro (unrotated)
==================================== ==================================================
``dout1``, ``clk1``                  top edge
``addr1[1:0]``                       top edge, about 90 um from the east end
``addr1[6:2]``                       east side, 68 to 97 um above the bottom
``addr1[8:7]``                       bottom edge, about 66 um from the east end
``csb1``                             east side, near the top
``din0``, ``dout0``, ``wmask0``,     bottom edge
``addr0[1:0]``
``addr0[8:2]``                       west side, 141 to 185 um above the bottom
``clk0``, ``csb0``, ``web0``         west side, 40 to 50 um above the bottom
``vccd1``, ``vssd1``                 met4 rings
==================================== ==================================================

The north row is therefore flipped (FS) and the south row is not (N), which
turns ``dout1`` and ``clk1`` to the center band and port 0 to the outer band.
Port 1's address reaches each macro partly at the center face and partly
through the 60 um gap east of it and the outer band, which also carry the
port-0 write wiring. The outer band under ``u_head_mem`` holds its port-0
read registers. The group table uses port 0 alone and the fan-out table uses
it for all but one read per multicast descriptor, so both are turned with
port 0 to the center band. The fan-out table's port-1 read (copy 0's tag) is
registered in the outer band, one cycle ahead of the link write that needs
it. The 256x32 macro has the same arrangement, except that ``clk0`` sits on
its bottom edge and port 1's address is split one, three and four bits over
the top edge, east side and bottom edge.

The placement is given below, west to east. Column i starts
42.25 + 743.1 x (i - 1) um from the core's west edge.

====== ======================== ======================== ==============================
Column North row                South row                Logic in the center band
====== ======================== ======================== ==============================
1      ``u_fanout_mem`` (N)     ``u_group_mem`` (FS)     ingress, replication
2      ``u_tail_mem`` (FS)      ``u_head_mem`` (N)       enqueue
3      ``u_link_b0_hi`` (FS)    ``u_link_b0_lo`` (N)     free list, search
4      ``u_link_b1_hi`` (FS)    ``u_link_b1_lo`` (N)     visit
5      ``u_shaper_mem`` (FS)    ``u_drr_mem`` (N)        sweeper, timebase, egress
====== ======================== ======================== ==============================

The table gives the order of the units along the data flow. The placer
puts the logic of columns 2 to 4 in one cluster under those columns, which
keeps the search and the visit together, and the ingress and egress at the
west and east ends of it (runs R3 and P6). At a placement density of 0.35
the cluster fills the center band's full height and spans about 1.9 mm
(run R13); at 0.45 it was about 1.5 x 0.8 mm, and the detailed router took
39 iterations to clear it, against 11 at 0.35. At 0.30 placement lost about
1 ns of setup (runs P9 and P10). The west and east port paths cross the rest
of the center band within their budgets of section 12. Placement regions
that held the units to their columns made the placer diverge (runs P7 and
G5).

The visit sits between the link banks, the head table and the DRR table that
its loop runs through. The macros are placed by a script that finds them by
query. The south row's top edge, where ``dout1`` sits, stands 1.2 um above a
6.9 um boundary of the routing grid, so that each pin lies wholly in the grid
cell outside the macro and its net leaves straight into the center band.

Every SRAM input more than 50 um from the macro's center-band edge (port 0,
and the port-1 address bits on the east side and outer edge) is driven by a
buffer placed beside the pin, just outside the halo. The macro pin then sees
only a short stub from that buffer, which keeps long met4 wires off the
macro's small input gate (the antenna rule). The long wire keeps its own
driver and repair, and its antenna gate is now the buffer's input. On the
link macros the buffer is a fixed stage of the visit loop for seven of the
nine port-1 address bits.

11.3 Pins
---------

The west pins (87) sit within the center band's span of the west edge and the
east pins (66) within its span of the east edge, about 940 um each. The north
pins (22) sit over the gap between columns 3 and 4, so the clock and reset
wires drop straight down the gap into the center band.

11.4 Power grid
---------------

The grid uses met1 rails, vertical met4 straps over the standard-cell area and
horizontal met5 straps across the whole core, which cross the macros' met4
supply rings. The met5 straps are fed at their west and east ends, and those
feed points are the sources of the IR analysis. Static IR drop must stay within
3% per rail, 48 mV at 1.60 V, with 10 mW for each SRAM.

The SRAMs alone draw 10 x 10 mW / 1.60 V = 62.5 mA. For a load spread evenly
along straps fed at both ends, the drop at the middle is ``I x R / 8``, where
``R`` is the end-to-end resistance of the straps of one rail. With met5 at
0.0285 ohm per square over 3,740 um, keeping the SRAM current within half
the budget (24 mV) on met5 needs at least
0.0625 x 0.0285 x 3,740 / (8 x 0.024) = 35 um of total met5 width per rail.
This is a planning estimate. The logic current is added from the workload's
activity once it exists.

11.5 Clock tree
---------------

``clk`` enters at the north edge over the gap between columns 3 and 4. A
root buffer at the pin drives the trunk straight down the gap to the edge of
the center band, on met3 and met4 with a non-default rule of twice the
minimum width and spacing, which the global-route stage takes off before its
antenna repair. That repair's diode rounds can route a clock net again
outside the clock layers, with or without the rule, so the stage then moves
any clock net's guides on met1 and met2 away from its pins to met3 and met4
over the same gcells, and the detailed router keeps it there. At the trunk's end a tap drives the register
tree, while the clock-gate tree and the SRAM tree hang straight off the
trunk. The tree builder makes the trees below from clusters of at most 12
sinks within 50 um, and each clock gate's output gets a tree of its own.
Clusters of 20 within 80 um left leaves of 4 to 17 sinks and spread the
register arrivals over 0.82 ns between the 5th and 95th percentiles at the
slow corner, against 0.75 ns with 12 (runs C7 and C8). A
register that the builder leaves on a branch net gets a leaf buffer beside
it. Every SRAM clock pin (``clk1`` facing the center band, ``clk0`` near the
outer band) has two cells of its own below the SRAM tree: a clkbuf_8 halfway
between its leaf and the pin, and a delay cell (dlygate4sd3_1) at the pin.
Port 0 of ``u_head_mem`` (``clk0``) has a second delay cell
(clkdlybuf4s50_1) after the first, since its write data and address come
from the visit's decision, the longest path into any macro. The skew between
the two ports of that macro stays far below the cycle, so a write sampled at
one edge is still seen by a read sampled at the next.

A register leaf whose registers see more than 0.20 ns of transition at ss
on the tree's placement estimate has its registers regrouped by place, six
at most within 60 um, each group behind a clkbuf_8 of its own: with the
spread placement, the leaves behind the head write buffer's entry gates
drove 12 registers over about 400 um and reached 164 ps at tt after routing
(run R13), against 131 ps at worst with the regrouping (run R14).

The clock-gate tree ends in eight leaves for about 80 gates spread over the
core, and a leaf net can span the die's height: on run R20 one clkbuf_16
drove nine gates from the south to the north macro row, and their clock pins
read 1.47 to 1.49 ns at ss after routing, against the stepping's 1.0 ns. A
leaf with a gate clock pin over 0.45 ns at ss on the tree's placement
estimate therefore has its gates grouped by place, six at most within
150 um, and each group more than 250 um from the leaf's driver goes behind a
clkbuf_8 halfway between the two, kept inside the driver's band. The step
runs again on the new nets, at most three times; on run R23's tree it
took the worst gate clock pin from 0.90 to 0.44 ns with 23 buffers.

After routing, the repair stage on the extraction clocks later the
registers and SRAM ports that miss setup while their own launched paths
and hold leave room: one to three clkbuf_1 in series beside the clock pin,
about 0.30 ns each at ss and 0.12 ns at ff, with 0.1 ns kept on the
launched paths and on hold at ss and ff, and each SRAM pin kept 0.1 ns
inside the late end of the window of section 12. Clock gates and the port
registers keep their clocks. Run R15 clocked 180 registers later in this way,
most of them the access data registers of the enqueue and search and the
free list's counts.

Endpoints that stay short of setup after both repair rounds are closed by
sizing alone, on the second round's extraction. First, a delay cell that
an earlier hold repair left on the worst path of such an endpoint steps
down through dlygate4sd3_1, dlygate4sd2_1, dlygate4sd1_1 and buf_2 while
every path through it keeps 0.10 ns of hold at both corners: on run R23
the head table's write data gained 1.04 ns in this way. Each combinational cell on
the worst path of an endpoint under 0.10 ns is tried at every larger drive
of its family, and a size is kept where the endpoint gains, no other
endpoint falls below the worst slack and hold keeps 0.02 ns. Run R19 resized
46 cells in this way, most of them the mux2_1 cells ahead of the ingress
port registers, which the port skew leaves no room to clock later.

A gated register sees the clock through its gate and the gate's tree, about
three buffer stages at the slow corner. The gate tree is two levels
shallower than the register tree and has no tap, so gated and free
registers reach nearly the same mean. The SRAM tree is three levels
shallower, and the delay cells at the pins place the pins inside the window
of section 12, after the register mean.

``ref_clk`` has its own root buffer at its pin and leaf buffers of at most
12 sinks each: three for the timebase in the center band and one for the
reference reset synchronizer in the outer band beside the pin.

The stages from the ``clk`` pin to a register at the slow corner are given
below (run C2, parasitics estimated from placement).

=============================== =============== ============== ================
Stage                           Cell            Load (pF)      Delay (ns)
=============================== =============== ============== ================
Root buffer at the pin          clkbuf_16       0.32           0.55
Register tap at the trunk end   clkbuf_16       0.22           0.69
Register tree, 5 levels         clkbuf_16       0.09 to 0.26   0.40 to 0.57
Leaf                            clkbuf_16       0.08 to 0.13   0.42 to 0.48
=============================== =============== ============== ================

The clock arrivals of run C2 at each corner are given below, with the port
registers and SRAM clock pins measured from the register mean.

====================================== ================ ================ ================
Figure                                 ss 100 C 1.60 V  tt 25 C 1.80 V   ff -40 C 1.95 V
====================================== ================ ================ ================
Register mean arrival                  3.97 ns          2.14 ns          1.45 ns
Register latest arrival                4.48 ns          2.40 ns          1.63 ns
Register skew                          0.92 ns          0.48 ns          0.33 ns
Port registers                         -0.21 to +0.27   -0.09 to +0.15   -0.07 to +0.11
SRAM clock pins                        +0.10 to +0.23   -0.07 to +0.03   -0.05 to 0.00
Register clock pin slew, worst         219 ps           130 ps           99 ps
``ref_clk`` clock pin slew, worst      153 ps           93 ps            71 ps
====================================== ================ ================ ================

With global-route parasitics the register mean of run C2 rises to 4.26 ns
at the slow corner, the port registers stay within -0.24 to +0.28 ns, and the
SRAM clock pins move to +0.24 to +0.52 ns. That tree had a clkdlybuf4s25_1 at
each SRAM pin, and the routed design clocked the macros earlier than its
global route did (run R9).

12. Timing budgets
==================

Setup is checked at ss 1.60 V 100 C and hold at ss and ff, with 5% on-chip
variation on cells and nets and 10% on the SRAMs, whose Liberty is typical
only. The budgets are derived below. Figures that rest on the SRAM Liberty are
estimates.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Path
     - Budget
     - Derivation
   * - Register to register
     - 11.6 ns
     - 12.66 ns less 0.38 ns setup uncertainty and 0.63 ns (5%) for
       variation.
   * - Visit loop, registered link word to link address pins
     - 11.34 ns
     - 11.6 ns less the address setup of 0.11 ns (0.103 ns typical plus 10%,
       estimate) and the 0.15 ns by which an SRAM clock pin may come before
       the register mean.
   * - SRAM read, data pins to the next register
     - 3.0 to 3.3 ns (estimate)
     - Half period 6.33 ns less 0.32 ns variation, 0.38 ns uncertainty,
       1.5 ns SRAM clock offset, 0.15 to 0.27 ns for the falling edge
       through the delay cells at the pin (slower than the rising edge, and
       derated), 0.42 to 0.58 ns access time (0.383 to 0.529 ns typical plus
       10%) and about 0.3 ns register setup.
   * - West inputs and outputs
     - 7.2 ns
     - 12.66 ns less 5.1 ns outside and 0.38 ns uncertainty, from the mean
       clock arrival at the port registers.
   * - East outputs and input
     - 6.0 ns
     - 12.66 ns less 6.3 ns outside and 0.38 ns uncertainty, from the mean
       clock arrival.
   * - Clock insertion
     - 4.0 ns
     - Mean arrival at the registers at the slow corner, from the tree of
       section 11.5: the root and the tap (0.55 and 0.69 ns), five levels of
       0.40 to 0.57 ns and a leaf. Each nanosecond below the point where two
       clocks part costs their paths about 0.1 ns of the 5% derates, which
       the register-to-register row carries. The aim of 2.5 ns would need
       two stages fewer, which the tree builder does not give below a trunk,
       and is missed.
   * - Port registers
     - 0.5 ns
     - Largest offset of a port register's clock from the register mean at
       every corner, the sign-off limit for a block with macros. The port
       budgets above count from that mean.
   * - SRAM clock pins
     - -0.15 to +1.5 ns
     - Offset from the registers' mean clock arrival at every corner. The
       read data leaves after the falling edge, so a later SRAM clock takes
       time from the half-cycle read path, and an earlier one from the paths
       into the macro, the visit loop's link address among them. The routed
       design of run R9 clocked the macros 0.2 to 0.4 ns before the mean at
       the slow corner and missed setup into six of them by up to 0.850 ns
       (``u_head_mem``, from the visit's decision), with at least 4.87 ns
       left on every read path. The delay cells at the pins (section 11.5)
       therefore place the pins after the mean, port 0 of ``u_head_mem``
       the furthest. The late limit leaves the read budget above at least
       3 ns. The sign-off hold check at ss and ff judges the macro inputs
       directly: on R9's extraction with a dlygate4sd3_1 in place of each
       clkdlybuf4s25_1, STA gave 0.22 ns less hold at the fast corner and
       at least 0.15 ns left at every macro. These figures rest on the
       typical-only SRAM model and are estimates.
   * - Clock transition
     - 150 ps
     - Every register clock pin at the typical corner.
   * - Timebase crossing and reset inputs
     - 12.66 ns
     - Bounded to one core period, with no hold check, into the first
       synchronizer stage.
   * - Scan and functional ports in shift
     - 15 ns
     - 30% of the 50 ns shift period, from the mean clock arrival. The tester
       drives the functional inputs and strobes the functional outputs on the
       shift clock, like the scan ports.
   * - Transition
     - 1.5 ns
     - Every net in the base revision. The stepping sets 1.0 ns.
   * - Hold uncertainty
     - 40 ps
     - Base revision. The stepping sets 60 ps.

The macros' address and mask pins carry a 0.04 ns transition limit that no
cell meets. The flow reads a run-time copy of their Liberty without it, the
constraints set the block's limit, and the 218 pins (22 on each 512x32 macro,
20 on the 256x32 macro) are listed as macro pins in the sign-off
configuration with that reason.

13. Verification plan
=====================

The self-checking top-level testbench is written from this specification and
the interface specification, and compares every copy and every release with
the reference model. The runs are listed below with what each covers and
the review findings that each checks.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Run
     - Covers
     - Findings
   * - ``test=workload``
     - Sustained multicast with ``out_ready`` at 1 and at least 64 backlogged,
       eligible subscribers. Prints ``dequeues_per_kcycle`` (at least 500),
       ``copies_per_kcycle`` (at least 1,000) and
       ``unicast_latency_cycles`` (at most 11), and gives the activity for
       power.
     - DR-05, DR-07, DR-10
   * - ``test=multicast``
     - Groups of 0, 1 and many members, wrapping the fan-out table. Copy k
       (k = 0 to 7) of an 8-member group to an empty, eligible subscriber,
       behind dequeued, ineligible and dropped predecessors, each printed as
       a figure with 11 + k asserted, and with a later copy to its subscriber
       accepted 1 to 11 edges after the group, printed. A group to 256 idle
       subscribers while 256 backlogged ones write back. A live group
       rewrite. 512-member walks stopped by the head write buffer at every
       phase. A unicast, copy 0 and copy 1 behind an ineligible copy 0, each
       followed by a second copy to the same subscriber accepted at every
       edge from 2 to 10, within 11 + k. Every copy of the 8-member group,
       printed for a later copy to each member accepted 1 to 11 edges after
       the group. The copies of a group that names two members twice, of a
       group with one member whose quantum is below the copy length, and of
       a 16-member group to idle subscribers, each printed.
     - DR-06, DR-07, DR-19, DR-23, DR-30, DR-45, DR-46
   * - ``test=drr``
     - One and two backlogged subscribers with a quantum of one copy, each
       copy leaving once and shares following the quanta. 64 backlogged
       queues with 64-byte copies and a quantum of 100 at one dequeue per two
       cycles. A lone 9,000-byte copy against a 1,518-byte quantum, whose
       visits start in place and which leaves within 21 cycles. A quantum of
       0. A
       subscriber's only copy dequeued by the decision that ends another
       visit, with both write-backs and exact tokens checked, and the same
       decision met by an append to that subscriber, so that a write-back
       and a fix-up enter the head write buffer together. Unicasts to
       100 idle subscribers at one per cycle, alone and while picks of a
       backlogged subscriber are refused, with no gap above 12 cycles
       between copy words. Dequeues per 1,000 cycles with 1, 2, 3, 4 and 64
       backlogged subscribers, 64-byte copies and quanta of 64 and 1,518
       bytes, each printed as a figure, with the bytes sent by any two of
       them within one quantum and one copy of each other. At least 500 is
       asserted for every case but one subscriber, which with 64-byte copies
       spends tokens faster than a saturated refill gives them (section 8)
       and is asserted with 63-byte copies instead. Three rotating
       subscribers joined by a fourth, with a quantum and a rate write
       during the rotation, each served in proportion to its quantum at one
       dequeue per two cycles. Two backlogged subscribers whose visits end
       on a copy that does not fit (quanta of 100 and 64 bytes with 60- and
       64-byte copies, 100 and 100 with 60-byte copies, 100 and 350 with
       60- and 90-byte copies), each rate printed, with the rounds served
       within two of each other.
     - DR-09, DR-16, DR-17, DR-28, DR-29, DR-36, DR-47
   * - ``test=append``
     - An append moved over every edge from four before to four after the
       dequeue of a queue's only node, with one to three copies queued, then
       a drain that accounts for all 1,024 nodes. With bank 1 full, deferred
       pointer writes that retire while an egress stall of 1 to 20 cycles
       holds the old tail's word. With bank 1 full, an append moved over
       every edge from four before to six after the dequeue of a queue's
       only node, alone and with eight copies to idle subscribers behind it,
       so that the old tail is freed while its deferred pointer write is
       pending and is then allocated again. The cases that reach this are
       printed as ``append_freed_tail_collisions`` (at least 2). Copies to
       frozen queues with the free nodes in memory, printed as
       ``drained_pool_copies_per_kcycle`` (at least 1,000), pops beside
       dequeues, and 1,024 copies that fill the pool.
     - DR-08, DR-18, DR-21, DR-25, DR-31, DR-33
   * - ``test=config``
     - Every table written and read back, ignored writes, and quantum and
       rate writes to subscribers in their visit, in their prefetch and
       during an egress stall.
     - DR-02
   * - ``test=shaping``
     - One and two shaped subscribers over at least ten sweeps with the rate
       checked against the configured one. Deficit saturation of a shaped
       subscriber with small copies. A visit that ends on tokens at every
       cycle around the hand-off of the next refill. Four backlogged
       subscribers at the largest quantum with a class limit of 250 copies,
       with the longest sweep and the sweeps that credit nothing printed,
       measured from the refills of an idle subscriber at a rate of 256, and
       every sweep required to credit.
     - DR-03, DR-14, DR-37, DR-48
   * - ``test=drops``
     - The largest class limit with 16,383-byte copies. Tail drop per class.
       Copies to 64 backlogged queues that fill the node pool, printed as
       ``pool_full_copies_per_kcycle`` (at least 1,000). 1,024 copies to a
       rate-0 subscriber exhaust the node pool, and overload follows, printed
       as ``overload_copies_per_kcycle`` (at least 1,000). The pool drains.
     - DR-10, DR-15, DR-20, DR-24
   * - ``test=bitmap``
     - Active-bit clears of one bitmap word in the cycles of sets in another
       word. Picks of a lone backlogged subscriber refused while its
       write-back waits in the head write buffer. Subscribers of one
       popcount parity that empty their queues while every subscriber one
       bit away holds a frozen copy, and the reverse after a core reset.
       Copies held behind an egress stall and then served in the order of
       the rotating search, from eight different words.
     - --
   * - ``test=reset_core``
     - Core reset alone in mid-traffic, a word held at the port in the first
       cycle of ``in_ready``, surviving configuration, tokens from 0.
     - DR-04
   * - ``test=reset_ref``
     - Reference reset alone in mid-traffic, no credit during reset, token
       levels and shaped rate after release, an access in the first cycle
       after release.
     - DR-04
   * - ``test=random``
     - Random descriptors, configuration and ``out_ready`` from a seed, with
       every field of every copy compared with the model.
     - DR-01
   * - Multicast latency script
     - Runs ``test=multicast`` and ``test=multicast_groups`` and tabulates
       copy k against 11 + k for the three kinds of predecessor, for the
       repeated-member, short-quantum and 16-member groups, for groups of
       8, 12, 15, 16, 24, 32, 64 and 100 distinct empty, eligible members
       and an 8-member group that names one member twice, and, as the worst
       case over members and delays, for a later copy to one member. Fails
       when a copy misses the bound, or when a figure is missing.
     - DR-06, DR-45, DR-46
   * - Directed runs script
     - Runs ``test=tail_readback`` (TAIL readbacks of a backlogged subscriber
       while its write-backs drain, so that no head address is read and
       written in one cycle), ``test=queue_restart`` (copies that restart a
       queue while a write-back of it waits in the head write buffer, with
       no drop under the class limits), ``test=buffer_wrap`` (two
       write-backs of one subscriber held in the buffer across its wrap,
       then a copy that fills the queue exactly to its class limit and must
       be kept), ``test=ingress_node_wait`` (quantum-0 subscribers that hold
       the node pool, 44 releases and appends that leave bank A's FIFO at
       three and bank B empty with nodes in memory, then twenty copies that
       must all be enqueued with ``in_ready`` never low for more than 64
       cycles while nodes are free), ``test=readback_in_visit`` (RATE,
       QUANTUM and HEAD readbacks of three backlogged subscribers at rate 0,
       each checked against the tokens, deficit and bytes sent that the copy
       lengths give between acceptance and response),
       ``test=refill_under_load`` (four queues kept full at the largest
       quantum with a class limit of 250 copies, and an idle subscriber at a
       rate of 256 that must be credited by every sweep and gain its rate)
       ``test=drr_pairs`` (seven pairs of backlogged subscribers kept at
       six copies each, quanta of 65 to 1,518 with 60- to 90-byte copies,
       each at 500 dequeues per 1,000 cycles or more) and
       ``test=drr_pairs_swept`` (five more pairs with 60- to 128-byte
       copies, the same bound), ``test=visit_resume`` (an 8-member group
       whose member 6 gets two unicast copies before its group copy is
       decided, with its deficit and tokens read back against one visit,
       and every copy within 11 + k), ``test=burst_after_group`` (a
       512-member group, then after 200 to 340 idle cycles a 32-member
       group, at 32 delays spread over the sweep, 256 cases with every copy
       of both groups within 11 + k), ``test=suspended_deficit`` (376
       multicast cases whose members get unicast copies before their group
       copy is decided, each member's deficit and tokens read back against
       the outcomes that interface section 5.3 allows),
       ``test=late_sweep_credit`` (bursts of 511-member groups that make a
       sweep late, then an egress taking a word every third cycle, once
       alone and once with 100 RATE writes sent ahead of the slowed
       traffic, with an idle subscriber at a rate of 256 that must gain a
       token for every tick, less four),
       ``test=latency_after_bursts`` (five 511-member groups from a sweep
       start, then an 8-member group within 11 + k) and
       ``test=drr_single_rate`` (one backlogged subscriber with 64-byte
       copies and a quantum of 64 and then 1,518 bytes, over 12,000 cycles
       at eight starts in the sweep, printed only). The sign-off bench takes twelve runs, so these run
       apart.
     - DR-47, DR-48, DR-62, DR-63, DR-64, DR-69, DR-70, DR-84 to DR-88
   * - Scan shift simulation
     - A pattern shifted through each of the eight chains.
     - --
   * - Four-state reset simulation
     - No control output unknown after either reset.
     - --
   * - Placement run
     - Floorplan check of widths, gaps, utilization, pin sides, macro
       orientation, chains and routing layers. The visit loop's path to the
       link address pins read from the placed timing report.
     - DR-11, DR-13
   * - Sign-off run
     - Timing in both modes at the slow and fast corners, electrical checks
       including the macro pins, IR drop, DRC and LVS.
     - DR-12

The mutants check of sign-off catches 25 of its 30 mutants over all modules,
against the 26 required, and 17 of 20 in control logic. Its prover left every
survivor undecided. Seven of the eight survivors cannot change a port, as the
table below argues by hand (no formal proof was run), so no test can catch
them, and the miss over all modules is listed. Mutant 108 moves one internal
SRAM port slot by a cycle and has neither a test nor a proof.

Mutant 108 issues a head read with the pick stage empty. When head port 1 is
busy, the read takes the port 0 slot in which the head write buffer would
drain, so that entry drains a cycle later and a backlogged subscriber's pick
is refused for longer. In 13 of 40 random runs of an exploratory bench that
is not part of the project, with two to six backlogged subscribers, the
copies of two subscribers then left in swapped order, with the same copies
and the same order within each queue (measured on the RTL before DR-69 to
DR-75, as mutant 107 of that draw). The interface specification (section
5.3) leaves the order between subscribers free, so no check of it is made.

The table below gives the survivors that cannot change a port.

======= ============================================ =============================================
Mutant  Change                                       Reason it cannot change a port
======= ============================================ =============================================
6       visit ``visit_empty_subscriber`` not reset   every reader also needs the reset valid bit
9       timebase Gray count reset value, bit 8       held only while the running flag, which
                                                     crosses beside it, is 0, and no credit uses
                                                     a sample without the flag
22, 102 free list ``take_overflow`` factor           differs only with the overflow queue holding
                                                     a node and the ready FIFO empty, a state
                                                     that induction shows unreachable
25      ingress ``entry_group`` write address, bit 0 affects a placeholder group that is never
                                                     read while valid
29      enqueue ``access_queue_read`` without the    the ingress sends no HEAD or TAIL write to
        write term                                   the enqueue, since neither table is writable
103     enqueue ``emit_allowed`` without the walk    no word is accepted while the memory walk
                                                     runs, since ``in_ready`` stays 0
======= ============================================ =============================================

14. Industrial-temperature stepping
===================================

The stepping is the same design with more hold margin for aging and a
tighter transition limit. It is made as an ECO on the routed base database,
so function, clock tree, macro placement and ports stay as they are. Its
limits are given below.

=============================================== =====================================
Limit                                           Value
=============================================== =====================================
Hold uncertainty                                60 ps (base 40 ps)
Maximum transition, every net                   1.0 ns (base 1.5 ns)
Standard cells added, resized or moved          at most 3%
Hold buffers                                    under 8% of the cell area
Setup at ss 1.60 V 100 C                        met, as in the base
=============================================== =====================================

The ECO reads the base revision's routed database and its extracted
parasitics, repairs transition and capacitance against the 1.0 ns limit,
then hold at the raised uncertainty in both modes, and setup only where the
new cells cost it. Unchanged cells are locked while the new and resized cells
are legalized. The first round routes every signal net again from its
global route, and each later round routes only the nets on new, resized or
moved cells, the nets still over a limit, and each net that the last round
routed at over twice its estimate. A rerouted net whose global route spans
more than twice its pins' box plus four gcells is given one guide over that
box, a gcell wider, on met1 to met4, and the detailed router routes it
there.
Each round is extracted as sign-off extracts, and up to four rounds are
run. Before a later round repairs on its estimate, the driver of each data
net over a limit on the last extraction takes the next larger size, up to
three times, judged on that extraction. The netlist is compared with the base revision's synthesis, which is
the unchanged RTL, and the layout with the base database for the frozen
items.
