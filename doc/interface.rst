Buchu-SMU interface specification
=================================

Buchu-SMU is the store merge unit of one GPU L1 data cache slice. It takes stores of eight 32-bit
lanes from the load-store unit (LSU), merges them into four banks of 256 sectors of 32 bytes,
answers sector loads with a byte-valid mask, and writes dirty bytes through to L2 on a credit link.
This note specifies what is seen at the ports and registers of the top, ``buchu_smu``. It is the
reference for the testbench and the reference model, and it says nothing of the structure inside.

A sector is addressed by bank (0 to 3) and row (0 to 255). Byte ``p`` of a sector (0 to 31) is
byte ``p mod 4`` of word ``p / 4``. Every byte has a valid bit, which the first store to the byte
sets and which only the init walk clears.

Ports
-----

All ports except the register port are sampled and driven on the rising edge of ``clk``. The
register port belongs to ``reg_clk``, which is asynchronous to ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - core clock in ``func``: 833 ps in the 1.2 GHz grade (release 2.0), 909 ps in the 1.1 GHz
       grade (release 1.2)
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous assertion
   * - ``reg_clk``
     - in
     - 1
     - register port clock, 10 ns, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - register port reset, active low, asynchronous assertion
   * - ``lsu_st_valid``, ``lsu_st_ready``
     - in, out
     - 1
     - store request and acceptance
   * - ``lsu_st_data``
     - in
     - 256
     - lane ``i`` data in ``[32*i +: 32]``
   * - ``lsu_st_be``
     - in
     - 32
     - lane ``i`` byte enables in ``[4*i +: 4]``
   * - ``lsu_st_bank``
     - in
     - 16
     - lane ``i`` bank in ``[2*i +: 2]``
   * - ``lsu_st_row``
     - in
     - 64
     - lane ``i`` row in ``[8*i +: 8]``
   * - ``lsu_st_word``
     - in
     - 24
     - lane ``i`` word of the sector in ``[3*i +: 3]``
   * - ``lsu_ld_valid``, ``lsu_ld_ready``
     - in, out
     - 1
     - load request and acceptance
   * - ``lsu_ld_bank``, ``lsu_ld_row``, ``lsu_ld_tag``
     - in
     - 2, 8, 4
     - sector to read and the tag returned with it
   * - ``lsu_ldr_valid``
     - out
     - 1
     - load response, high for one cycle per response
   * - ``lsu_ldr_tag``
     - out
     - 4
     - tag of the load answered
   * - ``lsu_ldr_data``
     - out
     - 256
     - sector data, byte ``p`` in ``[8*p +: 8]``, 0 where the byte is not valid
   * - ``lsu_ldr_mask``
     - out
     - 32
     - valid bit of each byte
   * - ``l2_wr_valid``
     - out
     - 1
     - one L2 write in this cycle
   * - ``l2_wr_data``
     - out
     - 256
     - sector data, 0 where the byte is not valid
   * - ``l2_wr_mask``
     - out
     - 32
     - bytes that L2 must write, never 0
   * - ``l2_wr_sector``
     - out
     - 10
     - ``{bank, row}``
   * - ``l2_credit``
     - in
     - 1
     - one credit returned per cycle in which it is high
   * - ``l2_drained``
     - in
     - 1
     - high while L2 holds no write of this slice and has no credit return pending
   * - ``reg_req``, ``reg_we``
     - in
     - 1
     - register request and direction (1 for a write)
   * - ``reg_addr``, ``reg_wdata``
     - in
     - 16, 32
     - register address and write data
   * - ``reg_ack``, ``reg_rdata``
     - out
     - 1, 32
     - acknowledge and read data
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - scan controls, 0 in ``func``
   * - ``scan_in``, ``scan_out``
     - in, out
     - 65
     - scan chains, bank ``b`` on ``[10*b+9:10*b]``, spine ``clk`` chains on ``[63:40]``, the
       ``reg_clk`` chain on ``[64]``

Store link
----------

A store is transferred at a rising edge where ``lsu_st_valid`` and ``lsu_st_ready`` are both high.
The LSU holds a request unchanged until it is transferred, except while ``rst_n`` is low. The slice
can take one store per cycle.

Lane ``i`` is idle when its four byte enables are 0. An idle lane writes nothing, whatever its
other fields. An active lane writes byte ``j`` of its data (``lsu_st_data[32*i + 8*j +: 8]``) to byte
``4*word + j`` of sector ``(bank, row)`` for every ``j`` with ``lsu_st_be[4*i + j]`` set, and sets
those valid bits.

- The lanes of one store may aim at any banks, rows and words. Where two lanes write the same byte,
  the higher-numbered lane wins.
- Lanes aimed at different rows of one bank are written in several passes, one pass a cycle. This
  changes only the timing, and every later load sees all of them.
- The slice keeps its own order of lanes and merges, so the outcome is always that of applying
  whole stores in the order in which they were accepted.

Load link
---------

A load is transferred at a rising edge where ``lsu_ld_valid`` and ``lsu_ld_ready`` are both high,
and the LSU holds a request until it is transferred. Apart from the resets and the init walk
(section Resets), ``lsu_ld_ready`` is low while two accepted loads wait at the hub, and for single
cycles that let a late response out. A load waits while its bank owes 4 responses (the bank's
response queue is full), while an older store still has lanes for its bank, while its bank walks,
or, for a draining or off bank, until the bank's earlier loads are answered. A stream of loads
that meets none of these is not held.

Every accepted load is answered exactly once on ``lsu_ldr_*``, with its tag. The LSU never
back-pressures a response. The slice does not interpret tags, so the LSU keeps a tag unique among
its outstanding loads wherever it must tell their responses apart. The answer holds the sector as
it stands after every store accepted before the load or at the same edge, and none accepted later.
Bytes that are not valid read as 0 with mask bit 0.

- A load accepted at edge ``n`` is answered at edge ``n+6`` or later, where edge ``n+6`` is the
  sixth rising edge after ``n`` and the edge at which the LSU samples ``lsu_ldr_*``.
- It is answered at exactly edge ``n+6`` when it meets no contention. In particular this holds for
  any stream of loads while no store has been accepted and no L2 write sent for 32 cycles, every L2
  credit is back, no flush is requested or running, every bank is active and its disable bit is 0,
  and ``EVICT_THRESH``, ``BANK_DISABLE`` and the resets have not changed for 600 cycles. A flush
  counts from the rise of ``reg_req`` for its ``FLUSH`` write, because it starts to send dirty
  sectors before the write is acknowledged.
- While a flush sends the only dirty sector of a bank, and no other store or load is in flight in
  the slice, a load of another sector of that bank is answered at edge ``n+6`` or ``n+7``. The
  eviction holds such a load back by at most one cycle.
- Responses to loads of one bank come in the order in which the loads were accepted. The order
  between banks is free.
- A response that is ready for its slot at edge ``n+6`` takes it only if no earlier response of
  its bank is still waiting. Otherwise the waiting response takes the slot and the new one queues
  behind it, so it is answered later than ``n+6`` although its own load met no contention.

L2 write link
-------------

An L2 write is one cycle of ``l2_wr_valid`` with the sector, its data and the mask of bytes to
write. It needs one credit, so the slice never has more than 16 writes without a returned credit.
Each cycle with ``l2_credit`` high returns one credit.

- The credit count is 0 after ``rst_n`` and becomes 16 at the first rising edge at which
  ``l2_drained`` is high after the reset has ended. Until then the slice sends nothing, and credit
  returns are ignored without an error, because they belong to writes sent before the reset.
- A credit returned at that same edge is ignored as well, because ``l2_drained`` high means that
  no return is pending. The count starts at exactly 16 and ``STATUS[2]`` stays 0.
- A credit returned while the slice holds 16 sets the credit error flag (``STATUS[2]``) and is
  ignored. A credit returned at the edge at which a write leaves may be counted instead.
- With no credit the slice sends nothing. Stores are still accepted, and their sectors stay dirty
  until credits return.

The mask holds the dirty bytes of the sector, which are valid. Data bytes that are not valid are 0.
A byte value is sent only if no later value of that byte has been sent before it, so L2 never goes
back to an older value. Every byte that a store writes reaches L2 with that store's value or a
later one before a flush ends, and before its bank goes off.

``EVICT_THRESH`` keeps a bank below that many dirty sectors. When a merged sector is written into
the bank and the bank's count of dirty sectors, that sector included, is at or above
``EVICT_THRESH``, that sector or another dirty sector of the bank is sent to L2. The bank goes on
sending until its count is below ``EVICT_THRESH``. A merged sector is kept dirty while two sectors
of the bank already wait to be sent. Dirty sectors leave during a flush or a drain, and may leave
earlier. Which dirty sector leaves when, and the order of writes from different banks, is free.
With ``EVICT_THRESH`` at 0, its reset value, the link carries plain write-through.

A bank holds at most 256 dirty sectors. At ``EVICT_THRESH`` 256 a merged sector is therefore sent
only while every row of its bank is dirty, and above 256 (the field takes values up to 511) no
merged sector is sent on its own and dirty sectors leave only during a flush or a drain.

Throughput
----------

The slice accepts one store per cycle, sustained, when every store writes one sector, successive
stores go to the four banks in turn, ``EVICT_THRESH`` is 0, and L2 returns each credit at most 8
cycles after the write. Loads and bank contention lower that rate.

Register port
-------------

The register port uses a four-phase handshake on ``reg_clk``:

#. The requester raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable.
#. The slice carries out the access once and raises ``reg_ack``. For a read, ``reg_rdata`` is valid
   while ``reg_ack`` is high.
#. The requester lowers ``reg_req``, and the slice then lowers ``reg_ack``.
#. The next request starts after ``reg_ack`` is low.

``reg_ack`` rises within 8 ``reg_clk`` cycles of ``reg_req`` while ``rst_n`` is high. Addresses
are decoded in full, so each register has exactly one address. An unmapped address reads 0,
ignores writes, and is acknowledged. Bits that a register does not define read 0 and ignore
writes.

.. list-table::
   :header-rows: 1
   :widths: 10 16 12 8 54

   * - address
     - name
     - access
     - reset
     - fields
   * - ``0x0000``
     - ``EVICT_THRESH``
     - read, write
     - 0
     - ``[8:0]`` threshold, 0 to 511 (above 256, nothing is sent ahead of a flush or a drain)
   * - ``0x0004``
     - ``FLUSH``
     - write 1 to start, read
     - 0
     - ``[0]`` reads 1 while a flush runs; writing 0 does nothing
   * - ``0x0008``
     - ``BANK_DISABLE``
     - read, write
     - 0
     - ``[3:0]`` disable bit of each bank
   * - ``0x000C``
     - ``STATUS``
     - read, write 1 to clear
     - 0
     - ``[0]`` init walk after ``rst_n`` running, ``[1]`` flush running, ``[2]`` L2 credit error
       (write 1 clears), ``[3]`` flush done (write 1 clears), ``[7:4]`` dropped-store flag of each
       bank (write 1 clears), ``[9+2b:8+2b]`` state of bank ``b``. A flag whose event comes at the
       edge at which its clear is taken stays set.

Bank states
-----------

Each bank is in one of four states, which ``STATUS`` shows.

.. list-table::
   :header-rows: 1
   :widths: 12 6 82

   * - state
     - code
     - behaviour
   * - active
     - 0
     - takes stores and loads
   * - draining
     - 1
     - lanes for the bank are dropped and set its dropped-store flag, loads of the bank are answered
       with zero data and mask, work already taken finishes, and every dirty sector of the bank is
       sent to L2
   * - off
     - 2
     - as draining, with no work left and the bank's clock stopped
   * - walking
     - 3
     - the bank clears the valid bits of its 256 rows; stores with lanes for the bank and loads of
       the bank wait at the hub (``lsu_st_ready`` or ``lsu_ld_ready`` may stay low) until the walk
       ends

Setting a disable bit moves an active bank to draining. A load of a draining bank is answered
without waiting for the drain to end. A draining bank goes off once it holds no work and every
dirty byte of it has been sent. Clearing the bit acts only on a bank that is off: it walks, which
takes about 260 cycles, and then goes active, or draining if its bit is set again by then. A bank
whose bit is cleared while it drains finishes the drain and goes off first.

A lane is dropped or written according to the state of its bank when the lane leaves the hub, and
a load reads according to the state of its bank when it leaves the hub. Both can leave some cycles
after they were accepted, so near a change of state the outcome depends on timing, as listed under
Requests that meet. Only lanes with byte enables set the dropped-store flag. Data that a bank held
before it went off is gone after its walk, and loads then read zero masks until new stores arrive.

Flush
-----

Writing 1 to ``FLUSH`` starts a flush. While it runs, ``lsu_st_ready`` is low, loads continue, and
every bank sends its dirty sectors. The flush ends, and ``FLUSH[0]`` and ``STATUS[1]`` read 0, when
both of these hold:

- every bank is active with no work and no dirty sector, or off, or walking
- no store accepted before the ``FLUSH`` write is still held at the hub

A draining bank holds the flush until its drain has ended. A store with a lane for a walking bank
waits at the hub until the walk ends, so it holds the flush until its bytes have been sent. When
``FLUSH`` reads 0, every byte written by a store accepted before the ``FLUSH`` write has reached
L2, and the L2 image of every written byte equals the last value stored to it.

Loads do not hold a flush back. Let ``N`` be the largest number of sectors that one bank holds
dirty or is still to merge from stores accepted before the ``FLUSH`` write. While no bank drains
and L2 returns each credit within 8 cycles, a ``FLUSH`` read whose ``reg_req`` rises
``20 * N + 200`` cycles of ``clk`` or more after the rise of ``reg_req`` for the ``FLUSH`` write
reads 0, however many loads the LSU presents. An eviction that has waited 16 cycles behind loads
takes the bank's SRAM port ahead of them, and a sector read for L2 that has waited 8 cycles behind
load responses holds load reads back from the next cycle until it is sent, which is two cycles
under a load on every cycle. So a bank sends at least one dirty sector every 20 cycles, and the
constant covers the register crossings at both ends.

A flush written during the init walk after ``rst_n`` ends at once, because every bank walks and no
store can have been accepted since the reset. ``FLUSH`` reads 0 at the next read, and the ready
outputs rise at the end of the walk as usual.

The flush done flag (``STATUS[3]``) is set at the edge at which a flush ends and ``FLUSH[0]``
falls. Software that did not start the flush, or reads ``STATUS`` only after the flush has ended,
can thus tell that a flush ran to its end since it last looked. Every flush started by writing 1
to ``FLUSH`` sets the flag, including one written during the init walk. The flag stays set until
1 is written to ``STATUS[3]``, and a flush that ends at the edge at which the clear is taken
leaves it set. The flag is 0 after ``rst_n``, and a flush cut by ``rst_n`` does not set it.
``reg_rst_n`` alone leaves it as it is.

Resets
------

``rst_n`` and ``reg_rst_n`` are asserted asynchronously and released through synchronizers. Each
can be applied alone. From the second clock edge of a reset on, no port of its domain transfers
anything until the reset ends. A pulse on ``rst_n`` of any width, even one that no ``clk`` edge
sees, is a full reset.

``rst_n`` alone:

- ``lsu_st_ready`` and ``lsu_ld_ready`` fall as ``rst_n`` falls. The path from ``rst_n`` to the
  ready outputs takes time, so a store or load can still be transferred at the first edge after
  ``rst_n`` falls, and it is then lost with the rest. From the second edge until the reset ends no
  store or load is transferred. In the same way ``lsu_ldr_valid`` and ``l2_wr_valid`` may carry a
  response or write launched before the reset at the first edge, and are low from the second edge.
- Every sector, every load in flight and every dirty byte is lost. Loads in flight get no response.
- The configuration returns to its reset values. A register access raised while ``rst_n`` is low is
  not acknowledged until the reset has ended, and is then carried out. An access in flight when
  ``rst_n`` falls is carried out once, before the reset or after it, and acknowledged once.
- After release every bank walks. ``lsu_st_ready`` and ``lsu_ld_ready`` stay low during the walk
  and rise between 256 and 320 cycles after ``rst_n`` rises. A request held at the pins is
  transferred at the first edge at which the ready is high.
- No L2 write is sent and no credit is counted until ``l2_drained`` has been sampled high, as
  given under L2 write link.

``reg_rst_n`` alone:

- ``reg_ack`` and ``reg_rdata`` are 0 from the second ``reg_clk`` edge after ``reg_rst_n`` falls
  until the reset ends. The requester lowers ``reg_req`` while ``reg_rst_n`` is low, which is held
  low for at least 4 ``reg_clk`` cycles.
- The configuration and the core are not affected. An access whose request had reached the core
  before the reset is carried out, and one that had not is dropped. Either outcome is allowed for
  the access that the reset interrupts.
- A request raised at the first ``reg_clk`` edge after ``reg_rst_n`` rises is carried out and
  acknowledged.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - requests
     - outcome
   * - store and load of one sector accepted at the same edge
     - the load sees the store
   * - two lanes of one store on one byte
     - the higher lane wins
   * - lanes of one store on several rows of one bank
     - all are written, in later passes, one pass a cycle; a load accepted one edge after the store
       sees every row
   * - store accepted after a load of the same row, while merges for that row still wait
     - the load does not see it, a later load does
   * - write-through and eviction of one sector
     - every dirty byte reaches L2, none goes back to an older value, and after a flush the L2
       image equals the stores
   * - ``FLUSH`` write and store traffic
     - stores are refused while the flush runs; every store accepted before the write is in L2
       when ``FLUSH`` reads 0
   * - ``FLUSH`` write while a bank drains
     - the flush ends only after the drain
   * - ``FLUSH`` written while a flush runs
     - the flush goes on and ends once, which sets ``STATUS[3]``
   * - ``FLUSH`` written during the init walk
     - the flush ends at once, and ``FLUSH`` reads 0 and ``STATUS[3]`` reads 1 at the next read,
       while the walk finishes and ready rises as usual
   * - event of a ``STATUS`` flag and its clear at the same edge
     - the flag stays set
   * - ``BANK_DISABLE`` written during the init walk
     - the walk finishes, ready rises as usual, and the bank then drains and goes off
   * - ``FLUSH`` write and a store for a walking bank still at the hub
     - the flush ends only after the walk has ended and the store's bytes have reached L2
   * - ``BANK_DISABLE`` write and stores to that bank still at the hub
     - order free for every lane accepted before the acknowledge: the bank's lanes are written up
       to one point, in the order in which they leave the hub, and dropped after it; lanes
       accepted after the acknowledge are dropped
   * - ``BANK_DISABLE`` write and loads of that bank in flight
     - each load is answered once, from the bank up to one point and with zero data and mask after
       it; loads accepted after the acknowledge get zeros
   * - disable bit cleared while the bank drains
     - the drain finishes, the bank goes off, then walks
   * - ``BANK_DISABLE`` bit cleared and stores or loads of that bank at the hub
     - a lane accepted before the acknowledge is dropped, or written to the walked bank if it
       leaves the hub after the walk has begun, and a load is answered with zeros or from the
       walked bank by the same rule
   * - L2 credits at zero
     - no L2 write; stores and loads continue
   * - credit returned above 16
     - ``STATUS[2]`` set, credit ignored
   * - credit returned after ``rst_n`` before or at the edge at which ``l2_drained`` is first seen
       high
     - ignored without an error, and the count starts at 16
   * - load of a bank whose earlier load is late
     - the later response waits behind the earlier one, even if it could leave on time
   * - unmapped register address
     - reads 0, write ignored, acknowledged
   * - ``rst_n`` while a flush runs
     - the flush is cut, and ``STATUS[3]`` is 0 after the reset and is not set by the cut flush
   * - ``reg_rst_n`` while a flush runs
     - the flush goes on and sets ``STATUS[3]`` when it ends, and a set flag stays set
   * - register access raised during ``rst_n``
     - acknowledged and carried out after the reset
   * - register access in flight when ``rst_n`` falls
     - carried out once, before the reset or after it, and acknowledged once
   * - register access cut by ``reg_rst_n``
     - carried out if it had reached the core, else dropped

Order and timing left free
--------------------------

Beyond the rules above, the slice schedules its own work, and a test must not depend on the
following:

- When a dirty sector is sent to L2 ahead of a flush or a drain, and how long its eviction waits
  behind merges and loads. Every dirty byte still reaches L2 before the flush ends or the bank
  goes off, and a flush ends within the bound given in section Flush.
- How much later than edge ``n+6`` a load is answered while stores, merges, evictions or L2 writes
  are in flight. The bound of ``n+6`` or ``n+7`` during a flush holds only for a load of another
  sector than the one being sent. A load of that sector is answered at edge ``n+6`` or later.

Revision notes
--------------

- Release 2.0 adds the 1.2 GHz grade: ``clk`` at 833 ps in ``func``. The ports, registers,
  latencies in cycles, the I/O budgets in ns, ``reg_clk`` and the shift clock are those of release
  1.2, which stays the 1.1 GHz grade at 909 ps.
- Release 2.1 adds the section "Order and timing left free", which gathers freedoms that the
  sections on the load and L2 write links already gave. No port behaviour changes.
- Release 2.2 states what ``EVICT_THRESH`` does at 256 and above, and gives the bound on a flush
  under a load stream. Both describe the release 2.1 RTL, which is unchanged.
- Release 2.3 states outcomes that release 2.2 left open: a register access in flight when
  ``rst_n`` falls, the width of ``rst_n``, a credit returned as a write leaves, a ``STATUS`` flag
  set and cleared at one edge, lanes and loads at the hub around a ``BANK_DISABLE`` write, what
  holds ``lsu_ld_ready`` low, and how ``EVICT_THRESH`` counts. No earlier rule changes.
