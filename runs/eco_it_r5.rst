=============================================
Run IT2: stepping ECO on the run R5 database
=============================================

Run IT2 applied the stepping ECO (``eco/stepping.tcl``, ``FLOW_VARIANT=it``)
to the routed base database of run R5, with the stepping's limits of 60 ps
hold uncertainty and a 1.0 ns transition on every net. The stage read the
parasitics that the base's sign-off run extracted at ss, tt and ff. Unlike
R3, the R5 base meets hold at the stepping's uncertainty and misses setup by
0.94 ns at ss only, so the ECO's own cost is visible endpoint by endpoint.
The stage was started three times. The first two attempts stopped on faults
of the script and left no database. The third is recorded below as far as it
ran.

1. Base
=======

The stage's first report, on the base sign-off's parasitics with the
stepping's constraints, is given below.

.. list-table::
   :header-rows: 1
   :widths: 22 18 18 18

   * - Scene
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
   * - func, ss
     - -0.936
     - -104.112
     - +0.223
   * - func, tt
     - +3.684
     - 0
     - +0.058
   * - func, ff
     - +4.637
     - 0
     - +0.014
   * - shift, ss
     - +8.325
     - 0
     - +0.223
   * - shift, tt
     - +10.243
     - 0
     - +0.058
   * - shift, ff
     - +11.081
     - 0
     - +0.014

At the 1.0 ns limit, 2,135 pins lie over a slew, capacitance or fanout limit.
The base has 301 nets over the antenna ratio and 59,132 placed cells without
taps, fill and decap, so 3% allows 1,774 cells.

2. First round
==============

The first round's repair, on estimated parasitics for every net that it
changed, gave the figures below (attempt 2, the same in attempt 3 up to the
router)::

    [INFO RSZ-0034] Found 687 slew violations.
    [INFO RSZ-0039] Resized 562 instances.
    [INFO RSZ-0038] Inserted 193 buffers in 520 nets.
    [INFO RSZ-0046] Found 8 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 8 hold buffers.
    Endpoints that the ECO made worse: 0, cells left in the ECO's share: 957
    round1     func_ss_100C_1v60     setup WNS   -0.895 ns  TNS    -67.540 ns  hold WNS    0.294 ns
    round1     func_ff_n40C_1v95     setup WNS    4.637 ns  TNS      0.000 ns  hold WNS    0.042 ns
    round1     pins over a slew, capacitance or fanout limit: 50
    Round 1: 763 cells changed, 2005 nets routed again

Legalization moved the 763 new and resized cells (largest move 201 um) with
every other cell locked. The round touched 201 added and 562 resized cells,
1.29% of the placed cells before moves are counted.

3. Faults and fixes
===================

Attempt 1 stopped after the repair on an output port in the list of pins
over a limit::

    [WARNING STA-0363] pin 'in_data[53]' not found.
    Error: stepping.tcl, 650 TypeError in method 'sta_to_db_pin', argument 1 of type 'Pin *'

The pin lookup now falls back to the block terminal, and the setup recovery
skips endpoints at ports.

Attempt 2 routed the round (one DRT-1231 stop on
``u_visit.ready_context[42]$_DFFE_PN0P_/RESET_B``, cleared by routing that
flip-flop's nets again, then 29 minutes of detailed routing to 0 violations).
The antenna check then found 316 nets over the ratio, of which 66 the base
meets. The repair of those went through ``repair_antennas``, which treats
every violator::

    [WARNING GRT-0121] repair_antennas should perform only one iteration when the routing source is detailed routing.
    [INFO GRT-0015] Inserted 1101 diodes.
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_trunk30751
    [ERROR GRT-0183] Net _20505_: heap underflow during 3D maze routing.

The stage now leaves the base's own violators alone and puts one diode
beside each gate over the ratio on the nets that the ECO took over it. The
new diodes are legalized with every other cell locked, and only those nets
are routed again. Two of the 66 were clock nets (``clk_trunk30751`` and
``clknet_0_clk_srams30754``), which the router had moved, and these get no
diode because the clock tree is frozen.

4. Results
==========

Attempt 3 repeated the first round exactly, including the DRT-1231 stop on
the same pin, and routed it to 0 violations. The new antenna step then
found the same 66 nets, put 76 diodes beside their gates (largest
legalization move 13.6 um) and routed those nets again::

    Antenna round 0: 66 nets over the ratio that the base meets
    Diodes inserted: 76
    [INFO DRT-0199]   Number of violations = 3607.

That route was stopped unfinished, to give the machine to the closure runs,
so no routed database of the stepping exists yet. Setup, hold and transition
after the ECO, the cells touched after legalization, the hold-buffer area
and the sign-off figures are not measured.

5. Not checked
==============

The final database, the hold-buffer check (``make hold-area``) and the
stepping's sign-off were not run, because no attempt has produced a routed
database yet. The sign-off configuration of the stepping compares with the
database and synthesis of ``build/numbat_tm-base``, which hold run R3, so its
frozen, equivalence and cells-touched figures would not describe an ECO on R5.
