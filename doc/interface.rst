=================================
Numbat-TM interface specification
=================================

1. Overview
===========

Numbat-TM is the subscriber traffic manager of the concentrator. Descriptors
enter at the west edge, are replicated into per-subscriber copies, queued per
subscriber and leave at the east edge in deficit round-robin order, shaped by a
token bucket per subscriber. Configuration writes and readback requests share
the ingress stream, and readback data shares the egress stream. Every port is
registered at the block edge.

The subscriber count is the parameter ``NUM_SUBSCRIBERS`` (512). Subscriber
numbers are 9 bits wide whatever its value.

2. Ports
========

The block has the ports below. Directions are seen from the block.

=============== ===== ====== ===== ==================================================
Port            Dir   Width  Edge  Function
=============== ===== ====== ===== ==================================================
``clk``         in    1      north Core clock, 79 MHz (12.66 ns)
``ref_clk``     in    1      north Reference timebase clock, 25 MHz, asynchronous
``rst_n``       in    1      north Core reset, active low, asynchronous assertion
``ref_rst_n``   in    1      north Reference reset, active low, asynchronous assertion
``scan_mode``   in    1      north Test mode, 0 in functional operation
``scan_en``     in    1      north Scan shift enable, 0 in functional operation
``scan_in``     in    8      north Scan chain inputs
``scan_out``    out   8      north Scan chain outputs
``in_valid``    in    1      west  Ingress word valid
``in_data``     in    64     west  Ingress word
``in_ready``    out   1      west  Ingress ready
``drop_valid``  out   1      west  Handle release valid, one cycle per release
``drop_handle`` out   20     west  Released packet handle
``out_valid``   out   1      east  Egress word valid
``out_data``    out   64     east  Egress word
``out_ready``   in    1      east  Egress ready
=============== ===== ====== ===== ==================================================

All west and east ports are synchronous to the rising edge of ``clk``.
``in_ready``, ``drop_valid``, ``drop_handle``, ``out_valid`` and ``out_data``
come straight from flip-flops. ``out_ready`` feeds only the egress FIFO.
Scan chains 0 to 6 hold the ``clk`` flip-flops and chain 7 the ``ref_clk``
flip-flops. In functional operation ``scan_in`` is ignored and ``scan_out`` is
undefined.

3. Transfers
============

3.1 Streams
-----------

The ingress and egress streams follow the usual valid/ready rules. A word is
transferred on a rising edge of ``clk`` at which valid and ready are both 1.
The source must not withdraw valid, or change the word, until the transfer.
Valid never waits for ready. Ready may change at any edge.

``in_ready`` is 0 while the core reset is asserted and until the memory
initialization after it has ended (section 6). ``out_valid`` and ``drop_valid``
are 0 during the core reset.

3.2 Drop release
----------------

``drop_valid`` is 1 for exactly one cycle for each released handle, with the
handle on ``drop_handle``. There is no ready. At most one handle is released
per cycle. Releases leave in the order in which their copies were formed.
``drop_handle`` has no reset and changes only at clock edges, so a core reset
can clear ``drop_valid`` but never part of a released handle. Its value is
defined only while ``drop_valid`` is 1.

4. Ingress words
================

4.1 Word types
--------------

Bits 63:62 of ``in_data`` give the word type.

====== ====================== ===================================================
Type   Name                   Action
====== ====================== ===================================================
0      Unicast descriptor     One copy to the subscriber in the word
1      Multicast descriptor   One copy to each member of the group in the word
2      Configuration write    Writes one configuration field
3      Readback request       Returns one table word on the egress stream
====== ====================== ===================================================

4.2 Descriptors
---------------

Both descriptor types have the layout below. Reserved bits are ignored.

========= ======= ===================================================================
Bits      Field   Meaning
========= ======= ===================================================================
19:0      handle  Packet handle in the packet buffer
33:20     length  Copy length in bytes, 1 to 16,383
35:34     class   Drop class, 0 to 3
49:36     tag     Rewrite tag (unicast only, ignored for multicast)
58:50     dest    Subscriber (unicast), or group in bits 57:50 with bit 58 ignored
                  (multicast)
61:59     --      Reserved
63:62     type    0 or 1
========= ======= ===================================================================

A multicast descriptor to group ``g`` reads the group word (section 5.2) and
forms ``count`` copies, one per cycle. Copy 0 goes to the group word's first
subscriber with the tag of fan-out entry ``first``. Copy ``k`` (k >= 1) goes to
the subscriber of fan-out entry ``(first + k) mod 512`` with that entry's tag.
Configuration software keeps the group word's first subscriber equal to the
subscriber of its first fan-out entry.

4.3 Drops
---------

Every copy either leaves on the egress stream exactly once or is dropped, and a
dropped copy releases its handle once on the drop output. A copy is dropped
when any of the following holds, checked when the copy is enqueued:

* its length is 0;
* its subscriber is ``NUM_SUBSCRIBERS`` or above;
* the queue's occupancy plus the copy's length exceeds the byte limit of the
  copy's class;
* no node is free in either link bank.

A multicast descriptor to a group whose count is 0 forms no copy and releases
its handle once. The occupancy of a queue is bytes received minus bytes sent,
counted over copies enqueued and dequeued (section 5.3). An empty queue has an
occupancy of 0. Dropped copies leave no trace in any table. The node of a
dequeued copy is free no later than the edge at which its copy word is taken.

4.4 Configuration write
-----------------------

========= ======= ===================================================================
Bits      Field   Meaning
========= ======= ===================================================================
31:0      value   Value to write, as section 5 gives for the table
47:32     --      Reserved
57:48     index   Table index
61:58     table   Table number (section 5)
63:62     type    2
========= ======= ===================================================================

4.5 Readback request
--------------------

A readback request has the configuration layout with type 3, and its value
field is ignored. The response is one egress word of type 3 (section 7.2).

5. Tables
=========

5.1 Table map
-------------

The tables reached by configuration writes and readback are listed below. A
write to a read-only table, to a table number not listed, or to an index beyond
a table's size is ignored. A readback of such a table or index returns 0.

===== ======= ====================== =========== ========================================
Table Name    Index                  Access      Write effect
===== ======= ====================== =========== ========================================
0     GROUP   group, 0 to 255        read/write  Whole group word
1     FANOUT  entry, 0 to 511        read/write  Whole fan-out word
2     QUANTUM subscriber             read/write  Quantum field only
3     RATE    subscriber             read/write  Rate field only
4     LIMIT   class, 0 to 3          read/write  Class byte limit
5     HEAD    subscriber             read only   --
6     TAIL    subscriber             read only   --
7     STATUS  0                      read only   --
8     ACTIVE  subscriber             read only   --
===== ======= ====================== =========== ========================================

5.2 Word formats
----------------

The readback value of each table has the layout below. Bits not listed read 0.

======= ========= ===================================================================
Table   Bits      Field
======= ========= ===================================================================
GROUP   8:0       First member's subscriber
GROUP   17:9      First fan-out entry
GROUP   27:18     Member count, 0 to 512
FANOUT  8:0       Subscriber
FANOUT  22:9      Rewrite tag
QUANTUM 15:0      Deficit in bytes (state)
QUANTUM 30:16     Quantum in bytes, 0 to 32,767
RATE    15:0      Tokens in bytes, two's complement (state)
RATE    31:16     Rate in 1/256 byte per reference tick
LIMIT   21:0      Class byte limit
HEAD    9:0       Head node of the queue (valid only while the queue is active)
HEAD    31:10     Bytes sent, modulo 2^22 (valid only while the queue is active)
TAIL    9:0       Tail node of the queue (valid only while the queue is active)
TAIL    31:10     Bytes received, modulo 2^22
STATUS  10:0      Free nodes, 0 to 1,024
ACTIVE  0         Subscriber active (its queue holds at least one copy)
ACTIVE  1         Subscriber eligible (tokens above 0)
======= ========= ===================================================================

A QUANTUM write takes the quantum from value bits 14:0 and leaves the deficit
alone. A RATE write takes the rate from value bits 15:0 and leaves the tokens
alone. A LIMIT write takes value bits 21:0 and clamps it to 4,177,920, which is
below 4 MiB minus the largest length, so that occupancy never wraps.

A GROUP, FANOUT or LIMIT write takes effect for every descriptor accepted after
it and for none accepted before it. A QUANTUM write applies from the
subscriber's next quantum addition, and a RATE write from its next refill, once
the words accepted before it are done. A refill already under way when a RATE
write is performed may use either rate. A readback request returns the value
after every configuration write accepted before it. The state fields (deficit,
tokens, head, tail, byte counts, free nodes, active and eligible) are sampled
while traffic runs, so a readback of them returns some value that the field
held between the request's acceptance and its response.

5.3 Scheduling
--------------

A subscriber is active while its queue holds a copy, and eligible while its
tokens are above 0. A rotating search picks the next subscriber that is both,
starting after the last one picked. A visit of subscriber ``s``:

1. adds the quantum to the deficit, saturating at the quantum plus 16,383;
2. dequeues the head copy while its length is at most the deficit and the
   tokens are above 0, taking its length from both the deficit and the tokens;
3. ends when the queue empties (the deficit is then set to 0), when the head
   copy does not fit (the deficit is kept), or when the tokens reach 0 or less
   (the deficit is kept and the subscriber is no longer eligible).

Copies of one subscriber leave in the order in which they were enqueued. The
order between subscribers follows the search and is not otherwise specified.
A quantum of 0 adds nothing to the deficit, so a copy leaves only if the
deficit kept from earlier visits covers it. With a quantum of 0 and a deficit
of 0 (after a core reset, or after the queue last emptied) no copy leaves.

5.4 Token refill
----------------

The sweeper refills every subscriber's tokens once per sweep, from the
reference timebase (25 MHz, one tick each 40 ns). A subscriber with rate ``r``
gains ``r / 256`` bytes per tick on average, with the fraction carried so that
no credit is lost over successive sweeps. Tokens saturate at 32,767. A
subscriber becomes eligible when a refill takes its tokens above 0. Time during
which the reference clock is in reset, or is not running, is not credited.
A rate of 25,600 is 100 bytes per tick, or 20 Gb/s.

6. Resets
=========

The two resets are independent. Each is asserted asynchronously and released
synchronously to its own clock.

=============== =====================================================================
Reset           Effect
=============== =====================================================================
``rst_n``       Clears every ``clk`` register that holds state or drives a control
                output. The data outputs ``drop_handle`` and ``out_data`` have no
                reset. After release the block walks the
                memories for 512 cycles: every queue is emptied, every node is put
                on the free lists, deficits and tokens are set to 0, and class
                limits are set to 4,177,920. ``in_ready`` stays 0 until the walk
                has ended. Group words, fan-out words, quanta and rates are kept,
                whenever the reset is asserted. Configuration words accepted but
                not yet performed are lost, and a word is performed whole or not
                at all. Copies in flight or queued are lost, and their handles are
                not released. Readbacks whose word has not left are lost.
``ref_rst_n``   Clears the timebase. Traffic goes on. No token credit is given
                for the time in reset, and credit resumes from the second timebase
                sample after release.
=============== =====================================================================

After power-up, group, fan-out, quantum and rate words are undefined until
written.

7. Egress words
===============

7.1 Copy word
-------------

========= ========== ================================================================
Bits      Field      Meaning
========= ========== ================================================================
19:0      handle     Packet handle of the descriptor
33:20     length     Copy length in bytes
35:34     --         0
49:36     tag        Rewrite tag: the descriptor's (unicast) or the fan-out entry's
58:50     subscriber Subscriber of the copy
61:59     --         0
63:62     type       0
========= ========== ================================================================

7.2 Readback word
-----------------

A readback word has the layout of the readback request with type 3. Bits 47:32
are 0, and bits 31:0 hold the table word of section 5.2. Readback words leave
in the order of their requests. Their order against copy words is not
specified.

A readback waits until every word accepted before it is done. A FANOUT
readback also waits until the replication unit is empty, HEAD, TAIL, LIMIT and
ACTIVE readbacks until every earlier copy has passed the drop stage as well,
and a HEAD readback until the head write buffer is empty (Numbat-TM
specification, section 4.2). QUANTUM and RATE readbacks wait while the visit
writes a subscriber back or reads the requested one, and a RATE readback also
while the sweeper is about to read it. With ``out_ready`` held at 1, the
readback word is then taken at the east edge within 7 cycles of the later of
its acceptance and the end of its waits.

8. Figures
==========

The testbench measures three figures. Each is defined below.

=========================== =========================================================
Figure                      Definition
=========================== =========================================================
``dequeues_per_kcycle``     Copy words taken at the east edge per 1,000 cycles, with
                            ``out_ready`` held at 1 and at least 64 subscribers
                            backlogged and eligible, over a window of at least
                            10,000 cycles
``copies_per_kcycle``       Copies formed (enqueued or dropped) per 1,000 cycles,
                            with ``in_valid`` held at 1 with multicast descriptors,
                            over a window of at least 10,000 cycles
``unicast_latency_cycles``  Largest number of rising edges from the acceptance of a
                            unicast descriptor to the transfer of its copy at the
                            east edge, for an empty, eligible subscriber whose quantum
                            is at least the copy's length, with the scheduler idle
                            and ``out_ready`` at 1
=========================== =========================================================
