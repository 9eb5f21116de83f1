# Kadina-HSN

Kadina is the hit-record compaction and scatter network of the GPU's ray-tracing core. It takes
hit records from the sort unit on two 256-bit record lanes, holds them in a record buffer of
eight 256x128 SRAMs, and packs each warp's records contiguously into four 256x256 staging SRAMs
through a 16-lane, 64-bit Benes network. The register file drains the staging SRAMs on a 512-bit
port. The block is one flat ASAP7 level (`kadina`) at 1.0 GHz with twelve SRAM macros and about
50,000 cells, and its power grid is fed from the real bumps.

![Placed design](doc/images/placed.png)

The placed design (commit of the expander fix, run P2 in `runs/`): macros blue, flops red,
other cells grey, clock gates green, signal pins orange, bump straps outlined in black (VDD) and
purple (VSS). The macro row stands along the north edge in mirrored pairs.

## Targets and results

Figures name their run (see `runs/runs.rst`). Bench figures are from the sign-off command on
the RTL of the commit that carries this README (`signoff run --only lock,design,bench,coverage,mutants`).

| target | limit | measured | run | state |
|---|---|---|---|---|
| Warp rate, `+test=throughput` | at most 10 cycles a warp | 10.52 | bench | open (5% over) |
| Endless stream, `+test=stream` | shown beside the target | 18.06 cycles a warp | bench | lane-bound, see specification |
| Sustained one warp every 10 cycles, `+test=sustained` | passes | passes | bench | met |
| Index beat to first staging word | at most 17 cycles | 16 | `make latency` | met |
| Bench runs | all pass | 12 of 12 | bench | met |
| Coverage | 90% lines and branches | 99.7% lines, 99.4% branches | function | met |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 | function | met |
| Four-state reset check | no unknown control output | none | `make xcheck` | met |
| Cells | 100,000 planned, 150,000 logic cells at most | 195,345 (177,146 without buffers) | P2 synthesis | open |
| Outline | 2:1 at 48% starting utilization | 445.4 x 229.0 um, 48.0% | P2 floorplan | met |
| Placed setup at SS, 1.0 ns | WNS no worse than -50 ps | -2,272 ps | P2 placement | open |
| SLVT share | at most 28% | 0% (LVT only) | P2 synthesis | met so far |
| Floorplan and pin sides | as planned | pass | `make check-floorplan` on P2 | met |
| `signoff run --early` on the placed database | passes | lock, placement, exceptions, constrained and sdc pass (PARTIAL) | P2 | met |
| Routing, power, IR drop, DRC, LVS, both modes | sign-off | not run | none | open |

## State

The design is **not signed off**, and no whole sign-off run has been made. What is closed and
open:

- Closed: the full RTL at 16 lanes with every unit and macro, its twelve-run bench on RTL, the
  coverage and mutant bars, the reference and cycle models, the latency probe, the four-state
  reset check, the constraints of both modes, and the flow through placement on the designed
  floorplan with the bump-fed grid.
- Open: the warp rate (10.52 against 10 cycles), the size (about 195,000 cells, nearly four
  times the planned 50,000 and over the ceiling of the locked limits), and placed timing. The
  bank picker holds the worst paths (about 3.2 ns at placement) and most of the logic
  (82,000 of the mapped gates), so it is the next unit to restructure. Scan stitching, the clock
  tree, routing and GDS have scripts (`flow/backend.mk`) that ran only on a trial netlist, so the
  whole sign-off run, the power and IR checks and the idle power check are still to do.
- Kadina is one flat level, so there is no flat timing across a hierarchy to write.
- CI runs the flow with placement driven by wire length only, because timing-driven placement
  takes over an hour at this size. The placed figures above come from the same non-timing run.
  CI takes about 90 minutes (synthesis about 26 and placement about 34 of them), far over the
  20 minutes aimed at.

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
| `make ci` | the test command: model tests, unit testbenches, `signoff run --only lock,design,bench,mutants`, the flow through placement, `signoff run --early` on the placed database, and the floorplan check |
| `make units` | unit testbenches of the datapath units, BIST and register bridge |
| `make model` | reference model tests and the cycle model report |
| `make bench` | the top-level testbench under sign-off (`--only lock,design,bench`) |
| `make place` | synthesis, floorplan, power grid and placement in `build/flow` |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | the placed design against the floorplan and scan targets |

`build/` is a link to a folder under `/var/cache`, made by hand; CI starts without it.
