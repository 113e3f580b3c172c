# Numbat-TM

Numbat-TM is the subscriber traffic manager of the concentrator. It takes packet
descriptors from the classifier on a 64-bit valid/ready stream, replicates
multicast descriptors into one copy per member, queues every copy on its
subscriber's linked list in SRAM, and schedules 512 subscribers by deficit
round-robin with a token-bucket shaper each. Copies leave towards the buffer
reader on a 64-bit stream, and dropped copies release their packet handles. The
block is implemented in sky130hd at 79 MHz (12.66 ns) with ten SRAM macros.

![Routed design, run R20](runs/img/numbat_tm_route_r20.png)

The picture shows met1 to met3 of run R20's GDS (``make route-image``): the
ten SRAMs in two rows along the north and south edges and the logic in the
center band between them, spread under columns 2 to 4 over the band's full
height.

## Status

The design is **not signed off**. The RTL mends six functional misses and
five faults found at the ports or in the layout (review findings DR-45 to
DR-48, DR-69 to DR-75, DR-79, DR-84 and DR-85): an ingress that stopped
for good with free nodes left, state readbacks older than their request,
multicast copies later than 11 + k, two backlogged subscribers below one
dequeue every two cycles, refill sweeps that lost their credit, a core
reset that could change a kept quantum, rate, fan-out or group word (in
the RTL, and at the slow corner through the clear pins of the clock-edge
reset), a drop handle cleared with its valid bit, a visit that ended after
a handed-over multicast copy and took its quantum again, and multicast
bursts refused after a large group while a refill sweep ran late. The
constraints derate the SRAM setup and hold checks by 10%, as their arcs.
Every bench run, directed run and function figure below is of the present
RTL (commit 492aaa6), and the one function check that misses is mutants
(25 of 30 against 26), whose five survivors over all modules cannot change
a port.

The last two mends (DR-84, DR-85) came from driving the block at its ports.
A visit whose handed-over copy is followed by a copy of the same packet is
now suspended rather than ended, and resumes without a new quantum, so
member 6 of the failing case reads back a deficit of 850 rather than 1,850
(`visit_resume`, `suspended_deficit`). A credit step may now span 2,047
ticks, a sweep turns late only after bursts have held it for about 5,118
cycles, and a late sweep keeps one read every two cycles ahead of picks and
shaper accesses, so a 32-member group sent after a 512-member group meets
11 + k in all 256 cases of `burst_after_group` and a late sweep still
credits (`late_sweep_credit`). DR-88 stays open: after multicast bursts at
one copy per cycle for most of 6,000 cycles, the groups decided before the
late sweep ends miss 11 + k.

The layout of the present RTL is routed but not signed off. Run R23
takes R22's synthesis and placement (commit 492aaa6, 53,503 cells) and runs
the flow from the clock tree on with three changes: the clock gates' long
leaves get a buffer halfway to each far group of gates (worst gate clock
pin 0.90 ns before, 0.44 ns after, at ss on the tree's estimate), a clock
net that the antenna repair's diode rounds take down to met1 and met2 has
those guides moved to met3 and met4 (the register tree's root net, 207 um),
and the sizing stage steps down delay cells that an earlier hold repair
left on paths short of setup. Its detailed route ended with no violation.
On the flow's own extraction at ss, setup read -0.445 ns after the first
repair round and -0.190 ns after the second (R20: -0.547 and +0.062 ns);
the sizing stage took its worst path, the head table's write data through
a 1.256 ns delay cell, to +0.846 ns by a smaller cell, and R23 ended at
-0.066 ns (TNS -0.27 ns), hold +0.024 ns at ff, no pin over a limit. A
partial sign-off run on R23 (`--only parasitics,electrical,slack,clocks`)
passed electrical and clocks and failed slack: 8 of 14,770 endpoints miss
setup at ss, by 0.27 ns in all, the worst -0.066 ns from the enqueue's
bypass check into its drop valid. The whole sign-off run, the clock report
and the reset check have not been run on R23 (`runs/route_r23.rst`). R20 (commit 5f7ee79, before DR-84 and DR-85) is
the last layout signed off as far as the listed items allow: SIGNOFF OPEN
with 27 checks passed, setup +0.077 ns at ss, hold +0.030 ns at ff, no
transition or capacitance miss, DRC 0, LVS clean, and `make reset-check`
passing at ss and ff. Its mean clock insertion at ss is 4.105 ns, 0.105 ns
over the specification's budget, which is listed. The sign-off figures in
the table are of R20 unless a row names R23.

The industrial stepping is not signed off. Its ECO gives a changed net
that the global router sends round the search area one guide over its
pins' box, and before each later round it gives the driver of each data
net over a limit on the last extraction the next larger size, judged on
that extraction, in up to four rounds. On R20 (run IT14, commit 4dc0eed)
the ECO's last extraction left no data net over the 1.0 ns limit (IT13:
eight), setup at +0.011 ns at ss, hold met at every corner in both modes,
1.83% of cells touched and hold buffers at 0.34% of the cell area. Its
sign-off run left transition open only on one net of R20's clock tree,
which the stepping must leave as it is: it feeds nine clock gates across
the die's height, whose clock pins read up to 1.488 ns (19 pins with its
diodes, dummy load and driver). LVS, DRC, antennas, the frozen items,
equivalence and hold at 60 ps passed; its RTL comparison failed because
R20's netlist is of the RTL before DR-84 and DR-85, so IT14 stands only
for the ECO's method. R23's clock tree is the one that the stepping must
be run on, and that has not been done.
The table gives the specification's
targets against the latest measured results and the run or commit that
gave each (records in `runs/`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Dequeues per 1,000 cycles, 1 to 4 and 64 backlogged subscribers, and pairs | at least 500 | 499.0, 500, 500, 500, 500 with a quantum of one 64-byte copy (the lone subscriber is held by its tokens), and the same with 1,518 bytes; 500.0 for each of twelve pairs of backlogged subscribers (quanta 65 to 1,518, 60- to 128-byte copies) | bench and directed runs `drr_single_rate`, `drr_pairs`, `drr_pairs_swept`, commit 492aaa6 |
| Copies per 1,000 cycles, sustained, pool full, after a drain | at least 1,000 | 1,000, 1,000, 1,000 | bench, commit 492aaa6 |
| Unicast latency, empty eligible subscriber | at most 11 cycles | 9 | bench, commit 492aaa6 |
| Multicast copy k latency | 11 + k | met for every copy of groups of 8, 12, 15, 16, 24, 32, 64 and 100 distinct empty, eligible members (last copies at 18, 22, 25, 26, 34, 42, 74, 110), behind dequeued, ineligible and dropped members, behind a member with a second copy or a short quantum, and for a 512-member group followed by a 32-member group at 256 delays and gaps; missed while a sweep is late, which takes bursts over most of 6,000 cycles (DR-88) | `make multicast-latency`, directed runs `burst_after_group`, `latency_after_bursts`, commit 492aaa6 |
| Refill sweep within its credit step of 2,047 ticks | every sweep credits | every sweep credits with four queues kept full at the largest quantum (longest 327 ticks in `test=shaping`), the idle subscriber gets its rate, and a sweep made late by bursts and then slowed ends at cycle 6,144 and credits | bench and directed runs `refill_under_load`, `late_sweep_credit`, commit 492aaa6 |
| Setup at ss 1.60 V 100 C, func | met | +0.077 ns (R20: the second repair round kept +0.062 ns, and the sizing stage resized 31 cells); present RTL: -0.066 ns at the end of the flow, on its own extraction, not signed off (R23) | R20 (commit 5f7ee79), R23 |
| Setup at tt and ff, func; setup in shift | met | met (+3.449 ns at tt, +4.401 ns at ff, +8.071 ns in shift at ss) | R20 |
| Hold at ss, tt and ff, both modes | met | met at every corner in both modes (worst +0.030 ns, ff) | R20 |
| Maximum transition and capacitance | 1.5 ns; Liberty limits | none over either | R20 |
| Clock insertion at ss | 4.0 ns (section 12; aim of 2.5 ns missed) | 4.10 ns mean (over the 4.0 ns budget by 0.10 ns), 1.09 ns skew with the useful skew; R19: 3.97 ns | R20, R19 |
| Port skew at the port registers | 0.5 ns | 0.123 ns at ss in func (0.585 ns in shift, where the bar is 1.5 ns) | R20 |
| Clock transition | 150 ps at tt | 134 ps, worst register clock pin (R13: 164 ps on 37 pins before the leaf regrouping) | R20, R13 |
| Utilization of the synthesized netlist | 45% | 45.5% (50,530 cells); present RTL 53,503 cells | synthesis of R20, R22 |
| Outline, frozen at RTL freeze | about twice as wide as tall | core 3,739.80 x 1,830.56 um, die 3,760.04 x 1,852.32 um | R2 synthesis |
| Standard cells | about 36,000 planned | 50,530 after synthesis; 69,371 placed with buffers, taps, decap and diodes | R20 |
| Static IR drop per rail, fed at the met5 strap ends | at most 3% | 0.70% (12.6 mV) | R20 |
| Power on the workload | reported | 194.6 mW (estimate) | R20 |
| DRC, LVS, router | clean | 0, clean (SRAMs as black boxes), 0 | R20 |
| Antennas | clean | 0 nets | R20 |
| Equivalence, RTL comparison, structure, crossings | pass | pass | R20 |
| Bench | every run passes | 12 of 12, and the 14 directed runs beyond the sign-off list (`make directed-runs`), with assertions compiled | function check and `make directed-runs`, commit 492aaa6 |
| Gate-level simulation | every run passes on both netlists | 24 of 24 | R20 |
| Coverage, mutants | 90% of lines and branches; 26 of 30, 14 of 20 in control logic | 99.60% and 99.04%; 25 of 30 (listed miss, the five survivors cannot change a port) and 17 of 20 | function check, commit 492aaa6 |
| Scan shift through every chain | every bit at its chain's length | 8 chains pass on the stitched netlist | CI, commit 94f7e35 |
| Industrial stepping (ECO) | hold uncertainty 60 ps, 1.0 ns transition, at most 3% of cells, hold buffers under 8%, setup met | on R20: setup met (+0.011 ns at ss), hold met at every corner in both modes, 1.83% of cells touched, hold buffers 0.34% of the cell area (`make hold-area`), frozen items, equivalence, antennas, DRC, LVS pass; 19 pins over the 1.0 ns transition, all on one clock-gate net of R20's frozen clock tree (up to 1.488 ns), none on a data net; RTL comparison fails on R20's older RTL; not run on R23 (not signed off) | IT14 (ECO of commit 4dc0eed on R20) |

Open items are listed in `signoff/pending` with their figures, and in the
design review (`doc/design_review.rst`) with their cases. The main ones are
R23's last setup misses and its sign-off, the stepping on R23, the mutants
figure, the clock insertion budget, and the command's reading of the SRAM
check derate.

## Documents

| Document | Contents |
|---|---|
| `doc/spec.rst` | Specification: units, pipeline, latency, memories and port schedules, hazards, free list, token refill, clocks and resets, scan, floorplan and outline, timing budgets, verification plan, stepping |
| `doc/interface.rst` | Ports, word formats, tables, drop and scheduling rules, resets and figures, as seen at the block edge |
| `doc/integration.rst` | Integration notes: clocks, resets, port budgets, configuration after power-up, scan, power, hand-off views |
| `doc/design_review.rst` | Review findings, their fixes and covering tests |
| `runs/runs.rst` | Run table and run records |

## Building and testing

The test command, which CI runs, is

    make ci

It runs `signoff run signoff/numbat_tm.toml --only lock,design,bench,coverage,mutants`
beside the flow through global placement and scan stitching (`make ci-flow`), the
project's floorplan and scan check and its rejection of a faulty case
(`make check-floorplan-case`), the four-state reset check of the synthesized
netlist and its rejection of an unreset run (`make xcheck xcheck-case`),
`signoff run --early` on the stitched database, and the scan shift simulation
of every chain of the stitched netlist with its rejection of a broken chain
(`make scan-shift scan-shift-case`), the sign check of the SRAM setup and hold
constraints with its rejection of a positive hold (`make sram-derate
sram-derate-case`), and the directed bench runs beyond the sign-off list
(`make directed-runs`, built with assertions). The directed runs
`ingress_node_wait`, `readback_in_visit`, `refill_under_load`, `drr_pairs` and
`drr_pairs_swept` failed on the RTL of commit 488e087, `visit_resume` and
`burst_after_group` on that of commit d08a71d, `suspended_deficit` on that
of commit 0a3213b (the same visit and sweeper), and `late_sweep_credit` on
the first version of the sweep mend (commit afb16ac), and all pass on the
present RTL. CI took 28 minutes (11 steps passed) on a clean clone of commit
8947e8d on 15 cores, beside a layout run.

The sign-off command's constraint check reads the 0.90 early derate on the SRAM
checks as a derate that helps. Every hold constraint of both SRAM models is
negative, so that derate makes the hold checks stricter, and the item is kept
open in `signoff/pending` as a fault of the command (`tool:`), with
`make sram-derate` standing in.

`make signoff` rebuilds both revisions from a clean checkout: the base revision
to GDS and its hand-off views, the stepping ECO on the base's routed database
(`FLOW_VARIANT=it`, `eco/stepping.tcl`), the sign-off command on each
(`signoff/numbat_tm.toml`, `signoff/numbat_tm_it.toml`), and the project's own
checks of what the command does not measure: scan shift through every chain,
the four-state reset check, the floorplan and scan check, clock skew and
insertion delay at each corner (`make clock-report`), the stepping's
hold-buffer area (`make hold-area`) and the multicast copy-k latency
(`make multicast-latency`), the sign of the SRAM constraints
(`make sram-derate`), the port-0 gate of the kept macros against the
clock-edge reset at the slow and fast corners of both revisions
(`make reset-check`, which fails on R19), each with its failing case, and
the directed bench runs (`make directed-runs`). The stepping is built
after the base revision's sign-off run, whose parasitics its ECO reads. It
took 7 hours 11 minutes at 8 threads for commit 9dcda85 (run C17). Of its
17 steps 15 passed, and the stepping's sign-off and the multicast latency
check failed on listed misses.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make grt`, `make route`, `make route-repair` and `make route-repair2` (the
first and second rounds of the repair on the routed extraction, the second
ending with the ECO in passes on its own extraction), `make route-size` (the
sizing of the cells on the paths still short of setup, which ends with the
same ECO; `make final` takes it, and `ROUTED_DB=...` selects another
database), `make final`, `make endpoint-report` (the worst setup path into
named registers on a routed database and its extraction),
`make handoff`, `make image` (placement picture), `make route-image` (routed
picture), and `make rc-fit`, which fits the flow's wire RC to a routed run's
sign-off extraction. Results go to `build/numbat_tm-base/`
(`FLOW_VARIANT` selects another folder).

Tools used where they are installed: the `signoff` command (the project's
sign-off; only its SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts
with OpenROAD and Yosys (with `read_slang`), Verilator, Icarus Verilog, KLayout
and the sky130A kit (sky130_fd_sc_hd and sky130_sram_macros). `.ci/run`
installs `make`, `rsync` and `xvfb` from Debian's packages when they are missing.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `model/`, `tb/` | Reference model and self-checking testbench; four-state reset and scan shift benches |
| `flow/` | Settings by stage, constraints by mode (`flow/sdc/`), Tcl stages (`flow/scripts/`) |
| `eco/` | The stepping ECO on the routed base database, and its hold-buffer area check |
| `signoff/` | Sign-off configurations of both revisions, locked limits, pending list |
| `scripts/` | Project checks that the sign-off command does not make |
| `tests/cases/` | Test inputs written by the project |
| `runs/` | Run table, records and layout pictures |
