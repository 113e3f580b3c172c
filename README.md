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

The design is **not signed off**. The RTL mends four functional misses and
five faults found at the ports or in the layout (review findings DR-45 to
DR-48, DR-69 to DR-75 and DR-79): an ingress that stopped for good with
free nodes left, state readbacks older than their request, multicast copies
later than 11 + k, two backlogged subscribers below one dequeue every two
cycles, refill sweeps that lost their credit, a core reset that could change
a kept quantum, rate, fan-out or group word (in the RTL, and at the slow
corner through the clear pins of the clock-edge reset), and a drop handle
cleared with its valid bit. The constraints derate the SRAM setup and hold
checks by 10%, as their arcs. Every bench run, directed run and function
figure below is of the present RTL, and the one function check that misses
is mutants (25 of 30 against 26), whose five survivors over all modules
cannot change a port.

The last mend (DR-79, commit 5f7ee79) came from the layout. With the
clear-to-output arcs traced, which sign-off leaves out, the clock-edge copy
of the core reset reached the port-0 pins of the quantum, rate, fan-out and
group macros on run R19 up to 5.1 ns after the setup time of the next edge
at ss, behind a 7.3 ns buffer chain, so a reset during a write could still
write a kept word at a mixed address or mask. The copy now also disables
port 0 of those macros on a timed path. `make reset-check` requires that
path to meet setup and hold and the copy to hold `csb0` by case analysis.
It fails on R19 and passes on the placement of the present RTL (gate setup
+6.8 ns or more at ss, placement estimate).

The layout of the present RTL is run R20 (the committed flow from
synthesis). Its sign-off gave SIGNOFF OPEN with 27 checks passed, and only
the two listed items open: the mutants, and the command's reading of the
SRAM check derate (`tool:`). Setup is met at every corner in both modes
(+0.077 ns at ss), hold +0.030 ns at ff, no pin is over a transition or
capacitance limit, no net over the antenna ratio, and DRC, LVS, IR drop,
crossings, gate-level simulation and equivalence pass. `make reset-check`
passes at ss and ff (gate setup +6.3 ns or more, hold +1.0 ns or more). The
mean clock insertion at ss is 4.105 ns, 0.105 ns over the specification's
budget, which is listed. Run R19 is of the RTL before DR-79
(`runs/route_r19.rst`, `runs/route_r20.rst`).

The industrial stepping is not signed off. On R19 (run IT11) its ECO, now
with up to three rounds and a buffer halfway along a long single-load net,
met setup after its first round (+0.018 ns at ss) with hold met, but the
later rounds, which route only the changed nets around all the others,
sent 7 short nets in the search area round it (one at nine times its base
length). Its sign-off read setup -2.775 ns at ss on 10 endpoints and 69
pins over the 1.0 ns transition limit, all on those nets. Hold (60 ps at
every corner and mode), the frozen items, equivalence, DRC, LVS, antennas,
the 3% cell budget (1.82%) and the hold-buffer area (0.24%) passed. Routing those nets
again together with the local nets around them (run IT12) did not help, so
that change was taken out, and the cause is still open. The stepping must
be run again on R20 (`runs/route_r20.rst`).
The table gives the specification's
targets against the latest measured results and the run or commit that
gave each (records in `runs/`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Dequeues per 1,000 cycles, 1 to 4 and 64 backlogged subscribers, and pairs | at least 500 | 499.5, 500, 500, 500, 500 with a quantum of one 64-byte copy (the lone subscriber is held by its tokens), and the same with 1,518 bytes; 500.0 for each of twelve pairs of backlogged subscribers (quanta 65 to 1,518, 60- to 128-byte copies) | bench and directed runs `drr_pairs`, `drr_pairs_swept`, commit 50d3463 |
| Copies per 1,000 cycles, sustained, pool full, after a drain | at least 1,000 | 1,000, 1,000, 1,000 | bench, commit 50d3463 |
| Unicast latency, empty eligible subscriber | at most 11 cycles | 9 | bench, commit 50d3463 |
| Multicast copy k latency | 11 + k | met for every copy of groups of 8, 12, 15, 16, 24, 32, 64 and 100 distinct empty, eligible members (last copies at 18, 22, 25, 26, 34, 42, 74, 110), behind dequeued, ineligible and dropped members, and behind a member with a second copy or a short quantum | `make multicast-latency`, commit 50d3463 |
| Refill sweep within 1,024 ticks | every sweep credits | every sweep credits with four queues kept full at the largest quantum (longest 327 ticks in `test=shaping`), and the idle subscriber gets its rate | bench and directed run `refill_under_load`, commit 50d3463 |
| Setup at ss 1.60 V 100 C, func | met | +0.077 ns (R20: the second repair round kept +0.062 ns, and the sizing stage resized 31 cells); RTL before DR-79: +0.044 ns (R19) | R20, R19 |
| Setup at tt and ff, func; setup in shift | met | met (+3.449 ns at tt, +4.401 ns at ff, +8.071 ns in shift at ss) | R20 |
| Hold at ss, tt and ff, both modes | met | met at every corner in both modes (worst +0.030 ns, ff) | R20 |
| Maximum transition and capacitance | 1.5 ns; Liberty limits | none over either | R20 |
| Clock insertion at ss | 4.0 ns (section 12; aim of 2.5 ns missed) | 4.10 ns mean (over the 4.0 ns budget by 0.10 ns), 1.09 ns skew with the useful skew; R19: 3.97 ns | R20, R19 |
| Port skew at the port registers | 0.5 ns | 0.123 ns at ss in func (0.585 ns in shift, where the bar is 1.5 ns) | R20 |
| Clock transition | 150 ps at tt | 134 ps, worst register clock pin (R13: 164 ps on 37 pins before the leaf regrouping) | R20, R13 |
| Utilization of the synthesized netlist | 45% | 45.5% (50,530 cells) | synthesis of R20 |
| Outline, frozen at RTL freeze | about twice as wide as tall | core 3,739.80 x 1,830.56 um, die 3,760.04 x 1,852.32 um | R2 synthesis |
| Standard cells | about 36,000 planned | 50,530 after synthesis; 69,371 placed with buffers, taps, decap and diodes | R20 |
| Static IR drop per rail, fed at the met5 strap ends | at most 3% | 0.70% (12.6 mV) | R20 |
| Power on the workload | reported | 194.6 mW (estimate) | R20 |
| DRC, LVS, router | clean | 0, clean (SRAMs as black boxes), 0 | R20 |
| Antennas | clean | 0 nets | R20 |
| Equivalence, RTL comparison, structure, crossings | pass | pass | R20 |
| Bench | every run passes | 12 of 12, and the 8 directed runs beyond the sign-off list (`make directed-runs`), with assertions compiled | R20 sign-off, commit 5f7ee79 |
| Gate-level simulation | every run passes on both netlists | 24 of 24 | R20 |
| Coverage, mutants | 90% of lines and branches; 26 of 30, 14 of 20 in control logic | 99.59% and 99.17%; 25 of 30 (listed miss, the five survivors cannot change a port) and 17 of 20 | R20 sign-off |
| Scan shift through every chain | every bit at its chain's length | 8 chains pass on the stitched netlist | CI, commit 94f7e35 |
| Industrial stepping (ECO) | hold uncertainty 60 ps, 1.0 ns transition, at most 3% of cells, hold buffers under 8%, setup met | on R19: hold met at every corner in both modes (worst +0.035 ns), 1.82% of cells touched, hold buffers 0.24% of the cell area, taps, frozen items, equivalence, antennas, DRC, LVS pass; setup -2.775 ns at ss and 69 transition and 3 capacitance pins over, on 7 nets that the ECO's later rounds routed round the search area (not signed off) | IT11 (RTL before DR-79) |

Open items are listed in `signoff/pending` with their figures, and in the
design review (`doc/design_review.rst`) with their cases. The main ones are
the stepping on R20 and its sign-off, the mutants figure, the clock
insertion budget, and the command's reading of the SRAM check derate.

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
`drr_pairs_swept` failed on the RTL of commit 488e087 and pass on the present
RTL. CI took 25 minutes (11 steps passed) on a clean clone of commit 1211227
on 15 cores.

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
