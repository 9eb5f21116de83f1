# Kadina-HSN

Kadina is the hit-record compaction and scatter network of the GPU's ray-tracing core. It takes
hit records from the sort unit on two 256-bit record lanes, holds them in a record buffer of
eight 256x128 SRAMs, and packs each warp's records contiguously into four 256x256 staging SRAMs
through a 16-lane, 64-bit Benes network. The register file drains the staging SRAMs on a 512-bit
port. The block is one flat ASAP7 level (`kadina`) at 1.0 GHz with twelve SRAM macros, and its
power grid is fed from the real bumps. It was planned at about 50,000 cells; at 16 lanes it has
about 145,000 (see the specification, Size).

![Routed design](doc/images/routed.png)

The routed layout of run W6 (the frozen RTL of commit `ae7cc16`, 423.4 x 220.4 um), drawn from its
GDS by `scripts/gds_picture.py` with the signal layers M2 to M7 only: M2 blue, M3 green, M4 red,
M5 purple, M6 orange, M7 cyan. The wide regular stripes are the power grid's M6 and M7 straps.
The twelve macros stand along the north edge, and the dense M6 band below them carries the
record and staging words between the macros and the logic. The router stopped after its first
iteration, so this layout still holds 82,370 of the router's violations.

## Targets and results

Figures name their run (see `runs/runs.rst`). The RTL is frozen at commit `ae7cc16`. Run W6 is the
first whole sign-off run on a routed layout, in both modes (`runs/signoff_w6.rst`). It judged a
tree without timing repair and a detailed route stopped after its first iteration, to reach a
whole run in one session.

| target | limit | measured | run | state |
|---|---|---|---|---|
| Warp rate, `+test=throughput` | at most 10 cycles a warp | 9.95 | W6 (bench in the whole run) | met |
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
| Scan shift through every chain | intact | pass, 16 chains, 83 to 1,956 flops, 29,412 flops | `make check-scan` on W6 | met |
| SLVT share | at most 28% | 1.13% | `make check-slvt` on W6 | met |
| Global routing | no overflow | 0 overflow, 2,229,405 um | W6 | met |
| Setup and hold, both modes, extracted | no miss | setup SS -169.5 ps (1,570 endpoints); hold SS -146.4 ps, FF -100.7 ps (14,632 endpoints) | W6, no repair after the tree | open |
| Clock tree | slew at most 60 ps at TT | flops 383 to 564 ps (`make check-clock`); 534 flop clock pins over 60 ps, worst 185 ps | W6 | open |
| Slew and capacitance | Liberty and SDC limits | 161 pins over 320 ps at SS, one output over its capacitance | W6 | open |
| Detailed routing, DRC, LVS | clean | no open net; 64,060 rule markers and 10,190 shorts after the router's first iteration; DRC 18 of 21 rules fail on the drawn windows; LVS 5,163 shorts | W6 | open |
| Idle power against sustained power | at most 15% | 18.4% (6.98 mW against 38.02 mW) | `make check-power` on W6 with sign-off's SS parasitics | open |
| IR drop, both rails fed only at their bumps | at most 5% | 1.71% (11.98 mV); maps by `make check-ir` | W6I (`signoff run --only ir` on W6 with the grid's sources) | met |
| Floorplan, pin sides, bump map as used | as planned | pass | `make check-floorplan` on W6 | met |
| `signoff run --early` on the placed database | passes | pass (PARTIAL) | CI of `2333155` | met |

## State

The design is **not signed off**. The whole run W6 ended `SIGNOFF FAIL`. Nine checks failed only
on pending rows that no longer had a miss under them (now removed), and routing, drc, lvs, slack,
clocks, electrical, ir and record stayed open. Every miss stands in `signoff/pending` with its
figure.

- RTL freeze is declared at commit `ae7cc16` (`doc/specification.rst`, RTL freeze). The outline
  is 423.4 by 220.4 um (93,317 um2), from the 48% starting utilization (runs W5 and W6). The
  outline given before, 420.4 by 220.4 um, was that of the first synthesis.
  A later RTL change needs a reason from a report, a review finding or a failing test.
- Closed: the full RTL at 16 lanes with every unit and macro, its bench on RTL and on the
  synthesized and routed netlists, coverage and mutants, the warp rate (9.95 cycles a warp), the
  reference and cycle models, the latency probe, the four-state reset check, the size bar,
  equivalence of the routed netlist, scan shift through all 16 chains of the routed netlist, the
  constraints of both modes (sdc, constrained, exceptions and crossings pass in W6), placement,
  macros, the supply grid's connections, the SLVT share, and global routing without overflow.
- Open: timing repair after the tree and a converged detailed route. Hold repair alone takes
  about 25 to 30 minutes without margin and about 90 with the 20 ps margin. With the kit's hold
  buffers freed it leaves -39.2 ps at SS and -42.3 ps at FF (run H6, against -85.6 and -67.1 ps
  with BUFx2 alone in G6); no routed run has used it yet. Setup repair after the tree had not
  progressed after 33 minutes (B6). The router's first iteration takes 53 minutes at ten
  threads and up to 48 GB. Also open: DRC and LVS of a converged route, clock slew at the
  flops, and idle power (18.4%). The IR check of W6 stopped on power sources made for an earlier
  outline; with the grid's own file it passes (W6I).
- Kadina is one flat level, so there is no flat timing across a hierarchy to write.
- CI runs the flow with placement driven by wire length only and without setup repair, to save
  time; the physical runs use timing-driven placement, the stage's default. The flow now runs
  beside the function checks. `.ci/run` in a clean clone of `2333155` with `CI=true` and an empty
  `HOME` passed all nine steps in 24 minutes 48 seconds, and in a clean clone of `3ed623a`
  (with the bump map check) in 23 minutes 39 seconds, with the sign-off run of W6 beside it
  (function checks 6 minutes, synthesis through placement 23 minutes, `signoff run --early`
  2 minutes). The landing CI of `4ba9ad6`, with the steps one after the other, took 3,896 s.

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
| `make check-power` | idle against sustained standard-cell power on the final database, with the last sign-off run's slow-corner parasitics |

`build/` is a link to a folder under `/var/cache`, made by hand; CI starts without it.
