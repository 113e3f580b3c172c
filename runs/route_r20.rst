Runs R20 and IT11: the clock-edge reset through the clear pins, its fix, and a third stepping round
===================================================================================================

Review finding DR-77 asked for the paths of the clock-edge copy of the core
reset (``core_edge_rst_n``) into the SRAM pins, which go through the clear
pins of its registers and which timing analysis does not trace. This record
gives those paths on run R19, the fix in the RTL that followed (DR-79), the
layout of the fixed RTL (R20), and a stepping run on R19 with a third round
(IT11). All runs use 8 threads.

1. The clock-edge reset on R19
==============================

``make reset-check`` reads a routed database with the sign-off extraction
of one corner, and reports the paths from the copy's flip-flop
(``u_core_reset.stage3``) into every SRAM input with OpenSTA's
clear-to-output arcs enabled. On R19 at ss (``so_par`` extraction of the
R19 sign-off):

.. code-block:: text

   RESET ARCS hold at slow: 463 of 568 SRAM inputs reached, worst slack 3.365 ns at u_fanout_mem.u_macro/web0
   RESET ARCS setup at slow: 463 of 568 SRAM inputs reached, worst slack -7.100 ns at u_shaper_mem.u_macro/addr1[0]

and at ff hold +1.237 ns and setup +5.436 ns. The worst path at ss runs
through ``or2_4`` (the scan-mode term) and a chain of nine buffers that
placement built for the 1,500-odd clear pins, which reach the last of them
at 11.57 ns, 7.3 ns after the copy's clock pin:

.. code-block:: text

   4.243    u_core_reset.stage3$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
   4.949 v  u_core_reset.stage3$_DFF_P_/Q
   5.768 v  _47670_/X (sky130_fd_sc_hd__or2_4)
   11.572 v place28530/X (sky130_fd_sc_hd__buf_4)      ninth buffer
   12.234 v u_ingress.entry_state[4]$_DFFE_PN0P_/Q (sky130_fd_sc_hd__sdfrtp_1)
   23.430 ^ u_shaper_mem.u_macro/addr1[0]               required 16.330

Hold is met, so no SRAM pin changes before the edge that launches the copy
is past. Setup is the miss: on the four macros whose contents survive a
core reset, the port-0 pins are reached 0.03 to 5.1 ns late (worst of each
pin group, ns):

======================= ======== ======== ======== ======== ========
Macro                   csb0     web0     wmask0   addr0    din0
======================= ======== ======== ======== ======== ========
``u_drr_mem``           -3.705   -4.013   -3.574   -4.214   -4.071
``u_shaper_mem``        -3.278   -4.533   -4.341   -5.121   -5.022
``u_fanout_mem``        -4.223   -1.860   --       -4.630   --
``u_group_mem``         +0.123   -0.028   --       -1.776   --
======================= ======== ======== ======== ======== ========

A reset that asserts during a visit write-back or a table write can
therefore leave mask and address changing at the next edge while ``csb0``
and ``web0`` still show the write, which is the fault of DR-71 one edge
later (DR-79). The RTL before the fix relied on the copy's changes
settling within a cycle.

2. The fix (commit 5f7ee79)
===========================

The copy is ANDed into the port-0 enable of the four macros in the top
level, so ``csb0`` is inactive at every edge from the one after the copy
asserts to its release, on a path that sign-off times. The check now fails
unless, with clear arcs left out, that path exists and meets setup and hold
for each of the four macros, and unless case analysis with the copy's
flip-flop output at 0 holds their ``csb0`` at 1 (every gate on the way has
the copy's value as a controlling input). On R19 it fails, as it should:

.. code-block:: text

   RESET GATE u_drr_mem setup at slow: no path from the copy of the core reset to csb0
   RESET HOLD u_drr_mem: csb0 at X with the copy of the core reset at 0
   RESET CHECK FAIL

The sign-off bench (16 of 16), coverage, the directed runs (8 of 8), the
multicast latency check and the four-state reset check pass on the fixed
RTL. The mutants check draws the same 30 mutants and catches the same 25.

3. R20: the fixed RTL through the committed flow
================================================

R20 runs the flow of commit 23df674 from synthesis. Synthesis gave 50,530
cells (R18: 50,779), and the floorplan and scan check passed (45.49%
synthesized, 47.56% placed). On R20's placement, with wire estimates and
ideal clocks, the reset check passed:

.. code-block:: text

   RESET GATE u_group_mem setup at slow: slack 6.803 ns
   RESET GATE u_drr_mem hold at slow: slack 3.263 ns
   RESET HOLD u_shaper_mem: csb0 at 1 with the copy of the core reset at 0
   RESET CHECK PASS

============================= =============================== ===============================
Stage                         R18 (RTL of commit 50d3463)     R20
============================= =============================== ===============================
Placement, setup WNS / TNS    -0.202 / -0.786 ns              -0.049 / -0.172 ns
After the tree                -1.210 / -741.9 ns              -1.232 / -485.9 ns
Global route                  -0.367 / -39.1 ns, overflow 0   -0.491 / -42.3 ns, overflow 0
First repair round, routed    -0.548 / -3.73 ns               -0.547 / -9.95 ns
Second round, routed          -0.098 / -0.40 ns               -0.052 / -0.15 ns
Second round, kept ECO state  -0.079 ns, hold +0.043 ns       +0.062 ns, hold +0.007 ns
============================= =============================== ===============================

The setup figures are the flow's own extraction at ss, and hold is the
flow's figure at ff. R20's second round ends with setup met and no pin
over a limit or net over the antenna ratio, but with 7 ps of hold at ff
(R18: 43 ps). The sizing stage then resized 31 cells on the paths under
0.10 ns (estimate +0.114 ns, hold +0.007 ns) and routed every signal net
again:

.. code-block:: text

   ECO state 0: setup 0.069 ns, hold 0.005 ns, 0 pins over a limit, 7 antenna nets
   ECO state 1: setup 0.077 ns, hold 0.030 ns, 0 pins over a limit, 0 antenna nets
   ECO: state 1 kept

``make signoff-run`` on R20 gave SIGNOFF OPEN, with only the listed items
open:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 301 s
   PASS  electrical   19 of 19 items passed, 301 s
   PASS  clocks       13 of 13 items passed, 445 s
   OPEN  sdc          21 of 23 items passed, 446 s
   OPEN  mutants      1 of 2 items passed, 767 s
   PASS  lvs          11 of 11 items passed, 986 s
   PASS  drc          3 of 3 items passed, 1731 s
   SIGNOFF OPEN numbat_tm-base (not signed off): 27 passed; open: mutants, sdc

================================================ =================== ===================
Figure                                           R19                 R20
================================================ =================== ===================
Setup WNS at ss, func (ns)                       +0.044              +0.077
Setup at tt and ff, func; ss in shift (ns)       +3.714, +4.364;     +3.449, +4.401;
                                                 +8.240              +8.071
Hold WNS, worst corner and mode (ns)             +0.044 (ff)         +0.030 (ff)
Placed cells, utilization                        69,392; 49.4%       69,371; 49.5%
Clock latency, skew at ss (ns); clock slew (ps)  3.965, 1.067; 127   4.105, 1.090; 134
Port skew at ss, func (ns)                       0.465               0.123
IR drop, power                                   0.70%, 192.1 mW     0.70%, 194.6 mW
DRC, LVS, router violations, antenna nets        0, clean, 0, 0      0, clean, 0, 0
================================================ =================== ===================

The reset check passed on R20 with the sign-off extraction:

.. code-block:: text

   RESET GATE u_group_mem setup at slow: slack 6.342 ns
   RESET GATE u_drr_mem hold at fast: slack 1.035 ns
   RESET ARCS setup at slow: 463 of 568 SRAM inputs reached, worst slack -4.948 ns at u_link_b1_lo.u_macro/addr1[5]
   RESET CHECK PASS

The clear arcs still reach SRAM inputs late at ss, as they must with this
reset tree, but the kept macros' port 0 is held off by the gate at every
such edge. ``make clock-report`` read a mean clock arrival of 4.105 ns at
ss, 0.105 ns over the specification's budget of 4.0 ns, with setup met.
That miss is listed in ``signoff/pending``. The power and the paths that
touch the SRAMs are estimates, since the SRAM timing views are typical
only.

.. image:: img/numbat_tm_route_r20.png

4. IT11: the stepping with a third round, on R19
================================================

IT10's second round left one pin over the 1.0 ns limit on its estimate,
``low_port0_data[38]``: a nor2_8, which has no larger size, driving one SRAM
input buffer 460 um away (1.01 ns on the first round's extraction). The
step after ``repair_design`` split loads only between squares of 100 um, so
a single load was left. It now puts a buf_4 halfway between the driver and
the loads' centre, and the ECO runs up to three rounds (commit 8b5238d).

IT11's first round added one buffer more than IT10's (893 cells changed,
2,303 nets routed again). Its extraction read:

.. code-block:: text

   round1/routed func_ss_100C_1v60     setup WNS    0.018 ns  TNS      0.000 ns  hold WNS    0.189 ns
   round1/routed func_ff_n40C_1v95     setup WNS    4.370 ns  TNS      0.000 ns  hold WNS    0.035 ns
   round1/routed pins over a slew, capacitance or fanout limit: 192
   Round 1 routed: 33 nets over a limit, 0 endpoints worse than the base, hold met: 1

The second round's repair left no slew or capacitance pin over on its
estimate (the 4 pins listed are the fanout of two SRAM outputs, which
sign-off counts as 1 against 4). Its routing then undid that:

.. code-block:: text

   round2/routed func_ss_100C_1v60     setup WNS   -2.732 ns  TNS    -17.843 ns  hold WNS    0.187 ns
   round2/routed pins over a slew, capacitance or fanout limit: 132
   Round 2: 8 changed nets routed at over twice their estimate
   Round 3: 15 cells changed, 53 nets routed again
   round3/routed func_ss_100C_1v60     setup WNS   -2.775 ns  TNS    -18.270 ns  hold WNS    0.189 ns
   round3/routed pins over a slew, capacitance or fanout limit: 76
   Round 3: 8 changed nets routed at over twice their estimate
   ECO cells: 69778 placed, 218 added, 783 resized, 266 moved (1.82%), 168 antenna diodes

The worst path runs from ``u_search.hold_clear_q`` through
``u_search.held_now[299]``, an ``o22ai_2`` output with three pins within
96 um in the search area, which came out at 0.225 pF and 3.86 ns. The wire
of that net measured 0.115 on the base, 0.200 after the first round, 0.962
after the second and 1.010 after the third (odb wire length units). In the
first round every signal net is routed again together and only 3 changed
nets detoured. In the later rounds only the changed nets are routed, around
the routes of all the others, and in the full search area the global router
sends some of them round it. Routing a detour again alone took it round
again. This is the fault of IT-C17 in a smaller form.

IT12 (commit bd0512a, on R19) routed each detour of the last round again
together with the local nets around it (pin box under 150 um a side,
overlapping the detour's pin box widened by 10 um). Its first round repeated
IT11's. In the second round 1,481 such nets were routed again with the 3
detours of the first, and it came out no better than IT11's:

.. code-block:: text

   round2/routed func_ss_100C_1v60     setup WNS   -2.664 ns  TNS    -17.346 ns  hold WNS    0.183 ns
   round2/routed pins over a slew, capacitance or fanout limit: 82
   Round 2: 9 changed nets routed at over twice their estimate
   Round 3: 17 cells changed, 3853 nets routed again

Freeing the local tracks did not keep the changed nets from going round, so
the cause is not only the other nets' routes. The change was taken out again,
and the committed stepping is IT11's. IT12 was stopped in its third round. The next step is to read the global route of one
such net in its second round (its guides and the congestion of the cells it
crosses), which was not done here.

IT11's sign-off (``make signoff-run CONFIG=signoff/numbat_tm_it.toml``) gave
SIGNOFF FAIL with 25 checks passed:

.. code-block:: text

   FAIL  antenna      1 of 2 items passed, 296 s
           fail pending/*: nothing fails under the pending row numbat_tm_it:antenna: remove the row
   OPEN  electrical   9 of 19 items passed, 515 s
           fail slew/func/ss_100C_1v60: 69 pins over; worst _57444_/C 3.91 ns (at most 1), _56326_/Y 3.904 ns (at most 1)
           fail capacitance/func/ss_100C_1v60: 3 pins over; worst _58524_/Y 355.5 fF (at most 209.7), _56326_/Y 227.4 fF (at most 82.41)
   OPEN  slack        41 of 42 items passed, 517 s
           fail setup/func/ss_100C_1v60: -2.7753 ns (at least 0), u_search.hold_clear_q$_DFF_PN0_/Q to u_search.pointer_first[1]$_DFF_PN0_/D; 10 of 13707 endpoints miss, by 18.27 ns in all
   FAIL  mutants      1 of 2 items passed, 1096 s
   PASS  frozen       5 of 5 items passed, 412 s
   PASS  lvs          11 of 11 items passed, 1402 s
   PASS  drc          3 of 3 items passed, 2316 s

Antennas pass, so their row is removed. The mutants check of the stepping
had no row of its own; it now has one that points to the base revision's
(same RTL and benches, same 25 of 30). ``signoff run --only
antenna,mutants`` with the new list passed antennas and left mutants open,
so every failure of IT11's sign-off is now a listed one. The electrical and setup rows give
IT11's figures. Hold met at every corner in both modes with the 60 ps
uncertainty, the frozen items, equivalence, gate-level simulation, DRC and
LVS passed, 1.82% of the cells were touched (at most 3%), and
``make hold-area`` read 133 hold buffers with 0.24% of the cell area
(limit 8%), and its failing case failed.

.. image:: img/numbat_tm_route_it11.png

5. Not run
==========

The stepping on R20 has not been run. IT11 and its sign-off are of
R19, whose RTL is before DR-79. The clock and scan-shift reports of IT11
were not run.
