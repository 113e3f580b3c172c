===================
Numbat-TM run table
===================

Every run that decided something is listed below, oldest first. Timing is
setup at ss 1.60 V 100 C and hold at ff -40 C 1.95 V, both with 5% derates,
380 ps setup and 40 ps hold uncertainty, and placement parasitics estimated by
the flow (no extraction) up to run P5, and extracted from the routed layout
from run R1 on. Figures that rest on the SRAMs' typical-only Liberty
are estimates. Area is standard cells and macros over the core. Records of the
deciding runs follow the table.

.. list-table::
   :header-rows: 1
   :widths: 10 14 12 8 9 8 9 8 8 24

   * - Run
     - RTL, settings
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Util.
     - Record
   * - P1
     - first full RTL, stock adder map, 31,198 cells
     - detailed placement
     - -10.99
     - -25,292
     - 0.143
     - not run
     - not run
     - 47%
     - ``placement_synthesis.rst``
   * - P2
     - same RTL, ABC area script, no adder map, 45,487 cells
     - detailed placement
     - -0.117
     - -10.2
     - 0.173
     - not run
     - not run
     - 48%
     - ``placement_synthesis.rst``
   * - P3
     - RTL with free-list and ingress timing changes
     - detailed placement
     - +0.012
     - 0
     - 0.172
     - not run
     - not run
     - 47%
     - ``placement_frozen.rst``
   * - P4
     - frozen RTL (commit b9b9b23), 44,579 cells
     - detailed placement
     - -0.101
     - -3.49
     - 0.174
     - not run
     - not run
     - 46.9%
     - ``placement_frozen.rst``
   * - B1
     - P3's placement, clock tree and global route trial
     - global route
     - +0.051 (after tree)
     - 0
     - 0.041
     - 4,966 gcells
     - not run
     - 47%
     - ``global_route_trial.rst``
   * - P5
     - frozen RTL, placement density 0.45 (trial setting)
     - global route, no tree
     - -0.097 (-0.820 at global route)
     - -1.31
     - 0.177
     - 20 gcells
     - not run
     - not read
     - ``placement_density.rst``
   * - F1
     - frozen RTL, bench, coverage and mutants
     - RTL checks
     - --
     - --
     - --
     - --
     - --
     - --
     - ``function_frozen.rst``
   * - F2
     - frozen RTL, bench with checks for five survivors
     - RTL checks
     - --
     - --
     - --
     - --
     - --
     - --
     - ``function_frozen.rst``
   * - R1
     - RTL a few minutes before the freeze, density 0.40
     - routed, GDS, sign-off without function checks
     - -2.686
     - -177.3
     - -0.005
     - 0 gcells
     - 0
     - 49.0%
     - ``route_first.rst``
   * - R2
     - RTL timing round (commit 0645d27), gate copies in the tree
     - global route, not repaired
     - -8.890
     - -2,148
     - -0.217
     - 9 gcells
     - not run
     - not read
     - ``route_r2.rst``
   * - R3
     - frozen RTL with the DR-29 change (commit 2234656), 45,434 cells
     - routed, GDS, whole sign-off run
     - -4.306
     - -1,250
     - -0.236
     - 0 gcells
     - 0
     - 48.8%
     - ``route_r3.rst``
   * - IT1
     - stepping ECO on the run R3 database
     - routed, GDS, whole sign-off run
     - -21.635
     - -6,193
     - -0.018
     - --
     - 0
     - --
     - ``eco_it_r3.rst``
   * - P6
     - R3 netlist, fitted wire RC, SRAM input buffers, density 0.45
     - detailed placement
     - -0.182
     - -1.38
     - 0.175
     - not run
     - not run
     - 48%
     - ``placement_congestion.rst``
   * - P7
     - as P6, density 0.30, routability-driven
     - detailed placement
     - -0.152
     - -1.52
     - 0.178
     - not run
     - not run
     - 48%
     - ``placement_congestion.rst``
   * - P8
     - as P6, routability-driven
     - detailed placement
     - -0.793
     - -70.7
     - 0.182
     - not run
     - not run
     - 48%
     - ``placement_congestion.rst``
   * - G1 to G5
     - global-route probes of P6 and P7 before the clock tree, ideal clocks
     - global route
     - -7.49 to -1.09
     - -1,625 to -493
     - --
     - 0 gcells
     - not run
     - 48%
     - ``placement_congestion.rst``
   * - C1 to C3
     - clock trunk and builder trees, on the placements of R3 and R4
     - clock tree
     - -0.074 to -0.513
     - -0.12 to -14.3
     - 0.038 to 0.050
     - not run
     - not run
     - 48%
     - ``clock_tree.rst``
   * - R4
     - R3 netlist, closure flow of runs P6, G4 and C2
     - detailed route, extracted
     - -0.693
     - -45.3
     - 0.012
     - 0 gcells
     - 0 router
     - 49%
     - ``route_r4.rst``
   * - R5
     - RTL of commit f5fc63d (DR-23, DR-24, DR-31), tree of C3 with delay
       buffers at the SRAM pins
     - sign-off, layout and timing checks
     - -0.936
     - -104.1
     - 0.034
     - 0 gcells
     - 0
     - 49%
     - ``route_r5.rst``
   * - C5 to C8
     - leaf clusters and level balancing, trees on R5's placement before
       repair
     - clock tree
     - -3.613 to -3.289
     - -1,511 to -586
     - --
     - not run
     - not run
     - 49%
     - ``clock_tree.rst``
   * - E1
     - repair stage on R5's routed extraction
     - detailed route of the repaired cells, stopped in the antenna rounds
     - -0.675 (estimate)
     - -25.4
     - 0.033
     - --
     - 0 router
     - 49%
     - ``route_r5.rst``
   * - IT2
     - stepping ECO on R5's routed database
     - first round routed, stopped in its antenna step
     - -0.895 (estimate)
     - -67.5
     - 0.042
     - --
     - 0 router
     - 49%
     - ``eco_it_r5.rst``
   * - R7
     - RTL of commit c1f0dd7 (DR-28, DR-06), flow of commit 8c44ff0
     - sign-off of the route before its antenna rounds (variant r7n)
     - -1.300
     - -269.3
     - 0.051
     - 0 gcells
     - 0
     - 49%
     - ``route_r7.rst``
   * - R8
     - RTL of commit 981d6dc (drop-stage and visit compares registered)
     - global route, after repair
     - -0.319
     - -14.7
     - 0.046
     - 0 gcells
     - not run
     - 49%
     - ``route_r7.rst``
   * - R9n
     - RTL of commit 981d6dc, R8's flow to global route, no diode round after detailed routing
     - sign-off of the detailed route without the repair stage (variant r9n)
     - -0.850
     - -38.9
     - 0.037
     - 0 gcells
     - 0
     - 49%
     - ``route_r9.rst``
   * - IT3
     - stepping ECO on R9n's routed database
     - first round, its route stopped at 9,421 violations
     - -0.745 (estimate)
     - -30.9
     - 0.042
     - --
     - not finished
     - 49%
     - ``route_r9.rst``
   * - R9
     - R9n with the repair stage on its extraction, every signal net routed again
     - sign-off; clock trunk left open by the reroute
     - -0.701
     - -42.7
     - 0.012
     - 0 gcells
     - 0 router, 2 met4 min-area
     - 49%
     - ``route_r9.rst``
   * - R10n
     - RTL of commit 981d6dc; SRAM clock pins after the register mean, scan-input hold and 20% electrical margins from the tree on
     - sign-off of the detailed route before its diode round (variant r10n)
     - -0.423
     - -4.1
     - 0.037
     - 0 gcells
     - 0
     - 50%
     - ``route_r10.rst``
   * - R10
     - R10n with one diode round after detailed routing (844 diodes, other cells locked)
     - sign-off (base)
     - -0.500
     - -5.2
     - 0.014
     - 0 gcells
     - 0
     - 50%
     - ``route_r10.rst``
   * - R11a
     - RTL of commit baa3f6b (search pointer word), flow of be3203f, from synthesis
     - global route
     - -2.017
     - -1,577.6
     - -0.076
     - 0 at the first route; incremental routes congested, not counted
     - not run
     - 49%
     - ``route_r11.rst``
   * - R11b
     - R11a's placement; clock cells locked during legalization, final whole route
     - global route
     - -1.370
     - -150.3
     - 0.017
     - 0 at the final route
     - not run
     - 49%
     - ``route_r11.rst``
   * - R11b (981d6dc)
     - R10's placement with R11b's global-route stage
     - global route
     - -0.245
     - -21.3
     - 0.102
     - 0; incremental routes clear
     - not run
     - 49%
     - ``route_r11.rst``
   * - R11c
     - R11a's placement; clock cells locked during legalization (committed stage)
     - global route
     - -3.203
     - -217.9
     - 0.026
     - 0 at the first route; incremental routes congested
     - not run
     - 49%
     - ``route_r11.rst``
   * - R11c (981d6dc)
     - R10's placement with the committed global-route stage
     - global route
     - -0.231
     - -7.0
     - 0.013
     - 0; incremental routes clear
     - not run
     - 49%
     - ``route_r11.rst``
   * - R12n
     - RTL of commit 22c9fe9 (head write buffer fixes), committed flow from synthesis
     - detailed route, extracted with the sign-off rules (not signed off)
     - -0.960
     - -15.1
     - -0.037
     - 0; incremental routes clear
     - 0
     - 49%
     - ``route_r12.rst``
   * - R12
     - R12n with one diode round (1,157 diodes, other cells locked)
     - sign-off (base)
     - -0.730
     - -15.4
     - -0.045
     - 0; incremental routes clear
     - 0
     - 49%
     - ``route_r12.rst``
   * - R12e
     - R12n with the repair stage on its extraction, changed nets routed again
     - detailed route of the changed nets stopped at 10,693 violations
     - +0.074 (estimate)
     - 0
     - 0.020
     - incremental route congested
     - not finished
     - 49%
     - ``route_r12.rst``
   * - P9
     - RTL of commit 22c9fe9, density 0.30, routability-driven
     - detailed placement, stopped
     - -1.412
     - -1,512
     - 0.150
     - not run
     - not run
     - 49%
     - ``route_r13.rst``
   * - P10
     - RTL of commit 22c9fe9, density 0.30
     - detailed placement, stopped in the tree
     - -1.037
     - -465
     - 0.151
     - not run
     - not run
     - 49%
     - ``route_r13.rst``
   * - R13a
     - RTL of commit 22c9fe9, density 0.35, global-route adjustments 0.20 0.20 0.10 0.10
     - detailed route and diode round, extracted after the detailed route (not signed off)
     - -0.835
     - -44.2
     - 0.044
     - 0; incremental routes clear
     - 0
     - 49%
     - ``route_r13.rst``
   * - R13
     - RTL of commit 22c9fe9, density 0.35, global-route adjustments 0.30 0.25 0.10 0.10, hold repaired last at global route
     - sign-off (flow variant d35a)
     - -0.656
     - -31.8
     - 0.034 (0.012 in shift)
     - 0; incremental routes clear
     - 0
     - 49%
     - ``route_r13.rst``
   * - R13r
     - R13 with the repair stage on its extraction
     - detailed route of the changed nets stuck at 1,539 violations
     - -0.269 (estimate)
     - -3.9
     - 0.033
     - incremental route clear (no GRT-0115)
     - not finished
     - 49%
     - ``route_r13.rst``
   * - R14
     - R13 from the clock tree, long register clock leaves regrouped (CTS_LEAF_SLEW_LIMIT = 0.20)
     - sign-off (flow variant d35c): clock transition met, 4 transition and 1 capacitance pins, 39 antenna nets
     - -1.045
     - -68.0
     - 0.039 (0.015 in shift)
     - 0; incremental routes clear
     - 0
     - 49%
     - ``route_r13.rst``, ``route_r15.rst``
   * - R13r2
     - R13r's repair with every signal net routed again from the guides
     - repair stage complete, extracted (not signed off)
     - -0.550
     - -16.7
     - 0.030
     - incremental route clear
     - 0
     - 50%
     - ``route_r15.rst``
   * - R15
     - R14 with the repair stage: useful skew (180 registers), long nets split, data path and hold repair, full reroute, one diode round
     - sign-off (flow variant d35e)
     - -0.298
     - -10.7
     - 0.035 (0.008 in shift)
     - incremental route clear
     - 0
     - 49%
     - ``route_r15.rst``
   * - R15b
     - R15 with a second repair round (SRAM ports in the skew step)
     - sign-off (flow variant d35f)
     - -0.283
     - -2.5
     - 0.028 (0.004 in shift)
     - incremental route clear
     - 0
     - 49%
     - ``route_r15.rst``
   * - C15
     - the committed chain (commit fc684b5) from R14's placement: two repair rounds, SRAM ports in the skew step
     - sign-off (flow variant chain1): no transition or capacitance pin, 13 antenna nets
     - -0.258
     - -1.3
     - 0.028 (0.020 in shift)
     - incremental route clear
     - 0
     - 49%
     - ``route_r16.rst``
   * - R16e
     - sizing ECO on C15's saved second round, as a stage of its own
     - detailed route of the 105 changed nets stuck at 2,055 violations
     - +0.036 (estimate)
     - 0
     - 0.028
     - --
     - not finished
     - 49%
     - ``route_r16.rst``
   * - R16
     - C15's second round with one pass of the sizing ECO on its own extraction, in the routing session
     - sign-off (flow variant r16): no transition, capacitance or antenna miss
     - -0.186
     - -1.1
     - 0.027
     - incremental route clear
     - 0
     - 50%
     - ``route_r16.rst``
   * - IT4
     - stepping ECO on C15's final database, changed nets routed in a new session
     - first round's route stuck at 17,011 violations, stopped
     - -0.266 (estimate)
     - -1.2
     - 0.040
     - --
     - not finished
     - 49%
     - ``route_r16.rst``
   * - IT5
     - IT4 with the first detailed route of the session routing every signal net again
     - both rounds routed to 0 violations, extracted (not signed off): 552 pins over a limit, 1.66% of cells
     - -3.081
     - -201.2
     - 0.032
     - --
     - 0
     - 49%
     - ``route_r16.rst``
   * - R16b
     - R16 with up to three ECO passes, only the changed cells' own nets routed again (not committed)
     - first pass extracted, second pass stopped in its route
     - -0.236
     - -2.1
     - 0.026
     - incremental route clear
     - 0
     - 50%
     - ``route_r16.rst``
   * - C17
     - the committed chain of commit 9dcda85 from synthesis, in one command (release run)
     - final database; repeats R14, C15 and R16 stage by stage
     - -0.186
     - -1.1
     - 0.027
     - incremental route clear
     - 0
     - 50%
     - ``route_r17.rst``
   * - R17
     - C17's second round with the ECO in passes (useful skew, sizing, best extracted state kept)
     - sign-off (flow variant r17): setup the one open class
     - -0.118
     - -0.8
     - 0.027
     - incremental route clear
     - 0
     - 50%
     - ``route_r17.rst``
   * - IT-C17
     - stepping ECO (commit 9dcda85) on C17's base, in the release run
     - first round routed and extracted: 621 pins over a limit; changed nets sent round the logic area by the global route
     - -7.132
     - -2192.4
     - 0.020
     - congestion (GRT-0115)
     - --
     - 49%
     - ``route_r17.rst``
   * - IT6
     - stepping ECO with every track for the global route (commit f0779e4) on R17
     - first round routed and extracted, then stopped: 651 pins over a limit, 59 changed nets at over twice their estimate
     - -7.852
     - -179.8
     - 0.037
     - congestion (GRT-0115)
     - --
     - 49%
     - ``route_r17.rst``
   * - R17d
     - RTL of commit 22c9fe9 with the 10% derate on the SRAM checks (commit 5108da4)
     - detailed route, not repaired
     - -0.773 (global route)
     - -78.2
     - 0.052
     - 0
     - 0
     - 50%
     - ``route_r18.rst``
   * - IT7a
     - stepping ECO with the stored wires in place at its global route (commit 5108da4) on R17d
     - first round, stopped in its detailed route
     - -0.688 (placed)
     - -37.4
     - 0.040
     - congestion (GRT-0115)
     - --
     - 50%
     - ``route_r18.rst``
   * - IT7
     - stepping ECO with the wires removed before its first global route (commit 5a0fb19) on R17d
     - first round routed and extracted: 7 changed nets at over twice their estimate
     - -0.884
     - -52.3
     - 0.035
     - no warning
     - 0
     - 50%
     - ``route_r18.rst``
   * - R18
     - RTL and constraints of commit 50d3463 (DR-45 to DR-48, DR-69 to DR-75), 50,789 cells
     - signed off: crossings failed (one unlisted name), setup open
     - -0.079
     - -0.18
     - 0.043
     - 0
     - 0
     - 49%
     - ``route_r18.rst``, ``route_r19.rst``
   * - R19a
     - path sizing stage (commit 497f57b, before its report-name fix) on R18's second round
     - ECO pass 1 stopped (ODB-0269); state 0 extracted
     - +0.014
     - 0
     - 0.043
     - no warning
     - 0
     - 49%
     - ``route_r19.rst``
   * - R19
     - path sizing stage (commit 497f57b) on R18's second round
     - sign-off: every check passes but mutants and the derate reading (both listed); RTL before DR-79
     - +0.044
     - 0
     - 0.044
     - no warning
     - 0
     - 49%
     - ``route_r19.rst``
   * - IT8
     - stepping ECO of commit 5a0fb19 on R18, 4 threads
     - first round routed and extracted; stopped in its second round
     - -0.124
     - -0.30
     - 0.037
     - no warning
     - 0
     - 50%
     - ``route_r19.rst``
   * - IT9
     - stepping ECO of commit 5a0fb19 on R19
     - stopped in its first detailed route (436 pins over 1.0 ns on its estimate)
     - +0.065 (placed)
     - 0
     - 0.042
     - --
     - --
     - 50%
     - ``route_r19.rst``
   * - IT10
     - stepping ECO of commit 58ab785 (drivers of nets left over a limit resized or split) on R19
     - first round routed and extracted: 191 pins over 1.0 ns on 42 nets; second round not finished (stopped by the end of a session; its rerun was stopped for IT11)
     - +0.070
     - 0
     - 0.037
     - no warning
     - 0
     - 50%
     - ``route_r19.rst``
   * - R20
     - RTL of commit 5f7ee79 (DR-79 gate), flow of commit 23df674, 50,530 cells
     - sign-off: OPEN, every check passes but mutants and the derate reading (both listed)
     - +0.077
     - 0
     - 0.030
     - 0
     - --
     - 48%
     - ``route_r20.rst``
   * - IT11
     - stepping ECO of commit 8b5238d (halfway buffer, up to three rounds) on R19
     - three rounds and sign-off: FAIL on setup and transition (7 nets routed round the search area), hold, DRC, LVS and frozen items pass
     - -2.775
     - -18.3
     - 0.035
     - no warning
     - 0
     - 50%
     - ``route_r20.rst``
   * - IT12
     - stepping ECO of commit bd0512a (detours routed again with the local nets around them) on R19
     - second round routed: -2.664 ns, 82 pins over on 11 nets, 9 detours; change taken out; stopped in its third round
     - -2.664
     - -17.3
     - 0.035
     - no warning
     - --
     - 50%
     - ``route_r20.rst``
   * - R21
     - RTL of commits afb16ac and 67aefb7 (resume register), flow of commit 23df674, 53,321 and 53,200 cells
     - detailed placement (-0.763 and -0.523 ns); both stopped for RTL changes
     - -0.523
     - -48.1
     - --
     - --
     - --
     - 49%
     - ``route_r22.rst``
   * - R22
     - RTL of commit 492aaa6 (DR-84, DR-85), flow of commit 23df674, 53,503 cells
     - global route completed on its second attempt (trunk rule taken off); detailed route stopped by the end of a session
     - -0.922 (global route)
     - -491.4
     - 0.202
     - --
     - --
     - 50%
     - ``route_r22.rst``
   * - IT13
     - stepping ECO of commit 1d67f78 (open guides for detoured nets) on R20, 4 threads
     - three rounds: +0.026 ns, hold met, 76 pins over (clock-gate pins of the frozen tree among them), 1.83% of cells
     - +0.026
     - 0
     - 0.040
     - no warning
     - 0
     - 50%
     - ``route_r22.rst``
   * - R23
     - R22's synthesis and placement (RTL of commit 492aaa6), flow from the tree on at commits 8da5dbb to f99a6a8 (clock-gate leaf buffers, lifted clock guides, delay-cell step-down), 8 threads
     - routed, routed, GDS and hand-off views; -0.066 ns at ss on the flow's extraction; not signed off
     - -0.066
     - -0.27
     - 0.024
     - 0
     - 0
     - 51%
     - ``route_r23.rst``
   * - IT14
     - stepping ECO of commit 4dc0eed (drivers sized on each round's extraction, up to four rounds) on R20, 4 threads
     - four rounds and sign-off run: transition open only on the frozen clock-gate net (19 pins, up to 1.488 ns), no data net over a limit; the RTL comparison fails, since R20 is of the RTL before DR-84 and DR-85
     - +0.011
     - 0
     - 0.041
     - no warning
     - 0
     - 50%
     - ``route_r23.rst``
