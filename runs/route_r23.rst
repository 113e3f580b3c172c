Runs R23 and IT14: the present RTL laid out with clock-gate leaf buffers, and the stepping's driver sizing on the extraction
=========================================================================================================================

R23 takes R22's synthesis and placement (RTL of commit 492aaa6, 53,503
cells; the floorplan and placement scripts are unchanged since) and runs the
flow from the clock tree on, with two changes: the clock-tree stage buffers
the clock gates' long leaves, and the global-route stage moves a clock net
that its diode rounds take down to met1 and met2 back to met3 and met4.
IT14 runs the stepping ECO with driver sizing on each round's extraction on
R20, the last base signed off as far as its listed items allow. R23 uses 8
threads, IT14 4.

1. Clock-gate leaves
====================

IT13's sign-off found 16 of its 73 pins over the stepping's 1.0 ns on one
leaf net of R20's clock-gate tree, a clkbuf_16 driving nine gates from the
south to the north SRAM row. R22's tree has the same shape: eight leaves
for 82 gates, and a probe of its clock-tree database gave, at ss on the
stage's estimate (clock nets with the met3 and met4 RC):

.. code-block:: text

   clknet_3_7_0_clk_gates33640  clkbuf_16  7 gates  bbox 1153 x 895 um  worst 0.897 ns
   clknet_3_2_0_clk_gates33640  clkbuf_16 13 gates  bbox  886 x 802 um  worst 0.887 ns
   clknet_3_5_0_clk_gates33640  clkbuf_16  6 gates  bbox 1172 x 584 um  worst 0.670 ns

With the signal layers' average RC for the clock nets, as the probe used
first, the worst gate pin read 1.460 ns, close to R20's 1.49 ns after
routing. The clock-tree stage now groups the gates of a leaf with a gate
pin over 0.45 ns (CTS_GATE_SLEW_LIMIT) by place and puts each group more
than 250 um from the driver behind a clkbuf_8 halfway between them, in at
most three passes (commit 8da5dbb). On R23:

.. code-block:: text

   Clock gate leaves, pass 1: worst gate clock pin 0.897 ns, 5 leaves over 0.45 ns
   Clock gate leaves, pass 2: worst gate clock pin 0.607 ns, 4 leaves over 0.45 ns
   Clock gate leaves, pass 3: worst gate clock pin 0.440 ns, 0 leaves over 0.45 ns
   Clock gate leaves: 23 buffers, worst gate clock pin 0.440 ns

The register mean at ss moved from 4.281 to 4.302 ns, and the stage ended
at -0.560 ns (R22: -0.564 ns).

2. Global route: the register tree's root net again
===================================================

R23's global-route stage stopped on the flow's clock-route check although
the clock trunk's non-default rule was already off:

.. code-block:: text

   Error: global_route.tcl, 281 1 clock nets run on met1 and met2: clk_registers33639 (207 um)

A probe of the stage with the check after each step found it clean after
the first route, each repair and the jumper rounds, and on met1 and met2
after the diode rounds:

.. code-block:: text

   PROBE 5 after {repair_antennas sky130_fd_sc_hd__diode_2 -jumper_only -itera}:
   PROBE 6 after {repair_antennas sky130_fd_sc_hd__diode_2 -diode_only -iterat}: {clk_registers33639 (207 um)}

The same probe then reconnected the net inside an incremental route with
the signal layers raised to met3, and the net kept its 207 um:

.. code-block:: text

   FIX clock nets on met1 and met2: {clk_registers33639 (207 um)}
   FIX incremental route: clear
   FIX after: {clk_registers33639 (207 um)}

The rule was therefore not the only cause in R22 either: the diode rounds
route the net again without the clock layers. The stage now moves a clock
net's guides on met1 and met2 outside its pins' gcells to met3 and met4
over the same gcells (commit 31516c0); the detailed router routes inside
the guides. The net's two lifted guides ran 207 um down met2 from the
tap's row. On R23 the stage then passed its check and ended at -0.609 ns
at ss on its estimate (TNS -269.0 ns; R22 -0.922 ns and -491.4 ns, R20
-0.491 ns and -42.3 ns).

3. IT14: the stepping with driver sizing on the extraction, on R20
==================================================================

IT13 left eight data nets over the stepping's 1.0 ns. Each round's repair
estimates every net from its Steiner tree, and on those nets the estimate
read under the limit while the extraction read over it, so no round changed
them: ``net26145``, a buf_4 with 0.25 pF of routed wire, read 1.42 ns at
its driver. A probe on IT13's routed database with its sign-off extraction
gave each of the seven data nets' drivers the next larger size while its
net stayed over, up to three times, and judged each step on the
extraction, which stays on a net whose driver alone changes (the wire
capacitance of ``net26145`` read 0.2497 pF before and after). Twelve larger
drivers cleared all seven; only the clock-gate net stayed over. The ECO now
does this at the start of each later round, before the estimate replaces
the extraction, and may run a fourth round (commit 4dc0eed).

IT14 ran that ECO on R20, with R20's sign-off parasitics, at 4 threads.
Figures at ss in func and at ff, as extracted after each round:

========== ============= ========== ======================== ===================
Round      Setup ss (ns) Hold ff    Drivers sized before     Pins over a limit
========== ============= ========== ======================== ===================
1 routed   +0.025        +0.024     --                       223
2 routed   -0.051        +0.037     32 (5 nets left over)    84
3 routed   +0.012        +0.041     12 (2 nets left over)    36
4 routed   +0.011        +0.041     4 (1 net left over)      21
========== ============= ========== ======================== ===================

After the fourth round the only net over a limit is the frozen clock-gate
net. The ECO touched 1.83% of the standard cells (284 added, 765 resized,
229 moved) and added 152 antenna diodes.

IT14's sign-off (``make signoff-run CONFIG=signoff/numbat_tm_it.toml``, 4
jobs, beside R23) read SIGNOFF FAIL with 26 checks passed. Transition is
open only on the frozen clock-gate net, and capacitance passes:

.. code-block:: text

   fail slew/func/ss_100C_1v60: 19 pins over; worst u_drr_mem.u_port0_gate.u_cell/CLK 1.488 ns (at most 1), u_shaper_mem.u_port0_gate.u_cell/CLK 1.476 ns (at most 1)

All 19 pins lie on ``clknet_3_7_0_clk_gates31959`` (the nine gates' clock
pins, its eight diodes, its dummy load and its driver). Setup read
+0.011 ns at ss, hold +0.041 ns at ff with 60 ps, and LVS, DRC, antennas,
the frozen items, equivalence and gate-level simulation passed; the hold
buffers take 0.34% of the cell area (``make hold-area FLOW_VARIANT=it``:
193 buffers, 1,926.8 of 559,544.1 um2). The failed check is the RTL
comparison (``rtl``: 3,109 of 6,036 registers differ), because the
checkout's RTL is that of commit 492aaa6 and R20's netlist is of the RTL
before DR-84 and DR-85. IT14 therefore stands only for the ECO's method;
the stepping of record must run on the base of the present RTL.
Its figures are kept in ``runs/signoff.csv`` under ``numbat_tm-it14``,
written by the sign-off command's record; ``numbat_tm-it`` stays IT13's.

4. R23: detailed route and repair rounds
========================================

The detailed route took 34 minutes and ended with no violation (5,810,753 um
of wire). Setup at ss as each stage extracted it (the flow's own extraction,
func), against R20 at the same points:

=========================================== ==================== ====================
Point                                       R20                  R23
=========================================== ==================== ====================
After the tree                              -0.056 ns            -0.560 ns
Global route (estimate)                     -0.491 / -42.3 ns    -0.609 / -269.0 ns
Detailed route, extracted                   --                   -1.086 / -117.6 ns
First repair round, routed                  -0.547 / -9.95 ns    -0.445 / -17.6 ns
Second round, kept ECO state                +0.062 ns            -0.190 ns (state 3)
Sizing stage                                +0.077 ns            -0.066 ns (ECO state 2)
=========================================== ==================== ====================

The first round clocked 437 register and SRAM clock pins later (500
buffers) and the second 80 more. After the second round's ECO passes one
endpoint stood out: ``u_head_mem.u_macro/din0[10]`` at -0.190 ns, whose
path from ``u_visit.drr_port1_address[0]`` passes ``hold34435``, a
dlygate4sd3_1 of 1.256 ns at ss that an earlier hold repair had left, while
every path through that cell kept 0.523 ns of hold at ff. The rest missed
by 0.10 ns or less: the search's hold-set registers, the free list's
overflow count, the enqueue's drop valid, the visit's DRR port address, and
the scan enable's 12.2 ns budget into the timebase (-0.06 ns). The path
sizing of the last stage steps only to larger drives, so it could not
shorten that delay cell. A probe on the second round's extraction tried the
smaller delay cells in its place:

.. code-block:: text

   SWAP sky130_fd_sc_hd__dlygate4sd3_1: setup ss -0.190408, hold ff 0.523227, hold ss 1.630410
   SWAP sky130_fd_sc_hd__dlygate4sd2_1: setup ss 0.502062, hold ff 0.310807, hold ss 1.004239
   SWAP sky130_fd_sc_hd__dlygate4sd1_1: setup ss 0.545871, hold ff 0.299938, hold ss 0.964607
   SWAP sky130_fd_sc_hd__buf_2: setup ss 0.846475, hold ff 0.216707, hold ss 0.691585

The sizing stage now steps such delay cells down first, while every path
through the cell keeps 0.10 ns of hold at both corners (commit f99a6a8).
On the second round's extraction that step took ``hold34435`` to a buf_2
and the worst setup slack to -0.098 ns, before the path sizing. The sizing
stage of R23 was run with that commit from the second round's database.

The sizing stage (``5_5_size``) on the second round's database:

.. code-block:: text

   Delay cells, pass 1: hold34435 sky130_fd_sc_hd__dlygate4sd3_1 -> sky130_fd_sc_hd__buf_2, u_head_mem.u_macro/din0[10] at 0.846 ns
   Delay cells, pass 1: 1 cells stepped down, setup WNS -0.098 ns, hold WNS 0.031 ns
   Sizing pass 1: 94 cells resized, setup WNS -0.059 ns, hold WNS 0.031 ns
   Sizing pass 2: 14 cells resized, setup WNS -0.059 ns, hold WNS 0.031 ns
   Sizing pass 3: 2 cells resized, setup WNS -0.059 ns, hold WNS 0.031 ns
   ECO state 0: setup -0.089 ns, hold 0.024 ns, 0 pins over a limit, 8 antenna nets
   ECO state 1: setup -0.112 ns, hold 0.025 ns, 0 pins over a limit, 0 antenna nets
   ECO state 2: setup -0.066 ns, hold 0.024 ns, 0 pins over a limit, 0 antenna nets
   ECO state 3: setup -0.067 ns, hold 0.024 ns, 0 pins over a limit, 0 antenna nets
   ECO: state 2 kept

The final stage read:

.. code-block:: text

   Timing slow  setup WNS   -0.066 ns  TNS     -0.272 ns  hold WNS    0.304 ns
   Timing fast  setup WNS    3.913 ns  TNS      0.000 ns  hold WNS    0.024 ns

with no pin over a transition or capacitance limit at either corner, and
the hand-off views and GDS were written.

.. image:: img/numbat_tm_route_r23.png

The picture shows met1 to met3 of R23's GDS (``make route-image``).

The worst endpoint left by the sizing is the scan enable's budget into the
timebase registers, ``u_timebase.count_gray[14]`` among them (slow corner,
second round's extraction):

.. code-block:: text

                            3.800    8.087 v input external delay
     1    0.015    0.066    0.053    8.140 v scan_en (in)
     3    0.096    0.092    0.266    8.406 v input30738/X (sky130_fd_sc_hd__buf_16)
     ...  (13 more buffers, 0.23 to 0.32 ns each)
     6    0.046    0.081    0.318   12.222 v clone33324/X (sky130_fd_sc_hd__clkbuf_16)
                                    12.170   data required time
                                    -0.059   slack (VIOLATED)

The constraints count the port's 3.8 ns from the register mean at ss, here
4.287 ns, and the maximum delay of 12.66 ns into the ``ref_clk`` registers
ignores the clock latency, so the chain from the pin to the timebase has
4.08 ns, against about 4.28 ns when R20's mean was 4.105 ns. Every buffer of
the chain is already a buf_16, so the path sizing cannot gain there.

5. Partial sign-off
===================

``signoff run signoff/numbat_tm.toml --only parasitics,electrical,slack,clocks``
on R23 (8 jobs):

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 176 s
   PASS  parasitics   3 of 3 items passed, 177 s
   FAIL  slack        41 of 42 items passed, 177 s
           fail setup/func/ss_100C_1v60: -0.066118 ns (at least 0), u_enqueue.bypass_check_subscriber[6]$_DFF_PN0_/Q to u_enqueue.drop_valid$_DFF_PN0_/D; 8 of 14770 endpoints miss, by 0.2717 ns in all
   PASS  clocks       13 of 13 items passed, 256 s

6. Not done
===========

R23 has not been through the whole ``make signoff-run``, ``make
clock-report`` or ``make reset-check``. The stepping was not run on R23. The
scan enable's chain into the timebase and the register paths under 0.1 ns
need a fix on R23's routed database, as a scripted stage, before its
sign-off.
