Runs R14 and R15: clock leaves signed off, useful skew and a full reroute in the repair stage
=============================================================================================

Run R13 (``route_r13.rst``) left four classes open at sign-off: setup
(-0.656 ns), the clock transition at tt behind the head write buffer's
clock gates, 21 transition pins on scan-enable nets, and 43 antenna nets. Its
repair stage on the extraction (R13r) estimated -0.269 ns, but the router
did not converge on the changed nets. This record takes R14 (long clock
leaves regrouped at the tree) to sign-off, makes the repair stage route the
whole design again from its guides, and adds two steps to it: useful skew
for registers whose own launched paths have time to spare, and the
splitting of long nets by place. All runs use the RTL of commit 22c9fe9, its
synthesized netlist and floorplan, and 8 threads unless stated. Setup is at
ss, hold at ff; "extracted" means the flow's extraction with the sign-off
rules (``flow/scripts/extract.tcl``).

1. Sign-off of R14
==================

R14 (flow variant d35c, ``CTS_LEAF_SLEW_LIMIT = 0.20``) was routed from its
global-route database: the detailed route converged in 10 iterations, the
diode round put in 790 diodes for 254 nets and left 39, and the stage took
43 minutes. ``signoff run signoff/numbat_tm.toml -D variant=d35c -j 8
--record`` gave::

    SIGNOFF FAIL numbat_tm-d35c (not signed off): 25 passed; failed: clocks;
      open: antenna, slack, electrical
      fail pending/*: nothing fails under the pending row numbat_tm:clocks:
        remove the row
      fail setup/func/ss_100C_1v60: -1.0445 ns (at least 0),
        u_ingress.entry_word[0][51]$_DFFE_PP_/Q to u_search.access_data[0]$_DFF_PN0_/D;
        246 of 13485 endpoints miss, by 67.98 ns in all
      fail slew/func/ss_100C_1v60: 4 pins over; worst _52097_/Y 1.517 ns
        (at most 1.494), _57273_/A2 1.517 ns (at most 1.5)
      fail capacitance/func/ss_100C_1v60: 1 pins over; worst _52097_/Y
        57.13 fF (at most 54.94)
      fail nets: 39 nets break an antenna rule

The only failure under clocks is the stale pending row: the clock
transition is met. The regrouping is therefore the flow's default now
(``CTS_LEAF_SLEW_LIMIT ?= 0.20``) and the pending row is removed.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Sign-off figure
     - R13 (d35a)
     - R14 (d35c)
   * - Clock transition at tt, worst register clock pin
     - 164 ps (37 pins over 150)
     - 131 ps
   * - Insertion (mean at ss), skew, port skew
     - 3.957, 1.017, 0.282 ns
     - 3.975, 1.036, 0.335 ns
   * - Setup WNS / TNS at ss, func
     - -0.656 / -31.8 ns (164 endpoints)
     - -1.045 / -68.0 ns (246 endpoints)
   * - Hold, worst (shift at ff)
     - +0.012 ns
     - +0.015 ns
   * - Transition / capacitance pins at ss
     - 21 / 1
     - 4 / 1
   * - Antenna nets
     - 43
     - 39
   * - DRC, LVS, IR drop, power
     - 0, clean, 0.70%, 193.6 mW
     - 0, clean, 0.70%, 193.6 mW

Setup is worse on R14 by 0.39 ns, on the same path classes: the ingress
entry words into the access data registers of the search and enqueue, and
the visit into the free list's memory counts. At global route R14 read
-0.759 ns against R13's -0.838 ns, so the loss came in the detailed route
of long nets, which the repair on the extraction (below) is for.

2. Repair stage routed in full (R13r2)
======================================

R13r left 1,539 violations, most between its rerouted nets and unchanged
ones. The stage now keeps the incremental global route's guides for every
net, removes the wires of every signal net, and routes the whole design
again, as the routing stage does, followed by one diode round. Run R13r2
repeated R13r's repair (the same 255 cells, estimated -0.269 ns) with this
routing, at 7 threads beside other runs:

- the detailed route went from 64,689 violations to 0 in 14 iterations;
- the diode round found 157 nets over the ratio, put in 402 diodes, and its
  reroute converged in 13 iterations; 28 nets stay over the ratio;
- the stage took 49 minutes.

Extracted, R13r2 reads -0.550 / -16.7 ns with hold at +0.030 ns, against
the repair's estimate of -0.269 / -3.9 ns: 0.28 ns of the gain was lost in
the routing, the worst endpoint now ``u_link_b0_lo.u_macro/addr0[6]``. The
scan-enable pins stayed at 1.57 ns, since the stage's ``repair_design``
left their nets alone. R13r2 was not signed off.

3. Run R15: useful skew and long nets in the repair stage
=========================================================

R13r2 showed where the repair on the extraction stops: its setup repair
ended at -0.269 ns with RSZ-0062 on paths whose logic it could not shorten
further, and the routing took 0.28 ns of that back. A probe on R13's
extraction listed, for each register that missed setup, the worst slack of
the paths that it launches and its hold slack at ff:

.. list-table::
   :header-rows: 1
   :widths: 40 14 10 16 16

   * - Endpoint registers (R13, extracted)
     - Worst setup (ns)
     - Count
     - Launched paths (ns)
     - Hold at ff (ns)
   * - ``u_enqueue.access_data``
     - -0.66
     - 7
     - +8.35
     - +0.75
   * - ``u_search.access_data``
     - -0.64
     - 2
     - +8.70
     - +0.75
   * - ``u_free_list.g_bank[].memory_count``
     - -0.60
     - 18
     - +2.23
     - +0.46
   * - ``u_enqueue.buffer_live``, ``head_pending_valid``
     - -0.46
     - 9
     - +3.75
     - +0.32
   * - ``u_free_list.g_bank[].overflow_read_pointer``
     - -0.44
     - 6
     - +2.46
     - +0.37
   * - ``u_visit.drr_port1_address``
     - -0.28
     - 9
     - -0.16
     - +0.44

Most of them can be clocked later. The stage therefore starts with a
useful-skew step (``flow/scripts/route_repair.tcl``): each register that
misses setup gets one to three clkbuf_1 in series beside its clock pin
(about 0.30 ns each at ss and 0.12 ns at ff), enough to cover the miss and
0.05 ns, as far as its launched paths keep 0.1 ns over the delay at ss and
its hold slack keeps 0.1 ns at ss and at ff. Clock gates and port
registers are left alone; ``drr_port1_address`` does not qualify. On
R13's extraction, probes of the step without routing gave:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Probe on R13's extraction (estimate)
     - After the skew step
     - After the data path repair
   * - R13r: no skew
     - -0.656 / -31.8 ns
     - -0.269 / -3.9 ns
   * - R13s: one clkbuf_1 a register (101 registers)
     - -0.510 / -19.7 ns
     - -0.231 / -1.1 ns
   * - chains of up to three (101 registers, 130 buffers)
     - -0.429 / -15.9 ns
     - -0.153 / -1.3 ns

A second step splits long nets. The scan-enable net ``net3597`` of R13
reaches 1.56 ns at its far pins: a buf_16 drives 40 loads spread over
750 um, and the wire adds 0.70 ns to the driver's 0.79 ns; the stage's
``repair_design`` left it on R13r2. Every signal net with a load over 90%
of the transition limit at ss now has its loads grouped in squares of
100 um, each group behind a buf_4 at its center.

R15 ran the stage on R14's routed database and extraction:

- the skew step clocked 180 registers later behind 251 buffers
  (-1.045 / -70.8 ns to -0.760 / -41.7 ns, hold at ff -0.030 ns on the
  estimate), and the long-net step put 8 nets' loads behind 18 buffers;
- ``repair_design``, the setup repair (248 cells resized, 54 buffers, 9
  cloned; RSZ-0062) and the hold repair estimated -0.084 / -0.5 ns with
  hold +0.039 ns; 549 cells were added, resized or moved;
- the detailed route of all 59,796 signal nets went from 63,198 violations
  to 0 in 14 iterations; the diode round found 152 nets over the ratio,
  put in 440 diodes, and its reroute converged in 9 iterations, leaving 22;
- the stage took 37 minutes.

Extracted, R15 reads -0.298 / -10.7 ns with hold +0.035 ns at ff, no pin
over the transition or capacitance limit, and 22 antenna nets. The misses
left are SRAM write inputs (``u_head_mem`` and ``u_link_b0_lo`` ``din0``
and ``addr0``, up to -0.30 ns), ``u_visit.drr_port1_address`` (-0.23 ns)
and the free list's memory counts (-0.21 ns): the estimate of the repaired
nets was again about 0.2 ns optimistic.

4. Sign-off of R15
==================

R15's repaired database went through ``make final`` in a flow variant of
its own (d35e, ``ROUTED_DB`` set to R14's ``5_3_repair.odb``) and was signed
off with ``signoff run signoff/numbat_tm.toml -D variant=d35e -j 8
--record``::

    SIGNOFF OPEN numbat_tm-d35e (not signed off): 26 passed; open: antenna,
      slack, electrical
      fail setup/func/ss_100C_1v60: -0.29768 ns (at least 0),
        u_free_list.spare_valid[0]$_DFFE_PN0P_/Q to u_head_mem.u_macro/din0[6];
        102 of 13485 endpoints miss, by 10.67 ns in all
      fail capacitance/func/ss_100C_1v60: 1 pins over; worst _57051_/Y
        26.76 fF (at most 26.56)
      fail nets: 22 nets break an antenna rule: head_port1_q[19] on met3 at
        u_head_mem.port0_q[3]$_DFF_P_/SCD (ratio 1979.02, at most 400.00), ...

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Sign-off figure
     - R14 (d35c)
     - R15 (d35e)
   * - Setup WNS / TNS at ss, func
     - -1.045 / -68.0 ns (246 endpoints)
     - -0.298 / -10.7 ns (102 endpoints)
   * - Setup at tt and ff, func; setup in shift at ss
     - +3.107, +4.016, +8.231 ns
     - +2.883, +3.788, +8.227 ns
   * - Hold at ff (func, shift), at tt and ss
     - +0.039, +0.015; +0.081; +0.282 ns
     - +0.035, +0.008; +0.080; +0.282 ns
   * - Transition / capacitance pins at ss
     - 4 / 1
     - 0 / 1
   * - Antenna nets
     - 39
     - 22
   * - Clock transition at tt, skew, port skew, insertion at ss
     - 131 ps, 1.036, 0.335, 3.975 ns
     - 132 ps, 1.378, 0.335, 3.983 ns
   * - Cells placed, utilization
     - 66,858, 49.3%
     - 67,637, 49.4%
   * - DRC, LVS, IR drop, power
     - 0, clean, 0.70%, 193.6 mW
     - 0, clean, 0.70%, 194.1 mW

The clock skew figure grows by the useful skew (0.34 ns); it is reported,
not limited. The one capacitance pin is a small cell that the repair's
estimate put under its limit.

5. Run R15b: a second repair round
==================================

The flow's final database is now the second round of the repair stage
(``make route-repair2``, ``5_4_repair.odb``), which runs the same stage on
the first round's routed result and extraction. Before this round the skew
step was extended to SRAM ports (section 3). R15b ran it on R15:

- the skew step put 38 buffers at 37 clock pins (-0.298 / -10.7 to
  -0.298 / -4.6 ns); the worst endpoint, ``u_head_mem.u_macro/din0[6]``,
  took none, since that macro's ``clk0`` sits 1.18 ns after the register
  mean, 0.32 ns from the late end of the window;
- the long-net step put 11 nets' loads behind 21 buffers, and the setup
  repair (20 resized, 6 buffers; RSZ-0062) estimated -0.015 / -0.0 ns;
  86 cells were added, resized or moved;
- the detailed route of all 60,776 signal nets converged in 13 iterations,
  the diode round found 135 nets over the ratio, put in 319 diodes, and its
  reroute converged in 12 iterations, leaving 17; the stage took 41 minutes.

Signed off (flow variant d35f, ``ROUTED_DB`` set to R14's
``5_4_repair.odb``, ``--record``)::

    SIGNOFF OPEN numbat_tm-d35f (not signed off): 26 passed; open: antenna,
      slack, electrical
      fail setup/func/ss_100C_1v60: -0.28336 ns (at least 0),
        u_visit.drr_port1_address[1]$_DFFE_PN0P_/Q to u_head_mem.u_macro/din0[6];
        31 of 13485 endpoints miss, by 2.491 ns in all
      fail slew/func/ss_100C_1v60: 3 pins over; worst _56352_/Y 1.507 ns
        (at most 1.494), split_long34574/A 1.507 ns (at most 1.5)
      fail capacitance/func/ss_100C_1v60: 1 pins over; worst _56352_/Y
        56.77 fF (at most 54.94)
      fail nets: 17 nets break an antenna rule

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Sign-off figure
     - R15 (d35e)
     - R15b (d35f)
   * - Setup WNS / TNS at ss, func
     - -0.298 / -10.7 ns (102 endpoints)
     - -0.283 / -2.5 ns (31 endpoints)
   * - Setup at tt and ff, func; setup in shift at ss
     - +2.883, +3.788, +8.227 ns
     - +2.870, +3.778, +8.218 ns
   * - Hold at ff (func, shift), at tt and ss
     - +0.035, +0.008; +0.080; +0.282 ns
     - +0.028, +0.004; +0.081; +0.285 ns
   * - Transition / capacitance pins at ss
     - 0 / 1
     - 3 / 1
   * - Antenna nets
     - 22
     - 17
   * - Clock transition at tt, skew, port skew, insertion at ss
     - 132 ps, 1.378, 0.335, 3.983 ns
     - 133 ps, 1.516, 0.345, 3.987 ns
   * - Cells placed, utilization
     - 67,637, 49.4%
     - 68,022, 49.4%
   * - DRC, LVS, IR drop, power
     - 0, clean, 0.70%, 194.1 mW
     - 0, clean, 0.70%, 194.2 mW

The three transition pins and the capacitance pin are one driver,
``_56352_``, whose net the long-net step turned into a net to the new
buffers: routed, it is 3% over the cell's capacitance limit.

Why the repair's estimate misses. A probe read R15b's routed database with
the extraction and then with the stage's own placement estimate for every
net. The worst path (``drr_port1_address[1]`` to ``u_head_mem`` ``din0[6]``)
reads -0.283 ns extracted and +0.461 ns estimated. Net by net along the
path, the estimate matches the extraction within 0.05 ns everywhere but on
one net: ``rebuffer33996`` (clkbuf_8) to ``clone33994`` and its other loads,
0.190 pF routed against 0.123 pF estimated, with 0.688 against 0.426 ns at
``clone33994``. The error thus sits on long nets that cross the center band
to the macro rows, whose routes are longer and more resistive than their
Steiner trees; a repair that judges those nets from the global route, or
with a wire allowance taken from the extraction, is the next step. It was not
run.

6. The committed chain, started from R14's placement (C15)
==========================================================

``make FLOW_VARIANT=chain1 final`` was started with the committed scripts
from R14's placement (the committed placement settings). Its clock tree and
global route gave R14's figures exactly (-0.759 / -90.141 ns, hold
+0.050 ns), and its detailed route R14's violation counts iteration by
iteration, down to 39 antenna nets after the diode round. Its first repair
round, with SRAM ports in the skew step, clocked 185 pins later behind 260
buffers (-0.760 / -22.8 ns, against -0.760 / -41.7 ns on R15 with registers
only), split 8 long nets behind 18 buffers, and estimated -0.087 / -0.3 ns
after 455 cell changes. That round was not extracted for this record, and
the second round and the sign-off had not ended when this record was
written.

7. Not run
==========

The committed chain has not been run end to end to sign-off (section 6). R13r2,
R15 and R15b were run from R13's and R14's databases with the stage
scripts as they then stood. The stepping ECO was not run on R15b. No run is
signed off.
