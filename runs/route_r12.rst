Run R12: the head write buffer fixes through the committed flow
=================================================================

Run R12 took the RTL of commit 22c9fe9 (the head write buffer fixes, DR-62
to DR-68) from synthesis to GDS with the committed flow, ``make THREADS=8
route`` and ``make final``. The synthesized netlist gives 45.4% utilization.
The detailed route before its diode round is called R12n below. A trial of
the repair stage on R12n's extraction was stopped (section 4).

1. Stages
=========

Setup at ss and hold at ff, estimated up to global route and extracted with
the sign-off rules (``flow/scripts/extract.tcl``) after it.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Stage
     - Setup WNS / TNS
     - Hold at ff
   * - Detailed placement
     - -0.153 / -0.7 ns
     - +0.177 ns
   * - Clock tree, after repair
     - -0.336 / -28.3 ns (R10: -0.118 / -1.7)
     - +0.048 ns
   * - Global route, first route
     - -1.173 / -497.1 ns
     - -0.026 ns
   * - Global route, end of stage
     - -0.177 / -4.4 ns (R11c on RTL 981d6dc: -0.231 / -7.0)
     - -0.031 ns
   * - Detailed route, extracted (R12n)
     - -0.960 / -15.1 ns (R10n: -0.423 / -4.1)
     - -0.037 ns
   * - After the diode round, flow extraction
     - -0.730 / -15.4 ns
     - -0.045 ns
   * - After the diode round, sign-off (R12)
     - -0.730 / -15.4 ns
     - -0.045 ns (tt: -0.050 ns)

The incremental routes of the global-route stage ended clear, and no clock
net ran on the signal layers. The stage's worst paths were
``u_head_mem.port0_q[4]`` to the free list's ``landed_retire_next[2]``
(-0.177 ns), the visit's ``eligible_subscriber[0]`` to ``pick_handle``
(-0.107 ns) and the search pointer (-0.100 ns). DR-68's live-bit select on
head port 0 is not among them at global route, but R12n misses by 0.51 ns at
``u_head_mem`` ``din0[9]`` after extraction.

The global-route antenna repair found 1,285 nets over the ratio, inserted 729
jumpers and 4,825 diodes, and left 77. The detailed route took 1 hour 49
minutes to 0 violations (5.21 m of wire) and left 318 nets over the ratio.
The diode round put 1,157 diodes on 394 nets with every other cell locked.

2. Estimate against extraction
==============================

The 300 worst endpoints of each database were compared, the global-route
estimate of the stage's output against R12n's extraction. Over the 100 worst
common endpoints the extraction reads 0.026 ns worse on average, so the
fitted wire RC holds on the whole. The worst endpoints lose far more::

    endpoint                                  global route  extracted
    u_search.access_data[1]/D                      +0.059     -0.474
    u_search.pointer_first[4]/D                    +0.049     -0.266
    u_tail_mem.u_macro/wmask0[1]                   +0.038     -0.245
    u_search.pointer_first[1]/D                    -0.040     -0.287
    u_link_b1_lo.u_macro/addr0[2]                  +0.085     -0.133

These are single nets that the detailed router took well away from their
global routes in the search and around the SRAM pins, not a scale error of
the RC, so no new fit was made. They are what the repair on the extraction
is for. The worst R12n endpoint, ``u_search.word_first[72]`` (-0.960 ns),
was not reached by the comparison, which stopped on an endpoint without a
path.

3. Sign-off
===========

The diode round took 2 hours 4 minutes to 0 router violations, the last
hour on one thread under 200, and left 71 nets over the ratio (R10: 87).
``make final`` and the sign-off run with ``--record`` followed::

    SIGNOFF OPEN numbat_tm-base (not signed off): 26 passed; open: antenna, slack, electrical
      fail nets: 71 nets break an antenna rule
      fail slew/func/ss_100C_1v60: 4 pins over; worst _62637_/A1 1.503 ns (at most 1.5)
      fail setup/func/ss_100C_1v60: -0.72972 ns, u_search.hold_set_subscriber_q[6]
        to u_search.word_first[72]; 104 of 13495 endpoints miss, by 15.41 ns in all
      fail hold/func/tt_025C_1v80: -0.050267 ns, u_search.g_word[15].held_word[11]
        to u_search.g_word[7].held_word[9]/SCD; 5 of 13453 endpoints miss
      fail hold/func/ff_n40C_1v95: -0.045102 ns, the same path; 8 endpoints miss
      (hold in shift: the same figures)

Capacitance, clocks, bench, coverage, mutants, gate-level simulation,
equivalence, crossings, IR drop, power (191.6 mW), DRC, LVS and routing
pass. Against R10 the design is worse in setup (-0.730 against -0.500 ns)
and now misses hold, and better in antennas (71 against 87). The hold
misses are scan-data inputs fed from a neighbouring word of the search,
whose clock gate is another; the global-route stage had left them at
-0.031 ns, and nothing repairs hold after it. R10 stays the best signed-off
base.

.. image:: img/numbat_tm_route_r12.png

The picture (``make route-image``) shows the logic in one cluster under
columns 2 to 4, as in R10.

4. Repair stage trial on R12n (r12e, stopped)
=============================================

The repair stage (``make route-repair``, ``flow/scripts/route_repair.tcl``)
was rewritten to route again only the nets on changed cells, as the
stepping's ECO does, and to give diodes to nets that the reroute takes over
the antenna ratio. It ran on R12n and its extraction at 6 threads. Its first
attempt stopped in the setup repair::

    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

The global router cannot merge two routes read from the detailed route when
the repair removes a buffer, so the setup repair now skips buffer removal.
The second attempt repaired on the extraction, with the changed nets
estimated::

    Timing slow  setup WNS   -0.960 ns  TNS    -15.057 ns  hold WNS    0.105 ns
    Timing fast  hold WNS   -0.037 ns
    [INFO RSZ-0039] Resized 22 instances.     (electrical)
    [INFO RSZ-0051] Resized 184 instances: 184 up
    [INFO RSZ-0040] Inserted 19 buffers.
    [INFO RSZ-0049] Cloned 6 instances.
    [INFO RSZ-0032] Inserted 3 hold buffers.
    Timing slow  setup WNS    0.074 ns  TNS      0.000 ns  hold WNS    0.232 ns
    Timing fast  hold WNS    0.020 ns
    Cells added, resized or moved: 236
    Nets routed again: 622

The detailed router did not converge: 19,826 violations after its first
iteration, then 13,074, 12,190, 9,991, 21,216, 13,837, 11,606, 11,012 and
10,693, when it was stopped after 38 minutes. A one-iteration probe of the
same database wrote the violations: 10,000 shorts and 1,847 spacing
violations, mostly on met1 and met2, in the search and free-list part of the
center band. The nets with the most are long nets of 8 to 56 pins (a scan
enable net to 23 pins, a 56-pin net behind a placement buffer), with 1 to
2 mm of met1 in their global routes. A second probe kept the wires of every
rerouted net with more than six pins and gave the incremental global route
the flow's layer reserves (met1 and met2 20%, met3 and met4 10%): 14,784
violations after one iteration, with the same long nets among the worst,
now on their kept wires. So the storm is not from rerouting the long nets
alone. The incremental global route ended congested (GRT-0115) in both
probes. On reload, the detailed router also finds no access point for
``u_visit.ready_context[9]``'s reset pin even with nothing changed
(DRT-1231), which the stage handles by routing that cell's nets again.

The stage is therefore not in the default chain. Its estimated result shows
that R12n's setup and hold misses can be repaired by sizing on the
extraction; the open question is the routing of the changed nets.

5. Not run
==========

R12n and the repair trial were not signed off: R12n's figures are from the
flow's extraction with the sign-off rules. The stepping ECO was not run on
R12.
