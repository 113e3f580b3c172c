# Numbat-TM

Numbat-TM is the subscriber traffic manager of the concentrator. It takes packet
descriptors from the classifier on a 64-bit valid/ready stream, replicates
multicast descriptors into one copy per member, queues every copy on its
subscriber's linked list in SRAM, and schedules 512 subscribers by deficit
round-robin with a token-bucket shaper each. Copies leave towards the buffer
reader on a 64-bit stream, and dropped copies release their packet handles. The
block is implemented in sky130hd at 79 MHz (12.66 ns) with ten SRAM macros.

![Routed design, run R13](runs/img/numbat_tm_route_r13.png)

The picture shows met1 to met3 of run R13's GDS (``make route-image``): the
ten SRAMs in two rows along the north and south edges and the logic in the
center band between them, spread under columns 2 to 4 over the band's full
height.

## Status

The design is **not signed off**. Run R10 took the RTL of commit 981d6dc
from placement to GDS with the SRAM clock pins moved after the register mean,
hold from the scan inputs repaired from the clock tree on, and one diode
round after detailed routing (`runs/route_r10.rst`). Both of its databases
were signed off with `--record`:

- **R10** (`make final`, the default chain): SIGNOFF OPEN. Setup misses by
  0.500 ns at the slow corner on 38 register paths in the search and enqueue,
  2 pins are over the transition limit and 1 over capacitance, and 87 nets
  break the antenna rule. Hold is met at every corner in both modes. Clocks,
  bench, coverage, mutants, gate-level simulation, equivalence, IR drop, DRC,
  LVS and routing pass.
- **R10n**, the detailed route before its diode round: SIGNOFF OPEN, setup
  -0.423 ns (33 endpoints), the same electrical pins, 269 antenna nets.

Run R11 (`runs/route_r11.rst`) found that the global-route stage of every
earlier run rerouted clock nets through met1 and met2 after moving clock
cells, and that its overflow checks read reports that were never written.
The stage now locks the clock cells while it legalizes and judges each route
by the router's own warning. Two functional faults in the enqueue's head
write buffer, found by a randomized bench, are fixed and have directed runs
(DR-62 to DR-64).

Run R12 (`runs/route_r12.rst`) took the current RTL through the flow as it
then stood: setup -0.730 ns (104 endpoints), hold -0.050 ns at tt on
scan-data inputs in the search, 4 transition pins and 71 antenna nets, with a
detailed route of 1 hour 49 minutes and a diode round of 2 hours.

Run R13 (`runs/route_r13.rst`) lowers the placement density from 0.45 to 0.35,
gives the global router larger reserves on met1 and met2 (0.30 and 0.25, so
that its estimate reads what the extraction finds: -0.838 against -0.801 ns),
and repairs hold once more at the end of the global-route stage. The
detailed route converged in 11 iterations and 27 minutes, and the whole
routing stage took 45 minutes against 3 hours 53 on R12. Signed off with
`--record`: SIGNOFF FAIL. Setup misses by 0.656 ns at ss (164 endpoints,
-31.8 ns in all), hold is met at every corner in both modes, 21 pins are
over the transition limit (scan-enable nets, up to 1.559 ns) and 1 over
capacitance, 43 nets break the antenna rule, and 37 register clock pins
behind four clock gates of the head write buffer are over the 150 ps clock
transition at tt (164 ps), which R12 met. Everything else passes. The repair
on R13's extraction estimated -0.269 ns, but its reroute stuck at 1,539
violations (R13r), so the repair stage stays out of the default chain. A
regrouping of the long clock leaves at the tree (R14) brought the worst
register clock pin at ss from 0.268 to 0.196 ns on the tree's estimate, and
its global route ended at -0.759 ns with hold met, once the stage's check of
clock nets on met1 and met2 no longer counted a short net's pin guides. It
is not yet routed and signed off, so it is off by default
(`CTS_LEAF_SLEW_LIMIT`). No
run is signed off; R13 is the best on setup, hold and antennas for the
current RTL, R10 the best on setup overall (-0.500 ns, older RTL).

The industrial stepping has no routed database on a current base. The table
gives the specification's targets against the latest measured results and
the run or commit that gave each (records in `runs/`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Dequeues per 1,000 cycles, 1 to 4 and 64 backlogged subscribers | at least 500 | 499.5, 500, 500, 500, 500 with a quantum of one 64-byte copy (the lone subscriber is held by its tokens), and the same with 1,518 bytes; two subscribers whose visits end on a copy that does not fit get 421.0 to 471.5 | bench, commit 3c7253f, listed miss (DR-47) |
| Copies per 1,000 cycles, sustained, pool full, after a drain | at least 1,000 | 1,000, 1,000, 1,000 | bench, commit 3c7253f |
| Unicast latency, empty eligible subscriber | at most 11 cycles | 9 | bench, commit 3c7253f |
| Multicast copy k latency | 11 + k | 10, 12 to 18 for an 8-member group behind dequeued, ineligible and dropped members; copies 4 to 7 at 16, 18, 19, 20 behind a member with a second copy or a short quantum; copy 14 of a 16-member group at 28 against 25 | bench, commit 3c7253f, listed misses (DR-45, DR-46) |
| Refill sweep within 1,024 ticks | every sweep credits | 5 of 18 sweeps credit nothing with four backlogged subscribers at the largest quantum (longest 1,177 ticks) | bench, commit 3c7253f, listed miss (DR-48) |
| Setup at ss 1.60 V 100 C, func | met | -0.656 ns (164 endpoints, -31.8 ns in all) on the current RTL; -0.730 ns on R12; best -0.500 ns (38 endpoints) on the RTL before the head write buffer fixes | R13, R12, R10 |
| Setup at tt and ff, func; setup in shift | met | met (+3.133 ns at tt, +4.003 ns at ff, +8.250 ns in shift) | R13 |
| Hold at ss, tt and ff, both modes | met | met at every corner in both modes (worst +0.012 ns, shift at ff); R12 missed by 0.050 ns | R13, R12 |
| Maximum transition and capacitance | 1.5 ns; Liberty limits | 21 pins over transition (worst 1.559 ns, scan-enable pins), 1 over capacitance (55.09 against 54.94 fF); R12: 4 and none | R13, R12 |
| Clock insertion at ss | 4.0 ns (section 12; aim of 2.5 ns missed) | 3.96 ns mean, 1.02 ns skew | R13 |
| Port skew at the port registers | 0.5 ns | 0.282 ns at ss | R13 |
| Clock transition | 150 ps at tt | 164 ps on 37 register clock pins behind four clock gates (R12 met it) | R13 |
| Utilization of the synthesized netlist | 45% | 45.4% (49,422 cells) | synthesis, commit 22c9fe9 (R12) |
| Outline, frozen at RTL freeze | about twice as wide as tall | core 3,739.80 x 1,830.56 um, die 3,760.04 x 1,852.32 um | R2 synthesis |
| Standard cells | about 36,000 planned | 49,422 after synthesis, 66,875 placed with buffers, taps, decap and diodes | commit 22c9fe9, R13 |
| Static IR drop per rail, fed at the met5 strap ends | at most 3% | 0.70% (12.6 mV) | R13 |
| Power on the workload | reported | 193.6 mW (estimate) | R13 |
| DRC, LVS, router | clean | 0, clean (SRAMs as black boxes), 0 | R13 |
| Antennas | clean | 43 nets after one diode round on the routed design, 267 before it (R12: 71) | R13, listed |
| Equivalence, RTL comparison, structure, crossings | pass | pass | R13 |
| Bench | every run passes | 12 of 12, and the 3 directed runs beyond the sign-off list (`make directed-runs`) | bench, commit 3c7253f; directed runs, commit c7ef6e0 |
| Gate-level simulation | every run passes on both netlists | 24 of 24 | R13 |
| Coverage, mutants | 90% of lines and branches; 26 of 30, 14 of 20 in control logic | 99.56% and 99.28%; 26 of 30 and 16 of 20 | commit 3c7253f |
| Scan shift through every chain | every bit at its chain's length | 8 chains pass on the stitched netlist | CI, commit 94f7e35 |
| Industrial stepping (ECO) | hold uncertainty 60 ps, 1.0 ns transition, at most 3% of cells, hold buffers under 8%, setup met | first round on R5 only: 763 cells changed (1.29%), no endpoint worse, hold +0.042 ns at ff, 50 pins still over a limit; not routed to the end | IT2, listed misses of IT1 stand |

Open items are listed in `signoff/pending` with their figures, and in the
design review (`doc/design_review.rst`) with their cases. The main ones are
setup after routing, where the global-route repair cannot reach the enqueue
paths into the free list, search and visit and the repair on the extraction
cannot yet be routed; the clock transition behind the head write buffer's
clock gates; 21 transition pins and 43 antenna nets; the multicast and
requeue cases DR-45 to DR-47; the refill stall DR-48; and the stepping ECO
on a base that meets its targets.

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
(`make scan-shift scan-shift-case`), and the directed bench runs beyond the
sign-off list (`make directed-runs`), which failed on the RTL of commit baa3f6b
before the head write buffer fixes. It took 21 minutes (9 steps passed) on a
clean clone of commit 7681ac0 on 15 cores, beside a detailed route.

`make signoff` rebuilds both revisions from a clean checkout: the base revision
to GDS and its hand-off views, the stepping ECO on the base's routed database
(`FLOW_VARIANT=it`, `eco/stepping.tcl`), the sign-off command on each
(`signoff/numbat_tm.toml`, `signoff/numbat_tm_it.toml`), and the project's own
checks of what the command does not measure: scan shift through every chain,
the four-state reset check, the floorplan and scan check, clock skew and
insertion delay at each corner (`make clock-report`), the stepping's
hold-buffer area (`make hold-area`) and the multicast copy-k latency
(`make multicast-latency`), each with its failing case, and the directed
bench runs (`make directed-runs`). The stepping is built
after the base revision's sign-off run, whose parasitics its ECO reads. It
takes several hours.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make grt`, `make route`, `make final`, `make handoff`, `make image` (placement
picture), `make route-image` (routed picture), `make rc-fit`, which fits the
flow's wire RC to a routed run's sign-off extraction, and `make route-repair`,
the repair on the routed extraction, which `make final ROUTED_DB=...` takes
in place of the routed database. Results go to `build/numbat_tm-base/`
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
