Throughput model
================

The cycle model in ``model/cycle.py`` follows a record and an index beat through
every register of the datapath: the ingest write queues, the index expander,
the bank picker window, the buffer macros, the network delay, the line buffers,
the staging macros and the drain with its output FIFO. It carries real data, so
every run is compared beat by beat with the functional model in
``model/kadina_model.py``. We used it to set ``WINDOW``, ``LINE_BUFFERS`` and
``QUEUE_DEPTH`` before the picker RTL was written.

All figures below come from one command, which takes about 40 s::

    python3 model/cycle.py --report

``python3 model/test_model.py`` checks the functional model on small cases
worked by hand and checks the cycle model against it on random runs.

Workloads
---------

Every figure is for warps of 32 two-word records on random slots, with the
drain always ready. Cycles per warp are measured between the accepted
``drain_last`` beats of the first and the last warp. Each figure is the mean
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

* Line buffers set the floor. A buffer comes back to the picker about 11
  cycles after the last pick of its line (8 cycles to the line buffer, one to
  select the row, one to mark it written, one to release). A warp is four
  lines, so 9 cycles a warp needs about 4 / 9 x 11 = 5 lines in flight plus the
  spread of the picks. At a window of 16 or 24, six buffers give 9.1 to 9.2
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
  until its release, which follows its last staging write (edge 14 or later). With eight entries the index
  port stalls on the FIFO (9.72 cycles a warp against 8.04).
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
staging macro write of the beat's first word, for one warp from idle. "Full" is
eight two-word records a beat on eight different banks. "Single" is one
one-word record a beat, all four in row 0 of the warp's first line, so every
beat after the first rewrites that row. The limit is 17.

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

In the throughput run (seed 1, 64 warps, 632 cycles) every staging macro sees
256 row writes and 256 row reads, 81% of its port. No row is rewritten in this
workload because each beat fills whole rows. The picker issues 3.24 reads a
cycle on average.

Limits of the model
-------------------

* The expander and drain rules above are what the model does. The RTL must
  follow them for the figures to carry over, and the unit benches of the
  expander, picker, writer and drain should be held to the same cycle counts.
* Register accesses, BIST and resets are not modelled.
* Routing-unit delay is taken as the 14-edge pipeline. A second network input
  register would add one edge to every latency above.
