# Kadina-HSN

Kadina is the hit-record compaction and scatter network of the GPU's ray-tracing core. It takes
hit records from the sort unit on two 256-bit record lanes, holds them in a record buffer of
eight 256x128 SRAMs, and packs each warp's records contiguously into four 256x256 staging SRAMs
through a 16-lane, 64-bit Benes network. The register file drains the staging SRAMs on a 512-bit
port. The block is one flat ASAP7 level (`kadina`) at 1.0 GHz with twelve SRAM macros, and its
power grid is fed from the real bumps. It was planned at about 50,000 cells; at 16 lanes it has
about 145,000 (see the specification, Size).

![Routed design](doc/images/routed.png)

The layout of run N1 (the RTL of commit `4e3aab8`, flow of `e464eab`, 423.4 x 220.4 um) after
its ECO stages: its `signoff.gds`, drawn by `scripts/gds_picture.py` with the signal layers M2 to
M7 only: M2 blue, M3 green, M4 red, M5 purple, M6 orange, M7 cyan. The wide regular stripes are
the power grid's M6 and M7 straps. The twelve macros stand along the north edge in mirrored
pairs, and the dense M6 band below them carries the record and staging words between the macros
and the logic. The ECO route ended with no violation in its eighth iteration.

## Targets and results

Figures name their run (see Runs, the table of runs). The RTL was frozen at commit `ae7cc16` and
changed once since, at `4e3aab8`: the register reset now reaches the record lanes and the index
port through a synchronizer and closes their readies at a clock edge (Port reset: the register
reset at the record lanes and the index port). Run N1 takes `4e3aab8` from synthesis through
every stage of the flow of `e464eab` to `signoff.odb` and its GDS, and was judged by sign-off's
layout, timing and logic checks (Port reset record, run N1); its figures lead the table. The
figures in brackets are of runs of `ae7cc16`: V1, that RTL's newest layout through every stage
(Sign-off checks of run V1), W6, its last whole sign-off run (Whole sign-off run W6), and the
trees, routes and trials that the table of runs lists with their records.

| target | limit | measured | run | state |
|---|---|---|---|---|
| Warp rate, `+test=throughput` | at most 10 cycles a warp | 9.95 | M7, the function run of `4e3aab8` with the bench of `1733bfc` (and the earlier function run of `4e3aab8`, W6) | met |
| Endless stream, `+test=stream` | shown beside the target | 17.81 cycles a warp | M7 (and the earlier function run of `4e3aab8`, W6) | lane-bound, see specification |
| Sustained one warp every 10 cycles, `+test=sustained` | passes | passes | M7 (and the earlier function run of `4e3aab8`, W6) | met |
| Index beat to first staging word | at most 17 cycles | 16 | `make latency` on `4e3aab8` (and W6) | met |
| Bench on RTL, synthesized and routed netlists | all pass | 16 of 16 bench items on RTL with the bench of `1733bfc`, whose `bist` runs also cut BIST runs by core resets; gatesim 24 of 24 on the synthesized, placed and final netlists with the bench before those cases (W6: the same) | M7; N1 | met on RTL; the new `bist` cases not yet run on the netlists |
| Coverage | 90% lines and branches | 99.8% lines, 99.7% branches | M7 (and the earlier function run of `4e3aab8`, M6, W6) | met |
| Mutants | 85% of 30, 70% of 20 in control | 27 of 30, 19 of 20; four survivors traced in the verification note | M7 (the earlier function run of `4e3aab8`: the same; M6, W6 and `fc0476f`: 26 of 30) | met |
| Four-state reset check | no unknown control output | none | `make xcheck` on `4e3aab8` (and W6) | met |
| Cells | 150,000 logic cells at most (1.5 x 100,000) | 144,490 (143,911 without buffers), 29,420 flops | N1 synthesis (W6: 144,479 and 29,418) | met |
| Outline | 2:1 at 48% starting utilization | 423.4 x 220.4 um (93,317 um2), 46.5% after the snap to the bump grid | N1 floorplan (and W6) | met |
| Placed setup at SS, 1.0 ns, scan flops in | WNS no worse than -50 ps | -14.2 ps after scan stitching, -60.6 ps placed before it (W5 and W6: -0.2 and -33.7 ps) | N1 | met |
| Equivalence, routed netlist to synthesized netlist and RTL | proved | pass: N1's final netlist equals its synthesized netlist (equiv, 6 of 6) and the RTL (rtl, 7 of 7), with scan_en at 0; 7 of 91,191 RTL compare points, in the bank picker's open rows, rest on 20,000 random cycles (W6: 7 of 91,185) | N1 (and W6) | met |
| Scan shift through every chain | intact | pass, 16 chains, 29,414 flops, 2,084 shift cycles (V1: 29,412 flops) | `make check-scan` on N1 (and V1, F2, F1, R10) | met |
| SLVT share | at most 28% | 7.02% (13,454 of 191,776 cells) | `make check-slvt` on N1 (V1: 7.05%) | met |
| Global routing | no overflow | 0 overflow, 2,308,435 um (R9: 2,304,375 um) | N1 | met |
| Setup and hold after the tree, placement estimates | no miss | setup SS -39.7 ps; hold SS -31.2 ps, FF -47.9 ps (C10: -34.9, -48.5 and -54.9 ps) | N1 | open |
| Setup and hold, both modes, extracted | no miss | setup SS -146.4 ps (370 endpoints, the pick loop), met at TT (+50.2 ps) and FF (+99.0 ps); hold SS -23.9 ps (57 endpoints), TT -28.1 ps (186), FF -40.6 ps (444), the same in the shift mode, at scan inputs (V1: setup SS -152.1 ps on 627 endpoints, TT +11.7 ps; hold SS -19.9 ps, TT -25.9 ps, FF -40.4 ps) | N1 | open |
| Clock tree | slew at most 60 ps at TT; port skew at most 50 ps | no flop clock pin over 60 ps at TT, worst 40.8 ps; port skew of `clk_core` 84.8 ps at SS (5 of 1,276 port registers over), 81.0 ps at TT (2), 78.7 ps at FF (2); `clk_reg` 11.6 ps against 250 ps; the reset synchronizer's second stage, clocked early on purpose, is listed as clocked apart | V1 (F2: the same within 0.04 ps; F1, the same tree routed before: 73.4 ps at SS, 56.3 ps at TT, 46.4 ps at FF) | slew met, port skew open; N1's clocks check had not ended when this README was written |
| Slew and capacitance | Liberty and SDC limits | 13 pins over 320 ps at SS (worst 415.9 ps), 11 at TT, 14 at FF; 1 output over its capacitance at every corner (24.38 fF at most, against 23.04 fF); every port meets a buffer (V1: 18, 12 and 18 pins, worst 337 ps; 1 output at 26.35 fF) | N1 | open |
| Detailed routing, DRC, LVS | clean | the ECO route converged in its eighth iteration (79,121, 15,232, 12,847, 512, 21, 4, 4, 0 violations; 3 hours 37 minutes at 14 threads, 1,955,635 um); sign-off's routing, drc and lvs checks pass every item (no marker, short or open; drc on its default sample of 198 of 989 windows) | N1 (and V1, F2, F1, D1) | met |
| Idle power against sustained power | at most 15% | 12.0% at TT, where sign-off measures power (5.50 mW against 45.83 mW); 20.0% at SS (8.15 against 40.73 mW), printed beside it and not judged | `make check-power` on N1 with its sign-off parasitics (V1: 12.2% and 20.2%); split by cell in Idle power: where it goes | met at TT; SS over, listed |
| IR drop, both rails fed only at their bumps | at most 2.4% at the peak power (3% at 1.25 times it) | 1.73% on VSS (12.1 mV), 1.61% on VDD, at 138.8 mW on the peak workload at TT (W6I: 1.71%, 11.98 mV) | N1 (`signoff run --only power,ir`) | met |
| Floorplan, pin sides, bump map as used | as planned | pass | `make check-floorplan` in CI of `6728371` | met |
| `signoff run --early` on the placed database | passes | pass (PARTIAL) | CI of `6728371` | met |

## State

The design is **not signed off**. Run N1, the layout of `4e3aab8` through every stage of the
flow, went to sign-off's structure, routing, drc, lvs, slack, electrical, clocks, equiv,
rtl, gatesim, crossings, power and ir checks, in `--only` runs from a worktree of `6728371`
(Port reset record, run N1): structure, routing, drc, lvs, equiv, rtl, gatesim, crossings,
power and ir pass, and slack and electrical are open; the clocks check had not ended when this
README was written. Every miss stands in `signoff/pending` with its
figure. No whole run has been made on N1; the last one, W6 of `ae7cc16`, ended `SIGNOFF FAIL`.
The RTL of `4e3aab8` passes sign-off's function group (lock, design, bench, coverage, mutants)
with the bench of `1733bfc` (run M7).

- RTL freeze was declared at commit `ae7cc16` (specification, section RTL freeze), and the RTL
  changed once since, at `4e3aab8`, for a failing test: with `rst_reg_n` alone a sender that
  sees the readies through 300 ps counted beats that the block refused. The outline
  is 423.4 by 220.4 um (93,317 um2), from the 48% starting utilization (runs W5 and W6).
  A later RTL change needs a reason from a report, a review finding or a failing test.
- Open: timing of N1. Its ECO stage met hold on its own estimate (+5.1 ps at SS, +5.0 ps at FF)
  and brought setup at SS from -179.7 to -98.3 ps there, but the ECO route, which routes every
  signal net again, left setup at SS at -195.4 ps and hold at -23.9 ps at SS and
  -40.6 ps at FF on the flow's extraction, and the threshold voltage stage brought setup to
  -146.4 ps. Sign-off reads the same: setup -146.4 ps at SS on 370 endpoints, met at TT and FF;
  hold -23.9 ps at SS (57 endpoints), -28.1 ps at TT (186) and -40.6 ps at FF (444), at scan
  inputs in the Benes network, the bank picker and the index expander; 13 slew pins at SS (worst
  415.9 ps) and one output over its capacitance (24.38 fF against 23.04 fF). Threshold voltage
  swaps cannot add delay, and a buffer or a larger cell moves wires: hold, slew and capacitance
  need another ECO round, and the flow has no ECO route yet that keeps the untouched wires and
  ends clean (next item).
- Closed: the full RTL at 16 lanes with every unit and macro, its bench on RTL and on the
  synthesized, placed and final netlists of `4e3aab8` (on the netlists without the `bist` runs'
  reset cases), coverage and mutants, the warp rate (9.95
  cycles a warp), the reference and cycle models, the latency probe, the four-state reset check,
  the size bar, equivalence of the final netlist with the synthesized netlist and the RTL, scan
  shift through all 16 chains of the final netlist, the constraints of both modes (sdc,
  constrained, exceptions and crossings pass in W6; sdc, constrained and exceptions also in an
  early run on the synthesis of `4e3aab8`, and crossings on N1), placement, macros, the supply
  grid's connections and static drop, the SLVT share, global routing without overflow, and the
  flow's whole route to GDS: N1 passes sign-off's routing, drc and lvs checks, as F1, F2
  and V1 of `ae7cc16` and D1 did.
- The flow ends with two ECO stages on the routed database. The first (`flow/eco.tcl`,
  `flow/eco_route.tcl`) moves the clock pins of port registers far from their mean arrival, adds
  port buffers and repairs slew, capacitance, setup and hold on the extracted wires. By default it
  then removes every signal wire and routes the whole design again (3 hours 58 minutes at 14
  threads in N1), since D1E's route with the untouched wires kept stopped twice on `DRT-1231`;
  each such route has moved setup at SS by tens of picoseconds and lengthened the repaired hold
  paths again. With `HOLD_WIRES=1` it routes only the open nets in a scratch session in which
  every other wire is a fixed shape, and splices their wiring into the repaired DEF. On H1's
  9,116 open nets the router's first two iterations took 13 and 14 minutes, but from its twelfth
  iteration on it stayed between 124 and 198 violations on M2, near held wires, and H1 ended with
  the machine before its route did; whether such a route ends clean is not known. The second
  (`flow/eco_vt.tcl`, `make eco-vt`) swaps cells between LVT and SLVT only, on the failing setup
  paths and at the drivers of slew and capacitance misses, checks that no net, footprint or place
  changed, and writes `signoff.odb` in about 6 minutes. On N1 it gained 49.0 ps of setup at SS
  (-195.4 to -146.4 ps on the flow's extraction) and 23 of the 48 slew pins that the flow counts,
  with the same wires.
- Open: setup at SS in the bank picker's pick loop (-146.4 ps on 370 endpoints in N1, -152.1 ps on 627 in V1). On V1 of `ae7cc16`, with
  ideal clocks, the loop still missed by 86.7 ps on its logic and wires, and its control branch
  missed in both directions, so no clock offset between the picker's branches closes it (Setup
  misses by clock branch). A placement region for the picker made placed timing worse (trials L1
  and L2), and making the late clock gates' trees SLVT made hold worse (trial V2). A change of the
  loop's logic (branch `pick-grant`, commit `bc36b60`, runs K0 to K3 in Bank picker
  restructuring) grants from the pairs of reads that share a bank, decoded from the entry
  registers. A proof with ABC shows it equal to the frozen picker in every state that keeps two
  invariants of the reachable ones, and on the picker alone without wires it gains 263 ps.
  Placed on the chip it did not help: the loop into `blocked` read -53.0 ps against -33.7 ps for
  the frozen picker, since buffering the earlier grant across the spread picker takes the gain
  back, and sign-off's mutant draw caught 25 of 30 with it (85% needed). It stays off the main
  line. The loop still needs about 90 ps at SS from a floorplan or placement that brings the
  picker's sources and loads together.
- Idle power is judged at the typical corner, where sign-off measures power: on N1 it is 12.0%
  there and 20.0% at SS (100 C, where leakage is about nine times TT's; V1: 12.2% and 20.2%); see
  Idle power: where it goes, section The corner. The SS figure is over the cap and stays listed
  as a weakness (`idle_power_slow_corner` in `signoff/pending`).
- The floorplan stage holds the outline fixed at RTL freeze (423.4 by 220.4 um) and stops when a
  netlist fills more of its core than the 48% starting utilization, so that the bump map stays as
  committed.
- Kadina is one flat level, so there is no flat timing across a hierarchy to write.
- CI runs the flow with placement driven by wire length only and without setup repair, to save
  time; the physical runs use timing-driven placement, the stage's default. The flow runs beside
  the function checks. CI of `6728371` passed in 42 minutes 26 seconds. The commits after it
  change only documents and records, and sign-off's lock and design checks pass on them.

## Documents

In `doc/`, in reStructuredText:

- Kadina-HSN specification: the design, units, pipeline and latency, memories, clocking and
  resets, floorplan, power grid, scan and BIST.
- Kadina-HSN interface: every port and register, and the outcome wherever requests meet.
- Design review: the review findings with their fixes and the tests that cover them.
- Throughput model: the cycle model, the sizes it fixed, and how the frozen RTL departs from it.
- Verification: the benches, coverage, mutants and the project's own checks.

In `runs/`: Runs, the table of runs, and a record of each run that decided something.

## Tools

The project needs the tools of this machine on `PATH`: `signoff` (the sign-off command; only its
SIGNOFF PASS signs the design off), Verilator 5, Icarus Verilog 13, Yosys with `read_slang`,
OpenROAD, KLayout and Python 3 with NumPy, and the ASAP7 platform in `$FLOW_HOME/platforms/asap7`.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, the DEF splice tests, unit testbenches, the latency probe, the four-state reset check, `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement, `signoff run --early` on the placed database, and the floorplan check |
| `make units` | unit testbenches of the datapath units, BIST and register bridge |
| `make model` | reference model tests and the cycle model report |
| `make bench` | the top-level testbench under sign-off (`--only lock,design,bench`) |
| `make place` | synthesis, floorplan, power grid and placement in `build/flow` |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | the placed design against the floorplan and scan targets |
| `make signoff` | every stage to GDS, the whole sign-off run, then the own checks (latency, four-state, scan shift, SLVT share, clock, idle power, IR maps) |
| `make route`, `make eco` | the clock tree and the route to `routed.odb` (`GRT_REPAIR=1` repairs setup and hold on the global route first), then the ECO repair and its route to `final.odb` |
| `make eco-vt`, `make gds` | threshold voltage swaps on the routed `final.odb` (no wire moves) to `signoff.odb`, which sign-off reads, and its GDS |
| `make check-scan` | scan shift simulation through every chain of `build/flow/signoff.v` |
| `make clock-branches` | an analysis: setup and hold slack at SS by clock-tree branch, with the tree's clocks and with ideal clocks, on the final database and a slow-corner extraction (`BRANCH_SPEF=`) |
| `make check-power` | idle against sustained standard-cell power on the final database at the typical corner (judged) and the slow corner (printed), with the last sign-off run's parasitics (`CHECK_SPEF=` another run's), and the largest shares of the idle figure by clock root and unit |
| `scripts/route_markers_by_cell.py` | the detailed router's M2 markers by the cell under them |

`build/` is a link to a folder under `/var/cache`, made by hand; CI starts without it.
