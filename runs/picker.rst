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

Run Q1: pick loop reworked, judged at placement
-----------------------------------------------
Run Q1 places the reworked picker on the whole chip with the flow of run W3 (``make place
THREADS=4``, setup repair at placement), on the RTL of W3 with only the picker changed. The
baseline is run W3. The per-class figures come from a per-register slack script run on both
placed databases.

Causes and fixes
~~~~~~~~~~~~~~~~

* The bank of each read was decoded from the stored slot in front of every request. Each entry
  now holds the one-hot bank of read A, decoded when it is written. Read B takes the same
  vector rotated by one bank.
* The oldest-first grant used the full entry age matrix. Entries keep lane order within a row,
  so a bank now grants the lowest requesting lane of the oldest row with a request. A read's
  grant is its ready flag and the free flag of its own bank.
* The blocked update selected ``pending_kept`` by the predecessor pointer. A blocked word of a
  pending read always has its predecessor pending, so only the predecessor's grant is tested,
  through a two-group one-hot select with the registered pointer. New words select their last
  table read from registers and test its grant directly, instead of passing the grant through
  a position select.
* The lane chain of the position update (eight lanes in series after the late
  ``record_valid``) became a three-level parallel prefix.
* Several fields were merged by an OR chain through all 24 entries (``read_row``, the tags),
  seen as twelve AO221 cells in series at W3. They are now reductions over a vector.
* Entry gates open on ``row_open`` (tail row, and ``window_free`` at least 8), a registered
  superset of the write. The output gate opens on any pending read or any valid up. The control
  flags of an open row (``pending``, ``blocked``, ``owned``) are loaded under ``row_open``
  instead of the late write.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - W3
     - New
   * - placed WNS, clk_core (ps)
     - -86.5
     - -18.3
   * - placed TNS (ps)
     - -32,390.6
     - -1,470.6
   * - synthesized cells (without buffers)
     - 144,565 (143,987)
     - 142,196 (141,618)
   * - flops
     - 29,178
     - 29,285
   * - placed instances
     - 169,384
     - 163,780
   * - utilization
     - 0.484
     - 0.481
   * - synthesis time (s)
     - 560
     - 1,527

Worst placed slack per picker class (ps, after setup repair at placement, ideal clocks):

.. list-table::
   :header-rows: 1

   * - Class
     - W3
     - New
     - Change
   * - ``blocked`` D
     - -86.5
     - -18.3
     - +68
   * - ``entry[].depend`` D
     - -82.1
     - -8.9
     - +73
   * - ``out_buffer`` D
     - -73.1
     - +71.2
     - +144
   * - ``out_group`` D
     - -59.8
     - +106.1
     - +166
   * - ``last_valid`` D
     - -45.0
     - -12.3
     - +33
   * - ``owned`` D
     - -26.7
     - +1.6
     - +28
   * - ``read_row`` D
     - -2.7
     - +6.4
     - +9
   * - ``in_dest`` D
     - +27.0
     - -8.2
     - -35
   * - ``out_valid`` D
     - +87.2
     - -12.9
     - -100
   * - ``entry[].entry_gate`` ENA
     - +49.5
     - +438.3
     - +389
   * - ``output_gate`` ENA
     - +270.3
     - +396.3
     - +126

The worst 20 endpoints of W3 were 17 picker endpoints (``blocked``, ``depend``), the expander's
``idx_ready`` (-85.0) and two staging writer ``row_select`` bits (-84.3). In the new run they are
18 ``blocked`` bits, one ``out_valid`` bit and one ``row_select`` bit (-14.2), and 40 endpoints
fail in all.

The placed figures come after setup repair, which stops near zero on every class it works on,
so a class that was met at W3 can end lower (``in_dest``, ``out_valid``). The new worst path
reaches the read grant at about 585 ps, buffers it to 33 loads by 703 ps, and spends the rest in
the predecessor select. ``in_dest`` ends in three OR5 cells in series, so ABC still builds a
chain from the vector reduction.

Scan stage
~~~~~~~~~~

We ran the scan stage on the placed database (``make scan THREADS=4``, 361 s against 1,571 s
at W3).

.. list-table::
   :header-rows: 1

   * - Figure
     - W3
     - New
   * - functional WNS after scan (ps)
     - -65.9
     - -0.8
   * - functional TNS after scan (ps)
     - -5,481.1
     - -1.1
   * - hold WNS (ps)
     - -7.6
     - -7.7
   * - chain lengths
     - 15 of 1,939 or 1,940, one of 83
     - 15 of 1,946 or 1,947, one of 83

Two ``blocked`` bits fail after scan (-0.8 and -0.3 ps). No clock tree was built for the new
RTL.

Checks
~~~~~~

* ``tests/unit/run.sh kadina_bank_picker``: UNIT PASS, 58,320 records, 23,881 edges,
  199,251 bank vector checks. The bench now checks the registered bank vector and row against
  the slot of every held record, and ``row_open`` against the tail row and ``window_free``.
* Broken copy (bank vector decoded from two slot bits): UNIT FAIL with
  789,776 errors.
* A lockstep bench (not committed), the new picker against the W3 picker on the unit
  stimulus, every port compared at every edge: 0 mismatches in 23,881 edges (WINDOW 16,
  LINE_BUFFERS 6) and in 19,083 edges (WINDOW 24, LINE_BUFFERS 8).
* Chip bench (``signoff run ... --only lock,design,bench``): design 14
  of 14, bench 16 of 16, cycles_per_warp 10.38, streamed_cycles_per_warp 17.81. The ``lock`` item was not applicable,
  because the checkout had no locked limits beside it.

Open points
~~~~~~~~~~~

* The goal of 100 ps on every class is met for the tags and both gate enables only. ``blocked``
  gained 68 ps and ``depend`` 73 ps, and ``in_dest`` and ``out_valid`` lost slack.
* Clock gate enables were not timed after a clock tree. From the W3 shift between placement and
  the tree (about 180 ps at the entry gates and 330 ps at the output gate) the margins would
  be about +260 and +60 ps, which is an estimate only.
* Synthesis takes 1,527 s against 560 s (1,393 s against 312 s of CPU time), mostly in
  ``hierarchy`` and ``read_verilog`` on the picker's selects, which are written as functions
  inside loops. The machine carried other heavy jobs during this run.

Merged with the warp rate change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The warp rate change (``row_free``) was written against the old picker. Merged into the new one,
every bench run deadlocked, because ``row_open`` opened a row only from ``window_free``, one edge
after ``row_free`` let the expander send the row. ``row_open`` now also follows ``row_free``, and
the unit bench checks that ``row_free`` is set only with no read of the tail row pending (a copy
without the one-read-per-bank test fails it at edge 6). On the merged RTL the unit bench passes,
the chip bench passes 16 of 16 with 9.95 cycles a warp, and the merged picker has not been placed.

Grant from bank pairs, a candidate after RTL freeze (runs K0 to K3)
-------------------------------------------------------------------

Sign-off's slack check of run V1 missed setup at SS by 152.1 ps on 627 endpoints, all in the pick
loop from ``pending[]`` to ``out_valid[]`` and ``blocked[]``, and the loop missed by 86.7 ps with
ideal clocks (Setup misses by clock branch, run V1). We tried a change of the loop's logic. It is
kept on the branch ``pick-grant`` (commit ``bc36b60``) and not on the main line, for the reasons
below.

Change
~~~~~~

In the frozen picker a ready read reaches its grant through a request per bank, a search for an
older request (the lower lanes of its row and the older rows), a free flag per bank and entry, and
a select of that flag by the read's own bank, about nine gate levels after ``pending[]``. The banks
of an entry stay fixed while it is held, so the candidate decodes from the entry registers which
pairs of reads share a bank (three compares for each of the 276 pairs of entries) and grants a
ready read unless a queued write or an older ready read on its bank holds it. The loop then passes
one AND-OR over the other reads and the row order, about five levels. No register changes. A first
form with a compare for every ordered pair of reads (K1) came to 150,471 logic cells, over the
limit of 150,000.

Checks
~~~~~~

- ``make pick-proof`` on the branch cuts every flop of the frozen picker and of the candidate into
  a port pair with Yosys (window 24, eight line buffers), builds a miter over all 533 outputs and
  next states, and ABC's ``iprove`` shows it unsatisfiable in 7 minutes: ``PROOF PASS ... give the
  same outputs and next state in every state with one-hot banks in the held entries and no row
  older than itself``. Both invariants hold from reset (a bank register is loaded one-hot at the
  edge that sets its read pending, and the row order never sets a row against itself), and both
  pickers have the same registers. A copy that reads the row order the wrong way round ended
  ``PROOF FAIL`` with ``SATISFIABLE``.
- The unit testbench printed the same lines as on the frozen picker, and the chip bench passed 16
  of 16 with 9.95 and 17.81 cycles a warp.
- Sign-off's mutant check stopped first with ``run test=random ... does not pass on the RTL as
  Yosys reads it``. It reads the RTL with Slang, which keeps the arguments of a static function as
  module state: the picker's ``read_flag``, ``owns`` and ``read_owns`` became 132 latches and 12
  flops in that reading. The frozen picker has the same latches there (68 of them at six line
  buffers) and passes by chance. With the candidate's functions made ``automatic`` the check ran,
  and its draw caught 25 of 30 mutants (83.3%, against 85%) and passed the control draw. The
  survivors are those of the frozen picker's draw (Mutants in the verification note) and one new
  one: bit 6 of entry 11's bank stuck at 1 in the per-bank request. The candidate uses that request
  only for the buffer macros' read enables and the network's load strobe, so the stuck bit adds an
  idle read of bank 6 whose data no valid word takes, and no port shows it.

Placement
~~~~~~~~~

Picker alone (window 24, six line buffers, the flow's synthesis script, OpenSTA at SS with 5%
derate and 30 ps uncertainty, no wires; repair is ``repair_design`` and ``repair_timing`` without
placement), worst slack by endpoint in ps:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Frozen, before and after repair
     - Candidate, before and after repair
   * - ``blocked[]``
     - -638.5, -274.1
     - -535.4, -10.8
   * - ``out_valid[]``
     - -494.3, -256.5
     - -434.3, +30.2
   * - ``pending[]``
     - -346.1, -153.7
     - -251.1, +211.2

Whole design, ``make place THREADS=8`` (K1 four threads). K0 rebuilds the frozen RTL on this
machine and gives W5's figures again. K2 placed the candidate in the outline that its own area
gives (426.0 by 220.4 um); the floorplan stage now holds the frozen outline, and K3 placed the same
netlist in it. The loop rows are the worst slack of paths that start at the picker's ``pending``,
``blocked`` and ``owned`` flops, read on the placed databases with placement estimates:

.. list-table::
   :header-rows: 1

   * - Figure
     - K0 (frozen)
     - K1
     - K2
     - K3
   * - logic cells
     - 143,900
     - 150,471
     - 149,141
     - 149,141
   * - placed WNS, TNS at SS (ps)
     - -33.7, -5,397
     - -20.4, -2,247
     - -14.2, -1,002
     - -53.7, -14,748
   * - loop into ``blocked``, ``out_valid`` (ps)
     - -33.7, -28.3
     - 
     - 
     - -53.0, -29.9

In K3 the candidate's grant settles at 467 ps on the worst loop path, and buffering ``read_grant``
to its loads across the placed picker (fanout 4, 13 and 25) takes it to 715 ps, so the loop ends
where the frozen one did. The gain of the picker alone did not survive placement, and the spread
between K2 and K3 (40 ps of WNS for 0.6% of outline) is larger than the difference between K0 and
either of them. The path points to the distance between the picker's cells rather than to its
gate levels, and the region trials L1 and L2 did not bring them closer.
