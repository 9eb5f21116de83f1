Bank picker restructuring
=========================

Run P2 placed the design 2,272 ps short at the slow corner, and the worst paths all ran through
the bank picker's window control. The picker was also the largest unit (82,000 mapped gates at a
window of 24), which put the design over the size bar. We reworked it in four steps and judged
each step on the picker alone: synthesis with the flow's ABC script and the slow-corner LVT
libraries, then OpenSTA with 5% derate, 30 ps uncertainty and wire-load estimates, before and
after ``repair_timing``. No placement was made for these figures.

.. list-table::
   :header-rows: 1

   * - Step
     - Change
     - Cells
     - WNS before repair (ps)
     - WNS after repair (ps)
   * - 0
     - picker of ``09192aa``
     - 73,514
     - -2,606
     - -263
   * - 1
     - buffer and group tags one edge after the pick, one owner lookup per line
     - 67,124
     - -2,513
     - -272
   * - 2
     - a beat takes a whole row of the window
     - 39,059
     - -907
     - not run
   * - 3
     - one-hot position and owner selects merged by OR
     - 35,348
     - -849
     - -59
   * - 4
     - last-table check from the filled positions
     - 38,692
     - -464
     - -70

Causes and fixes
----------------

* The worst path before step 2 started at ``record_valid`` and ran through the lane offsets and
  the entry rank compares into the select lines of the 8-to-1 entry write multiplexers, which
  had fanouts of 210 and 217 (1,474 ps on one inverter before repair). A beat now takes a whole
  row of eight entries, lane ``j`` in entry ``8r+j``, so the entry fields need no steering and the
  age matrix becomes a 3 x 3 row order. The cost is that idle lanes hold window entries for one
  cycle. The throughput and stream runs have full beats and did not change (10.52 and 18.06
  cycles a warp).
* Step 3 found a chain of 16 priority selects in the position-chain update, where a loop over
  the 16 positions assigned the same variable under mutually exclusive conditions. Yosys cannot
  see that they exclude each other. Writing the select one-hot and merging by OR removed about
  600 ps.
* Step 4 took the grant out of a 48-way select. The youngest word at a position is picked only
  when it heads that position, so the last-table check uses the filled-position vector and the
  word's own blocked flag.

What remains is the pick loop itself: ready flags, the per-bank oldest-first grant, the pending
flags and the blocked flags of the following words, about 560 ps after the grant before repair.

Full design
-----------

The hierarchical synthesis of the full design with the step 4 picker gives 143,264 cells, of
which 578 are buffers, and 28,624 flops (142,686 logic cells against the limit of 150,000).
The earlier synthesis of run S2 gave 196,769 cells (177,146 without buffers). The buffer count
fell from 17,690 because ABC's buffering pass is no longer run.
