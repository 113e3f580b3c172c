Runs C15 and R16: the committed chain signed off, and a sizing ECO on the routed extraction
==========================================================================================

Run R15b (``route_r15.rst``) left setup at -0.283 ns after two rounds of
the repair on the routed extraction, and showed why: the round's own
estimate of the nets that it makes reads optimistic (its worst path
+0.461 ns estimated, -0.283 ns extracted, all of the difference on one net
that the round had made). This record signs off the committed chain run
C15 (the chain from R14's placement, ``route_r15.rst`` section 6), tries a
sizing ECO on the extraction of the routed design as a stage of its own
(R16e), and then puts the same ECO at the end of the second round, in the
session that routed it (R16). All runs use the RTL of commit 22c9fe9, its
synthesized netlist and floorplan, and 8 threads. Setup is at ss, hold at
ff; "extracted" means the flow's extraction with the sign-off rules
(``flow/scripts/extract.tcl``).

1. Sign-off of C15
==================

C15 ran ``make FLOW_VARIANT=chain1 THREADS=8 final`` with the scripts of
commit fc684b5: clock tree, global route, detailed route and both repair
rounds, each with useful skew for registers and SRAM ports. Its second
round clocked 40 pins later behind 40 buffers, split 7 long nets behind 14
buffers, changed 116 cells and estimated +0.026 ns; its full reroute
converged in 14 iterations and its diode round put in 270 diodes for 108
nets. The flow's extraction of its final database read -0.258 / -1.274 ns
and hold +0.028 ns at ff. ``signoff run signoff/numbat_tm.toml -D
variant=chain1 -j 8 --record`` gave::

    SIGNOFF FAIL numbat_tm-chain1 (not signed off): 26 passed; failed: electrical;
      open: antenna, slack
      fail pending/*: nothing fails under the pending row numbat_tm:electrical:
        remove the row
      fail setup/func/ss_100C_1v60: -0.25759 ns (at least 0),
        u_visit.drr_port1_address[5]$_DFFE_PN0P_/Q to u_head_mem.u_macro/din0[2];
        18 of 13485 endpoints miss, by 1.274 ns in all
      fail nets: 13 nets break an antenna rule: _08744_ on met3 at _51970_/A
        (ratio 843.09, at most 400.00), net27173 on met1 at _76598_/A1
        (ratio 624.01), net28417 on met2 at place28415/A (ratio 548.84) and 10 more

The flow's extraction and sign-off agree to the picosecond on setup
(-0.258 / -1.274 ns both). No pin is over a transition or capacitance
limit, so the only failure under electrical is the stale pending row. The
other figures: hold +0.020 ns (shift at ff), +0.028 ns (func at ff);
clock transition 136 ps at tt; insertion 3.985 ns at ss, skew 1.493 ns,
port skew 0.339 ns; IR drop 0.70% (12.6 mV); power 194.2 mW; 67,975
placed cells; DRC 0; LVS clean.

2. The ECO as a stage of its own (R16e)
=======================================

A probe (``route_eco`` steps on C15's second-round database, with the
flow's extraction of it read at ss and ff) resized and swapped only, so
that no net was made and every wire kept its extracted parasitics. The
drivers of pins over a limit got the next larger drive (2 cells), and
``repair_timing -setup -skip_buffering -skip_gate_cloning
-skip_buffer_removal`` resized 6 cells and swapped the pins of 5::

    Timing slow  setup WNS   -0.258 ns  TNS     -1.274 ns  hold WNS    0.278 ns
    [INFO RSZ-0051] Resized 6 instances: 6 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0043] Swapped pins on 5 instances.
    Timing slow  setup WNS    0.036 ns  TNS      0.000 ns  hold WNS    0.278 ns

The worst paths fixed were those of section 1: ``rebuffer33996`` went from
buf_6 to buf_12 and ``place29352`` from buf_4 to buf_6 on the visit's
decision into ``u_head_mem`` din0, and ``_56352_`` (the driver that R15b
had over its limits) from nor3_2 to nor3_4.

As a stage of its own (``5_5_eco.odb`` from the saved second round), the
legalization moved the 6 cells by at most 8.2 um and 105 nets lost their
wires. The detailed router then stopped three times on a pin without an
access point (DRT-1231) on flip-flops that the ECO had not touched
(``u_enqueue.s3_old_received[2]``, ``u_enqueue.limit[54]`` and
``u_search.active[139]``, all at RESET_B). With those cells' nets routed
again too, it reached 2,055 violations (1,697 shorts, 354 spacing, 4 cut
shorts on met1 to met4) in its first iteration and did not move for 64
iterations, each of which took under a second: the markers lie over the
whole logic area, most of them between nets that the stage had not
touched (``_07299_`` against ``_07691_``, for example). Two probes then
ran a detailed route of a saved database with nothing changed: on C15's
second-round database and on its final database with the fill removed,
both stopped on the same pin (``u_enqueue.s3_old_received[2]/RESET_B``,
DRT-1231), and with ``-no_pin_access`` too. The router in a new session
therefore does not take the saved wires as they were routed, while in the
routing session it does: there the diode rounds route 270 new diodes
from 10,434 violations down to 0.

3. R16: the ECO at the end of the second round
==============================================

The ECO is now ``flow/scripts/route_eco.tcl``, which the second round of
``flow/scripts/route_repair.tcl`` sources (``ROUTE_ECO = 1``, set by the
make rule of ``5_4_repair.odb`` only) after its detailed route and diode
round, in the same session. It saves the round aside, extracts it in a
session of its own (``extract.tcl``), reads that extraction at ss and ff,
resizes the drivers of pins over a limit (transition tightened to 95% of
1.5 ns for this), runs the sizing-only setup repair with a margin of
0.05 ns, repairs hold only where the sizing took it under 0.02 ns, legalizes
the changed cells with every other cell locked, routes again the nets of
the changed cells and of the cells with swapped pins, and runs up to
three diode rounds.

R16 ran this on C15's first-round database (flow variant r16). A first
attempt stopped in the ECO's legalization: the round's own legalization
had left its moved cells with a site of padding, and a diode of the round
since abutted one of them (``rebuffer34571``, DPL-0011). The ECO now clears
that padding first. The second attempt repeated C15's round exactly (40
clock pins behind 40 buffers, 7 long nets behind 14 buffers, 116 cells,
estimate +0.026 ns, detailed route to 0 in 14 iterations, 270 diodes), and
the ECO then read the round's extraction at C15's figure and repaired it as
the probe had::

    Routed round, extracted:
    Timing slow  setup WNS   -0.258 ns  TNS     -1.274 ns  hold WNS    0.278 ns
    Timing fast  setup WNS    3.783 ns  TNS      0.000 ns  hold WNS    0.028 ns
    Electrical: _54933_ sky130_fd_sc_hd__o22ai_2 -> sky130_fd_sc_hd__o22ai_4
    Electrical: _56352_ sky130_fd_sc_hd__nor3_2 -> sky130_fd_sc_hd__nor3_4
    [INFO RSZ-0051] Resized 6 instances: 6 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0043] Swapped pins on 5 instances.
    Timing slow  setup WNS    0.036 ns  TNS      0.000 ns  hold WNS    0.278 ns
    Cells added, resized or moved: 6; cells with swapped pins: 5
    Nets routed again: 105

In the routing session the detailed route of the 105 nets went from 1,258
violations to 0 in 8 iterations, and the diode rounds found 15 nets (57
diodes, routed to 0 in 7 iterations), then 3 (13 diodes, 0 in 7), then
none. The flow's extraction of the final database then read -0.186 /
-1.117 ns: the write inputs of ``u_head_mem`` were met, and the visit's
``drr_port1_address`` registers had become the worst endpoints (-0.19 ns
against -0.13 ns before the ECO). Compared with the round's extraction,
3,191 nets had changed by more than 0.1 fF, among them the resized buf_6's
own net ``net29352`` (+27 fF) and ``net24532`` (+36 fF): the rerouted nets
and their neighbours came out of the router longer than the routes that
the ECO had been judged on. A sizing probe on R16's extraction found
+0.081 ns with one resized cell and four pin swaps.

``signoff run signoff/numbat_tm.toml -D variant=r16 -j 8 --record`` gave:

    SIGNOFF FAIL numbat_tm-r16 (not signed off): 26 passed; failed: antenna,
      electrical; open: slack
      fail pending/*: nothing fails under the pending row numbat_tm:antenna: remove the row
      fail pending/*: nothing fails under the pending row numbat_tm:electrical: remove the row
      fail setup/func/ss_100C_1v60: -0.18621 ns (at least 0),
        u_enqueue.bypass_check_subscriber[0]$_DFF_PN0_/Q to
        u_visit.drr_port1_address[1]$_DFFE_PN0P_/D; 12 of 13485 endpoints
        miss, by 1.117 ns in all

No net breaks an antenna rule and no pin is over a transition or
capacitance limit, so both failures are stale pending rows, which are now
removed. Setup is the one open class.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Sign-off figure
     - R15b (d35f)
     - C15 (chain1)
     - R16 (r16)
   * - Setup WNS / TNS at ss, func
     - -0.283 / -2.5 ns (31 endpoints)
     - -0.258 / -1.3 ns (18 endpoints)
     - -0.186 / -1.1 ns (12 endpoints)
   * - Setup at tt and ff, func; shift at ss
     - +2.870, +3.778, +8.218 ns
     - +2.877, +3.783, +8.220 ns
     - +2.878, +3.784, +8.220 ns
   * - Hold, worst (func at ff; shift at ff)
     - +0.028; +0.004 ns
     - +0.028; +0.020 ns
     - +0.027; +0.020 ns
   * - Transition / capacitance pins
     - 3 / 1 (one driver)
     - 0 / 0
     - 0 / 0
   * - Antenna nets
     - 17
     - 13
     - 0
   * - Clock transition at tt; insertion, skew, port skew at ss
     - 133 ps; 3.987, 1.516, 0.345 ns
     - 136 ps; 3.985, 1.493, 0.339 ns
     - 136 ps; 3.985, 1.495, 0.339 ns
   * - IR drop; power
     - 0.70%; 194.2 mW
     - 0.70%; 194.2 mW
     - 0.70% (12.6 mV); 194.2 mW
   * - Placed cells; utilization
     - 68,022; 49%
     - 67,975; 49%
     - 68,045; 49%
   * - DRC, LVS, router
     - 0, clean, 0
     - 0, clean, 0
     - 0, clean, 0

R16b tried a variant of the ECO, which is not in the repository: up to
three passes, each on the extraction of the last, and only the changed
cells' own nets routed again (not those of the cells beside them). Its
first pass made R16's changes and routed 39 nets again in place of 105, its
diode rounds found 16 and then 2 nets, and the extraction then read::

    ECO pass 1: setup -0.23637448223360003 ns at ss, 21 pins over a limit, 0 antenna nets

that is, 0.05 ns worse than R16 after the same changes, and 21 pins over a
transition or capacitance limit that R16 did not have. Its second pass
(2 drivers resized, 1 cell and 4 pin swaps for setup, estimate +0.071 ns)
was stopped unfinished in its detailed route, to give the machine to the
CI run. A pass thus moves the
worst slack by a few tenths of a nanosecond either way through the nets
that it routes again, more than the sizing gains; the one-pass ECO of R16
stays the flow's.

4. The stepping's routes (IT4, IT5)
===================================

The stepping's ECO (``eco/stepping.tcl``) routes its changed nets in a new
session on the base's final database, as R16e did. IT4 ran it on C15's
final database and sign-off parasitics (``FLOW_VARIANT=it ECO_BASE=chain1``).
Its first round found 2,507 pins over the stepping's limits on the base,
resized 614 cells, put in 157 buffers and 16 hold buffers (787 cells
changed, 2,153 nets to route), and estimated -0.266 ns at ss with 129 pins
still over a limit. Its detailed route stopped on the same two flip-flops'
RESET_B pins as R16e (DRT-1231), and then stayed at 17,011 violations for
eight iterations; it was stopped.

The stepping's first detailed route of a session now routes every signal
net again from its guides. IT5 repeated IT4 with that change: the route
went from 63,609 violations to 0, and the three diode rounds found 131, 20
and 4 nets that the base meets and routed their diodes in the same session
to 0 each time. The extraction of the routed first round then read::

    round1/routed func_ss_100C_1v60     setup WNS   -3.192 ns  TNS   -215.201 ns  hold WNS    0.288 ns
    round1/routed func_ff_n40C_1v95     setup WNS    3.783 ns  TNS      0.000 ns  hold WNS    0.034 ns
    round1/routed shift_ff_n40C_1v95    setup WNS   11.033 ns  TNS      0.000 ns  hold WNS    0.034 ns
    round1/routed pins over a slew, capacitance or fanout limit: 710
    Round 1: 63 changed nets routed at over twice their estimate

The second round resized 67 cells and put in 18 buffers for the transition
misses, and its setup repair of the 19 endpoints that the ECO had made worse
took ss back to -0.178 ns (estimate, 207 pins over a limit).

Its second round changed 113 cells and routed 393 nets again in the same
session (to 0 violations), and its diode rounds found 10 and then 2 nets.
The extraction of the second round then read::

    round2/routed func_ss_100C_1v60     setup WNS   -3.081 ns  TNS   -201.196 ns  hold WNS    0.288 ns
    round2/routed func_ff_n40C_1v95     setup WNS    3.782 ns  TNS      0.000 ns  hold WNS    0.032 ns
    round2/routed shift_ff_n40C_1v95    setup WNS   11.033 ns  TNS      0.000 ns  hold WNS    0.032 ns
    round2/routed pins over a slew, capacitance or fanout limit: 552
    Round 2: 67 changed nets routed at over twice their estimate
    Round 2 routed: 69 nets over a limit, 288 endpoints worse than the base, hold met: 1
    ECO cells: 68362 placed, 191 added, 703 resized, 239 moved (1.66%), 196 antenna diodes

The route of the stepping is thus clear, and hold is met with the 60 ps of
uncertainty at every corner in both modes, within 1.66% of the cells. But
setup at ss reads -3.08 ns on the routed ECO against -0.178 ns estimated,
and 552 pins are over the stepping's limits: both rounds judge their new
and changed nets by estimate, and 63 and 67 of those nets came out of the
router at over twice it. IT5 was not signed off; its paths were not read
for this record.

5. Not run
==========

- The committed chain has not been run from synthesis in one command for
  these results: C15 and R16 start from R14's placement, which the
  committed placement settings produced (``route_r15.rst``).
- R16's second round was run with the committed ``route_repair.tcl`` and
  ``route_eco.tcl`` from a snapshot copy (the make rule was not used, since
  the edited scripts would have made make rebuild C15's earlier stages); its
  final database and GDS were made with ``final.tcl`` and the GDS rule.
- The stepping has not been run on R16, and none of its runs has reached
  sign-off since IT1.
- The ECO repairs setup by sizing only. Useful skew, which the repair
  rounds use, is not tried in it.

Files: ``build/numbat_tm-r16/reports/5_4_repair/eco_*.rpt`` (the ECO's
reports), ``build/signoff/numbat_tm-chain1`` and ``build/signoff/numbat_tm-r16``
(sign-off); none is committed.

Observed and not explained: during IT5 and R16b, files with garbage names
(a control character, or a Tcl object handle such as
``_d8862d375b550000_p_odb__dbInst``) appeared in the working folder, each
holding a global-router congestion marker ("violation type: Horizontal
congestion ... overflow:1"). They were deleted; which call writes them was
not traced.
