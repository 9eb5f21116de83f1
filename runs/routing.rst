Routing of the full design
==========================

Global routing
--------------

Runs P2, F3R and F3S were stopped by hand in the global router's extra iterations, after pin
access had taken 22 to 28 minutes with eight threads. A global route alone on the tree of run
F3R (four threads, the flow's layer adjustment of 0.25 on M2 to M7) then finished in 5 minutes
20 seconds with no overflow, so those runs had been stopped too early.

Run W2 (clock tree of the W2 placement, no timing repair) passed global routing in the flow:

::

    Layer   Resource   Demand   Usage (%)   Overflow
    M2      1763576    768429   43.57%      0
    M3      2420627    843565   34.85%      0
    M4      1856883    702819   37.85%      0
    M5      2025780    377965   18.66%      0
    M6      1511018    448454   29.68%      0
    M7      1520495     95056    6.25%      0
    Total wire length 2,200,967 um, 169,421 nets, 6 min 40 s

Detailed routing
----------------

In run W2 the detailed router reached 60% of its first iteration after one hour with eight
threads, with 39,767 violations counted at that point, and its memory grew to 45.5 GB. The kernel
then stopped it for lack of memory (the machine has 47 GB, and two clock-tree trials ran beside
it). No routed database exists yet.

From this, a detailed route of the full design needs several hours and most of the machine's
memory. The route stage of run W3 therefore runs with six threads and nothing large beside it, and
caps the router at 20 repair iterations (``DROUTE_END_ITER``), so that a trial database reaches
the GDS and the sign-off run with its remaining violations listed. What was not checked: the
cause of the violation count in the first iteration (pin access on M1 and M2 is the first
suspect), antenna repair, and timing after routing.

Run W4
------

Run W4 routes the tree of W4 (RTL ``794237f``, clock tree without timing repair) with six threads
and the router capped at its first iteration (``DROUTE_END_ITER=1``), so that a routed database
reaches the sign-off run however many violations it keeps. Global routing again ended without
overflow, in 15 minutes:

::

    Layer   Resource   Demand   Usage (%)   Overflow
    M2      1763636    787621   44.66%      0
    M3      2422336    858554   35.44%      0
    M4      1859808    732980   39.41%      0
    M5      2026620    383109   18.90%      0
    M6      1511155    486004   32.16%      0
    M7      1522035     99685    6.55%      0
    Total wire length 2,277,126 um

    global_route slow setup_wns_ps -283.7 setup_tns_ps -101435.8 hold_wns_ps -145.2 hold_tns_ps -290590.0
    global_route fast setup_wns_ps 29.4   setup_tns_ps 0.0       hold_wns_ps -129.7 hold_tns_ps -330300.0

The detailed router's memory rose from 9.4 GB after pin access to 26.3 GB at 10% of the first
iteration and 40.3 GB at 20% to 40%, with 21,037 violations counted at 40%. At 46.2 GB the kernel
stopped it, after 1 hour 53 minutes, while small simulation jobs held about 3 GB beside it. The
growth does not follow the thread count: with eight threads (W2) the router held 27 GB at 10%,
and a small trial of the lane-8 design held 18 GB at half of its first iteration with four
threads. Its cause is not known.

The detailed route was started again from the globally routed database (``DETAILED_ONLY=1``)
with eight threads, and a 24 GB swap file was added to the machine so that the router can pass
the 47 GB of memory.

The second start read the guides from the globally routed database and reached the end of the
first iteration after about two hours with eight threads (9.4 GB less after pin access than the
first start, 47.6 GB at the most, about 8 GB of it in swap). It ended the iteration with 83,412
violations. ``DROUTE_END_ITER=1`` did not stop the router there. It went on into its second iteration
(iteration 1, at 10% after 16 minutes), so the router's end iteration is not a count of
iterations, and the value that stops it after the first was not tried. When this was written no
routed database existed yet, so the sign-off run of W4 in both modes has not been made. What was
not checked: the kinds and places of the violations after the first iteration.

Run W6
------

Run W6 routes the tree of the frozen RTL (``ae7cc16``, tree without timing repair, see the clock
tree record) with ten threads and ``DROUTE_END_ITER=0``. Global routing took about ten minutes,
again without overflow:

::

    M2   1779721   791139   44.45%   0
    M3   2443263   856562   35.06%   0
    M4   1876130   722981   38.54%   0
    M5   2043149   349661   17.11%   0
    M6   1519933   454851   29.93%   0
    M7   1532815    89281    5.82%   0
    Total wire length 2,229,405 um

    global_route slow setup_wns_ps -187.1 setup_tns_ps -133135.4 hold_wns_ps -148.6 hold_tns_ps -230264.6
    global_route fast setup_wns_ps 14.4   setup_tns_ps 0.0       hold_wns_ps -101.5 hold_tns_ps -255663.3

``DROUTE_END_ITER=0`` stops the router after its first iteration, as a trial on a small design
showed first. The iteration took 53 minutes. Memory reached 40.2 GB at 20% and 47.8 GB at the
most, with no other large job beside it after the B6 repair was stopped, and the swap file
took the excess. In W4 the same iteration took two hours at eight threads, with much of the
router in swap. It ended with 82,370 violations and 1,895,320 um of detailed wire:

::

    [INFO DRT-0199]   Number of violations = 82370.
    M2 391076  M3 524408  M4 473780  M5 195089  M6 260178  M7 50786 (um)

Most of the violations lie on M2, where the cells' pins are reached (28,197 of the 49,406 whose
layer the report names, M3 10,327, M4 6,065). The report lists at most 10,000 of a kind, and
shorts, end-of-line keep-outs and rechecks each reached that cap, followed by metal spacing
(9,482) and end-of-line spacing (7,452). Further iterations were not run.

The fill then stopped with ``DPL-0050`` (no fillers for SLVTN), because the SLVT cells that
placement repair brings in need their own fillers. The fill now places the SLVT fillers too,
and ``FILL_ONLY=1`` starts the stage again from the routed database. The second start placed
1,398,934 fillers and wrote the database, DEF and netlist, and then stopped in the summary,
where the wire length sum called a method that returns no number in this version of the tool.
That sum is gone from the stage, since the router's log gives the wire length by layer. The
extraction and timing reports at the end of the stage were therefore not run in W6, and the
sign-off run extracts on its own.

The sign-off run of W6 judged this route afresh (whole sign-off run record). Its routing check
found no open among 169,933 signal nets and nothing outside the die, 64,060 markers of the
router's checker (27,714 end-of-line keep-outs, 8,092 shorts and 1,956 spacing markers on M2,
3,783 spacing markers on M3) and 10,190 shorts in its own trace of wires, vias and pins. The
first iteration thus leaves every net connected, and the open work is the router's repair
iterations, which need the same memory as the first.

Global route settings on the T8 tree
------------------------------------

Three global routes of the T8 tree (clock tree without repair, four threads) compared the layer
adjustments before the next detailed route. Each read its setup at SS from the global route's
parasitics (``estimate_parasitics -global_routing``):

.. list-table::
   :header-rows: 1

   * - Probe
     - Held back
     - Overflow
     - Setup at SS (ps), worst and total
   * - g2
     - 0.25 on every layer, as in W6
     - 0
     - -177.1, -85,490
   * - g3
     - 0.35 on M2, 0.25 above
     - 0
     - -168.8, -90,046
   * - g1
     - 0.5 on M2, 0.35 on M3, 0.25 above
     - 0 (M2 filled to 49.8% of its reduced capacity, M3 39.7%)
     - -293.8, -135,777

With 0.5 on M2 and 0.35 on M3, global routing moved a quarter of the M2 demand to M4 to M6, and
the pick loop (``u_bank_picker.pending[]`` to ``in_dest[]``) lost about 120 ps to the longer
routes. 0.35 on M2 alone costs no setup within the probes' spread, and the route stage now
holds back that much of M2. In every probe the worst path is the pick loop, whose nets at
10 to 20 fF make it wire-bound; at the placement estimates of T8 it missed by about 80 ps.

Run R8 routed the B8 tree with these settings (14 threads). Its global route had no overflow,
2,273,816 um of wire, and read setup at SS -191.7 ps (TNS -54,643 ps) against -32.1 ps after the
tree, hold at SS -95.9 ps and at FF -90.6 ps. The stage then repaired slew, capacitance and hold
on the global route's parasitics in the router's incremental mode, and the global router stopped
in the first repair step with ``GRT-0228`` (an edge usage of 65,535 against a limit of 3,300).
A trial of the same repair on the T8 tree had run. The stage now repairs slew and capacitance
before the global route instead, on placement estimates with a 20% margin, and leaves hold as
the tree's repair left it. Run R9 is R8 again with that change.

Run R9: the detailed router's first two iterations
--------------------------------------------------

R9 routed the B8 tree with slew repaired before the global route (31 nets, 61 buffers), 14
threads and jemalloc. The global route had no overflow and read setup at SS -167.5 ps (TNS
-63,544 ps), hold at SS -110.9 ps and at FF -91.8 ps. The router's first iteration took 42
minutes (53 at ten threads in W6) and ended with 75,449 violations (82,370 in W6); memory stood
at 20 GB for most of it, against 40 GB in W6, but still peaked at 45.7 GB:

::

    Viol/Layer     M2     M3     M4
    eolKeepOut  25047   2605   3361
    Recheck      7610   4775   1966
    Short        5843   1505   2034
    EOL          4883    759    664
    Metal Spc    1699   4221   2247

The second iteration had reached 20% after 12 minutes with 62,385 violations left. At that rate
the route would not have ended in the session, so R9 was stopped and run R10 took its global
route through the first iteration alone, as W6 did, to reach the sign-off timing checks.

Where the M2 markers stand
~~~~~~~~~~~~~~~~~~~~~~~~~~

The router's report of W6 names 21,194 M2 markers of the kinds above (end-of-line keep-outs,
end-of-line spacing and shorts) with their boxes. Matched to the cells under them in W6's DEF by
``scripts/route_markers_by_cell.py`` (which stops on a report without M2 markers), a few
multi-input cells carry far more than their share (cells counted with the tap cells, without
fillers):

.. list-table::
   :header-rows: 1

   * - Cell
     - Share of the M2 markers
     - Share of the cells
   * - ``AO221x2``
     - 25.3%
     - 2.3%
   * - ``AO32x1``
     - 11.7%
     - 2.0%
   * - ``AO21x1``
     - 12.8%
     - 8.9%
   * - ``SDFHx1``
     - 12.4%
     - 16.3%
   * - ``OA211x2``
     - 3.5%
     - 0.8%

Their pins sit close together on M1 and are reached through M2. The next route should keep the
router's first iteration on its own database and try placement padding on these cells (or bar
``AO221x2`` and ``AO32x1`` in synthesis), judged by the first iteration's M2 count.

Run R11: starting the router again on a detailed route
------------------------------------------------------

R11 started the detailed router on R10's detailed route (14 threads), so that its repair could go
on from a route that an earlier run had stopped. The router read the existing wires, redid pin
access (4 minutes 15 seconds) and track assignment, and began its first iteration from the
route: at 10% of the work it counted no violation, and its memory had reached 33 GB. It then
stopped with ``DRT-1231`` (pin ``u_staging_writer.buffer_data[5506]`` D without an access point)
on a net that nothing had changed. The route stage has no mode for this, since each further
start would stop on the next such pin; a route is continued by a new run of the repair
iterations from the global route.

Run R12: the C10 tree with the M2-heavy cells padded
----------------------------------------------------

R12 routed the C10 tree (the whole clock tree stage of ``8993297``) with the route stage of this
record: slew and capacitance repaired on placement estimates (61 buffers on 31 nets), one free
site on either side of ``AO221x2``, ``AO32x1`` and ``OA211x2`` (both threshold voltages) in
detailed placement (499 um of displacement in all, 16.7 um at most), global route, and the
detailed router capped at its third iteration (``DROUTE_END_ITER=2``), 14 threads, jemalloc.

Global routing ended without overflow at 2,314,290 um. The detailed router:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Time
     - Violations at its end
     - M2 end-of-line keep-outs
   * - first
     - 41 min
     - 76,034
     - 24,942
   * - second
     - 54 min
     - 14,764
     - 5,622
   * - third
     - 37 min
     - 12,226
     - 4,749

Memory peaked at 47.8 GB in each iteration (the swap file took the excess) and fell to 4 GB
between them. The whole route took 2 hours 13 minutes, with 1,945,852 um of detailed wire.

The padding did not lower the first iteration's count (76,034 against 75,449 in R9 without it),
so the M2 markers of the first iteration do not come from abutting multi-input cells; this was
not traced further. The second iteration, which R9 stopped at 20%, removes four fifths of them,
so the route converges; the third removed a further 17%. The remaining iterations of the router
(up to 64, with the later ones working only where markers are left) were not run, for time.

Timing at the global route (``estimate_parasitics -global_routing``) and after extraction in the
stage:

::

    global_route slow setup_wns_ps -234.8 setup_tns_ps -91954.3 hold_wns_ps -123.4 hold_tns_ps -8137.8
    global_route fast setup_wns_ps 65.4   setup_tns_ps 0.0      hold_wns_ps -113.9 hold_tns_ps -44784.5
    route        slow setup_wns_ps -229.9 setup_tns_ps -89855.6 hold_wns_ps -123.4 hold_tns_ps -7099.4
    route        fast setup_wns_ps 40.9   setup_tns_ps 0.0      hold_wns_ps -114.6 hold_tns_ps -44790.7

After the tree, on placement estimates, the same netlist read -34.9 ps. The worst path is again
the pick loop, ``u_bank_picker.pending[22]`` to ``in_dest[62]``, at the global route:

- the launch clock arrives 132 ps after the capture clock (598 ps against 466 ps). The
  picker's control clock passes a level-two buffer
  (``clkbuf_2_0_0_u_bank_picker.control_clk``, 22 loads, 82.5 fF, 102 ps of slew), and the leaf
  buffer behind it adds 142 ps, most of it the wire to it. The tree was balanced on estimated
  wires, and this net's route runs far longer than the estimate;
- the data path itself takes 1,056 ps, with two placement buffers driving 20 to 27 fF at up to
  138 ps of slew.

Both parts need repair on routed wire loads: the tree's long branch nets before the route, and
setup on the global route's parasitics.

Run D1: the detailed router without an iteration cap
----------------------------------------------------

D1 starts the router again on R12's global route (``DETAILED_ONLY=1``, same database, 14 threads,
jemalloc) with no cap on its iterations, so that the route converges in one run. Its first
three iterations repeat R12's counts exactly, as a run at a fixed thread count should, and the
router then converged in its eighth iteration, with no violation left:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Time
     - Violations at its end
   * - first
     - 48 min
     - 76,034
   * - second
     - 64 min
     - 14,764
   * - third
     - 43 min
     - 12,226
   * - fourth
     - 25 min
     - 342
   * - fifth
     - 5 min
     - 8
   * - sixth to eighth
     - 4 min
     - 1, 1, 0

The whole detailed route took 3 hours 10 minutes with 1,946,456 um of wire (M2 346,289, M3
523,975, M4 502,358, M5 225,360, M6 293,218, M7 55,254 um), and memory peaked at 45.6 GB. The
first three iterations ran beside trial E1 and the clocks check of R12 (one core each), which
made them slower than in R12. From the fourth iteration on, the router works only where markers
are left: the 12,226 violations of the third iteration, which R12 stopped at, were 25 minutes
from a clean route.

After extraction in the stage, timing is that of R12: setup at SS -230.2 ps (TNS -88,701 ps),
hold at SS -125.1 ps and at FF -116.3 ps, setup at FF +54.0 ps.

ECO stage on the routed database
--------------------------------

The route stage now writes its filled database as ``routed.odb`` (with ``routed.def``,
``routed.v`` and ``routed.spef``), and two stages follow it:

- ``flow/eco.tcl`` reads ``route.odb`` (before the fill) with the parasitics that the route stage
  extracted, buffers every port that meets logic directly, and repairs slew and capacitance
  (10% margin), setup (200 repair steps at most) and hold (5 ps margin, the kit's hold buffers).
  Cells that did not change, or changed only their threshold voltage (same layout and pins), are
  locked while detailed placement legalizes the rest. Each net whose pins changed, or which
  reaches a cell that was added, resized or moved, loses its wires. It writes ``eco.odb``.
- ``flow/eco_route.tcl`` routes globally the nets without wires, routes in detail, fills, and
  writes ``final.odb``, ``final.def``, ``final.v`` and ``final.spef``. Where the router stops on
  a pin without access point (``DRT-1231``), that pin's net loses its wires too and the router
  starts again, at most five times.

Two trials ran the ECO on R12's route with one thread, beside D1:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup at SS (ps), worst and total
     - Hold at SS and FF (ps)
   * - R12 as extracted
     - -229.9, -89,856
     - -123.4, -114.6
   * - slew and capacitance repair (118 nets, 107 buffers)
     - -229.9, -105,722
     - -123.4, -114.6
   * - setup repair, trial E2 (2,223 threshold voltage swaps, 62 cells sized up)
     - -111.8, -71,655
     - -123.4, -114.6
   * - hold repair, trial E2 (1,636 hold buffers)
     - -111.8, -71,600
     - +6.9, +5.0

The repair reads the extracted wires of every net it leaves alone; the nets that it makes or
changes have no parasitics until they are routed, and the tool then falls back on wire load
models (``EST-0027``), so these figures are optimistic for the new nets and hold for the rest.

- Trial E1 repaired setup without a step bound. The worst slack stopped at -148.9 ps after about
  150 steps and the next 300 steps only lowered the total, in 30 minutes; a second start with a
  bound of 160 steps reached -118.4 ps. The stage now stops at 200 steps.
- With a hold margin of 10 ps, E1 inserted 8,215 hold buffers for 8,546 endpoints, and 21,840
  nets lost their wires. E2 with 5 ps needed 1,636 buffers for 4,621 endpoints and 14,205 nets
  (counting the threshold voltage swaps as changed cells; the stage no longer does).
- E1 opened and closed the repair with ``global_route -start_incremental`` and
  ``-end_incremental``, and the process ended without a message in ``-end_incremental``, as the
  global router had stopped in run R8 in the same mode (``GRT-0228``). In E2, a plain
  ``global_route`` on the repaired database routed only the 14,201 nets without wires
  (226,348 um, no overflow, 4 minutes 32 seconds), and the ECO route stage does that now.

Run D1E: the ECO stage on D1
----------------------------

D1E ran the ECO stage of ``1c0f2af`` on D1's route, the repair with two threads and its route
with eight, jemalloc:

::

    before         slow setup_wns_ps -230.2 setup_tns_ps -88700.6  hold_wns_ps -125.1 hold_tns_ps -7120.0
    before         fast setup_wns_ps 54.0   setup_tns_ps 0.0       hold_wns_ps -116.3 hold_tns_ps -44862.6
    repair_design  slow setup_wns_ps -230.2 setup_tns_ps -104552.2 hold_wns_ps -125.1 hold_tns_ps -7131.3
    repair_setup   slow setup_wns_ps -112.1 setup_tns_ps -66158.5  hold_wns_ps -125.1 hold_tns_ps -7131.3
    repair_hold    slow setup_wns_ps -112.0 setup_tns_ps -66148.1  hold_wns_ps 7.0    hold_tns_ps 0.0
    repair_hold    fast setup_wns_ps 64.3   setup_tns_ps 0.0       hold_wns_ps 5.0    hold_tns_ps 0.0

The repair buffered 14 ports (the seven that sign-off named, and seven more whose nets also met a
cell other than a buffer), inserted 108 buffers on 120 nets for slew and capacitance, swapped
2,582 cells to SLVT, sized up 68, cloned 3, and inserted 4,358 hold buffers for 4,616 endpoints,
in 26 minutes. 4,545 cells were new, resized or moved, and 9,101 nets were left to route, 4,614
of them losing their wires. The worst setup endpoint after the repair is in the picker
(``u_bank_picker.blocked[26]``), 1,438 endpoints still miss at SS, and the repair does not move
the picker's late launch clock.

The detailed route of the ECO runs with eight threads. Its first start was ended with the
session at 80% of the first iteration. It was started again from the saved ``eco.odb`` the next
day, and its counts repeated the first start's exactly (14,245 violations at 80%):

.. list-table::
   :header-rows: 1

   * - Iteration
     - Time
     - Violations at its end
   * - global route of the 9,097 nets without wires
     - 3 min
     - no overflow, 96,518 um
   * - first
     - 70 min
     - 17,734
   * - second
     - 71 min
     - 2,569
   * - third
     - stopped at its start
     - ``DRT-1231``

The router keeps the wires of the untouched nets (1,975,089 um after the second iteration,
against D1's 1,946,456 um), but each of its first iterations still visits the whole die and
takes as long as an iteration of the full route; memory peaked at 47.8 GB. Of the 2,569
violations left after the second, 581 are M1 spacing markers (595 after the first; D1 had 600,
312 and 270 after its first three iterations and cleared them in the later ones).

At the start of the third iteration the router stopped on a pin without an access point
(``DRT-1231``, the D pin of ``buffer_bank[7].u_buffer_ram.macro_wdata[125]``), as R11 had
stopped when started again on a routed database. The stage's retry then removed that net's wires
and started the router over from ``eco.odb``, so the first two iterations (2 hours 22 minutes)
were lost: the router writes nothing to the database before it ends. The retry can therefore
cost a whole ECO route for each stop.

The second start went the same way: 20,303 violations after the first iteration and 5,132 after
the second, then at 20% of the third the router stopped on two more pins without an access point
(the SI pin of ``u_staging_writer.line_buffer[4].word[9].group_q[0]`` and the D pin of
``u_staging_writer.buffer_data[8091]``), 4 hours 40 minutes after the first start began. The
retry would have started the router a third time, and D1E was stopped by hand there. Both starts
stopped at the third iteration, each time on flop pins other than the last, so removing one net's
wires per stop does not converge. Why the router finds these pins without access only in its
third iteration on a database with kept wires was not traced. D1E has no routed result, and its
timing, electrical and layout checks were not run.

What follows from D1E for the flow: a repair after the detailed route costs a second detailed
route of the whole die (two hours and more at eight threads), and a stop of the router in a later
iteration loses it. Setup and hold repair on the global route's parasitics, followed by a plain
global route again (the incremental mode stopped the global router in R8 and ended the process in
E1) and then the one detailed route, would avoid both; that order has not been run.

Trial G1: repair on the global route
------------------------------------

The route stage can now repair on the global route (``GRT_REPAIR=1``): after the global route it
buffers the ports, repairs slew and capacitance, setup (200 steps) and hold (5 ps margin, the
kit's hold buffers) on the global route's parasitics, as the ECO stage does on extracted wires,
legalizes the new and resized cells with the others locked, writes ``grt_repair.odb`` and routes
every net globally again. The procedures that both stages use are in ``flow/repair.tcl``; the
ECO stage's code moved there unchanged, and the ECO stage was not run again after the move.

G1 ran the route stage of this commit on the C10 tree (R12's ``cts.odb``) with ``GRT_ONLY=1``,
four threads, beside D1E's second start. Its first global route repeated R12's exactly:

::

    global_route      slow setup_wns_ps -234.8 setup_tns_ps -91954.3  hold_wns_ps -123.4 hold_tns_ps -8137.8
    global_route      fast setup_wns_ps 65.4   setup_tns_ps 0.0       hold_wns_ps -113.9 hold_tns_ps -44784.5
    grt_repair_design slow setup_wns_ps -234.8 setup_tns_ps -109276.2 hold_wns_ps -123.4 hold_tns_ps -8222.8
    grt_repair_setup  slow setup_wns_ps -184.1 setup_tns_ps -96803.1  hold_wns_ps -123.4 hold_tns_ps -8222.8

- Slew and capacitance: 282 buffers on 154 nets and 6 cells resized (the ECO on D1's extraction
  found 119 slew and 17 capacitance misses, here 154 and 14).
- Setup: the same 200 steps, with 3,263 threshold voltage swaps and 45 cells sized up, reached
  -184.1 ps (1,295 endpoints), against -112.1 ps for the ECO's repair on D1's extraction. The
  worst endpoint is again in the picker (``u_bank_picker.blocked[87]``). Why the repair stops
  higher on the global route's parasitics was not traced.
- Hold: the repair started from 4,560 endpoints (-123.4 ps, TNS -44,900 ps). Its worst slack
  stopped at -46.2 ps on a scan input (``u_index_expander.stage1_warp[1]``, SI) from the first
  few hundred steps on, and its total fell to -417 ps by step 3,000 (2,748 buffers) and to
  -249.8 ps by step 4,000 (3,551 buffers). Over the next 500 steps it added 421 more buffers
  without moving either figure, so the trial was stopped by hand at step 4,500, after 58 minutes
  of hold repair, before the legalization and the second global route. The ECO's repair on D1's
  extracted wires had reached +5.0 ps at FF with 4,358 buffers. Why the repair on the global
  route cannot fix that scan input was not traced.

G1 does not support the repair on the global route as it stands: setup stops 72 ps short of the
ECO's figure and hold does not converge. The option stays off by default, and the flow keeps the
ECO stage after the detailed route.

Run F1: the ECO's database routed again in full
-----------------------------------------------

After D1E, the ECO route stage removes every signal wire and routes the repaired database again
in full, as the route stage does (``flow/eco_route.tcl`` of ``71c97b1``; ``KEEP_WIRES=1``
keeps D1E's mode). F1 ran that stage on D1E's ``eco.odb`` (the repair of D1E above, made by
``flow/eco.tcl`` of ``1c0f2af``, whose procedures ``flow/repair.tcl`` now holds unchanged),
with 14 threads and jemalloc. A clean CI run shared the machine with it for its first 70
minutes, which changes the times but not the result.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - wires removed
     - 
     - 181,465 signal nets
   * - global route
     - 6 min 35 s
     - 190,562 nets, no overflow, 2,367,550 um
   * - detailed route, first to eighth iteration
     - 46, 61, 47, 26, 5, 2, 2 and 4 min (3 h 12 min)
     - 77,092, 14,998, 11,857, 435, 11, 10, 10 and 0 violations
   * - fill, DEF, netlist, extraction and reports
     - 8 min (the stage: 3 h 29 min)
     - 1,988,038 um, 2,341,743 vias; no router marker

The router followed D1's course (76,034, 14,764, 12,226, 342, 8, 1, 1 and 0 in 3 hours 10
minutes) and stopped nowhere; memory peaked at 47.8 GB, with swap in use. The stage's
extraction reads:

::

    eco slow setup_wns_ps -141.3 setup_tns_ps -76653.8 hold_wns_ps -60.2 hold_tns_ps -455.4
    eco fast setup_wns_ps 27.0   setup_tns_ps 0.0      hold_wns_ps -51.6 hold_tns_ps -4045.7

Against D1 (setup -230.2 ps, hold -125.1 ps at SS and -116.3 ps at FF) the ECO gained 89 ps of
setup and 65 ps of hold, but it lost 29 ps of setup and 65 ps of hold against its own estimate
before routing (setup -112.0 ps, hold +7.0 and +5.0 ps), which had no wires on the nets it
touched. The worst setup endpoints are still the picker's (``u_bank_picker.blocked[83]``,
``out_valid[14]``). The worst hold endpoints are scan inputs: ``u_bank_picker.entry[1].row[1]``
(-60.2 ps at SS, -51.6 ps at FF), ``u_bank_picker.bank_of_a[12]``, ``[19]`` and
``staging_macro[2].u_staging_ram.macro_wdata[89]`` at FF. The flow's timing here leaves
``scan_en`` free, so these paths are also timed at 1.0 ns; sign-off times them in the shift mode.

Sign-off's slack check on F1 reads the same figures as the stage at SS (setup -141.3 ps, hold
-60.2 ps) and adds TT (setup -3.2 ps on six endpoints from ``drain_ready``, hold -54.3 ps);
its routing, drc and lvs checks pass every item (Sign-off checks of run F1).

Run F2, a hold-only ECO round on F1's route (``ECO_SETUP=0``, no hold margin), repaired 533 hold
endpoints with 529 buffers and 166 nets for slew and capacitance with 136, and left 1,350 nets to
route. A first try with a 10 ps margin found 4,885 hold endpoints and was stopped by hand after
1,382 buffers, with its worst endpoint stuck at the same scan input as in trial G1
(``u_bank_picker.entry[1].row[1]``).

Run F2: the hold-only round routed again in full
------------------------------------------------

F2's route with the untouched nets' wires kept (``KEEP_WIRES=1``) ran with four threads to 10%
of its first iteration in 9 minutes and was stopped by hand. Started again with ten threads from
the saved ``eco.odb``, it reached 30% of its first iteration in 11 minutes (2,396 violations)
and ended with the session, without a result. The third start ran the ECO route stage of
``71c97b1`` in its default mode, as F1 did: every signal wire of F2's ``eco.odb`` removed
(189,877 nets), then global and detailed route again with 14 threads.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - global route
     - not timed on its own
     - 191,227 nets, no overflow, 2,355,909 um
   * - detailed route, first to eighth iteration
     - 42, 62, 47, 28, 6, 1, 0.5 and 3 min (3 h 10 min)
     - 76,522, 15,362, 12,448, 458, 22, 3, 3 and 0 violations
   * - fill, DEF, netlist, extraction and reports
     - the stage: 3 h 27 min
     - 1,981,757 um, 2,331,066 vias; no router marker; cells 49,805 um2 (55%)

Memory peaked at 47.3 GB, with up to 15 GB of swap in use while a clean CI run shared the
machine at low priority during the first three iterations. The stage's extraction reads:

::

    eco slow setup_wns_ps -195.8 setup_tns_ps -95191.4 hold_wns_ps -19.9 hold_tns_ps -51.5
    eco fast setup_wns_ps 38.8   setup_tns_ps 0.0      hold_wns_ps -40.4 hold_tns_ps -2469.0

Hold improved on F1 (-60.2 to -19.9 ps at SS, -51.6 to -40.4 ps at FF; TNS at FF -4,045.7 to
-2,469.0 ps), but it missed the ECO's estimate of +11.1 and 0.0 ps again. Setup, which the round
did not touch, lost 54.5 ps against F1 (-141.3 to -195.8 ps at SS, TNS -76,654 to -95,191 ps).
The worst path is again the pick loop, ``u_bank_picker.pending[22]`` to ``in_dest[38]``, whose
launch clock arrives at 588.4 ps and its capture clock at 424.8 ps. A full new route thus moves
the picker's setup by tens of picoseconds either way: F1's route lost 29 ps against its
estimate and F2's lost 55 ps against F1, with the same cells on the critical path. A round that
keeps the untouched nets' wires would keep the setup it starts from, but that mode has not yet
ended a route here (D1E, and F2's first two starts).

Run V1: threshold voltages only, on F2's route
-----------------------------------------------

Each ECO round so far has ended in a full route, and each full route moved setup at SS by tens
of picoseconds (F1 and F2 above). The LVT and SLVT flavours of a cell share its layout and its
pins, so a swap between them keeps every wire. The stage ``flow/eco_vt.tcl`` (``make eco-vt``,
commit ``059ae72``) reads the ECO route stage's ``final.odb`` and ``final.spef`` and changes
flavours only:

- setup: every LVT cell on the worst path to each endpoint that misses setup at SS takes its
  SLVT twin, in up to four rounds; clock network cells are left alone;
- slew and capacitance: the driver of each pin over its limit takes its SLVT twin, until a round
  finds nothing left to swap;
- hold: where an endpoint misses hold after the swaps and did not before, the cells swapped here
  on its path go back to LVT;
- a check compares every net's pins and every cell's footprint and place with the database as
  read, and stops the stage on any difference; it writes ``signoff.odb``, ``signoff.def`` and
  ``signoff.v``, which sign-off now reads.

OpenROAD's own swap move (``repair_timing -sequence vt_swap``) stopped the process on its first
swap, in the global router's callback (signal 11 in ``GlobalRouter::addDirtyNet``), with and
without the routing layers set; the stage therefore walks the paths itself.

V1 ran the stage on F2's ``final.odb`` with eight threads in 5 minutes:

::

    before   slow setup_wns_ps -195.8 setup_tns_ps -95191.4 hold_wns_ps -19.9 hold_tns_ps -51.5 slew_violations 94
    before   fast setup_wns_ps 38.8   setup_tns_ps 0.0      hold_wns_ps -40.4 hold_tns_ps -2469.0
    vt_setup slow setup_wns_ps -152.1 setup_tns_ps -47730.0 hold_wns_ps -19.9 hold_tns_ps -58.1 slew_violations 87
    vt_slew  slow setup_wns_ps -152.1 setup_tns_ps -47730.0 hold_wns_ps -19.9 hold_tns_ps -60.3 slew_violations 20
    vt_hold  slow setup_wns_ps -152.1 setup_tns_ps -47828.1 hold_wns_ps -19.9 hold_tns_ps -51.5 slew_violations 24
    vt_hold  fast setup_wns_ps 38.1   setup_tns_ps 0.0      hold_wns_ps -40.4 hold_tns_ps -2502.8
    setup_swaps 4757 (rounds of 3,776, 646, 224 and 111 cells)
    slew_driver_swaps 23
    hold_reverts 21

The first round took the worst slack from -195.8 to -156.2 ps and the second to -152.1 ps;
the last two found LVT cells on other paths only. On the worst path the cells near the launch
were already SLVT, so the rest of its miss lies in its wires and clock skew (Setup misses by
clock branch). The slew step's second round found no driver left to swap. The six worst
remaining slew pins after ``u_benes.data_stage[1].data[38]`` share one net, driven by an SLVT
``BUFx10`` (``place15835``), and the output over its capacitance limit (``_180707_/Y``, an
``AOI21x1``) is SLVT as well; these need a larger cell or another buffer, which moves wires. Hold did not change, since the swaps cannot add delay. The GDS
was written from ``signoff.def`` by ``scripts/write_gds.py``; sign-off's checks of V1 are in
Sign-off checks of run V1.

Both of the stage's own checks were seen to fail on a bad input. A copy of the stage that
resized one ``BUFx2`` to ``BUFx4`` before its final check (run V3, on F2's database, one setup
round) stopped with ``eco_vt: 1 changes beyond flavours, first: _125868_ changed master footprint
or place`` and wrote no database. The violator report's parser, in its earlier form for the slew
report alone and given a report cut off in the middle of a line, stopped with ``slew violator
report: line not parsed``.

Trial V2 ran the same stage on F2's route with ``VT_CLOCK=1`` first: each clock gate whose flops
came more than 30 ps after the core clock's mean flop arrival (497.5 ps at SS), 67 of them with
1,527 cells in their trees, took SLVT. That step alone left setup at -195.8 ps (TNS -95,191 to
-100,349 ps) and made hold worse at both corners (-19.9 to -27.6 ps at SS, -40.4 to -49.1 ps at
FF); after the rest of the stage V2 read -152.1 ps, TNS -48,981 ps, hold -27.6 and -49.1 ps.
The late branches stay as the tree built them, and ``VT_CLOCK`` is off by default.

Run K0: the route stage repeated on a new machine
-------------------------------------------------

The databases of F2 and V1 were lost with the machine. K0 rebuilt the frozen RTL from synthesis
(Bank picker restructuring, runs K0 to K3) and ran the route stage on its clock tree with 14
threads and jemalloc. A first start ended with the session in the router's third iteration. The
second start took the saved global route (``DETAILED_ONLY=1``) and repeated D1 exactly: the same
violation counts in every iteration (76,034, 14,764, 12,226, 342, and none after the eighth),
3 hours 12 minutes for the detailed route, and the same extracted figures:

::

    route slow setup_wns_ps -230.2 setup_tns_ps -88700.6 hold_wns_ps -125.1 hold_tns_ps -7120.0
    route fast setup_wns_ps 54.0   setup_tns_ps 0.0      hold_wns_ps -116.3 hold_tns_ps -44862.6

The flow therefore rebuilds D1's route from committed files at a fixed thread count.

Run H1: the ECO with every untouched wire held
----------------------------------------------

Each ECO round so far either routed the whole design again (F1, F2), which moved setup at SS by
tens of picoseconds, or kept the untouched wires as ordinary wires (D1E), which made the router
visit the whole die in every iteration (70 minutes each at eight threads) and stop on
``DRT-1231``. With ``HOLD_WIRES=1`` the ECO route works in three steps:

- ``flow/eco_held.tcl`` reads the repaired design from ``eco.def`` in a scratch session, routes
  the open nets globally while every net is still an ordinary net, then turns each wired net into
  a special net whose shapes are its wires (segments with their end extensions, vias at their
  origins) and routes only the open nets in detail, the held shapes being fixed to the router;
- ``scripts/def_splice.py`` copies the new nets' wiring from that session's DEF into ``eco.def``,
  leaving every other line alone, and stops on any net that it cannot account for;
- the ECO route stage reads the spliced DEF and goes on with the fill, extraction and reports.

On the flow's example design gcd, eight buffers inserted on a routed database left 16 nets open;
the scratch session held 423 nets (5,037 shapes) and routed the 16 with no router marker in 11 s
on one thread, and the spliced DEF read back with every net wired.

H1's ECO ran the stage of ``7ddd551`` (as in ``079ff96``) on K0's route with 14 threads in 16 minutes. Its new first
step moved the clock pins of port registers more than 40 ps from their mean arrival (499.6 ps at
SS, worst 59.6 ps at ``u_record_ingest.lane1_valid``): 16 late registers went up their own buffer
chains, 359 early ones in the drain's output registers (41 to 52 ps early) went behind 53 shared
``BUFx2`` cells, and two picker registers (``u_bank_picker.owned[3]`` and ``[19]``, 58 and 56 ps
late) were left, since their data pins had 2.6 and 29.1 ps of setup slack for a move of over
60 ps. The repair that followed repeated D1E's:

::

    before         slow setup_wns_ps -230.2 setup_tns_ps -88700.6  hold_wns_ps -125.1 hold_tns_ps -7120.0
    port_clocks    slow setup_wns_ps -230.2 setup_tns_ps -88667.5  hold_wns_ps -125.1 hold_tns_ps -7186.9
    repair_design  slow setup_wns_ps -230.2 setup_tns_ps -104498.0 hold_wns_ps -125.1 hold_tns_ps -7198.3
    repair_setup   slow setup_wns_ps -112.1 setup_tns_ps -66091.9  hold_wns_ps -125.1 hold_tns_ps -7198.3
    repair_hold    slow setup_wns_ps -112.0 setup_tns_ps -66081.4  hold_wns_ps 7.0    hold_tns_ps 0.0
    repair_hold    fast setup_wns_ps 64.3   setup_tns_ps 0.0       hold_wns_ps 5.0    hold_tns_ps 0.0

It added 14 port buffers, 108 buffers for slew and capacitance and 4,360 hold buffers, and left
9,116 nets open (4,548 cells new, resized or moved). These figures rest on the extraction of K0's
route for the untouched nets and on no wire at all for the open ones.

Trial H0 held the wires before the global route. The global router counts no special wire
against its capacity, so it routed the open nets as if the die were empty (0.97% usage, against
2.79% on M2 once the wires were counted), and the detailed router, bound to those guides, was
left with 17,634, 6,256 and 5,830 violations after its first three iterations (11 minutes each),
most of them shorts (1,634 on M2 and 813 on M4 after the third). H0 was stopped by hand. The
scratch session now routes globally first, while the held nets are ordinary wired nets: the
global router then routes only the 9,116 open nets (96,807 um, no overflow, as in D1E) around
the wires that are there. H1's detailed route then read:

.. list-table::
   :header-rows: 1

   * - Iterations
     - Time
     - Violations at their ends
   * - first and second
     - 13 and 14 min
     - 7,276 and 1,534
   * - third to eighth
     - 3 min down to 1 min each
     - 1,151, 264, 162, 148, 143, 134
   * - ninth to 23rd
     - about 1 min each
     - 131 to 124 (twelfth to 17th), then 198 falling to 152

Memory peaked at 46 GB in the first iteration. From the twelfth iteration on the count no longer
fell. The last table lists 71 shorts, 57 end-of-line keep-outs and 16 end-of-line spacings on M2
and three markers on M3, all between new wires and their neighbours. That the markers stay
because the router cannot move the held wires beside them is likely but was not traced; if so, the
held nets in those markers need their wires removed and routed with the open nets, as for a pin
without access point. The machine was replaced while the route ran, and H1's databases went with
it. The last count read was 177 violations, near the 30th iteration, so the route was not
converging. H1 has no extracted timing, port skew or sign-off figure, and the ECO's figures above
remain estimates. It was not repeated, since the RTL changed (port reset record) and run N1 lays
the design out again from synthesis.
