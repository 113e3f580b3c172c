Run R9: the RTL of R8 routed, and the repair stage on its extraction
====================================================================

Run R9 took the RTL of commit 981d6dc (run R8's) from synthesis to GDS with
``make FLOW_VARIANT=base`` on a machine with an empty build folder. Up to
global route the flow is that of run R8, and every figure up to global route
repeated R8's to the last digit (8 threads). The stages after it changed
during the run, as recorded below:

- the detailed-route stage runs no diode round after detailed routing, and
  reports the nets over the antenna ratio;
- the repair stage on the routed extraction (``flow/scripts/route_repair.tcl``)
  is part of the chain (``5_3_repair.odb``), repairs hold from the scan
  inputs as well, and routes every signal net again from its global route;
- the sign-off crossing entry of the timebase no longer names
  ``u_timebase.count[15]``, which this netlist does not merge with the top
  Gray bit.

Two databases were signed off: ``r9n``, the detailed route without repair
(``make final ROUTED_DB=build/numbat_tm-base/route/5_2_route.odb
FLOW_VARIANT=r9n``), and ``base``, the chain with the repair stage.

1. Stages
=========

Setup is at ss and hold at ff, estimated from placement up to the clock
tree, from the global routes at global route, and from the extraction of the
routed layout (the rules and cut resistances of the sign-off extraction,
``flow/scripts/extract.tcl``) from the detailed route on.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Stage
     - Setup WNS / TNS
     - Hold at ff
   * - Detailed placement
     - -0.031 / -0.2 ns
     - +0.177 ns
   * - Clock tree, after repair
     - -0.125 / -1.1 ns
     - +0.048 ns
   * - Global route, after repair and antennas
     - -0.319 / -14.7 ns
     - +0.046 ns
   * - Detailed route, extracted
     - -0.850 / -38.9 ns
     - +0.037 ns
   * - Repair on the extraction, before routing (estimate)
     - -0.115 / -0.2 ns
     - +0.037 ns

The global-route stage's antenna repair took the nets over the ratio from
1,365 to 58 (jumpers, then diodes at a ratio margin of 10). Detailed routing
took 1 hour 12 minutes on 8 threads, 22 iterations from 78,955 violations to
none, and left 293 nets over the antenna ratio.

The extraction reads 0.53 ns worse than global route on the worst path. The
110 endpoints that miss are the data and address pins of ``u_head_mem``
behind the visit's ``drr_port1_address``, with an ``a21oi_4`` at the end of
each that drives 75 to 80 fF of wire to the macro's pin with a 0.83 to
1.17 ns transition, and a launch clock 0.70 ns later than the macro's
(4.34 against 3.63 ns)::

    u_visit.drr_port1_address[1]$_DFFE_PN0P_/CLK    4.337
    ...
    clone31044/X (sky130_fd_sc_hd__buf_12)        15.939
    _61368_/Y (sky130_fd_sc_hd__a21oi_4)   0.079 pF 0.878  16.679
    u_head_mem.u_macro/din0[19]                    1.173  16.712
    u_head_mem.u_macro/clk0                                15.965
    slack                                                  -0.850

2. Antenna round after detailed routing
=======================================

The stage's diode round put 929 diodes on the 293 nets, with every other
cell locked (none moved). The router then restarted from 30,417 violations,
and after 9 iterations and 30 minutes still had 1,791 (2,113 and 1,791 in
the last two). The round was stopped, and the stage now reports the nets
over the ratio and runs no round. ``5_2_route.odb`` of this run was written
by the stage's remaining steps from the database saved ahead of the round
(``5_2_route_routed.odb``).

3. Sign-off without the repair stage (r9n)
==========================================

``signoff run signoff/numbat_tm.toml -D variant=r9n --record``::

    SIGNOFF FAIL numbat_tm-r9n (not signed off): 25 passed; failed: crossings,
    record; open: antenna, slack, electrical
      fail setup/func/ss_100C_1v60: -0.85038 ns (at least 0),
      u_visit.drr_port1_address[1]$_DFFE_PN0P_/Q to u_head_mem.u_macro/din0[19];
      110 of 13463 endpoints miss, by 38.89 ns in all
      fail hold/shift/tt_025C_1v80: -0.059622 ns, scan_in[5] to
      u_core_reset.stage1$_DFF_PN0_/SCD
      fail hold/shift/ff_n40C_1v95: -0.076364 ns, scan_in[5] to
      u_core_reset.stage1$_DFF_PN0_/SCD
      fail slew/func/ss_100C_1v60: 18 pins over; worst _42328_/A 1.58 ns
      fail capacitance/func/ss_100C_1v60: 7 pins over; worst 113.2 fF (at most 107.1)
      fail nets: 293 nets break an antenna rule
      synchroniser/u_timebase.count_gray: u_timebase.count[15]: matches no crossing
      pending/*: nothing fails under the pending row numbat_tm:record: remove the row

The setup figure equals the flow's own extraction of the same wires to the
picosecond. Hold misses only in shift, from ``scan_in[5]`` to the first stage
of the core reset synchronizer, which chain 5 starts at: the functional
constraints, which the flow repairs to, carry no hold check from the scan
inputs. The crossing entry named ``u_timebase.count[15]``, which an earlier
netlist merged with the top Gray bit; this one keeps it apart, so the entry
was corrected (``signoff run ... --only crossings -D variant=r9n`` then
passes).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Func
     - Shift
   * - Setup at ss, tt, ff
     - -0.850, +3.064, +4.249 ns
     - +8.263, +10.212, +11.052 ns
   * - Hold at ss, tt, ff
     - +0.235, +0.061, +0.037 ns
     - +0.038, -0.060, -0.076 ns
   * - Port registers against the mean, ss
     - 0.314 ns (limit 0.5)
     - 0.418 ns (limit 1.5)
   * - Clock at the registers, ss
     - 3.94 ns mean, 0.88 ns skew
     - --
   * - Clock transition at tt
     - 122 ps (limit 150)
     - --

Bench, coverage (99.56% and 99.28%), mutants (26 of 30, 16 of 20),
gate-level simulation (24 of 24), equivalence, the RTL comparison, IR drop
(0.70% on VDD, 0.67% on VSS), DRC (236 rules, 0 markers), LVS and routing
pass. Power on the workload is 190.5 mW, of which 142.5 mW in the SRAMs
(estimate); 62,793 placed cells, 49.0% utilization, 5.06 m of wire.

4. Repair stage on the extraction
=================================

The stage reads the routed database's extraction at both corners, repairs
transition, capacitance, setup and hold with the changed nets estimated from
their global routes, legalizes the new and resized cells with every other
cell locked, and routes again.

Attempt 1 changed 315 cells and took the estimate from -0.850 to -0.115 ns.
It cleared the wires of the 2,542 nets on and beside the changed cells; the
router stopped twice on pins without access (DRT-1231, on reset pins of
flip-flops beside moved cells), whose nets were cleared too, and then stood
at 8,834 violations after 12 iterations, 5,212 of them met1 shorts::

    Viol/Layer        mcon   met1    via   met2   met3   met4
    Metal Spacing        0    926      0    565    159      0
    Short                0   5212      1   1701    189     75

It was stopped. Attempt 2 added the hold repair from the scan inputs, and
stopped at once on ``reset_path``, which OpenSTA does not have. Attempt 3
sets ``::scan_input_hold``, which keeps the functional constraints' hold
exception off the scan inputs in this stage only, and routes every signal
net again from its global route (56,421 nets; the clock nets keep their
wires)::

    Timing slow  setup WNS   -0.850 ns  TNS    -38.888 ns  hold WNS   -0.177 ns
    Timing fast  setup WNS    4.349 ns  TNS      0.000 ns  hold WNS   -0.172 ns
    [INFO RSZ-0046] Found 2 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2 hold buffers.
    Timing slow  setup WNS   -0.115 ns  TNS     -0.188 ns  hold WNS    0.235 ns
    Timing fast  setup WNS    4.349 ns  TNS      0.000 ns  hold WNS    0.037 ns
    Cells added, resized or moved: 317

5. Stepping ECO on r9n (run IT3)
================================

While the repair stage routed, the stepping ECO was tried on the r9n
database with r9n's sign-off parasitics (``make FLOW_VARIANT=it ECO_BASE=r9n
THREADS=6 final``). Its first report, with the stepping's 60 ps of hold
uncertainty and 1.0 ns transition limit::

    base       func_ss_100C_1v60     setup WNS   -0.850 ns  TNS    -38.888 ns  hold WNS    0.215 ns
    base       func_ff_n40C_1v95     setup WNS    4.240 ns  TNS      0.000 ns  hold WNS    0.017 ns
    base       shift_tt_025C_1v80    setup WNS   10.206 ns  TNS      0.000 ns  hold WNS   -0.074 ns
    base       shift_ff_n40C_1v95    setup WNS   11.044 ns  TNS      0.000 ns  hold WNS   -0.089 ns
    base       pins over a slew, capacitance or fanout limit: 3490

The first round resized 758 cells, added 242 buffers on 721 nets and 11 hold
buffers, made no endpoint worse, and left 157 pins over a limit on its
estimates (setup -0.745 ns at ss, hold +0.042 ns at ff in func). It changed
1,016 cells and cleared the wires of 2,598 nets. Their route stood at 9,421
violations after 9 iterations, 5,394 of them met1 shorts, the same picture
as attempt 1 of the repair stage, and was stopped. The stepping's rounds
still clear only the nets around their changes; a whole route of the signal
nets, as the repair stage now does, was not tried on the stepping.

6. Result of the repair stage
=============================

Attempt 3 routed the 56,421 signal nets in 1 hour 28 minutes on 8 threads,
from 81,146 violations to none, and left 287 nets over the antenna ratio.
The final stage's extraction of that route reads::

    Timing slow  setup WNS   -0.701 ns  TNS    -42.701 ns  hold WNS    0.304 ns
    Timing fast  setup WNS    4.391 ns  TNS      0.000 ns  hold WNS    0.012 ns

against the stage's estimate of -0.115 ns before its route. The worst path
is still R9n's: ``_61368_`` (``a21oi_4``) drives 79 fF of wire into
``u_head_mem`` ``din0[19]`` with a 0.88 ns transition, the same cells as
before the repair, and the macro's clock arrives 0.70 ns ahead of the launch
register's. The repair resized cells on these paths, and a net whose driver
is resized loses its extracted parasitics and is estimated from its global
route, which for the nets into the SRAM pins reads far less than the routed
wire. The estimate of the stage is therefore optimistic exactly where the
misses lie, and the whole reroute did not give back the gain either. The
repair stage takes 0.15 ns off the worst path and no total negative slack.

7. Sign-off with the repair stage (base)
========================================

``signoff run signoff/numbat_tm.toml --record`` on the final database of the
repair stage::

    SIGNOFF FAIL numbat_tm-base (not signed off): 22 passed; failed: routing,
    drc, lvs, parasitics; open: antenna, slack, electrical
      fail drc rule/m4.4a: 2 (min. m4 area 0.240 um2) at (1865.30, 997.22) and (1865.30, 926.50)
      fail setup/func/ss_100C_1v60: -0.70142 ns (at least 0),
      u_visit.drr_port1_address[1]$_DFFE_PN0P_/Q to u_head_mem.u_macro/din0[19];
      144 of 13463 endpoints miss, by 42.7 ns in all
      fail capacitance/func/ss_100C_1v60: 2 pins over; worst _53289_/Y 119.6 fF (at most 115.4)
      fail nets: 287 nets break an antenna rule
      fail ss_100C_1v60: 1 of 58507 loaded nets have no or partial parasitics: clk_trunk30831
      fail opens: 1 of 58742 signal nets open: clk_trunk30831
      (clkbuf_0_clk_srams30834/A on li1 at 1864.162 925.845 um does not reach
      clk_tap_registers30842/A)
      fail rules/Min_Area/met4: 2: clk_trunk30831 at 1865.300 926.500 um and 1865.300 997.220 um
      fail lvs opens: clk_trunk30831 is in 2 pieces, the smallest with
      clkbuf_0_clk_srams30834/A and clkbuf_0_clk_gates30833/A

Hold is met at every corner in both modes, including the shift paths from
the scan inputs (+0.304, +0.089 and +0.012 ns at ss, tt and ff), and no pin
is over the transition limit. Port skew is 0.463 ns at ss, clock transition
122 ps, IR drop 0.70%, power 190.7 mW, 62,822 placed cells at 49.1%. The clock checks,
bench, coverage, mutants, gate-level simulation, equivalence, crossings,
IR drop and power pass. The clock trunk kept its wires through the stage
(its nets were not cleared), but it had lost its non-default rule, and the
router's repair of the whole design left it open with two met4 areas under
the minimum. A database with an open clock net is not usable, so the chain
goes back to the detailed route as its final database, which is what R9n
signed off, and the repair stage is selected only with ``ROUTED_DB``.

8. Not checked
==============

The cause of the met1 shorts that stopped the partial reroutes of the repair
stage (attempt 1) and of the stepping (IT3) was not found. The repair stage
was not run with the trunk's non-default rule kept, nor with the nets into
the SRAM pins kept on their extracted parasitics. The stepping has no routed
database on R9, and its sign-off was not run.
