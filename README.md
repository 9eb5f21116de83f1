# Kadina-HSN

Kadina is the hit-record compaction and scatter network of the GPU's ray-tracing core. It takes
hit records from the sort unit on two 256-bit record lanes, holds them in a record buffer of
eight 256x128 SRAMs, and packs each warp's records contiguously into four 256x256 staging SRAMs
through a 16-lane, 64-bit Benes network. The register file drains the staging SRAMs on a 512-bit
port. The block is one flat ASAP7 level (`kadina`) at 1.0 GHz with twelve SRAM macros, and its
power grid is fed from the real bumps. It was planned at about 50,000 cells; at 16 lanes it has
about 145,000 (see the specification, Size).

![Routed design](doc/images/routed.png)

The routed layout of run N1 (the RTL of commit `4e3aab8`, flow of `e464eab`, 423.4 x 220.4 um)
as its route stage left it, before the ECO stages: `routed.def` streamed to GDS by
`scripts/write_gds.py` and drawn by `scripts/gds_picture.py` with the signal layers M2 to M7
only: M2 blue, M3 green, M4 red, M5 purple, M6 orange, M7 cyan. The wide regular stripes are the
power grid's M6 and M7 straps. The twelve macros stand along the north edge in mirrored pairs,
and the dense M6 band below them carries the record and staging words between the macros and
the logic. The router ended with no violation in its eighth iteration.

## Targets and results

Figures name their run (see Runs, the table of runs). The RTL was frozen at commit `ae7cc16` and
changed once since, at `4e3aab8`: the register reset now reaches the record lanes and the index
port through a synchronizer and closes their readies at a clock edge (Port reset: the register
reset at the record lanes and the index port). The function figures below are of `4e3aab8`, and
every layout and sign-off figure before run N1 is of `ae7cc16`. Run W6 is
the last whole sign-off run, in both modes (Whole sign-off run W6), on a tree without timing
repair. Run R10 is the routed layout of the repaired tree B8 (Sign-off checks of run R10), and R12
routes the tree C10 through the router's first three iterations (Sign-off checks of run R12). Run D1
takes R12's global route through the router to a route without violations (Sign-off layout checks of run D1).
The ECO stage repaired D1 on its extracted wires (run D1E); D1E's route, which kept the untouched
nets' wires, stopped twice on `DRT-1231` without a result. Run F1 uses the ECO route stage as it
now stands: the stage removes every signal wire of the repaired database and routes it
again in full. F1 is judged by sign-off's slack, electrical, routing, drc, lvs and clocks
checks (Sign-off checks of run F1). Run F2 repeats the ECO on F1's route
with hold, slew and capacitance repair only, and is judged by the same checks
(Sign-off checks of run F2). Run V1, the newest of `ae7cc16`, is F2's route after the threshold voltage stage
(`make eco-vt`), which swaps cells between LVT and SLVT and moves no wire; sign-off now reads its
`signoff.odb` (Sign-off checks of run V1). Trials L1 and L2 held the bank picker in a placement
region and made placed timing worse (Placement of the full design), and runs K0 to K3 placed a candidate
picker whose grant is built from bank pairs (Bank picker restructuring). Trial G1 tried the repair on the global route instead
(Routing of the full design), Setup misses by clock branch splits the setup misses of F1, F2 and V1
by clock branch, and Idle power: where it goes splits R10's idle power by clock root and unit.
The databases of F2 and V1 went with the machine. Run K0 rebuilt `ae7cc16` and repeated D1's
route exactly, and run H1 took K0's route through the ECO stage with a new route that holds every
untouched wire (Routing of the full design, runs K0 and H1). The machine was replaced again before
H1's route ended, and no figure in the table below comes from it. Run N1 lays out `4e3aab8` from
synthesis with the flow of `e464eab` (Port reset record, run N1): placed, scan-stitched, its tree
built and routed globally without overflow (setup at SS -139.6 ps and hold -85.8 ps at the global
route, against -234.8 and -123.4 ps for the frozen RTL's tree in R12). Its detailed route
converged in its eighth iteration (3 hours 54 minutes at 14 threads), and sign-off's structure,
routing, drc, lvs, slack, electrical, equiv, gatesim and crossings checks were run on that route
before the ECO stages (Port reset record, run N1); its clocks check had not ended when this
README was written. Its ECO stage has run (setup at SS -179.7 to -98.3 ps
and hold -92.7 to +5.1 ps on its estimate); its ECO route, threshold voltage stage and GDS, and
sign-off of the result, have not.

| target | limit | measured | run | state |
|---|---|---|---|---|
| Warp rate, `+test=throughput` | at most 10 cycles a warp | 9.95 | function run of `4e3aab8` (and W6) | met |
| Endless stream, `+test=stream` | shown beside the target | 17.81 cycles a warp | function run of `4e3aab8` (and W6) | lane-bound, see specification |
| Sustained one warp every 10 cycles, `+test=sustained` | passes | passes | function run of `4e3aab8` (and W6) | met |
| Index beat to first staging word | at most 17 cycles | 16 | `make latency` on `4e3aab8` (and W6) | met |
| Bench on RTL, synthesized and routed netlists | all pass | 16 of 16 bench items on RTL (function run of `4e3aab8`); gatesim 24 of 24 on the synthesized, placed and routed netlists of `4e3aab8` (N1, routed before the ECO stages) and on W6's | function run of `4e3aab8`, N1 placed and routed, W6 | met; N1's netlist after the ECO stages not yet run |
| Coverage | 90% lines and branches | 99.8% lines, 99.7% branches | function run of `4e3aab8` (and M6, W6) | met |
| Mutants | 85% of 30, 70% of 20 in control | 27 of 30, 19 of 20; four survivors traced in the verification note | function run of `4e3aab8` (M6, W6 and `fc0476f`: 26 of 30) | met |
| Four-state reset check | no unknown control output | none | `make xcheck` on `4e3aab8` (and W6) | met |
| Cells | 150,000 logic cells at most (1.5 x 100,000) | 144,490 (143,911 without buffers), 29,420 flops | N1 synthesis (W6: 144,479 and 29,418) | met |
| Outline | 2:1 at 48% starting utilization | 423.4 x 220.4 um (93,317 um2), 46.5% after the snap to the bump grid | W6 floorplan | met |
| Placed setup at SS, 1.0 ns, scan flops in | WNS no worse than -50 ps | -14.2 ps after scan stitching, -60.6 ps placed before it (W5 and W6: -0.2 and -33.7 ps) | N1 | met |
| Equivalence, routed netlist to synthesized netlist and RTL | proved | pass; 7 of 91,185 RTL compare points by 20,000 random cycles (W6); on N1's placed netlist of `4e3aab8`, 7 of 91,191; N1's routed netlist before the ECO stages equals its synthesized netlist (equiv) | W6, N1 placed and routed | met on W6; on N1 the routed netlist's comparison with the RTL (rtl) and the netlist after the ECO stages not yet checked |
| Scan shift through every chain | intact | pass, 16 chains, 83 to 1,956 flops, 29,412 flops | `make check-scan` on V1 (and F2, F1, R10) | met |
| SLVT share | at most 28% | 7.05% (13,489 of 191,215 cells) | `make check-slvt` on V1 (F2: 4.57%; F1: 4.51%) | met |
| Global routing | no overflow | 0 overflow, 2,304,375 um | R9 (R10 routes its global route) | met |
| Setup and hold after the tree, placement estimates | no miss | setup SS -32.1 ps; hold SS -69.0 ps, FF -56.0 ps (B8); with the stage of `8993297`, setup -34.9 ps, hold SS -48.5 ps, FF -54.9 ps (C10) | B8, C10 | open |
| Setup and hold, both modes, extracted | no miss | setup SS -152.1 ps (627 endpoints, the pick loop), met at TT (+11.7 ps) and FF; hold SS -19.9 ps (8 endpoints), TT -25.9 ps (66), FF -40.4 ps (372), the same in the shift mode, all in the bank picker | V1 (F2 before the swaps: setup SS -195.8 ps on 1,426 endpoints, hold the same; F1: setup SS -141.3 ps, TT -3.2 ps; hold SS -60.2 ps, FF -51.6 ps); N1 routed before its ECO stages: setup SS -179.7 ps (791 endpoints, the pick loop), TT +71.9 ps, FF +117.5 ps; hold SS -92.7 ps (1,127 endpoints), TT -90.3 ps, FF -94.1 ps (3,958), worst at scan inputs in the staging writer | open |
| Clock tree | slew at most 60 ps at TT; port skew at most 50 ps | no flop clock pin over 60 ps at TT, worst 40.8 ps; port skew of `clk_core` 84.8 ps at SS (5 of 1,276 port registers over), 81.0 ps at TT (2), 78.7 ps at FF (2); `clk_reg` 11.6 ps against 250 ps; the reset synchronizer's second stage, clocked early on purpose, is listed as clocked apart | V1 (F2: the same within 0.04 ps; F1, the same tree routed before: 73.4 ps at SS, 56.3 ps at TT, 46.4 ps at FF) | slew met, port skew open |
| Slew and capacitance | Liberty and SDC limits | 18 pins over 320 ps at SS (worst 337 ps), 12 at TT, 18 at FF; 1 output over its capacitance at every corner (26.35 fF at most, against 23.0 fF); every port meets a buffer | V1 (F2: 90, 14 and 18 pins, worst 354 ps; F1: 346, 80 and 81 pins); N1 routed before its ECO stages: 54, 32 and 25 pins (worst 443 ps at SS), 2 outputs over their capacitance (27.9 fF at most) | open |
| Detailed routing, DRC, LVS | clean | router converged in its eighth iteration (76,522, 15,362, 12,448, 458, 22, 3, 3, 0 violations; 3 hours 10 minutes at 14 threads, 1,981,758 um); sign-off's routing, drc and lvs checks pass every item (no marker, short or open; drc on its default sample of 198 of 989 windows) | F2, and V1 with the same wires (F1 and D1: the same, in 3 hours 12 and 3 hours 10 minutes); N1 before its ECO stages: converged in its eighth iteration (3 hours 54 minutes, 1,935,340 um), routing, drc and lvs pass | met |
| Idle power against sustained power | at most 15% | 12.2% at TT, where sign-off measures power (5.57 mW against 45.84 mW); 20.2% at SS (8.21 against 40.74 mW), printed beside it and not judged | `make check-power` on V1 with sign-off's parasitics of V1 (F2: 12.0% and 19.4%; F1: 12.1% and 19.4%); split by cell in Idle power: where it goes | met at TT; SS over, listed |
| IR drop, both rails fed only at their bumps | at most 2.4% at the peak power (3% at 1.25 times it) | 1.71% (11.98 mV); maps by `make check-ir` | W6I (`signoff run --only ir` on W6 with the grid's sources) | met |
| Floorplan, pin sides, bump map as used | as planned | pass | `make check-floorplan` in CI of `9f384c4` | met |
| `signoff run --early` on the placed database | passes | pass (PARTIAL) | CI of `9f384c4` | met |

## State

The design is **not signed off**. The last whole run, W6, ended `SIGNOFF FAIL` with routing, drc,
lvs, slack, clocks, electrical, ir (on stale power sources; W6I passes) and record open. The
checks of V1, the newest layout through every stage of the flow (`--only slack,electrical,routing,lvs,drc` and `--only
clocks`), ended `SIGNOFF PARTIAL`: routing, drc and lvs pass, slack and electrical are open,
and the clocks check is open on the port skew of `clk_core`. Every miss stands in `signoff/pending` with its figure.
These sign-off figures are of `ae7cc16`. The RTL of `4e3aab8` passes sign-off's function group
(lock, design, bench, coverage, mutants). Its layout, run N1, has been through sign-off's layout,
timing and logic checks only as routed before the ECO stages: structure, routing, drc, lvs,
equiv, gatesim and crossings pass, and slack and electrical are open (setup at SS -179.7 ps, hold
-92.7 ps at SS and -94.1 ps at FF, 54 slew pins at SS), figures that the ECO stages exist to
repair.

- RTL freeze was declared at commit `ae7cc16` (specification, section RTL freeze), and the RTL
  changed once since, at `4e3aab8`, for a failing test: with `rst_reg_n` alone a sender that
  sees the readies through 300 ps counted beats that the block refused. The outline
  is 423.4 by 220.4 um (93,317 um2), from the 48% starting utilization (runs W5 and W6).
  A later RTL change needs a reason from a report, a review finding or a failing test.
- Open: the layout of `4e3aab8`. Run N1 is routed and repaired by the ECO stage (`eco.odb`);
  its ECO route (every signal net routed again, about 3 to 4 hours at 14 threads), threshold
  voltage stage, GDS and sign-off of the result are still to run. Until then the table's layout,
  timing, clock and electrical figures are V1's, of `ae7cc16`, with N1's routed figures beside
  them where they were measured.
- Closed: the full RTL at 16 lanes with every unit and macro, its bench on RTL (and on the
  synthesized and routed netlists of `ae7cc16`), coverage and mutants, the warp rate (9.95 cycles a warp), the
  reference and cycle models, the latency probe, the four-state reset check, the size bar,
  equivalence of the routed netlist, scan shift through all 16 chains of the routed netlist, the
  constraints of both modes (sdc, constrained, exceptions and crossings pass in W6; sdc,
  constrained and exceptions also in an early run on the synthesis of `4e3aab8`), placement,
  macros, the supply grid's connections and static drop, the SLVT share, global routing
  without overflow, and the flow's whole route to GDS: F1, F2 and V1 pass sign-off's routing,
  drc and lvs checks, as D1 did.
- The flow ends with two ECO stages on the routed database. The first (`flow/eco.tcl`,
  `flow/eco_route.tcl`) moves the clock pins of port registers far from their mean arrival, adds
  port buffers and repairs slew, capacitance, setup and hold on the extracted wires. By default it
  then removes every signal wire and routes the whole design again (3 hours 10 minutes at 14
  threads in F2), since D1E's route with the untouched wires kept stopped twice on `DRT-1231`,
  and each such route moved setup at SS by tens of picoseconds. With `HOLD_WIRES=1` it routes
  only the open nets in a scratch session in which every other wire is a fixed shape, and splices
  their wiring into the repaired DEF. On H1's 9,116 open nets the global route took 5 minutes
  and the detailed router's first two iterations 13 and 14 minutes (D1E: 70 each at eight
  threads), but from its twelfth iteration on it stayed between 124 and 198 violations on M2,
  near held wires, and H1 ended with the machine before its route did. Whether such a route ends
  clean and keeps the ECO's estimate (setup -112.0 ps at SS, hold +7.0 ps at SS and +5.0 ps at
  FF) is not known. The second
  (`flow/eco_vt.tcl`, `make eco-vt`) swaps cells between LVT and SLVT only, on the failing setup
  paths and at the drivers of slew and capacitance misses, checks that no net, footprint or place
  changed, and writes `signoff.odb` in about 5 minutes. On F2 it gained 43.7 ps of setup at SS
  and 72 of the 90 slew pins at SS, with the same wires.
- Open: setup at SS, -152.1 ps on 627 endpoints in the bank picker's pick loop. With ideal clocks
  the loop still misses by 86.7 ps on its logic and wires, and its control branch misses in both
  directions, so no clock offset between the picker's branches closes it
  (Setup misses by clock branch). The cells on the worst path are SLVT now. A placement region for
  the picker made placed timing worse (trials L1 and L2), and making the late clock gates'
  trees SLVT made hold worse (trial V2). A change of the loop's logic (branch `pick-grant`,
  commit `bc36b60`, runs K0 to K3 in Bank picker restructuring) grants from the pairs of reads that share
  a bank, decoded from the entry registers. A proof with ABC shows it equal to the frozen picker in
  every state that keeps two invariants of the reachable ones, and on the picker alone without
  wires it gains 263 ps. Placed on the chip it did not help: the loop into `blocked` read -53.0 ps against -33.7 ps for the frozen
  picker, since buffering the earlier grant across the spread picker takes the gain back, and
  sign-off's mutant draw caught 25 of 30 with it (85% needed). It stays off the main line. The
  loop still needs about 90 ps at SS from a floorplan or placement that brings the picker's
  sources and loads together. Hold in the
  bank picker (-19.9 ps at SS on 8 endpoints, -40.4 ps at FF on 372): the ECO meets it on its
  estimate and each full route lengthens it again, and swaps cannot add delay. Slew on 18 pins at
  SS (worst 337 ps) and one output over its capacitance, whose drivers are SLVT already and need
  a larger cell, which moves wires. The port skew of `clk_core` (84.8 ps at SS, 81.0 ps at TT and 78.7 ps at FF against 50 ps;
  F1 read 73.4, 56.3 and 46.4 ps on the same tree before F2's route). On K0's route the ECO's
  new first step moved 16 late port registers up their own buffer chains and put 359 early ones
  behind 53 buffers, and left two picker registers 58 and 56 ps late for lack of setup slack; its
  effect on the routed port skew is not measured yet.
- Idle power is judged at the typical corner, where sign-off measures power: on V1 it is 12.2%
  there and 20.2% at SS (100 C, where leakage is about nine times TT's), against 12.0% and 19.4%
  on F2 before the SLVT swaps; see Idle power: where it goes, section The corner. The SS figure is over the
  cap and stays listed as a weakness (`idle_power_slow_corner` in `signoff/pending`).
- The floorplan stage holds the outline fixed at RTL freeze (423.4 by 220.4 um) and stops when a
  netlist fills more of its core than the 48% starting utilization, so that the bump map stays as
  committed.
- Kadina is one flat level, so there is no flat timing across a hierarchy to write.
- CI runs the flow with placement driven by wire length only and without setup repair, to save
  time; the physical runs use timing-driven placement, the stage's default. The flow runs beside
  the function checks. `.ci/run` in a clean clone of `16facac` with `CI=true` and an empty
  `HOME` passed all ten steps in 83 minutes 55 seconds at the lowest priority beside N1's
  detailed route (`e464eab`: 36 minutes 18 seconds beside N1's scan stage). The commits after it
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
