Kadina-HSN interface
====================

Kadina has two record lanes and an index port on its west edge, the drain port on its east edge,
and the register port, scan, clocks and resets on its south edge. Every streaming port is a
valid/ready port: a transfer happens on a rising ``clk_core`` edge at which both valid and
ready are high. A sender must hold valid and the payload stable until the transfer. Every
output of the block comes from a flop. The ready outputs, ``drain_valid`` and ``reg_ack`` also
pass one gate that a reset closes as it asserts (see `Outputs in reset`_).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Meaning
   * - ``clk_core``
     - in
     - 1
     -
     - Core clock, 1.0 ns
   * - ``rst_core_n``
     - in
     - 1
     -
     - Core reset, asynchronous, active low
   * - ``clk_reg``
     - in
     - 1
     -
     - Register port clock, 5.0 ns, asynchronous to ``clk_core``
   * - ``rst_reg_n``
     - in
     - 1
     -
     - Register port reset, asynchronous, active low
   * - ``rec0_valid``, ``rec1_valid``
     - in
     - 1
     - ``clk_core``
     - Record beat offered
   * - ``rec0_ready``, ``rec1_ready``
     - out
     - 1
     - ``clk_core``
     - Record beat accepted when valid is high
   * - ``rec0_slot``, ``rec1_slot``
     - in
     - 10
     - ``clk_core``
     - Record slot
   * - ``rec0_size``, ``rec1_size``
     - in
     - 2
     - ``clk_core``
     - Record size in words minus one
   * - ``rec0_data``, ``rec1_data``
     - in
     - 256
     - ``clk_core``
     - Record words, word ``k`` in bits ``64k+63:64k``
   * - ``idx_valid``
     - in
     - 1
     - ``clk_core``
     - Index beat offered
   * - ``idx_ready``
     - out
     - 1
     - ``clk_core``
     - Index beat accepted when valid is high
   * - ``idx_warp``
     - in
     - 6
     - ``clk_core``
     - Warp ID
   * - ``idx_active``
     - in
     - 8
     - ``clk_core``
     - Lane ``i`` of the beat holds a record
   * - ``idx_slot``
     - in
     - 80
     - ``clk_core``
     - Slot of lane ``i`` in bits ``10i+9:10i``
   * - ``idx_size``
     - in
     - 16
     - ``clk_core``
     - Size of lane ``i`` (words minus one) in bits ``2i+1:2i``
   * - ``drain_valid``
     - out
     - 1
     - ``clk_core``
     - Drain beat offered
   * - ``drain_ready``
     - in
     - 1
     - ``clk_core``
     - Drain beat taken when valid is high
   * - ``drain_warp``
     - out
     - 6
     - ``clk_core``
     - Warp ID of the beat
   * - ``drain_offset``
     - out
     - 4
     - ``clk_core``
     - Beat number within the warp's packed records
   * - ``drain_mask``
     - out
     - 8
     - ``clk_core``
     - Valid 64-bit words of the beat
   * - ``drain_last``
     - out
     - 1
     - ``clk_core``
     - Last beat of the warp
   * - ``drain_data``
     - out
     - 512
     - ``clk_core``
     - Words ``8j`` to ``8j+7`` of the warp, word ``k`` in bits ``64k+63:64k``
   * - ``reg_req``
     - in
     - 1
     - ``clk_reg``
     - Register request, four-phase
   * - ``reg_write``
     - in
     - 1
     - ``clk_reg``
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 16
     - ``clk_reg``
     - Byte address
   * - ``reg_wdata``
     - in
     - 32
     - ``clk_reg``
     - Write data
   * - ``reg_ack``
     - out
     - 1
     - ``clk_reg``
     - Request done, four-phase
   * - ``reg_rdata``
     - out
     - 32
     - ``clk_reg``
     - Read data, valid while ``reg_ack`` is high after a read
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, also the clock gates' test enable
   * - ``scan_in``
     - in
     - 16
     -
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     -
     - Scan chain outputs, low in the RTL until the chains are stitched

Record lanes
------------

A record beat carries one record, its words in the low bits. The record is written to its slot
(see the specification for the memory map). A slot may be written again once the last drain beat
of the warp that read it has been accepted. Writing a slot that a warp in flight still has to
read gives that warp undefined data for the slot and has no other effect.

Index port
----------

A warp is four index beats, lanes 0 to 7 first, all with the same ``idx_warp``. An index beat may
name a record whose beat was accepted in an earlier cycle, on either lane. The warp's records are
packed contiguously from word 0 in lane order over its active lanes. A warp has at most 128 words,
so 16 drain beats. Warps drain in the order of their index lists. A lane may name fewer words than
its record holds, and then the record's first words are packed. Words beyond the record's own are
undefined.

Drain port
----------

A warp of ``n`` words drains ``max(1, ceil(n/8))`` beats with offsets 0 upwards. Every beat but
the last has the mask ``0xFF``, the last has the low ``n - 8j`` bits set (``0x00`` for a warp with
no active lane) and ``drain_last`` high. Words outside the mask are undefined. A beat is offered
only once all its words are in staging and either a later beat of the warp is known to exist or
the warp's fourth index beat has been accepted, so ``drain_last`` is never missing.

Register port
-------------

The register port is a four-phase request and acknowledge port on ``clk_reg``:

1. The requester raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable.
2. The block performs the access and raises ``reg_ack``. After a read, ``reg_rdata`` is valid
   while ``reg_ack`` is high.
3. The requester drops ``reg_req``.
4. The block drops ``reg_ack``. A new request may be raised on the next ``clk_reg`` edge.

Accesses are handled one at a time. Every address is acknowledged. Reads of unmapped addresses
return 0 and writes to them are ignored. Registers are 32 bits wide at word-aligned byte
addresses, and ``reg_addr[1:0]`` is ignored.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - ``0x00``
     - ``ID``
     - RO
     - ``0x4B480010``
     - [31:16] ``0x4B48``, [7:0] the lane count
   * - ``0x04``
     - ``CONTROL``
     - RW
     - ``0x00000001``
     - [0] port enable: while 0, ``rec0_ready``, ``rec1_ready`` and ``idx_ready`` are low
   * - ``0x08``
     - ``STATUS``
     - RO
     - ``0x00000000``
     - [0] busy (records queued, warps in flight or drain beats pending), [1] BIST running,
       [2] BIST done, set at the end of a run, cleared by the next accepted start, [3] BIST start
       refused. A warp is in flight from its first accepted index beat until its last drain beat
       is taken.
   * - ``0x0C``
     - ``WARP_COUNT``
     - RW
     - 0
     - Warps drained (accepted beats with ``drain_last``), wraps at 2^32
   * - ``0x10``
     - ``ERROR_COUNT``
     - RW
     - 0
     - Index beats whose ``idx_warp`` differs from the first beat of their warp, wraps at 2^32.
       A beat is counted between its acceptance and the offer of its warp's last drain beat.
   * - ``0x14``
     - ``BIST_CONTROL``
     - RW
     - 0
     - [11:0] macro select (bits 0 to 7 buffer banks 0 to 7, bits 8 to 11 staging macros 0 to 3),
       [16] start (write 1 to start, reads 0). A start with no macro selected runs its full length
       and sets no fail flag.
   * - ``0x18``
     - ``BIST_RESULT``
     - RO
     - 0
     - [11:0] fail flag of each macro in the last BIST run

Bits not listed read 0 and ignore writes.

An index beat whose warp ID differs from its warp's first beat is processed with the first beat's
warp ID and counted in ``ERROR_COUNT``.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Record write and a read of the same slot for an index beat accepted later
     - The read returns the written record. Writes win the bank and a read waits while its bank has
       a queued write.
   * - Both lanes write the same bank in one cycle
     - Both are queued, in round-robin order. Different slots never share a memory word, so the
       order is free.
   * - Both lanes write the same slot in one cycle
     - Not allowed to the sender. The slot then holds one of the two records, and which one is
       undefined.
   * - Staging row write and drain read of the same macro in one cycle
     - The drain read wins and the row write waits. A drain read never reads a line that is not
       released, so no read meets a write of its own line.
   * - Register write and a hardware increment of ``WARP_COUNT`` or ``ERROR_COUNT`` in one cycle
     - The register takes the written value plus the increment, so no event is lost.
   * - Register write to ``BIST_CONTROL`` with start while BIST runs
     - The start is ignored and sets ``STATUS[3]``. The select field is written and used by the
       next run.
   * - BIST start during traffic
     - A start first lowers the ready outputs. If they fall at edge F, the start is judged on the
       state after edge F+3. It is refused if records are then queued, a warp is in flight or
       drain beats are pending, and the readies rise again. Nothing runs, and ``STATUS[3]`` is set
       until the next accepted start. Otherwise it is accepted as below. The software must stop
       traffic and wait for ``STATUS[0]`` to clear first.
   * - BIST start accepted
     - Every ready is low until BIST ends, ``STATUS[1]`` is high while it runs and ``STATUS[2]``
       is set at the end. Records in the buffer are lost, and so are records taken before the
       readies fell.
   * - ``CONTROL`` port enable cleared in mid-warp
     - The ready outputs drop from the next cycle. Work already accepted completes and drains.
   * - ``rst_core_n`` alone
     - The core datapath, the register file and both halves of the register bridge are reset.
       Records in the buffer, and records, warps and drain beats in flight, are lost. The ready
       outputs, ``drain_valid`` and ``reg_ack`` stay low until the reset and its synchronized
       copies are released.
   * - ``rst_reg_n`` alone
     - Both halves of the register bridge are reset and a register access in flight is lost
       (a write may or may not have taken effect). The record lanes and the index port close at
       a ``clk_core`` edge, and a transfer before it is processed. The datapath and the registers
       keep their state and drain beats continue.
   * - Both resets together
     - As ``rst_core_n`` alone. Either order of release is allowed.

Reset timing
------------

Each reset must be held low for at least 20 ns with both clocks running. After the release, the
first transfer on a port can happen on the first edge at which its ready is high. ``rec0_ready``,
``rec1_ready`` and ``idx_ready`` rise three ``clk_core`` edges after the later of the two resets
rises, and ``reg_req`` is served once the register half leaves reset, three ``clk_reg`` edges
after the later of the two resets rises.

Outputs in reset
----------------

.. list-table::
   :header-rows: 1

   * - Output
     - ``rst_core_n`` asserts
     - ``rst_reg_n`` alone asserts
   * - ``rec0_ready``, ``rec1_ready``, ``idx_ready``
     - Fall at once, without a clock edge
     - Fall at the third ``clk_core`` edge after ``rst_reg_n`` falls
   * - ``drain_valid``
     - Falls at once
     - Not affected
   * - ``drain_warp``, ``drain_offset``, ``drain_mask``, ``drain_last``, ``drain_data``
     - Change only at ``clk_core`` edges
     - Not affected
   * - ``reg_ack``
     - Falls at once
     - Falls at once
   * - ``reg_rdata``
     - Changes only at ``clk_reg`` edges
     - Changes only at ``clk_reg`` edges

An output that falls at once can fall shortly before an edge, and the other side of the port,
sampling it through a long path, then counts a transfer that the block did not make. This happens only where the
reset also clears the logic behind the port, so that the transfer is lost with the rest of that
logic's state. ``rst_reg_n`` clears nothing behind the record lanes and the index port, so it
reaches their ready flops through a two-flop synchronizer and closes them at a ``clk_core`` edge.
