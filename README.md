# Kadina-HSN

Kadina is the hit-record compaction and scatter network of the GPU's ray-tracing core. It takes
hit records from the sort unit on two 256-bit record lanes, holds them in a record buffer of
eight 256x128 SRAMs, and packs each warp's records contiguously into four 256x256 staging SRAMs
through a 16-lane, 64-bit Benes network. The register file drains the staging SRAMs on a 512-bit
port. The block is one flat ASAP7 level (`kadina`) at 1.0 GHz with twelve SRAM macros, and its
power grid is fed from the real bumps. It was planned at about 50,000 cells; at 16 lanes it has
about 145,000 (see the specification, Size).

![Routed design](doc/images/routed.png)

The routed layout of run R12 (the frozen RTL of commit `ae7cc16`, clock tree C10, route stage of
`35f440c`, 423.4 x 220.4 um), drawn from its GDS by `scripts/gds_picture.py` with the signal
layers M2 to M7 only: M2 blue, M3 green, M4 red, M5 purple, M6 orange, M7 cyan. The wide regular
stripes are the power grid's M6 and M7 straps. The twelve macros stand along the north edge, and
the dense M6 band below them carries the record and staging words between the macros and the
logic. The router was capped at its third iteration, so this layout still holds 12,226 of the
router's violations.

## Targets and results

Figures name their run (see `runs/runs.rst`). The RTL is frozen at commit `ae7cc16`. Run W6 is
the last whole sign-off run, in both modes (`runs/signoff_w6.rst`), on a tree without timing
repair. Run R10 is the routed layout of the repaired tree B8 (setup repair on the worst endpoint,
hold repair with the kit's hold buffers, long clock leaves split, the reset synchronizer clocked
early), judged by sign-off's timing, clock, electrical and power checks alone
(`runs/signoff_r10.rst`); both stopped after the router's first iteration. Run R12 routes the
tree C10 (the whole clock tree stage of `8993297`) through the router's first three iterations
and is judged by sign-off's slack, electrical and routing checks alone (`runs/signoff_r12.rst`).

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
| Setup and hold, both modes, extracted | no miss | setup SS -229.9 ps (1,225 endpoints), met at TT (+13.4 ps) and FF; hold SS -123.4 ps (1,086 endpoints), TT -119.1 ps (2,053), FF -114.6 ps (3,268) | R12 (R10: setup SS -174.1 ps, TT -19.5 ps; hold SS -107.8 ps) | open |
| Clock tree | slew at most 60 ps at TT | no flop clock pin over 60 ps at TT, worst 39.1 ps; port skew 215.9 ps at SS against 50 ps (133 of 1,277 port registers), led by the reset synchronizer's early stage, which the sign-off configuration now lists as a register clocked apart (the clocks check has not been run since); `clk_core` insertion 254 to 622 ps at SS on placement estimates, the earliest being the reset synchronizer's stage clocked early on purpose (`make check-clock`) | R10 (W6: 534 pins over 60 ps; port skew 45.8 ps) | slew met, port skew open |
| Slew and capacitance | Liberty and SDC limits | 259 pins over 320 ps at SS (worst 487 ps), 128 at TT, 143 at FF; 4 outputs over their capacitance; 7 ports without a buffer | R12 (R10: 190, 58 and 84 pins) | open |
| Detailed routing, DRC, LVS | clean | router capped at its third iteration: 76,034, 14,764 and 12,226 violations after iterations one to three; sign-off's routing check: 11,418 rule markers and 1,051 shorts, no open; DRC and LVS not run on R12 (W6: DRC 18 of 21 rules fail, LVS 5,163 shorts) | R12, W6 | open |
| Idle power against sustained power | at most 15% | 19.3% (7.63 mW against 39.50 mW; clock network 3.95 mW of the idle figure) | `make check-power` on R10 with sign-off's SS parasitics of R10 (W6: 18.4%) | open |
| IR drop, both rails fed only at their bumps | at most 5% | 1.71% (11.98 mV); maps by `make check-ir` | W6I (`signoff run --only ir` on W6 with the grid's sources) | met |
| Floorplan, pin sides, bump map as used | as planned | pass | `make check-floorplan` in CI of `9f384c4` | met |
| `signoff run --early` on the placed database | passes | pass (PARTIAL) | CI of `9f384c4` | met |

## State

The design is **not signed off**. The last whole run, W6, ended `SIGNOFF FAIL` with routing, drc,
lvs, slack, clocks, electrical, ir (on stale power sources; W6I passes) and record open. The
checks of R10 (`--only slack,clocks,electrical,power`) ended `SIGNOFF PARTIAL` with power
passing; those of R12 (`--only slack,electrical` and `--only routing`) ended `SIGNOFF PARTIAL`
with all three open. Every miss stands in `signoff/pending` with its figure.

- RTL freeze is declared at commit `ae7cc16` (`doc/specification.rst`, RTL freeze). The outline
  is 423.4 by 220.4 um (93,317 um2), from the 48% starting utilization (runs W5 and W6).
  A later RTL change needs a reason from a report, a review finding or a failing test.
- Closed: the full RTL at 16 lanes with every unit and macro, its bench on RTL and on the
  synthesized and routed netlists, coverage and mutants, the warp rate (9.95 cycles a warp), the
  reference and cycle models, the latency probe, the four-state reset check, the size bar,
  equivalence of the routed netlist, scan shift through all 16 chains of the routed netlist, the
  constraints of both modes (sdc, constrained, exceptions and crossings pass in W6), placement,
  macros, the supply grid's connections and static drop, the SLVT share, and global routing
  without overflow.
- The clock tree stage now repairs setup on the worst endpoint (B8: -85.7 to -32.1 ps at SS in
  30 minutes) and hold with the kit's hold buffers, splits leaf nets that reach more than 30 um
  (flop clock pins over 60 ps at TT on placement estimates: 448 in W6, none in T8), clocks the
  core reset synchronizer 250 ps early, and moves late clock gates up their own buffer chains
  (C10). R10 was routed from B8, before the last two of these changes. In R10 the flop clock
  slew passes (worst 39.1 ps) and hold misses on 1,221 endpoints at SS against 8,505 in W6, but
  the port skew check now fails (215.9 ps at SS), led by the early reset synchronizer stage.
- The route is converging: in R12 the router's second iteration removed four fifths of the first
  iteration's 76,034 violations, and the third left 12,226 (2 hours 13 minutes at 14 threads,
  47.8 GB at the most). Padding the multi-input cells that carry most M2 markers did not lower
  the first iteration's count. The router cannot be restarted on a detailed route (R11 stopped
  with `DRT-1231`), so a converged route takes one run of the router through its remaining
  iterations, whose length was not measured.
- Open: a converged detailed route, with DRC and LVS on it. Setup at SS after the route misses
  by 230 ps on the pick loop (R12), where, at the global route, the picker's gated clock reaches the
  launching registers 132 ps after the capturing ones over a branch net whose route runs far longer than
  the tree builder's estimate; setup repair on the global route's parasitics is not in the flow
  yet. Hold misses on the `stage1_warp` scan inputs, slew on 259 pins, seven ports without a
  buffer, the port skew of the early reset stage (listed now, not yet checked again) and idle
  power (19.3%) are open too.
- Kadina is one flat level, so there is no flat timing across a hierarchy to write.
- CI runs the flow with placement driven by wire length only and without setup repair, to save
  time; the physical runs use timing-driven placement, the stage's default. The flow runs beside the function checks. `.ci/run` in a clean clone of `f9e3d07`
  with `CI=true` and an empty `HOME` passed all nine steps in 26 minutes 16 seconds, beside the
  sign-off checks of R12 (function checks 9 minutes; the flow through placement, which runs
  beside them, ended 15 minutes after them).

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
| `make check-scan` | scan shift simulation through every chain of `build/flow/final.v` |
| `make check-power` | idle against sustained standard-cell power on the final database, with the last sign-off run's slow-corner parasitics (`CHECK_SPEF=` another run's) |
| `scripts/route_markers_by_cell.py` | the detailed router's M2 markers by the cell under them |

`build/` is a link to a folder under `/var/cache`, made by hand; CI starts without it.
