Runs R18 to R19 and IT8 to IT9: sign-off of the mended RTL, path sizing, and the stepping on a repaired base
=============================================================================================================

R18 (``route_r18.rst``) took the RTL of commit 50d3463 through the committed
flow. This record gives its last stages and sign-off, the sizing stage that
followed from its misses (R19a, R19), and the stepping ECO on both bases
(IT8, IT9). All use 8 threads, except IT8 at 4.

1. R18: second round, ECO and sign-off
======================================

The second repair round's extraction read -0.098 ns at ss. The ECO in
passes on its own extraction then gave these states, and the stage kept
state 2:

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - ECO state
     - 0
     - 1
     - 2
     - 3
   * - Setup WNS at ss (ns)
     - -0.098
     - -0.087
     - -0.079
     - -0.082
   * - Hold WNS (ns)
     - +0.051
     - +0.043
     - +0.043
     - +0.042
   * - Nets over the antenna ratio
     - 13
     - 4
     - 0
     - 0

Passes 2 and 3 clocked no register later. ``signoff run`` on R18's final
database ended in SIGNOFF FAIL with 25 checks passed:

.. code-block:: text

   FAIL  crossings    4 of 5 items passed, 167 s
   OPEN  slack        41 of 42 items passed, 448 s
   OPEN  sdc          21 of 23 items passed, 543 s
   OPEN  mutants      1 of 2 items passed, 848 s
   PASS  lvs          11 of 11 items passed, 1150 s
   PASS  drc          3 of 3 items passed, 1879 s

Crossings named one register that the configuration did not list:

.. code-block:: text

   func  u_timebase.count[15]  ref_clk  u_sweeper.g_gray_sync[15].u_sync.stage1  clk  UNLISTED

The top bit of a Gray code equals the top bit of its binary count, and
synthesis merged the two registers, so the synchronizer of Gray bit 15 is
fed by ``u_timebase.count[15]``. The register is now listed as a
synchronizer crossing with that reason, and the crossings check passes on
R18 (6 of 6 items, ``signoff run --only crossings``).

Setup missed by 0.079 ns at ss on 7 of 13,706 endpoints (-0.18 ns in all).
Six are bits of the ingress register ``u_ingress.entry_word[0]``, whose worst
paths start at its own bit 59, and the seventh is ``u_head_mem`` ``din0[30]``.
Hold was met at every corner in both modes (worst +0.043 ns, ff), no pin was
over a limit, and IR drop was 0.70% (12.5 mV).

The useful skew step had left these endpoints. The ingress bits are port
registers (their data comes from ``in_*``), whose clocks stay with the tree
because the port skew is already 0.471 ns against 0.5 ns, and the head
table's clock pin sits at the late end of its window. Each ingress path
ends in a ``mux2_1`` of 0.86 ns at ss ahead of the register, and passes
small inverters between long nets:

.. code-block:: text

     1   10.3068    0.1815    0.8585   15.1750 v _77660_/X (sky130_fd_sc_hd__mux2_1)
     1   39.0261    0.0649    0.3082   15.4831 v place19965/X (sky130_fd_sc_hd__buf_12)
                    0.0674    0.0104   15.4936 v u_ingress.entry_word[0][28]$_DFFE_PP_/D (sky130_fd_sc_hd__sedfxtp_1)
                                       -0.0795   slack (VIOLATED)

The ECO's ``repair_timing`` resized 2, 4 and 1 cells in its three passes, none of them on these paths.
A probe on R18's sign-off extraction tried each combinational cell on the
worst path of every endpoint under 0.08 ns at each larger drive of its
family, and kept a size where the endpoint gained and no other endpoint fell
below the worst. It resized 34 cells, and every endpoint then read at least
+0.084 ns on the same wires.

2. Path sizing stage (R19a, R19)
================================

The flow now ends the base's routing with that sizing as a stage of its
own (``make route-size``, ``flow/scripts/route_size.tcl``). It reads the
second round's extraction, sizes the cells on the worst paths of every
endpoint under 0.10 ns, legalizes only the resized cells, routes every
signal net again from its guides, adds one diode round, and ends with the
ECO in passes. The signal wires are removed before its global route starts,
as the stepping does, because a new session's global router takes them as
blockages (``route_r18.rst``, section 2).

R19a and R19 run the stage on R18's second round (the same database and
extraction). R19a resized 46 cells and estimated +0.101 ns on the old
wires. Its global route gave no congestion warning (the second round's,
with the wires in place, had warned with GRT-0115), and its detailed route
ended with 0 violations. The first extraction (ECO state 0) read:

.. code-block:: text

   Timing slow  setup WNS    0.014 ns  TNS      0.000 ns  hold WNS    0.181 ns
   Timing fast  setup WNS    4.364 ns  TNS      0.000 ns  hold WNS    0.043 ns

with no pin over a limit and 6 nets over the antenna ratio. The new worst
endpoints are ``u_link_b1_lo`` ``addr0`` bits (+0.01 to +0.05 ns), which the
route moved by about 0.09 ns. The ECO's first pass then stopped:

.. code-block:: text

   [ERROR ODB-0269] Unable to open source flow/scripts/route_eco.tcl to write markers

The global router keeps the name of its congestion report as the caller's
string. The stage had passed a name built for one call, and the pass's
global route, which found congestion, wrote to the freed text. The name is
now held in a variable for the whole session, and R19 runs the stage again.

R19 reproduced R19a exactly up to ECO state 0 (same 46 cells, same
extraction) and then ran the ECO's passes:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - ECO state
     - 0
     - 1
     - 2
   * - Changes before the state
     - 46 cells resized, every signal net routed again
     - 2 registers clocked later, 1 driver resized, 2 pin swaps, 33 nets
       routed again, diodes
     - 1 pin swap, 13 nets routed again
   * - Setup WNS at ss (ns)
     - +0.014
     - -0.004 (``u_head_mem`` ``din0[31]``)
     - +0.044
   * - Hold WNS (ns)
     - +0.043
     - +0.044
     - +0.044
   * - Pins over a limit, nets over the antenna ratio
     - 0, 6
     - 0, 0
     - 0, 0

The stage kept state 2 and took 4,395 s. The last pass changed no cell
size, so its gain of 0.048 ns is the reroute of 13 nets round
``u_head_mem`` and not a repair. The worst endpoints after it are
``u_head_mem`` ``din0[31]`` (+0.04 ns), the visit's ``pick_bypass_node[0]``
and ingress bits 16 and 18 (+0.06 ns).

The router still wrote a few congestion markers to files with unreadable
names in the working folder, here and in run R18, since the ECO's passes
pass names made for one call. Those files are not read by anything.

3. R19 sign-off
===============

``make final handoff`` and ``make signoff-run`` on R19 (the pending list of
commit f75b470, which still held the setup row) gave SIGNOFF FAIL with 26
checks passed. The one failed item was the pending list itself:

.. code-block:: text

   FAIL  slack        42 of 43 items passed, 493 s
           fail pending/*: nothing fails under the pending row numbat_tm:slack: remove the row
   OPEN  sdc          21 of 23 items passed, 635 s
   OPEN  mutants      1 of 2 items passed, 1174 s
   PASS  lvs          11 of 11 items passed, 1141 s
   PASS  drc          3 of 3 items passed, 1916 s

The row is removed, and ``signoff run --only slack`` with the new list
passed (42 of 42 items). Every check of the base revision therefore passes
except the two listed ones: the mutants (25 of 30 against 26) and the
command's reading of the SRAM check derate (``tool:``). The figures:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - R18
     - R19
   * - Setup WNS at ss, func (ns)
     - -0.079 (7 endpoints)
     - +0.044 (``u_head_mem`` ``din0``)
   * - Setup WNS at tt and ff, func; ss in shift (ns)
     - +3.750, +4.353; +8.242
     - +3.714, +4.364; +8.240
   * - Hold WNS, worst corner and mode (ns)
     - +0.043 (ff)
     - +0.044 (ff)
   * - Placed cells, cell area (um2), utilization
     - 69,200; 564,229; 49.4%
     - 69,392; 564,992; 49.4%
   * - Clock latency, skew, port skew at ss (ns); clock slew (ps)
     - 3.963, 1.045, 0.471; 130
     - 3.965, 1.067, 0.465; 127
   * - IR drop, power
     - 0.70% (12.5 mV), 192.1 mW
     - 0.70% (12.5 mV), 192.1 mW
   * - DRC, LVS, router violations, antenna nets
     - 0, clean, 0, 0
     - 0, clean, 0, 0

The power figure rests on the SRAMs' typical-only Liberty and is an
estimate, as are the paths that touch the macros.

``make endpoint-report`` on R19's final database and its sign-off
extraction at ss (functional constraints) reads the visit loop's entry into
the first ready entry, where the requeue path adds a select:

.. code-block:: text

   ENDPOINTS u_visit.ready_word*: 118 D pins, worst setup slack 0.959 ns at u_visit.ready_word[74]$_DFF_PN0_/D
   ENDPOINTS u_visit.ready_context*: 169 D pins, worst setup slack 0.744 ns at u_visit.ready_context[203]$_DFFE_PN0P_/D

The same command with a pattern that matches no register stopped with an
error, as it should.

4. The stepping on repaired bases (IT8, IT9, IT10)
==================================================

IT8 ran the stepping of commit 5a0fb19 (wires removed before its first
global route) on R18 at 4 threads, with R18's sign-off parasitics. It is
the first stepping run on a base that went through the repair rounds.
Setup at ss in func, from its summary:

.. code-block:: text

   base          func_ss_100C_1v60     setup WNS   -0.079 ns  TNS     -0.179 ns  hold WNS    0.134 ns
   round1/routed func_ss_100C_1v60     setup WNS   -0.124 ns  TNS     -0.295 ns  hold WNS    0.147 ns
   round1/routed pins over a slew, capacitance or fanout limit: 607

The first round changed 844 cells and routed every signal net again; 4
changed nets came out at over twice their estimate (IT7: 7, IT6: 59), and 4
endpoints fell below the base, which the second round's sizing took to
+0.010 to +0.280 ns on its estimate; that round was not routed. Hold was met at every corner and mode. The transition
limit of 1.0 ns was the miss: the base had 3,156 pins over it, and 436 to
607 stayed after each round. IT8 was stopped in its second round, once R19
had closed the base.

IT9 ran the same script on R19 (parasitics from ``signoff run --only
parasitics`` on R19's final database). Its first round again left 436 pins
over 1.0 ns after ``repair_design``. A probe that ran the same
``repair_design`` on R19 with the stepping's limits left 382, of which 307
were scan-enable pins (``SCE``) behind buf_2 fan-out buffers such as
``place30468`` (1.17 ns with 12 loads) and 46 were antenna diode pins on
nets behind buf_16 drivers. ``repair_design`` did not change those nets.
Resizing the driver of each net still over a limit, up to three sizes,
brought the probe to 19 pins, and splitting the loads of the rest behind
buf_4 cells to 1. The stepping now has that step after ``repair_design``
(commit 58ab785), and IT9 was stopped in its first detailed route.

IT10 runs the stepping of commit 58ab785 on R19 at 8 threads. Its first
round resized 25 drivers and added 13 buffers after ``repair_design``, and
left 5 pins over a limit on its estimate (IT9: 436).

IT10's first round changed 892 cells and routed 2,302 nets again, with
three diode rounds (111, 15 and 3 nets over the ratio that the base meets).
Its extraction read:

.. code-block:: text

   base          func_ss_100C_1v60     setup WNS    0.044 ns  TNS      0.000 ns  hold WNS    0.161 ns
   round1/routed func_ss_100C_1v60     setup WNS    0.070 ns  TNS      0.000 ns  hold WNS    0.157 ns
   round1/routed func_ff_n40C_1v95     setup WNS    4.370 ns  TNS      0.000 ns  hold WNS    0.037 ns
   round1/routed pins over a slew, capacitance or fanout limit: 191
   Round 1 routed: 42 nets over a limit, 0 endpoints worse than the base, hold met: 1

Setup stayed met at every endpoint and hold was met with the 60 ps
uncertainty at every corner and mode. 4 changed nets came out at over twice
their estimate. The 191 pins over the limit lie on 42 nets, against 436
pins on IT9's first estimate. The second round changed 101 cells, routed
308 nets again and estimated 6 pins over. It had not ended at landing, and
neither the stepping's final database nor its sign-off exists yet.

5. Not run
==========

IT10's second round, its final views and the stepping's sign-off, the
stepping's hold-area and clock reports, and ``make signoff`` end to end on
the present commit. The probe figures of section 4 are estimates from
``repair_design`` on R19's extraction, before any routing.
