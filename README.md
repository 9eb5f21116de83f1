# Kadina-HSN

Kadina is the hit-record compaction and scatter network of the GPU's ray-tracing core. It takes
hit records from the sort unit on two 256-bit record lanes, holds them in a record buffer of
eight 256x128 SRAMs, and packs each warp's records contiguously into four 256x256 staging SRAMs
through a 16-lane, 64-bit Benes network. The register file drains the staging SRAMs on a 512-bit
port. The block is one flat ASAP7 level (`kadina`) at 1.0 GHz with twelve SRAM macros, and its
power grid is fed from the real bumps. It was planned at about 50,000 cells; at 16 lanes it has
about 145,000 (see the specification, Size).

![Routed design](doc/images/routed.png)

The routed layout of run D1 (the frozen RTL of commit `ae7cc16`, clock tree C10, route stage of
`2c2ed96` through the router's convergence, 423.4 x 220.4 um), drawn from its GDS by
`scripts/gds_picture.py` with the signal layers M2 to M7 only: M2 blue, M3 green, M4 red, M5
purple, M6 orange, M7 cyan. The wide regular stripes are the power grid's M6 and M7 straps. The
twelve macros stand along the north edge, and the dense M6 band below them carries the record and
staging words between the macros and the logic. The router ended with no violation.

## Targets and results

Figures name their run (see `runs/runs.rst`). The RTL is frozen at commit `ae7cc16`. Run W6 is
the last whole sign-off run, in both modes (`runs/signoff_w6.rst`), on a tree without timing
repair. Run R10 is the routed layout of the repaired tree B8, judged by sign-off's timing, clock,
electrical and power checks (`runs/signoff_r10.rst`). Run R12 routes the tree C10 (the whole
clock tree stage of `8993297`) through the router's first three iterations and is judged by
sign-off's slack, electrical, routing and clocks checks (`runs/signoff_r12.rst`). Run D1 takes
R12's global route through the router to a route without violations, judged by sign-off's
routing, drc and lvs checks (`runs/signoff_d1.rst`); its netlist and timing are R12's.
Trials E1 and E2 ran the new ECO stage on R12's route up to the global route of the touched nets,
which E1's incremental mode did not survive and E2's plain global route finished
(`runs/routing.rst`). Run D1E, the ECO stage on D1, routed the touched nets globally and ran
the detailed router through two iterations (17,734 and 2,569 violations); the router then stopped
on a pin without access point (`DRT-1231`) in its third, and the stage's retry started it over.
The second start stopped the same way in its third iteration (20,303 and 5,132 violations before
it) on two other pins, and D1E was stopped by hand without a routed result. Trial G1 tried the repair on
the global route instead, and was stopped by hand when its hold repair no longer converged.
`runs/idle_power.rst` splits R10's idle power by clock root and unit.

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
| Scan shift through every chain | intact | pass, 16 chains, 83 to 1,956 flops, 29,412 flops | `make check-scan` on R10 | met |
| SLVT share | at most 28% | 3.10% | `make check-slvt` on R10 | met |
| Global routing | no overflow | 0 overflow, 2,304,375 um | R9 (R10 routes its global route) | met |
| Setup and hold after the tree, placement estimates | no miss | setup SS -32.1 ps; hold SS -69.0 ps, FF -56.0 ps (B8); with the stage of `8993297`, setup -34.9 ps, hold SS -48.5 ps, FF -54.9 ps (C10) | B8, C10 | open |
| Setup and hold, both modes, extracted | no miss | setup SS -229.9 ps (1,225 endpoints), met at TT (+13.4 ps) and FF; hold SS -123.4 ps (1,086 endpoints), TT -119.1 ps (2,053), FF -114.6 ps (3,268) | R12 (R10: setup SS -174.1 ps, TT -19.5 ps; hold SS -107.8 ps); D1 reads the same in the route stage (-230.2 ps, hold -125.1 ps). The ECO stage's repair on D1's extraction reached setup SS -112.0 ps and hold +7.0 ps (SS) and +5.0 ps (FF) before routing the touched nets, an estimate without wires on the new nets (D1E, whose route stopped twice on `DRT-1231`) | open |
| Clock tree | slew at most 60 ps at TT; port skew at most 50 ps | no flop clock pin over 60 ps at TT, worst 49.9 ps; port skew of `clk_core` 61.2 ps at SS (8 of 1,276 port registers over), 54.0 ps at TT (2), 52.8 ps at FF (2); `clk_reg` 11.6 ps against 250 ps; the reset synchronizer's second stage, clocked early on purpose, is listed as clocked apart | R12 (R10: port skew 215.9 ps at SS on 133 registers) | slew met, port skew open |
| Slew and capacitance | Liberty and SDC limits | 259 pins over 320 ps at SS (worst 487 ps), 128 at TT, 143 at FF; 4 outputs over their capacitance; 7 ports without a buffer | R12 (R10: 190, 58 and 84 pins); the ECO stage buffers the ports and repairs slew and capacitance on the extracted wires (D1E, never routed) | open |
| Detailed routing, DRC, LVS | clean | router converged in its eighth iteration (76,034, 14,764, 12,226, 342, 8, 1, 1, 0 violations; 3 hours 10 minutes at 14 threads, 1,946,456 um); sign-off's routing, drc and lvs checks pass every item (no marker, short or open; drc on its default sample of 198 of 989 windows) | D1 (route stage, before the ECO stage); the ECO route of the same design (D1E) stopped on `DRT-1231` in its third iteration in both starts, without a result | met on D1; open for the ECO's route |
| Idle power against sustained power | at most 15% | 19.3% (7.63 mW against 39.50 mW; leakage 3.45 mW; the picker's entry clocks of its open row 1.02 mW and their registers 0.59 mW; the tree's delay buffers on `clk_core` 0.91 mW) | `make check-power` on R10 with sign-off's SS parasitics of R10 (W6: 18.4%); split by cell in `runs/idle_power.rst` | open |
| IR drop, both rails fed only at their bumps | at most 5% | 1.71% (11.98 mV); maps by `make check-ir` | W6I (`signoff run --only ir` on W6 with the grid's sources) | met |
| Floorplan, pin sides, bump map as used | as planned | pass | `make check-floorplan` in CI of `9f384c4` | met |
| `signoff run --early` on the placed database | passes | pass (PARTIAL) | CI of `9f384c4` | met |

## State

The design is **not signed off**. The last whole run, W6, ended `SIGNOFF FAIL` with routing, drc,
lvs, slack, clocks, electrical, ir (on stale power sources; W6I passes) and record open. The
checks of R10 (`--only slack,clocks,electrical,power`) ended `SIGNOFF PARTIAL` with power
passing; those of R12 (`--only slack,electrical`, `--only routing` and `--only clocks`) ended
`SIGNOFF PARTIAL` with all four open. The layout checks of D1 (`--only routing,drc,lvs`) ended
`SIGNOFF FAIL` only on their pending rows, under which nothing failed: every item of the three
checks passed. Every miss stands in `signoff/pending` with its figure.

- RTL freeze is declared at commit `ae7cc16` (`doc/specification.rst`, RTL freeze). The outline
  is 423.4 by 220.4 um (93,317 um2), from the 48% starting utilization (runs W5 and W6).
  A later RTL change needs a reason from a report, a review finding or a failing test.
- Closed: the full RTL at 16 lanes with every unit and macro, its bench on RTL and on the
  synthesized and routed netlists, coverage and mutants, the warp rate (9.95 cycles a warp), the
  reference and cycle models, the latency probe, the four-state reset check, the size bar,
  equivalence of the routed netlist, scan shift through all 16 chains of the routed netlist, the
  constraints of both modes (sdc, constrained, exceptions and crossings pass in W6), placement,
  macros, the supply grid's connections and static drop, the SLVT share, global routing
  without overflow, and a detailed route without violations that passes sign-off's routing, drc
  and lvs checks (D1).
- The route converges: D1 ran the router on R12's global route without a cap, and from the
  fourth iteration on the router worked only where markers were left (12,226 to 342 in 25
  minutes, then 8, 1, 1 and 0).
- The flow now ends with an ECO on the routed database (`flow/eco.tcl`, `flow/eco_route.tcl`):
  a buffer on each port that meets logic directly, slew, capacitance, setup and hold repair on
  the extracted wires, and a new route of the touched nets only. On D1 its repair brought setup
  at SS from -230.2 to -112.0 ps (2,582 threshold voltage swaps, 68 cells sized up) and hold
  from -125.1 to +7.0 ps (4,358 hold buffers), read before the touched nets were routed; 9,101
  nets were routed again. That detailed route (run D1E) keeps the other nets' wires but still
  takes an hour and more for each of its first iterations; it stopped on `DRT-1231` in its third
  iteration, the stage's retry started the router over and lost the first two, and the second
  start stopped in its third iteration on two other pins. D1E was stopped by hand without a
  routed result, so the ECO's slack, electrical and layout figures after routing are not known,
  and the flow's last stage has no finished run.
  The incremental global route ended the process in trial E1, and a plain global route of the
  nets without wires replaces it. Setup and hold repair on the global route, before a single
  detailed route, would avoid the second route. The route stage now offers it (`GRT_REPAIR=1`,
  off by default), and trial G1 ran it up to the global route: its setup repair stopped at
  -184.1 ps, against -112.1 ps for the same repair on D1's extracted wires, and its hold repair
  stopped converging at -46.2 ps on a scan input and was stopped by hand (`runs/routing.rst`,
  trial G1). The option stays off, and the ECO stage after the detailed route stays in the flow.
- Open: setup at SS (-230 ps on the pick loop after the route; -112 ps estimated after the ECO's
  repair, which does not move the picker's late launch clock; the loop's data path alone takes
  1,054 ps at SS in D1), hold and slew until the ECO's route is checked, the port skew of
  `clk_core` (61.2 ps at SS against 50 ps, on 8 registers) and idle power (19.3%). Idle power
  needs the picker's entry gates closed while no record can arrive (an RTL change, with its
  reason in `runs/idle_power.rst`) or the tree's delay buffers moved behind the gates; neither
  is made.
- Kadina is one flat level, so there is no flat timing across a hierarchy to write.
- CI runs the flow with placement driven by wire length only and without setup repair, to save
  time; the physical runs use timing-driven placement, the stage's default. The flow runs beside
  the function checks. `.ci/run` in a clean clone of `4f99d02` with `CI=true` and an empty
  `HOME` passed all nine steps in 27 minutes 50 seconds, beside the ECO's detailed route of run
  D1E (the function checks took 10 minutes, and the flow through placement, started beside them,
  ended 15 minutes after them). The commits after it change only documents.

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
| `make check-power` | idle against sustained standard-cell power on the final database, with the last sign-off run's slow-corner parasitics (`CHECK_SPEF=` another run's), and the largest shares of the idle figure by clock root and unit |
| `scripts/route_markers_by_cell.py` | the detailed router's M2 markers by the cell under them |

`build/` is a link to a folder under `/var/cache`, made by hand; CI starts without it.
