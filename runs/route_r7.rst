============================================================
Runs R7 and R8: the DR-28 and DR-06 RTL and its timing fixes
============================================================

Run R7 took the RTL of commit c1f0dd7 (DR-28 and DR-06 fixed, the ACTIVE
readback's own lookup, load enables for the visit's flight and write-back
contexts) through the flow of commit 8c44ff0: leaf clusters of 12 sinks
within 50 um, global-route repair to a 0.3 ns setup margin, and antenna
rounds after detailed routing with the trunk's non-default rule taken off.
Run R8 took the RTL of commit 981d6dc, which registers three subscriber
compares one cycle early, through the same flow. Both were synthesized with
49,422 and 49,391 cells (45.4% utilization at the frozen outline).

.. image:: img/numbat_tm_route_r7.png

The picture shows met1 to met3 of R7's GDS (``make route-image``).

1. Stages
=========

Setup is at ss and hold at ff, estimated from placement up to the clock
tree and from the global routes at global route.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Stage
     - R5
     - R7
     - R8
   * - Detailed placement, setup WNS / TNS
     - -0.147 / -1.1 ns
     - -0.469 / -48.4 ns
     - -0.031 / -0.2 ns
   * - Clock tree before repair
     - -3.613 / -600.0 ns
     - -2.598 / -751.4 ns
     - -1.911 / -885.3 ns
   * - Clock tree after repair
     - -0.630 / -20.7 ns
     - -0.716 / -93.1 ns
     - -0.125 / -1.1 ns
   * - Global route before repair
     - -1.259 / -665.3 ns
     - -2.176 / -860.3 ns
     - -1.396 / -415.9 ns
   * - Global route after repair
     - -1.024 / -119.4 ns
     - -1.056 / -482.6 ns
     - -0.319 / -14.7 ns
   * - Hold at ff after global route
     - +0.037 ns
     - +0.030 ns
     - +0.046 ns

R7's worst paths at the clock tree and at global route ran from the
enqueue's drop-stage subscriber (``bypass_check_subscriber``) through its
compares to the data pins of the low link macros, and from the visit's
``eligible_subscriber`` into the search's pick pointer and the deficit
table's address. R8 registers the drop stage's match and the visit's
just-emptied match one cycle early, which takes the first group off the
drop-stage decisions. Its worst path after the tree is the second group
(-0.125 ns), and after global route 15 endpoints miss by 14.7 ns in all.

R7 was routed in 1 hour 50 minutes on 8 threads with 18 iterations of the
detailed router, from 77,844 violations to none. The first antenna check
after it found 253 nets over the ratio.

2. Sign-off of R7
=================

The antenna rounds after detailed routing put diodes on 253 nets and routed
them again, and that route still had 5,529 violations after two iterations
and 25 minutes. It was stopped, and the routed database saved ahead of the
rounds was taken to GDS as variant ``r7n`` and through every check of
``signoff run signoff/numbat_tm.toml -D variant=r7n``::

    SIGNOFF FAIL numbat_tm-r7n (not signed off): 24 passed; failed: clocks,
    record; open: antenna, slack, electrical; not applicable: lock, frozen,
    rebuilt, levels, faults
      fail setup/func/ss_100C_1v60: -1.2997 ns (at least 0),
      u_enqueue.bypass_check_subscriber[7]$_DFF_PN0_/Q to
      u_link_b0_lo.u_macro/din0[6]; 692 of 13478 endpoints miss, by 269.3 ns in all
      fail slew/func/ss_100C_1v60: 28 pins over; worst u_search.active[341]$_DFFE_PN0P_/Q 1.621 ns
      fail capacitance/func/ss_100C_1v60: 7 pins over; worst 125.5 fF (at most 115.4)
      fail nets: 253 nets break an antenna rule
      fail pending/*: nothing fails under the pending row numbat_tm:clocks: remove the row
      record: runs/signoff.csv has no row for numbat_tm-r7n

The bench, coverage, mutants, gate-level simulation on both netlists,
equivalence, the RTL comparison, structure, crossings, placement, macros,
grid, routing, power, IR drop, DRC and LVS pass. The lock check had no
lock folder beside the run's checkout, which was a copy of the working tree.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Func
     - Shift
   * - Setup at ss, tt, ff
     - -1.300, +3.341, +4.392 ns
     - +8.257 ns at ss
   * - Hold at ss, tt, ff
     - +0.357, +0.142, +0.051 ns
     - the same
   * - Port registers against the mean, ss
     - 0.378 ns (limit 0.5)
     - 0.546 ns (limit 1.5)
   * - Clock at the registers, ss
     - 3.96 ns mean, 0.95 ns skew
     - --
   * - Clock transition at tt
     - 147 ps (limit 150)
     - --

Static drop is 0.70% (12.6 mV), power on the workload 190.6 mW with 142.5 mW
in the SRAMs (estimate), 63,612 placed cells and 49.1% utilization. The
setup miss is 0.36 ns worse than R5's, from the drop-stage compares that R8
removes. Hold stays met without a repair after routing.

3. Not checked
==============

R8 was in detailed routing when this record was written, so its figures
stop at global route. The R7 database with diodes was not completed.
