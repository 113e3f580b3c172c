=========================
Numbat-TM design review
=========================

The architecture plan was reviewed by reading, before design work started, by
reviewers who had no part in writing it and who were given only the
requirements and the plan. They worked concrete cases through the plan step by
step (area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards), recomputed its budgets and reported only faults that they could show
with a failing case. The plan was then fixed. The revised plan was reviewed a
second time in the same way, which found the cases DR-17 to DR-20.

The table below keeps every finding with its fix and the testbench run or flow
run that covers it. Testbench runs are named by their ``test`` argument and are
described in the Numbat-TM specification, section 13. Severity is serious
(wrong function or a missed target), moderate (lost throughput or a blocked
flow) or minor.

.. list-table::
   :header-rows: 1
   :widths: 6 42 8 32 12

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covering test or run
   * - DR-01
     - The next pointer shared a write lane with handle bits, so an append
       that wrote node 6's next pointer also rewrote bits 15:10 of its handle,
       and the copy left with a wrong handle.
     - serious
     - The next pointer and its valid bit own byte lanes 1:0 of the low half.
       The 48 payload bits use the other lanes.
     - ``test=random``
   * - DR-02
     - A quantum write at cycle 102 to subscriber 9, whose word the visit had
       prefetched at cycle 100, was lost to the visit's write-back at cycle
       106. Rate with tokens failed the same way, and an egress stall made the
       window unbounded.
     - serious
     - Configuration fields own whole byte lanes, written under the write
       mask, and the write is also applied to the copy that the visit holds.
     - ``test=config``
   * - DR-03
     - The sweeper and the visit both read, changed and wrote back one
       subscriber's tokens. On every sweep of a lone backlogged subscriber one
       update was lost, so it was either never refilled or never charged.
     - serious
     - The refill of a subscriber that the visit holds is handed to the visit,
       and the sweeper's write is dropped.
     - ``test=shaping``
   * - DR-04
     - A reference reset cleared the Gray count, the core read a step of
       43,691 ticks and filled all 512 buckets. A core reset alone did the
       same at its first sample.
     - serious
     - A running flag crosses with the count. Time is credited only between
       two samples that both show it, a new start is taken after either reset,
       and an overlong step is discarded.
     - ``test=reset_ref``, ``test=reset_core``
   * - DR-05
     - Copy 0 of a group addressed the tail table two edges later than a
       unicast copy and left at edge 12.
     - serious
     - The group word carries the first member's subscriber and the idle
       bypass is always taken, so copy 0 leaves at edge 10.
     - ``test=workload``, ``test=multicast``
   * - DR-06
     - In an 8-member group to empty, eligible subscribers, copy 7 missed its
       bound of edge 18 and can leave no earlier than edge 24 with the current
       pipeline, because the egress carries one dequeue every two cycles.
     - serious
     - Copies of one packet to empty, eligible subscribers with the
       scheduler idle now leave in consecutive cycles, each charged to its
       own deficit and tokens (section 3.3), and copy k leaves at 11 + k
       behind dequeued, ineligible and dropped members (10, 12, 13 to 18).
       The cases of DR-45 and DR-46 still miss and are listed.
     - ``test=multicast``, multicast latency script
   * - DR-07
     - Minimum frames to empty queues at line rate needed three accesses per
       copy on port 0 of the head table, which capped dequeues at 26.3 M/s.
     - serious
     - An empty queue skips the bytes-sent read, the visit writes back once
       per visit and not at all when it empties the queue, and the visit reads
       on whichever port is free.
     - ``test=workload``, ``test=multicast``
   * - DR-08
     - A copy appended while the visit read the queue's only node was not
       seen. The visit freed the node and the new copy was lost for good.
     - serious
     - The enqueue's in-flight next-pointer writes feed the visit's next-head
       select, and the visit's clear of the active bit is ordered before the
       enqueue's set.
     - ``test=append``
   * - DR-09
     - With one or two backlogged subscribers and a quantum of one packet, the
       prefetch read a head before the running visit wrote it back. A copy
       left twice and its node was freed twice.
     - serious
     - The search skips a subscriber from its pick until its write-back, so a
       prefetch never overlaps a visit of the same subscriber.
     - ``test=drr``
   * - DR-10
     - Appends to non-empty queues at one per cycle used every write slot of
       both low link macros. Free-list pushes had no slot left, and an empty
       bank cost half the copies a second cycle.
     - moderate
     - Freed nodes go straight to allocation in their own bank, and pushes use
       free write slots only. An old tail's pointer write that cannot use the
       cycle of the append is deferred to a pending store instead of taking a
       second cycle.
     - ``test=workload``, ``test=drops``
   * - DR-11
     - The floorplan turned port 1 to the center band, but most of port 1's
       address pins sit on the macro's east side and on its bottom edge.
     - moderate
     - The orientations follow the LEF pin map, and the east gaps carry the
       port-1 addresses.
     - placement run
   * - DR-12
     - The macros' 0.04 ns transition limit on 218 address and mask pins
       contradicted the 1.5 ns limit on every net, and timing repair stopped
       on it.
     - moderate
     - The flow reads a run-time Liberty copy without the limit, the SDC sets
       the block's limit, and the pins are listed as macro pins with the
       reason.
     - sign-off run
   * - DR-13
     - With 0.30 mm\ :sup:`2` of cells, a core sized from area left 14 um at
       each end of the macro row.
     - minor
     - The core width is fixed at 3,740 um by the macro row, and the height
       follows from 45% utilization.
     - placement run
   * - DR-14
     - A shaped subscriber gained a quantum on every visit that its tokens
       stopped, and a 16-bit deficit wrapped after 46 visits.
     - moderate
     - The deficit saturates at the quantum plus the largest length, and the
       eligibility test and the visit's token test are the same.
     - ``test=shaping``
   * - DR-15
     - A queue holding 4,190,000 bytes accepted a 9,000-byte copy, and its
       22-bit occupancy then read 4,696.
     - moderate
     - Class limits are clamped below 4 MiB minus the largest length, and a
       copy is dropped when occupancy plus length exceeds the limit.
     - ``test=drops``
   * - DR-16
     - A 9,000-byte copy with a 1,518-byte quantum needed six visits, so the
       latency bound could not hold.
     - minor
     - The bound is stated for a quantum no smaller than the copy.
     - ``test=drr``
   * - DR-17
     - A visit that ended on its deficit left a two-cycle dequeue slot unused.
       With 64-byte copies and a quantum of 100 this gave 24 M dequeues/s
       against 39.5 M/s.
     - serious
     - The visit prefetches the next subscriber's first link word on idle
       cycles of link port 1, and dequeues that copy in the same slot when the
       running queue's copy does not fit.
     - ``test=drr``
   * - DR-18
     - The append bypass either read a node in the cycle in which the enqueue
       wrote it or, without that edge, lost the appended node.
     - serious
     - A node is never read in the cycle in which it is written. An append
       that lands at the edge at which the visit empties its queue is kept by
       a fix-up head write through the head write buffer, which makes the
       appended node the head.
     - ``test=append``
   * - DR-19
     - A multicast to idle subscribers wrote one head per cycle on port 0 of
       the head table while visits wrote back one per two cycles, which is 1.5
       writes per cycle against one.
     - serious
     - Visit write-backs pass through a small buffer with forwarding. When the
       buffer fills, the enqueue stops forming copies, never the visit.
     - ``test=multicast``
   * - DR-20
     - A copy with no free node in either bank had no defined outcome, and
       waiting could hang the block (a rate-0 subscriber holds all 1,024
       nodes, and its rate write waits behind the stalled copy).
     - serious
     - When the total free count is zero the copy is dropped and its handle
       released.
     - ``test=drops``

Review of the design changes
============================

The changes that the design made to the reviewed plan (the append fix-up,
deferred pointer writes, the held bitmap, the head write buffer, the copy-1
timing of the replication unit, the free-list stores, the dequeue decision
rules and the sweeper mailbox) were reviewed in the same way, by a reviewer
who had no part in them and who was given only the requirements, the list of
changes and the specification. The reviewer worked cases edge by edge against
the specification, without the RTL. The findings are listed below with their
state on the frozen RTL. A directed check named in the last column was run in
the testbench, and its result is given there. Where no check is named, the
case has not been tested and stays open.

.. list-table::
   :header-rows: 1
   :widths: 6 42 8 30 14

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covering test or run
   * - DR-21
     - A deferred pointer write to a node freed at the same edge is kept, and
       later links a stale node into the queue of the node's next owner, so a
       copy is sent twice.
     - serious
     - Does not hold. The release reaches the pending store one edge after
       the decision, and in that cycle the free list cancels every entry that
       names the node, while the enqueue already counts the queue as emptied.
       So no copy can defer a write to a node in the cycle of its release. The
       free list asserts this, and the nearest reachable case (an entry loaded
       at the decision and cancelled one edge later) is counted by the bench.
     - ``test=append``, ``test=drops`` (pass, case reached)
   * - DR-22
     - Two copies appended back to back around the dequeue of a queue's last
       node: the second takes the empty-queue path and is lost.
     - moderate
     - The enqueue's own set wins over the visit's clear.
     - ``test=append`` (passes)
   * - DR-23
     - Copy 1 behind an ineligible copy 0 waits a cycle for a colliding
       pointer write and leaves at edge 13 against a bound of 12.
     - moderate
     - Holds. The first-word read no longer waits. The enqueue's pointer write to
       the node being read goes to the pending store instead, which the
       visit already reads. Copy 1 leaves at edge 12 with the second copy
       accepted at every edge from 2 to 10.
     - ``test=multicast`` (passes)
   * - DR-24
     - With the node pool full, deferred pointer writes retire only when the
       drop stage is empty, so copies are formed at about 530 per 1,000
       cycles.
     - serious
     - Holds. Pending writes retire in any cycle in which the drop stage does not
       write their bank. Measured 1,000.0 copies per 1,000 cycles with the
       pool full (697.1 before).
     - ``test=drops`` (figure ``pool_full_copies_per_kcycle``)
   * - DR-25
     - A pending write retires while the visit holds the old tail's word
       during an egress stall, and the visit treats the node as the last.
     - moderate
     - Held words fold in retired pointer writes every cycle. The directed
       check stalls the egress 1 to 20 cycles with bank 1 full.
     - ``test=append`` (passes)
   * - DR-26
     - A lone quantum-0 subscriber takes a decision every cycle, pops never
       run, and ``in_ready`` stays 0.
     - serious
     - The visit takes at most one decision per two cycles, which leaves
       cycles for pops and retirements. A hang seen once on an earlier RTL was
       not reproduced.
     - ``test=drops`` (passes)
   * - DR-27
     - A restart in place keeps adding the held quantum of 0, so a QUANTUM
       write never lets the copy leave.
     - serious
     - The copy leaves 4 cycles after the write.
     - ``test=config`` (passes)
   * - DR-28
     - Two backlogged subscribers with a quantum of one 64-byte copy get 286
       dequeues per 1,000 cycles, below one per two cycles.
     - moderate
     - A subscriber that would be picked again is visited again in place
       when it is alone, or requeued straight into the first-word stage,
       instead of being written back and found by the search. With a
       quantum of one 64-byte copy, 1, 2, 3, 4 and 64 backlogged subscribers
       get 499.0, 500, 500, 500 and 500 dequeues per 1,000 cycles (the lone
       subscriber is held by its tokens), and the same with a quantum of
       1,518 bytes. The case of DR-47 still misses and is listed.
     - ``test=drr`` (figures ``backlog1`` to ``backlog64``, asserted),
       ``test=drr_single_rate``
   * - DR-29
     - A head write buffer entry cannot drain under copies to idle
       subscribers, and the search keeps offering the refused subscriber.
     - moderate
     - Held in a different way: the enqueue read the head table on port 1
       for every copy, so the visit's head read found no free port and no
       copy left for 95 to 107 cycles. The enqueue now reads port 1 only for
       an active queue, as section 5.3 of the specification states. The
       longest gap fell to 2 cycles, and to 9 with one backlogged subscriber.
     - ``test=drr`` (passes)
   * - DR-30
     - Fan-out reads in flight are not counted against free copy-queue
       entries, so a stop can lose a copy.
     - minor
     - Does not hold: the directed check stops 512-member walks at eight
       phases and loses no copy.
     - ``test=multicast`` (passes)
   * - DR-31
     - Pops give at most two thirds of a node per cycle, so copies to
       ineligible subscribers after a drain are formed at about 667 per 1,000
       cycles.
     - moderate
     - Holds. A pop is issued as the previous pop's word arrives, so each bank pops
       one node every two cycles. Measured 1,000.0 copies per 1,000 cycles
       after a drain (706.9 before).
     - ``test=append`` (figure ``drained_pool_copies_per_kcycle``)
   * - DR-32
     - If never-used nodes did not count as ready, the first descriptor after
       reset would stop copy forming.
     - minor
     - Does not hold: never-used nodes count as ready.
     - ``test=reset_core``
   * - DR-33
     - A popped node and a freed node reach one FIFO in one cycle and a node
       leaks.
     - minor
     - Does not hold: the directed check pops beside frees and then fills the
       pool with 1,024 copies. Every run ends with all 1,024 nodes accounted.
     - ``test=append`` (passes)
   * - DR-34
     - Visits that dequeue nothing every cycle starve the DRR and shaper
       ports, so configuration writes and refills are never served.
     - serious
     - The visit takes at most one decision per two cycles, and RATE writes
       go ahead of the sweeper's token writes.
     - ``test=drr`` (passes)
   * - DR-35
     - A decision fires on the ready word while the running read is in
       flight, so shares follow copy counts instead of quanta.
     - moderate
     - Does not hold: no decision is taken in the cycle after a dequeue.
     - ``test=drr`` (byte shares, passes)
   * - DR-36
     - A ready subscriber's only copy is dequeued at the decision that ends
       the running visit, and two write-backs need one port slot.
     - moderate
     - The promoted subscriber is written back in the next cycle. The
       directed check takes that case 24 times with exact tokens.
     - ``test=drr`` (passes)
   * - DR-37
     - The sweeper's refill lands in the mailbox at the edge at which the
       visit ends, and is lost.
     - moderate
     - The mailbox credit is applied in the closing stage. The directed check
       ends visits on tokens at every cycle around the refill.
     - ``test=shaping`` (passes)
   * - DR-38
     - Bank 1 has no free node and bank 0 has 150. Copies to the 50 queues
       whose tail is in bank 0 each write the new node and the deferred next
       pointer into bank 0, whose low macro has one write port, so 140
       copies take 265 cycles (524.5 per 1,000). The fix of DR-24 covers
       only a pool with no free node.
     - moderate
     - Holds. No fix in the RTL, because each such copy needs two writes on
       one macro port. Section 4.2 of the specification states the limit.
       Listed as a miss against one copy per cycle.
     - Review run with bank 1 filled (not in the testbench)
   * - DR-39
     - The SRAM clock window applies at every corner, and its reason for the
       fast corner (a third of the slow offset) contradicts the measured
       offsets, which come before the mean at tt and ff.
     - minor
     - The reason now gives the measured fast-corner offsets, and the
       sign-off hold check at ss and ff judges the macro inputs directly.
     - Clock report at each corner, sign-off hold
   * - DR-40
     - An SRAM clock pin 0.15 ns before the register mean takes that time
       from the paths into the macro, but the visit loop budget left it out.
     - minor
     - The visit loop budget is 11.34 ns.
     - Sign-off setup at ss
   * - DR-41
     - The clock insertion budget was 2.5 ns, and the tree reaches the
       registers at 3.97 ns at ss, with the miss not recorded.
     - minor
     - The budget is set from the tree (4.0 ns), and the 2.5 ns aim is
       stated as missed.
     - Clock report, mean register arrival at ss
   * - DR-42
     - The buffer beside an SRAM input was said to drive the long wire; it
       drives only the stub, its input carries the long wire's antenna load,
       and it is a fixed stage of the visit loop on seven address bits.
     - minor
     - Section 11.2 reworded.
     - Sign-off antenna and electrical checks
   * - DR-43
     - Section 11.2 cited a run not yet made, and the clock runs had no
       record.
     - minor
     - Citations corrected, and the clock runs are recorded with run R4.
     - Document check
   * - DR-44
     - The reference clock was said to get one leaf buffer per group of
       sinks, where the script builds leaves of at most 12 sinks.
     - minor
     - Does not hold for the committed text, which gives three leaves for the
       timebase.
     - Clock report
   * - DR-45
     - A multicast burst continued only while every ready member held the
       only copy of its queue. An 8-member group to idle subscribers 200 to
       207 with a unicast copy to 204 accepted 0 to 8 cycles after it sent
       copies 4 to 7 at edges 16, 18, 19 and 20 against 15 to 18. A group
       whose entry 6 names the subscriber of entry 4 sent copies 5 and 7 at
       edges 20 and 21 against 16 and 18, and a member whose quantum is
       below the copy length ended the burst for the members behind it.
     - serious
     - Fixed. A burst rests on the copy that the idle bypass handed over,
       which stays marked when later copies join its queue. When the next
       context holds a copy of the same packet, the visit ends with the
       handed-over copy and reads no link word, and the copies behind it
       wait for the subscriber's next visit. A member whose copy does not
       fit is promoted without a dequeue, and the next member is still
       decided in the following cycle. Copies 4 to 7 of the first case now
       leave at 15 to 18, and copies 5 and 7 of the repeated group at 16
       and 18. The second copy to a member named twice and a copy above its
       member's quantum are outside the bound.
     - ``test=multicast``, ``test=multicast_groups``, multicast latency
       script (passes)
   * - DR-46
     - Bursts were capped at seven decisions. At the cap the pick stage
       could not issue, the idle bypass of the next copy was refused, and
       that copy went round the search, whose offer then refused every
       later bypass. Copy k of a group of N empty, eligible members left at
       one decision per two cycles from about copy 16 on: N = 12, copies 9
       to 11 one edge late; 15, copy 14 at 28 against 25; 24, copy 23 at
       38 against 34; 32, copy 31 at 54 against 42; 64, copy 63 at 118
       against 74; 100, copy 99 at 190 against 110.
     - serious
     - Fixed. The cap is removed, so a burst lasts as long as the group's
       copies arrive. Every copy k leaves within 11 + k for 8, 12, 15, 16,
       24, 32, 64 and 100 members, the last at 18, 22, 25, 26, 34, 42, 74
       and 110. No burst is taken while a sweep is late (DR-85, DR-88).
     - ``test=multicast_groups``, multicast latency script (passes)
   * - DR-47
     - Two backlogged, eligible subscribers each kept at six copies, rate
       65,535. A requeued subscriber was ready three cycles after it left,
       while the other subscriber's one-copy visit lasted two, so a slot was
       lost at each change. Quanta 65 and 65 with 64-byte copies gave 336.8
       dequeues per 1,000 cycles, 65 and 64 gave 366.0, 100 and 64 gave
       420.5, and the listed cases 421.1, 454.5 and 471.7, against 500.
     - moderate
     - Fixed. With no other subscriber between the table stage and the
       ready entries, a visit that ends on a copy that does not fit enters
       the first ready entry with the link word that it already holds, and
       a visit that ends on its last dequeue reads its next node in the
       cycle in which it leaves, as a first-word read. Every case above and
       a pair at quanta of 1,518 with 64-byte copies give 500.0. A sweep of
       1,006 pairs with 60- to 128-byte copies on the requeue change alone
       gave 500.0 for 1,001 and 499.8 for five, and those five give 500.0
       with the refill change of DR-48; the whole sweep was not run again.
     - ``test=drr_pairs``, ``test=drr_pairs_swept``, ``test=drr``
   * - DR-48
     - A refill for a subscriber in a ready entry or the second first-word
       entry stayed in the one-entry mailbox until that subscriber's visit
       started, and the sweeper waited on the next held subscriber, and on a
       subscriber in the pick stage while the first-word stage had no room.
       Four queues kept full at the largest quantum with a class limit of
       250 copies gave sweeps of up to 3,720 cycles (1,177 ticks), 14 to 17
       of 24 to 26 sweeps credited an idle subscriber nothing, and it got
       54% of its rate.
     - serious
     - Fixed. The ready entries and the second first-word entry add a
       refill to their tokens in the cycle after the hand-over, so the
       mailbox is free again within two cycles (a first ready entry that is
       promoted leaves it to the running visit). While a pick cannot read
       its tables for want of room in the first-word stage, the sweeper
       writes the refill to the table, and an assertion holds that the pick
       cannot issue in that cycle. The longest sweep is 1,033 cycles (327
       ticks), and every sweep credits.
     - ``test=refill_under_load``, ``test=shaping`` (every sweep must
       credit)
   * - DR-50
     - The refill match for the running subscriber is registered from a
       prediction of the next run slot and mailbox. With no refill handed
       over and no promotion, the prediction compares the mailbox subscriber
       with the running subscriber, and that arm never gives a hit: a
       matching refill already in the mailbox is taken in the same cycle,
       and an empty run slot fills only on a promotion. The 9-bit compare
       serves no function.
     - minor
     - Open. The arm is to be tied to 0 and its compare removed at the next
       synthesis run.
     - ``test=drr``, ``test=workload``

Reviews of the RTL rounds
=========================

Each round of RTL changes was reviewed by a reviewer who had no part in it
and who was given the requirements, the change and the specification, and
who worked cases in simulation against the previous RTL. DR-38 to DR-44 come
from the round that fixed DR-23, DR-24 and DR-31, and DR-45 to DR-48 from the
round that fixed DR-28 and DR-06. DR-45 and DR-46 are misses that remain of
DR-06, DR-47 of DR-28, and DR-48 was present before that round.

The two timing changes made with the second round, an own lookup for the
ACTIVE readback in the search and load enables in place of clock gates for
the visit's flight and write-back contexts, were reviewed by running the
previous and the new RTL side by side in every testbench run and comparing
every port, the readback response and the affected registers at every edge.
Over 5,000 ACTIVE readbacks, 274 of them beside other traffic, and a core
reset in mid-traffic gave no difference, and no fault was found. Scan and
four-state behaviour were judged from the RTL and the kit's cell models, not
simulated.

Three further timing changes compute a subscriber compare one cycle early
from the registers of the stage before and register it: the enqueue's match
between the drop stage's copy and the copy behind it, the visit's match of a
just-emptied queue against the copy entering the drop stage, and the visit's
refill match for the running subscriber. They were reviewed in the same way,
with every testbench run and ten random seeds passing and the new registers
compared with the expressions they replace at every edge, and with an
induction proof in Yosys of all three on the flattened design, the SRAMs and
clock-gate cells left free. Reset was argued by hand. The review found no
difference in function and the dead compare of DR-50.

Review of the SRAM clock offset
===============================

The SRAM clock pins were moved after the register mean (sections 11.5 and
12) once the routed design of run R9 missed setup into six macros with the
pins 0.2 to 0.4 ns before the mean. The change was reviewed by a reviewer
who had no part in it and who was given the requirements, the change to the
specification and to the clock-tree script, and the cell and SRAM Liberty.
The reviewer worked the cases from Liberty delays, without running a flow.
The change as reviewed also held a useful-skew step, which clocked a register
later by a clkbuf_1 where its incoming paths stayed under the global-route
margin. Its trial run gave a worse global route than the run without it
(-0.501 against -0.136 ns, run R10), so it was taken out of the flow.

.. list-table::
   :header-rows: 1
   :widths: 6 42 8 30 14

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covering test or run
   * - DR-51
     - The second delay cell on port 0 of ``u_head_mem`` delays its clock by
       a further 0.81 ns at ss and 0.32 ns at ff. A register with one buffer
       into ``addr0``, ``din0``, ``wmask0``, ``csb0`` or ``web0`` would miss
       hold by about 0.15 to 0.39 ns at ss and 0.25 ns at ff, and hold cells
       on a buffer shared with the visit's path would cost it setup.
     - serious
     - The flow repairs hold at the slow and fast corners from the clock
       tree on, with the tree in place, and sign-off judges hold at ss, tt
       and ff. The run's hold figures at these pins are given in its record.
     - Run R10
   * - DR-52
     - Read data leaves on the falling edge, and dlygate4sd3_1 is 0.09 to
       0.17 ns slower falling than rising at ss, with a further 0.06 to
       0.10 ns of derate on the delay cells. The read budget left this out,
       and its upper end was miscomputed.
     - minor
     - Fixed in section 12. The budget counts the falling edge through the
       delay cells and their derate (3.0 to 3.3 ns at the late limit).
     - Run R10 (read paths)
   * - DR-53
     - The second delay cell is chosen by the pin's name, and a name that
       matched nothing would leave it out silently, with the pin still
       inside the window.
     - minor
     - Fixed. The clock-tree stage stops when a listed pin is not an SRAM
       clock pin on the trunk.
     - Run R10 (stage log)
   * - DR-54
     - Port 0 of ``u_head_mem`` lands near the late limit of +1.2 ns, which
       was stated rather than derived.
     - minor
     - Fixed. The late limit is +1.5 ns, derived from the read budget, which
       keeps at least 3 ns. The project's clock report checks it at each
       corner.
     - Run R10 (clock report)
   * - DR-55
     - The specification gave 0.17 ns less hold at ff for the swap, where
       the Liberty gives 0.21 ns.
     - minor
     - Fixed. STA on R9's extraction with the cells swapped gave 0.22 ns
       less hold at ``u_fanout_mem`` and ``u_head_mem``, and at least
       0.15 ns left at every macro. Section 12 gives that figure.
     - Swap on R9's extraction
   * - DR-56
     - One clkbuf_1 moves a register by 0.16 to 0.24 ns at ss, not 0.3 ns,
       and the useful-skew rule could leave an outgoing path below zero.
     - minor
     - The step is not in the flow (see above).
     - Run R10 (trial)
   * - DR-57
     - The change also repairs hold from the scan inputs from the clock
       tree on, which neither the summary nor the specification stated.
     - note
     - The functional constraints keep their hold exception on the scan
       inputs except in the flow's stages, which repair to the shift mode's
       budget. Section 12 gives that budget.
     - Run R10 (hold in shift)
   * - DR-58
     - With port 0 of ``u_head_mem`` clocked about 0.8 ns after port 1 at
       ss, the rule that a write is seen by a read at the next edge rests on
       the macro's internal timing, which its model does not give.
     - note
     - Argued, not checked: the skew is under a tenth of the cycle, and the
       read at the next edge comes 11.9 ns after the write's edge.
     - None

Review of the search pointer word
=================================

The search's pointer word was selected from the 512-bit candidate vector,
which put the 512-way decode of the three registered hold updates ahead of
the 16-way word select and the priority encoder. That path was the worst of
runs R3 and R10 (``u_search.hold_release_subscriber_q`` to
``u_search.pointer_first``). The word is now selected from the registered
active, eligible and held bitmaps, and the hold updates are applied to that
word alone, in the same order (clear, release, then set). The change was
proven equivalent to the module of commit 981d6dc by ``scripts/rtl_equiv.sh``
(4,766 equivalence points proven by induction); a copy with the set's value
inverted left 32 points unproven and failed. The bench, coverage and mutants
pass with the same figures. The reviewer had no part in the change and was
given the requirements, the old and new module and the package. The reviewer
proved the equivalence again at 512 and 256 subscribers and simulated both
modules side by side for 240,000 cycles with resets and unknown subscriber
values, with no mismatch. The change was later taken out for its wiring
(DR-60).

.. list-table::
   :header-rows: 1
   :widths: 6 42 8 30 14

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covering test or run
   * - DR-59
     - A hold set always names the subscriber that is picked at the same
       edge, which becomes ``last_pick``, and the pointer mask excludes that
       bit. The set clause of the pointer word can then never change a bit
       that the search reads, so a mutant of that clause cannot be killed
       at the ports.
     - minor
     - Kept, so that the word matches the candidate vector for every input,
       which the equivalence proof needs. A surviving mutant there is to be
       listed with this reason.
     - Mutation run of the sign-off command
   * - DR-60
     - Two further 512-to-32 word selects (active and eligible) are added
       beside the held one. A generic synthesis gave 3.9% more gates.
     - minor
     - Upheld by the runs. The change added 0.5% of cells (49,661 against
       49,391), but with the same global-route stage the incremental routes
       ended congested with it and clear without it, and global route read
       -1.370 ns (TNS -150 ns) against -0.245 ns (TNS -21 ns). The change
       was taken out, and the pointer path stays the worst of the search
       (-0.245 ns at global route).
     - Run R11b, with and without the change
   * - DR-61
     - At 256 subscribers ``{pointer_word, 5'(bit_index)}`` is one bit wider
       than the subscriber, and Verilator warns (WIDTHEXPAND). The result is
       still correct.
     - note
     - None. The block is built at 512 subscribers only, where both are
       9 bits.
     - None

Review of the head write buffer fixes
=====================================

A randomized exploratory bench, which probes inside the design and is not
part of the project, found two faults in the enqueue. The first: a TAIL
readback enabled head port 1 at the subscriber that the head write buffer
drained on port 0 in the same cycle, so a macro was read and written at one
address. The second: a visit write-back waiting in the buffer outlived the
emptying of its queue, overwrote the head word of a queue that a later copy
had restarted, and gave the drop stage a stale bytes sent (320 against 64
received), so that a copy was dropped with every class limit at its ceiling.
Head port 1 is now enabled only for a HEAD readback, and every buffer entry
carries a live bit that the emptying of its queue or a newer write-back of
its subscriber clears (section 5.3 and the hazard table of section 6).
``test=tail_readback`` and ``test=queue_restart`` reach each fault through
the ports and failed on the RTL of commit baa3f6b (an SRAM wrapper assertion
at about cycle 3,234, and an unexpected release at cycle 4,209). Both pass
after the change, and the bench, coverage and mutants give the same figures.
The change was reviewed by a reviewer who had no part in it, with the
requirements, the specification, the interface specification and the
change. The reviewer worked the cases below edge by edge and ran the bench
with checks of its own on the buffer.

.. list-table::
   :header-rows: 1
   :widths: 6 42 8 30 14

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covering test or run
   * - DR-62
     - A TAIL readback of subscriber 11 enables head port 1 at address 11
       while the buffer drains subscriber 11 on port 0.
     - serious
     - Fixed. A TAIL readback takes its data from the tail table and no
       longer reads the head table.
     - ``test=tail_readback``
   * - DR-63
     - A requeued visit's write-back of subscriber 10 waits while port 0 is
       busy, the queue empties and a copy restarts it, and the entry then
       overwrites the new head word and overrides bytes sent.
     - serious
     - Fixed. The entry is cancelled when the queue empties. It keeps its
       drain slot, writes nothing and gives no bytes sent.
     - ``test=queue_restart``
   * - DR-64
     - With the clause that cancels an entry on a newer write-back of its
       subscriber removed, both directed runs still pass, while two entries
       of subscriber 11 stay live. The lookup takes the highest index, so
       after the pointer wraps it would return the older bytes sent and a
       copy near its class limit would be dropped early.
     - minor
     - An assertion in the enqueue requires at most one live entry per
       subscriber. With the clause removed it fails in
       ``test=queue_restart``. ``test=buffer_wrap`` reaches the wrapped
       case through the ports: with the clause removed and the assertion
       compiled out, its copy at the class limit is dropped (round 3,
       unexpected release at cycle 8,238), and it passes on the RTL. The
       case where the stale entry would let a copy through cannot occur,
       since the stale entry is always the older one.
     - ``test=queue_restart`` (assertion), ``test=buffer_wrap``
   * - DR-65
     - Section 5.3, the hazard table and the verification plan did not
       describe the cancelled entries.
     - minor
     - Fixed in sections 5.3, 6 and 13.
     - None
   * - DR-66
     - An entry is still live in the cycle in which its queue empties, and
       can drain a stale head word at that edge.
     - note
     - None. A restart copy in that cycle blocks the drain, and the head
       word of an inactive queue is not read (interface specification,
       section 5.2). The bench reached the case once.
     - ``test=queue_restart``
   * - DR-67
     - A TAIL readback still keeps the visit's prefetch off head port 1,
       although the port is now free.
     - note
     - None. It costs at most one cycle of port 0.
     - None
   * - DR-68
     - The change adds a live-bit select to the head port 0 enable, which
       was the worst setup endpoint of run R9.
     - note
     - A generic synthesis gave 4,994 gates against 4,909. The placed timing
       of the next run is to show the effect.
     - Next placed run

Review of the ingress, readback, refill and reset repairs
=========================================================

Eight faults found by driving the block at its ports from the interface
specification were mended in one round: DR-45 to DR-48 above, and DR-69 to
DR-73 below. Each directed run was written apart from the RTL and fails on
the RTL before the round. DR-71 and DR-72 are reset races that a zero-delay
testbench cannot show, so the structure of the mend and the reason are given.
DR-74 and DR-75 came up when the mends were merged.

The round was reviewed by a reviewer who had no part in it and who was given
the requirements, the change to the RTL, specification, interface
specification and constraints, and the faults it mends. The reviewer worked
cases through the RTL and ran the sign-off bench, 80 seeds of
``test=random`` and probe runs of a multicast group beside refills. The
review found DR-74 (the sign-off bench stopped on the visit's assertion in
``test=multicast``, and 27 of 80 random seeds did), which the merged RTL had
already fixed in the same way, and with that fix every run passed. The
reviewer checked by reading that every register feeding the port-0 pins of
the quantum, rate, fan-out and group macros is on the clock-edge reset or
is an input, that scan holds the new reset inactive, that a free-list pop
issued while copy forming waits finds room in the FIFO, and that a burst
ends at the hold for ready nodes, and repeated the derate figures of DR-73.
Three points were left unchecked and are listed below as DR-76 to DR-78.

.. list-table::
   :header-rows: 1
   :widths: 6 42 8 30 14

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covering test or run
   * - DR-69
     - Quantum-0 subscribers hold all 1,024 nodes, and dequeues then free
       40 nodes of bank 0 and 4 of bank 1. Five appends take bank 0 nodes
       and four take bank 1 nodes, which leaves three ready nodes in bank
       0's FIFO, none in bank 1 and the rest on bank 0's list in memory.
       Copy forming stops while fewer than four nodes are ready with nodes
       in memory, but a bank pops only while its FIFO holds two or fewer,
       so no node is allocated or popped, and ``in_ready`` stays 0 for good
       with 35 nodes free.
     - serious
     - Fixed. While copy forming is held for lack of ready nodes, a bank
       pops at any FIFO level. The hold reaches the pops through a
       register, so the link read enables gain no logic level, and a FIFO
       holds at most four nodes when such a pop is issued and six when its
       word arrives. Each other hold was checked for a wait that nothing
       else clears. Four pending pointer writes retire in cycles without a
       visit decision once the drop stage, with no copy formed, writes no
       bank. An overflow queue of five moves into its FIFO, which is never
       empty while the queue holds a node, or, with the FIFO full, is
       pushed onto the list, since no append writes the bank. The head
       write buffer drains on port 0 once the drop stage is empty. The
       initialization ends after 512 cycles. The replication unit's copy
       slots empty as copies are formed, and a group read returns in two
       cycles. Configuration and readback words wait for an empty
       replication unit or drop stage, for the closing stage, pick stage
       or a fresh link read of the visit, or for a sweep read of the same
       subscriber, and each of these moves on by itself. Only ``out_ready``
       held at 0 by the receiver holds a readback response. Decisions in
       adjacent cycles come in bursts no longer than one group's copies
       (DR-46), so every hold that waits for a cycle without a decision
       meets one.
     - ``test=ingress_node_wait`` (fails on the earlier RTL with ``in_ready``
       low for 65 cycles while nodes are free, and passes with the longest
       stall 13 cycles), ``pool_full_copies_per_kcycle`` and
       ``drained_pool_copies_per_kcycle`` at 1,000.0
   * - DR-70
     - A RATE readback of a subscriber in a running visit read the table at
       its start and substituted the visit's tokens only if the visit still
       held the subscriber at the response. A write-back in between was
       missed, and tokens 3,334 were returned where 2,620 to 1,270 were held
       between acceptance and response. The QUANTUM (deficit) and HEAD
       readbacks had the same structure, and a HEAD readback that started as
       a fix-up entered the head write buffer returned the table's stale
       head word.
     - serious
     - Fixed. Each of the three readbacks registers the value that the
       visit holds (or the fix-up's head word) in the cycle in which its
       table read is issued, and returns it in place of the table's.
     - ``test=readback_in_visit`` (8 of 431 readbacks older than the field on
       the earlier RTL, none now)
   * - DR-71
     - A core reset asserted inside the setup window before a QUANTUM write
       set ``walk_active`` and cleared ``walk_index`` and the visit's selects
       at once, so the port-0 controls of ``u_drr_mem`` went from the write
       (mask 1100, the subscriber's address) to the walk's write (mask 0011,
       address 0) while ``csb0`` and ``web0`` stayed asserted. The macro
       could write the quantum lanes at a mixed address and mask, so another
       subscriber kept a quantum that nobody wrote. ``u_shaper_mem`` failed
       the same way on a RATE write, and ``u_group_mem`` and
       ``u_fanout_mem`` through the ingress count and dispatch state, which
       reach their controls through logic alone.
     - serious
     - Fixed. A flip-flop after the core reset synchronizer gives a copy of
       the reset that asserts just after a clock edge (``core_edge_rst_n``).
       It clears every register in the fan-in of those four macros' port-0
       pins and starts the walk, so the pins change only after an edge: the
       visit, the replication, the sweeper but its timebase synchronizers,
       enqueue stages 1 and 2, and the ingress walk, count, group states and
       dispatch state (1,525 flip-flops of a generic synthesis). The
       registers were found by a generic Yosys synthesis and a walk of each
       pin's cone back to flip-flops, which now finds none on ``core_rst_n``.
       The copy acts through clear pins, whose paths timing does not trace,
       so the ingress also holds off every table write while it is asserted.
       The group read no longer waits for ``in_ready``, which keeps its
       asynchronous assertion at the port. Head, tail and link contents do
       not survive a reset and need no change. Left open: a register of the
       set can load a value that ``core_rst_n`` upset at the last edge before
       the copy asserts. The write gate covers it only when the copy's
       flip-flop sees the reset at that edge, which holds while clock skew
       between them stays below a clear-to-output delay.
     - None: a zero-delay testbench cannot place a reset in a setup window.
       ``test=reset_core`` covers the reset at the ports.
   * - DR-72
     - ``drop_handle`` was cleared in the asynchronous reset branch of
       ``drop_valid``. A core reset asserted just before the receiver's
       sampling edge, while a release is driven, could show ``drop_valid``
       at 1 with some handle bits already cleared, and the packet buffer
       would free another packet.
     - serious
     - Fixed. ``drop_handle`` is loaded at every edge from the drop stage
       and has no reset, so between edges it holds the released handle
       while the reset clears ``drop_valid``. It is data qualified by
       ``drop_valid``, which the four-state reset simulation checks. The
       simulation does not list ``drop_handle``, and the handle is known
       from the first edge in reset because the drop stage's copy register
       is reset. Its 20 flip-flops become scan flip-flops without reset,
       like those of the egress word.
     - Structure of the fix, since zero-delay simulation cannot show the
       race. Four-state reset simulation (passes).
   * - DR-73
     - The SRAM derate of 10% was set on the macros' delay arcs only. The
       installed timer applies a check derate only when it is given for
       checks: with one flip-flop into ``addr0[0]`` of the 512x32 macro the
       library setup time read 0.1030 ns with the delay derate and
       0.1133 ns with the check derate, and hold -0.0560 against
       -0.0504 ns. Every check into the ten macros was signed off without
       the margin that the timing budgets of section 12 take.
     - moderate
     - Fixed. The SRAM cells carry the same derate on their setup and hold
       checks. Every hold constraint of both SRAM models is negative, so the
       0.90 early derate makes the hold checks stricter. The sign-off
       command's constraint check reads it as a derate that helps, which is
       kept open as a fault of the command.
     - ``make sram-derate`` (and its failing case); sign-off run of the
       next layout
   * - DR-74
     - With the requeue change of DR-47 and the refill hand-over of DR-48
       together, a decision that ends a visit on a copy that does not fit
       frees a ready entry, so the pick could issue in the cycle in which
       the sweeper wrote a refill to the table for a pick it took as
       blocked, and the pick would read the table beside that write.
     - serious
     - Fixed. The sweeper's test for a blocked pick counts the first-word
       read that such a decision allows.
     - Assertion in the visit (``test=multicast`` stopped on it)
   * - DR-75
     - The bench builds of the directed runs and the multicast latency
       script did not compile assertions, so no assertion in the RTL was
       checked by them.
     - moderate
     - Fixed. Both builds compile assertions, and every run passes with
       them.
     - Directed runs script, multicast latency script
   * - DR-76
     - A RATE readback of a subscriber whose ready entry has already taken
       a refill returns the table's tokens without that refill, since the
       refill shows only once the visit of that subscriber starts (section
       6). Whether the tokens so returned count as held between acceptance
       and response (interface specification, section 5.2) was not settled.
     - note
     - Closed, no fault, by reasoning (not tested). The interface
       specification fixes a refill only to once per sweep (section 5.4),
       and the specification applies a refill that a first-word or ready
       entry has taken at the start of that subscriber's visit (section 6). Until then the field holds the table's tokens, which
       the readback returns, and a readback after the visit's write-back
       returns them with the refill. Every refill still counts once.
     - None
   * - DR-77
     - The clock-edge reset acts on the SRAM pins through clear pins, whose
       paths the timing analysis does not trace, so hold at the SRAM pins
       on the edge after the reset asserts is not checked.
     - note
     - Closed for hold. With clear-to-output arcs traced, on run R19 with
       its sign-off extraction, every path from the copy's flip-flop into
       an SRAM input (463 pins reached) meets hold at the edge that
       launches it, with +1.237 ns at ff and +3.365 ns at ss. The same
       report found the setup side open (DR-79).
     - ``make reset-check`` on run R19
   * - DR-78
     - The requeue path of DR-47 adds a select into the first ready
       entry's word and context, which lies in the visit loop.
     - note
     - Closed. On the routed layout of this RTL (run R19, sign-off
       extraction at ss, functional mode), the worst setup path into the
       first ready entry's word registers has +0.959 ns of slack and into
       its context registers +0.744 ns, against +0.044 ns for the whole
       design.
     - ``make endpoint-report`` on run R19

Clock-edge reset through the clear pins
=======================================

The report of DR-77 traces the clear-to-output arcs that timing analysis
leaves out, from the flip-flop of ``core_edge_rst_n`` into every SRAM input,
at one corner with the sign-off extraction (``make reset-check``). On
run R19 at ss, the copy's buffer tree alone takes 7.3 ns (``or2_4`` and a
chain of nine buffers from placement), and setup at the next edge is missed
on most SRAM inputs. The port-0 pins of the four macros whose contents
survive a core reset read as follows (worst slack of each pin group, ns).

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Macro
     - ``csb0``
     - ``web0``
     - ``wmask0``
     - ``addr0``
     - ``din0``
   * - ``u_drr_mem``
     - -3.705
     - -4.013
     - -3.574
     - -4.214
     - -4.071
   * - ``u_shaper_mem``
     - -3.278
     - -4.533
     - -4.341
     - -5.121
     - -5.022
   * - ``u_fanout_mem``
     - -4.223
     - -1.860
     - --
     - -4.630
     - --
   * - ``u_group_mem``
     - +0.123
     - -0.028
     - --
     - -1.776
     - --

At ff the worst setup slack over every SRAM input is +5.436 ns.

.. list-table::
   :header-rows: 1
   :widths: 6 42 8 30 14

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covering test or run
   * - DR-79
     - At the slow corner, a core reset asserted during a visit write-back
       or a table write changes the port-0 mask, address and data of the
       quantum, rate, fan-out or group macro after the setup time of the
       edge after the copy asserts, while ``csb0`` and ``web0`` may still
       show the write. The macro can then write a kept word at a mixed
       address or mask, as in DR-71, one edge later.
     - serious
     - Fixed in the RTL. The copy is ANDed into the port-0 enable of the
       four macros, a path that sign-off times, so ``csb0`` is inactive at
       every edge from the one after the copy asserts to its release.
       On run R20, the layout of the fixed RTL, the gate paths have
       +6.342 ns of setup at ss and +1.035 ns of hold at ff or more.
     - ``make reset-check`` on R19 (fails: no timed path to ``csb0``) and
       on R20 at ss and ff (passes)
   * - DR-80
     - The layout R19 and the stepping on it are of the RTL before DR-79,
       so the present RTL and R19's netlist differ at ``csb0`` of the four
       macros in the cycles after a core reset asserts.
     - moderate
     - Closed for the base revision. Run R20 lays out the fixed RTL, and
       its sign-off leaves only the two listed items open. The stepping is
       still of R19 until it is run on R20, and the README says which RTL
       each figure is of.
     - Sign-off of run R20
   * - DR-81
     - The reset report's guard against untraced clear arcs (no path
       found) no longer works once the gate gives a timed path to
       ``csb0``.
     - note
     - Fixed. The check now requires the clear arcs to reach more SRAM
       inputs than the timed paths alone.
     - ``make reset-check``
   * - DR-82
     - Timing shows that the copy reaches ``csb0`` in time, but not that
       it holds ``csb0`` whatever the other inputs of the gate do. Later
       repair steps could restructure the logic before ``csb0``.
     - note
     - Fixed. With the copy's flip-flop output held at 0 by case
       analysis, ``csb0`` of each of the four macros must be 1, which
       holds only where every gate on the way has the copy's value as a
       controlling input. On R19 (no gate) ``csb0`` reads X, and the check
       fails.
     - ``make reset-check``
   * - DR-83
     - No bench run can see the gate. The zero-delay bench writes nothing
       to the kept macros in the cycles it blocks, and ``scan_mode`` holds
       its input at 1 in test, so a mutant that removes it survives if the
       mutants check draws it.
     - note
     - Open. The gate is covered by ``make reset-check`` on each layout,
       not by a test. The present draw does not take it (25 of 30, the
       same five survivors).
     - ``make reset-check``, mutants check of commit 5f7ee79

The fix of DR-79 was reviewed by a reviewer who had no part in it and who
was given the requirements and the change. The reviewer read every unit
that drives port 0 of the four macros, counted every access that the gate
suppresses in six bench runs of a probe copy (only initialization writes at
index 0, which are written again after release, and group reads of a word
that was not yet accepted), ran the sign-off bench (16 of 16), the directed
runs (8 of 8) and the four-state reset check on a synthesis of the changed
RTL, and estimated the gate paths on R19 at ss (``csb0`` from +1.63 to
+3.17 ns before the gate). The review found DR-80 to DR-83 and no
functional fault. Gate-level simulation, equivalence and the behaviour of
the macro when its other port-0 pins change while ``csb0`` is 1 were not
checked.

Review of the suspended visit and the late sweep
================================================

Two faults found by driving the block at its ports from the interface
specification were mended in one round, DR-84 and DR-85 below. Each directed
run was written apart from the RTL and fails on the RTL before the round.

The first version of both mends was reviewed by a reviewer who had no part
in it and who was given the requirements, the interface specification and
the change. The reviewer worked cases through the RTL and ran 376 cases of
suspended visits with exact deficit and token readbacks (no wrong value on
the change, 71 on the RTL before it), sweeps made late by bursts and then
slowed by the egress or by RATE writes, latency cases after a late sweep,
the sign-off bench and twelve further runs. The review found DR-86 to DR-88
and DR-90, and no fault in the resume mark. Core reset and QUANTUM writes
with a mark pending were checked by reading only, and four-state
simulation, synthesis, scan, equivalence, mutants and coverage were not
run. DR-89 came from the first placement of the change. The final version
(the priority of a late sweep and the longer credit step) was not reviewed
again. The review's cases were run on it and pass.

.. list-table::
   :header-rows: 1
   :widths: 6 42 8 30 14

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covering test or run
   * - DR-84
     - A visit ended with the copy that the idle bypass handed over when a
       copy of the same packet followed it, even with later copies queued
       that fit (the mend of DR-45). Member 6 of an 8-member group, at a
       quantum of 1,000 and 150 tokens, with unicast copies of 50 and 60
       bytes queued behind its group copy, read back a deficit of 1,850 and
       0 tokens, against 850 for one visit that takes the copies of 100 and
       50 bytes.
     - serious
     - Fixed. Such a visit is suspended after the handed-over copy and
       resumes at the subscriber's next visit without a new quantum. A
       requeued context carries its deficit. A written-back one sets the
       subscriber's bit of a 512-bit resume register, which the next table
       stage takes in place of the quantum addition. The members behind
       still leave one per cycle.
     - ``test=visit_resume`` (1,850 on the RTL before, 850 now, copies 0 to
       7 at edges 10 and 12 to 18), ``test=suspended_deficit`` (71 of 376
       cases one quantum too high on the RTL before, none now)
   * - DR-85
     - Copy k of a group sent to an idle scheduler soon after a 512-member
       group missed 11 + k. Bursts hold both shaper ports, a sweep held by
       two bursts passed 2,048 cycles, no burst was taken until it ended,
       and a refused burst did not start again. ``test=burst_after_group``
       failed in 21 of its 256 cases, for example copy 17 of the 32-member
       group at edge 44 against 28.
     - serious
     - Fixed. A credit step may span 2,047 ticks, and a sweep is late only
       when its cycles plus two for each read left reach 6,144, that is
       after bursts have held it for about 5,118 cycles. While it is late,
       picks and shaper table accesses yield to it, so it keeps one read
       every two cycles.
     - ``test=burst_after_group`` (256 cases, every copy within 11 + k)
   * - DR-86
     - With the first version of the mend (late at 3,072 cycles less two per
       read left, no priority), a sweep made late by bursts and then slowed
       by picks, with the egress taking a word every third cycle, ran 3,335
       cycles (1,056 ticks) and credited nothing. 100 RATE writes after late
       did the same (3,271 cycles).
     - serious
     - Fixed by the priority and the longer step of DR-85. Six groups no
       longer make the sweep late. With 14 groups it turns late and, slowed
       the same way or by the 100 RATE writes, ends at cycle 6,144, and an
       idle marker at one byte per tick gains a token for every tick.
     - ``test=late_sweep_credit`` (fails on the first version, where a
       step of 1,053 ticks was not credited, and passes now)
   * - DR-87
     - About 2,400 RATE writes back to back with no other traffic held the
       sweep's token writes, so a sweep ran 3,422 cycles and credited
       nothing. The RTL before the round behaved the same.
     - moderate
     - Fixed. Table accesses to the shaper table wait while a late sweep
       has a refill to write.
     - Structure of the fix, and the RATE writes of
       ``test=late_sweep_credit`` (not simulated with 2,400 writes)
   * - DR-88
     - A group sent to an idle scheduler while a sweep is late gets no
       burst, so its copies after the first miss 11 + k until that sweep
       ends.
     - note
     - Open. A sweep turns late only after bursts have held it for about
       5,118 cycles, which takes multicast bursts at one copy per cycle for
       most of 6,000 cycles, twice the rated dequeue rate. The 64-member
       groups of the review case no longer make it late, and five
       511-member groups from a sweep start do not either.
     - ``test=latency_after_bursts`` (passes on the RTL before and now)
   * - DR-89
     - The resume register's 512-bit decode and select loaded the
       write-back and pick subscriber registers. The first placement of the
       change read -0.763 ns at ss, against -0.049 ns for R20 at the same
       stage, from ``u_visit.eligible_subscriber`` into the link banks.
     - moderate
     - Fixed. The mark is set one cycle after the write-back from its own
       copy of the subscriber, and read and cleared at the table stage
       from a copy loaded at the pick. An assertion checks that a
       subscriber never reaches the table stage while its mark is being
       set.
     - Placement of run R22
   * - DR-90
     - A resumed visit whose head copy does not fit the kept deficit ends
       at once, which costs an empty visit and a pick before the next visit
       adds the quantum.
     - note
     - No fix. Interface section 5.3 ends that visit too, and only
       throughput is affected.
     - None
