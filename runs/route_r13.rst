Run R13: spread placement and global-route layer reserves
===========================================================

Run R12 left three problems with one place in common, the crowded cluster
of the enqueue, free list and search under columns 2 to 4: the detailed
router took 39 iterations and 1 hour 49 minutes, single nets lost 0.1 to
0.5 ns between the global-route estimate and the extraction, and the
repair stage's reroute of 622 nets did not converge. Run R13 lowered the
placement density and then gave the global router larger reserves on met1
and met2. All runs below use the RTL of commit 22c9fe9 (as R12), its
synthesized netlist and floorplan, and 8 threads. Setup is at ss, hold at
ff, estimated up to global route and extracted with the sign-off rules
(``flow/scripts/extract.tcl``) after it.

1. Placement density
====================

Each run repeated R12's placement with another ``PLACE_DENSITY``:

.. list-table::
   :header-rows: 1
   :widths: 14 40 23 23

   * - Run
     - Placement
     - Setup WNS / TNS after detailed placement
     - Outcome
   * - R12
     - density 0.45 (the flow until now)
     - -0.153 / -0.7 ns
     - cluster about 1.5 x 0.8 mm
   * - R13
     - density 0.35
     - -0.258 / -6.5 ns
     - taken on
   * - P9
     - density 0.30, routability-driven (as run P7)
     - -1.412 / -1,512 ns
     - stopped after placement
   * - P10
     - density 0.30
     - -1.037 / -465 ns
     - stopped in the clock tree

At 0.35 the cluster spreads under columns 2 to 4 over the center band's full
height (``img/numbat_tm_place_r13.png`` was not made; the routed picture
below shows it). At 0.30 the placement already lost about 1 ns, so 0.35 is
the lowest density tried that keeps setup near R12's. The clock tree of R13
read -0.234 / -7.9 ns after its repair, against -0.336 / -28.3 ns on R12,
with hold at +0.043 ns.

2. Global-route reserves, judged at the first route
====================================================

A probe routed each clock-tree database once, before any repair, with the
stage's router options and the layer adjustments below (met1 to met4). A
detour here is a net whose guides are more than 1 mm longer than its
half-perimeter, so large Steiner trees count too; the figure is for
comparison only.

.. list-table::
   :header-rows: 1
   :widths: 22 22 14 14 14 14

   * - Placement
     - Adjustments
     - Congestion
     - Setup WNS / TNS (ns)
     - Router wire (m)
     - Detours over 1 mm
   * - R12 (0.45)
     - 0.20 0.20 0.10 0.10
     - none
     - -1.173 / -497
     - 6.23
     - 145
   * - R12 (0.45)
     - 0.35 0.30 0.10 0.10
     - GRT-0115
     - -13.343 / -5,956
     - 6.78
     - 408
   * - R13 (0.35)
     - 0.20 0.20 0.10 0.10
     - none
     - -1.865 / -513
     - 6.59
     - 180
   * - R13 (0.35)
     - 0.30 0.25 0.10 0.10
     - none
     - -1.900 / -523
     - 6.67
     - 194

On R12's placement the larger reserves congest the cluster and the router
removes the overflow with detours; on R13's they cost 1.2% of wire and
0.035 ns. Both reserves were therefore taken through the whole stage and the
detailed route on R13's placement: R13a with 0.20 and 0.20 on met1 and met2,
R13 with 0.30 and 0.25 (``GRT_LAYER_ADJUST``). The stage now ends with a
second hold repair, after the antenna and electrical repairs, since those
took R12's hold from +0.050 to -0.031 ns at ff.

3. Global route and detailed route
==================================

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - R12 (0.45; 0.20 0.20)
     - R13a (0.35; 0.20 0.20)
     - R13 (0.35; 0.30 0.25)
   * - Global route, end of stage: setup WNS / TNS
     - -0.177 / -4.4 ns
     - -0.419 / -56.3 ns
     - -0.838 / -42.3 ns
   * - Global route, end of stage: hold at ff
     - -0.031 ns
     - +0.051 ns
     - +0.051 ns
   * - Global-route antenna check, first / left
     - 1,467 / 246 (77 after the stage)
     - 1,747 / 204
     - 1,700 / 237
   * - Global-route stage time
     - 19 min
     - 24 min
     - 34 min (beside R13a's detailed route)
   * - Detailed route: violations after iterations 0, 1, 2, 3
     - 84,394; 65,704; 64,129; 21,843
     - 75,258; 55,238; 51,033; 11,614
     - 61,704; 38,592; 36,265; 6,098
   * - Detailed route: iterations to 0 violations, time
     - 39, 1 h 49 min
     - 11, 40 min
     - 11, 27 min
   * - Wire after detailed route
     - 5.22 m
     - 5.57 m
     - 5.65 m
   * - Extracted setup WNS / TNS after detailed route
     - -0.960 / -15.1 ns
     - -0.835 / -44.2 ns
     - -0.801 / -35.9 ns
   * - Extracted hold at ff after detailed route
     - -0.037 ns
     - +0.044 ns
     - +0.033 ns
   * - Nets over the antenna ratio after detailed route
     - 318
     - 310
     - 267
   * - Diode round: diodes, time, nets left over the ratio
     - 1,157, 2 h 0 min, 71
     - 961, 28 min, 58
     - 859, 12 min, 43
   * - Whole routing stage
     - 3 h 53 min
     - 1 h 13 min
     - 45 min

With the larger reserves the global-route estimate reads what the extraction
then finds (-0.838 against -0.801 ns, TNS -42.3 against -35.9 ns), where
R13a's estimate was 0.42 ns too hopeful and R12's 0.78 ns. The detailed
router starts from a quarter fewer violations and converges in 11 iterations
in both R13 runs, against 39 on R12. R13a and R13 share the placement and
the tree, so the step from R13a to R13 is the reserves alone, and the step
from R12 to R13a the density alone: the density made the router converge,
and the reserves made the estimate true and halved the time again.

The global-route repair could not reach its target on either R13 database
(RSZ-0062): R13's worst paths at the end of the stage run from the ingress
entry words to ``u_enqueue.access_data`` and from
``u_enqueue.bypass_check_subscriber`` into the free list, search and visit,
which the spread placement stretches.

4. Sign-off of R13
==================

``make final`` on R13's routed database read -0.656 / -31.8 ns at ss and
hold +0.033 ns at ff. The sign-off run (``signoff run signoff/numbat_tm.toml
-D variant=d35a --record``, the flow variant that held R13's build) gave::

    SIGNOFF FAIL numbat_tm-d35a (not signed off): 25 passed; failed: clocks;
      open: antenna, slack, electrical
      fail nets: 43 nets break an antenna rule (worst net28417 on met3 at
        place28395/A, ratio 645.74 against 400)
      fail slew/func/ss_100C_1v60: 21 pins over; worst
        u_enqueue.g_buffer[0].stored_sent[16]$_DFF_P_/SCE 1.559 ns (at most 1.5)
      fail capacitance/func/ss_100C_1v60: 1 pins over; worst _52097_/Y 55.09 fF
        (at most 54.94)
      fail setup/func/ss_100C_1v60: -0.65626 ns, u_ingress.entry_word[0][48]
        to u_enqueue.access_data[8]; 164 of 13494 endpoints miss, by 31.84 ns in all
      fail clocks slew/func/tt_025C_1v80: 164.22 ps (at most 150),
        u_enqueue.g_buffer[6].stored_subscriber[6]$_DFF_P_/CLK; 37 of 5971 pins over
      (shift: the same transition, capacitance and clock figures)

Hold is met at every corner in both modes (worst +0.012 ns, shift at ff;
+0.034 ns in func at ff). The other figures of the run: setup +3.133 ns at tt
and +4.003 ns at ff, 8.250 ns in shift at ss; clock mean arrival 3.957 ns at
ss, skew 1.017 ns, port skew 0.282 ns; IR drop 0.70% (12.6 mV); power 193.6
mW; 66,875 placed cells, 49.4% utilization; 5.64 m of wire; DRC 0, LVS
clean with the SRAMs as black boxes, router 0. Bench, coverage, mutants,
gate-level simulation, equivalence, crossings, routing and the rest pass.
The transition misses are scan-enable pins of the head write buffer's
registers, on nets that the spread placement lengthened. A probe on the
global-route database found the worst of them, a buf_16 (``max_cap3597``)
driving 40 scan-enable pins, already at 1.408 ns at ss with the router's
parasitics, over the 1.2 ns that the stage's electrical repair aims at.

.. image:: img/numbat_tm_route_r13.png

Against R12, R13 is better in setup WNS (-0.656 against -0.730 ns), meets
hold at every corner in both modes (R12: -0.050 ns), and leaves 43 nets over
the antenna ratio (R12: 71). It is worse in setup TNS (-31.8 against -15.4
ns), in transition (21 pins up to 1.559 ns against 4 up to 1.503 ns) and
capacitance (1 pin, 55.09 against 54.94 fF), and it misses the clock-pin
transition at the typical corner on 37 register clock pins (up to 164 ps
against 150 ps), which R12 met.

The clock misses are the registers behind four of the head write buffer's
entry clock gates (``u_enqueue.g_buffer[0,2,3,6].entry_gated_clk``), 8 to
10 registers on each leaf buffer. The gate tree that feeds the clock gates
hangs straight off the trunk, and with the spread placement its leaf nets
span up to 0.64 x 1.77 mm and bring up to 0.71 ns of transition to the
gates' clock pins at tt (a probe on the sign-off extraction, not a sign-off
figure). Run R14 (section 6) tried to regroup such leaves at the tree.

5. Repair stage on R13 (R13r, stopped)
======================================

The repair stage (``make route-repair``) ran on R13's routed database and
its extraction. Its repair estimated -0.656 to -0.269 ns (TNS -31.8 to
-3.9 ns) with 35 buffers and 230 resized cells, hold unchanged::

    Cells added, resized or moved: 255
    Nets routed again: 586

Its first attempt stopped in the legalization check (DPL-0011): a diode that
R13's antenna round had placed against a tie cell, already in the routed
database (``ANTENNA_5392`` beside ``u_group_mem.u_macro_30557``), broke the
tie cell's padding. The stage now pads each moving cell instead, and leaves
the tie cells' padding out of its check. In the second attempt the router
went from 7,135 violations to 1,539 in six iterations and then did not move
for the remaining 58 (1,359 shorts, 179 spacing violations, one cut short,
on met1 to met3). The stage then stopped in its diode legalization on the
same tie cell, and saved nothing. A third attempt, with the stage now
stopping with an error and saving the database aside whenever the router
ends with violations, repeated the same counts. Comparing its cells and nets
with R13's: 38 cells are new and 217 resized, none moved; 1,212 of the
1,539 markers lie between a rerouted net and an unchanged one, 37 between
rerouted nets, and 290 between nets that the stage did not touch (among
them the clock trunk, VSS and ``drr_port1_address[6]``; the nets of
``u_visit.ready_word[83]``, whose wires the stage removed after DRT-1231, are
counted as untouched in this comparison). The router thus
leaves unchanged nets where they are and cannot clear its own new nets
around them; why it does not rip those nets up is open.

6. Run R14: long clock leaves regrouped
==========================================

R14 repeated R13 from the clock tree with a new step in
``flow/scripts/cts.tcl``: every register clock leaf whose registers see more
than 0.20 ns at ss on the tree's placement estimate has its registers
grouped by place, six at most within 60 um, each group behind a clkbuf_8 of
its own. On R13's tree the four leaves that later failed at tt read 0.232 to
0.268 ns at ss at this point, and every leaf under 0.232 ns stayed within
150 ps at tt after routing, so 0.20 ns leaves a margin. A first form,
which halved each such leaf along its longer side, left the halves as
spread (up to 0.286 ns), since the registers of one entry lie up to 400 um
apart. With the grouping, 13 leaves got 76 buffers, the worst register
clock pin read 0.196 ns at ss, and setup after the tree's repair stayed at
-0.234 / -7.9 ns with hold at +0.043 ns, as on R13.

The global-route stage then ended its routes clear, repaired hold last, and
stopped on its own check of clock nets on the signal layers::

    Error: global_route.tcl, 243 1 clock nets run on met1 and met2:
      u_search.g_word\[5\].held_gated_clk (69 um)

That net is the output of one of the search's clock gates into the root
buffer of its tree, 6 um long. A copy of the stage that reported the check
instead of stopping saved the database, whose guides showed the cause: the
two pins lie in neighbouring gcells, and the net's met1 and met2 guides in
the four gcells around them summed to 69 um, over the check's allowance of
55 um for a two-pin net. The check summed every met1 and met2 guide, so it
was wrong for short nets. It now counts only guides outside the three by
three gcells around each pin (the clock port's pin included). On the saved
databases it finds no net on R13 and R14, and the same 16 nets as before on
R11a, the run that it was written for (up to 1,773 um on the register
tree's first net).

R14's global-route stage, from that copy, whose database is the one the
stage now saves:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - R13
     - R14
   * - First route: setup WNS / TNS
     - -1.900 / -522.6 ns
     - -1.895 / -564.0 ns
   * - End of stage: setup WNS / TNS
     - -0.838 / -42.3 ns
     - -0.759 / -90.1 ns
   * - End of stage: hold at ff
     - +0.051 ns
     - +0.050 ns
   * - Antenna check, first / left
     - 1,700 / 237
     - 1,728 / 224

Its detailed route and sign-off are recorded in ``route_r15.rst``: the
clock transition was met (worst 131 ps at tt), and the step is now on by
default (``CTS_LEAF_SLEW_LIMIT = 0.20``).

7. Not run
==========

P9 and P10 were stopped before global route. R13a was not signed off. The
stepping ECO was not run on R13.
