Runs R17d, IT7 and R18: the SRAM check derate, stored wires in a new global route, and the mended RTL
=====================================================================================================

Three runs follow the round of RTL mends DR-45 to DR-48 and DR-69 to DR-75
and the 10% derate on the SRAM setup and hold checks (DR-73). R17d runs the
RTL of commit 22c9fe9 with the new constraints through detailed routing, to
see what the derate costs. IT7 runs the stepping's first round on R17d's
detailed route, to find why the stepping's global route sends changed nets
round the logic area. R18 runs the mended RTL through the committed flow
from synthesis. All use 8 threads, except IT7 at 4.

1. The SRAM check derate (R17d)
===============================

The derate adds 10% to every setup and hold time of the ten macros. On the
RTL of commit 22c9fe9 the stages compare as follows with run C17 (the same
RTL and scripts without it), setup at ss on the flow's estimate:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Stage
     - C17
     - R17d
   * - Global route, end of stage: setup WNS, hold at ff
     - -0.759 ns, +0.050 ns
     - -0.773 ns, +0.052 ns
   * - Detailed route
     - 0 violations
     - 0 violations

The derate costs about 0.014 ns at the end of the global route. R17d was
not taken through the repair rounds.

2. Stored wires in a new session's global route (IT7)
=====================================================

The stepping runs in a new session on the routed base. Its changed nets
were globally routed with the base's wires still in place, and the router
warned of congestion (GRT-0115) and sent some of them round the logic area
(runs IT-C17 and IT6 in ``route_r17.rst``). A global route of nothing, in a
new session on R17d's detailed route, reports the capacity that the router
sees:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Layer
     - Global route stage
     - New session, wires in place
     - New session, wires removed
   * - met1
     - 879,823
     - 573,678
     - 880,143
   * - met2
     - 813,403
     - 530,864
     - 813,403
   * - met3
     - 738,142
     - 550,627
     - 738,142
   * - met4
     - 466,602
     - 396,197
     - 466,602

With the wires in place the router counts no demand for them but takes a
third of met1 and met2 away as blockage, which in the logic area leaves
little or nothing. The stepping already routed every signal net again in
its first detailed route, so it now removes the wires before its first
global route instead. IT7 ran the stepping's first round on R17d's final
database (the detailed route with fillers, without repair rounds, and with
its own extraction in place of a sign-off run) once with the earlier order
(IT7a) and once with the new one (IT7):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - First round figure
     - Wires in place (IT7a)
     - Wires removed first (IT7)
   * - Cells changed, nets routed again
     - 833, 2,149
     - 833, 2,149
   * - Global route of the changed nets
     - congestion (GRT-0115)
     - no congestion warning
   * - Detailed route of every net: violations after iteration 0, at end
     - 62,107, not reached (stopped)
     - 68,620, 0
   * - Nets over the antenna ratio that the base meets, diode rounds 0 to 2
     - not reached
     - 165, 11, 3
   * - Routed extraction: setup WNS / TNS at ss (base -0.687 / -40.4 ns)
     - not reached
     - -0.884 / -52.3 ns
   * - Changed nets routed at over twice their estimate, endpoints worse
       than the base
     - not reached
     - 7, 64
   * - Hold, every corner and mode
     - not reached
     - met (worst +0.035 ns, ff)

IT7a was stopped in its detailed route to free the cores. On the same
kind of first round, with the wires in place, IT6 on R17 had 59 changed nets
at over twice their estimate and read -7.852 ns, and IT-C17 on C17 read
-7.132 ns (``route_r17.rst``). With the wires removed first, the first round
costs 0.2 ns against its base on R17d, whose base is not repaired (2,968
pins over the stepping's 1.0 ns transition before the ECO, 477 after its
first round). IT7's second round had not ended when this record was
written.

The base's repair rounds also route their changed nets globally with the
stored wires in place, and remove the wires only afterwards. Whether that
adds to the difference between their estimate and their extraction
(``route_r17.rst``, section 3) is not yet measured, and R18 keeps the
committed order.

3. The mended RTL from synthesis (R18)
======================================

Synthesis gave 50,789 cells (49,422 for commit 22c9fe9), 45.5% of the
frozen core. The stages so far, setup at ss on the flow's estimate:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Stage and figure
     - C17 (commit 22c9fe9)
     - R18
   * - Synthesis: cells
     - 49,422
     - 50,789
   * - Placement, end: setup WNS
     - not recorded
     - -0.202 ns
   * - Clock tree, end: setup WNS, hold at ff
     - not recorded
     - -0.200 ns, +0.043 ns
   * - Global route, end: setup WNS, hold at ff
     - -0.759 ns, +0.050 ns
     - -0.367 ns, +0.050 ns
   * - Detailed route: violations, diodes
     - 0, 790 diodes for 254 nets
     - 0, 855 diodes (42 nets over the ratio after them)
   * - First repair round: extracted input, pins clocked later, long nets
     - -1.045 ns; 185 pins, 260 buffers; 8 nets
     - -0.548 ns; 41 pins, 43 buffers; 5 nets
   * - First repair round: estimate after repair
     - -0.087 ns
     - +0.077 ns
   * - First repair round: diodes, extracted result
     - not recorded, -0.258 ns after both rounds (C15)
     - 410 diodes for 149 nets; -0.189 ns (TNS -1.1 ns), hold +0.029 ns
       at ff

The worst endpoints on R18's first extraction are no longer on the chain
through the visit's ``drr_port1_address``: they are the search's ACTIVE
readback register (``u_search.access_data``, -0.55 ns), the held head word of
the HEAD readback (``u_enqueue.access_held_head``, -0.47 ns, new with DR-70),
the head write buffer's live bits and ``u_head_mem`` ``din0`` (-0.15 ns). The
recovery checks of the clock-edge reset (DR-71) have 1.10 ns of slack. The
stages took (seconds): synthesis 93, global placement 977, placement repair
259, detailed placement 146, clock tree 236, global route 1,698, detailed
route with its diode round 2,350, first repair round 2,724.

4. Not run
==========

R17d was not repaired or signed off. IT7 used R17d's own extraction, not a
sign-off run's, and ran only the first round. R18 had finished its first repair round and was in its second; its ECO,
final views and sign-off are still to come, and so is the stepping on it.
