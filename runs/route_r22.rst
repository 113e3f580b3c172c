Runs R21, R22 and IT13: the suspended visit and the late sweep in the layout, and the stepping's open guides
===========================================================================================================

The RTL that mends DR-84 and DR-85 adds a 512-bit resume register to the
visit and a late-sweep priority to the sweeper. This record gives the first
placements of that RTL (R21, two attempts), the run of the final RTL that
reached global route (R22), and a stepping run on R20 with open guides for
the nets that the global router sent round the search area (IT13). R21 and
R22 use 8 threads, IT13 4.

1. First placements (R21)
=========================

Both attempts were stopped once the RTL changed again. Setup at ss after
detailed placement, placement estimate, against R20 at the same stage:

======= ========= ============ ========= ===========================================================
Run     Commit    Cells synth  WNS (ns)  Worst path
======= ========= ============ ========= ===========================================================
R20     5f7ee79   50,530       -0.049    --
R21a    afb16ac   53,321       -0.763    ``u_visit.eligible_subscriber[7]`` to ``u_link_b1_lo``
R21b    67aefb7   53,200       -0.523    ``u_enqueue.bypass_check_subscriber[8]`` to the free list
======= ========= ============ ========= ===========================================================

In R21a the resume register's decode loaded the write-back subscriber
register (``eligible_subscriber`` is the same flip-flop) and its 512-to-1
select loaded the pick subscriber register, which starts R20's worst path.
Both now go through registers of their own (DR-89, commit 67aefb7), and
that path left the top of the report.

2. R22: the final RTL (commit 492aaa6)
======================================

Synthesis gave 53,503 cells (R20: 50,530), 2,973 more for the resume
register, its decode and select, and the sweeper's wider credit product.
Utilization after the clock tree is 50% (R20: 48%).

.. code-block:: text

   3_4_place  Timing slow  setup WNS   -0.714 ns  TNS    -65.077 ns  hold WNS    0.612 ns
   4_cts      Timing slow  setup WNS   -0.564 ns  TNS    -44.284 ns  hold WNS    0.229 ns

The worst paths after the clock tree are of the kinds that R20 closed in its
route repair rounds: the ingress's buffered configuration word into the
search's eligible-word clock gate (-0.564 ns), the enqueue's bypass check
into the free list's memory count (-0.426 ns), and the visit's pick stage
into the link banks (-0.344 ns).

The global-route stage stopped on the flow's own check of clock routes:

.. code-block:: text

   Error: global_route.tcl, 268 1 clock nets run on met1 and met2: clk_registers33639 (221 um)

``clk_registers33639`` is the register tree's root net, from
``clk_tap_registers33650`` to ``clkbuf_0_clk_registers33639``, 770 um
apart. After the stage's first global route it had no met1 or met2 guide
away from its pins. A probe of the stage (the same script with the check
after each step) follows it through the repairs to find the step that
moves it. R22 did not reach detailed routing.

3. IT13: the stepping with open guides on R20
=============================================

In IT11 the later rounds routed the changed nets against the stored routes
of every other net, the global router found the search area full, and short
nets there were sent round it. On IT11's second round,
``u_search.held_now[299]`` (three pins within 99 um) had guides whose box
measured 538 um across and reached 317 um north of its pins. The ECO now
measures each rerouted net's guides after the global route, and a net whose
guides span more than twice its pins' box plus four gcells gets one guide
over that box, a gcell wider, on met1 to met4 (commit 0a3213b). The
detailed router then finds its tracks there. IT13 ran that ECO (commit
1d67f78, which also checks the legalized placement without the tie-cell
padding) on R20, reading R20's sign-off parasitics. Figures at ss in func
and at ff, as extracted after each round:

========== ============= ========== ============= ======================
Round      Setup ss (ns) Hold ff    Open guides   Pins over a limit
========== ============= ========== ============= ======================
base       +0.077        +0.010     --            2,964 (1.0 ns limit)
1 routed   +0.025        +0.024     0             223
2 routed   +0.025        +0.039     6             126
3 routed   +0.026        +0.040     2             76
========== ============= ========== ============= ======================

On IT11 the second and third rounds read -2.732 and -2.775 ns. The nets
given open guides in the second round included ``_18380_`` (pins 182 um,
guides 1,035 um) and ``u_search.held_now[156]`` (314 and 711 um), and none
of the endpoints that the ECO made worse than the base remained. The ECO
touched 1.83% of the standard cells (291 added, 756 resized, 228 moved) and
added 154 antenna diodes, and the router ended with 0 violations.

The pins still over the 1.0 ns limit at the ECO's last extraction are the
clock pins of ten clock gates at up to 1.49 ns (``u_drr_mem.u_port0_gate``,
``u_shaper_mem``'s two gates, three egress entry gates and others), 25
antenna diodes, and data pins on a few nets at up to 1.62 ns. The clock
tree is frozen in the stepping, so the clock-gate pins can only be met by
the base: R20's tree leaves them at 1.47 to 1.49 ns at ss, inside the base's
1.5 ns limit.

IT13's sign-off (``make signoff-run CONFIG=signoff/numbat_tm_it.toml``, 8
jobs) read SIGNOFF FAIL with 26 checks passed. The only failed check,
slack, failed because the pending row for IT11's setup miss no longer
matched anything, and that row is removed. Open are the mutants, the
derate reading (``tool:``) and electrical:

.. code-block:: text

   fail slew/func/ss_100C_1v60: 73 pins over; worst _54195_/A 1.623 ns (at most 1), _45164_/A1 1.603 ns (at most 1)
   fail capacitance/func/ss_100C_1v60: 1 pins over; worst _45163_/Y 224.8 fF (at most 209.7)

Of the 73 pins, 16 are on ``clknet_3_7_0_clk_gates31959``, a leaf net of
R20's clock tree driven by one ``clkbuf_16`` and spanning 1,486 by 1,762 um
to nine clock gates beside the north and south SRAM rows, with eight
diodes. The long-leaf step of the clock-tree stage regroups register clock
pins only, and the gates' pins were left at 1.47 to 1.49 ns, inside the
base's limit. The other pins lie on 8 data nets (``net27515`` with 17
pins, ``net26803``, ``net23277`` and ``net22824`` with 7 each, and four
more) that the ECO's repair left over 1.0 ns. Hold met 60 ps at every
corner in both modes (+0.040 ns at ff), and equivalence, the frozen items,
antennas, DRC, LVS, gate-level simulation and IR drop passed. The hold
buffers take 0.34% of the cell area (``make hold-area FLOW_VARIANT=it``:
193 buffers, 1,926.8 of 559,600.5 um2).

The ECO's antenna rounds routed without naming a congestion report, and
the router then wrote its reports into the working folder under stale
names. Those routes now name their reports.

.. image:: img/numbat_tm_route_it13.png

The picture shows met1 to met3 of IT13's GDS (``make route-image
FLOW_VARIANT=it``).

4. R22's global route again
===========================

A probe of the stage, with the clock-route check after each step, found the
root net clean after the first route and each repair, and on met1 and met2
after the diode rounds of the antenna repair (``repair_antennas
-diode_only``), which route the nets they change again outside the clock
layers:

.. code-block:: text

   PROBE before antennas
   PROBE after jumpers
   PROBE after diodes {clk_registers33639 (221 um)}

Reconnecting such a net at one load inside an incremental route (commit
f205fa2) made the incremental router take it up again, but on its second
attempt R22 stopped at the same check with the same 221 um, so that change
was taken out again (commit 72884cb). The incremental router does not keep
this net within the clock layers either.

Two more probes ran the stage to the end of the diode rounds. The first
found no diode on the root net (its two pins only) and a 172 um run on met2
down from the tap, so the diode rounds route it again for another reason.
The second took the non-default rule (double spacing) off the two clock
nets that carry it, ``clk_trunk33638`` and ``clk_registers33639``, before
the antenna repair, and every clock net stayed on met3 and met4:

.. code-block:: text

   PROBE ndr off clk_trunk33638
   PROBE ndr off clk_registers33639
   PROBE after jumpers
   PROBE after diodes

The stage now takes the rule off those nets before the antenna repair
(commit 762b020), and R22's global route was started again on that commit
from its clock-tree database (-0.564 ns at ss). The stage then completed, with every
incremental route clear of congestion, the clock-route check passed, and
setup at ss on the global-route estimate at -0.922 ns (TNS -491.4 ns),
against -0.491 ns (TNS -42.3 ns) for R20 at the end of the same stage.
Detailed routing had started when this record was written, and R22 was
stopped there by the end of the session.

5. Not done
===========

R22 was not routed in detail or signed off, so no layout figure of the
present RTL is given beyond what this record shows. The stepping was not run on the present
RTL, and the clock gates' leaf nets of the clock-tree stage still need a
limit of 1.0 ns at ss for the stepping to pass.
