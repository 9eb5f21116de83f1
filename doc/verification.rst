Verification
============

The top-level testbench (``tb/kadina_tb.sv``) is written from the specification and the
interface document, and checks every accepted drain beat against a scoreboard of its own. The
reference model (``model/kadina_model.py``) writes the stimulus and expected beats of the
``+test=vectors`` run, so the scoreboard is held to the model beat by beat. The sign-off command
builds the bench with Verilator and runs it once per plusargs line of ``design.json``.

Bench runs
----------

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
   * - ``+test=throughput``
     - Buffer preloaded with 32 warps, both lanes streaming, 64 warps of two-word records. Prints
       ``FIGURE cycles_per_warp``.
   * - ``+test=stream``
     - Nothing written ahead. Prints ``FIGURE streamed_cycles_per_warp``.
   * - ``+test=sustained``
     - One warp of two-word records every 10 cycles, 48 warps. Fails when a warp drains later
       than the pace allows.
   * - ``+test=peak``
     - Both lanes and the drain at full rate, random sizes and slots. The power workload.
   * - ``+test=random``
     - Random sizes, active masks, empty warps, bank clashes, drain backpressure, slot reuse and
       more than 256 staging lines (findings R1 and R2).
   * - ``+test=vectors``
     - Stimulus and expected beats from the reference model.
   * - ``+test=corners``
     - Findings R3, R4 and R5, a drain beat held for late empty index beats, and beats spaced
       8 cycles apart. Two line buffers with rows ready for one staging macro in the same cycle,
       in every buffer. A beat whose words cover the same staging position on two lines while
       both are held, in every window row. Reads of two banks held behind a write stream and
       then picked together. One warp timed from an idle block after two histories that differ
       only in which window entry last held a word at its position, which must drain on the
       same edge.
   * - ``+test=registers``
     - Every register, unmapped addresses, the port enable, and counter writes that meet an
       increment.
   * - ``+test=bist``
     - BIST on all twelve macros, ready outputs low while it runs, a start refused during traffic.
   * - ``+test=bist +mem_fault=staging``
     - A fault in every staging macro's model, reported by BIST as ``0xF00``.
   * - ``+test=reset``
     - Each reset alone in mid-traffic and an access in the first cycle after each reset ends. A
       request raised at a reset release, or held through a core reset, must be acknowledged
       within two ``clk_reg`` edges of a clean transfer's length.
   * - ``+test=reset_min``
     - Both resets at 20 ns, alone and together, from a random start and in each cycle of a
       register transfer.

Other checks
------------

- In the whole sign-off run W1 the bench also passed on the synthesized netlist and on the
  clock-tree netlist of run F3R, from three random start states and from all ones (gatesim, 24
  of 24). Both netlists were proved equal to each other and to the RTL with ``scan_en`` held at
  0, 8 of 89,369 compare points resting on 20,000 random cycles.
- The scan shift simulation (``make check-scan``) traces every chain in the netlist, compares it
  with the stitching report and shifts patterns through all sixteen chains in Icarus. It was
  seen to fail on swapped stages, a forked chain and a stage whose scan enable was tied low.

- Unit testbenches (``make units``) for the ingest, expander, picker, routing unit with the
  network, staging writer, drain, BIST with the wrappers, and the register bridge with the
  register file. Each was seen to fail on a deliberately broken copy of its unit.
- The ingest testbench drives both lanes from a stimulus that does not depend on the unit, and
  asserts that the picker's busy flag for a bank is high from the take of a record until its row
  for that bank is issued, that no write follows a cycle with the flag low, that ready is never
  high unless every bank has room for two more rows, and that every row is written once and in
  order. It was seen to fail on four broken copies: busy without the input register, busy
  missing one lane, ready counting one row per take, and the round-robin removed. On the same
  stimulus the input register raised the accepted records a cycle (1.61 to 1.66 at full rate
  with random sizes).
- The latency probe (``make latency``) measures the edges from an index beat to the staging
  write of its first word, with gaps of 0 to 20 cycles and with beats spaced 8 cycles apart.
- The four-state reset check (``make xcheck``) runs the RTL in Icarus from an all-X start and
  requires every control output and every gated clock to be known after the reset.
- ``python3 model/test_model.py`` checks the reference model on hand-worked cases and the cycle
  model against it on random runs.

Mutants
-------

Sign-off's mutant draw (``signoff run --only lock,design,bench,coverage,mutants`` on the RTL and
bench of the commit that carries this note) caught 27 of 30 mutants over all modules (90%) and
18 of 20 in control logic (90%). The same run measured 99.7% of lines and 99.4% of branches
covered. An earlier draw on the same RTL with the previous bench caught 23 of 30. The new
``corners`` cases and the register timing check of the ``reset`` runs catch four of those
survivors, each seen to fail on a copy of the RTL with that mutation made by hand.
The same draw on the RTL of ``794237f``, which adds the record lanes' input register, again
caught 27 of 30 and 18 of 20 with the same five survivors, and measured 99.7% of lines and 99.4%
of branches.

On the frozen RTL of ``ae7cc16`` (reworked picker, enables from flops, warp rate changes) the
draw caught 26 of 30 (86.7%) and 18 of 20 in control, with 99.8% of lines and 99.7% of branches
covered (run M4). The picker's new code gives two new survivors in the main draw, listed after
the table below, and the tag lookup survivor of the earlier draws is no longer drawn.

These survived the earlier draws:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no run catches it
   * - Clock of the core reset synchronizer's second stage inverted
     - The core reset releases half a cycle early, but the ports stay closed until the bridge
       reset synchronizer releases, and every core flop needs only one reset edge.
   * - A buffer macro's chip enable stuck at 1
     - The extra reads are never used, because read data is taken only in the cycle after a
       read. Only power differs.
   * - Bit 1 of the next line's buffer stuck at 1 in the picker's tag lookup
     - The mutated gate serves only a bank 7 high-half word at position 4 after a wrap past
       position 15, and a wrapped word lands at position 0, 1 or 2. The case cannot arise.
   * - The drain's reset of its beat line counter removed (control draw)
     - Every run starts the drain from reset values that the random start happens not to disturb.
       This reading was not confirmed by a run.
   * - The write register term of the ingest busy flag removed (control draw)
     - ``STATUS[0]`` is read while the queue terms are also set. This reading was not confirmed
       by a run.

Survivors new in run M4, both open:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no run catches it
   * - In the picker's predecessor select for ``blocked``, the flag-and-index term inverted
     - Not analysed by a run. The word is then taken as unblocked a cycle early, and the chip
       bench checks data and order at the drain port only, where a younger word that lands in
       its own line buffer still gives the right data. The picker's unit bench checks the
       oldest-first order, but the mutant draw runs the chip bench, and whether the unit
       bench catches this mutant was not run.
   * - The group tag of a word stuck at 0 in the picker's tag lookup
     - Not analysed by a run.

