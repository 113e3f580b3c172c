Runs C17 and R17: the chain from synthesis, and skew and passes in the ECO
==========================================================================

Run R16 (``route_r16.rst``) ran the committed scripts from the first repair
round of run C15, whose placement came from R14, and left setup at
-0.186 ns. This record runs the whole chain from synthesis in one command
(C17, the release run of commit 9dcda85), and then replaces the ECO at the
end of the second repair round by one that also clocks late registers
later and that extracts, repeats and keeps its best state (R17). Both use
the RTL of commit 22c9fe9 and 8 threads. Setup is at ss and hold at ff,
both from the sign-off rules' extraction.

1. The chain from synthesis (C17)
=================================

``make signoff`` on a clean clone of commit 9dcda85, with an empty build
folder, built the base revision from synthesis. Every stage that earlier
runs recorded came out the same, to the figure:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Stage and figure
     - Earlier run
     - C17
   * - Clock tree: long leaves regrouped
     - 13 leaves, 76 buffers (R14)
     - 13 leaves, 76 buffers
   * - Global route: first route, end of stage, hold at ff
     - -1.895, -0.759 ns, +0.050 ns (R14)
     - -1.895, -0.759 ns, +0.050 ns
   * - Detailed route: diode round
     - 790 diodes for 254 nets (R14)
     - 790 diodes for 254 nets
   * - First repair round: input, skew, long nets, estimate
     - -1.045 ns; 185 pins; 8 nets; -0.087 ns (C15)
     - -1.045 ns; 185 pins, 260 buffers; 8 nets, 18 buffers; -0.087 ns
   * - Second repair round: skew, long nets, estimate
     - 40 pins; 7 nets; +0.026 ns (C15)
     - 40 pins, 40 buffers; 7 nets, 14 buffers; +0.026 ns
   * - ECO: changes, nets routed again
     - 6 cells, 5 swaps, 105 nets (R16)
     - 6 cells, 5 swaps, 105 nets
   * - Final extraction: setup WNS / TNS, hold at ff
     - -0.186 / -1.117 ns, +0.027 ns (R16)
     - -0.186 / -1.117 ns, +0.027 ns

The committed scripts therefore rebuild R16 from an empty folder. The
stages took (seconds, 8 threads): synthesis 98, global placement 990,
placement repair 338, detailed placement 157, clock tree 364, global route
1,499, detailed route with its diode round 2,599, the two repair rounds
3,608 and 3,994 (each with an extraction of about 50), final views 157; in
all 3 hours 55 minutes to the final database.

2. Why the ECO's pass moved the wrong way (R16)
===============================================

R16's ECO resized 6 cells for the worst paths and estimated +0.036 ns, and
its extraction read -0.186 ns at the visit's ``drr_port1_address``
registers. The worst paths on those states form one chain across the
block::

    u_enqueue.bypass_check_subscriber -> u_visit.drr_port1_address
        -> the visit's decision -> u_head_mem.u_macro/din0

The second half of the chain, read on R17's first ECO state, runs from
``drr_port1_address[1]`` at 4.24 ns through 29 cells, 12 of them buffers
(``place29437`` to ``sram_input_u_head_mem_u_macro_din0_4``), to
``din0[4]`` at 17.58 ns against 17.38 ns required (-0.199 ns). So the
middle register has no slack on either side, and useful skew cannot help
it. The head table's ``clk0`` already arrives 1.50 ns after the register
mean (5.69 ns against 4.18 ns), the late end of the window that the clock
report checks, and its inputs keep 0.106 ns of hold at ff, so the far end
cannot be clocked later either. What is left is sizing on both halves,
and the reroute of the nets that it changes.

3. Skew and passes in the ECO (R17)
===================================

The ECO (``flow/scripts/route_eco.tcl``) now runs in passes. Each pass
clocks later the registers and SRAM ports whose inputs have less than
0.05 ns of setup slack, by the repair rounds' rules (to 0.1 ns, as far as
their launched paths and hold allow; the step is now the procedure
``useful_skew`` in ``flow/scripts/reroute.tcl``, shared with the rounds),
then resizes drivers over a limit and repairs setup by sizing and pin swaps,
routes the changed nets again in the routing session and runs the diode
rounds. Every state, the round's own included, is extracted in a session of
its own (about 50 s), and the stage keeps the best state that meets
transition, capacitance, hold and antennas. Up to three passes run
(``ECO_PASSES``) while a state misses.

R17 ran the committed ``route_repair.tcl`` with this ECO on C17's first
round (a snapshot of the scripts, driven outside make, since the scripts'
edits would have made make rebuild C17's earlier stages). The round
repeated C15 and C17 exactly, and the ECO then went through these states:

.. list-table::
   :header-rows: 1
   :widths: 12 40 16 16 16

   * - State
     - Changes of the pass before it
     - Estimate (ns)
     - Extracted (ns)
     - Antenna nets
   * - 0
     - the second round, routed
     - --
     - -0.258 / -1.274
     - 13
   * - 1
     - 12 clock pins later behind 12 buffers, 9 cells resized (2 of them
       drivers over a limit), 15 pin swaps; 287 nets routed again
     - -0.034
     - -0.279 / -3.895
     - 0
   * - 2
     - 37 clock pins later behind 37 buffers, 10 cells resized (2 of them
       drivers over a limit), 44 pin swaps; 545 nets routed again
     - +0.004
     - -0.118 / -0.812
     - 0
   * - 3
     - 2 buffers resized (buf_4 to buf_6), 5 pin swaps; 61 nets routed again
     - +0.051
     - -0.183
     - 0

The stage kept state 2. No state had a pin over a transition or
capacitance limit, and hold stayed at +0.027 ns at ff. The last pass shows
the limit of this repair: 7 changes, 61 nets routed again, an estimate of
+0.051 ns and an extraction 0.23 ns lower. The worst endpoints of state 2
are the same chain (``drr_port1_address[0]``, ``[7]`` and ``[1]`` at
-0.11 to -0.12 ns, and ``u_head_mem`` ``din0[11]`` at -0.08 ns).

4. Sign-off of R17
==================

C17's base sign-off (the release run's ``signoff run
signoff/numbat_tm.toml --record``) read R16's figures, with setup the one
open class (-0.186 ns, 12 endpoints). ``signoff run signoff/numbat_tm.toml
-D variant=r17 -j 8 --record`` on R17's final database gave::

    SIGNOFF OPEN numbat_tm-r17 (not signed off): 28 passed; open: slack
      fail setup/func/ss_100C_1v60: -0.11792 ns (at least 0),
        u_enqueue.bypass_check_subscriber[0]$_DFF_PN0_/Q to
        u_visit.drr_port1_address[0]$_DFFE_PN0P_/D; 15 of 13485 endpoints
        miss, by 0.8119 ns in all

The flow's extraction of the final database read the same (-0.118 /
-0.812 ns).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Sign-off figure
     - C17 (as R16)
     - R17
   * - Setup WNS / TNS at ss, func
     - -0.186 / -1.1 ns (12 endpoints)
     - -0.118 / -0.8 ns (15 endpoints)
   * - Setup at tt and ff, func; shift at ss
     - +2.878, +3.784, +8.220 ns
     - +2.878, +3.784, +8.220 ns
   * - Hold, worst (func at ff; shift at ff)
     - +0.027; +0.020 ns
     - +0.027; +0.021 ns
   * - Transition / capacitance pins; antenna nets
     - 0 / 0; 0
     - 0 / 0; 0
   * - Clock transition at tt; insertion, skew, port skew at ss
     - 136 ps; 3.985, 1.495, 0.339 ns
     - 136 ps; 3.984, 1.492, 0.339 ns
   * - IR drop; power
     - 0.70%; 194.2 mW
     - 0.70% (12.6 mV); 194.3 mW
   * - Placed cells; utilization
     - 68,045; 49%
     - 68,099; 49.4%
   * - DRC, LVS, router
     - 0, clean, 0
     - 0, clean, 0

Setup stays the one open class, 0.068 ns better than R16.

5. The stepping's detours (C17's stepping)
==========================================

C17's release run went on to the stepping on its own base database (R16's
equivalent) with the scripts of commit 9dcda85. Its first round resized or
added 790 cells, routed 2,157 nets again and estimated -0.186 ns at ss, as
the base. Its extraction then read::

    round1/routed func_ss_100C_1v60     setup WNS   -7.132 ns  TNS  -2192.399 ns  hold WNS    0.293 ns
    round1/routed func_tt_025C_1v80     setup WNS    2.516 ns  TNS      0.000 ns  hold WNS    0.097 ns
    round1/routed pins over a slew, capacitance or fanout limit: 621
    Round 1: 61 changed nets routed at over twice their estimate

The worst path (``u_search.hold_set_subscriber_q[4]`` to
``u_search.word_first[86]``) loses 7.4 ns in one cell: ``_51735_``
(o22ai_2, resized from o22ai_1) drives ``u_search.held_now[57]`` at
0.588 pF and a 10.1 ns transition. The net has three pins within 115 um,
extracted at 0.031 pF on the base; on the stepping its guides and its wire
run from x = 1,497 to 2,284 um and down to y = 28 um, through the band
under the south SRAM row (35 resistors, 4.0 kohm). The global router sent
the changed net round the logic area, and the detailed router followed it.
The stepping's global route held back 20% of met1 and met2 and 10% of met3
and met4 while it read the base's stored routes, which the base's repair
rounds had routed with every track available, so the logic area read full
(GRT-0115 on both rounds) where the rounds themselves route without
congestion. The stepping now routes with every track available.

The release run then finished the stepping on C17 (its second round read
-7.098 ns, 76 nets over a limit) and signed it off with ``signoff run
signoff/numbat_tm_it.toml --record``::

    SIGNOFF FAIL numbat_tm-it (not signed off): 24 passed; failed: placement,
      clocks, goals, record; open: antenna, slack, electrical

The four failures are pending rows with nothing left under them: every
added cell is within reach of a tap, the port skew (0.348 ns) and clock
transition (137 ps) are met on the frozen tree, 1.65% of the cells were
added, resized or moved (192, 705 and 230 of 68,419, with 182 diodes), and
the run is recorded; those rows are removed. Hold is met at every corner in
both modes with the stepping's 60 ps (worst +0.035 ns, shift at ff), and
the frozen items, equivalence, DRC, LVS and IR drop (0.70%) pass. Open are
setup (-7.098 ns on 1,367 endpoints), 473 pins over the 1.0 ns transition
and 18 over capacitance at ss, all behind the detoured nets, and 2 antenna
nets.

IT6 ran the stepping with that change on R17 (``FLOW_VARIANT=it
ECO_BASE=r17``, commit f0779e4). Its first round changed 789 cells and
routed 2,156 nets again, its global route still ended congested
(GRT-0115), and its extraction read::

    round1/routed func_ss_100C_1v60     setup WNS   -7.852 ns  TNS   -179.752 ns  hold WNS    0.269 ns
    round1/routed func_tt_025C_1v80     setup WNS    1.779 ns  TNS      0.000 ns  hold WNS    0.079 ns
    round1/routed pins over a slew, capacitance or fanout limit: 651
    Round 1: 59 changed nets routed at over twice their estimate
    Round 1 routed: 99 nets over a limit, 158 endpoints worse than the base, hold met: 1

The change took the total from -2,192 to -180 ns and the endpoints made
worse than the base from 1,386 to 158, but the worst path has the same
form: ``_53776_`` (o22ai_4, resized) in the search logic drives 0.809 pF
at an 8.5 ns transition. Why the incremental global route of the
stepping's session still reads the logic area as full, where the repair
rounds' does not, was not found. IT6 was stopped after its first round.

6. Not run
==========

- R17 was run outside make from a snapshot of the scripts now committed;
  C17's first round, which it starts from, was made by make.
- No attempt was made on the chain's logic itself (the decision between
  ``drr_port1_address`` and ``u_head_mem``), which the placement and the
  repair rounds leave at 29 cells.
- Release 1.0 is not marked. The release run of commit 9dcda85 ended
  with ``signoff: 15 passed, 2 failed`` after 7 hours 11 minutes: the
  stepping's sign-off (above) and ``make multicast-latency`` (the listed
  misses DR-45 and DR-46, copies 4 to 7 of the appended case at 16 to 20
  against 15 to 18) failed; scan shift, the four-state reset check, the
  floorplan check, the clock report of both revisions, the hold-buffer area
  (256 buffers, 0.46% of the cell area against 8%), the failing cases and
  the directed runs passed. The flow has changed since (R17's ECO and the
  stepping's global route), so the release is to be made from a run of
  the head.

Files: ``build/numbat_tm-r17/reports/5_4_repair/eco_*`` (the ECO's states,
changes and paths), ``build/signoff/numbat_tm-r17`` (sign-off); none is
committed.
