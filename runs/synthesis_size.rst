First synthesis and the lane count
==================================

The first synthesis of the full RTL at ``LANES`` = 16 is far above the planned size. We ran it
three ways on the RTL of the integration commit that fixed the window at 24 entries.

.. list-table::
   :header-rows: 1

   * - Run
     - Script
     - Result
   * - Flat, ``abc -D 1000``
     - ``flow/synth.tcl`` as first written
     - ABC had not finished after 55 minutes of CPU (165,858 generic gates in one module). Stopped.
   * - Hierarchical, ``dch -f; map -D 1000``
     - each unit mapped on its own, then flattened
     - 196,769 cells, 17,690 buffers, 29,112 flops, 47,286 um2 with the macros, 26 minutes
   * - Hierarchical, ``&dch; &nf -D 1000``
     - the same with the faster mapper
     - 179,319 cells, 18,972 buffers, 29,112 flops, 46,283 um2, 16 minutes, picker path 2,176 ps
   * - Hierarchical, window of 16
     - as the second, ``WINDOW`` = 16
     - 165,371 cells, 14,314 buffers, 28,135 flops, 43,887 um2, 14 minutes

ABC's own figures per unit (second run, gates and mapped delay):

.. list-table::
   :header-rows: 1

   * - Unit
     - Gates
     - Delay (ps)
   * - Bank picker (window 24)
     - 81,802
     - 1,110
   * - Bank picker (window 16)
     - 50,781
     - 1,102
   * - Record ingest
     - 20,809
     - 417
   * - Network
     - 20,070
     - 179
   * - Routing unit
     - 14,570
     - 1,156
   * - Staging writer
     - 13,975
     - 518
   * - Drain
     - 5,484
     - 779
   * - Index expander
     - 3,279
     - 862
   * - Eight buffer wrappers, four staging wrappers
     - 7,088
     -

The flops alone are 29,112, against about 13,000 in the plan: eight line buffers (8,192 data flops,
set by the cycle model), two network input registers and four network stages (6,148), the ingest
queues and write registers (3,314) and the drain output FIFO (2,048). The picker's window logic is
the largest single block.

Lane count
----------

The datapath is built around 16 words a cycle: eight banks of two words, 16-word staging lines
and the 512-bit drain beat. Only the network and the routing unit take ``LANES`` as a parameter
(both elaborate and pass their unit test at 8 lanes), so ``LANES`` = 8 would need a new picker,
line format and drain, and halves the required rate to 3.2 words a cycle. We keep ``LANES`` = 16.
The corrected planned size is about 180,000 cells (165,000 to 197,000 by script and window), which
is above the locked 100,000 and its 1.5 times ceiling for logic cells. The size is listed as open.

Synthesis script
----------------

``flow/synth.tcl`` now keeps the hierarchy through ABC and flattens afterwards, with the
``dch -f; map -D 1000`` script, because the flat design did not finish in ABC.
