=====================================
Tvertsa-HTC ports and registers
=====================================

.. sectnum::

Overview
========

The block ``htc`` takes cells from the traffic manager (TM) on its west edge,
returns them on request on the same edge, and writes and reads 128-byte blocks
through the HBM controller's port on its east edge. A register port and the
scan and test pins are on the south edge, and the clocks and resets enter at
the southwest corner. Every output comes from a register. Every input is
registered where it enters, except ``hbm_wr_ready`` and ``hbm_rd_ready``, which
pop output stages directly (``hbm_wr_ready`` also reaches one register of the
writeback's slot choice). All signals are active high unless their name ends
in ``_n``. Cycles below are ``clk`` cycles unless stated.

Ports
=====

Clocks, resets and test
-----------------------

The clock, reset and test pins are listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - 850 MHz core clock
   * - ``rst_n``
     - in
     - 1
     - core reset, asserted asynchronously
   * - ``reg_clk``
     - in
     - 1
     - register clock, 100 MHz or below, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - register port reset, asserted asynchronously
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - test mode, the raw port resets replace the synchronized ones; held
       low in functional operation, because with it high only scan shift
       and capture are supported
   * - ``scan_in``
     - in
     - 120
     - chain inputs; ``[23:0]`` the top's own, ``[24+24k+23:24+24k]``
       ``u_slice{k}``; ``[23]`` shifts on ``reg_clk``, every other chain
       on ``clk``
   * - ``scan_out``
     - out
     - 120
     - chain outputs, numbered as ``scan_in``

Enqueue
-------

The enqueue pins carry one cell per cycle from the TM.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Function
   * - ``enq_valid``
     - in
     - 1
     - a cell this cycle
   * - ``enq_qid``
     - in
     - 10
     - queue
   * - ``enq_eop``
     - in
     - 1
     - last cell of its packet
   * - ``enq_bytes``
     - in
     - 7
     - valid bytes of the cell; registered and not stored
   * - ``enq_data``
     - in
     - 512
     - cell; bits ``[128k+127:128k]`` go to ``u_slice{k}``
   * - ``enq_ready``
     - out
     - 1
     - high after the init sweep, low in reset and during the sweep
   * - ``enq_drop``
     - out
     - 1
     - one pulse per dropped cell
   * - ``enq_drop_qid``
     - out
     - 10
     - queue of the dropped cell, valid with ``enq_drop``

Dequeue
-------

The dequeue pins carry requests in and cells out.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Function
   * - ``deq_req_valid``
     - in
     - 1
     - a request this cycle
   * - ``deq_req_qid``
     - in
     - 10
     - queue
   * - ``deq_req_ready``
     - out
     - 1
     - high after the init sweep, low in reset and during the sweep
   * - ``deq_valid``
     - out
     - 1
     - a departing cell this cycle
   * - ``deq_qid``
     - out
     - 10
     - queue of the departing cell
   * - ``deq_data``
     - out
     - 512
     - cell, from the slices' departure registers

HBM
---

The HBM pins carry block writes, block reads, read responses and credits.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Function
   * - ``hbm_wr_valid``
     - out
     - 1
     - write beat valid
   * - ``hbm_wr_ready``
     - in
     - 1
     - beat accepted when ``hbm_wr_valid`` and ``hbm_wr_ready`` are high
   * - ``hbm_wr_addr``
     - out
     - 20
     - block address {``qid``, ring index}, the same on both beats
   * - ``hbm_wr_last``
     - out
     - 1
     - second beat (cell 1) of the block
   * - ``hbm_wr_data``
     - out
     - 512
     - beat data; ``u_slice{k}`` drives ``[128k+127:128k]``
   * - ``hbm_rd_valid``
     - out
     - 1
     - read request valid, one block
   * - ``hbm_rd_ready``
     - in
     - 1
     - request accepted when ``hbm_rd_valid`` and ``hbm_rd_ready`` are high
   * - ``hbm_rd_addr``
     - out
     - 20
     - block address
   * - ``hbm_rd_tag``
     - out
     - 6
     - request tag
   * - ``hbm_rsp_valid``
     - in
     - 1
     - response beat, never back-pressured
   * - ``hbm_rsp_tag``
     - in
     - 6
     - tag of the beat
   * - ``hbm_rsp_last``
     - in
     - 1
     - second beat (cell 1)
   * - ``hbm_rsp_data``
     - in
     - 512
     - beat data; ``u_slice{k}`` takes ``[128k+127:128k]``
   * - ``hbm_credit_return``
     - in
     - 1
     - one read credit returned

Register port
-------------

The register port runs on ``reg_clk``.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Function
   * - ``reg_req``
     - in
     - 1
     - one-cycle pulse that starts a transfer
   * - ``reg_write``
     - in
     - 1
     - write when high, read when low
   * - ``reg_addr``
     - in
     - 8
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - write data
   * - ``reg_ack``
     - out
     - 1
     - one-cycle pulse that ends the transfer
   * - ``reg_rdata``
     - out
     - 32
     - read data, valid with ``reg_ack``

Enqueue rules
=============

The TM drives ``enq_valid`` high only while ``enq_ready`` is high. A cell with
``enq_valid`` high is taken in that cycle. There is no other back-pressure.

An arrival needs a new block when its queue has no open tail block. It is
dropped when no block is free, when tail and pending blocks number ``WB_CAP``
(1,031), or when its queue holds 1,022 ring reservations. Every later cell of
the same queue is then dropped up to and including the cell with ``enq_eop``,
even if blocks or reservations become free meanwhile. A dropped cell with
``enq_eop`` ends its own drop. A
cell arriving while its queue is dropping, with ``enq_eop`` high, is dropped and
ends the drop. Each dropped cell gives one ``enq_drop`` pulse with its
``enq_drop_qid``, in arrival order, exactly 5 cycles after its ``enq_valid``,
and is counted in ``DROP_COUNT``.

A queue takes a ring reservation with every arrival that opens a block and
returns one when a close makes its tail a half block. It gets reservations
back four at a time, for the blocks at ring indices ``4k`` to ``4k+3``, when
the read of index ``4k+3`` of that queue is issued inside the block. Every
arrival after the cycle of that issue sees the return, which includes every
arrival from the first cycle with that read on ``hbm_rd_valid``. A full ring
therefore drops arrivals of its own queue and never holds up the writeback of
another queue.

The prefetch leaves free the blocks that arrivals can still take before
``WB_CAP`` is reached, plus ``RESERVE`` blocks. With every queue holding one
tail block, 7 more blocks can wait for writeback before an arrival is
dropped. A reclaim steps a queue's read index back without returning
reservations, so a queue reclaimed near a full ring can hold up the writeback
until its block is read again.

Dequeue rules
=============

The TM follows the rules below. A testbench checks them as assumptions.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - No.
     - Rule
   * - T1
     - ``deq_req_valid`` is high only while ``deq_req_ready`` is high.
   * - T2
     - A request for queue ``q`` names the oldest cell of ``q`` that has not
       been requested. That cell arrived more than 8 cycles before the request
       and was not reported on ``enq_drop``.
   * - T3
     - At most 16 requests are outstanding, counting from the cycle a request
       is taken to the cycle before its cell leaves on ``deq_valid``.

The block answers every request with exactly one cell on ``deq_valid``, and
answers in request order. Cells of one queue therefore leave in arrival order.
A request taken at clock edge ``k`` whose cell is in a filled head block, with
no request ahead of it, gives ``deq_valid`` in the cycle after edge ``k+7`` (8
cycles). A cell in a slice bank that receives a write in every cycle (a bank
hot spot) departs later. Its departure is held until the bank's writes stop
and for at most 10 cycles after the last of them is registered in the slices,
and every later request waits behind it (specification, section Slice bank
schedule). A departure is also held while a writeback read of its bank has
waited three cycles or more in the block (same section), and every later
request waits behind it. ``deq_req_ready`` does not fall after the init
sweep, and a 17th outstanding request sets ``ERROR[2]`` and is lost.

Head miss
---------

When the requested cell is not yet in a filled head block, the request waits
at the head of the request FIFO and every later request waits behind it. The
cell may be in the tail, in the writeback FIFO, in a write to HBM, in HBM, or
in a read from HBM. It is brought forward without any further TM action.
The work below starts for every waiting request whose queue's head list is
empty, not only for the oldest, so the HBM reads of several waiting requests
overlap.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Where the cell is
     - What brings it to the head
   * - HBM, block accepted
     - the replenish pick of the queue, steered to it while blocks are
       short, then the read and fill. When no block is free above the
       reserve, reclaims free fetched blocks of queues that have no waiting
       request, and the queue is made eligible
   * - HBM write in flight
     - the write's last beat, then as above
   * - writeback FIFO
     - the writeback, then as above
   * - open tail block, alone
     - a close of the tail, sent for the request when the queue holds
       nothing in HBM or in a write, then a relink onto the head
       list when the half block reaches the writeback slot. The close makes
       a half block only while no completed block of the queue waits for
       writeback. Otherwise it does nothing, and the request sends another
       once such a block has reached its empty head list and the list is
       empty again
   * - read from HBM in flight
     - the response and its fill

The latency of a miss depends on the HBM and on the writeback backlog and is
not bounded by the block. Departures stay in request order. Closes are
served beside the arrivals, so a request for a cell in an open tail is
answered while one cell arrives in every cycle.

HBM rules
=========

Writes
------

A block is written as two beats with the same ``hbm_wr_addr``: cell 0 with
``hbm_wr_last`` low, then cell 1 with ``hbm_wr_last`` high. A beat is accepted in
a cycle with ``hbm_wr_valid`` and ``hbm_wr_ready`` both high. ``hbm_wr_valid``,
``hbm_wr_addr``, ``hbm_wr_last`` and ``hbm_wr_data`` are held until the beat is
accepted. The second beat may follow the first after cycles with
``hbm_wr_valid`` low. Blocks are written in issue order and never interleave.

Reads
-----

A read request is accepted in a cycle with ``hbm_rd_valid`` and ``hbm_rd_ready``
both high, and its address and tag are held until then. The block sends a read
only while it holds a credit, and its credit count falls by one when the read
is accepted. A tag is reused only after both beats of its response have
arrived. A read is outstanding from its acceptance to its cell 1 beat.

The controller returns exactly one response for every accepted read, as two
beats with the read's tag on consecutive cycles: cell 0 with ``hbm_rsp_last``
low, then cell 1 with it high. Responses of different tags come in any order,
but never interleave. ``hbm_rsp_valid`` is never back-pressured. A beat with a
tag that has no outstanding read sets ``ERROR[3]`` and is dropped, and so
does a beat in the cycle in which its read is accepted. A cell 1 beat is
taken only right behind the cell 0 beat of its own tag that was taken. Any
other cell 1 beat, for example one behind a cell 0 beat in the cycle of its
read's acceptance, sets ``ERROR[3]`` and is dropped, and its read stays
outstanding until its own response.

The block may read a block again, with the same tag and address, when it
could not write the response into the slices. The read again is sent after
both beats of the first response and takes a credit like any other read.

Credits
-------

Credits start at 0 after reset. A credit returned in the first 8 ``clk``
cycles after ``rst_n`` rises may be lost, so the controller returns none then.
Each cycle with ``hbm_credit_return`` high adds one. The controller never
returns a credit that would make the held count
exceed 64. A return and an accepted read in one cycle leave the count as it
was. ``CREDITS`` shows the count.

Ordering of one address
-----------------------

The controller keeps the reads and writes of one address in acceptance order.
A read accepted after the last beat of a write to the same address returns the
written data. The block reads a ring slot only after the last beat of its
write has been accepted, and writes a ring slot again only after the read of
its previous block has been accepted. Accesses to different addresses may be
reordered freely.

Reads of one queue follow its ring order, with two exceptions. A reclaim
steps the queue's read index back by one over a block that was read and
whose cells have not all left, and that slot is read again later. The next
read of a queue therefore goes to the slot after its last read, or to one of
the two slots before that slot, and the reads go on in ring order from there.
A response that the block could not write is read again (section Reads).
That read again goes to one of the two slots before the queue's next slot
in ring order, and leaves the ring order of the queue's other reads as it
was. The controller therefore keeps a block readable after its read until
the slot is written again. A slot is read again only while no later write
has reached it.

Reset pairing
-------------

``rst_n`` is asserted only together with the HBM controller's port reset. After
``rst_n`` the block has no read outstanding and no credit, and sends nothing on
either HBM port until ``enq_ready`` is high.

Registers
=========

Transfer
--------

A transfer starts with a one-cycle ``reg_req`` pulse. The master holds
``reg_write``, ``reg_addr`` and ``reg_wdata`` from that cycle until ``reg_ack``,
which is a one-cycle pulse, and sends no new ``reg_req`` until after it.
``reg_rdata`` is valid in the ``reg_ack`` cycle. A write has taken effect when
``reg_ack`` is seen. The access itself is made in the ``clk`` domain, so a
transfer takes about 6 ``reg_clk`` cycles. A read samples its register in one
``clk`` cycle between ``reg_req`` and ``reg_ack``, which may be any of them.

Map
---

Registers are 32 bits wide. Unlisted addresses read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 10 16 14 60

   * - Address
     - Name
     - Access
     - Content
   * - ``0x00``
     - ``ID``
     - RO
     - ``32'h4854_4331``
   * - ``0x01``
     - ``STATUS``
     - RO
     - ``[0]`` init done, ``[1]`` final revision (0 in base),
       ``[31:16]`` free blocks, others 0
   * - ``0x02``
     - ``DROP_COUNT``
     - RO, write clears
     - dropped cells, saturating at ``32'hFFFF_FFFF``
   * - ``0x03``
     - ``RESERVE``
     - RW
     - ``[10:0]`` prefetch reserve in blocks, above those that arrivals can
       still take, reset 32, at most 476; a larger value can stop every
       fetch
   * - ``0x04``
     - ``CREDITS``
     - RO
     - ``[6:0]`` HBM read credits held
   * - ``0x05``
     - ``ERROR``
     - RW1C
     - sticky: ``[0]`` a slice write found its staging full and was lost
       (section Requests that meet), ``[1]`` the slices disagree, ``[2]``
       request FIFO overflow, ``[3]`` response with an unexpected tag
   * - ``0x06``
     - ``SCRATCH``
     - RW
     - any value, reset 0
   * - ``0x07``
     - ``DEQ_COUNT``
     - RO
     - departures, wrapping

All registers are in the ``clk`` domain and take their reset values on
``rst_n``. A reset of ``reg_rst_n`` alone leaves them as they are.

Resets
======

Minimum lengths
---------------

``reg_clk`` runs at 100 MHz or below. Each reset must be held low for at least
40 ns and at least 4 ``reg_clk`` cycles, alone or together, with both clocks
running.

Reset of clk alone
------------------

``enq_ready`` and ``deq_req_ready`` fall at the first ``clk`` edge of ``rst_n``
low. Every cell held, every request outstanding and every HBM transfer in
flight is lost. The other outputs may still change for three more edges while
the reset passes the reset tree, and ``deq_valid``, ``enq_drop``,
``hbm_wr_valid`` and ``hbm_rd_valid`` then stay low until the sweep ends. After ``rst_n`` rises the block runs its
init sweep of about 265 cycles, after which ``enq_ready`` and ``deq_req_ready``
rise. A cell or request may be sent in the first cycle in which they are high.
The registers return to their reset values.

A register transfer in progress is kept. The request is made again after the
init sweep and ``reg_ack`` comes then, once. A write that had already been made
before the reset is made again, on the reset registers. A transfer whose
``reg_ack`` is high when ``rst_n`` falls ends with that ``reg_ack``, and a write
it made is cleared by the reset.

Reset of reg_clk alone
----------------------

``reg_ack`` and ``reg_rdata`` go low at the first ``reg_clk`` edge and stay low
while ``reg_rst_n`` is low. A
transfer in progress is abandoned without ``reg_ack``, though a write may
already have been made. The master sends no ``reg_req`` while ``reg_rst_n`` is
low. A ``reg_req`` in the first ``reg_clk`` cycle after ``reg_rst_n`` rises is
accepted and acknowledged. Cell traffic, HBM traffic and register contents are
not affected.

Both resets
-----------

Both resets together act as the clk reset with no register transfer kept.

Requests that meet
==================

The table below gives the outcome wherever two requests can meet on one
queue, block, bank or resource. "Order free" means that the block may take
either order, and a testbench must accept both.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - Arrival and request of the same queue in one cycle
     - Independent. The request names a cell at least 8 cycles old (T2).
   * - Requests of one queue in consecutive cycles
     - Served in order, one cell a cycle while the head blocks are filled.
   * - Requests of two queues of one head-table row (``qid[9:2]`` equal) in
       consecutive cycles
     - Served in order with no loss of either queue's state.
   * - Request that misses, with later requests of other queues whose cells
       are ready
     - The later requests wait. Departures stay in request order.
   * - Arrival of queue ``q`` while a close of ``q`` is executed
     - Order free. If the close goes first and finds an open tail, the
       arrival opens a new block. If the arrival goes first, it completes
       the tail and the close does nothing.
   * - Two closes of one queue in consecutive cycles
     - The second finds the tail closed by the first and does nothing.
   * - Close of a queue whose tail was completed in the meantime
     - Does nothing.
   * - Arrival needing a block, with none free, while a departure frees one
     - A block freed by a departure serves arrivals from the cycle of its
       ``deq_valid`` on. For earlier arrivals the order is free.
   * - Arrival while the queue is dropping and blocks are free again
     - Dropped until ``enq_eop``.
   * - Close of a queue whose open tail has an older completed block of
       the queue pending writeback
     - The tail is not closed. The older block departs first, and the
       request's close is sent again once that block has reached the head
       list and the list is empty.
   * - Prefetch of a ring slot whose write is in flight
     - Not issued before the last beat of the write is accepted.
   * - Write to a ring slot whose previous block's read is not yet accepted
     - Waits until the read is accepted.
   * - Two responses with different tags
     - Order free, never interleaved.
   * - ``hbm_credit_return`` in the cycle a read is accepted
     - Count unchanged.
   * - ``hbm_rd_ready`` high with no credit held
     - No read is sent.
   * - Departure, writeback read, arrival and fill on one slice bank in one
       cycle
     - The departure reads, and was issued only where the bank's staging
       cannot overflow. The writeback read waits in order, and the writes
       wait in the bank's staging (6 entries). A fill that could overflow
       the staging is not sent, and its block is read again from HBM, so
       no write is lost. A lost write would set ``ERROR[0]``.
   * - Departure or writeback read of a slot whose write is still staged
     - Served from the staging, newest entry first.
   * - Departure from a fetched block
     - Only after both beats of its response have been written.
   * - Last head block of a queue consumed in the cycle its next block is
       appended
     - The next block starts a new head list. No block is lost.
   * - Write of ``DROP_COUNT`` in the cycle of a drop
     - The count is cleared and then counts that drop (reads 1).
   * - Write of ``ERROR`` in the cycle of a new error of the same bit
     - The bit stays set.
   * - Write of ``RESERVE`` during traffic
     - Applies from the next prefetch decision.
   * - Register transfer while ``rst_n`` is low or during the init sweep
     - ``reg_ack`` is withheld until the sweep ends.
   * - ``STATUS`` read during traffic
     - Free count of one cycle, order free against frees and allocations in
       flight.
