Runs
====

Every run below was made on this machine, with four or eight threads up to the clock tree and
the thread count that its record names after it. WNS and TNS are setup at the slow corner (SS,
0.63 V, 100 C), with estimated wires unless the row says otherwise, and hold at the same corner. The RTL of
each run is named by its commit.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - S1
     - ``ad0e342``
     - synthesis, flat: stopped in ABC after 55 min
     - 
     - 
     - 
     - 
     - 
     - 
     - First synthesis and the lane count
   * - S2
     - ``d5660c5``
     - synthesis, hierarchical, window 24: 196,769 cells
     - 
     - 
     - 
     - 
     - 
     - 47,286
     - First synthesis and the lane count
   * - S3
     - ``d5660c5``
     - synthesis, hierarchical with ``&nf``: 179,319 cells
     - 
     - 
     - 
     - 
     - 
     - 46,283
     - First synthesis and the lane count
   * - S4
     - ``d5660c5``, window 16
     - synthesis, hierarchical: 165,371 cells
     - 
     - 
     - 
     - 
     - 
     - 43,887
     - First synthesis and the lane count
   * - P1
     - ``d5660c5``
     - timing-driven global placement: stopped after 48 min, still repairing
     - 
     - 
     - 
     - 
     - 
     - 
     - Placement of the full design
   * - P2
     - ``da587fc``
     - placement (wire length and routability), repair_design, detailed placement
     - -2,272
     - -2,953,030
     - -13.6
     - 
     - 
     - 48,559 (macros 22,408)
     - Placement of the full design
   * - S5
     - ``4b3de20``
     - synthesis, hierarchical, restructured picker: 140,039 cells, 578 buffers
     - 
     - 
     - 
     - 
     - 
     - 
     - Bank picker restructuring
   * - F3
     - ``ee372fc``
     - synthesis (143,264 cells, 578 buffers), placement with setup repair
     - -466
     - -490,997
     - -13.6
     - 
     - 
     - 420.4 x 220.4 um die, utilization 0.480
     - Placement of the full design

   * - P2C
     - ``da587fc``
     - clock tree on run P2 with the macro hook-up by latency, no repair
     - -2,329
     - -3,261,299
     - -117 (FF -85)
     - 
     - 
     - 
     - Clock tree of the full design
   * - F3R
     - ``ee372fc``
     - clock tree on run F3 (scan stitched, 16 chains), no repair
     - -692
     - -911,650
     - -370 (FF -268)
     - 
     - 
     - 
     - Clock tree of the full design
   * - F4
     - ``6598c6b``, ABC mapping at 650 ps
     - synthesis (144,140 cells), placement with setup repair
     - -414
     - -562,819
     - 
     - 
     - 
     - 420.4 x 220.4 um die, utilization 0.481
     - Placement of the full design
   * - F5
     - ``6598c6b``, SLVT for repair
     - placement of the F4 netlist with SLVT cells open to setup repair
     - -366
     - -520,228
     - 
     - 
     - 
     - utilization 0.480
     - Placement of the full design
   * - F6
     - ``6598c6b``, SLVT for repair
     - as F5 with a target density of 0.52
     - -344
     - -456,347
     - 
     - 
     - 
     - utilization 0.482, SLVT 0.61% of cells
     - Placement of the full design
   * - W1
     - ``2b6bd15``
     - whole sign-off run on the clock-tree database of F3R
     - 
     - 
     - 
     - 
     - 
     - 
     - Whole sign-off run W1
   * - B2
     - ``794237f``
     - ``signoff run --only lock,design,bench`` on the RTL with the record lanes' input register
     - 
     - 
     - 
     - 
     - 
     - 
     - bench 16 of 16, 10.38 cycles a warp, stream 17.81
   * - B3
     - ``1d8da87``
     - ``signoff run --only lock,design,bench`` with the clock gate enables from flops and the warp rate changes
     - 
     - 
     - 
     - 
     - 
     - 
     - bench 16 of 16, 9.95 cycles a warp, stream 17.81
   * - M3
     - ``1d8da87``
     - ``signoff run --only lock,design,bench,coverage,mutants``
     - 
     - 
     - 
     - 
     - 
     - 
     - coverage 99.7% lines, 99.7% branches; mutants 27 of 30, 18 of 20 in control, the same five survivors as M2
   * - Q1
     - ``794237f`` with the reworked picker
     - timing-driven placement with repair, scan stage
     - -18.3 (scan -0.8)
     - -1,471 (scan -1.1)
     - 
     - 
     - 
     - 
     - Bank picker (run Q1)
   * - M2
     - ``794237f``
     - ``signoff run --only lock,design,bench,coverage,mutants``
     -
     -
     -
     -
     -
     -
     - mutants 27 of 30 and 18 of 20, lines 99.7%, branches 99.4%
   * - W2
     - ``6598c6b`` (clean checkout of ``9a8b919``)
     - timing-driven placement with repair, scan, clock tree with ``-balance_levels`` (no repair), global route; detailed route stopped for lack of memory
     - -46.5 placed; -295 after the tree
     - -14,758 placed
     - -378
     - 0
     - not reached
     - utilization 0.481
     - Placement of the full design, Clock tree, Routing
   * - C2
     - ``6598c6b``
     - scan stage on the W2 placement with setup repair in functional mode
     - -55.0
     - -11,734
     - -7.7
     - 
     - 
     - 
     - Placement of the full design
   * - C1
     - ``6598c6b``
     - clock tree on the W2 scan database, gates cloned by location, no repair
     - -300
     - -213,686
     - -376 (FF -217)
     - 
     - 
     - 
     - Clock tree of the full design
   * - C3
     - ``6598c6b``
     - clock tree on C2 with the clock-net buffers removed, no repair
     - -275
     - -74,825
     - -93 (FF -73)
     - 
     - 
     - 
     - Clock tree of the full design
   * - C5
     - ``6598c6b``
     - as C3 with gates cloned, no repair
     - -289
     - -82,690
     - -95 (FF -63)
     - 
     - 
     - 
     - Clock tree of the full design
   * - W3
     - ``46c2db7``
     - every stage by make from synthesis; placed, scan stage repaired; clock tree and route running at the time of writing
     - -86.5 placed; -65.9 scan stage
     - -32,391 placed; -5,481 scan stage
     - 
     - 
     - 
     - utilization 0.484, 144,565 cells
     - Placement of the full design
   * - W4
     - ``46c2db7`` (RTL ``794237f``)
     - clock tree of the W3 scan database without repair; global route; detailed route in its second iteration at the time of writing
     - -249.1 tree; -283.7 global route
     - -38,461 tree; -101,436 global route
     - -93.9 tree; -145.2 global route (FF -129.7)
     - 0
     - 83,412 after the first iteration
     - 2,277,126 um of global route
     - Clock tree of the full design, Routing of the full design
   * - M4
     - ``ae7cc16``
     - ``signoff run --only lock,design,bench,coverage,mutants``
     - 
     - 
     - 
     - 
     - 
     - 
     - coverage 99.8% lines, 99.7% branches; mutants 26 of 30, 18 of 20 in control, two new picker survivors
   * - W5
     - ``ae7cc16`` (RTL freeze)
     - timing-driven placement with repair
     - -33.7 placed
     - -5,397 placed
     - 
     - 
     - 
     - utilization 0.482, 144,479 cells, 29,418 flops
     - Placement of the full design
   * - M5, M6
     - ``ae7cc16``
     - ``signoff run --only lock,design,bench,coverage,mutants`` before and after the busy window and held-predecessor cases
     - 
     - 
     - 
     - 
     - 
     - 
     - M5 26 of 30, 18 of 20; M6 26 of 30, 19 of 20 in control (verification note)
   * - W6
     - ``ae7cc16``, flow of ``4ba9ad6``
     - every stage from synthesis on a new machine; tree without repair; global route; detailed route, first iteration only; fill, GDS; whole sign-off run
     - -33.7 placed; -140.7 tree; -187.1 global route
     - -5,397 placed; -40,810 tree; -133,135 global route
     - -105.0 tree; -148.6 global route (FF -101.5)
     - 0
     - 82,370 after the first iteration (router's count)
     - 47,622 cells and macros, 53%; 1,895,320 um detailed wire
     - Clock tree of the full design, Routing of the full design, Whole sign-off run W6
   * - W6I
     - ``ae7cc16``
     - ``signoff run --only ir`` on the W6 database with the grid's own power sources
     - 
     - 
     - 
     - 
     - 
     - 
     - Whole sign-off run W6; static drop 1.71% (11.98 mV)
   * - H6
     - ``ae7cc16``
     - C6 tree, hold repair alone without margin, hold buffers freed
     - -140.7 tree
     - -40,912 tree
     - -39.2 (TNS -7,390; FF -42.3), 11,684 buffers
     - 
     - 
     - +2.5%
     - Clock tree of the full design
   * - C6
     - ``ae7cc16``
     - W6 scan database, tree without repair, macro clock search without the macros' own nets
     - -140.7 tree
     - -40,810 tree
     - -105.0 tree (TNS -206,261)
     - 
     - 
     - 
     - Clock tree of the full design
   * - B6
     - ``ae7cc16``
     - W6 scan database, tree with the stage's setup and hold repair; stopped after 33 minutes of setup repair
     - -145.6 at the start of repair
     - -11,636 (repair's own count)
     - 
     - 
     - 
     - 
     - Clock tree of the full design
   * - D6
     - ``ae7cc16``
     - C6 tree, hold repair alone with a 20 ps margin; database lost at the end of the stage
     - 
     - 
     - -88.7 (TNS -81,107, repair's count), 38,670 buffers
     - 
     - 
     - +5.9%
     - Clock tree of the full design
   * - G6
     - ``ae7cc16``
     - C6 tree, hold repair alone without margin
     - -140.7 tree
     - -40,651 tree
     - -85.6 (FF -67.1), 14,568 buffers
     - 
     - 
     - +2.2%
     - Clock tree of the full design
   * - T8
     - ``ae7cc16``
     - W6 scan database, tree with long leaves split and the reset synchronizer clocked early, no repair
     - -84.9 tree
     - -43,321 tree
     - -134.8 (FF -93.4)
     - 
     - 
     - 
     - Clock tree of the full design
   * - A8
     - ``ae7cc16``
     - T8 tree, hold repair with a 5 ps margin
     - -85.5 tree
     - -43,676 tree
     - -69.0 (FF -56.0), 15,595 buffers
     - 
     - 
     - +3.3%
     - Clock tree of the full design
   * - B8
     - ``ae7cc16``
     - T8 tree, setup repair on the worst endpoint, then hold as A8
     - -32.1 tree
     - -2,982 tree
     - -69.0 (FF -56.0)
     - 
     - 
     - +3.3%
     - Clock tree of the full design
   * - T10
     - ``ae7cc16``
     - T8 with late gated branches moved up their buffer chains, no repair
     - -81.9 tree
     - -40,699 tree
     - -118.8 (FF -92.3)
     - 
     - 
     - 
     - Clock tree of the full design
   * - g1 to g4
     - ``ae7cc16``
     - global route probes of the T8 and A8 trees (layer adjustments)
     - -168.8 to -293.8 global route
     - 
     - A8 tree: -115.3 (FF -109.8) global route
     - 0
     - 
     - 
     - Routing of the full design
   * - R8
     - ``ae7cc16``
     - B8 tree, global route; stopped in the incremental repair (``GRT-0228``)
     - -191.7 global route
     - -54,643 global route
     - -95.9 (FF -90.6)
     - 0
     - 
     - 
     - Routing of the full design
   * - R9
     - ``ae7cc16``
     - B8 tree, slew repair before the global route, detailed route
     - -167.5 global route
     - -63,544 global route
     - -110.9 (FF -91.8) global route
     - 0
     - see the routing record
     - 
     - Routing of the full design
   * - R10
     - ``ae7cc16``
     - R9's global route, router's first iteration, fill, GDS; sign-off slack, clocks, electrical and power only
     - -174.1 extracted
     - -77,379 extracted
     - -107.8 (FF -102.6) extracted
     - 0
     - 75,449 (router, first iteration)
     - 49,284
     - Sign-off checks of run R10
   * - R11
     - ``ae7cc16``
     - detailed router started again on R10's detailed route: stopped with ``DRT-1231`` at 10% of its first iteration
     - 
     - 
     - 
     - 
     - 
     - 
     - Routing of the full design
   * - R12
     - ``ae7cc16``
     - C10 tree, slew repair, padding of three multi-input cells, global route, the router's first three iterations, fill, GDS
     - -229.9 extracted (sign-off and stage; -234.8 at global route)
     - -89,856
     - -123.4 (FF -114.6)
     - 0
     - 12,226 (router, third iteration; 76,034 after the first); sign-off: 11,418 markers, 1,051 shorts
     - 49,280
     - Routing of the full design; sign-off checks of run R12
   * - E1
     - ``ae7cc16``
     - ECO trial on R12's route, one thread: port buffers, slew, setup (unbounded, then 160 steps) and hold repair (10 ps margin); stopped in the incremental global route
     - -117.9 before routing the touched nets
     - -72,589
     - +13.6 (FF +10.0) before routing
     - 
     - 
     - 
     - Routing of the full design, ECO stage
   * - E2
     - ``ae7cc16``
     - ECO trial on R12's route, one thread: as E1 with 200 setup steps and a 5 ps hold margin, then global route of the 14,201 nets without wires
     - -111.8 before routing the touched nets
     - -71,600
     - +6.9 (FF +5.0) before routing
     - 0
     - 
     - 
     - Routing of the full design, ECO stage
   * - D1
     - ``ae7cc16``
     - R12's global route, the detailed router without a cap: converged in its eighth iteration, fill, GDS
     - -230.2 extracted in the stage
     - -88,701
     - -125.1 (FF -116.3)
     - 0
     - 0 (router); sign-off's routing, drc and lvs checks pass
     - 
     - Routing of the full design; sign-off layout checks of run D1
   * - D1E
     - ``ae7cc16``
     - ECO stage of ``1c0f2af`` on D1's route (two threads, route with eight): global route of 9,097 nets, detailed route stopped by ``DRT-1231`` in its third iteration in both starts (17,734 and 2,569, then 20,303 and 5,132 violations after the first two), stopped by hand; no routed result
     - -112.0 before routing the touched nets
     - -66,148
     - +7.0 (FF +5.0) before routing
     - 0
     - 5,132 (router, second start, second iteration)
     - 
     - Routing of the full design, run D1E
   * - G1
     - ``ae7cc16``
     - trial of the route stage with ``GRT_REPAIR=1`` on the C10 tree, four threads, to end at the second global route: port buffers, slew, setup and hold repair on the global route's parasitics; stopped by hand in the hold repair
     - -184.1 after setup repair on the global route (-234.8 before)
     - -96,803
     - -46.2 (TNS -249.8) when stopped by hand in the hold repair, which no longer converged
     - 0 (first global route)
     - 
     - 
     - Routing of the full design, trial G1
   * - F1
     - ``ae7cc16``
     - ECO route stage of ``71c97b1`` on D1E's repaired database (14 threads): every signal wire removed, global route, detailed route converged in its eighth iteration, fill, GDS
     - -141.3 extracted (sign-off SS; TT -3.2)
     - -76,654 (stage); sign-off 58,760 over 1,398 endpoints
     - -60.2 (TT -54.3, FF -51.6), scan inputs
     - 0
     - 0 (router); sign-off's routing, drc and lvs checks pass every item
     - 49,740 (cells, 55% of the core)
     - Routing of the full design, run F1; sign-off checks of run F1; setup misses by clock branch
   * - F2
     - ``ae7cc16``
     - ECO stage on F1's route with hold repair only (``ECO_SETUP=0``, no margin; 136 slew and 529 hold buffers), then the ECO route stage of ``71c97b1`` in full (14 threads; two earlier starts with kept wires ended without a result): detailed route converged in its eighth iteration, fill, GDS
     - -195.8 extracted (stage and sign-off SS; TT +12.2; -141.3 before routing)
     - -95,191 (stage); sign-off 73,380 over 1,426 endpoints
     - -19.9 (TT -25.9, FF -40.4), scan inputs; +11.1 (FF 0.0) before routing
     - 0
     - 0 (router); sign-off's routing, drc and lvs checks pass every item
     - 49,805 (cells, 55% of the core)
     - Routing of the full design, run F2; sign-off checks of run F2; setup misses by clock branch
   * - L1
     - ``ae7cc16``
     - placement trial with the pick loop region (``PICK_REGION=1``): a region made before global placement diverged in the placer's second pass in every start (with L2); placed as the flow does, then the picker's cells mapped onto the region, legalized and repaired
     - -181.5 (picker -92.7)
     - -37,163
     - 
     - 
     - 
     - 
     - Placement of the full design, runs L1 and L2
   * - L2
     - ``ae7cc16``
     - placement trial, the region at 0.45 and 2.5:1 made before global placement: ``GPL-0307`` in the second pass
     - 
     - 
     - 
     - 
     - 
     - 
     - Placement of the full design, runs L1 and L2
   * - V1
     - ``ae7cc16``
     - threshold voltage stage ``flow/eco_vt.tcl`` of ``059ae72`` on F2's route (eight threads, 5 minutes): 4,757 setup and 23 slew swaps to SLVT, 21 back to LVT for hold; no wire moved; GDS
     - -152.1 extracted (stage and sign-off SS; TT +11.7)
     - -47,828 (stage); sign-off 27,840 over 627 endpoints
     - -19.9 (TT -25.9, FF -40.4), the picker's scan inputs
     - 0
     - 0; sign-off's routing, drc and lvs checks pass every item, routing figures equal to F2's
     - 49,805 (cells, 55% of the core)
     - Routing of the full design, run V1; sign-off checks of run V1
   * - V2
     - ``ae7cc16``
     - trial of the stage of ``8e5d47c`` with ``VT_CLOCK=1`` on F2's route: 67 late clock gates and their trees (1,527 cells) to SLVT first
     - -152.1 extracted (stage)
     - -48,981 (stage)
     - -27.6 (FF -49.1)
     - 
     - 
     - 
     - Routing of the full design, run V1 (the stage's comment)
   * - K0
     - ``ae7cc16``
     - synthesis (144,479 cells, 143,900 without buffers) and placement, eight threads, on a new machine: W5's figures again; the clock tree stage with its repair (eight threads, about 50 minutes) gave C10's figures again (setup -34.9 and -3,350 ps, hold -48.5 ps at SS and -54.9 ps at FF, 49,272 um2); the route stage (14 threads) routed it globally without overflow (2,314,290 um), and its detailed route, started again from the global route, repeated D1's exactly (eighth iteration clean, 3 hours 12 minutes; setup -230.2 ps, hold -125.1 ps extracted)
     - -33.7
     - -5,397
     - -18.6
     - 
     - 
     - 0.482 utilization
     - Bank picker restructuring, grant from bank pairs
   * - K1
     - candidate picker, a bank compare per pair of reads (not committed)
     - synthesis (150,471 logic cells, over the limit) and placement, four threads
     - -20.4
     - -2,247
     - -18.3
     - 
     - 
     - 0.490 utilization
     - Bank picker restructuring, grant from bank pairs
   * - K2
     - candidate of ``pick-grant`` without automatic functions
     - synthesis (149,141 logic cells) and placement in the outline of its own area, 426.0 x 220.4 um
     - -14.2
     - -1,002
     - -18.9
     - 
     - 
     - 0.489 utilization
     - Bank picker restructuring, grant from bank pairs
   * - K3
     - ``bc36b60`` (branch ``pick-grant``)
     - synthesis (149,141 logic cells) and placement in the frozen outline, 423.4 x 220.4 um
     - -53.7
     - -14,748
     - -17.9
     - 
     - 
     - 0.492 utilization
     - Bank picker restructuring, grant from bank pairs
   * - H0
     - ``ae7cc16``
     - trial: H1's ECO database, wired nets held as special wires before the global route (stopped by hand)
     - 
     - 
     - 
     - 0 (guides blind to the held wires)
     - 17,634, 6,256, 5,830 after three router iterations
     - 
     - Routing of the full design, run H1
   * - N1
     - ``4e3aab8``, flow of ``e464eab``
     - synthesis (144,490 cells, 29,420 flops), placement and the scan stage (12 threads), then the clock tree and route stages (14 threads), by make; global route without overflow (2,308,435 um); the detailed route, started again from the global route, converged in its eighth iteration (3 hours 54 minutes, 1,935,340 um), fill
     - -179.7 extracted in the stage (-139.6 at the global route, -39.7 after the tree, -14.2 after the scan stage)
     - -55,371
     - -92.7 (FF -94.1) extracted in the stage
     - 0
     - 0 (router; 77,495, 15,802, 13,224, 476, 20, 2, 2, 0)
     - 49,327
     - Port reset, run N1
   * - N1F
     - ``4e3aab8``, flow of ``e464eab``
     - N1's ECO stage (23 minutes), its ECO route (every signal net routed again; 79,121, 15,232, 12,847, 512, 21, 4, 4, 0 violations; 3 hours 58 minutes at 14 threads, 1,955,635 um), the threshold voltage stage (6 minutes: 3,164 setup and 21 slew swaps to SLVT, 1 back), GDS
     - -146.4 sign-off SS (-195.4 after the ECO route, before the swaps); TT +50.2, FF +99.0
     - -19,800 (stage); sign-off 17,830 over 370 endpoints
     - -23.9 (TT -28.1, FF -40.6), scan inputs; sign-off
     - 0
     - 0; sign-off's routing, drc and lvs checks pass every item
     - 49,852 (cells, 55% of the core)
     - Port reset, run N1
   * - M7
     - ``4e3aab8``, bench of ``1733bfc``
     - ``signoff run --only lock,design,bench,coverage,mutants`` with the ``bist`` runs' cuts by a core reset (8 minutes; 10.8 s of RTL simulation)
     - 
     - 
     - 
     - 
     - 
     - 
     - bench 16 of 16; mutants 27 of 30, 19 of 20 in control; 99.8% lines, 99.7% branches (verification note)
   * - H1
     - ``ae7cc16``, flow of ``079ff96``
     - ECO on K0's route (port register clocks, port buffers, slew, setup, hold), then the held-wire ECO route of the 9,116 open nets; the route ended with the machine, not converging
     - -112.0 (ECO estimate)
     - -66,081
     - +7.0 (FF +5.0), estimate
     - 0
     - 7,276 after the router's first iteration, 124 to 198 from the twelfth to the 23rd, 177 near the 30th
     - 
     - Routing of the full design, run H1

The first detailed route to converge is D1's, and sign-off's drc check passed on it (on its
default sample of windows). Before D1, the DRC column holds the router's own counts; its count
after its first iteration on W4 was 83,412. Runs W2 and W4 routed globally without overflow.

A clean CI run on ``e2ab219`` stopped in synthesis, where ABC's ``buffer -c`` failed with "node
has no fanout" on the bank picker. The ABC script no longer runs that pass (``7bcbc6a``), because
placement buffers the netlist with ``repair_design`` in any case. A clean CI run of ``14feb84``
passed all nine steps in 54 minutes: the function step 7 minutes, synthesis through placement
38 minutes, ``signoff run --early`` 4 minutes.
