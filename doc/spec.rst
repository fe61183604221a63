==================================
Tvertsa-HTC head-tail cell cache
==================================

.. sectnum::

Design
======

Tvertsa-HTC is the cell cache of one 400G-class port group, placed between the
traffic manager (TM, west) and the HBM controller (east). It takes one 64-byte
cell per cycle from the TM, keeps the newest cells of each of 1,024 queues in a
tail cache, writes full 128-byte blocks to a per-queue ring in HBM, fetches
them back ahead of departure into a head cache, and returns one cell per cycle
on request. The clock is 850 MHz (1.176 ns) in ASAP7 at SS, 0.63 V, 100 C.

A cell slot is 512 bits wide. Four identical slice partitions each hold a
128-bit quarter of every slot, so cell data never crosses between slices. The
top holds all queue state, makes every decision, and drives the four slices
with the same commands in the same cycle, so their staging decisions agree.

The design ships in two revisions on one outline and one pin list. The base
revision writes every full block to HBM. The final revision adds cut-through:
a full tail block of a queue whose ring is empty is relinked to the head list
instead of being written, and a departure that finds its slot in a slice's
write staging is served from there (the slice already does this in the base).

Levels, names and modes
=======================

The names below are used by the RTL, the constraints and the sign-off
configurations.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Name
   * - Top module and sign-off level
     - ``htc`` (``signoff/htc.toml``)
   * - Slice module and sign-off level
     - ``htc_slice`` (``signoff/htc_slice.toml``), instances ``u_slice0``
       (south) to ``u_slice3`` (north)
   * - Revisions
     - sign-off variants ``base`` and ``final`` of each level
   * - Clocks
     - ``clk`` (850 MHz), ``reg_clk`` (100 MHz, asynchronous to ``clk``)
   * - Resets
     - ``rst_n`` (clk domain), ``reg_rst_n`` (reg_clk domain), active low,
       asserted asynchronously
   * - Modes
     - ``func``, ``shift`` (both clocks at 100 MHz, ``scan_en`` high)
   * - Sizing parameter
     - ``BANKS``, banks per slice, even, 12 (10 to 14 supported)

Constants
=========

The constants below fix every field width in the design.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Name
     - Value
     - Use
   * - ``QUEUES``
     - 1,024
     - queue number ``qid[9:0]``
   * - ``BANKS``
     - 12
     - banks per slice, ``BANKS/2`` bank pairs
   * - ``BLOCKS``
     - 1,536
     - ``BANKS/2 x 256``, block number ``id[10:0]`` = {pair ``[10:8]``,
       row ``[7:0]``}
   * - ``NO_BLOCK``
     - ``11'h7FF``
     - empty code in every 11-bit block field
   * - slot
     - 12 bits
     - {block, cell}; cell 0 is in bank ``2p``, cell 1 in bank ``2p+1``,
       same row
   * - ``RING``
     - 1,024
     - ring entries per queue, empty when ``W = R``; writes stop at
       ``W - R = 1023``
   * - ``RING_HELD``
     - 1,022
     - ring reservations a queue may hold, and so the blocks that its ring
       holds (section HBM reads and fills)
   * - HBM address
     - 20 bits
     - {``qid``, ring index}, one 128-byte block
   * - ``TAGS``
     - 64
     - HBM read tags
   * - ``CREDIT_MAX``
     - 64
     - read credit counter (7 bits), 0 after reset
   * - ``LOOKAHEAD``
     - 4 cells
     - prefetch target per queue (two blocks)
   * - ``DEQ_OUTSTANDING``
     - 16
     - dequeue requests the TM may have outstanding
   * - ``WB_CAP``
     - 1,031
     - tail blocks plus blocks pending writeback, at most (section Writeback
       FIFO capacity)
   * - ``RESERVE``
     - 32 (register)
     - prefetch allocates only while more blocks are free than arrivals can
       still take (``WB_CAP`` less TB) plus ``RESERVE``
   * - ``NFB_DEPTH``
     - 16
     - new-first-block buffer entries

Operation
=========

Cell path
---------

An arrival of queue ``q`` reads the tail table. If ``q`` has an open tail
block, the cell is written into its cell 1 and the block is complete. It is
pushed to the writeback FIFO and the tail is cleared. Otherwise a block is
taken from the free list, the cell is written into its cell 0, and the block
becomes the tail. The allocation also reserves an entry in the queue's ring
(section Ring reservations). The count of tail and pending blocks (TB) rises
with every allocation and falls when a block leaves the writeback FIFO.

The writeback engine takes the oldest pending block every two cycles, reads
its ring write index ``W``, issues two writeback reads to the slices and two
beats on the HBM write port at address {``q``, ``W``}, and advances ``W``. When
the last beat is accepted, the block is freed and ``q`` becomes eligible for
prefetch.

The replenish scheduler picks, every two cycles, the eligible queue with the
largest deficit (``LOOKAHEAD`` plus cells departed minus cells fetched). The
prefetch engine turns the pick into an HBM read of the block at the ring read
index ``R``, allocates a head block, appends it to the queue's head list and
advances ``R``. The response beats are written into the slices, and the block
is marked filled when both have left the slices' write staging. A response
whose fill could overflow a slice bank's staging is not written, and its
block is read again.

A dequeue request reads the head table. If the head block is filled, the cell
at {head, offset} departs. After cell 1 (or the only cell of a one-cell block)
the block is freed and the next block on the head list becomes the head.
Cells of one queue depart in arrival order, and departures leave in request
order.

Throughput
----------

At line rate one cell arrives and one departs every cycle, so a block is
completed, written back and fetched every two cycles. Each of these paths runs
at exactly its own limit, so a slot lost while a block waits is never made up
while the load lasts. The table below gives what holds each rate.

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Path
     - Limit
     - What holds it
   * - Arrival
     - one cell a cycle
     - the enqueue pipeline is never stalled
   * - Writeback
     - one block a writeback slot (phase 1)
     - the ring issues in every slot while at most 6 beats are in flight,
       and one more for each cycle that the write port has fallen behind,
       up to 8: the slices' settle of 7 cycles, by which the port runs 7
       cycles behind the issue while the load lasts, and one late beat
       (section Writeback pipeline); a writeback read chosen up to 8 cycles
       after its command reaches its slice costs no slot
   * - Prefetch
     - one pick a prefetch slot (phase 0)
     - the pick in between may take the previous pick's group (section
       Replenish loop); a slot is lost when no eligible queue with a
       deficit of 2 or more is in the maxima yet, and for every read again
       of a refused response, which takes the read stage ahead of the
       issues (section HBM reads and fills)
   * - Departure
     - one cell a cycle
     - every request finds its head block filled

A departure reaches the group maxima three cycles or more after it, through a
refresh or a pick of its group, and the refresh serves one dirty group in each
cycle in which no pick reads the deficit banks. At line rate the picks
therefore keep a few deficits waiting. Each queue has at most ``LOOKAHEAD``
cells fetched ahead, and a block takes about 60 cycles from the departure that
calls for it to its fill at a 40-cycle HBM read latency, so departures come
near line rate only when spread over about 128 queues or more, asked in turn
(at least 0.976 cells a cycle over 128 queues and 0.975 over 256 in the
table of rates below).

Bench test ``line_rate`` measures the rates under the line-rate load, which
the table below defines. Cycle k is the clock cycle that ends at edge k, and
a transfer in cycle k is the one sampled at that edge.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Item
     - Definition
   * - Cycle 0
     - the first cycle in which ``enq_ready`` and ``deq_req_ready`` are high,
       at the end of the init sweep that follows the release of both resets
       together
   * - Arrivals
     - one cell in every cycle from cycle 0 on, round robin over the N
       queues of the set in ascending order from its lowest queue, with
       ``enq_eop`` on every eighth cell of each queue
   * - Requests
     - the first in cycle R, then one in every cycle that rules T2 and T3
       allow (interface specification, section Dequeue rules)
   * - Plain timing
     - no request in a cycle in which 16 requests were outstanding in the
       cycle before
   * - Departure timing
     - as plain, and also a request in such a cycle when a cell leaves on
       ``deq_valid`` in it
   * - In turn
     - each request names the queue whose next unrequested cell arrived
       first
   * - Random
     - a queue of the set is drawn at random, and the request names the
       first queue from it on, in set order and wrapping round, whose next
       unrequested cell arrived at least 1,000 cycles before
   * - HBM ports
     - ``hbm_wr_ready`` and ``hbm_rd_ready`` high in every cycle. The 64
       credits return one in each of cycles 1 to 64, and the credit of each
       read in the cycle after the second beat of its response
   * - HBM reads
     - the response to a read accepted in cycle c is due in cycle c + 41 and
       starts in the first cycle from then on in which no other response is
       on the pins. Of the responses due together, one is drawn at random
   * - Rates
     - cells on ``deq_valid``, blocks whose cell 1 beat is accepted, and
       reads accepted (reads again included), over the 20,000 cycles W to
       W + 19,999, each divided by 20,000

Each figure of the table of rates is the lowest over 238 loads and every
window in them, rounded down to three places. The loads are the spread set
(queues i x 1,024 / N) and random sets 1 to 16, each in both timings with
the first request in cycle R = 5,700, 5,800 and so on to 6,300. In each
load the window starts in every cycle W from 9,000 to 9,600. The random
draws of the request order and of the response order are the bench's own at
seed 1. No cell is dropped, and one cell arrives in every cycle of every
window.

Random set k of N queues is drawn from the queue numbers 0 to 1,023 by a
partial Fisher-Yates shuffle. A 32-bit xorshift generator (x ^= x << 13,
x ^= x >> 17, x ^= x << 5) starts from 9E3779B9h x (k + 1) + N, modulo 2^32,
and is stepped once before each draw i, from 0 to N - 1, which swaps entry i
with entry i + (x mod (1,024 - i)). The first N entries are the set.

The table below gives the rates in cells or blocks a cycle. The writeback
columns also give the fewest blocks written in a window. Test ``line_rate``
fails any load inside this spread that reaches less than its row.

.. list-table::
   :header-rows: 1
   :widths: 8 14 14 17 14 14 17

   * - N
     - Dequeue, in turn
     - Prefetch, in turn
     - Writeback, in turn
     - Dequeue, random
     - Prefetch, random
     - Writeback, random
   * - 16
     - 0.607
     - 0.303
     - 0.499 (9,999)
     - 0.317
     - 0.159
     - 0.499 (9,999)
   * - 32
     - 0.759
     - 0.380
     - 0.499 (9,998)
     - 0.434
     - 0.217
     - 0.499 (9,999)
   * - 64
     - 0.831
     - 0.416
     - 0.499 (9,996)
     - 0.524
     - 0.262
     - 0.499 (9,998)
   * - 128
     - 0.976
     - 0.488
     - 0.499 (9,998)
     - 0.716
     - 0.358
     - 0.499 (9,996)
   * - 256
     - 0.975
     - 0.487
     - 0.499 (9,998)
     - 0.357
     - 0.264
     - 0.499 (9,998)

The loads of one row spread far wider than the rounding. On the RTL of
933f952, over the spread set of 64 queues asked in turn with the plain
timing, dequeue reached 0.961 cells a cycle with the first request in cycle
5,900 and 0.844 in cycle 5,800, and the row ranged from 0.831 to 0.988. With
the writeback settle, the spread set's loads of that row range from 0.8317
to 0.9552. Over 16 queues in turn the spread set and random sets 1, 2 and 9
give 0.666 in every load, and random set 13 gives 0.6067 to 0.6224
(limitation L8). The lowest window often starts at an end of the range of W, so
a wider range of start cycles can give less.

A cell of a queue
whose head list and ring were empty when it arrived must be written back and
read again before it can depart, about 70 cycles at that latency. A request
for it before then misses, and every later request waits behind it (interface
specification, section Head miss), so the departure rate falls by the length
of that wait.

Ring reservations
-----------------

Each queue holds a count ``A`` of ring reservations (modulo 1,024), kept by
the enqueue pipeline. ``A`` rises by one with every block allocation and falls
by one when a close turns the tail into a half block, because a half block is
relinked and never written to the ring. A reservation is returned when the
block is read back from HBM. The enqueue learns of reads in groups of four,
when the ring pipeline issues the read of ring index ``4k+3``, so the
reservations that the queue holds are counted as ``A - 4 x floor(R/4)``
(modulo 1,024). An allocation needs this count to be below ``RING_HELD``.
Every block that reaches the writeback slot was counted when it was
allocated, so its ring always has a free entry, and the writeback FIFO never
waits on a full ring. A queue that receives faster than it is read loses only
its own arrivals (section Drops).

The count file holds ``A[9:2]``, the tail lane holds ``A[1:0]``, and the
limit file holds ``floor(R/4) - 1`` (modulo 256). A queue is full when ``A[9:2]``
equals the limit and ``A[1:0]`` is 2 or more, which is 1,022 reservations
held, since the count never reaches 1,023. The limit is written in the cycle after the
read issues. An arrival whose E1 read is in that cycle or earlier sees the old
limit, which only delays the return.

Half tail blocks
----------------

A queue whose last packet leaves one cell in its tail block would never have
that cell written back. When the oldest dequeue request misses and finds the
queue's head list empty, the dequeue sends a close request once for that
request. The lookahead (section Dequeue lookahead) sends one for each request
behind the oldest whose list it has found empty, at most one every 2
cycles. The lookahead takes the oldest of these requests first. The oldest
request sends no close of its own when the lookahead has already sent one
for it, and the lookahead sends none after the oldest request's own. The ring pipeline checks it in a prefetch slot, or
in a writeback slot that the writeback leaves idle, and passes
``close(q)`` to the enqueue with ``W + 1`` only when the queue's ring is
empty (``W = R``, which also covers writes in flight) and its head list is
still idle. The enqueue pipeline executes the close in its close stages,
beside the arrivals (section Pipelines, Enqueue), and closes the tail only
when the queue's ring reservation count ``A`` equals that ``W + 1``. The open tail is then the only reserved block
of the queue not yet written, so no completed block of the queue waits in
the writeback FIFO. Otherwise the close does nothing, and the requested cell
is in HBM, in a write, on the head list or in a completed block ahead of the
tail. The cell of the oldest request, when it is in the tail, is the last
cell that its queue holds, so its close is never refused while the cell is
still there. Every close mark of a request is cleared when a block of its
queue is pushed to the new-first-block buffer, so a request whose close did
nothing sends another once the blocks ahead of its cell have reached the
list and the list is found empty again. The ring pipeline passes at most
one close a cycle and the enqueue takes one in every cycle, so no close
waits there or is lost. A closed tail is pushed to the
writeback FIFO as a half (one-cell) block. At the writeback slot it finds
the queue's ring empty and is relinked onto the head list, already filled,
behind no block but relinked half blocks of its queue, so the writeback FIFO
never waits for a departure (decision M6). A relinked half block's cell is
not counted in the deficits, because no pick fetched it.

The check cannot see the writeback FIFO, which holds no state per queue.
The reservation count stands in for it, because it counts the open tail and
every completed block of the queue that has not been written (section Ring
reservations).

Drops
-----

An arrival that needs a new block is dropped when no block is free, when TB
equals ``WB_CAP``, or when its queue holds ``RING_HELD`` ring reservations.
Every later cell of the same queue is then dropped up to and including the
cell with ``enq_eop``. A dropped cell with ``enq_eop`` ends its own drop.
Each dropped cell is reported on
``enq_drop`` and counted in ``DROP_COUNT``.

Prefetch reserve and reclaim
----------------------------

Arrivals can take blocks until TB reaches ``WB_CAP``, so the prefetch leaves
free the ``WB_CAP - TB`` blocks that arrivals may still need, and ``RESERVE``
above them. With ``BANKS`` = 12 this limits blocks fetched into head lists,
relinked blocks and writes in flight to ``BLOCKS - WB_CAP - RESERVE`` = 473.
Relinked half blocks and up to 8 written blocks waiting for their last beat
(the in-flight write FIFO) also hold blocks on that side. Every half block
holds the cell of the waiting request that closed it, so relinked blocks
number at most ``DEQ_OUTSTANDING``, and while ``RESERVE`` is at least 24 an
arrival finds a free block whenever TB is below ``WB_CAP``.

A fetched block can wait on its head list for as long as the TM leaves its
queue alone. While the prefetch is held by the reserve and a look of the
window (section Dequeue lookahead) has found a list empty in the last 255
cycles, the dequeue reclaims fetched blocks of other queues (the victims),
each time the list's last block, which was fetched from ring index ``R - 1``.
Up to ``RECLAIMS`` = 4 reclaims are under way at once, and they follow each
other until more than ``SPARE`` = 4 blocks are free above the reserve, so a
few blocks are ready for the next requests that find their lists empty.

1. The dequeue keeps its last 32 departures in a history. A departure that
   leaves its head block half read with a block linked behind it is marked
   deep. The victim is the queue of the oldest deep departure in the
   history, or of its oldest departure when none is deep, because the
   block behind a half-read head holds the cells that its queue will ask
   for last. When the history is used up and a look has found an empty
   list in the last 20 cycles, a scan of ``hl_busy`` that takes 16 queues a
   cycle names a busy queue instead. A victim whose ``hl_busy`` flag is
   clear one cycle after it is named, or with a request in the request FIFO
   or the port register, is passed over. One probe is outstanding at a time. It is
   sent to the ring in a cycle with ``phase`` high, so the ring takes it in
   the writeback slot that follows when the writeback leaves that slot idle.
2. The ring pipeline probes the victim's entry in a prefetch slot, or in a
   writeback slot that the writeback leaves idle. It accepts when the list
   is not empty, its last block was fetched (the entry's ``tail_relinked`` bit
   is clear), that block's fill is done, the ring is not full, the queue is
   not locked already and one of the ``RECLAIMS`` locks is free. It then locks
   the victim, so that no prefetch or relink changes its list or ``R``.
   Writes of the victim go on under the lock, because they change only
   ``W``.
3. Accepted reclaims take reclaim ops of the dequeue pipeline in probe order,
   three cycles apart or more, each entering D1 in a cycle with ``phase``
   low, so that its rewind also reaches an idle writeback slot. A miss does
   not flush a reclaim op. The op
   reads the victim's head. If the list holds that one block, the head
   becomes ``NO_BLOCK`` with its offset kept. If the list holds two blocks
   ending in it, the head block's link is cleared. Any other list is left as
   it is and the lock is released. The block is freed.
4. A rewind, named by the victim's queue, sets ``R`` back by one in the next
   free slot, and sets ``hl_tail`` to the head block or clears ``hl_busy``. It
   clears the victim's eligibility, and the lock is released two cycles
   later.

The lookahead and the starving oldest request set the eligibility of a queue
whose list they find empty once, so a victim is fetched again when it is
asked for. The reclaim raises the victim's departure
count by the cells that leave the cache, counting a half-read block as whole.
A list that was reclaimed down from a half-read block keeps offset 1 with no
head block, and the block that arrives next into that head counts one more
departure, because its fetch counts two cells in ``P`` while only one is
left to depart. Deficits therefore stay in 0 to 4.

A reclaimed block is read again from HBM, so its ring entry must still hold
it. Writes of a queue stop at ``W = R - 1``, which leaves the entry at ``R - 1``
unwritten, and the probe refuses a queue whose ring is full, because its
rewind would make the ring look empty. Under the lock a write of the victim
waits only when it would fill the ring (``W + 2 = R``), so a reclaim can
always step ``R`` back by one. The ring
reservations of the enqueue pipeline are released by the first read and are
not returned by a rewind, so after a reclaim a queue can reach a full ring
with its writeback waiting until the block is fetched again.

Final revision
--------------

This section describes a revision not yet built. In the final revision a
full block at the writeback slot whose queue's ring is empty is relinked
instead of written. Its departures are not counted in the deficits. A relink goes ahead only when the replenish loop has a free
slot or merges with a departure of the same queue, and while relinked blocks
on head lists number fewer than 24. Otherwise the block is written as in the
base. The cap keeps the prefetch reserve rule above with ``RESERVE`` at
least 32, and a relinked block is never reclaimed.
A relinked full block holds the ring reservation of its allocation and takes
no ring entry, so the relink must return it. It advances ``W`` and ``R``
together and writes the limit file as a read of that index would.

Units
=====

The top contains the units below. Each table has one owner, which holds it
and serves the other units' accesses.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Unit
     - Owns
     - Function
   * - ``htc_enqueue``
     - tail table, count and limit files, their close copies, ``closed``
       flags
     - port registers, tail read-modify-write, allocation, ring reservations
       and drop rule, arrival commands, completed and closed blocks to the
       writeback FIFO
   * - ``htc_writeback``
     - writeback FIFO, in-flight write FIFO
     - offers the FIFO head to the ring pipeline, issues writeback reads,
       drives the HBM write address stage, frees written blocks
   * - ``htc_ring``
     - ring table
     - alternates prefetch and writeback operations on the ring table,
       relinks, appends to head lists, reclaim probe, lock and rewind, close
       check
   * - ``htc_prefetch``
     - tag table, read address file, credits
     - HBM read stage, fill commands and refusals, reads again, fill-done
       collection
   * - ``htc_dequeue``
     - head table, links, new-first-block buffer
     - request FIFO, head lookup, departure command, block consumption,
       lookahead over the request FIFO, close requests, reclaim victims and
       reclaim ops
   * - ``htc_staging_mirror``
     - staging counts and writeback read queues of the slice banks (flops)
     - copy of the slices' bank schedule, departure hold and fill room per
       bank, room in the writeback read queues
   * - ``htc_replenish``
     - deficit banks, eligibility, group maxima
     - pick every two cycles
   * - ``htc_free_list``
     - free-block FIFO
     - two pops and two pushes a cycle, free count
   * - ``htc_block_state``
     - ``linkvalid``, ``half`` (flops)
     - per-block flags; a block is filled unless a read of it holds a tag
   * - ``htc_regs``
     - registers
     - register port and clock crossing
   * - ``htc_reset``
     - reset synchronizers, reset tree
     - init sweep, ``phase``, port ready

Each slice contains arrival and fill capture buffers (5 entries each),
``BANKS`` banks of ``fakeram_256x128`` with a 6-entry write staging FIFO per
bank, a writeback read queue for each cell (6 entries each), the departure and
writeback read crossbar, the departure output register (west) and the
writeback output FIFO of 16 beats (east), 7 of cell 0 and 8 of cell 1 behind
the output stage, popped directly by ``wb_ready``.

The slice's pins are listed below. Cycles are ``clk`` cycles at the slice
pins, and ``u`` counts them from 0 in the first cycle after ``rst_n`` rises.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Pin
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - reset from the top's reset tree, registered once in the slice, which
       then resets synchronously
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, also opens every clock gate
   * - ``test_mode``
     - in
     - 1
     - test mode, which opens every clock gate; held low in functional
       operation
   * - ``scan_in``
     - in
     - 24
     - chain inputs, stitched after synthesis
   * - ``scan_out``
     - out
     - 24
     - chain outputs
   * - ``arr_data``
     - in
     - 128
     - arrival data of cycle ``u``, held in capture entry ``u mod 5``
   * - ``arr_cmd_valid``
     - in
     - 1
     - arrival write this cycle
   * - ``arr_cmd_slot``
     - in
     - 12
     - slot of the arrival write
   * - ``arr_cmd_tag``
     - in
     - 3
     - capture entry of the write's data, in the data's cycle or up to 4
       cycles later
   * - ``fill_data``
     - in
     - 128
     - response beat data of cycle ``u``, held in capture entry ``u mod 5``
   * - ``fill_cmd_valid``
     - in
     - 1
     - fill write this cycle
   * - ``fill_cmd_slot``
     - in
     - 12
     - slot of the fill write
   * - ``fill_cmd_tag``
     - in
     - 6
     - read tag of the fill, returned on ``fill_done_tag``
   * - ``fill_cmd_buf``
     - in
     - 3
     - capture entry of the write's data, in the data's cycle or up to 4
       cycles later
   * - ``fill_done_valid``
     - out
     - 1
     - one pulse for each fill command of cell 1, 2 cycles after it
   * - ``fill_done_tag``
     - out
     - 6
     - ``fill_cmd_tag`` of that command, valid with ``fill_done_valid``
   * - ``dep_cmd_valid``
     - in
     - 1
     - departure read this cycle
   * - ``dep_cmd_slot``
     - in
     - 12
     - slot of the departure read
   * - ``dep_data``
     - out
     - 128
     - the slot's newest write commanded in the read's cycle or earlier,
       4 cycles after the read, held until the next departure
   * - ``wbr_cmd_valid``
     - in
     - 1
     - writeback read this cycle, queued in order for its cell
   * - ``wbr_cmd_slot``
     - in
     - 12
     - slot of the writeback read
   * - ``wb_valid``
     - out
     - 1
     - writeback beat valid, cell 0 then cell 1 of each block. With the two
       commands in consecutive cycles the beats come 5 and 6 cycles after
       the first, unless a read is held back or ``wb_ready`` is low
   * - ``wb_data``
     - out
     - 128
     - writeback beat data, held with ``wb_valid`` until accepted
   * - ``wb_ready``
     - in
     - 1
     - beat accepted when ``wb_valid`` and ``wb_ready`` are high
   * - ``staging_overflow``
     - out
     - 1
     - high in the cycle after a write found its bank's staging full and
       was lost (the top sets ``ERROR[0]``)

Memories
========

Inventory
---------

The top holds 23 macros and each slice ``BANKS``, 71 in all at 12 banks.

.. list-table::
   :header-rows: 1
   :widths: 25 10 65

   * - Macro
     - Count
     - Content
   * - ``fakeram_256x128``
     - 12 per slice
     - cell data, a 128-bit quarter of each slot
   * - ``fakeram_256x64``
     - 2
     - tail table (one migrating pair)
   * - ``fakeram_256x64``
     - 2
     - head table (one migrating pair)
   * - ``fakeram_256x64``
     - 4
     - ring table (two migrating pairs, pair = ``qid[9]``)
   * - ``fakeram_256x64``
     - 2
     - free-block list, five ids a word
   * - ``fakeram_256x64``
     - 2
     - writeback FIFO, two entries a word
   * - ``fakeregfile_128x64``
     - 3
     - head-list links, four a word, written by mask
   * - ``fakeregfile_128x64``
     - 2
     - ring reservation count and limit files, eight queues a word
   * - ``fakeregfile_128x64``
     - 3
     - close copies of the tail table (two, file = ``qid[9]``) and of the
       count file
   * - ``fakeregfile_64x64``
     - 2
     - deficit bank D (departures) and bank P (fetched cells)
   * - ``fakeregfile_64x64``
     - 1
     - read address file, the HBM address of each tag's read (20 bits)

A migrating pair (``htc_table_pair``) is two single-port 256x64 banks with a
live-value flop per row. A read goes to the bank that holds the row, a write
goes to the other bank, and the row's flop then points at it, so the pair
gives one read and one write a cycle. Read data returns in the next cycle. A
write issued in the cycle of a read of the same row is returned in place of
the bank word, so a read-modify-write that writes one cycle after its read is
coherent. Clients with a longer pipeline forward their own rows (decision M1).

Bit packing
-----------

Every 64-bit word of the tail and head tables holds four queues (row =
``qid[9:2]``, lane = ``qid[1:0]``, lane ``k`` in bits ``16k+15:16k``).

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Table
     - Bits of a lane
     - Field
   * - Tail
     - ``[15]``
     - tail valid
   * -
     - ``[14:4]``
     - tail block
   * -
     - ``[3]``
     - dropping
   * -
     - ``[2:1]``
     - ``A[1:0]``, low bits of the ring reservation count
   * -
     - ``[0]``
     - zero
   * - Head
     - ``[15:5]``
     - head block, ``NO_BLOCK`` when the list is empty or its first block
       is still in the new-first-block buffer
   * -
     - ``[4]``
     - offset of the next cell
   * -
     - ``[3:0]``
     - departure count ``dep_count`` (modulo 16)

The ring table holds two queues a word (pair = ``qid[9]``, row = ``qid[8:1]``,
lane = ``qid[0]``, lane ``k`` in bits ``32k+31:32k``).

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits of a lane
     - Field
   * - ``[31]``
     - ``tail_relinked``, the last block on the head list was relinked
   * - ``[30:20]``
     - ``hl_tail``, last block on the head list
   * - ``[19:10]``
     - ``R``, ring read index
   * - ``[9:0]``
     - ``W``, ring write index

The other memories pack as follows.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Memory
     - Word
   * - Free list
     - five block ids, id ``k`` in bits ``11k+10:11k``, bits ``63:55`` zero;
       capacity 2,560 ids
   * - Writeback FIFO
     - two entries, entry ``k`` in bits ``22k+21:22k`` =
       {``half``, ``qid[9:0]``, ``block[10:0]``}; 1,031 entries held in every
       state of its buffers (``WB_CAP``)
   * - Links
     - four links, block ``id[1:0]`` selects the lane (link in bits
       ``16k+10:16k``, the rest zero), ``id[8:2]`` the word, ``id[10:9]`` the
       register file; written by mask
   * - Count and limit files
     - eight 8-bit fields, queue ``qid[2:0]`` in bits ``8k+7:8k``, word =
       ``qid[9:3]``; the count file holds ``A[9:2]``, the limit file
       ``floor(R/4) - 1``, both written by mask
   * - Close copies
     - the tail copy holds tail table row ``qid[9:2]`` as word ``qid[8:2]``
       of file ``qid[9]``, and the count copy is laid out as the count file;
       each copy takes every write of its table in the same cycle
   * - Deficit banks D and P
     - sixteen 4-bit counts, queue ``qid[3:0]`` in bits ``4k+3:4k``, word =
       group ``qid[9:4]``; written by mask
   * - Slice bank ``b``
     - the 128-bit quarter of slot {block, cell} with block pair
       ``p = b/2``, cell ``b mod 2``, at row ``block[7:0]``

The per-block flags ``linkvalid`` and ``half`` (1,536 each), the
per-queue flags ``hl_busy``, ``eligible`` and ``closed`` (1,024 each), the 64
thermometer-coded group maxima and the 64 runner-ups (levels 2 to
``LOOKAHEAD``, 3 bits each) with their 4-bit lanes,
the live-value flops, the new-first-block buffer (16 x {``qid``, block}), the
tag table (64 x block) and the in-flight write FIFO (6 x {``qid``, ring
index, block}) are flops.

Writeback FIFO capacity
-----------------------

The writeback FIFO keeps 512 words (1,024 entries) in its two banks, a head
buffer of 6 entries and a tail buffer of 3. The head buffer reads a whole word
from the banks only while it holds 4 entries or fewer. With the banks full,
the head buffer can therefore sit at 4 entries while the tail buffer is full,
and the push of entry 1,032 then overflows the tail buffer. ``WB_CAP`` is set
to 1,031, the most entries that the FIFO holds in every state of its buffers.

TB counts open tail blocks and blocks in the FIFO, and every one of them can
be a completed or closed block in the FIFO at once, so the FIFO never holds
more than ``WB_CAP``. With every queue holding a tail block, 7 more blocks
can wait for writeback before an arrival is dropped. The writeback unit
asserts in every bench run that its FIFO never overflows.

Access schedule
---------------

After the init sweep a top flop ``phase`` toggles every cycle, starting at 0.
The table below gives, for each memory and each phase, the client of each
port. No client uses a port more than once a cycle.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Memory
     - Read, phase 0
     - Read, phase 1
     - Write, phase 0
     - Write, phase 1
   * - Tail table
     - E1: arrival
     - E1: arrival
     - E3 of the same arrival
     - E3 of the same arrival
   * - Head table
     - D1: reclaim op, else request, else buffer drain
     - D1: request, else buffer drain
     - write register of the same op
     - write register of the same op
   * - Ring table
     - writeback, else rewind, reclaim probe or close check (chosen a cycle
       ahead)
     - rewind, else reclaim probe, else close check, else prefetch
     - prefetch, probe, close check or rewind decide
     - writeback, probe, close check or rewind decide
   * - Links
     - D2: link of the block D3 will hold
     - D2: link of the block D3 will hold
     - prefetch append
     - relink append
   * - Deficit D, P
     - group refresh
     - pick (S1)
     - D: departure, P: fetch (S2)
     - D: departure
   * - Count file
     - E1 of the tail read
     - E1 of the tail read
     - E3 of the same arrival
     - E3 of the same arrival
   * - Close copies
     - C1: close
     - C1: close
     - with the tail table and count file
     - with the tail table and count file
   * - Limit file
     - E1 of the tail read
     - E1 of the tail read
     - none
     - read of index ``4k+3`` issued in the cycle before
   * - Read address file
     - choice of the next read again
     - choice of the next read again
     - none
     - prefetch issue of the cycle before
   * - Free list
     - word refill as needed
     - word refill as needed
     - word spill as needed
     - word spill as needed
   * - Writeback FIFO
     - word refill as needed
     - word refill as needed
     - word spill as needed
     - word spill as needed

The free list takes at most 1.5 ids a cycle out (an arrival and half a fetch)
and 1.5 in (a consumed block, half a written block), which is 0.6 words a
cycle on two single-port banks. The writeback FIFO takes up to two entries
in a cycle (a completed block and a closed one), at most one a cycle on
average, because every block takes an allocation, and half an entry out,
0.75 words a cycle. Both fit with room. A word spill takes its bank ahead of a
refill, because at two pushes a cycle the tail buffer of 3 entries must
spill in every cycle. Consecutive words alternate banks, so a refill that
waits finds its bank free in the next cycle.

The four traffic patterns below load every memory hardest. "Fits" means the
ports above carry the pattern at one cell in and one cell out a cycle. The
slice banks are judged per bank, where a read takes the bank and a write
waits in that bank's 6-entry staging (section Slice bank schedule).

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Memory
     - One hot queue
     - Two queues alternating in one bank
     - Sweep of distinct queues of one bank
     - 1,024-queue round robin
   * - Tail table
     - fits, one row every cycle, forwarded E2 and E3 rows
     - fits, two lanes of one row, whole-row forwarding
     - fits, the pair migrates rows
     - fits
   * - Head table
     - fits, write register row forwarded to D3
     - fits, whole-row forwarding (decision M1)
     - fits
     - fits
   * - Ring table
     - fits, writeback and prefetch on one row in alternate phases
     - fits
     - fits
     - fits, a writeback every phase 0 slot
   * - Links, deficit banks, count and limit files, close copies, read
       address file
     - fits
     - fits
     - fits
     - fits
   * - Free list, writeback FIFO
     - fits
     - fits
     - fits
     - fits, the FIFO grows by 512 in the first 1,024 cycles
   * - Slice banks
     - fits, four streams (arrival, writeback read, fill, departure) over
       ``BANKS`` banks, 0.33 accesses a bank a cycle at 12 banks
     - at capacity, 0.5 writes and 0.5 reads a bank a cycle; a departure on
       the same pair is held, and a fill that could overflow is read again
     - one write a cycle on bank ``2p`` when consecutive allocations come
       from one pair; reads of that bank wait and its fills are read again
       until the writes stop
     - fits on average, 0.33 accesses a bank a cycle

The free list is filled at init in bank-pair order, so consecutive
allocations start out spread over every pair. Frees later return in traffic
order, so the slice bank load depends on history.

Slice bank schedule
-------------------

Each slice bank takes one access a cycle. The access of cycle ``s+1`` is
chosen in cycle ``s`` from the commands in the slice command registers, in
the order below.

1. The departure read of the bank.
2. The head of the writeback read queue of the bank's cell, when it names
   this bank and the staging holds at most three writes at the start of
   cycle ``s`` and held at most three at the start of ``s-1``.
3. The oldest staged write.

The arrival and fill writes of cycle ``s`` enter the staging at the end of
the cycle, arrival first. A bank that is not read therefore writes in every
cycle in which its staging holds a write, and its staging grows only in a
cycle that brings it both an arrival and a fill. Fill beats of one bank are
at least two cycles apart, because the two beats of a response come on
consecutive cycles and go to the two banks of a pair.

Arrivals are never held, so reads and fills give way instead. A writeback
read waits in its queue, the top holds a departure in D3 while its bank
could overflow or while a writeback read of the bank has waited (below), and
the prefetch refuses a fill that could overflow its bank and reads the block
again (section HBM reads and fills). The staging mirror
(``htc_staging_mirror``) applies the schedule above to the commands in the
top's slice command registers, one cycle before the slices do, so in every
cycle it holds exactly the staging count and the access that each bank will
have in the next cycle. The four slices get the same commands and keep the
same counts.

For a departure decided in D3 in cycle ``d``, the command is in the slice
command register in ``d+2`` and reads the bank in ``d+3``. In ``d-1`` the
mirror sees the commands that the slices register in ``d``, so it knows the
staging count ``c`` at the start of ``d+1`` and whether the bank writes in
``d+1`` (``w``). Let ``R = c - w``. The writes registered in the slices in
``d+1``, ``d+2`` and ``d+3`` are unknown: at most three arrivals and two
fills. The
bank may not drain in ``d+2`` (a departure decided in ``d-1`` or a writeback
read) and does not drain in ``d+3``, so after the departure's read the
staging holds at most ``R + 5`` writes. The mirror therefore registers a hold
for the bank in ``d-1`` when ``R`` is 2 or more, and D3 treats a held
departure as a miss: the request stays at the head of the request FIFO and
is decided again when it replays, three cycles later at the earliest.

A writeback read decided in cycle ``s`` finds at most three writes staged
at the start of ``s``. In ``s`` and ``s+1`` at most two arrivals and one
fill come and the bank drains in neither, so the staging holds at most six.
The read also waits in the cycle after one in which the staging held four
writes, so that a staging that drains after a run of writes comes down to
one write before reads take the bank again (see the hot spot below).

The mirror also registers a hold for every bank named by a writeback read
that is still in its copy of a read queue after the cycle and was stored
there at least two cycles before it. In slice cycles, a read whose
command is in the slice command register in cycle ``t`` and is not chosen in
``t`` to ``t+3`` holds the departures decided in D3 from ``t+3``.
Departures decided up to ``t+2`` take the bank in the choices of cycles up
to ``t+4``, so a read that waits only for departures is chosen in ``t+5``
at the latest, within the 8 cycles that the write port's lag covers
(section Writeback pipeline). The hold starts after a read's first cycles
of waiting, because every hold costs a departure replay. The hold ends in D3 in the cycle in which the read is
chosen, and the held request is decided again three cycles later. Reads
behind the head of a queue hold their banks in the same way, so a read that
reaches the head late meets no departure decided after its own ``t+1``.

In ``d-1`` the mirror also registers a fill room flag for each bank whose
``R`` is 4 or less. The prefetch decides a fill command in ``d`` with that
flag, and the command is in the slice command register in ``d+2`` and
enters the staging at the end of that cycle. A fill that enters at the end
of cycle ``s`` therefore finds at most four writes left after the bank's
access of ``s-1``.

Let ``b(s)`` be the writes that a bank keeps staged after its access of cycle
``s``, so that its staging holds ``b(s)`` plus the arrival and the fill of
``s`` at the start of ``s+1``. The table below gives, in slice cycles, when
the schedule admits each access of a bank.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Access
     - Admitted when
   * - departure read in ``s``
     - ``b(s-2)`` is at most 1 and no writeback read of the bank holds it
       (departure hold)
   * - writeback read in ``s``
     - the staging holds at most three writes at the start of ``s-1`` and
       of ``s-2``
   * - fill write entering at the end of ``s``
     - ``b(s-1)`` is at most 4 (fill room flag)
   * - arrival write
     - always

These rules keep every staging within its six entries under any arrivals
and any order of responses, for the two reasons below.

1. A fill in ``s`` has no fill of its bank in ``s-1``. If the bank writes in
   ``s``, ``b(s)`` is at most ``b(s-1)``. If it is read in ``s``, its
   admission left at most three writes after ``s-1``. Either way ``b(s)`` is
   at most 4, and with the arrival of ``s`` the staging holds at most six.
2. A bank that writes in ``s+1`` keeps at most five writes after it,
   because it held at most six at the start of the cycle. A bank read in
   ``s+1`` by a departure had ``b(s-1)`` at most 1, and the cycles ``s-1``
   and ``s`` bring at most two arrivals and one fill, so ``b(s+1)`` is at
   most 4. A bank read in ``s+1`` by a writeback read held at most three
   writes at the start of ``s``, and cycle ``s`` brings at most one
   arrival and one fill, so ``b(s+1)`` is at most 5. ``b`` therefore never
   exceeds 5, and by reason 1 it is at most 4 in every cycle that brings a
   fill, so every arrival finds a free entry.

A flag at five writes would let a fill and an arrival meet ``b(s) = 5`` in
one cycle and stage seven. Arrivals alone never stage more than four writes
in a bank. The mirror asserts in every cycle that its copy of each staging
takes every write (``mirror_staging_full``) and that every fill command
goes to a bank whose flag was set (``mirror_fill_room``).

Under a hot spot of one write a cycle the first reads
raise the staging to three writes, and the bank's departures are then held
until its writes stop, with every later request waiting behind them. Its
writeback reads wait too, and the writeback issue stops when six of them
wait in the bank's read queue (section Writeback pipeline). Once
the bank receives no more writes, it drains one write a cycle down to one,
because no read takes it at four writes or in the cycle after, so the
staging hold ends within 6 cycles of the last write command in the slice
command registers. The reads that waited through the hot spot hold the
departures until they are chosen, one a cycle from then on, and the six
that a queue holds are chosen within 12 cycles of the last write command.
The held request then issues at its next decision. A writeback read that
comes later and meets a departure of the bank can hold the next departure
again, as above. A run of one arrival a cycle into
bank ``2p`` lasts at most 1,024 cycles, because each of those arrivals opens
a block for a queue that had none. A run into bank ``2p+1`` completes open
tail blocks of pair ``p``, and lasts as long as the traffic manager sends to
such queues, up to 256 cycles for the pair's blocks. While a run holds five
writes in the bank after its access, the bank's fills are refused and their
blocks are read again until the run ends.

Pipelines
=========

Enqueue
-------

The enqueue pipeline has four stages for an arrival and three for a close.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Stage
     - Work
   * - E0
     - port registers, arrival buffer index (count of 0 to 4 that wraps,
       identical in the slices)
   * - E1
     - tail table, count file and limit file read for the arrival, and its
       ``closed`` flag looked up
   * - E2
     - decide (complete, open, drop) with the ring reservation check,
       allocate, push to the writeback FIFO
   * - E3
     - arrival command to the slices, tail table and count file write,
       ``enq_drop`` register
   * - C1
     - close register; its tail lane and count are read from the close
       copies, and its ``closed`` flag is looked up
   * - C2
     - decide, push the half block to the writeback FIFO's second port
   * - C3
     - ``closed`` flag set

An arrival takes the tail table and the count file in every cycle, so a
close uses neither. Every write of either is made again to its close copy,
whose read port serves the closes alone. A close writes no table. It sets
the queue's ``closed`` flag instead, and an arrival of a flagged queue reads
the stored tail as absent and the stored count as holding one reservation
more than the queue uses, the one of the half block, which never takes a
ring entry. The next arrival of the queue that gets a block allocates on
that reservation without the ring check and clears the flag. A dropped
arrival leaves the flag set. A close that finds the flag set does nothing.
Each flag is written a cycle after its decision, and both lookups forward
the updates on the way.

An arrival of the same queue that decides in the close's C1 cycle, whose
table write the copy read misses, or in its C2 cycle, cancels the close. An
arrival that decides one cycle before C1 or earlier has written the copies
before the read. Taken after that
arrival, the close would find the tail completed, or still absent when the
arrival opened it, and would do nothing, so the outcome is that of either
order. The dequeue sees a cancelled close as a refused one (section Half
tail blocks). Under any arrivals a close is decided two cycles after the
ring pipeline passes it.

An arrival command leaves in E3 and names its data in the slices' 8-entry
arrival buffers. The TM asks for a cell only 8 cycles after its arrival, so
the cell is in the tail table or beyond by then. Every ``enq_drop`` pulse
comes 5 cycles after its ``enq_valid``, because the TM tells drops of one
queue apart only by their time.

The count file is written in E3, in the cycle in which the next arrival
reads it in E1, and that read returns the old word. An arrival right behind
one of the same queue therefore takes ``A[9:2]`` from the one ahead.
``A[1:0]`` travels in the tail row, which the migrating pair forwards.

Dequeue
-------

A request accepted at clock edge ``k`` on an empty request FIFO, with its head
block filled and its bank not held, gives ``deq_valid`` in the cycle after
edge ``k+7``.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Cycle after
     - Work
   * - ``k``
     - port register; D1, head table read of the request FIFO head or of a
       buffer drain
   * - ``k+1``
     - D2, row data; new-first-block buffer search by ``qid``; link read of
       the block that D3 will hold; ``half``, ``linkvalid`` and busy tags of
       the head looked up
   * - ``k+2``
     - D3, decide with the row forwarded from the write register, on the
       looked-up state of the table head or the state of the forwarded head
       from the op ahead; take the link read data
   * - ``k+3``
     - write register writes the head table row; consumed block freed;
       departure command at the slice pins; head list clear at the ring
       pipeline
   * - ``k+4``
     - slice command register
   * - ``k+5``
     - bank read (or staging bypass)
   * - ``k+6``
     - read crossbar
   * - ``k+7``
     - departure output register; ``deq_valid`` and ``deq_qid`` from top
       registers aligned to it

A request that misses stays at the head of the request FIFO and is replayed.
The requests behind it in D1 and D2 are discarded and reissued, while buffer
drains and reclaim ops go on, because they do not depend on the order of the
requests. A drain discarded with them would leave a request that misses while
the buffer is full replaying for ever, because its own fetch waits for a
buffer entry (decision M4). A departure whose bank the staging mirror holds is replayed
in the same way (section Slice bank schedule). A one-cell block
that follows a consumed block of the same queue back to back finds its link
read for the wrong block and is replayed once. Departures
are counted in ``dep_count``, except cells of half blocks and relinked blocks.

D3 looks up no block state itself. D2 looks up ``half`` and ``linkvalid`` of
its head, with the block state writes still in their write registers, and
the tags whose read is outstanding for it. D3 drops the tags that were
released since and adds a link written in the cycle before (decision M2). An
op right behind one of the same queue takes its head from the write
register, and the op ahead passes on the state of that head: its own head's,
or, when it consumed its head, the state of the linked block, looked up from
the link read data or taken from the block initialization of the cycle
before. A tag taken in between never names a head, because a fetched block
is appended in the cycle of its read issue.

When D3 consumes a queue's last block, its clear of ``hl_busy`` reaches the
ring pipeline from a register in the next cycle. An append to that queue
in the decision cycle still links from the freed block (late link). The link
write register shows it in the next cycle, and the dequeue then writes the
appended block as the queue's head from its write register, with offset 0,
and drops the clear, so the list stays busy with the appended block as head
and tail (decision M11). An op of that queue right behind finds no head in
the write register and is replayed.

Dequeue lookahead
-----------------

The requests that wait in the request FIFO (the window, at most
``DEQ_OUTSTANDING``) are looked at one a cycle, from the oldest to the newest
and round again. A request that enters the FIFO is looked at in the next
cycle, ahead of the round, and the round then starts again from the oldest
entry. Each look reads the entry's queue from the FIFO, then its
``hl_busy`` flag and the buffer pushes of the last two cycles into a
register, and acts in the cycle after. An entry whose list is empty and on
which nothing is on the way is acted on once, until a later look finds its
list busy again.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Action
     - Rule
   * - Eligibility
     - set for the queue through the port that the writeback accepts use,
       in a cycle without an accept; the starving oldest request goes first
   * - Close request
     - the entry is marked empty. A mark is served once, oldest entry
       first (the slots from the FIFO head to the wrap ahead of the slots
       below the head), when the look has found the list empty twice, or at once when
       no reclaim has been under way for 3 cycles, because while reclaims
       run most such lists are given a block before the second look and a
       close check takes a ring slot. These closes reach the ring in cycles
       with ``phase`` high, so it checks them in the idle writeback slot
       after, and they go at most one every 2 cycles. A close, the oldest request's too, waits while the ring holds one (``close_busy``),
       except when no reclaim has been under way for 3 cycles and no probe
       request leaves in that cycle, because the ring then checks the one it
       holds in that cycle or the next. The oldest request goes first
       (section Half tail blocks), and its close also serves the mark of
       its entry. A mark is cleared when a look finds the
       list busy, when a block is pushed to the new-first-block buffer for
       the entry's queue, and when the slot takes a new request
   * - Steer
     - the queue becomes ``starving_qid``, and ``starving_valid`` is held while
       a look found an empty list in the last 20 cycles and the reserve held
       the prefetch or a reclaim was under way in the last 63 cycles
   * - Reclaim
     - reclaims run for 255 cycles after a look found an empty list
       (section Prefetch reserve and reclaim)

Because the looks move on every cycle, the steer takes the empty lists of
the window in turn, and the HBM reads of several requests are in flight while
the oldest waits. A look is two cycles old when it acts, so it can act on a
list that has just been given a block, which costs a pick slot or an
eligibility set and no more.

Ring pipeline and appends
-------------------------

A pick made at cycle ``t`` (phase 0) reads its ring entry at ``t+1``, decides at
``t+2`` and writes the entry at ``t+2``. A writeback operation reads at a phase 0
cycle and decides and writes one cycle later. Each operation writes one cycle
after its read, so the migrating pair keeps the ring table coherent without
forwarding.

A prefetch issues when ``R != W``, the block at ``R`` is not in the in-flight
write FIFO, a credit and a tag are free, free blocks exceed ``RESERVE`` plus
the blocks that arrivals may still take, the queue is not locked by a reclaim, the
read stage is free, the new-first-block buffer has room (below), and the pick
is still valid.

A block is appended to queue ``q`` in the decide cycle. If ``hl_busy[q]`` is set
and no clear of ``q`` from the dequeue arrives in the same cycle, the
link of ``hl_tail`` is written and its ``linkvalid`` set. Otherwise the block
goes into the new-first-block buffer and ``hl_busy[q]`` is set. ``hl_tail``
becomes the new block in both cases. The clear arrives one cycle after the
dequeue's decision, and an append in the decision cycle itself is a late
link (see Dequeue). An append to a busy list still needs a
free buffer entry, and an append to an idle list needs two, because the list
can empty in the cycle of the append (decision M5).

The new-first-block buffer is searched by ``qid`` in D2. Its entries drain
into the head table through the dequeue pipeline (D1 read, write register) in D1
slots that no request takes. When it holds 12 or more entries, every other D1
slot goes to a drain (decision M4).

HBM reads and fills
-------------------

A prefetch issue loads the read stage with the block's HBM address and a free
tag. The read moves to the output stage at the east edge when that is empty,
and ``hbm_rd_valid`` stays high until ``hbm_rd_ready`` accepts it. A read is
issued only while the credit count exceeds the reads held in the two stages.
The address is written into the read address file (``fakeregfile_64x64``,
one word a tag) in the cycle after the issue. The tag stays busy from the
issue until all four slices report the fill of the block's cell 1, and the
dequeue treats a block whose tag is busy as not filled.

A tag's response is due from the cycle after its read is accepted until its
cell 1 beat. A cell 1 beat belongs to the response only right behind the cell
0 beat of the same tag that found the response due. A beat whose tag has no
response due, among them a beat in the very cycle of the acceptance, sets
``ERROR[3]`` and is dropped, and so does a cell 1 beat without that cell 0
beat right ahead of it, whose response stays due for the read's own beats. A
due beat is registered, its block is looked up by tag, and its fill command
(slot, tag and capture entry) is registered in the slice command register of
the top in the next cycle.

A beat is refused, and no fill command is sent for it, when the fill room flag
of its bank is clear (section Slice bank schedule). The cell 1 beat behind a
refused cell 0 beat is refused too, so a cell 1 beat is written only right
behind the written cell 0 beat of its own tag. A refused cell 1 beat may
follow a cell 0 that was staged, which the read again writes once more with
the same data. After the cell 1 beat of a refused response the tag is marked
for a read again. It stays busy, because no slice reports a fill, so the block
stays not filled and no other read takes the tag.

Reads again go ahead of issues. While one is marked, ``rd_issue_ok`` is low,
and the read again takes the read stage under the same credit rule, with
its tag and the address read from the address file in the cycle before. It
needs no free tag, so reads again go on with every tag busy. Its response is
treated like any other and may be refused again. A read again is sent only
after both beats of the response before it have arrived, as the tag rule of
the interface specification asks.

The ring slot of a refused block is not written again before its read
again. The cells of a refused block count against the queue's ``LOOKAHEAD``
until they depart, so the queue fetches at most one more block meanwhile,
and the block lies in one of the two slots before the highest read index
``R'`` that the queue has reached (a rewind can step ``R`` below it, see
section Prefetch reserve and reclaim). The enqueue has returned the
reservations of ring indices below ``4 x floor(R'/4)`` at most. A block is
written only while it holds its reservation, and every block written from
that index up to ``W - 1`` still holds its own, so a write of index ``W``
finds ``W - R'`` at most ``RING_HELD - 1`` = 1,021 and never reaches the two
slots before ``R'``. This is why ``RING_HELD`` is one below the ring's 1,023
usable entries.

Writeback pipeline
------------------

A writeback issued in the ring's decide cycle ``c`` (phase 1) gives its beats
on the HBM write port in cycles ``c+6`` and ``c+7`` when nothing delays it.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Cycle
     - Work
   * - ``c-1``
     - ring read of the writeback FIFO head, taken only while at most 7 beats
       and the late beats (below) are in flight
   * - ``c``
     - decide; issued only while at most 6 beats and the late beats are in
       flight and the read queues have room (below); in-flight write FIFO
       entry
   * - ``c+1``, ``c+2``
     - cell 0 and cell 1 read commands at the slice pins
   * - ``c+2``, ``c+3``
     - slice command register, head of that cell's read queue
   * - ``c+3``, ``c+4``
     - bank read, unless a departure takes the bank
   * - ``c+4``, ``c+5``
     - read data into that cell's side of the output FIFO
   * - ``c+6``, ``c+7``
     - output stage, ``hbm_wr_valid``; the last beat's acceptance frees the
       block and makes the queue eligible in the cycles after

Cell 0 of every block is in an even bank and cell 1 in an odd bank, so each
cell has its own read queue, served in order. A departure read takes its bank
first, and a writeback read that finds its bank taken, or its bank's staging
holding four writes or more or having held four in the cycle before, waits
in its queue.
Each queue is offered one read every two cycles and can serve one a cycle, so
a read held back is caught up in the cycles after. The output FIFO keeps
the beats of each cell in order and gives cell 0 and cell 1 in turn. An
empty output stage starts a block only when both of its beats are in.

A block that finds its slice idle, with no beat in the output FIFO or its
stage and no writeback read queued or in a bank's access, leaves the output
stage ``SETTLE`` = 7 cycles later than its reads allow: the stage may take
its cell 0 beat from the tenth cycle after the cycle in which the cell 0
read command is in the slice command register. While writebacks follow one
another, as they do at line rate, the slice is not idle again, so the
write port runs 7 cycles behind the issue and every beat waits 8 cycles
in the FIFO. A read held back up to 8 cycles then still reaches the stage
in time. A read held back longer costs a cycle on the write port, and the
port stays that cycle behind while the load lasts, because it carries one
beat a cycle, the writeback's own rate.

No register stands between the read crossbar and the output FIFO. One there
would move every beat a cycle later on the write port and would take away
the cycle in which a held-back read is caught up. The path from a bank's
macro output to the output stage therefore takes one cycle, from bank 0 or 1
at the west end of the slice to the stage at the east edge. In every bank
the macro's data joins the crossbar in the chain's own gate, and the
stage's data select is formed from registers alone. ``wb_ready`` drives the
stage's valid flag and cell bit, the two read pointers and one load select
for each 16 bits of the data word, each with its own copy of the valid flag.
The data word has no clock gate, because a gate's enable is due before the
clock reaches the gate, ahead of the registers behind it.

Beats in flight, from the issue to their acceptance, are counted in the top.
With no settle and no late read, 6 beats are in flight at the decide. A
cycle in which the top's write stage holds a due beat (6 cycles after its
issue for cell 0, 7 for cell 1) while the slices' output stage is empty is
a late beat: a cycle of a settle, or of a read held back beyond the port's
lag. The port then runs a cycle behind, and one more beat is in flight at
every later decide. The top counts late beats up to 8, and the issue and
the ring read allow that many beats more, so the seven of a settle and one
late beat more stop no writeback issue, and a further one does. The count
clears in the first cycle in which the stage holds no due beat. A beat held
by ``hbm_wr_ready`` is in the output stage and is never late, so a stalled
write port adds no room. A slice is idle only when every beat has been
accepted and no read of it is left, so a settle always starts after the
count has cleared.

The departure hold for waiting writeback reads (section Slice bank
schedule) lets a read wait for departures until ``t+5`` at the latest, five
cycles after its command is in the slice command register in ``t``, and a
read chosen by ``t+8`` is in time. A read also waits while its bank's
staging holds four writes or more, or held four in the cycle before, which
is bounded only by the arrivals. The staging falls by one write in every
cycle in which the bank takes no read and no write command, so a read that
finds it high waits until the bank has had enough such cycles.
A bank that takes an arrival in every cycle has no access left for a read
under any schedule, so its writeback reads wait, and the write port loses
slots, for as long as those arrivals last (section Slice bank schedule, hot
spot; limitation L3). Under the uniform line-rate load of bench test
``wb_line_rate`` every writeback slot holds a block.

A writeback is also issued only while the staging mirror's copy of the read
queues, at the decide, leaves room for its reads: at most 5 reads of cell 0
and 4 of cell 1 wait, because the cell 1 read of the writeback before is
still on its way to the copy. Each read queue therefore holds at most 6
reads.

At most 16 beats are in flight after an issue, and they belong to at most 8
blocks. The output FIFO holds them with ``wb_ready`` low: the cell 1 side
holds 8 behind a cell 0 in the stage, and the cell 0 side 7 behind a cell 1.
While the stage waits for a block's cell 1 beat, that read and the cell 1
reads behind it are in the slice's cell 1 queue or on their way from it, at
most 7, so the cell 0 side holds at most 7. The 8-entry in-flight write FIFO
holds the blocks until each last beat is accepted.

A completed block at the FIFO head waits only for room on the write port, for
the read of its ring slot to be accepted, and, while a reclaim locks its
queue, for the end of the lock when its write would fill the ring. A lock
ends at the rewind, or without one when the reclaim finds another list, and
the write then fills the ring as any write may. A half block waits
only for room in the new-first-block buffer. None of these waits for a
departure, so a block that the oldest request needs always reaches the
ring. The exception is a queue whose ring a reclaim has left full
(interface specification, section Enqueue rules). Any other write of a
locked queue goes ahead, because at line rate the write port carries
exactly one block every two cycles and a slot given up is never made up.

The ring gives a writeback slot to a reclaim or close op only when it
finds, a cycle ahead, that the FIFO's head buffer will offer no block in that
slot. The head buffer is then empty, or its head will still find no room for
its read after the beat that ``hbm_wr_ready`` may accept in between. A block
that enters an empty FIFO in the cycle of that choice can therefore lose the
slot to the side op, which costs at most one block of backlog, since the
FIFO is then no longer empty. This path takes ``hbm_wr_ready`` into the ring
pipeline's ``side_next`` register, so it is timed from the port's 650 ps.

Replenish loop
==============

The loop picks every two cycles and has four register stages from one pick to
the pick two later.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Work
   * - ``t``
     - S0, pick register: highest level at or above 2 present among the
       group maxima; among groups with it, the first at or after a rotating
       pointer; the previous pick's group offers its runner-up when its
       maximum is the previous pick's queue
   * - ``t+1``
     - S1, the group's words of banks D and P, read at ``t``; the departures
       of ``t`` and ``t+1``, and the P update and the eligibility events of
       ``t``, are taken in
   * - ``t+2``
     - S2, words registered; ``pick_ok`` when the deficit is at least 2 and the
       queue is eligible; on a prefetch issue, ``P[q] += 2`` by mask
   * - ``t+3``
     - S3, new group maximum, runner-up and their lanes into flops
   * - ``t+4``
     - seen by the pick

The deficit is ``(LOOKAHEAD + D[q] - P[q]) mod 16``. Fetched-but-not-departed
cells never exceed ``LOOKAHEAD``, so the value stays in 0 to 4 and never
wraps (a reclaim keeps this, see the prefetch reserve and reclaim). A pick therefore sees the update of the pick two before it, and the
pick in between could choose the same queue on a stale maximum. The rule for
the in-between pick is that it never takes the previous pick's queue. Each
group keeps, beside its maximum, its runner-up (the largest deficit of its
other lanes, thermometer coded) and the lane of each. Deficits never exceed
``LOOKAHEAD``, so the maximum and the runner-up keep only levels 2 to
``LOOKAHEAD``, and the pick ORs three columns of 64 bits. For the pick after a
pick of queue ``q``, the group of ``q`` offers its runner-up in place of its
maximum when its maximum's lane, as the flops hold it then, is ``q``. A run
of candidates in one group, as a TM sweeping consecutive queues leaves, is
then picked every two cycles instead of every four. The in-between pick reads
its group in the cycle in which the previous pick writes its P update, so S1
takes that update, and the eligibility events of that cycle, from S2 in place
of the bank word. A pick that cannot issue (no credit, no reserve, no accepted
block) is cancelled and costs nothing. Departure events write D by mask in their own cycle and mark
the group dirty. Cycles in which no pick reads the banks refresh one dirty
group, round robin. A testbench assertion checks that every pick's update is
visible to the pick two picks later.

While requests of the window find their lists empty and the prefetch is held
by the reserve, the block that a reclaim frees must reach one of them,
because every later request waits behind the oldest. The loop therefore
steers its picks to those queues. It takes the inputs below.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Signal
     - From
     - Meaning
   * - ``starving_valid``
     - dequeue
     - a request of the window found its queue's head list empty with no
       block on the way, while blocks are short (section Dequeue lookahead)
   * - ``starving_qid``
     - dequeue
     - the queue of the request found last, which changes as the lookahead
       moves on
   * - ``reserve_low``
     - ring pipeline
     - the prefetch is held by the reserve

The steer is armed when ``starving_valid`` meets ``reserve_low`` and stays
armed while ``starving_valid`` holds. While it is armed, each pick slot takes
``starving_qid`` in place of the pick, except right after a pick of the same
queue, and ``pick_ok`` is withheld from every pick that was not forced and is
not of that queue, so the freed blocks wait for the window. The queue that is
forced is registered together with the force, so the in-between rule is
checked against the queue that enters the pick register, and the forced mark
travels with the pick to S2. A forced pick passes S1 to S3 like any other,
so its deficit, eligibility and group maximum are handled as usual. A pick
of ``starving_qid`` that issues or finds the queue ineligible or with a
deficit below 2 stops the steer while ``starving_qid`` stays the same and the
queue is not made eligible again, so a queue whose cell has not reached HBM
cannot hold the fetches of every other queue. The forced queue enters the
pick register through a multiplexer whose select is a flop, and the loop
keeps its four stages.

Protocol models
===============

Two Murphi models check the protocols before and alongside the RTL. ``make
model`` generates each with ``rumur``, compiles it with ``-O2 -mcx16`` and runs
it on two threads. ``make model-faults`` runs the designs that the decisions
below rejected and three faults of the ring reservations, and passes only if
each fails.

What is checked
---------------

Both models check the same four properties.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Property
     - Check
   * - Ownership
     - every block is on exactly one list (free, tail, writeback FIFO,
       write in flight, head list), and a block is allocated only off every
       list
   * - Data
     - every departure reads the cell of the requested queue and sequence
       number (message model) or the expected block and offset (pipeline
       model), and the departure count is not lost
   * - Order
     - cells of a queue depart in arrival order, skipping dropped cells
   * - Progress
     - from every state the model can reach a state where every cell has
       departed or been dropped (message model) or every request has
       departed (pipeline model); the message model also fails on a state
       with no enabled rule before that

The message model also checks the ring reservations. A queue's reservation
count must equal, modulo the ring size, its ring write index plus its open
tail block and its full blocks waiting for writeback. A message that a state
does not expect (a response, a fill-done or a write acceptance for a block in
another state) fails an assertion. So do a completed block that finds its
ring full at the writeback slot, because without a reclaim the writeback
never waits for a ring entry, and a half block at the writeback slot whose
ring is not empty or whose list ends in a fetched block, because a half block
never waits there.

Message model
-------------

``model/htc_messages.m`` follows the cells of two queues through tail,
writeback FIFO, write in flight, HBM ring, read in flight, head list and
departure, with closes, relinks, drops and the TM's request rule. Any
waiting request whose list is empty sends a close, once until a block comes
to that list, and the ring's check in the same step passes it on with the
ring write index plus one while the ring is empty. The close makes a half
block only at that reservation count. Units
act atomically and in any order, so every interleaving of their messages is
explored. A read response and its fill-done are one step. No rule reads the
cells of a block before its fill is done, so this leaves out only the states
in between, which no other rule can tell apart. The slices are taken to apply
commands in command order, which their staging bypass provides.

Every allocation takes a ring reservation, and an arrival that needs a block
while its queue holds ``RING_HELD`` reservations is dropped by the drop rule.
A close that makes a half block returns its reservation. Reservations come
back a group at a time when the read index passes the last index of a group.
The final revision's relink of full blocks (``CUT_THROUGH``) advances the
write and read indices together, so it returns the reservation as a read
would.

Two queues of four cells hold at most two reservations each, one short of
the limit on a ring of four entries. The full-ring drop is therefore reached
with one queue of eight cells, and with two queues on a ring of two entries,
where a queue at its limit runs beside the traffic of the other. In these
configurations the enqueue sees a group's return at any later step
(``LATE_RETURN``), which stands for the limit file written a cycle after the
read. The one-queue configurations also reach a close that finds a completed
block of its queue waiting for writeback while the tail is open, and a half
block relinked behind another. The message model runs in the five
configurations below, each with a cover property for every case in its last
column and one for a relinked half block. Requests are those that the TM keeps waiting at once.

.. list-table::
   :header-rows: 1
   :widths: 18 18 18 12 34

   * - Configuration
     - Queues, cells, requests
     - Ring, held, group
     - Revision
     - Also covered
   * - Base
     - 2, 4, 2
     - 4, 3, 2
     - base
     - none
   * - Final
     - 2, 4, 2
     - 4, 3, 2
     - final
     - a relinked full block
   * - One queue
     - 1, 8, 2
     - 4, 3, 2
     - base
     - a close that does nothing while the tail is open, a half block
       relinked behind a relinked half block, every usable ring entry
       written, an arrival that needs a block meeting a full ring, a late
       return holding such an arrival back
   * - One queue, final
     - 1, 8, 2
     - 4, 3, 2
     - final
     - the five above and a relinked full block
   * - Short ring
     - 2, 4, 2
     - 2, 1, 1
     - base
     - every usable ring entry written, the full ring, the late return

The model's sizes are given below with the design's in parentheses.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Parameter
     - Model value (design value)
   * - Queues, blocks
     - 2 (1,024), 6 (1,536)
   * - Cells per queue
     - 4 (8 with one queue), any ``enq_eop`` pattern
   * - Ring entries, ``RING_HELD``, return group
     - 4 (1,024), 3 (1,022), 2 (4), and 2, 1, 1 on the short ring
   * - Tags
     - 2 (64)
   * - ``RESERVE``, ``WB_CAP``
     - 1 (32), 2 (1,024)
   * - Requests outstanding, ``LOOKAHEAD``
     - 2 (16); 4 (4)

Pipeline model
--------------

``model/htc_pipeline.m`` steps the dequeue pipeline (request FIFO, read, decide
and write stages with replay), the head table as a migrating pair, the link register file with
read-before-write in one cycle, ``linkvalid``, ``filled``, ``half``,
``hl_busy``, ``hl_tail``, the new-first-block buffer and the free list one clock
cycle per step. Each cycle the TM may send a request, the ring pipeline may
append a fetched or a relinked block to either queue, and one fetched block
may be filled. Both queues share one head-table row. It has only the stalls
and bypasses of the pipelines section, with D1 and D2 merged into one read stage because
nothing is decided between them, so its decide stage stands for D3 and its
write stage for the write register. It leaves out the replay of a one-cell
block after a consumed block, which only delays a departure.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Parameter
     - Model value (design value)
   * - Queues, blocks
     - 2 in one row (1,024), 4 (1,536)
   * - Blocks appended per queue
     - 3
   * - Request FIFO, buffer entries
     - 2 (16), 1 (16)

Results
-------

The runs below are from ``make model`` on two threads at commit e52487a, on
a shared machine with a load average of 9 to 12. ``make model`` took 6 min
16 s in all and ``make model-faults`` 1 min 9 s. Times are the verifiers'
own, leave out about 15 s of compilation each and vary with the load.

.. list-table::
   :header-rows: 1
   :widths: 30 16 18 12 24

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - Message, base
     - 719,289
     - 2,490,063
     - 76 s
     - no error, cover hit
   * - Message, final
     - 1,312,983
     - 4,620,324
     - 137 s
     - no error, both covers hit
   * - Message, one queue
     - 67,776
     - 220,101
     - 5 s
     - no error, all 6 covers hit
   * - Message, one queue, final
     - 144,048
     - 484,950
     - 10 s
     - no error, all 7 covers hit
   * - Message, short ring
     - 867,552
     - 3,479,981
     - 96 s
     - no error, all 4 covers hit
   * - Pipeline
     - 372,890
     - 2,243,266
     - 26 s
     - no error

The faults below each fail in ``make model-faults``. F1 to F5 are designs that
the decisions rejected, which shows that the models reach the races that the
decisions guard, and each of them is a testbench case. F6 to F8 break the ring
reservations, and each is caught by the check named in its counterexample.

.. list-table::
   :header-rows: 1
   :widths: 8 20 72

   * - Case
     - Fault
     - Counterexample
   * - F1
     - ``row_lane``: the write register forwards its own lane only
     - A request for queue ``4n`` consumes that queue's only head block, a
       relinked half block. A request for queue ``4n+1`` decides in the next
       cycle, while that row write is in flight, and takes lane ``4n`` from
       the table. Its own row write one cycle later puts back the stale lane,
       so queue ``4n``'s head names the freed block again.
   * - F2
     - ``no_steal``: drains use idle D1 slots only
     - The buffer is full with the first block of queue B. The request FIFO
       holds a request for queue A, whose first block cannot be appended
       because the buffer is full, and a request for B behind it. A's
       request replays in every D1 slot, the buffer never drains, and no
       request departs again.
   * - F3
     - ``no_keep``: an append to a busy list ignores the buffer
     - Queue B's last head block is consumed in D2 in the same cycle as a
       prefetch append to B, while the buffer is full with queue A's first
       block. The append must go to the buffer and overflows it.
   * - F4
     - ``close_any``: a close makes a half block without the reservation
       check
     - Queue B's cells 0 and 1 complete a block, which waits for writeback,
       and cell 2 opens a tail block. The TM asks for cell 0, the miss finds
       the ring empty and closes the tail behind the waiting block. That
       block is written, and the half block reaches the writeback slot with
       it in the ring.
   * - F5
     - ``cache_5``: five blocks instead of six
     - Queue B holds a fetched block read up to its offset 1 and a relinked
       half block, and A and B each hold a tail block. One block is free,
       which is not above ``RESERVE``. The TM's two requests for queue A,
       whose block is accepted in HBM, can never be fetched (case 1).
   * - F6
     - ``no_reserve``: an allocation takes no ring reservation (one queue,
       without the reservation count check)
     - Queue A receives eight cells in four full blocks before any read. The
       first three are written and fill the three usable ring entries, and
       the fourth fails the writeback assertion with its ring full (case 2).
   * - F7
     - ``close_keeps``: a close keeps the reservation of its half block
     - A request for queue A's first cell misses and closes A's tail block.
       The count still holds the half block's reservation and fails the
       reservation check. Without that check the lost entry would only drop
       later arrivals of the queue, which no other property sees.
   * - F8
     - ``relink_keeps``: a relinked full block keeps its reservation (final
       revision)
     - Queue A's first full block relinks on its empty ring without
       advancing the write and read indices, and the reservation check
       fails.

Decisions
---------

The models and their counterexamples settled the points below, which the
micro-architecture notes left open or stated differently.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - No.
     - Decision and reason
   * - M1
     - The head and tail tables are read-modify-written a whole 64-bit row at
       a time, so a forwarded write replaces the whole row, not one lane
       (F1). The same holds for the enqueue pipeline's E2 and E3 rows.
   * - M2
     - The link of the block that D3 will hold is read in D2, and the head
       table is written from the write register with the link data.
       ``linkvalid`` is sampled in D3, and the append rule sees the
       dequeue's last-block free one cycle later, so a link in between is a
       late link (M11). A link written in the cycle of its read is taken
       from the link write register.
   * - M3
     - A block is freed in the cycle of its departure command, so a
       reallocated slot is written by a command that follows the read.
   * - M4
     - The new-first-block buffer drains through the dequeue pipeline, and
       takes every other D1 slot when it holds 12 or more entries (F2). A
       miss discards the requests behind it but no drain, as in the
       pipeline model.
   * - M5
     - A buffer entry is kept back for a list whose clear arrives in the
       cycle of its append (F3).
   * - M6
     - A close makes a half block only while the queue's reservation count
       is one past the ring write index that its check read, so that no
       completed block of the queue waits for writeback (F4). A half block
       behind such a block would have to wait at the writeback slot, or in a
       store beside it, for the departures of that block, and those wait in
       request order behind the oldest request, whose block can be behind
       it in the writeback FIFO. Any bounded store deadlocks this way once
       it is full, and a store entry whose relink waits for relinked blocks
       to depart does so too if it takes the writeback slot.
   * - M7
     - A write to a ring slot waits until a read of that slot is accepted,
       so the HBM controller sees a read and a later write to one address in
       acceptance order.
   * - M8
     - Relinked half blocks and, in the final revision, relinked full blocks
       are flagged and their cells are counted in neither D nor P.
   * - M9
     - A reclaim frees one block, the last of the victim's list, because only
       that block's ring index (``R - 1``) is known without reading the list,
       and the ring pipeline locks the victim from the probe to the rewind so
       that no append can land on a freed block or overtake the block that
       will be fetched again, and no write fills its ring. Up to four
       victims are locked at once, each by its own lock. This decision was made in the RTL and is not in either
       model (see below).
   * - M10
     - A close is checked in the ring pipeline against the ring entry and
       the list's busy flag, in a prefetch slot, because the dequeue holds
       none of that state per queue, and the enqueue checks the reservation
       count (M6). A close sent while the ring still held the requested cell
       relinked its half block behind the fetched blocks, out of reach of a
       reclaim, and such blocks held the cache in the bench run ``cache``.
       This decision was made in the RTL. The message model checks the ring
       in the step that sends the close, and it still closes on the queue's
       eligibility, for any waiting request, as the dequeue's lookahead
       does.
   * - M11
     - The dequeue's clear of a list reaches the ring pipeline one cycle
       after the decision, from a register, to keep the decision off the
       append and the new-first-block buffer write. An append in the
       decision cycle links from the freed block. The dequeue takes that
       link from its link write register in the next cycle, writes the
       appended block as the queue's head and drops the clear, so the block
       joins no second list and the buffer takes no entry for it. This
       decision was made in the RTL. The pipeline model still decides the
       clear and the append in one step.

What the models leave out
-------------------------

The message model leaves out credits (they only delay a read), reads again
(they only delay a fill), the slice staging (case 3 is tested on the slice)
and the replenish maxima, whose pick is any eligible queue with a deficit of
2 or more. Its sizes give each queue
room for its full lookahead, so cache exhaustion (case 1, open) appears only
at five blocks (F5). Neither model has the reclaim, its lock or the second
read of a rewound ring entry yet, so F5 still stands for the model. Five
cells per queue on two queues would need seven blocks to stay clear of case
1, and that run takes more than five minutes, so two queues run with four
cells and one queue with eight.

The model keeps one reservation count per queue, modulo the ring size. It
leaves out the split of the count between the tail lane and the count file,
the count forwarded between operations of one queue, and the limit file's
encoding. These are exercised only by the bench's ``ring`` test, which fills
a ring at the design's size. A return group is two entries of a ring of four,
or a single entry on the short ring, so a queue at its limit beside another
queue never waits on a partly read group. The full-ring drop is never reached
in the two-queue configurations on the ring of four, where the writeback
assertion holds because no ring can fill. A rewind steps a read index back
without returning reservations, so in the design a queue reclaimed near a
full ring can hold up the writeback until its block is read again. The
writeback assertion would fail on that case, which the model cannot reach
without the reclaim. The model has no fill refusal or read again either,
so its ``RING_HELD`` keeps only the entry that the write stop needs, and
not the second one that the design keeps for a refused block.

The pipeline model leaves out the ring table, which each operation writes
one cycle after its read, the enqueue pipeline, and credits and the HBM.
Neither model runs at the design's sizes, which would take far more than
five minutes.

Floorplan
=========

The block is about 1.2 to 1, longer north to south. Four slice strips span
the full width, each with its banks in one row facing logic, because every
slice takes data from the west and gives data to the east. The top band lies
between ``u_slice1`` and ``u_slice2``. ``u_slice0`` and ``u_slice1`` are placed
R0, ``u_slice2`` and ``u_slice3`` mirrored about the x axis, so each slice's
command edge faces the top band. The TM interfaces are on the west edge, HBM
on the east, the register port and scan on the south, and the clocks and
resets at the southwest corner. Macros are placed on R0 and MY only.

The main sizes are derived below. ``fakeram_256x128`` is 16.72 by 84.00 um,
``fakeram_256x64`` 16.72 by 42.00 um, ``fakeregfile_128x64`` 8.36 by 33.60 um and
``fakeregfile_64x64`` 8.36 by 28.00 um. A row is 0.27 um, and every macro
has a 2 um halo.

.. list-table::
   :header-rows: 1
   :widths: 26 50 24

   * - Size
     - Derivation
     - Value
   * - Slice core width
     - 12 banks of 16.72 um, 14 halos of 2 um, and the slice's cell area
       without scan (8,097 um2) at 50% of the 84.24 um columns beside the
       banks: ``200.64 + 28 + 2 x 8,097 / 84.24``
     - 420.93 um (420.88 rounded to sites)
   * - Slice core height
     - 360 rows, so that the scanned slice takes about 50% of the rows beside
       and above the banks and their halos
     - 97.20 um
   * - Slice outline
     - core plus a 2.16 um margin on each side
     - 425.25 by 101.52 um
   * - Edge columns
     - west and east port buffers beside the slices
     - 6.48 um each
   * - Channels
     - between ``u_slice0`` and ``u_slice1`` and between ``u_slice2`` and
       ``u_slice3``, at most 12 um
     - 10.80 um
   * - Top band memory row
     - the top's memories in one row, 42.00 um tall with halos above and
       below, ``12 x 16.72 + 11 x 8.36 + 23 x 4`` wide at 23 memories
     - 46.00 um by 384.60 um
   * - Top band
     - the gap between ``u_slice1`` and ``u_slice2``: the memory row in its
       middle and about 21 um of logic rows on either side, which with the
       columns between the memories hold the top's cell area (14,140 um2 at
       placement of the RTL of aa087b8) at about 66%
     - 88.02 um
   * - Top band utilization
     - cells placed in the band over the band less its memories and halos,
       with at least 80% of the top's cell area in the band, so that a band
       too large shows as a low figure and one too small as cells spilled
       into the channels and edge columns
     - 55% to 75%
   * - South rows
     - register port, scan and reset logic below ``u_slice0``
     - 10.80 um
   * - Block height
     - ``2.16 + 10.80 + 4 x 101.52 + 2 x 10.80 + 88.02 + 0.27 + 2.16``, with
       one row spare at the north edge because the slices move up to a track
       to meet their pins
     - 531.09 um
   * - Block width
     - slice outline, two edge columns and a 2.16 um margin on each side
     - 442.53 um
   * - Aspect
     - height over width
     - 1.20 to 1

The band is logic area, not a channel. The channels run between two slices
with no band between them, and carry the top's repeaters, the clock trunk
and the reset tree. Standard-cell utilization is cell area over the core
area less macros and their halos. ``BANKS`` stays at 12 because the measured slice cell area already
gives 1.2 to 1. The outline becomes a goal at RTL freeze and is frozen for the
final revision.

Clocking and reset
==================

Clock
-----

``clk`` enters at the southwest corner and runs in a trunk on M7 and M6 to the
centre of the top band, then to the four slice clock pins (one at the centre
of each command edge) and the top's own sinks.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Budget
     - Value
     - Note
   * - Trunk and top branches
     - 300 ps
     - to the slice clock pin and top sinks
   * - Slice internal tree
     - 250 ps
     - from the slice clock pin
   * - Margin
     - 45 ps
     -
   * - Insertion delay
     - 595 ps max
     - balanced with both neighbours
   * - Skew
     - 100 ps block, 80 ps slice
     - from flat timing

``reg_clk`` is 100 MHz and asynchronous to ``clk``. Only the register port's
toggle handshake and the reset links cross, each through a two-flop
synchronizer.

Reset
-----

Both resets assert asynchronously and deassert through two-flop reset
synchronizers. ``test_mode`` selects the raw port resets. The synchronized
``rst_n`` reaches the top units through three register stages and each slice
through two top stages and one stage inside the slice, so every unit leaves
reset on the same edge and the slices' arrival buffer counters agree with the
top's. After ``rst_n`` the init sweep clears every table, the close copies
and the ``closed`` flags, which have no reset, and fills the free
list in about 265 cycles, and ``enq_ready`` and ``deq_req_ready`` rise when it
ends. ``phase`` starts at 0 in the first cycle after the sweep.

Each reset must be held for at least 40 ns and at least 4 ``reg_clk`` cycles.
That covers the two synchronizer stages of the register-port link reset in the
``reg_clk`` domain (20 ns) with one more edge for the synchronously reset
flops behind it, and far more than the five ``clk`` edges of the clk-domain
reset path.

A reset of the clk domain alone clears all queue state and every slice, drops
``enq_ready`` and ``deq_req_ready`` on its first edge, and loses every cell held
and every HBM transfer in flight. It is therefore asserted only together with
the HBM controller's port reset. It also resets both halves of the register
handshake. A register request that is waiting is sent again after the init
sweep, so the master sees exactly one ``reg_ack``. A reset of the reg_clk
domain alone resets both halves of the register handshake and abandons any
transfer in progress without ``reg_ack``. Registers, queue state and traffic
are not affected.

Power
=====

M8 and M9 carry the top's grid, M7 joins it to the slices' M6 power pins, and
each slice has its own grid on M1, M2, M5 and M6. The 2% static drop is shared
as 0.5% inside a slice and 1.5% at the top, because the drops add along the
path from the bumps to a slice cell. Macro power for IR is taken as below.

.. list-table::
   :header-rows: 1
   :widths: 34 14 18 34

   * - Macro
     - Count
     - Each
     - Total
   * - ``fakeram_256x128``
     - 48
     - 3.0 mW
     - 144.0 mW
   * - ``fakeram_256x64``
     - 12
     - 1.8 mW
     - 21.6 mW
   * - ``fakeregfile_64x64``
     - 3
     - 1.2 mW
     - 3.6 mW
   * - ``fakeregfile_128x64``
     - 8
     - 1.2 mW (taken as 64x64)
     - 9.6 mW

Standard-cell power comes from the workload run's activity and is measured at
sign-off.

Timing budgets
==============

Every path, port and crossing is timed at SS with 5% OCV, 35 ps setup and 8 ps
hold uncertainty, with hold also at FF. The fakeram views are typical only and
take a 10% derate, so every figure that rests on them is an estimate. SLVT
stays at or below 25% of cells at each level. The top's port budgets are the
external delays below, counted from the mean clock arrival at the port
registers.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Interface
     - External delay
     - Note
   * - ``enq_*``
     - 530 ps
     - registered at the west edge (data in the slices' west registers)
   * - ``deq_*``
     - 470 ps
     - ``deq_data`` straight from the slices' departure registers
   * - ``hbm_*``
     - 650 ps
     - ``hbm_wr_ready`` and ``hbm_rd_ready`` pop output stages directly,
       and ``hbm_wr_ready`` also reaches the ring's ``side_next`` register
   * - ``reg_*``
     - 5 ns on ``reg_clk``
     -
   * - scan, ``shift`` mode
     - 5 ns
     - both clocks at 100 MHz
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out`` in ``func``
     - 50 ps
     - token budget that keeps the ports bounded against ``clk``

In ``func`` mode the tester holds ``scan_en``, ``test_mode`` and ``scan_in``
static and does not sample ``scan_out``, so no data crosses these ports at the
functional period. They still take a budget above 0, because every timed port
must have one, and 50 ps is given to them as a token figure.

The slice budgets follow from the top's. Between a top pin and a slice pin the
top spends 40 ps in its edge-column buffer and wire, so a slice data pin's
external delay is the top budget plus 40 ps. ``wb_ready`` also fans out to four
slices, which takes 150 ps more with OCV.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Slice pin
     - External delay
     - Derivation
   * - ``arr_data``
     - 570 ps in
     - 530 + 40
   * - ``dep_data``
     - 510 ps out
     - 470 + 40
   * - ``fill_data``
     - 690 ps in
     - 650 + 40
   * - ``wb_data``, ``wb_valid``
     - 690 ps out
     - 650 + 40
   * - ``wb_ready``
     - 840 ps in
     - 650 + 190, leaving 1,176 - 35 - 840 = 301 ps inside the slice for
       the pop
   * - commands, status
     - 400 ps
     - top channel register clock-to-output, a slice-high M7 run and skew
   * - ``scan_in``, ``scan_out`` in ``func``
     - 400 ps
     - 50 + 350 for the top's port buffer and run between the south edge
       and the slice

Limitations
===========

The cases below are known and not fixed in this revision. Numbers are not
reused. L2 (a full ring that stalled every queue, case 2) is fixed by the
ring reservations, the slice staging overflow that L3 also covered (fills of
a bank pair meeting a run of arrivals into it) by the fill refusal, L4
(closes held under unbroken arrivals) by the close copies of the enqueue
pipeline, L5 (a writeback stall behind deferred half blocks) and L6 (half
blocks closed behind a block waiting for writeback) by the close's
reservation check (M6), and L7 (a refused block's ring slot written again
before its read again) by a ``RING_HELD`` of 1,022 (section HBM reads and
fills).

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - No.
     - Limitation
   * - L1
     - In a round robin over 1,024 queues of five cells each (case 1, bench
       run ``cache``), the blocks above the reserve hold the lookahead of
       only about 240 queues. In the first and third rounds every request
       that finds its list empty waits for a reclaim. Reclaims go one probe
       at a time, and a probe follows the one before about every 6 cycles,
       because the rewind of the reclaim before takes the ring slot ahead
       of it. In the second and fourth rounds more than half of the
       requests need a block that was reclaimed in the round before, and
       each of them waits for its HBM read with at most 15 requests ahead
       of it in the window. The cells of the fifth round are in half tail
       blocks. Each of them takes a close check and the relink of its half
       block in the ring pipeline, so the round passes at most one request
       every 2 cycles. The bench allows 20,000 cycles for the 5,120
       requests. In a copy of the bench with both of its waits lifted, at
       commit e5faa0d, they take 19,560 to 20,020 cycles from random starts
       1 to 8 (``+verilator+seed+N +verilator+rand+reset+2``), so seed 8
       still exceeds the bound, with rounds of 4,823, 4,694, 4,721, 3,726
       and 2,056 cycles. Before that commit, when a miss also discarded the
       buffer drains behind it, they took 19,702 to 20,064 cycles, and
       seeds 3, 5 and 8 exceeded the bound.
   * - L3
     - Fixed bank placement cannot sustain one cell in and one out every
       cycle under a bank hot spot. While a bank receives a write in every
       cycle its departures are held, until at most 10 cycles after the
       last write, and every later request waits. Its writeback reads wait
       as well, and a read that waits more than eight cycles after its
       command can cost the write port a writeback slot, which is not made
       up while the line-rate load lasts (section Writeback pipeline). Its fills are
       refused while the run holds five writes after
       its access, and each refused response is read again, which takes a
       prefetch slot that a new issue would have had (section Throughput).
       A run of one arrival a cycle lasts at most 1,024 cycles into bank
       ``2p`` and up to 256 cycles into bank ``2p+1`` (section Slice bank
       schedule). Bench tests ``hotspot``, ``pair_fills`` and ``refusals``
       (its first stage) load such runs.
   * - L8
     - The slices' settle of 7 cycles (section Writeback pipeline) writes
       every block 7 cycles later while a line-rate load lasts, and with
       the departure hold for waiting writeback reads from a read's fourth
       cycle of waiting, four rows of the table of rates (section
       Throughput) read lower than stated over its 2,380 loads: dequeue 0.6067 over 16 queues in
       turn (random set 13, first request 6,000), prefetch 0.3797 over 32
       in turn (set 9, 6,300) and 0.4159 over 64 in turn (spread set,
       5,800), and dequeue 0.3505 and prefetch 0.2626 to 256 random queues
       (spread set, departure timing, 5,900; also dequeue 0.3540 at set
       11). ``make bench-throughput`` fails on these five jobs. Whether the later writes are what lowers
       these rows was not traced; the lowest figures of a row move by
       several thousandths between neighbouring loads and settles.
