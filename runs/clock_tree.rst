======================================
Runs C1 to C3: clock tree from a trunk
======================================

Run R3's tree put the register root behind four delay buffers and a
clkbuf_16 driving 0.67 pF, so the registers saw the clock 5.49 ns after the
pin at ss, the port registers spread 0.84 ns and the SRAM pins -0.86 to
+0.61 ns around the register mean. These runs replaced the 524-line balancing
script with the structure of section 11.5 of the specification: a root
buffer at the north pin, a trunk down the column 3 to 4 gap on met3 and met4
with a double-width rule, and the tree builder's register, gate and SRAM
trees below it. C1 and C2 used R3's placement, C3 and C4 the placement of run
R4. Arrivals are at ss with parasitics estimated from placement (``make
clock-report``).

1. Clock report against sign-off
================================

The project's clock report read 2.43 ns where sign-off read 5.49 ns on R3.
It extracted the layout but timed it without the result, because
``extract_parasitics`` fills the database only and the timer sees the
parasitics only through a SPEF. The report now writes and reads the SPEF,
and on R3's final database it gives 5.490 ns (sign-off 5.4898 ns) at ss and
1.980 ns (1.9796 ns) at ff, and a worst port-register offset of +0.841 ns
(0.84104 ns).

2. Trunk and trees
==================

The table below gives each run at the clock-tree stage, after its timing
repair.

====== ================================================ ========= ========= ============== ================= ==========
Run    Change                                           Mean      Skew      Port regs      SRAM pins         Setup WNS
====== ================================================ ========= ========= ============== ================= ==========
R3     balancing script, delay chain at the root        4.91 ns   1.69 ns   -0.12 to +0.24 -0.16 to +0.02    -0.830 ns
C2     trunk, taps, builder trees, clkbuf_4 at pins     3.97 ns   0.92 ns   -0.21 to +0.27 +0.10 to +0.23    -0.074 ns
C3     C2 with the SRAM buffer halfway to its leaf      3.95 ns   0.94 ns   -0.16 to +0.32 -0.64 to -0.38    -0.513 ns
R5     halfway buffer and a clkbuf_1 at the pin         3.93 ns   0.95 ns   -0.19 to +0.35 -0.33 to -0.01    -0.639 ns
====== ================================================ ========= ========= ============== ================= ==========

The insertion fell by a fifth and the skew by half. The remaining 3.97 ns
are eight stages of 0.40 to 0.69 ns: the root with 0.32 pF of trunk and
branches, the register tap with 0.22 pF of wire to the builder's root, that
root, four levels and the leaf. The builder always puts a root buffer at the
centre of its sinks, in series with the tap, so the aim of 2.5 ns is missed.

With C2's tree, global routing of R4 showed the SRAM branches as the weak
part. The builder gave the twenty SRAM pins a tree of depth three with four
leaves of 2 mm each, and the clkbuf_4 at each pin saw up to 2.27 ns of
transition, above the 1.5 ns limit, with antenna diodes on those nets::

    clkbuf_sram30257/A                      1.50    2.27   -0.77 (VIOLATED)

Two other ways failed. A second ``clock_tree_synthesis`` call for the SRAM
net alone ignored ``-distance_between_buffers`` and built the same tree,
after which the main call stopped with ``CTS-0065`` (normalized values in the
LUT). Moving the pin buffer halfway to its leaf halved the long nets but took
away 0.75 ns of wire delay, and the pins came 0.38 to 0.64 ns before the
register mean (C3).

The tree now gives each SRAM pin two buffers: a clkbuf_8 halfway to its
leaf and a delay buffer at the pin. With a clkbuf_1 at the pin the offsets
were -0.33 to -0.01 ns (R5 at the tree), so the pin cell is
clkdlybuf4s25_1, about 0.31 ns slower at ss.

3. Port registers
=================

The tree left the port registers 0.54 ns apart on the R5 netlist, over the
0.5 ns window of sign-off, with the early ones at the west and east ends of
the cluster. Each port register more than 0.1 ns before the register mean
now gets a clkbuf_1 of its own, about 0.3 ns. On R4's tree this delayed 70
of 291 port registers.

4. Leaf clusters
================

On R5's tree at global route, the worst path (ingress command word to the
enqueue's lookup, -1.024 ns) was launched at 4.68 ns and captured at 3.85 ns.
Its launch went through a level-four buffer driving 12 leaves over 0.465 pF
(0.70 ns transition, 0.76 ns delay) to a leaf of 17 sinks, and its capture
through a level-four buffer with 0.268 pF to a leaf of 4 sinks. Runs C5 to C8
rebuilt the tree on R5's placement and stopped before timing repair, so that
the trees alone are compared. Arrivals are at the register clock pins at ss,
estimated from placement.

====== ================================================ ========== =================== ============
Run    Tree builder settings                            Mean       5% to 95% (max-min)  Setup WNS
====== ================================================ ========== =================== ============
C5     clusters of 20 within 80 um (R5)                 4.29 ns    0.74 ns (0.91 ns)   -3.613 ns
C6     12 within 50 um, buffers every 80 um, balanced   7.9 ns     not taken           -3.289 ns
C7     C5 with ``-balance_levels``                      4.22 ns    0.82 ns (0.99 ns)   -3.613 ns
C8     12 within 50 um                                  4.22 ns    0.75 ns (1.05 ns)   -3.389 ns
====== ================================================ ========== =================== ============

C6 buffered the long wires and balanced the levels, and the arrivals rose
to 7.87 ns with hold at -1.01 ns, so it was dropped. ``-balance_levels``
changed no slack. Smaller clusters (C8) gave 0.22 ns on the worst path and
are kept. C5's spread was taken by a separate script after the run and C7's
and C8's within it, after the port-register buffers, so the spreads compare
C7 with C8 only. The skew stays near 0.9 ns at the extremes, and the paths
across it are left to timing repair.

5. Not checked
==============

None of these runs was routed by itself. The figures after routing are those
of runs R4 and R5.
