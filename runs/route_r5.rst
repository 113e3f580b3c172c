=======================================================
Run R5: the DR-23, DR-24 and DR-31 RTL through sign-off
=======================================================

Run R5 took the RTL of commit f5fc63d (DR-23, DR-24 and DR-31 fixed) through
the flow of run R4 with the clock tree of run C3 and a delay buffer at each
SRAM clock pin. Its detailed route had no antenna rounds. It was taken to GDS
and through the layout and timing checks of sign-off
(``signoff run signoff/numbat_tm.toml -D variant=r5 --only`` placement,
macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics,
slack, clocks, electrical, sdc, constrained, exceptions). The function and
logic checks were not run on it, since the RTL has moved on.

.. image:: img/numbat_tm_route_r5.png

The picture shows met1 to met3 of R5's GDS (``make route-image``).

1. Stages
=========

Setup is at ss and hold at ff, estimated from placement up to the clock
tree, from the global routes at global route, and from sign-off's extraction
after detailed routing.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Stage
     - Setup WNS
     - Setup TNS
     - Hold WNS
   * - Detailed placement
     - -0.147 ns
     - -1.1 ns
     - +0.175 ns
   * - Clock tree, before and after repair
     - -3.613 / -0.630 ns
     - -600.0 / -20.7 ns
     - -0.100 / +0.035 ns
   * - Global route, before and after repair
     - -1.259 / -1.024 ns
     - -665.3 / -119.4 ns
     - -0.021 / +0.037 ns
   * - Sign-off, ss and ff
     - -0.936 ns
     - -104.1 ns
     - +0.034 ns

Detailed routing took 1 hour 38 minutes on 6 threads and ended with no
violation.

2. Sign-off
===========

Every check that was run passed except those below. Hold is met at every
corner in both modes (+0.243, +0.078 and +0.034 ns at ss, tt and ff), the
clock reaches the registers 3.89 ns after the pin at ss with 0.29 ns between
the port registers and 139 ps of clock transition at tt, the static drop is
0.69% (12.4 mV), DRC finds nothing and LVS passes with the SRAMs as black
boxes. Power on the workload is 184.2 mW, 142.5 mW of it in the SRAMs
(estimate).

::

    OPEN  slack        41 of 42 items passed
      fail setup/func/ss_100C_1v60: -0.9363 ns (at least 0),
      u_enqueue.bypass_check_subscriber[0]$_DFF_PN0_/Q to
      u_link_b0_lo.u_macro/din0[8]; 399 of 12869 endpoints miss, by 104.1 ns in all
    OPEN  electrical   15 of 19 items passed
      fail slew/func/ss_100C_1v60: 3 pins over; worst _48801_/C 1.584 ns (at most 1.5)
      fail capacitance/func/ss_100C_1v60: 1 pins over; worst _48800_/Y 45.89 fF (at most 43.04)
    OPEN  antenna      0 of 1 items passed
      fail nets: 301 nets break an antenna rule
    FAIL  clocks       13 of 14 items passed
      fail pending/*: nothing fails under the pending row numbat_tm:clocks: remove the row

The worst path runs from the enqueue's drop-stage subscriber through the
visit's holder compares (the idle-bypass check), the commit and the
node-word select to the data pins of a low link macro: about 35 cells and
12.7 ns of data path against a clock pin 0.43 ns before the register mean.
The transition and capacitance misses are one net. The antenna nets are
those that the detailed route left without any diode round, 32 of them at
SRAM pins.

3. Not checked
==============

The function and logic checks (bench, coverage, mutants, gate-level
simulation, equivalence, structure, crossings) were not run on this
netlist.

4. Repair stage on the routed extraction (run E1)
=================================================

``flow/scripts/route_repair.tcl`` was tried on R5's routed database with the
extraction of its final database, which gave the same setup as sign-off
(-0.936 ns, -104.117 ns in all). The stage repairs transition, setup and
hold on the extraction, legalizes the new
and resized cells with every other cell locked, clears the wires of the
nets on those cells and on the cells beside them, and routes them again.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Step
     - Setup WNS
     - Setup TNS
     - Hold WNS at ff
   * - Extraction of R5
     - -0.936 ns
     - -104.1 ns
     - -0.060 ns (flow constraints)
   * - After repair, estimated
     - -0.675 ns
     - -25.4 ns
     - +0.033 ns

The repair resized 491 cells and added buffers, 439 cells in all changed,
and 3,054 nets were cleared. Detailed routing of them reached no violation
in 57 minutes on 4 threads, with no pin left without access (the stage's
retry on ``DRT-1231`` now finds the named instance, whose escaped name it
missed before). The antenna round that followed stopped in the global
router::

    [INFO GRT-0015] Inserted 1029 diodes.
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_trunk30751
    [ERROR GRT-0183] Net net30385: heap underflow during 3D maze routing.

The stage and the detailed-routing stage now take the trunk's non-default
rule off before any incremental global route, and run one repair iteration
a round as the router asks. A second attempt got past that point, but its
antenna round put diodes on 290 nets, and routing them again still had
7,797 violations after three iterations and 45 minutes, so diode rounds on a
routed design are too slow for this block. The stage is therefore kept out
of the default chain (``make route-repair``), and antennas have to be
settled before detailed routing.
