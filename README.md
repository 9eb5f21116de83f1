# Kadina-HSN

Kadina is the hit-record compaction and scatter network of the GPU's ray-tracing core. It takes
hit records from the sort unit on two 256-bit record lanes, holds them in a record buffer of
eight 256x128 SRAMs, and packs each warp's records contiguously into four 256x256 staging SRAMs
through a 16-lane, 64-bit Benes network. The register file drains the staging SRAMs on a 512-bit
port. The block is one flat ASAP7 level (`kadina`) at 1.0 GHz with twelve SRAM macros, and its
power grid is fed from the real bumps. It was planned at about 50,000 cells; at 16 lanes it has
about 145,000 (see the specification, Size).

![Routed design](doc/images/routed.png)

The routed layout of run F2 (the frozen RTL of commit `ae7cc16`, clock tree C10; F1's route
repaired for hold, slew and capacitance by the ECO stage and routed again in full by the ECO
route stage of `71c97b1`, 423.4 x 220.4 um), drawn from its GDS by `scripts/gds_picture.py`
with the signal layers M2 to M7 only: M2 blue, M3 green, M4 red, M5 purple, M6 orange, M7 cyan. The wide regular stripes are the power
grid's M6 and M7 straps. The twelve macros stand along the north edge in mirrored pairs, and the
dense M6 band below them carries the record and staging words between the macros and the logic.
The router ended with no violation.

## Targets and results

Figures name their run (see `runs/runs.rst`). The RTL is frozen at commit `ae7cc16`. Run W6 is
the last whole sign-off run, in both modes (`runs/signoff_w6.rst`), on a tree without timing
repair. Run R10 is the routed layout of the repaired tree B8 (`runs/signoff_r10.rst`), and R12
routes the tree C10 through the router's first three iterations (`runs/signoff_r12.rst`). Run D1
takes R12's global route through the router to a route without violations (`runs/signoff_d1.rst`).
The ECO stage repaired D1 on its extracted wires (run D1E); D1E's route, which kept the untouched
nets' wires, stopped twice on `DRT-1231` without a result. Run F1 is the flow's last stage as it
now stands: the ECO route stage removes every signal wire of the repaired database and routes it
again in full. F1 is judged by sign-off's slack, electrical, routing, drc, lvs and clocks
checks (`runs/signoff_f1.rst`). Run F2, the newest routed layout, repeats the ECO on F1's route
with hold, slew and capacitance repair only, and is judged by the same checks
(`runs/signoff_f2.rst`). Trial G1 tried the repair on the global route instead
(`runs/routing.rst`), `runs/setup_by_branch.rst` splits the setup misses of F1 and F2 by clock
branch, and `runs/idle_power.rst` splits R10's idle power by clock root and unit.

| target | limit | measured | run | state |
|---|---|---|---|---|
| Warp rate, `+test=throughput` | at most 10 cycles a warp | 9.95 | W6 (bench in the whole run); CI of `9f384c4` | met |
| Endless stream, `+test=stream` | shown beside the target | 17.81 cycles a warp | W6 | lane-bound, see specification |
| Sustained one warp every 10 cycles, `+test=sustained` | passes | passes | W6 | met |
| Index beat to first staging word | at most 17 cycles | 16 | `make latency` on W6 | met |
| Bench on RTL, synthesized and routed netlists | all pass | 16 of 16 bench items; gatesim 24 of 24 | W6 | met |
| Coverage | 90% lines and branches | 99.8% lines, 99.7% branches | M6, W6 | met |
| Mutants | 85% of 30, 70% of 20 in control | 26 of 30, 19 of 20; five survivors traced in the verification note | M6, W6 | met |
| Four-state reset check | no unknown control output | none | `make xcheck` on W6 | met |
| Cells | 150,000 logic cells at most (1.5 x 100,000) | 144,479 (143,900 without buffers), 29,418 flops | W6 synthesis | met |
| Outline | 2:1 at 48% starting utilization | 423.4 x 220.4 um (93,317 um2), 46.5% after the snap to the bump grid | W6 floorplan | met |
| Placed setup at SS, 1.0 ns, scan flops in | WNS no worse than -50 ps | -0.2 ps after scan stitching, -33.7 ps placed before it | W5, W6 | met |
| Equivalence, routed netlist to synthesized netlist and RTL | proved | pass; 7 of 91,185 RTL compare points by 20,000 random cycles | W6 | met |
| Scan shift through every chain | intact | pass, 16 chains, 83 to 1,956 flops, 29,412 flops | `make check-scan` on F2 (and F1, R10) | met |
| SLVT share | at most 28% | 4.57% (8,730 of 191,215 cells) | `make check-slvt` on F2 (F1: 4.51%; R10: 3.10%) | met |
| Global routing | no overflow | 0 overflow, 2,304,375 um | R9 (R10 routes its global route) | met |
| Setup and hold after the tree, placement estimates | no miss | setup SS -32.1 ps; hold SS -69.0 ps, FF -56.0 ps (B8); with the stage of `8993297`, setup -34.9 ps, hold SS -48.5 ps, FF -54.9 ps (C10) | B8, C10 | open |
| Setup and hold, both modes, extracted | no miss | setup SS -195.8 ps (1,426 endpoints, the pick loop), met at TT (+12.2 ps) and FF; hold SS -19.9 ps (8 endpoints), TT -25.9 ps (65), FF -40.4 ps (369), the same in the shift mode, all on scan inputs | F2 (F1: setup SS -141.3 ps on 1,398 endpoints, TT -3.2 ps; hold SS -60.2 ps, TT -54.3 ps, FF -51.6 ps on 620; D1 before the ECO: setup SS -230.2 ps, hold SS -125.1 ps, FF -116.3 ps) | open |
| Clock tree | slew at most 60 ps at TT; port skew at most 50 ps | no flop clock pin over 60 ps at TT, worst 40.8 ps; port skew of `clk_core` 84.7 ps at SS (5 of 1,276 port registers over), 80.9 ps at TT (2), 78.7 ps at FF (2); `clk_reg` 11.6 ps against 250 ps; the reset synchronizer's second stage, clocked early on purpose, is listed as clocked apart | F2 (F1, the same tree routed before: 73.4 ps at SS, 56.3 ps at TT, 46.4 ps at FF) | slew met, port skew open |
| Slew and capacitance | Liberty and SDC limits | 90 pins over 320 ps at SS (worst 354 ps), 14 at TT, 18 at FF; 1 output over its capacitance at every corner (26.35 fF at most, against 23.0 fF); every port meets a buffer | F2 (F1: 346, 80 and 81 pins, worst 586 ps; R12: 259, 128 and 143 pins, 7 ports without a buffer) | open |
| Detailed routing, DRC, LVS | clean | router converged in its eighth iteration (76,522, 15,362, 12,448, 458, 22, 3, 3, 0 violations; 3 hours 10 minutes at 14 threads, 1,981,758 um); sign-off's routing, drc and lvs checks pass every item (no marker, short or open; drc on its default sample of 198 of 989 windows) | F2 (F1 and D1: the same, in 3 hours 12 and 3 hours 10 minutes) | met |
| Idle power against sustained power | at most 15% | 12.0% at TT, where sign-off measures power (5.50 mW against 45.67 mW); 19.4% at SS (7.81 against 40.21 mW), printed beside it and not judged | `make check-power` on F2 with sign-off's parasitics of F2 (F1: 12.1% and 19.4%; R10: 12.3% and 19.3%); split by cell in `runs/idle_power.rst` | met at TT; SS over, listed |
| IR drop, both rails fed only at their bumps | at most 5% | 1.71% (11.98 mV); maps by `make check-ir` | W6I (`signoff run --only ir` on W6 with the grid's sources) | met |
| Floorplan, pin sides, bump map as used | as planned | pass | `make check-floorplan` in CI of `9f384c4` | met |
| `signoff run --early` on the placed database | passes | pass (PARTIAL) | CI of `9f384c4` | met |

## State

The design is **not signed off**. The last whole run, W6, ended `SIGNOFF FAIL` with routing, drc,
lvs, slack, clocks, electrical, ir (on stale power sources; W6I passes) and record open. The
checks of F2, the newest routed layout (`--only slack,electrical,routing,lvs,drc` and `--only
clocks`), ended `SIGNOFF PARTIAL`: routing, drc and lvs pass, slack and electrical are open
(the clocks check is open on the port skew of `clk_core`). Every miss stands in `signoff/pending` with its figure.

- RTL freeze is declared at commit `ae7cc16` (`doc/specification.rst`, RTL freeze). The outline
  is 423.4 by 220.4 um (93,317 um2), from the 48% starting utilization (runs W5 and W6).
  A later RTL change needs a reason from a report, a review finding or a failing test.
- Closed: the full RTL at 16 lanes with every unit and macro, its bench on RTL and on the
  synthesized and routed netlists, coverage and mutants, the warp rate (9.95 cycles a warp), the
  reference and cycle models, the latency probe, the four-state reset check, the size bar,
  equivalence of the routed netlist, scan shift through all 16 chains of the routed netlist, the
  constraints of both modes (sdc, constrained, exceptions and crossings pass in W6), placement,
  macros, the supply grid's connections and static drop, the SLVT share, global routing
  without overflow, and the flow's whole route to GDS: F1 and F2, each an ECO's repaired
  database routed again in full, pass sign-off's routing, drc and lvs checks, as D1 did.
- The flow ends with an ECO on the routed database (`flow/eco.tcl`, `flow/eco_route.tcl`): a
  buffer on each port that meets logic directly, slew, capacitance, setup and hold repair on the
  extracted wires, then a second route. D1E's route kept the untouched nets' wires and stopped
  twice on `DRT-1231` in the router's third iteration; the ECO route stage now removes every
  signal wire and routes the whole design again (`KEEP_WIRES=1` keeps the old mode). That route
  took 3 hours 12 minutes in F1 and 3 hours 10 minutes in F2, at 14 threads.
- Open: setup at SS, -195.8 ps on 1,426 endpoints in the pick loop (F1: -141.3 ps). With ideal
  clocks the loop still misses by about 110 to 123 ps on its logic and wires, and no clock
  offset between the picker's branches can close it, since its control branch misses in both
  directions (`runs/setup_by_branch.rst`); the tree's skew adds about 30 to 70 ps there and makes
  most of the misses elsewhere. A full new route moves the loop's slack by tens of picoseconds
  either way (F2's route lost 55 ps against F1's with the same cells). The loop needs a change
  of its logic or its placement, worth about 110 ps at SS; neither is made. Hold on scan inputs
  (-19.9 ps at SS on 8 endpoints, -40.4 ps at FF on 369): the ECO meets them on its estimate and
  each full route lengthens them again. Slew on 90 pins at SS (worst 354 ps) and one output over
  its capacitance. The port skew of `clk_core` (84.7 ps at SS, 80.9 ps at TT and 78.7 ps at FF against 50 ps;
  F1 read 73.4, 56.3 and 46.4 ps on the same tree).
- Idle power is judged at the typical corner, where sign-off measures power: on F2 it is 12.0%
  there and 19.4% at SS (100 C, where leakage is about nine times TT's); see
  `runs/idle_power.rst`, The corner. The SS figure is over the cap and stays listed as a
  weakness (`idle_power_slow_corner` in `signoff/pending`).
- Kadina is one flat level, so there is no flat timing across a hierarchy to write.
- CI runs the flow with placement driven by wire length only and without setup repair, to save
  time; the physical runs use timing-driven placement, the stage's default. The flow runs beside
  the function checks. `.ci/run` in a clean clone of `69afe7b` with `CI=true` and an empty
  `HOME` passed all nine steps in 20 minutes 52 seconds, alone on the machine (`f517b6f` took
  66 minutes 37 seconds at low priority beside F2's detailed route). The commit after it changes
  only this paragraph.

## Documents

- `doc/specification.rst`: the design, units, pipeline and latency, memories, clocking and
  resets, floorplan, power grid, scan and BIST.
- `doc/interface.rst`: every port and register, and the outcome wherever requests meet.
- `doc/design_review.rst`: the review findings with their fixes and the tests that cover them.
- `doc/throughput_model.rst`: the cycle model, the sizes it fixed, and how the frozen RTL departs from it.
- `runs/`: the table of runs and a record of each run that decided something.

## Tools

The project needs the tools of this machine on `PATH`: `signoff` (the sign-off command; only its
SIGNOFF PASS signs the design off), Verilator 5, Icarus Verilog 13, Yosys with `read_slang`,
OpenROAD, KLayout and Python 3 with NumPy, and the ASAP7 platform in `$FLOW_HOME/platforms/asap7`.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, unit testbenches, the latency probe, the four-state reset check, `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement, `signoff run --early` on the placed database, and the floorplan check |
| `make units` | unit testbenches of the datapath units, BIST and register bridge |
| `make model` | reference model tests and the cycle model report |
| `make bench` | the top-level testbench under sign-off (`--only lock,design,bench`) |
| `make place` | synthesis, floorplan, power grid and placement in `build/flow` |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | the placed design against the floorplan and scan targets |
| `make signoff` | every stage to GDS, the whole sign-off run, then the own checks (latency, four-state, scan shift, SLVT share, clock, idle power, IR maps) |
| `make route`, `make eco` | the clock tree and the route to `routed.odb` (`GRT_REPAIR=1` repairs setup and hold on the global route first), then the ECO repair and its route to `final.odb` |
| `make check-scan` | scan shift simulation through every chain of `build/flow/final.v` |
| `make clock-branches` | an analysis: setup and hold slack at SS by clock-tree branch, with the tree's clocks and with ideal clocks, on the final database and a slow-corner extraction (`BRANCH_SPEF=`) |
| `make check-power` | idle against sustained standard-cell power on the final database at the typical corner (judged) and the slow corner (printed), with the last sign-off run's parasitics (`CHECK_SPEF=` another run's), and the largest shares of the idle figure by clock root and unit |
| `scripts/route_markers_by_cell.py` | the detailed router's M2 markers by the cell under them |

`build/` is a link to a folder under `/var/cache`, made by hand; CI starts without it.
