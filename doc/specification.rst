Kadina-HSN specification
========================

Kadina is the hit-record compaction and scatter network of the ray-tracing core. It takes hit
records from the sort unit, holds them in a record buffer, and packs the records of each warp
contiguously into staging, from which the register file drains them. It is one flat block
(level ``kadina``) in ASAP7 at 1.0 GHz, with twelve SRAM macros and about 50,000 standard
cells. The ports and registers are specified in the interface document. This document covers
the design, its units and pipeline, the memories, the clocking and resets, the floorplan and
the power grid.

Data flow
---------

Records arrive on two 256-bit record lanes, one record a beat, each with its slot and size.
A record is one to four 64-bit words. The record ingest writes it into the record buffer, eight
``fakeram_256x128`` macros with consecutive memory words interleaved across the banks.

Sorted index lists arrive on the index port, eight lanes of one warp a beat and four beats a
warp. The index expander prefix-sums the record sizes over the warp's 32 lanes, so every active
lane gets the warp word offset of its first word. The warp's records are packed from word 0
in lane order. Each warp starts on a new staging line of 16 words.

The bank picker holds a window of records and issues up to eight bank reads a cycle, one per
bank, so up to 16 words. The routing unit turns the resulting partial permutation from the 16
memory-word halves to the 16 word positions of a staging line into the 56 switch settings of a
16-lane, 64-bit Benes network. The network delivers the words to the staging writer, which
collects them in line buffers and writes whole rows into four ``fakeram7_256x256`` staging
macros. The drain reads two staging macros a beat and sends 512-bit beats to the register file
with the warp ID, the beat offset within the warp and a word mask.

Memories
--------

Record buffer
~~~~~~~~~~~~~

Record slot ``s`` (ten bits, 1,024 slots) keeps words 0 and 1 in bank ``s mod 8``, row
``s div 8``, and words 2 and 3 in bank ``(s+1) mod 8``, row ``128 + s div 8``. Word 0 (or 2)
is the low half of the 128-bit memory word, word 1 (or 3) the high half. A two-word record is
one read and a four-word record is two reads in different banks. The macros have no write mask,
so every memory word belongs to exactly one record and is written whole. The unused half of a
one-word or three-word record is written with don't-care data.

Network input ``i`` is bank ``i div 2``, half ``i mod 2``.

Staging
~~~~~~~

A staging line is row ``r`` of all four staging macros. Macro ``m`` holds words ``4m`` to
``4m+3`` of each line, word ``4m+j`` at bits ``64j+63:64j``. The staging ring holds 256 lines.
Drain beat ``j`` of a warp is words ``8j`` to ``8j+7`` of the warp, which is line
``first + j div 2``, half ``j mod 2``. Half ``h`` is macros ``2h`` and ``2h+1``, the lower
macro giving ``drain_data[255:0]``.

Macro models
~~~~~~~~~~~~

The kit's Verilog models of both macros OR each write into the stored word and start at X, so
a reused slot or a March test cannot pass on them. Every simulation of the project uses its own
models of the same ports (``tb/models``), which overwrite the word, return the old word on a
read during a write, and hold ``rd_out`` while ``ce_in`` is low. Sign-off names these models
for the two macros. Both macros have only a typical timing view, so their figures are
estimates and they carry a 10% derate at sign-off.

Units and pipeline
------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - Record ingest
     - ``kadina_record_ingest``
     - Input register per lane, per-bank write queues, round-robin on a clash
   * - Index expander
     - ``kadina_index_expander``
     - Prefix sums, destinations, staging line and line buffer allocation, line close and beat summaries
   * - Bank picker
     - ``kadina_bank_picker``
     - Record window, one read per bank a cycle, credit and order rules
   * - Routing unit
     - ``kadina_routing_unit``
     - Completes the permutation, computes the switch settings level by level
   * - Network
     - ``kadina_benes``
     - 16-lane, 64-bit Benes network, seven columns in four register stages
   * - Staging writer
     - ``kadina_staging_writer``
     - Line buffers, row write rule, in-order line release
   * - Drain
     - ``kadina_drain``
     - Drain beat generation, staging reads, output FIFO
   * - Register bridge and file
     - ``kadina_reg_bridge``, ``kadina_reg_file``
     - Four-phase register port across the two clocks, registers
   * - Memory BIST
     - ``kadina_mbist``
     - March C- with solid and checkerboard backgrounds on any set of the twelve macros
   * - Wrappers
     - ``kadina_buffer_ram``, ``kadina_staging_ram``, ``kadina_clock_gate``, ``kadina_sync``, ``kadina_reset_sync``
     - Macro interface registers and BIST multiplexer, ICG, two-flop synchronizer, reset synchronizer

Record ingest
~~~~~~~~~~~~~

Each lane has an input register. A record taken at an edge (valid and ready both high) is
captured there with its slot, size and data, and the bank of its first row is decoded from the
slot on the way in. No port input passes more than two gates before a flop, and the write
queues are loaded from flops only.

.. list-table:: Input register of lane ``k``
   :header-rows: 1

   * - Register
     - Width
     - Contents
   * - ``lanek_valid``
     - 1
     - A record was taken at the last edge
   * - ``lanek_bank``
     - 8
     - One-hot bank of the first row, ``s mod 8``
   * - ``lanek_two_rows``
     - 1
     - ``size[1]``, the record has a second row
   * - ``lanek_row``
     - 7
     - ``s / 8``
   * - ``lanek_data``
     - 256
     - Record words

In the cycle after the take the record enters the write queues from this register, its first
row for bank ``s mod 8`` and, for three or four words, its second row for bank ``(s+1) mod 8``.
Each bank has a write queue of ``QUEUE_DEPTH`` (2) entries. When both lanes have a row for one
bank, a round-robin pointer decides the order and flips after each such clash.

In every cycle in which a bank has a row in its queue or in an input register, the oldest such
row is issued to the bank's write register, which drives the bank interface register one cycle
later, because writes win the bank over reads. An empty queue passes the first row straight
from the input register to the write register, so the bank write still comes two edges after
the take. A bank can therefore hold ``QUEUE_DEPTH`` + 1 rows that are not yet issued, and a row
is issued at most ``QUEUE_DEPTH`` + 1 edges after its take.

The ready outputs come from one flop. Ready is high in the next cycle when no lane offers a
record in this cycle, or when ready is low in this cycle, or when every bank will hold at most
``QUEUE_DEPTH`` - 2 rows after this cycle's issue. The records taken in the current cycle are
not decoded for this decision, so a take on either lane counts as two more rows in every bank.
The lane valids are the only port inputs of the ready flop, and a queue never overflows.

``bank_queue_busy[b]`` is high while bank ``b`` has a row in its queue or in an input register,
that is from the edge at which a record is taken until the edge at which its row for ``b`` is
issued. The picker issues no read to a bank whose busy flag is high in its pick cycle. A read
picked in cycle ``m`` is at the bank interface register in cycle ``m+1``. If the busy flag was
low in cycle ``m``, every row already taken for that bank was in the write register in cycle
``m`` at the latest, so its write reaches the bank at least one cycle before the read. A
write is in the write register in cycle ``m+1`` only if the busy flag was high in cycle ``m``,
so a write and a picked read never meet at the interface register. A record taken after the
pick cycle can only be named by an index beat accepted later still, which reaches the picker
window several cycles after that. A record accepted before an index beat that names it is
therefore written before any read of it, which is the ordering rule of the index port (finding
R5). A lane that keeps one bank busy delays reads of that bank for as long as it does so, and no
read is ever lost or stale. ``ingest_busy`` is high while any busy flag or write register is
set, which includes a record in an input register.

Index expander
~~~~~~~~~~~~~~

The expander is a three-stage pipeline. A beat moves from its last stage into the picker window
only when a whole row of the window is free (bank picker below), and the earlier stages close up
behind it.
``idx_ready`` is high for the next cycle when one of the first two stages will be empty, or when
the last stage will move and the beat summary FIFO, the line close FIFO (12 entries) and the
staging ring have room for one more beat. Reserving window entries at acceptance instead would
take up to 24 entries out of the window.

The last stage moves on the picker's ``row_free`` flag, which is set when the next row of the
window will be free at the coming edge. That includes a row whose last pending reads were picked
at the edge that loaded the flag, one cycle before the picker's free entry count shows them. The
ready rule still works from the free entry count. A row that enters on ``row_free`` alone takes
the place of the row leaving at the same edge, so no further room is assumed from the count in
that cycle.

The stage advance takes the expander's own terms (which stages hold a beat, the staging lines in
use and the close backlog) from flops loaded with their next values. Only the picker's row flag
and the free counts of the two FIFOs reach the stage clock gates, and the row flag is itself a
picker flop. The stage registers load on their clock gate alone, so they take a meaningless beat
during reset, which no valid flag ever points at.

It allocates staging lines in sequence (nine-bit line numbers, the staging address being the
low eight bits) and line buffers in sequence modulo the number of line buffers. A warp with no
active lane allocates no line.

For every record word the expander also gives its row group mask: the words of the same
staging row that the same index beat assigns. The staging writer uses it for the row write
rule below.

A line is closed once the warp's word count reaches its end or the warp's fourth beat is in.
Its final word mask is then pushed to the staging writer, one line a cycle, in line order.
Every beat also pushes a summary (warp, first line, word count before and after the beat,
last beat) to the drain.

Bank picker
~~~~~~~~~~~

The window holds ``WINDOW`` (24) entries in three rows of eight. An expander beat with any
active lane takes a whole row, lane ``j`` in entry ``8r+j``, and the entries of idle lanes are
freed at once. The lanes therefore go into the window without steering, and the entry age
follows from the order in which the rows were written and the lane order within a row. A beat
enters only when a whole row is free. An entry is freed when its last read is picked, and the
head moves over freed entries one cycle later. The picker also registers ``row_free`` for the
expander. It is set when the row written next holds no valid entry, or when it is the oldest row
and each bank holds at most one of its pending reads, that read ready and the bank free of queued
writes. Every such read is then picked at that edge, because no older read competes for its bank.
The test runs beside the bank grant and takes the queued writes last, as the grant does, so the
pick loop is unchanged. The new row is then written at the edge at which the old one leaves. A record has read A (words 0 and 1) and, with three
or four words, read B (words 2 and 3). A pending read is eligible in a cycle when:

- its bank has no queued write in that cycle,
- the line of each of its words owns its line buffer (the line buffer of line ``L`` is given to
  line ``L + LINE_BUFFERS`` only once every row of line ``L`` is written, finding R2),
- no older pending read has a word at one of its word positions.

Per bank, the oldest eligible read is picked. So a word for line ``L+1`` takes position ``p``
only once position ``p`` of line ``L`` has been picked, and all picked words of a cycle have
distinct positions, which is a partial permutation of the network.

Each entry keeps the one-hot bank of its read A, decoded from the slot when the entry is
written. Read B uses the same vector rotated by one bank. Because entries keep lane order
within a row, the oldest request of a bank is the lowest requesting lane of the oldest row
with a request, and the grant needs only the row order and a fixed lane priority.

The pick edge registers the bank reads, the network input valids and destinations, and the
filled output positions. The buffer and group tags of each filled position follow one edge
later. They are read from the window with the registered grants, because an entry is written
again at the edge after its last pick at the earliest. The staging writer delays them by seven
cycles to meet the words at the network output.

Routing unit and network
~~~~~~~~~~~~~~~~~~~~~~~~

The routing unit first completes the partial permutation: the k-th unused input, in index
order, goes to the k-th unused output. The picker's registered vector of filled positions gives
the used outputs, and the permutation is kept as a 16 by 16 one-hot matrix whose transpose is
its inverse. It then runs the looping algorithm one level at a time.
Each level's two-colouring is done by pointer doubling over the loops of the level, in log2 of
the level's switch count rounds. Level ``k`` sets column ``k`` and its mirror ``8-k``, and is
registered before the data reach column ``k``. The mirrored column reuses the
setting, delayed.

The network has two input registers and seven columns of eight 2x2 switches, registered after
columns 2, 4, 6 and 7.
Input switch ``i`` takes lanes ``2i`` and ``2i+1`` and sends its upper output to input ``i``
of the upper sub-network. Output switch ``j`` takes output ``j`` of both sub-networks. A
setting of 0 is straight.

Staging writer
~~~~~~~~~~~~~~

The writer has ``LINE_BUFFERS`` (8) line buffers of 16 words. Each word has a filled flag, a
written flag and the row group mask it arrived with. A row is written when some filled,
unwritten word in it has every word of its group mask filled. Every word filled at that moment
is then marked written. So a row is written as soon as the words that the earliest beat with
unwritten words in it assigns are in. Words of later beats do not delay this write and are added
by a rewrite of the whole row from the line buffer when they arrive (findings R3 and R4).

Each staging macro takes one row write a cycle, from the oldest line with a row ready. Drain
reads win the staging ports: in a cycle in which the drain reads macros ``2h`` and ``2h+1``, the
writer writes only rows of the other two macros. With writes winning, a line arriving in one
burst would write all four macros at once and stop the drain, which costs about four cycles a
warp in the cycle model. The oldest line is released when its final mask has
arrived from the expander and every word of that mask is written. The decision is registered, and
the picker takes it from that flop, so the buffer is cleared and handed to its next line at the
same edge. The count of released lines seen by the drain advances at that edge too.

Drain
~~~~~

The drain turns beat summaries into drain beats. Beat ``j`` of a warp leaves only when every
one of its words is staged (its line is released) and either a later beat of the warp is known
to exist or the warp's fourth index beat has been accepted. The mask is the low
``min(8, total - 8j)`` bits, and ``drain_last`` marks beat ``ceil(total/8) - 1``. A warp with
no active lane drains one beat with an empty mask and ``drain_last`` set. Words outside the
mask are undefined.

Beat summaries wait in a 12-entry FIFO, three warps behind the warp being drained. With eight
entries the expander waited on this FIFO in the throughput run.

The drain reads both macros of the beat's half in one cycle and collects the data in a four-entry
output FIFO, which is the output register at the port and a three-entry queue behind it. A read is
issued only while fewer than four beats are in flight or in the FIFO. Read data therefore finds at
most two beats waiting in the queue, and the queue entry at the write pointer is always free. We
write the data into that entry on every arrival, also when it goes straight on to the output
register, and advance the pointer only when the beat stays in the queue. A line's staging entry is
returned to the expander when its last beat is accepted.

Latency
~~~~~~~

Edges are counted from the clock edge at which the index beat is accepted, with no bank clash.

.. list-table::
   :header-rows: 1

   * - Edge
     - Step
   * - 1
     - Index input register
   * - 2
     - Prefix sum, destinations, line allocation
   * - 3
     - Window entry, per-bank request vectors
   * - 4
     - Pick
   * - 5
     - Buffer interface register
   * - 6
     - Buffer read (data 218 ps after the edge)
   * - 7
     - First network input register
   * - 8
     - Second network input register
   * - 9 to 12
     - Network columns 1-2, 3-4, 5-6 and 7
   * - 13
     - Line buffer
   * - 14
     - Staging interface register
   * - 15
     - Staging write

The routing unit registers its completed permutation at edge 5, the first level of the looping
algorithm over edges 6 and 7, the second level at edge 8 and the last two levels at edge 9. The
second network input register gives it that extra cycle, because completion and the first level
do not fit in the three cycles between the pick and the first column at 1.0 GHz.

The first word of a beat is written to staging at edge 15 when its row group is complete and no
drain read holds its macro. Drain reads can delay a row write by up to two cycles at the smallest
gaps between index beats (throughput model note), which gives 17 edges, the limit. The staging write is not visible at a port. The latency probe
(``make latency``) measures it in simulation with gaps of 0 to 20 cycles between index beats.
The first drain beat of a warp can leave at the earliest three cycles after the release of its
line, because the read goes through the staging interface register and the macro into the
output FIFO.

Throughput
----------

At 16 lanes the block must sustain 6.4 words a cycle, which is one warp of two-word records
(64 words, four lines) every 10 cycles. The rate is stated for warps of two-word records. The eight banks give up to 16 words a cycle and the
drain gives 8. The cycle model (throughput model note) sets the window (24 records), the line
buffer count (8) and the queue depth (2). On random slots it gives 8.04 cycles a warp from a
preloaded buffer and 9.65 in the throughput run. In the model a line buffer comes back to the
picker about 11 cycles after the last pick of its line, so a warp every 9 cycles needs about five
lines in flight plus the spread of the picks, and eight buffers cover it. In the RTL the loop is
13 cycles, and 4 / 10 x 13 = 5.2 lines in flight are still covered. The RTL gives 9.95 cycles a
warp in the throughput run of the testbench (seed 1, 9.37 to 9.87 for seeds 2 to 5). The extra
network cycle, the release flop of the staging writer and the drain's registered read issue keep
it above the cycle model.

The record lanes bring one record a beat each. Two-word records therefore arrive at 4 words
(2 records) a cycle at most, while the stated rate needs 3.2 records a cycle. This conflict is
in the requirements and is not resolved here. The throughput run preloads the buffer with 32
warps, streams new records on both lanes, and measures 64 warps at the drain. The stream run
writes nothing ahead and reports the rate that the record lanes allow.

Clocks, resets and modes
------------------------

``clk_core`` (1.0 ns) clocks everything but the register side of the register bridge, which
runs on ``clk_reg`` (5.0 ns, asynchronous). In mode ``shift`` both clocks run at 10 ns from
their own pins, ``scan_en`` is 1 and both resets are held inactive.

Every register group has its own clock gate (``kadina_clock_gate``, the kit's ICG with its test
enable on ``scan_en``). The enable is the group's load condition or the synchronized reset, so a
synchronous reset reaches every gated flop (finding R8). The clock tree reaches a gate 150 to
250 ps before the flops behind it, so an enable must come from flops through a few gates. Where
the load condition depends on an input port or on a long cone, the gate opens on a wider condition
built from flops, and the flops keep their value through their D pins:

- The drain output register opens whenever a beat waits or arrives, and holds while ``drain_ready``
  is low and a beat is presented.
- A drain queue entry is written whenever read data arrives at the write pointer.
- The staging interface register opens on a functional or a BIST request, ahead of the BIST
  select. A load for the request that is not selected writes ``ce`` low.
- The expander's close backlog is written on the stage 2 clock, with the number of closes as its
  write enable.
- The entry gates of a bank picker window row open whenever that row is the tail row and either
  ``window_free`` is at least 8 or ``row_free`` is set (``row_open``). A load without a write
  changes only fields that are not read. A row is loaded at the edge after the last pick of its
  entries at the earliest, which is the edge at which the tags of that pick are registered, so
  the tag lookup still reads the old fields.
- The bank picker's output gate opens while any read is pending or a read or tag valid is up. In
  every cycle in which the exact condition would keep it closed, the output registers and their
  next values are all zero.

Resets
~~~~~~

Each reset asserts asynchronously and is released through a two-flop reset synchronizer in its
own domain. The reset synchronizer flops are the only flops with an asynchronous reset and are
kept off the scan chains. Every other control flop has a synchronous reset, except the two flops
of the port reset below, which take ``rst_reg_n`` at their data input. Datapath registers have
none.

.. list-table::
   :header-rows: 1

   * - Synchronized reset
     - Source
     - Clears
   * - Core reset
     - ``rst_core_n``
     - The core datapath and its control, the register file. Masks the ready outputs and
       ``drain_valid`` as it asserts
   * - Core bridge reset
     - ``rst_core_n`` and ``rst_reg_n``
     - The core half of the register bridge
   * - Register reset
     - ``rst_core_n`` and ``rst_reg_n``
     - The register half of the register bridge. Masks ``reg_ack`` as it asserts
   * - Port reset (``u_port_reset_sync``)
     - ``rst_reg_n``
     - Nothing. Closes the ready flops of the record lanes and the index port

A reset of one domain alone thus also resets the other domain's half of the register bridge,
so that both halves return to idle together. ``rst_reg_n`` alone does not clear the core
datapath or the registers, and traffic in flight continues. While the core reset is active, no
streaming port accepts a transfer and ``drain_valid`` is low. While the register reset is
active, ``reg_ack`` is low. The port reset is a two-flop synchronizer of plain flops, so it
asserts and releases at ``clk_core`` edges and closes the record lanes and the index port at an
edge. A transfer before that edge is processed, since nothing behind these ports is reset. The
interface gives each output's behaviour as each reset asserts.

Each reset must be held low for at least 20 ns (four ``clk_reg`` periods) with both clocks
running. This covers the register half's synchronous clear (one ``clk_reg`` edge after the
synchronizer asserts), the flush of the request level through the core synchronizer (two
``clk_core`` edges), the two-stage reset synchronizer release, and the longest pipeline that
a reset clears, which needs only one edge because every valid flag has a synchronous reset.

Clock tree
~~~~~~~~~~

The tree is built by the flow's clock tree stage, with BUFx4 to BUFx12 on M4 to M7 and its wire
resistance taken from M5. Around the builder the stage does the following, each for a cause read
in a run record:

- Buffers that placement put on clock nets are removed before the tree is built, so that the
  flops behind them get a tree.
- The macros' clock pins leave the tree while it is built and then hang, each through a buffer of
  its own, on the ungated branch nearest to 100 ps ahead of the flops' mean latency.
- Sinks more than 30 um from their leaf buffer move, in groups of 25 um, to a BUFx4 fed from the
  leaf buffer's input, which keeps the flops' clock pins under the 60 ps slew limit at TT.
- A core clock gate whose flops come more than 30 ps after the flops' mean moves up its own chain
  of buffers by the difference.
- The core reset synchronizer's second stage is clocked about 250 ps ahead of the flops' mean,
  because it drives clock gate enables, which are clocked ahead of their flops. Its only port
  path is the asynchronous assertion from ``rst_core_n``, bounded by a maximum delay that ignores
  clock latency, so the sign-off configuration lists it as a register clocked apart and the port
  skew limit does not apply to it.
- Setup is repaired on the worst endpoint, then hold on both corners with a 5 ps margin and the
  kit's hold buffers.

Floorplan
---------

Macros take 22,408 um2. The outline is 2:1, long side west to east, at 48% starting
utilization (cells and macros over the core). The figures from the first synthesis are in
``runs/``.

- All twelve macros stand in one row along the north edge, flush with the core's top edge,
  the eight buffer macros to the west and the four staging macros to the east. They are mirrored
  in pairs so that each pair's pins face one shared channel, which holds both macros' interface
  registers. That gives six channels.
- The logic band below the row runs west to east in the order of the data: ingest near the west
  pins, expander and picker, routing unit and network in the middle, staging writer under the
  staging channels and the drain at the east edge.
- Record and index pins are on the west edge, drain pins on the east edge (M4 and M6), and
  register, scan, clock and reset pins on the south edge (M5 and M7). Signals use M1 to M7.

Power grid and bumps
--------------------

Bumps sit on the chip's 50 um grid, VDD where the column and row indices add to an even number
and VSS elsewhere. The outline is placed on that grid so that the outermost bump rows and columns
lie 10.2 to 25 um inside every edge, so that each pad lies over the core where the M9 straps run
(finding R9). A bump's 16 um landing pad sits above M9 and
joins only its own rail's M9 straps inside its footprint, so both rails' M9 straps run the full
height in alternation and no pad is drawn in M9 (finding R7). The bump map and sign-off's
feed points are generated from the outline by ``scripts/bump_map.py``.

The grid runs M1 and M2 rails on the cell rows, M5 to M7 straps that leave signal tracks in the
channels and over the network, M8 straps in parallel groups of at most 2 um, and M9. Macros
connect from their M4 rails to M5 straps. The drop limit of 3% at 1.25 times the peak power is
2.4% at the peak power, which is what sign-off measures. The SRAM models carry no power, so 3 mW
per buffer macro and 5 mW per staging macro are added when accessed every cycle, and the IR
figures are estimates.

Scan and BIST
-------------

Sixteen chains of mux-D scan flops are stitched by placement after global placement. Chains 0
to 14 hold the ``clk_core`` flops, balanced within 5%, and chain 15 holds the ``clk_reg`` flops.
Reset synchronizer flops stay off the chains, and no chain ends on a synchronizer's first stage.
The scan ports stand in the RTL with ``scan_out`` tied low until the chains are stitched.

The memory BIST runs March C- (up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0) over
256 addresses on any set of the twelve macros at once, first with a solid and then with a
checkerboard background, one operation a cycle. Each macro wrapper compares its own read data
and keeps a sticky fail flag. The register port starts BIST and reads the flags. BIST starts
only while the datapath is idle, holds every ready low while it runs, and leaves the memory
contents undefined.

Size
----

The first synthesis at ``LANES`` = 16 gave about 195,000 cells (177,000 without buffers), nearly
four times the planned 50,000, and the bank picker was the largest block of logic. With the
picker reworked (whole-row window entries, tags one edge after the pick), the synthesis of run
F4 gives 144,140 cells, of which 578 are buffers, and 28,624 flops. That is within the size bar
of 150,000 logic cells but still nearly three times the planned 50,000. The flops are set by
the line buffers (8,192), the network's two input registers and four stages (6,148), the ingest
queues and input registers (3,868) and the drain FIFO (2,048). ``LANES`` = 8 would come nearer 50,000 but needs a new
picker, line format and drain, because the datapath is built around 16 words a cycle, so we keep
16. The corrected planned size is about 145,000 cells.

The outline at 48% starting utilization, placed on the bump grid with every bump pad over the
core, was 420.4 by 220.4 um (92,656 um2) for the first synthesis. The floorplan derives it from
the synthesized cell area, so the frozen RTL gives 423.4 by 220.4 um (93,317 um2, 46.5% starting
utilization after the snap to the bump grid). It has nine bump columns and five bump rows. The
columns lie 11.7 um inside the west and east edges and the rows 10.2 um inside the south and
north edges. The grid stage writes the bump map and the power sources, and ``make power-sources`` copies them
into ``signoff/``. The run records are in ``runs/``.

RTL freeze
----------

The RTL is frozen at commit ``ae7cc16``. The changes that the runs of the full design called for
are in it: clock gate enables taken from flops (drain, expander, staging wrapper, picker rows),
the shorter pick loop of the bank picker, and the warp rate changes (``row_free``, the 12-entry
summary FIFO, the release from the writer's flop). Its synthesis (run W5) gives 144,479 cells, of
which 579 are buffers, and 29,418 flops. Its outline, from the 48% starting utilization, is
423.4 by 220.4 um (93,317 um2, runs W5 and W6). Earlier text gave the outline of the first
synthesis (420.4 by 220.4 um) for it.

The RTL changed once after the freeze, at commit ``4e3aab8``, for a failing test: with
``rst_reg_n`` alone the ready outputs fell between edges, and a sender that samples them through
300 ps counted a beat that the block refused (Resets, and the port reset record). Its synthesis
(run N1) gives 144,490 cells, of which 579 are buffers, and 29,420 flops, in the same outline.

A later RTL change needs a reason from a report, a review finding or a failing test. The pick
loop's miss in sign-off's slack check of run V1 was one. A candidate picker that grants from the
pairs of reads sharing a bank was proved equal to the frozen one but did not improve the placed
loop and lowered the mutant score below the limit, so it was not taken (runs K0 to K3 in the
picker record, branch ``pick-grant``). Two further reasons are known. ``drain_valid`` is masked by the core reset at the top, and that path missed setup by
58 ps before repair after the tree in run W4. Two mutants of the new picker survive the chip
bench (the predecessor select of ``blocked`` inverted, and a group tag stuck at 0). The
verification note traces both: the first changes a case that cannot arise, and the second
changes staging writes but no port behaviour. Neither calls for an RTL change. The whole run W6
adds two more reports: the index port's input register missed hold after repair at the tree
(runs D6 and G6) until the repair could use the kit's hold buffers (run H6), and idle power is
18.4% of sustained power against 15%.
