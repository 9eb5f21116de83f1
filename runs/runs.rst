Runs
====

Every run below was made on this machine with four or eight threads. WNS and TNS are setup at
the slow corner (SS, 0.63 V, 100 C) with estimated wires, hold at the same corner. The RTL of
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
Overflow and DRC have no figure yet because no run has reached global routing on the full
design.

A clean CI run on ``e2ab219`` stopped in synthesis, where ABC's ``buffer -c`` failed with "node
has no fanout" on the bank picker. The ABC script no longer runs that pass (``7bcbc6a``), because
placement buffers the netlist with ``repair_design`` in any case. A clean CI run of ``14feb84``
passed all nine steps in 54 minutes: the function step 7 minutes, synthesis through placement
38 minutes, ``signoff run --early`` 4 minutes.
