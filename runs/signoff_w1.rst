Whole sign-off run W1
=====================

Run W1 is ``signoff run signoff/kadina.toml`` with every check, on the RTL, bench and
configuration of commit ``2b6bd15``, in both modes. No run of the full design has finished
detailed routing, so ``files.odb`` was the clock-tree database of run F3R (scan stitched, tree
built, no repair) and ``files.synth`` the synthesized netlist of run F3. There was no GDS. The
run was made from a separate checkout of that commit, so the lock check had no lock folder to
compare with and reported N/A; CI runs it against the lock.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure or cause
   * - design, bench, coverage, mutants
     - pass
     - 12 runs pass, 99.7% lines, 99.4% branches, mutants 27 of 30 and 18 of 20
   * - gatesim
     - pass
     - 24 of 24: the bench on the synthesized and the clock-tree netlist from three random starts
       and from all ones
   * - size
     - pass
     - 143,250 cells
   * - equiv
     - pass
     - 6 of 6, the clock-tree netlist against the synthesized one with ``scan_en`` = 0
   * - rtl
     - pass
     - 7 of 7, the clock-tree netlist against the RTL; 8 of 89,369 compare points rest on 20,000
       random cycles rather than a proof (58 minutes)
   * - structure
     - pass
     - 7 of 7, with the four unread inputs listed
   * - placement, macros
     - pass
     - 
   * - grid
     - fail
     - 92,690 supply pins of cells added by repair and the tree on no net. Each stage now runs
       ``global_connect`` before its checkpoint (11,870 open pins on run F4 went to 0).
   * - crossings
     - fail
     - 2,816 register-port crossings unmatched, because the netlist had no register names. The
       reset and synchronizer entries matched. Flops now keep their register names.
   * - routing, drc, lvs, parasitics, power, ir
     - fail or error
     - no routed net and no GDS
   * - slack, clocks, electrical, corners, sdc, constrained, exceptions
     - error
     - no parasitics, so nothing was timed. ``signoff run --early`` on run F4 passes sdc,
       constrained and exceptions.
   * - goals
     - fail
     - ``bench_cycles_per_warp`` 10.52 against at most 10
   * - record
     - error
     - no ``runs/signoff.csv`` yet, which a run with ``--record`` writes once the figures are final
   * - antenna
     - N/A
     - the kit has no antenna rules
   * - lock, frozen, rebuilt, levels, faults
     - N/A
     - no lock folder in the separate checkout, nothing frozen, no rebuilt view, no hardened
       block, no project fault listed

The run's last line::

    SIGNOFF FAIL kadina (not signed off): 11 passed; failed: crossings, grid, routing, power,
    ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions,
    goals, record; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    figures: ... synth_cells=1.4325e+05 die_area_um2=92656 core_area_um2=89859 cell_area_um2=24400

The run took about an hour, most of it in the rtl check.

Every miss stands in ``signoff/pending``. The next whole run needs a routed database. Three
route runs (P2, F3R and F3S) were stopped in the overflow iterations of global routing, after 10
to 20 minutes of them, to free the cores for placement runs, so how much overflow remains and
how long detailed routing takes are not known.
