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
       same edge. A held one-word read and one word of a younger read at the same position of the
       next line, whose banks free at the same edge, for every lane and word of the younger read
       and in every window row.
   * - ``+test=registers``
     - Every register, unmapped addresses, the port enable, and counter writes that meet an
       increment. A lone record taken at 16 successive edges against one ``STATUS`` read must
       show ``STATUS[0]`` for exactly two adjacent takes, from the take to the bank write.
   * - ``+test=bist``
     - BIST on all twelve macros, ready outputs low while it runs, a start refused during traffic.
       Then a BIST cut by a core reset: the length of the run is taken at the ports, from the edge
       at which the readies fall to the edge at which they rise, and five more runs are each cut
       by a core reset first seen 4, 3, 2, 1 and 0 edges before their readies would rise. Every
       run after a reset must keep the readies low until it is cut, and a last run, not cut, must
       take the measured length (5,131 edges) and set ``STATUS[2]``.
   * - ``+test=bist +mem_fault=staging``
     - A fault in every staging macro's model, reported by BIST as ``0xF00``, with the same runs
       cut by a core reset.
   * - ``+test=reset``
     - Each reset alone in mid-traffic and an access in the first cycle after each reset ends. A
       request raised at a reset release, or held through a core reset, must be acknowledged
       within two ``clk_reg`` edges of a clean transfer's length. Then two cases with a sender
       that sees the ready outputs through 300 ps of wire, in which ``rst_reg_n`` alone falls
       100 ps before a take edge: six warps of four empty index beats, the reset ahead of beat 2
       of warp 3, must take 24 beats and drain six warps with ``ERROR_COUNT`` 0 and ``STATUS`` 0,
       and a record written again to slot 5 on lane 0, the reset ahead of its take, must be the
       one that a warp then drains.
   * - ``+test=reset_min``
     - Both resets at 20 ns, alone and together, from a random start and in each cycle of a
       register transfer.

In every run the bench checks that the readies are low after each edge at which ``rst_core_n``
is low and from the third edge after ``rst_reg_n`` falls, and, 2 ps after a reset falls, that
``reg_ack`` is low and, for ``rst_core_n``, that the readies and ``drain_valid`` are low. The two
delay cases of ``+test=reset`` fail on the RTL of ``ae7cc16``, each also when run alone
(``+test=reset_delay +case=1`` or ``+case=2``). The index case fails with a warp that never
drains ("traffic not finished after 3000 edges", one warp in flight), and the record case with
"drain warp 35 offset 0 word 0 is aaaaaaaa00000000, expected bbbbbbbb00000000". Both also fail
on a copy of ``4e3aab8`` with the core bridge reset put back in the port masks. A copy without
the port reset fails ``reset``, ``reset_min`` and the delay cases with "ready high under reset",
and one with a third synchronizer flop fails at exactly the third edge. A copy without the core
reset mask fails with "port still open just after rst_core_n fell".

Three weaknesses of these checks are known. The index case shows its miss only as the timeout,
since the scoreboard has no check of its own for a beat that the sender counted and the block
dropped. After a release of ``rst_reg_n`` alone the bench checks only that the offers are taken
within eight edges, not the exact edge at which the readies rise. The sender's re-sample after a
reset assertion waits out the ready path in one delay, so a second reset falling within that
path is not re-sampled; no run does that.

In both reset runs the bench also checks the edge at which the readies rise after a release of
``rst_core_n`` alone: exactly three ``clk_core`` edges after it rises, as the interface gives
(1 release in ``reset``, 8 in ``reset_min``). A copy of the RTL whose ports open two edges late
fails both runs with "readies still low three clk_core edges after rst_core_n rose". The check
was written for survivor 12 below. It catches it since ``4e3aab8``, where the ports follow the
core reset synchronizer: a copy made by hand with that stage's clock inverted fails both runs
with "readies rose 2 clk_core edges after rst_core_n rose, expected 3".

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
- ``python3 tests/def_splice/test_def_splice.py`` (in CI) checks the script that splices the
  nets routed by the held-wire ECO route into the repaired design's DEF, on two small DEF cases
  in ``tests/cases``: the good case must replace exactly the one unwired net, and six bad cases
  (a routed net without wiring, changed pins, a wrong section count, a net unknown to the base,
  a wired net routed again, nothing to splice) must stop it. The tests were seen to fail on a
  copy of the script that skips the pin comparison.

Mutants
-------

Sign-off's mutant draw (``signoff run --only lock,design,bench,coverage,mutants``) caught 23 of
30 mutants over all modules with the first bench. The ``corners`` cases and the register timing
check of the ``reset`` runs were added for four of those survivors, each seen to fail on a copy of
the RTL with that mutation made by hand, and the draw then caught 27 of 30 (90%) and 18 of 20 in
control logic (90%), with 99.7% of lines and 99.4% of branches covered. The same draw on the RTL
of ``794237f``, which adds the record lanes' input register, again caught 27 of 30 and 18 of 20
with the same five survivors, and measured 99.7% of lines and 99.4% of branches.

On the frozen RTL of ``ae7cc16`` (reworked picker, enables from flops, warp rate changes) the
draw caught 26 of 30 (86.7%) and 18 of 20 in control, with 99.8% of lines and 99.7% of branches
covered (run M4). The picker's new code gives two new survivors in the main draw, and the tag
lookup survivor of the earlier draws is no longer drawn.

Run M5 repeated the draw on the same RTL and bench and gave the same figures, 26 of 30 and 18
of 20 (99.8% of lines, 99.7% of branches), with six survivors. We traced each one to its gate in
the draw's netlist and looked for a port behaviour that it breaks. Survivors 16, 24 and 95 were
also made by hand in a scratch copy of the RTL and run. The other three were judged from the RTL
and from the draw's own runs.

.. list-table::
   :header-rows: 1

   * - Survivor in M5 (draw)
     - Finding
   * - 12 (all): clock of the second stage of ``u_reset_core`` inverted
     - Not observable. The core reset releases at the falling edge before the edge at which it
       would release, so the core leaves reset one cycle early. The ports stay closed until the
       bridge reset synchronizer releases, which is unchanged, and one reset edge already brings
       every core flop to its reset value. The core thus idles for one cycle in the state it
       would have held anyway.
   * - 16 (all): in ``blocked_next`` of word 2 of picker entry 19, the flag-and-index term of
       read 45 inverted (``read_flag``)
     - Cannot arise. The inversion changes the flag only when the word's predecessor is one of
       reads 40 to 47, which are entries 20 to 23 in the same window row. A blocked word waits on
       an older pending read, and those entries are either written in the same batch in higher
       lanes, so younger, or held the row before, when no read of theirs can still be pending. A
       counter in a scratch copy of the picker found the flag set in 438 cycles over the twelve
       runs of the new bench and never with such a predecessor.
   * - 24 (all): bit 3 of the second-row group tag of bank 5 reads stuck at 0 (``tag_lookup``)
     - Not observable at the ports. The word no longer waits for the word at slot 3 of its row,
       so the row is written early and the late word is added by a rewrite, as for a word of a
       later beat (findings R3 and R4). Staging ends with the same data, and the extra write only
       takes the macro's port for one cycle. On the scratch copy the staging writes differ in the
       ``peak`` (7 writes), ``random`` (9) and ``vectors`` (2) runs, but every warp drains on the
       same edge in all twelve runs and in 3,000 warps of ``peak`` traffic, with and without drain
       backpressure. A younger line's release could move only if the macro's port were busy in
       each following cycle, and we found no traffic that does that.
   * - 25 (all): ``macro_ce`` of ``buffer_bank[4]`` stuck at 1
     - Not observable. The macro then reads in every cycle, but a word of this bank reaches staging
       only from the cycle after a picked read of the bank. During BIST the stuck enable only lets
       the shared write strobe write the macro when it is not selected, and the interface document
       gives up every record at an accepted start. Only power differs.
   * - 93 (control): reset of the drain's ``beat_line`` removed
     - Not observable. ``beat_line`` is loaded from the head summary whenever a warp is loaded,
       before any read uses it, and otherwise drives only the staging address while ``ce`` is low.
   * - 95 (control): ``|bank_write_valid`` stuck at 0 in ``ingest_busy``
     - Caught by the busy window case of ``+test=registers``. A record keeps ``STATUS[0]`` set for
       two edges, the mutant for one. With the term removed by hand the run fails with "STATUS.busy
       read for 1 adjacent record takes, expected 2", and on the RTL it reads 2 of 16 and passes.

The new ``corners`` case (held read and younger read at one position) does not catch survivor 16,
which cannot arise, but it covers the same term for words that can be blocked. We made five more
mutants of this term by hand, each for a word and predecessor that the case lays out. The
previous bench missed one of them (word 3 of entry 23 waiting on read A of entry 15), and the new
``corners`` run fails on all five, by a hang or by wrong data.

Run M6 is the same draw with both new cases in the bench. It caught 26 of 30 (86.7%) and 19 of
20 in control (95%), with survivor 95 caught by ``test=registers`` and the other five unchanged,
and measured 99.8% of lines and 99.7% of branches. The twelve runs took 3.0 s of simulation
there, against 2.2 s in M5, and the bench check alone passed 16 of 16 items. The new cases
have not yet been run on the netlists (gatesim).

On the RTL and bench of ``fc0476f`` the draw again caught 26 of 30 and 19 of 20 in control, with
the same survivors (12, 16, 24 and 25, and 93 in control), and measured 99.8% of lines and 99.7%
of branches.

On the RTL and bench of ``4e3aab8`` (the port reset synchronizer and the two delay cases of
``+test=reset``) the draw caught 27 of 30 (90%) and 19 of 20 in control (95%), with 99.8% of
lines and 99.7% of branches covered. Survivor 12 is now caught by ``+test=reset``, and 16, 24,
25 and 93 remain, with the findings above. Run M7, the same draw with the bench of ``1733bfc``
(the ``bist`` runs cut by core resets), gave the same figures and survivors, with the twelve runs
taking 10.8 s of simulation.

The ``bist`` runs catch a copy of the RTL with the reset value of the BIST engine's drain flag
(``draining`` in ``kadina_mbist``) at 1, made by hand. The flag then comes out of every core
reset set, and it ends the next run early only if the drain counter, which has no reset, holds
1: the reset must be first seen at the last drain edge, one edge before the readies would rise.
The next start then ends in its first cycle, before any operation, with the readies open and
``STATUS[2]`` set. On that copy both ``bist`` runs fail with "ready high while the ports are
closed (rec0 1 rec1 1 idx 1)" at edge 27,012, in the run after the cut at edge 5,130, and the
RTL passes them. The same early end would follow the first start after power-up if the counter
came up at 1. The runs start from Verilator's random initial values, and seeds 1 and 2, the
ones run on that copy, do not give it.

Sign-off's mutant check reads the RTL with Slang, which keeps the arguments of a static Verilog
function as module state. In that reading the bank picker's ``read_flag``, ``owns`` and
``read_owns`` become latches and flops shared by all their calls (68 latches at six line buffers),
where Yosys's ``read_verilog``, which synthesis uses, and Verilator inline each call. The frozen
picker passes the draw's runs with them. A picker candidate after freeze did not (Bank picker
restructuring, grant from bank pairs) until its functions were made ``automatic``. The frozen RTL
keeps its static functions, and this remains a weakness of the mutant runs' reading of it.
