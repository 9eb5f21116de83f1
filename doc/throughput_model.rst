Throughput model
================

The cycle model in ``model/cycle.py`` follows a record and an index beat through
every register of the datapath: the ingest write queues, the index expander,
the bank picker window, the buffer macros, the network delay, the line buffers,
the staging macros and the drain with its output FIFO. It carries real data, so
every run is compared beat by beat with the functional model in
``model/kadina_model.py``. We used it to set ``WINDOW``, ``LINE_BUFFERS`` and
``QUEUE_DEPTH`` before the picker RTL was written. The frozen RTL keeps these
sizes and rules but has a few registers that the model lacks. Its departures and
measured figures are given under `The frozen RTL`_.

The model figures come from one command, which takes about 20 s::

    python3 model/cycle.py --report

``python3 model/test_model.py`` checks the functional model on small cases
worked by hand and checks the cycle model against it on random runs.

Workloads
---------

Every figure is for warps of 32 two-word records on random slots, with the
drain always ready. Cycles per warp are measured between the accepted
``drain_last`` beats of the first and the last warp, divided by the number of warps less one.
Each figure is the mean
of seeds 1 to 5.

* Preloaded: 32 warps read from a full buffer (1,024 records). No record lane
  traffic. This is what the picker, line buffers and staging ports can do.
* Throughput: the preloaded 32 warps, then 32 more whose records stream on both
  lanes. A slot is written again only once the warp that read it has drained.
  This is the ``+test=throughput`` run of the testbench.
* Stream: 32 warps with nothing written ahead. Each index beat waits until its
  eight records are accepted.

Sizing
------

.. table:: Cycles per warp against WINDOW and LINE_BUFFERS (QUEUE_DEPTH 2)

   ======  ==========  =====  =====  =====  =====  =====
   WINDOW  workload    LB 2   LB 4   LB 5   LB 6   LB 8
   ======  ==========  =====  =====  =====  =====  =====
   8       preloaded   25.45  14.71  14.46  14.46  14.46
   8       throughput  26.33  16.85  16.79  16.79  16.79
   12      preloaded   25.46  13.46  11.46  10.86  10.84
   12      throughput  26.36  14.90  13.48  13.24  13.23
   16      preloaded   25.46  13.19  10.70   9.23   8.21
   16      throughput  26.30  14.23  12.02  10.99  10.70
   24      preloaded   25.46  13.20  10.72   9.14   8.04
   24      throughput  26.30  14.22  11.83  10.43   9.65
   ======  ==========  =====  =====  =====  =====  =====

We chose ``WINDOW`` = 24, ``LINE_BUFFERS`` = 8 and ``QUEUE_DEPTH`` = 2.

* Line buffers set the floor. In the model a buffer comes back to the picker
  about 11 cycles after the last pick of its line (8 cycles to the line buffer,
  one to select the row, one to mark it written, one to release). A warp is
  four lines, so 9 cycles a warp needs about 4 / 9 x 11 = 5 lines in flight
  plus the spread of the picks. At a window of 16 or 24, six buffers give 9.1 to 9.2
  and eight give 8.0 to 8.2.
* ``WINDOW`` = 16 with eight buffers meets 9 cycles when preloaded (8.21) but
  gives 10.70 in the throughput run. Two lanes writing into random banks block
  two of the eight banks in most cycles, and the picker needs the deeper window
  to find reads around them. ``WINDOW`` = 24 gives 9.65 there.
* ``QUEUE_DEPTH`` does not change the preloaded or throughput figures (9.65,
  9.67 and 9.66 for depths 2, 3 and 4), so it stays at the smallest legal
  value. Depth 3 would improve the stream figure from 17.94 to 16.01 cycles a
  warp, because a same-bank clash then no longer drops the ready of both lanes
  for a cycle.

Rules the figures depend on
---------------------------

The block reaches these figures only with the following rules. Each was
measured against the original rule at ``WINDOW`` 16 with six buffers and at
the chosen sizes (preloaded and throughput runs).

.. table:: Effect of the arbitration and expander rules

   =================================================================  =============  =============
   rules                                                              W16 LB6        W24 LB8
   =================================================================  =============  =============
   staging writes win, window reserved at index accept, close FIFO 8  15.45 / 16.77  13.50 / 14.05
   drain reads win, window reserved at index accept, close FIFO 8     15.46 / 16.80  11.39 / 12.50
   drain reads win, beat held at stage 2, close FIFO 8                 9.76 / 11.26   9.72 / 10.91
   drain reads win, beat held at stage 2, close FIFO 12                9.23 / 10.99   8.04 /  9.65
   =================================================================  =============  =============

* **Drain reads win the staging ports.** When the drain issues a beat it takes
  its two macros (2h and 2h+1) for that cycle, and the writer writes only rows
  of the other two. With writes winning, a line arriving in one burst writes all
  four macros at once and the drain stands still, which costs about four cycles a
  warp. In exchange a row write can wait behind drain reads, which the latency
  table below shows at small gaps.
* **The expander holds a beat at stage 2.** A beat moves from stage 2 into the
  window only when a row of eight window entries is free, and stages 0 and
  1 close up behind it. ``idx_ready`` for the next cycle is set when stage 0 or
  stage 1 will be empty, or when stage 2 will move and the summary FIFO, the
  close FIFO and the staging lines have room for one more beat. Reserving eight
  entries for every beat between acceptance and the window instead takes up to
  24 entries out of the window, which costs three cycles a warp at
  ``WINDOW`` = 24.
* **A beat takes a row of the window.** Any beat with an active lane takes eight
  entries, and the entries of its idle lanes leave at the next edge. The
  workloads above have full beats, so their figures are the same as with one
  entry a record (the model's ``row_window`` option). Sparse beats hold fewer
  records in the window.
* **The line-close FIFO is 12 deep.** The expander needs three free entries
  before it accepts a beat, and a closed line stays in the FIFO from stage 2
  until its release, which follows its last staging write (edge 14 or later in
  the model, edge 16 or later in the RTL). With eight entries the index port
  stalls on the FIFO (9.72 cycles a warp against 8.04).
* **Ingest writes pass one register before the bank interface.** The picker
  skips a bank whose write queue is not empty in the pick cycle, but its read
  reaches the bank interface register one cycle later. A record accepted at the
  pick edge would then meet the read at that register, and the read is lost.
  The model moves each popped queue head into a write register first, so the
  write arrives one cycle after the cycle that blocked the picker. With the
  heads driving the interface register directly, one throughput run meets this
  case 372 times.
* The picker frees an entry when its last read is picked, and the window head
  moves over freed entries one cycle later.
* The drain loads the next warp's first summary at the edge on which it issues
  the current warp's last beat, so back-to-back warps leave no gap.

Lanes and the stated rate
-------------------------

Two record lanes bring at most two records a cycle. A warp of 32 two-word
records every 10 cycles needs 3.2 records a cycle, so the lanes alone cannot
feed the stated rate. An endless stream is limited by the lanes to 16 cycles a
warp. The model gives 17.94 with ``QUEUE_DEPTH`` = 2. The throughput run holds
9.65 cycles a warp over 64 warps because the first 32 warps come from the
preloaded buffer.

Latency
-------

The latency is counted in edges from the acceptance of an index beat to the
staging macro write of the beat's first word, for one warp from idle. The
figures below are the model's, and those of the RTL are under `The frozen
RTL`_. "Full" is eight two-word records a beat on eight different banks.
"Single" is one one-word record a beat, all four in row 0 of the warp's first
line, so every beat after the first rewrites that row. The limit is 17.

.. table:: Index beat to first staging write

   ============  ====  ======
   gap (cycles)  full  single
   ============  ====  ======
   0             16    14
   1             15    14
   2             15    14
   3 to 20       14    14
   ============  ====  ======

With no gap, the rows of the third and fourth lines wait one or two cycles
behind the drain reads of the first line, which win the staging ports. With
staging writes winning the same warp gives 14 edges for every beat.

Two further cases pass:

* Beats at edges 0, 8, 16 and 24, each with one one-word record in row 0. Each
  word is written 14 edges after its beat.
* Beat 0 with eight one-word records, then three empty beats 100 cycles later.
  The single drain beat (mask ``ff``) has ``drain_last`` set and is accepted at
  edge 110, eight edges after the fourth beat at edge 102.

Staging port load
-----------------

In the model's throughput run (seed 1, 64 warps, 632 cycles) every staging
macro sees 256 row writes and 256 row reads, 81% of its port. No row is
rewritten in this workload because each beat fills whole rows. The picker
issues 3.24 reads a cycle on average.

The frozen RTL
--------------

The RTL frozen at commit ``ae7cc16`` has ``WINDOW`` = 24, ``LINE_BUFFERS`` = 8,
``QUEUE_DEPTH`` = 2, a 12-entry close FIFO and every rule listed above. Two of
its mechanisms differ from the model in form but keep its timing:

* The picker keeps the one-hot bank of each entry's read A and grants the lowest
  requesting lane of the oldest requesting row. Rows are written in order and
  keep lane order, so this is the oldest-first order of the model.
* The expander moves the beat at stage 2 on the picker's ``row_free`` flop. It
  is set at the edge at which the last reads of the oldest row are picked, so
  the freed row is written again at the next edge, as in the model. Before the
  freeze the expander compared the registered free entry count instead, which
  is one cycle older, and a freed row was written again one cycle later.

The following departures are not in the model.

.. list-table:: Frozen RTL against the cycle model
   :header-rows: 1

   * - Item
     - Cycle model
     - Frozen RTL
   * - Network input
     - One input register. Words reach the line buffer at edge 12 and the first
       staging write is at edge 14.
     - Two input registers, because the routing unit needs the extra cycle. Line
       buffer at edge 13, staging write at edge 15.
   * - Line release
     - A line is released at the edge after its last row is marked written.
     - The release decision is a flop in the staging writer. The picker's owner
       table, the buffer clear and the drain's count of released lines move one
       edge after it.
   * - Drain issue
     - A beat is issued in the cycle after the release edge of its line.
     - The issue is decided one cycle ahead and registered, so the writer knows
       in time which two macros to leave alone. A release reaches the staging
       read one cycle later.
   * - Beat summary FIFO
     - 8 entries
     - 12 entries. With 8, the expander waited on this FIFO in the throughput run
       of the testbench.
   * - ``idx_ready``
     - From the free window entries after the current edge.
     - From the picker's registered ``window_free``, one cycle older. A row that
       enters on ``row_free`` alone takes the place of the leaving row, so ready
       then needs 16 free entries.
   * - Record ingest
     - Records enter the write queues at the take edge. Ready stays high while
       every queue has room for one more row.
     - Each lane has an input register in front of the queues, and the bank write
       comes at the same edge as in the model. Ready counts every take as two
       rows in every bank.

The network register and the registered release make the line buffer loop 13
cycles long against 11 in the model. The words reach the line buffer 9 cycles
after the pick, and the written flag, the release flop, the owner table and the
next pick take one cycle each. A warp every 10 cycles then needs about
4 / 10 x 13 = 5.2 lines in flight plus the spread of the picks, which eight
buffers still cover.

.. list-table:: Measured on the frozen RTL
   :header-rows: 1

   * - Figure
     - Goal
     - Cycle model
     - Frozen RTL
   * - ``+test=throughput``, cycles a warp
     - at most 10
     - 9.65
     - 9.95 (seed 1), 9.75 mean of seeds 1 to 5
   * - ``+test=stream``, cycles a warp
     - none, lane-bound
     - 17.94
     - 17.81 (seed 1), 17.82 mean of seeds 1 to 5
   * - Index beat to first staging write, worst edges
     - at most 17
     - 16
     - 16

The goal is judged on ``FIGURE cycles_per_warp`` of the ``+test=throughput``
run, which uses seed 1. The seed-1 figures were measured with::

    signoff run signoff/kadina.toml --only lock,design,bench

on the frozen RTL (bench 16 of 16, ``FIGURE cycles_per_warp 9.95`` and
``FIGURE streamed_cycles_per_warp 17.81``), the same figures as runs B3 and M4.
The bench built by that run gives 9.87, 9.86, 9.37 and 9.71 cycles a warp in
the throughput run and 17.94, 18.00, 17.68 and 17.68 in the stream run for
``+seed=2`` to ``+seed=5``. The bench draws its own slots, so bench seed 1 and
model seed 1 are different runs and only the means compare.

The latency probe (``make latency``) gives 16 edges at gaps of 1, 3 and 4
cycles and 15 at every other gap from 0 to 20. It runs twelve warps a gap, with
random, two-word, one-word and four-word beats. Each of the beats spaced
8 cycles apart is written 15 edges after its acceptance, one more than in the
model because of the network register.

Limits of the model
-------------------

* The model has none of the RTL departures listed under `The frozen RTL`_, so
  its cycle counts are not those of the unit benches or of the testbench.
* Register accesses, BIST and resets are not modelled.
