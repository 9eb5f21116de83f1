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

Overflow and DRC have no figure yet because no run has reached global routing on the full
design.

A clean CI run on ``e2ab219`` passed the model, unit, latency, four-state and sign-off function
steps, and then stopped in synthesis: ABC's ``buffer -c`` failed with "node has no fanout" on the
bank picker, whose RTL changed after run P2. The ABC script no longer runs that pass (``7bcbc6a``),
because placement buffers the netlist with ``repair_design`` in any case.
