================================
Numbat-TM integration notes
================================

1. Block
========

Numbat-TM is the subscriber traffic manager of the concentrator, delivered as
one flat hard block in sky130hd. It takes descriptors and configuration words
from the classifier at its west edge, releases dropped packet handles at the
west edge, and sends scheduled copies and readback words to the buffer reader
at its east edge. Clocks, resets and scan sit on the north edge. The ports,
word formats and tables are specified in the Numbat-TM interface
specification, and the design in the Numbat-TM specification.

The die is 3,760.04 um x 1,852.32 um and the core 3,739.80 um x 1,830.56 um,
fixed at RTL freeze (Numbat-TM specification, section 11.1). Signals use
met1 to met4 and the power grid uses met4 and met5 straps, so no chip wiring
may cross the block.

2. Clocks and resets
====================

The block has two clocks, listed below. They are asynchronous to each other,
and the only crossing is the timebase count inside the block.

=========== ========= ======== ========================================================
Clock       Frequency Period   Source and use
=========== ========= ======== ========================================================
``clk``     79 MHz    12.66 ns Chip core clock. Drives every register and SRAM.
``ref_clk`` 25 MHz    40 ns    Board oscillator. Drives only the token-refill timebase.
=========== ========= ======== ========================================================

Every shaped rate is counted in ``ref_clk`` ticks, so the oscillator's
frequency error appears unchanged in every shaped rate. In scan shift both
clocks run at 20 MHz.

``rst_n`` resets the ``clk`` domain and ``ref_rst_n`` the timebase. Both are
active low, are asserted asynchronously, and are released through two-stage
synchronizers inside the block, so the chip may release them at any time and
in either order. ``clk`` must run for the release to take effect. After
``rst_n`` is released, the block initializes its SRAMs for 512 cycles and then
raises ``in_ready``. No ingress word is accepted before that. A reset of the
timebase alone does not stop traffic. Token credit is suspended until the
second timebase sample after its release, and likewise while ``ref_clk`` is
stopped, so a stopped reference clock eventually makes every shaped
subscriber ineligible. The effect of each reset is given in the Numbat-TM
interface specification, section 6.

3. Port timing
==============

Port budgets are counted from the mean arrival of ``clk`` at the block's port
registers, so the block's clock insertion delay neither adds to them nor takes
from them. The chip times its side of each port against the block's Liberty
view (section 8), which includes that delay. The budgets are listed below by
edge. The time left inside the block is the period less the external delay and
the 0.38 ns setup uncertainty.

====== =========================================== ========= ========= ==========
Edge   Ports                                       External  Inside    Load
====== =========================================== ========= ========= ==========
west   ``in_valid``, ``in_data`` (in)              5.1 ns    7.2 ns    --
west   ``in_ready``, ``drop_valid``,               5.1 ns    7.2 ns    10 fF
       ``drop_handle`` (out)
east   ``out_valid``, ``out_data`` (out)           6.3 ns    6.0 ns    20 fF
east   ``out_ready`` (in)                          6.3 ns    6.0 ns    --
north  ``scan_in``, ``scan_out`` (shift only)      15 ns     --        10 fF
====== =========================================== ========= ========= ==========

Inputs are characterized with a ``sky130_fd_sc_hd__buf_2`` driver, and clocks,
resets and test inputs with ``sky130_fd_sc_hd__buf_4``. The minimum external
delay is 0 ns on every data port. In functional operation ``scan_mode`` and
``scan_en`` must be tied or driven to 0 and are treated as static.

4. Streams and drop output
==========================

Both streams follow the valid/ready rules of the Numbat-TM interface
specification, section 3.1. A word moves on a rising edge of ``clk`` at which
valid and ready are both 1, and the source holds valid and the word until
then. ``in_ready``, ``out_valid`` and ``out_data`` come straight from
flip-flops, and ``out_ready`` reaches only the egress queue, so neither stream
has a combinational path through the block. ``in_ready`` is 0 during the core
reset and the initialization after it. While the block runs it falls when
the three-word ingress buffer is full, for example while a multicast
descriptor forms its copies (Numbat-TM specification, section 4.2).

The drop output has no ready. The receiver must take the handle in every
cycle in which ``drop_valid`` is 1, which can be every cycle. Each dropped copy releases
its handle once, so a multicast descriptor can release one handle several
times. Copies that are queued or in flight when ``rst_n`` is asserted are lost
without a release, so the packet buffer must reclaim their handles itself.

5. Configuration after power-up
===============================

After power-up the group, fan-out, quantum and rate words are undefined, and
the class limits hold 4,177,920 bytes. Configuration words travel on the
ingress stream and take effect for every descriptor accepted after them. Each
configuration or readback word holds the ingress until it finishes, and some
wait first for the copies ahead of them, so configuration traffic costs
ingress cycles. The chip's software should bring the block up in this order:

1. Start both clocks, assert both resets, and release them.
2. Wait for ``in_ready``.
3. Write the LIMIT of each class that needs a limit below the default.
4. Write the FANOUT entries. Each group's members occupy consecutive entries,
   counted modulo 512.
5. Write every GROUP word. The first member's subscriber must be a copy of the
   subscriber in the group's first fan-out entry, because copy 0 is addressed
   from the group word. Unused groups get a count of 0.
6. Write the QUANTUM and RATE of every subscriber. The latency bound holds only
   for a quantum no smaller than the copy.
7. Start traffic.

A core reset alone keeps the group, fan-out, quantum and rate words, but
returns the class limits to 4,177,920, so step 3 must be repeated after it.
Configuration words accepted but not yet performed when the reset is asserted
are lost, so software writes again every configuration word that a readback has
not confirmed. To change a group while traffic runs, write its new member list
into unused fan-out entries first and then write the group word, so that every
descriptor sees either the old list or the new one.

6. Scan
=======

The block is full scan with eight chains on the north edge. Chains 0 to 6
(``scan_in[6:0]``, ``scan_out[6:0]``) hold the ``clk`` flip-flops and chain 7
holds the ``ref_clk`` flip-flops, so no chain crosses a clock. The test
controls are listed below.

=========== ============= ============= ==============================================
Mode        ``scan_mode`` ``scan_en``   Clocks
=========== ============= ============= ==============================================
functional  0             0             ``clk`` 79 MHz, ``ref_clk`` 25 MHz
shift       1             1             both 20 MHz
capture     1             0             set by the test program
=========== ============= ============= ==============================================

While ``scan_mode`` is 1 the asynchronous resets are held inactive, and while
``scan_en`` is 1 every clock gate passes the clock. The SRAMs are not on the
chains, and the block contains no memory self-test.

7. Power
========

The block has one supply pair, ``VDD`` and ``VSS``, for both the standard
cells and the SRAMs (whose ``vccd1`` and ``vssd1`` pins join them). Both are
carried on horizontal met5 straps across the whole core and must be fed by
the chip at the straps' west and east ends, which are the feed points of the block's IR analysis. Static IR drop inside
the block must stay within 3% of the supply per rail from those feed points,
with 10 mW assumed for each SRAM. The chip's own drop up to the feed points
adds to it and must come out of the chip's share of the supply tolerance.

8. Hand-off views
=================

``make handoff`` builds the views below for a revision, the base revision by
default and the industrial-temperature stepping with ``FLOW_VARIANT=it``, in
``build/numbat_tm-VARIANT/handoff/``. ``make signoff`` builds both from a
clean checkout. The timing models are written one corner per session, from
the functional constraints without their driving cells, and each mode's
constraints are read on the final database and written out resolved. Neither
revision is signed off (section 11), so the views are those of the best
routed database, which the README names with its run.

============================= =========================================================
View                          Content
============================= =========================================================
``numbat_tm.gds``             Layout with the SRAMs merged
``numbat_tm.lef``             Abstract with pins on the west, east and north edges and
                              obstructions on met1 to met5
``numbat_tm_slow.lib``        Timing at ss 1.60 V 100 C, port timing against ``clk``
                              and ``ref_clk``
``numbat_tm_typical.lib``     Timing at tt 1.80 V 25 C, as above
``numbat_tm_fast.lib``        Timing at ff 1.95 V -40 C, as above
``numbat_tm.v``               Final netlist with scan chains
``numbat_tm_slow.spef``       Parasitics of the routed block, maximum rules
``numbat_tm_typical.spef``    Parasitics of the routed block, nominal rules
``numbat_tm_fast.spef``       Parasitics of the routed block, minimum rules
``numbat_tm_func.sdc``        Functional constraints
``numbat_tm_shift.sdc``       Scan shift constraints
============================= =========================================================

The SRAMs are characterized at the typical corner only, so the block's
timing through them is derated by 10% and every figure that rests on it is an
estimate.

9. Industrial-temperature stepping
==================================

The stepping is an ECO on the base revision's routed database (Numbat-TM
specification, section 14). Ports, pin places, the abstract's outline,
the clock tree and the macro placement are those of the base, so the LEF
and the chip's floorplan serve both. The differences that the chip sees are
listed below.

=============================== ============================ ============================
Item                            Base revision                Stepping
=============================== ============================ ============================
Hold uncertainty                40 ps                        60 ps
Maximum transition, every net   1.5 ns                       1.0 ns
Netlist                         ``numbat_tm.v``              up to 3% of the standard
                                                             cells added, resized or
                                                             moved
Constraints                     ``numbat_tm_func.sdc``,      the same, with the
                                ``numbat_tm_shift.sdc``      stepping's limits appended
Timing models, parasitics, GDS  built from the base          built from the ECO
=============================== ============================ ============================

The stepping's sign-off compares its netlist with the unchanged RTL for
equivalence, and its port timing is that of its own Liberty views.

10. Not checked
===============

The following items are outside the block's sign-off and must be covered
by the chip's own checks.

- The SRAMs are characterized at the typical corner only. Timing through
  them is derated by 10%, and every figure that rests on them (SRAM access,
  setup and clock-to-output in the Liberty views) is an estimate.
- LVS compares the standard cells and their wiring. The SRAMs are black
  boxes, compared by their pins only.
- The static IR analysis assumes 10 mW for each SRAM and the feed points of
  section 7. No dynamic drop and no electromigration check has been run.
- Power is an estimate from the bench's sustained workload, with the SRAMs
  at their assumed 10 mW.
- The SRAMs are not on the scan chains, and the block has no memory
  self-test.

11. Open items
==============

The block is not signed off. The README's targets table gives each open
item with its best figure and the run that measured it, and the design
review gives the open functional cases. At the time of writing they are:

- The layout of the present RTL (commit 492aaa6) is routed but not signed
  off: run R23 misses setup at ss on the flow's extraction by 0.066 ns
  (8 endpoints, the worst from the enqueue's bypass check into its drop
  valid, in a partial sign-off run), and has not been through the whole
  sign-off run, the clock report or the reset check. The last layout signed off as far as the listed
  items allow is R20, of the RTL before the suspended visit and the
  late-sweep priority: setup +0.077 ns at ss, hold +0.030 ns at ff, no
  transition or capacitance miss, DRC 0, LVS clean, and a mean clock
  insertion of 4.105 ns at ss against the 4.0 ns budget.
- The stepping is not signed off and has not been run on R23. On R20 (run
  IT14) it met setup (+0.011 ns at ss) and hold at every corner in both
  modes, and left 19 pins over its 1.0 ns transition limit, all on a
  clock-gate leaf net of R20's frozen clock tree (up to 1.488 ns); no data
  net was over the limit. R23's clock tree buffers such leaves.
- After multicast bursts at one copy per cycle for most of 6,000 cycles a
  refill sweep turns late, and the copies of groups decided before it ends
  miss 11 + k.
