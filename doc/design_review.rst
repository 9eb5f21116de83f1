Design review
=============

The plan was reviewed before design work by working concrete cases through it. Each accepted
finding below has a fix in the design and a test or run that covers it. The second table holds
the cases of a later review of the plan against the requirements. Bench runs are named by their
plusargs and run on every landing.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - The kit's memory models OR each write into the word and start at X, so a reused slot reads
       the OR of two records and March C- fails on every macro.
     - high
     - Own overwrite models of both macros with the kit's ports, used in every simulation and
       named for sign-off.
     - ``+test=bist`` on RTL and netlists; ``+test=random`` reuses slots and wraps the staging
       ring (over 256 lines).
   * - R2
     - The line buffer of line L is given to line L+2 before line L's rows are written, and a word of
       line L is overwritten.
     - high
     - Per-line credit from the staging writer. A line owns its buffer only after the line that
       used it before is released.
     - Staging writer unit test (no filled word overwritten before it is written);
       ``+test=random`` with bank clashes and drain backpressure.
   * - R3
     - A row that never gets four words is never written and the warp never drains.
     - high
     - A row is written once the words that an accepted beat assigns to it are in. The rest of a
       warp's last line is padding, and an empty warp drains one empty beat.
     - ``+test=corners`` (31 two-word records and one one-word record, one active lane, no active
       lane, back-to-back such warps).
   * - R4
     - The first word waits for the next index beat, so latency depends on the sender.
     - high
     - Same row rule, with a rewrite of the whole row when a later beat adds words.
     - Latency probe with gaps of 0 to 20 cycles; ``+test=corners`` with gaps.
   * - R5
     - A lane held back on a bank clash lets a later index beat read the slot before its write.
     - high
     - Per-bank write queues with round-robin between the lanes. Writes win the bank, and the picker
       reads no bank whose queue is not empty.
     - ``+test=corners`` (both lanes hammer banks 0 and 1, index beats name each record the
       cycle after its acceptance).
   * - R6
     - Two record lanes bring 2 records a cycle against the 3.2 that the stated rate needs.
     - high
     - None within the stated ports. The specification states the conflict without redefining
       the rate.
     - ``+test=throughput`` (preloaded buffer, goal of 10 cycles a warp) and ``+test=stream``
       (endless-stream figure, listed beside the target).
   * - R7
     - Continuous M9 straps under checkerboard pads short VDD to VSS.
     - high
     - No pad in M9. Both rails' M9 straps run full height in alternation, and each bump joins only
       its own rail's straps.
     - IR run with the generated feed points; LVS and the shorts check of the routed layout.
   * - R8
     - Clock gates enabled only by valid keep a synchronous reset from gated flops.
     - high
     - Every gate's enable is its group's load condition or the synchronized reset.
     - Four-state reset simulation (no control output unknown after reset); ``+test=reset``.
   * - R9
     - A bump grid started 25 um from the corner leaves the macro row's strip short of bumps.
     - medium
     - The outline is placed on the bump grid so that the outermost rows and columns lie 10.2 to
       25 um inside every edge, which keeps each pad over the core's M9 straps.
     - Floorplan check in CI; IR maps of both rails with the worst point named.
   * - R10
     - The drain's output budget seemed to leave too little room for clock insertion at SS.
     - rejected
     - None needed. Port delays count from the mean clock arrival at the registers, so insertion
       cancels. The port registers' spread around that mean is the binding rule.
     - Sign-off timing (clocks and port budgets) in the first full run.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - S1
     - With two line buffers the pick-to-credit loop (about 10 cycles) passes at most two lines
       every 10 cycles, half the required rate.
     - high
     - Eight line buffers, the count the cycle model gives for the loop (about 11 cycles from the
       last pick of a line to its release). Six gave 9.1 to 9.2 cycles a warp, eight 8.0 in the
       model.
     - Cycle model table; ``+test=throughput``.
   * - S2
     - A drain beat that leaves a fixed time after its staging write can miss later words of its
       beat and can leave without ``drain_last`` when the later index beats are empty and late.
     - high
     - A drain beat leaves only once all its words are staged and either a later beat is known to
       exist or the warp's fourth index beat is in. No fixed delay.
     - ``+test=corners`` (eight one-word records, then three inactive beats 100 cycles later);
       drain unit test.
   * - S3
     - With beats spaced 8 cycles apart, each adding one word to the same row, a rule that waits
       for every assigned word delays the first word to edge 38.
     - high
     - A row is written once the words of the earliest beat with unwritten words in it are in.
       Later words are added by a rewrite.
     - Latency probe (spaced beats, each word written 15 edges after its beat); staging writer unit
       test; ``+test=corners``.
