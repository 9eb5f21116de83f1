Whole sign-off run W6
=====================

Run W6 is ``signoff run signoff/kadina.toml -j 8`` with every check, in both modes, on the first
routed layout of the design. The RTL is the frozen RTL of ``ae7cc16``. The bench is that of
``1f15dd9`` (busy window and held-predecessor cases), the flow that of ``4ba9ad6`` with the route
stage's fill fix of ``97c32c3``. The tree was built without timing repair and the router stopped
after its first iteration (clock tree and routing records, run W6), so the run judges a dirty
layout on purpose. The run was made in the project's own checkout, so the lock check compared
with the lock.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure or cause
   * - lock, size, design, structure, bench, coverage, equiv, gatesim, mutants, rtl
     - pass
     - 16 of 16 bench items; gatesim 24 of 24 on the synthesized and routed netlists; equivalence
       of the routed netlist with the synthesized one and with the RTL (7 of 91,185 RTL compare
       points, the picker's ``row_open[]``, rest on 20,000 random cycles); mutant survivors 12,
       16, 24, 25 and 93 as in run M6
   * - placement, macros
     - pass
     - 
   * - crossings, parasitics, corners, sdc, constrained, exceptions, power, grid
     - fail, only on their stale pending rows
     - each passes every item of its own; the rows of run W1 are removed
   * - slack
     - open
     - setup at SS -169.5 ps on 1,570 of 61,245 endpoints (``u_index_expander.record_position[21]``
       to ``u_bank_picker.blocked[20]``); at TT -1.5 ps on 10 (``drain_ready`` to
       ``u_drain.drain_data[]``); hold -146.4 ps at SS on 8,505 endpoints, -116.9 ps at TT on
       10,755, -100.7 ps at FF on 14,632, worst
       ``staging_macro[0].u_staging_ram.macro_wdata[87]`` to
       ``u_staging_writer.buffer_data[1183]/SI``. The same figures in both modes, except that
       shift has no setup miss.
   * - clocks
     - open
     - flop clock slew at TT up to 185 ps (``u_index_expander.stage1_total[2]``), 534 of 29,418
       pins over 60 ps, in both modes
   * - electrical
     - open
     - slew over 320 ps on 161 pins at SS (worst 380 ps), 74 at TT, 88 at FF (the clock gates'
       ``SE`` pins in ``u_staging_writer.line_buffer[]``, 386 ps); one output over its capacitance
       limit (23.9 fF against 23.0)
   * - ir
     - error
     - the first source point of each rail lies on no wire of its net. The committed
       ``power_sources.toml`` had been made for the earlier 420.4 um outline and lay 1.5 um beside
       the M9 straps of the 423.4 um die. It is now the grid stage's own file, and the floorplan
       check compares the two. ``signoff run --only ir`` on the same database with that file
       (run W6I) passes: 1.71% (11.98 mV) of static drop, at the 207 VDD and 198 VSS source
       points.
   * - drc
     - open
     - 3 of 21 items pass on the 198 windows drawn out of 989; 18 rules fail, most on M4 (594
       "M4 may not bend", 602 vertical and 485 horizontal spacing)
   * - lvs
     - open
     - 5,163 shorts, from the router's unrepaired violations; 6 of 7 items pass
   * - routing
     - open
     - no open among 169,933 signal nets, nothing outside the die; 64,060 rule markers of the
       router's checker (27,714 end-of-line keep-outs and 8,092 shorts on M2, 3,783 spacing on
       M3) and 10,190 shorts in the trace of wires, vias and pins
   * - goals
     - fail, only on its stale pending row
     - ``bench_cycles_per_warp`` 9.95 against at most 10
   * - record
     - open
     - no ``runs/signoff.csv`` yet, which a run with ``--record`` writes once the figures are final
   * - levels, faults
     - N/A
     - no hardened block, no project fault listed
   * - antenna, frozen, rebuilt
     - N/A
     - the kit has no antenna rules, nothing is frozen, no rebuilt view

The run's last line::

    SIGNOFF FAIL kadina (not signed off): 12 passed; failed: crossings, grid, power, corners,
    parasitics, sdc, constrained, exceptions, goals; open: routing, ir, drc, lvs, slack, clocks,
    electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: ... synth_cells=1.4447e+05 die_area_um2=93317 core_area_um2=90513 cell_area_um2=24934
    wire_length_um=1.8953e+06 power_mw=136.27 setup_slack_ns=-0.16952 hold_slack_ns=-0.14642

The nine failed checks fail only on pending rows under which nothing failed any more, and those
rows are removed. The run took 2 hours 20 minutes with eight cores, about an hour of it in the
routing check, whose tiles each ran on one core. ``power_mw`` is the sign-off's workload at TT
with the macros' own figures, and so an estimate.

Most of the timing misses come from the missing repair. Hold at SS starts from the tree's -105 ps
and is mostly the scan shift path (``QN`` to ``SI``) and the macros' write data, as in run W4. The
worst setup path is the pick loop at the slow corner, which the placement repair had brought to
-34 ps with estimated clocks; the tree adds its skew, and setup repair after the tree had not
progressed in 33 minutes (run B6). The router's first iteration left 82,370 violations, and the
shorts that LVS counts are theirs.

Own checks
----------

The project's own checks ran on the same database, netlist and RTL (``make latency xcheck
check-scan check-slvt check-clock``, and ``make check-power`` with the run's slow-corner
parasitics):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make latency``
     - pass, worst 16 cycles against 17
   * - ``make xcheck``
     - pass, 263 gated clocks known from 7.2 to 27.1 ns of reset
   * - ``make check-scan``
     - pass on the routed netlist, 16 chains, 29,412 flops, 3,932 bits in 2,084 cycles. It
       first failed on every chain, because its reader kept the report's Tcl quoting and the
       netlist's escape, and passes since that fix (``tests/scan/scan_chains.py``).
   * - ``make check-slvt``
     - pass, 1.13% of 169,874 cells
   * - ``make check-clock``
     - ``clk_core`` insertion 382.6 to 564.0 ps (181.5 ps skew), ``clk_reg`` 127.0 to 161.7 ps,
       utilization 53%, 4,638 clock tree buffers
   * - ``make check-power``
     - fail, idle 6.98 mW against 38.02 mW sustained, 18.4% against 15%. Of the idle figure,
       3.68 mW is the clock network, 1.42 mW sequential and 1.89 mW combinational cells.
   * - ``make check-ir``
     - on the voltage files of run W6I, pass: worst drop 10.97 mV on VDD and 11.48 mV on VSS, both
       at about (139.9, 150) um in the flop band below the macros. It first failed on both rails,
       because it did not know sign-off's column names, and was fixed for them.

.. image:: ../doc/images/ir_vdd_w6.png

The VDD map of ``make check-ir`` on run W6I (red is the largest drop, 10.97 mV; white areas are the
macros, which the map leaves out).
