Placement of the full design
============================

Run P1 placed the synthesis of run S2 with timing-driven global placement. After 48 minutes it was
still in the placer's timing repair (54,300 of 181,543 pins done), so it was stopped. At that rate
the stage would take well over two hours, which rules it out for CI and for judging ideas.

Run P2 placed the synthesis of ``da587fc`` for wire length and routability, then ran
``repair_design`` and detailed placement (34 minutes with eight threads). The floorplan check
and ``signoff run --early`` pass on it:

::

    PASS utilization            0.490 (planned 0.44 to 0.62)
    PASS macro_orientation      12 macros in order, pairs MY R0 facing their channels
    PASS macro_keepout          no cell within 2.0 um of a macro
    PASS port_sides             1305 ports on their planned side and layer
    PASS routing_layers         signals end at M7, M8 and M9 carry VDD and VSS only
    SKIP scan_chains            no scan flops in this database, chains are stitched after global placement

    PASS  placement    2 of 2 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
            note: timed by set_max_delay alone, with no port budget: rst_core_n, rst_reg_n
    PASS  sdc          21 of 21 items passed
    SIGNOFF PARTIAL kadina (not signed off): 5 passed

Timing
------

Setup at SS misses by 2,272 ps (TNS -2,953,030 ps, hold -13.6 ps before any hold repair). The
worst paths start and end in the bank picker's window control registers
(``u_bank_picker.control_clk``) and run through about 50 cells, among them a chain of MAJ cells
(an adder or comparator carry) and several high-fanout INV and NOR cells with 150 to 270 ps of
slew:

::

    _265881_/QN (DFFHQNx1)           65.4   picker control register
    _302559_/Y (MAJx2)              297.3
    _303094_/Y (NOR2x1)             539.1   fanout 3, slew 263
    _212886_/Y (NOR2x1)            1427.2   slew 273
    _213612_/Y (INVx1)             1903.6   fanout 8, slew 250
    _217343_/Y (OA211x2)           2888.6
    _265788_/D (DFFHQNx1)          3222.5   required 950.1, slack -2272.4

The synthesis map already gave the picker 1,110 ps at window 24 and 1,102 ps at window 16 before
wires, so the picker is the unit to restructure: its window update, free count and eligibility
chains must be pipelined or rewritten before placement can come near the period. No fix was made
in this session. The routing unit's completion stage, which was 3.2 ns in its first form, mapped
at 661 ps after the picker began to supply the filled positions.

What was not checked: hold repair, the clock tree, routing and the fast corner.

Run F3: restructured picker
---------------------------

Run F3 placed the synthesis of ``ee372fc`` (143,264 cells) on its own outline, 420.4 x 220.4 um,
then ran ``repair_design`` and setup repair before detailed placement (33 minutes with eight
threads). Repair took the worst slack from -1,234 ps to -466 ps and stopped with 32,138
endpoints still short (``RSZ-0062``). The misses are now spread over several units rather than
held by the picker alone. Worst flop endpoints per clock group after repair:

.. list-table::
   :header-rows: 1

   * - Register group
     - Flops short
     - WNS (ps)
     - TNS (ps)
     - Path
   * - Record ingest queue storage, banks 0 to 7
     - 1,844 of 2,176
     - -343
     - -189,026
     - ``rec0_slot`` (400 ps input budget) to the queue write select, whose net runs through
       nine buffers in series across the die
   * - Routing unit, completion register
     - 159 of 256
     - -384
     - -33,552
     - ``in_valid`` from the picker with fanouts of 24 to 28 on one-size cells (200 to 280 ps
       slews)
   * - Bank picker, tag register
     - 161 of 472
     - -330
     - -27,703
     - a serial chain of twelve OR cells that ABC built for the tag lookup, because the path
       looked short enough without wires
   * - Index expander, stage 1
     - 145 of 149
     - -424
     - -19,140
     - ``summary_valid`` across the die through eleven buffers
   * - Staging writer, row select
     - 36 of 36
     - -434
     - -12,689
     - drain ``beat_is_last`` into the row select
   * - Bank picker, window entries
     - up to 24 of 63 each
     - -455
     - about -90,000
     - the grant loop into the entry fields

What follows from it: ABC maps each unit to the full period without wires, and about 40% of
the mapped delay was added by wires and buffering. The next synthesis maps to 650 ps. The record
lanes need an input register ahead of the queue selects. The write then reaches its bank one
cycle later, so the ordering rule of finding R5 has to be shown again by the corners run.
Hold was not repaired in this stage (-13.6 ps with ideal clocks).

Run F4: mapping at 650 ps
-------------------------

Run F4 repeated F3 with ABC mapping each unit to 650 ps instead of the full period (RTL
``6598c6b``, which also moves the picker's queued-write mask after its oldest-first select).
Synthesis gave 144,140 cells (F3: 143,264). After placement and setup repair the worst slack is
-414 ps (F3: -466 ps) and TNS -562,819 ps (F3: -490,997 ps), with 3,693 flop endpoints and 198
clock-gate enable pins short. The shallower mapping helps the worst paths a little and does
nothing for the wire-bound ones, which are the record lane selects, the expander's summary
flag and the routing unit's completion. Those need RTL changes, or placement that keeps each
unit together. Of the clock-gate misses, 166 are on the test enable (``SE``), which the flow
times on purpose so that repair sees the shift paths, and 32 on the functional enable.

The layout picture of run F4 (``doc/images/placed.png``) shows the cause of the wire-bound
paths. The flops of the line buffers and the network fill a band under the macro row across
the whole width, and the control logic (ingest, expander, picker and routing unit) gathers in
the south-west at the placer's target density of 0.62, while the south-east stays empty. The
record lane selects, the expander's summary flag and the routing unit's inputs then cross most
of the die. The next placement should bring the target density near the utilization, and keep
the control units under the macros that they serve.

Runs F5 and F6: SLVT for repair, lower density
----------------------------------------------

Both placed the F4 netlist again from a new floorplan, with the SLVT libraries read by the
physical stages so that repair can swap cells on failing paths. A first attempt reused the
database of F4, whose library held no SLVT masters, and ``repair_design`` stopped with a
segmentation fault in ``Resizer::findBuffers``; the floorplan stage must read the SLVT LEF.

.. list-table::
   :header-rows: 1

   * - Run
     - Target density
     - WNS (ps)
     - TNS (ps)
     - SLVT share
   * - F4
     - 0.62, LVT only
     - -414
     - -562,819
     - 0%
   * - F5
     - 0.62
     - -366
     - -520,228
     - not counted
   * - F6
     - 0.52
     - -344
     - -456,347
     - 0.61% (``make check-slvt``)

Repair used SLVT for less than one cell in a hundred and still stopped short (``RSZ-0062``).
Neither change reaches the wire-bound paths, which need the RTL and placement changes named
above.

Run W2: timing-driven placement
-------------------------------

Runs F3 to F6 placed with ``PLACE_TIMING=0``, which CI uses, so global placement ran for wire
length and routability alone. Run W2 placed the synthesis of a clean checkout of ``9a8b919``
(RTL as ``6598c6b``, flops with register names) with the stage's default, timing-driven global
placement, then ``repair_design`` and setup repair (26 minutes with eight threads, of which about
half is the two timing-driven passes).

.. list-table::
   :header-rows: 1

   * - Run
     - Global placement
     - WNS before setup repair (ps)
     - WNS (ps)
     - TNS (ps)
   * - F6
     - wire length and routability
     - -1,045
     - -344
     - -456,347
   * - W2
     - timing-driven and routability
     - -337
     - -46.5
     - -14,758

The control units now sit under the macros that they serve, and the wire-bound groups of run F3
(record lane selects, expander summary flag, routing unit completion) have left the list. Eleven
register groups still miss, all within 47 ps. The bank picker's ``blocked`` flags are the worst
(96 of 96 short, -46.5 ps), followed by ``idx_ready`` of the expander (-44.1), the picker's
``read_row``, ``entry[].depend`` and ``owned``, and the writer's ``row_select`` (-39.0).

These figures are for the placed database before scan insertion. Timed on the scan-stitched
database of the same run, with the functional mode's case analysis (``scan_en`` low), the
scan flops' larger setup and the chain loads give a WNS of -95.3 ps and TNS of -32,956 ps, again
led by the picker's ``blocked`` flags. The figure that the trial netlist must meet (-50 ps with
scan flops in) is therefore still missed by 45 ps, and the picker's pick loop is the path to
shorten.

Runs C2 and W3: setup repair after scan stitching
-------------------------------------------------

The scan stage now repairs setup once the chains are stitched, with ``scan_en`` held low as in the
functional sign-off mode. On the placement of W2 (run C2) it took the scan database from -95.3 to
-55.0 ps (TNS -32,956 to -11,734 ps).

Run W3 rebuilt every stage by make from ``46c2db7``, which adds the record lanes' input register.
Synthesis gave 144,565 cells (29,178 flops).

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Placed WNS (ps)
     - Placed TNS (ps)
     - Scan stage, functional WNS (ps)
     - Scan stage, functional TNS (ps)
   * - W2 / C2
     - ``6598c6b``
     - -46.5
     - -14,758
     - -55.0
     - -11,734
   * - W3
     - ``46c2db7``
     - -86.5
     - -32,391
     - -65.9
     - -5,481

The record ingest left the list of failing groups in W3. The worst paths of both runs end on the
bank picker's ``blocked`` flags, whose pick loop (read grants fanning out to about 100 predecessor
selects) is the limit. A one-cycle lag on these flags would cut the loop but costs throughput
(11.08 cycles a warp instead of 10.52 in a trial of the picker alone), and two restructured
selects gave no gain in the picker's own synthesis. The placed figure with scan flops in is
therefore still 5 to 16 ps short of -50 ps, and the two placements differ by 11 ps on the same
paths.

Run W5: the frozen RTL
----------------------

Run W5 took the frozen RTL of ``ae7cc16`` (reworked picker, clock gate enables from flops, warp
rate changes) through synthesis, floorplan, power grid, placement and the scan stage by make,
with four threads beside the router of W4. Only the scan stage's functional repair followed
placement.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Placed WNS (ps)
     - Placed TNS (ps)
     - Scan stage WNS (ps)
     - Scan stage TNS (ps)
   * - W3
     - ``46c2db7``
     - -86.5
     - -32,391
     - -65.9
     - -5,481
   * - W5
     - ``ae7cc16``
     - -33.7
     - -5,397
     - -0.2
     - -0.4

Synthesis gives 144,479 cells (579 buffers) and 29,418 flops, placement 167,151 instances at
0.482 utilization. The chains are 15 of 1,955 or 1,956 flops on ``clk_core`` and one of 83 on
``clk_reg``. The worst placed endpoints are still the picker's ``blocked`` flags (-33.7 ps),
followed by ``row_open[0]`` (-30.5 ps), which now also takes ``row_free``, and ``depend``. After
the scan stage the two worst are ``blocked[47]`` (-0.24 ps) and ``row_free`` (-0.19 ps). The
placement target of -50 ps with scan flops in is met. Not checked in this run: hold, the clock
tree and routing of the frozen RTL.

Runs L1 and L2: a region for the pick loop
------------------------------------------

After the routes of F1 and F2, the pick loop inside the bank picker still missed setup at SS
by about 110 to 123 ps with ideal clocks, and its flops spread over about 300 by 100 um (Setup
misses by clock branch). These trials tried to hold the picker's cells in one exclusive region
(``PICK_REGION=1``: ``create_picker_region`` and ``map_picker_into_region`` in
``flow/common.tcl``). Synthesis then keeps the instance name on the picker's 36,210 mapped
cells (``rename -enumerate`` before the flattening); the netlist is otherwise the same, cell for
cell (144,479 cells, the same count of each cell type). The region is sized from the picker's
cell area (4,603 um2 for 38,733 cells with its flops) at a cell density of 0.40, 2:1, centred at
(140, 50) um, the picker flops' median in F2: 64.1 to 215.9 by 12.1 to 87.9 um.

With the region in place before global placement (six starts, four to seven threads), the
global placer's first pass behaved as without it (it reverted to iteration 406 at an overflow of
0.249, as W5's does at 424), but its second pass diverged every time: ``GPL-0307`` at a region
density of 0.60 (76% by the placer's own count of the region) and at 0.45 with a 2.5:1 box
(run L2), and in run L1 at 0.40 the wire length grew from 1.1e6 to 2.8e7 um while the region's
own overflow fell, after which the start was stopped by hand. The same happened with the second
pass's repair not kept (``-keep_resize_below_overflow 0``), with that pass timing-driven only and
with it routability-driven only. The cause inside the placer was not traced.

Run L1 then placed the design as the flow does, with the region made only afterwards: the
picker's cells were scaled from where the placer had put them (27.6 to 257.8 by 18.8 to 76.4 um,
2nd to 98th percentile) onto the region, and legalization moved the other units' cells out of
it (at most 49.3 um). Repair and legalization then ran as in the stage (buffers that came to
stand inside the region joined it: 2,592 cells). Against the same stage without the region
(W5's figures, which the stage's last rebuild repeats):

.. list-table::
   :header-rows: 1

   * - Run
     - Placed WNS (ps)
     - Placed TNS (ps)
     - Worst picker endpoint (ps)
     - Worst other endpoint (ps)
     - Instances
   * - W5
     - -33.7
     - -5,397
     - -33.7 (277 failing)
     - -26.7 (staging writer)
     - 167,151
   * - L1
     - -181.5
     - -37,163
     - -92.7 (344 failing)
     - -181.5 (routing unit, 320 failing)
     - 160,970

Setup repair started from -804.1 ps in L1 against -198.4 ps in W5. The region made the
picker's own paths worse by 59 ps, and the routing unit, whose cells stood at the region's east
edge, worse still; the index expander, drain, staging writer, record ingest and staging macro
interfaces each gained failing endpoints (26 to 210). The picker's spread follows its
connections: its window entries take their fields from the record ingest in the west and hand
them to the routing unit in the east and to all eight buffer banks above. A region does not
shorten the loop without lengthening those paths, and the trial went no further than
placement. ``PICK_REGION`` is left off, and the stage's default is unchanged.
