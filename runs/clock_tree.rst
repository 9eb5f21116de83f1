Clock tree of the full design
=============================

The clock tree stage (``flow/cts.tcl``) first ran on the scan-stitched database of run P2 (RTL
``da587fc``), without setup repair. Hold repair then started on 38,212 endpoints at -318.7 ps
and had not finished its first iteration after an hour, so the run was stopped and repeated
without hold repair to read the tree:

::

    slow setup_wns_ps -2328.5 ... hold_wns_ps -301.3 hold_tns_ps -656088.2
    fast setup_wns_ps -808.2  ... hold_wns_ps -209.8 hold_tns_ps -475626.2
       200.88         network latency buffer_bank[7].u_buffer_ram.macro/clk
               864.08 network latency _330431_/CLK

Cause: each macro's clock buffer hung two levels above the nearest leaf of the ungated tree,
and the leaves of that tree feed the 258 clock gates, not flops. The macros were clocked about
450 ps ahead of the flops. The stage now measures the flops' mean clock latency after the tree
and hangs each macro's buffer on the ungated net whose arrival is nearest to that mean less
100 ps, weighted by distance to the pin. On the same database (run P2C):

.. list-table::
   :header-rows: 1

   * - Run
     - Macro hook-up
     - Flop latency (ps)
     - Hold WNS SS / FF (ps)
     - Hold TNS SS (ps)
   * - P2
     - two levels above the nearest leaf
     - 650 to 864
     - -301 / -210
     - -656,088
   * - P2C
     - nearest to mean latency less 100 ps
     - mean 564
     - -117 / -85
     - -182,583

Run F3R built the tree on the placed design of ``ee372fc`` (run F3), again without repair:

::

    flop clock latency 787.9 ps mean, macro target 687.9 ps
    slow setup_wns_ps -691.8 setup_tns_ps -911650.1 hold_wns_ps -369.9 hold_tns_ps -599677.6
    fast setup_wns_ps -40.8  setup_tns_ps -221.3    hold_wns_ps -267.7 hold_tns_ps -538309.5
     245.23         network latency _194629_/CLK
            950.56 network latency _192806_/CLK

The flops' latency spreads from 245 to 951 ps. The tree builder puts the clock gates on one
tree and builds a separate tree under each gate's output, and it does not balance the gated
branches against each other. Groups of a few flops under a gate arrive early and the network's
1,024-flop stages late, and scan shift paths between them miss hold. This is open. The tree
needs balanced gated branches (``-balance_levels``, or an own trunk with the gate outputs as
its taps) before hold repair can finish, and the clock gates' enable paths lose the early
arrival of the gates (setup skew of 641 ps to ``u_bank_picker.control_gate``).

Idle power
----------

The idle power check (``make check-power``) on the tree of run P2 without repair, with
placement wire estimates: idle 6.17 mW, sustained 39.02 mW, 15.8% against the limit of 15%.
Leakage at SS is about 3.85 mW of the idle figure and the ungated part of the tree about 2.2 mW.

Runs W2, C1, C3 and C5: where the spread came from
---------------------------------------------------

Run W2 built the tree with ``-balance_levels`` on its own scan database (placement of a clean
checkout of ``9a8b919``), again without repair. The spread stayed: flops from 188 to 796 ps,
setup at SS -295 ps, hold -378 ps. The worst hold paths are scan shift paths (``QN`` to ``SI``)
from early Benes flops into late interface registers of the buffer wrappers.

The clock path of the earliest flop shows the cause. Between its clock gate and the flop stand two
buffers that repair put on the gate's output before the tree existed:

::

    u_benes.data_stage[2].gate.gate/GCLK (ICGx1)     264
    rebuffer29823/Y (BUFx3_ASAP7_75t_SL)             283
    split29817/Y (BUFx8)  fanout 39                  312
    u_benes.data_stage[2].data[946]/CLK              347

The builder takes such a buffer as one sink, so the flops behind it get no tree and arrive
early, and the latency balancing then adds delay chains of up to 20 buffers elsewhere. The clock
tree stage now removes every buffer in the clock network (from the clock ports and every clock
gate's output) before the tree is built.

Each run below starts from the same scan database (run C2, the placement of W2 with setup
repair after scan stitching) and leaves out timing repair:

.. list-table::
   :header-rows: 1

   * - Run
     - Tree
     - Flop latency (ps)
     - Setup SS (ps)
     - Hold SS / FF (ps)
     - Hold TNS SS (ps)
   * - C1
     - as W2, gates with more than 128 sinks cloned by location (124 clones), on the scan database of W2
     - 225 to 856
     - -300
     - -376 / -217
     - -547,779
   * - C3
     - clock-net buffers removed (26)
     - 221 to 535, mean 476
     - -275
     - -93 / -73
     - -251,600
   * - C5
     - as C3, and gates cloned (138 clones)
     - not read
     - -289
     - -95 / -63
     - -86,359

Removing the buffers took the mean latency from 692 to 476 ps and the hold miss from -378 to
-93 ps. Cloning the gates lowers the hold TNS further but not the worst setup, and it is not in
the flow. The worst setup paths are now clock-gate enables (``u_index_expander.expand_gate``
-275 ps, ``u_drain.queue_entry[]`` -251 ps, ``u_bank_picker.entry[0].entry_gate`` -155 ps), whose
gates are clocked ahead of their flops by the depth of the tree below them. Setup repair after
the tree has not been tried on these databases.

Run W3: setup repair after the tree
-----------------------------------

Run W3 built the tree on its own scan database with the clock-net buffers removed (mean flop
latency 474 ps) and then started setup repair on 760 endpoints at -249.9 ps, led by the clock-gate
enables of ``u_drain.queue_entry[]``. After 45 minutes the repair had not finished its first
pass, so it was stopped, and the stage was started again with hold repair only
(``REPAIR_SETUP=0``), ahead of the route. The enable paths need a change of their own before
setup repair after the tree can help: the gates of the drain queue, the expander and the picker's
window entries are clocked ahead of their flops by the depth of the tree below them, and their
enables come from deep stall logic. What was not tried: registering those enables a cycle
earlier, or hanging the gates lower in the tree.

The second start of the stage built the tree again and began hold repair on 36,009 endpoints at
-90.6 ps (TNS -286,244 ps, mostly scan shift paths into ``SI``). It had not finished its first
iteration after more than 90 minutes, when this record was written. Hold repair at this size
needs fewer failing endpoints to start from (gate clones lowered the hold TNS to a third in run
C5) or a faster method, such as delay cells placed on the shift paths by the scan stage.

Run W4: the tree of W3 without repair
-------------------------------------

Run W4 built the tree again on the scan database of W3 and left out timing repair, so that a
routed database reaches the sign-off run (11 minutes). The log shows that ``-balance_levels`` has
no effect in this version of the builder (CTS-0132, the option is obsolete). The builder balances
the gated branches with delay buffers of its own (CTS-0033, 116 on ``clk_core``), and the option
is no longer given.

::

    flop clock latency 473.8 ps mean, macro target 373.8 ps
    slow setup_wns_ps -249.1 setup_tns_ps -38461.0 hold_wns_ps -93.9 hold_tns_ps -263973.2
    fast setup_wns_ps 38.4   setup_tns_ps 0.0      hold_wns_ps -91.6 hold_tns_ps -296984.4

The gated branches now agree in their means (445 to 513 ps by gate group), but inside a branch
the flops spread by up to 120 ps (``u_staging_writer.line_buffer[].word[]``: 404 to 525 ps under
gates clocked at 375 ps). At SS, 9,820 endpoints miss hold: 5,046 scan inputs (``SI``), 3,619
data inputs and about 1,100 macro pins, 6,380 of them by less than 30 ps.

Setup at SS misses on 400 endpoints in five groups:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Worst (ps)
     - Cause
   * - ``u_drain.queue_entry[]`` gate enables
     - -227
     - ``drain_ready`` (550 ps port budget) through nine cells to a gate clocked 230 ps ahead of its flops
   * - ``u_bank_picker.blocked[]`` (96), ``out_group[]``, ``out_buffer[]``, ``last_valid[]``, ``depend``
     - -141
     - pick loop, 33 cells from an entry's slot to ``blocked``, and 107 ps of skew
   * - ``u_bank_picker.entry[].entry_gate`` enables
     - -130
     - late grant terms into gates clocked early
   * - ``u_index_expander.stage1_gate`` enable, stage-1 and record fields
     - -119
     - index ports and the window test
   * - ``u_drain.output_gate`` enable
     - -116
     - ``drain_ready`` to the output register's gate

All five call for RTL changes: enables taken from flops rather than from ports or the grant
logic, and a shorter pick loop.

Hold repair rate on the W4 tree
-------------------------------

To judge whether hold repair can finish inside the stage, repair ran alone on the W4 tree with
both corners, no hold margin and four threads. It found 15,017 endpoints and fixed them at about
450 a minute, mostly with one buffer each:

::

    Iteration | Buffers |  Area  |   WNS   |     TNS
            0 |       0 |  +0.0% | -97.038 | -306453.2
        13040 |   13820 |  +2.1% | -78.903 | -127181.1

It was stopped after 30 minutes, because the router of W4 had grown to 41 GB beside it. The
worst endpoint (``staging_macro[1].u_staging_ram.macro/wd_in[84]``, -78.9 ps) was not fixed in
that time. From this rate a full pass takes about 35 minutes and some 16,000 buffers, so hold
repair without margin fits in the stage. With the 20 ps margin the earlier runs started from
36,009 endpoints; whether the margin alone made them slow was not measured.

Tree of the frozen RTL, run W6
------------------------------

Run W6 rebuilt the frozen RTL from synthesis on a new machine (synthesis, floorplan, grid,
placement and scan with the flow of ``4ba9ad6``, eight threads). Placement gave the same figures
as W5 (-33.7 ps, -5,397 ps before scan, -0.2 ps after it), so the stages repeat exactly. The
tree was built without setup or hold repair (``REPAIR_SETUP=0 REPAIR_HOLD=0``, five minutes),
because the run was to reach a routed layout and a whole sign-off run in one session.

::

    flop clock latency 499.7 ps mean, macro target 399.7 ps
    slow setup_wns_ps -140.7 setup_tns_ps -40809.7 hold_wns_ps -105.0 hold_tns_ps -215140.0
    fast setup_wns_ps 119.7  setup_tns_ps 0.0      hold_wns_ps -84.0  hold_tns_ps -240656.6

The enable fixes of the frozen RTL took the worst setup path from -249 to -141 ps. It now runs
from the core reset synchronizer (clocked at 520 ps) through a buffer tree of 35 and 32 loads
to the enable of ``u_index_expander.expand_gate`` (clocked at 250 ps). Flops spread from 236 to
564 ps, so the gated and free branches are still balanced only coarsely.

Two macros came 160 ps late. ``buffer_bank[6]`` and ``buffer_bank[7]`` hung their clock buffers
on the clock net of another macro's buffer, whose own arrival was close to the target, and so
reached 559 ps against the 400 ps aimed at (hold skew -196 ps to the macro's write data flops).
The macro search now skips the macros' own clock nets. Run C6 built the same tree with that
change: every macro hangs on a tree net, the worst hold skew is between two flops
(``u_record_ingest.bank_write_data[]`` at 557 ps against ``buffer_ram`` write data at 400 ps),
and hold TNS at SS went from -215,140 to -206,261 ps.

Run B6 was the W6 tree with the stage's full repair (setup with ``-repair_tns 100``, then hold
with the 20 ps margin) at four threads beside the router. Setup repair started from
-145.6 ps on 973 endpoints and had printed no further progress line after 33 minutes, when it
was stopped to give the router its memory. Setup repair after the tree is therefore not yet
practical at this size, and the reset synchronizer paths should be cut by placing the
synchronizer's second stage on an early branch rather than by repair.

Hold repair on the C6 tree, runs D6 and G6
------------------------------------------

Both runs built the C6 tree again and then ran only hold repair, at both corners with four
threads, beside the sign-off run of W6.

.. list-table::
   :header-rows: 1

   * - Run
     - Margin
     - Endpoints found
     - Buffers
     - Time
     - Worst and total hold at SS after it (ps)
   * - D6
     - 20 ps
     - 36,248
     - 38,670 (+5.9% area)
     - about 90 minutes
     - -88.7 and -81,107 by the repair's own count
   * - G6
     - 0
     - 13,973
     - 14,568 (+2.2% area)
     - about 25 minutes
     - -85.6 and -75,438 (FF -67.1 and -96,523) in the stage report

D6 ended with ``RSZ-0064`` (not every hold check repaired within the margin) and then stopped at
``optimize_mirroring``, because its script had been edited while it ran and OpenROAD reads a
script as it goes, so its database was not written. Flow scripts are no longer edited while a
run uses them. The stage now takes ``HOLD_MARGIN`` and ``HOLD_ITERATIONS`` and prints the
repair's progress, since without ``-verbose`` the repair printed nothing between its first line
and its last.

In both runs the worst endpoints are the index port's input register
(``u_index_expander.stage0_slot[]``), clocked at about 534 ps against the flops' mean of 500 ps,
which the repair left at -85 ps. Next come the scan inputs in ``u_staging_writer``. The margin
of 20 ps costs more than two and a half times the buffers and more than three times the run time
for 6 ps more worst slack, so the next full run repairs with a small margin, and the index port
registers need their own look (a port budget against a late clock, which buffers on the port
nets would have to cover).

The index port's hold miss was read on the G6 database with placement parasitics (``report_checks
-path_delay min -to u_index_expander.stage0_slot[26]/D``)::

    277.3   clock network delay (propagated)   port budget, at the flops' latency
      0.0   input external delay
     19.6   hold27551/Y (BUFx2_ASAP7_75t_L)    the one buffer that repair added
    351.3   clock network delay at the register's CLK
    -67.2   slack (VIOLATED)

The same path has 462 ps of setup slack. The register's branch of the tree comes 74 ps after the
latency that the port budget assumes, and repair stopped after one buffer. The flow's list of
barred cells holds every ``*xp*`` cell, the kit's hold buffers (``HB*xp67``) among them, so repair
has only ``BUFx2`` at about 20 ps a stage. Two changes follow for the next tree: free the hold
buffers for hold repair, and hang the port registers on an earlier branch.

Run H6 repeated G6 (C6 tree, hold repair alone, no margin, four threads) with the hold buffers
freed for the repair (``unset_dont_use`` on ``HB*xp67``), which the stage now does:

.. list-table::
   :header-rows: 1

   * - Run
     - Buffers
     - Hold at SS (ps), worst and total
     - Hold at FF (ps), worst and total
     - Setup at SS (ps)
   * - G6, ``BUFx2`` only
     - 14,568 (+2.2%)
     - -85.6, -75,438
     - -67.1, -96,523
     - -140.7
   * - H6, hold buffers free
     - 11,684 (+2.5%)
     - -39.2, -7,390
     - -42.3, -12,829
     - -140.7

The repair took about 30 minutes beside a CI run. The index port registers are no longer the
worst endpoints. The worst is now a scan input in ``u_staging_writer`` (``buffer_data[3306]/SI``,
-42.4 ps by the repair's count). Setup is untouched by the repair.

Long clock leaves and the reset synchronizer, runs T7 and T8
------------------------------------------------------------

Sign-off of W6 counted 534 flop clock pins over the 60 ps slew limit at TT. Read on the W6
database with sign-off's TT parasitics, all of them lie on 95 leaf nets that reach more than
38 um from their buffer: a ``BUFx12`` at x = 44 um clocked ``u_index_expander.stage1_total[0]``
and ``[2]`` at x = 170 and 176 um (185 ps), and the line buffers' ``group_q`` flops of word 7
sat 110 um from their leaf buffers (130 ps). Of the 27,347 flop clock pins within 30 um of their buffer, 13
were over. The clock tree stage now moves every sink more than 30 um from its leaf buffer, in
groups of 25 um, to a ``BUFx4`` at the group's centre.

The worst setup path of W6 after the tree ran from the core reset synchronizer's second stage,
clocked with the flops at about 520 ps, to clock gate enables clocked at about 250 ps. That
stage's clock pin now hangs, as the macros' do, on the ungated branch nearest to 250 ps ahead of
the flops' mean latency.

Both runs built the tree on the scan database of W6 without timing repair (four threads):

.. list-table::
   :header-rows: 1

   * - Run
     - Long leaves
     - Setup at SS (ps), worst and total
     - Hold at SS (ps)
     - Flop clock pins over 60 ps at TT, placement estimates
   * - W6
     - as built
     - -140.7, -40,810
     - -105.0
     - 448 of 29,418, worst 184 ps
   * - T7
     - 2,094 sinks on 540 buffers hung on the leaf net itself
     - -100.7, -54,303
     - -147.8
     - not read
   * - T8
     - 2,094 sinks on 540 buffers fed from the leaf buffer's input
     - -84.9, -43,321
     - -134.8
     - 0, worst 37.6 ps

In T7 the moved flops hang one buffer deeper than their leaf, and setup TNS and hold were worse
than in T8, where they are fed from the leaf buffer's input and keep its depth (latest flop
630 ps in T7, 618 ps in T8). The reset
synchronizer's second stage is clocked at 153 ps in both, and its paths left the list of worst
setup paths; the worst are now the drain's data register behind ``drain_ready`` (-84.9 ps) and
the pick loop. The worst hold endpoint is the index port register again (-134.8 ps), which the
hold buffers repair (run H6).

Repair on the T8 tree, runs A8 and B8
-------------------------------------

Both runs built the T8 tree again and repaired it, four threads each, side by side. A8 repaired
hold alone with the new default margin of 5 ps. B8 first repaired setup with a bounded call
(``SETUP_ARGS="-repair_tns 0 -max_passes 20"``) and then hold as A8.

.. list-table::
   :header-rows: 1

   * - Run
     - Repair
     - Setup at SS (ps), worst and total
     - Hold at SS (ps), worst and total
     - Hold at FF (ps), worst and total
     - Time
   * - A8
     - hold, 15,595 buffers (+3.3% area)
     - -85.5, -43,676
     - -69.0, -17,703
     - -56.0, -20,141
     - 40 minutes
   * - B8
     - setup (4,087 cells resized, 3,908 of them to SLVT, one buffer), then hold as A8 (+3.3% area, as A8)
     - -32.1, -2,982
     - -69.0, -17,704
     - -56.0, -20,131
     - 30 minutes of setup repair, 41 of hold

The bounded setup repair took setup at SS from -85.7 ps on 928 endpoints to -32.4 ps on 332,
mostly by swapping cells to SLVT on the pick loop and the drain data path, and it ended on its
own. Setup repair after the tree is therefore practical when it works on the worst endpoint
alone (``-repair_tns 0``); run B6, with ``-repair_tns 100``, had shown no progress after
33 minutes. The bounded call is now the stage's default.

In both runs hold repair left the index port registers (``u_index_expander.stage0_slot[]``,
``stage0_size[]``, ``stage0_active[]``) at about -69 ps, and spent its last 4,700 iterations
(about 12 minutes) without lowering TNS. Read on the A8 database, the register's clock arrives
at 559 ps, behind six of the builder's delay buffers (``delaybuf_100`` to ``_105``) ahead of
``u_index_expander.stage0_gate``, while the port budget is referenced to a pin at 434 ps; one
``HB4xp67`` on the port net gives 52 ps, and setup on the same path has 419 ps to spare. On the
global route of the A8 tree (probe g4, 0.35 on M2) hold reads -115.3 ps at SS (TNS -28,241 ps)
and -109.8 ps at FF (TNS -42,982 ps), led by scan inputs of ``u_index_expander.stage1_warp[]``
and the same index port registers, and setup -226.2 ps.

Late gated branches, runs T9 and T10
------------------------------------

From the A8 reading, the clock tree stage now moves a core clock gate whose flops come more than
30 ps after the mean of all flops. T9 hung each such gate on a buffer of its own, on the ungated
branch nearest to the arrival that makes up the difference (as the macros are hung). The chosen
nets often lay tens of micrometres away, and the index port registers came later, not earlier
(hold at SS -178.2 ps). T10 moves each gate up its own chain of buffers instead, to the net whose
arrival makes up the difference, and removes the buffers that are left without a load. It moved
52 gates. Both runs built the tree on the scan database of W6 without timing repair:

.. list-table::
   :header-rows: 1

   * - Run
     - Setup at SS (ps), worst and total
     - Hold at SS (ps), worst and total
     - Hold at FF (ps), worst and total
   * - T8
     - -84.9, -43,321
     - -134.8, -238,765
     - -93.4, -262,822
   * - T9
     - -85.1, -38,501
     - -178.2, -214,733
     - -107.9, -243,504
   * - T10
     - -81.9, -40,699
     - -118.8, -202,068
     - -92.3, -237,068

In T10 the index port registers are no longer among the worst hold endpoints; the worst are the
scan inputs of ``u_index_expander.stage1_warp[]`` (-118.8 ps), whose flops are the latest of
the tree (618 ps). T9 also moved the two gates of the register clock against the core clock's
mean; T10 moves only gates on the core clock's tree. The route of run R8 started from the B8
tree, before this change.

Run C10 built the tree with the whole stage of ``8993297`` (late gated branches moved, setup
repair on the worst endpoint, hold repair with the 5 ps margin; two threads) on the scan
database of W6. It is what ``make cts`` now gives, and no route has used it yet:

.. list-table::
   :header-rows: 1

   * - Run
     - Setup at SS (ps), worst and total
     - Hold at SS (ps), worst and total
     - Hold at FF (ps), worst and total
     - Area
   * - B8
     - -32.1, -2,982
     - -69.0, -17,704
     - -56.0, -20,131
     - 49,275 um2
   * - C10
     - -34.9, -3,350
     - -48.5, -14,100
     - -54.9, -17,057
     - 49,272 um2

Hold repair again ended with ``RSZ-0064``. The worst hold endpoints are now the scan inputs of
``u_index_expander.stage1_warp[]`` (-54.4 ps by the repair's count), whose flops are the tree's
latest.
