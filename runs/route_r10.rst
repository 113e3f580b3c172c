Run R10: SRAM clocks after the register mean, and a diode round on the route
=========================================================================

Run R10 took the RTL of commit 981d6dc from the placement of run R9 (same
RTL and flow up to placement) through the clock tree, global and detailed
route with ``make FLOW_VARIANT=base`` at 8 threads. Three changes entered at
the clock tree and global route:

- each SRAM clock pin has a dlygate4sd3_1 in place of a clkdlybuf4s25_1, and
  port 0 of ``u_head_mem`` a further clkdlybuf4s50_1, so that the macros are
  clocked after the register mean (section 12 window -0.15 to +1.5 ns);
- the clock-tree and global-route stages repair hold from the scan inputs;
- repair_design at global route uses 20% slew and capacitance margins.

The detailed-route stage then ran one diode round on the routed design with
every other cell locked, and the clock trunk's non-default rule kept for the
router (R9 had taken it off, and its reroute left the trunk open).

1. Stages
=========

Setup at ss and hold at ff, estimated up to global route and extracted with
the sign-off rules after it.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Stage
     - Setup WNS / TNS
     - Hold at ff
   * - Clock tree, after repair
     - -0.118 / -1.7 ns
     - +0.048 ns
   * - Global route, after repair and antennas
     - -0.136 / -2.2 ns (R9: -0.319 / -14.7)
     - +0.012 ns
   * - Detailed route, extracted (R10n)
     - -0.423 / -4.1 ns (R9n: -0.850 / -38.9)
     - +0.037 ns
   * - After the diode round, sign-off (R10)
     - -0.500 / -5.2 ns
     - +0.014 ns

The global-route antenna repair took 1,375 nets to 61 (802 jumpers, 4,467
diodes). The detailed route took 1 hour 10 minutes to 0 violations and left
269 nets over the ratio. The diode round added 844 diodes; the router started
at 24,972 violations and reached 0 after about 2 hours 10 minutes, the last
hour on one thread at under 200 violations. 87 nets stay over the ratio.

With the SRAM clocks later, no macro input is among the worst paths but
``u_shaper_mem`` port 1 (-0.23 ns) and ``u_head_mem`` port 0 (-0.17 ns) on
R10n. The misses are register paths in the search and enqueue (worst
``u_search.hold_release_q`` to ``u_search.pointer_first[2]``), which global
route read 0.3 to 0.4 ns better than the extraction.

2. Sign-off
===========

Both databases were signed off with ``--record``::

    SIGNOFF OPEN numbat_tm-r10n (not signed off): 26 passed; open: antenna, slack, electrical
      fail setup/func/ss_100C_1v60: -0.42259 ns, u_search.hold_release_q to
      u_search.pointer_first[2]; 33 of 13462 endpoints miss, by 4.111 ns in all
      fail slew/func/ss_100C_1v60: 2 pins over; worst _77622_/Y 1.517 ns (at most 1.491)
      fail capacitance/func/ss_100C_1v60: 1 pins over; worst _77622_/Y 27.48 fF (at most 26.56)
      fail nets: 269 nets break an antenna rule
    SIGNOFF OPEN numbat_tm-base (not signed off): 26 passed; open: antenna, slack, electrical
      fail setup/func/ss_100C_1v60: -0.50039 ns, u_search.hold_release_subscriber_q[6]
      to u_search.pointer_first[1]; 38 of 13462 endpoints miss, by 5.169 ns in all
      fail slew and capacitance: the same 2 and 1 pins
      fail nets: 87 nets break an antenna rule

Hold is met at every corner in both modes on both databases (R9n missed it in
shift from ``scan_in[5]``). Clocks, bench, coverage, mutants, gate-level
simulation, equivalence, IR drop, DRC, LVS and routing pass. Power is
190.3 mW, and the wire 5.05 m.

3. Repair stage on R10n (r10rep, not signed off)
================================================

The repair stage on R10n's extraction put a diode at each of the 303 gate
pins over the ratio, then repaired to an estimate of +0.100 ns (383 cells
changed, diodes included), and routed every signal net again with the trunk's
rule restored. The router reached 0 violations in under 3 hours, and 208
nets are over the antenna ratio. Whether the trunk stayed whole was not
checked. The reroute makes new routes, so the diodes placed for the old ones
help little. The session ended before this database could be signed off.

4. Trials that were stopped
===========================

- Useful skew at the clock tree (a clkbuf_1 ahead of five registers whose
  incoming paths stayed under the global-route margin), run r10s: global
  route read -0.501 ns against -0.136 ns without it. Stopped, and not in the
  flow.
- The repair stage on R9 with the wires cleared on every net whose pins'
  box overlaps a changed cell (8,666 nets): the router stopped on a pin
  without access (DRT-1231) in its third iteration and, restarted with that
  pin's nets cleared, stood at 62,393 violations (41,826 met1 shorts).
  Stopped. A partial reroute that restarts after DRT-1231 keeps the aborted
  attempt's wires.

5. Layout
=========

.. image:: img/numbat_tm_route_r10.png

Run R10's GDS (``make route-image``), met1 to met3.
