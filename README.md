# Kadina-HSN

Kadina is the hit-record compaction and scatter network of the GPU's ray-tracing core. It takes
hit records from the sort unit on two 256-bit record lanes, holds them in a record buffer of
eight 256x128 SRAMs, and packs each warp's records contiguously into four 256x256 staging SRAMs
through a 16-lane, 64-bit Benes network. The register file drains the staging SRAMs on a 512-bit
port. The block is one flat ASAP7 level (`kadina`) at 1.0 GHz with twelve SRAM macros and about
50,000 cells, and its power grid is fed from the real bumps.

![Placed design](doc/images/placed.png)

The scan-stitched placement of run W5 (the frozen RTL of commit `ae7cc16`, 420.4 x 220.4 um):
macros blue, flops red, other cells grey, clock gates green, bump straps outlined in black (VDD)
and purple (VSS). The macro row stands along the north edge in mirrored pairs. Flops fill the band under
the macros, and most other logic lies south of it. The south-east corner holds few cells.

## Targets and results

Figures name their run (see `runs/runs.rst`). The RTL is frozen at commit `ae7cc16`. Bench,
coverage and mutant figures come from the sign-off command on that RTL (`signoff run --only
lock,design,bench,coverage,mutants`, runs B3 and M4); gate-level and equivalence figures from
the whole run W1 on commit `2b6bd15`.

| target | limit | measured | run | state |
|---|---|---|---|---|
| Warp rate, `+test=throughput` | at most 10 cycles a warp | 9.95 (10.38 on the RTL of W4) | B3, M4 | met on RTL, not yet in a whole run |
| Endless stream, `+test=stream` | shown beside the target | 17.81 cycles a warp | B2 | lane-bound, see specification |
| Sustained one warp every 10 cycles, `+test=sustained` | passes | passes | W1 | met |
| Index beat to first staging word | at most 17 cycles | 16 | `make latency` | met |
| Bench runs on RTL, synthesized and clock-tree netlists | all pass | 16 of 16 bench items (M4); gatesim 24 of 24 (W1, older RTL) | M4, W1 | met on RTL |
| Coverage | 90% lines and branches | 99.8% lines, 99.7% branches | M4 | met |
| Mutants | 85% of 30, 70% of 20 in control | 26 of 30, 18 of 20; two new picker survivors have no test yet | M4 | met |
| Four-state reset check | no unknown control output | none | `make xcheck` | met |
| Cells | 150,000 logic cells at most (1.5 x 100,000) | 144,479 (143,900 without buffers), 29,418 flops | W5 synthesis | met |
| Outline | 2:1 at 48% starting utilization | 420.4 x 220.4 um, 46.2% after the snap to the bump grid | F3 floorplan | met |
| Placed setup at SS, 1.0 ns, scan flops in | WNS no worse than -50 ps | -0.2 ps after scan stitching with functional repair, -33.7 ps placed before it (W5, frozen RTL) | W5 | met |
| Equivalence, synthesized and RTL to clock-tree netlist | proved | pass; 8 of 89,369 RTL compare points by 20,000 random cycles | W1 | met for the clock-tree netlist |
| Scan shift through every chain | intact | pass, 16 chains, 83 to 1903 flops, 28,618 flops | `make check-scan` on the stitched netlist of F3 | met before routing |
| Idle power against sustained power | at most 15% | 15.8% (6.17 mW against 39.02 mW); on F3R the check stops at a 674 ps register clock slew | `make check-power` on the P2 clock tree, wire estimates | open |
| SLVT share | at most 28% | 0.61% | `make check-slvt` on F6 | met so far |
| Clock tree, flop latency | balanced | gate groups 445 to 513 ps, flops 382 to 545 ps, mean 474 ps; setup -249 ps and hold -94 ps SS before repair | W4 (tree without repair, RTL of W3) | open |
| Floorplan and pin sides | as planned | pass | `make check-floorplan` on W3 | met |
| `signoff run --early` on the placed database | passes | placement, exceptions, constrained and sdc pass (PARTIAL) | W3 | met |
| Global routing | no overflow | 0 overflow, 2,277,126 um | W4 | met on W4 |
| Setup and hold in both modes, detailed routing, power, IR drop, DRC, LVS | sign-off | not judged: no routed database; the detailed route of W4 had 83,412 violations after its first iteration and was in its second at the time of writing | W4 | open |

## State

The design is **not signed off**. One whole sign-off run (W1) has been made, on the clock-tree
database of run F3R, because no run of the full design has finished detailed routing yet. Its
result and the list of misses are in `runs/signoff_w1.rst` and `signoff/pending`.

- RTL freeze is declared at commit `ae7cc16` (`doc/specification.rst`, RTL freeze). The outline
  is 420.4 by 220.4 um (92,656 um2), from the 48% starting utilization of the first synthesis.
  A later RTL change needs a reason from a report, a review finding or a failing test.
- Closed: the full RTL at 16 lanes with every unit and macro, its bench on RTL, the coverage and
  mutant bars, the warp rate on RTL (9.95 cycles a warp), the reference and cycle models, the
  latency probe, the four-state reset check, the size bar, the constraints of both modes, the
  flow through placement on the designed floorplan with the bump-fed grid, placed timing of the
  frozen RTL, and global routing without overflow.
- Open: the whole sign-off run in both modes, because no detailed route has finished. The router
  of W4 (RTL of W3) used up to 47.6 GB and needed a swap file; it ended its first iteration with
  83,412 violations after two hours and was still in its second when this was written
  (`runs/routing.rst`). Also open: clock skew and hold after the tree (15,017 endpoints at SS
  before repair; a repair pass without margin fixes about 450 a minute), everything judged on the
  routed layout (timing in both modes, power, IR drop, DRC, LVS), the idle power ratio, gate-level
  simulation and equivalence of the frozen RTL, and tests for two picker mutants.
- Kadina is one flat level, so there is no flat timing across a hierarchy to write.
- CI runs the flow with placement driven by wire length only and without setup repair, to save
  time; the physical runs use timing-driven placement, the stage's default. `.ci/run` in a clean
  checkout of `b80fc2c` passed all nine steps (the function step 6 minutes, synthesis and
  placement 31 minutes, `signoff run --early` 3 minutes), still well over the 20 minutes aimed at. On the
  frozen RTL the steps were run one at a time, not as one clean run: model tests, the eight unit
  testbenches, the latency probe, the four-state check, the function step (run M4), and
  synthesis through placement, `signoff run --early` and the floorplan check on the timing-driven
  placement of run W5; each passed.

## Documents

- `doc/specification.rst`: the design, units, pipeline and latency, memories, clocking and
  resets, floorplan, power grid, scan and BIST.
- `doc/interface.rst`: every port and register, and the outcome wherever requests meet.
- `doc/design_review.rst`: the review findings with their fixes and the tests that cover them.
- `doc/throughput_model.rst`: the cycle model and the sizes it fixed.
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
| `make check-power` | idle against sustained standard-cell power on the final database |

`build/` is a link to a folder under `/var/cache`, made by hand; CI starts without it.
