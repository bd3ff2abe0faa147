Protocol models
===============

The ordering and replay rules of the slice are checked in two Murphi models
before the RTL is written. ``model/protocol/smu_messages.m`` holds the
messages between the LSU, the spine, the banks and L2. ``model/protocol/smu_bank_pipe.m``
holds one bank pipeline cycle by cycle with all its tables. Both are checked
with rumur, and ``model/protocol/run.sh`` (``make model``) generates the C
checker, compiles it with ``-O2 -mcx16``, runs it on 4 threads and fails on any
error or on a run longer than 300 s. The models are run outside CI.

Message model
-------------

Every rule is one message event, so time is not modelled. The model holds:

* the LSU store link with lanes, the two-entry skid buffer and replay of lane
  groups by leader row, with the highest lane winning a byte
* the LSU load link, the per-bank sent count, the hold of a load behind an
  older store with unsent lanes, and the per-bank store credits
* in each bank, the input buffer, the received count, the load queue and the
  eviction path to the hub holding register with its one credit
* the per-bank response queues at the hub and the tag order at ``lsu_ldr``
* the L2 link with its credit counter, a core reset with ``l2_drained``, and
  an L2 that keeps running through the reset
* ``BANK_DISABLE`` with the bank states active, draining, off and walking, and
  ``FLUSH``

A message that a state does not expect stops the check. Examples are a
sector write or load at a bank that is not active or draining, a response with
no load in flight, an eviction into a full holding register, an L2 write with
no L2 buffer, and a credit return above the count.

The bank takes sector writes and answers loads in count order here. The
pipeline model checks that the merge queue and port keep that order.

Pipeline model
--------------

One rule firing is one clock edge, with ``st_valid``, ``ld_valid`` and
``ev_credit`` chosen freely at each edge. The model holds the input buffer,
the merge queue with fold, close, age and order, the received count, the
bank load queue, the SRAM data and dirty masks, the dirty-row map, the RMW read
at t with its reserved write at exactly t+2, the read register, the load read
with its response on the sector-out bus at t+1, the eviction read with its
outbound claim and the mask-only write at t+2, the write-through at the RMW
write, the two-entry outbound buffer and the init walk. Port priority is as
stated in the Buchu-SMU implementation plan (section Bank pipeline). No other stall or bypass
is modelled, apart from the rules that the findings below added.

Sizes
-----

We use the smallest size at which requests collide. A value of 2 per byte is
needed to tell a new byte from an old one, and 0 stands for an invalid byte.

.. list-table::
   :header-rows: 1

   * - item
     - design
     - messages
     - pipeline
     - reason
   * - banks
     - 4
     - 2
     - 1
     - a load is held only by lanes for its own bank, and two banks meet at L2
   * - rows, bytes per sector
     - 256, 32
     - 2, 2
     - 2, 2
     - replay needs two rows, a partial sector needs two bytes
   * - lanes per store
     - 8
     - 2
     - (sector writes)
     - two lanes to two rows of one bank replay, two to one byte meet
   * - merge queue entries
     - 6
     - (abstract)
     - 2
     - an entry closed by a load beside an open younger one
   * - store credits, skid depth
     - 4, 2
     - 2, 2
     - 2
     - two groups of one store in flight to one bank
   * - response queue, bank load queue
     - 4
     - 2
     - 2
     - two loads in flight to one bank give an order
   * - L2 credits
     - 16
     - 2
     - (ev_credit)
     - see below
   * - outbound buffer
     - 2
     - (abstract)
     - 2
     - a claim and a write-through meet on the last entry
   * - count width
     - 4 bits
     - 2 bits
     - 2 bits
     - writes in flight never exceed the store credits
   * - urgent age, eviction age
     - 8, 16
     - (none)
     - 2, 3
     - keeps the age counters small, order of the two is kept

Two L2 credits are the smallest count at which one transfer can sit in L2
while another bank's transfer is sent. A stale credit return after a reset
then lets a third transfer in, which the model reports as an L2 write with no
L2 buffer. With one credit the two banks never have transfers at L2 together.

Each run is bounded by a budget of requests, because both models ran past
300 s without one. The message model takes 1 store, 2 loads, 2 register writes
and at most one core reset per run (2 stores gave more than 47 million states at
280 s). The pipeline model takes 3 sector writes and 2 loads, with
``EVICT_THRESH`` at 1 so that both the write-through and the background
eviction occur.

Properties
----------

.. list-table::
   :header-rows: 1

   * - property
     - model
     - check
   * - a load returns every store accepted before it and none after
     - both
     - ``load data``, the read compared with the image of the stores ordered before the load
   * - L2 image after a flush equals the stores
     - both
     - ``L2 image after flush``
   * - responses in order within a bank
     - messages
     - ``response order within a bank``
   * - never two sectors on one outbound entry
     - pipeline
     - ``two sectors on one outbound entry``
   * - no mask write clears dirty for bytes that did not reach an entry
     - pipeline
     - ``eviction mask write without an outbound entry``, ``dirty rows are mapped``
   * - every load answered, every flush ends, every store reaches its bank
     - messages
     - ``liveness`` (from every state such a state can be reached)
   * - the bank drains, and a load reads within 16 cycles
     - pipeline
     - ``liveness "bank drains"``, ``load waits past its bound``
   * - no L2 write or credit count before ``l2_drained`` after a reset
     - messages
     - ``no L2 credit before l2_drained``, ``credits balance``
   * - a cleared disable acts only from off, and the sent count clears with the bank reset
     - messages
     - built into the transitions, checked by ``load data``, liveness and ``message lost at bank reset``
   * - ``FLUSH`` waits for a draining bank
     - messages
     - ``flush done`` counts only idle, off or walking banks, checked by ``L2 image after flush``

Deadlock detection of rumur is off, because the budget leaves quiet final
states. Progress is covered by the liveness properties and the load bound. The
liveness properties of the message model hold in states where the reset has
been used or was never allowed, so a reset cannot stand in for progress.

Results
-------

Runs of ``model/protocol/run.sh`` on this machine with 4 threads:

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
     - result
   * - smu_messages
     - 1,285,116
     - 6,401,103
     - 33 s
     - no error
   * - smu_bank_pipe
     - 3,896,247
     - 10,340,677
     - 176 s
     - no error

Each model keeps its faults as constants that are false by default. With a
switch set, ``run.sh MODEL SWITCH`` must give a counterexample. The state
counts at the error vary from run to run because the search is parallel.

.. list-table::
   :header-rows: 1

   * - switch
     - origin
     - checker that stops
   * - ``FAULT_LOAD_COUNT_AT_ACCEPT``
     - first plan, load count taken at acceptance
     - ``load data`` (about 2,500 states)
   * - ``FAULT_STORE_PASSES_LOAD``
     - finding 1
     - ``load data``
   * - ``FAULT_ZERO_REPLY_AT_ONCE``
     - finding 2
     - ``response order within a bank``
   * - ``FAULT_NO_CLOSE``
     - first plan, no close of entries
     - ``load data`` (about 100,000 to 340,000 states)
   * - ``FAULT_CLOSE_AFTER_COUNT``
     - finding 5
     - ``load data``
   * - ``FAULT_YOUNGER_RMW_FIRST``
     - finding 6
     - ``load data``
   * - ``FAULT_CLAIM_AT_WRITE``
     - first plan, claims counted only at the write
     - none at the checked size, see below

Findings
--------

Each finding gave a rule for the specification. The counterexamples are kept
as bench scenarios.

1. A load that waits at the ingress for a reason other than an older store
   (a full response queue, a walking bank) took the sent count as it left, and
   so took in a younger store that was sent meanwhile. Rule: while a load
   waits at the ingress, no younger store sends a lane to that load's bank.
2. A load for a draining bank was answered from the hub at once and overtook
   an earlier load of the same bank. Rule: a load for a draining or off bank
   waits at the ingress until every earlier load to that bank has been
   answered, and then takes its zero response through the bank's response
   queue.
3. With a load queue in the bank, only the oldest load compared its count,
   and the count of the next load passed while it waited, so that load never
   read. Rule: every load in the bank's load queue compares its carried count
   in every cycle, and closes its row in the cycle in which the received count
   equals it. The distance between the two counts never exceeds the store
   credits, so 4 bits are enough.
4. A load that waited for every closed entry also waited for an entry that a
   later load had closed, and returned that later store. Rule: a load waits
   only for the entries that it closed itself.
5. A close registered one cycle after the count was reached took in a younger
   store that entered the merge queue in that cycle. Rule: the close takes
   effect at the edge at which the received count equals the carried count,
   ahead of the merge-queue entry of that edge.
6. A younger entry of a row with a waiting load became urgent by age and took
   the read slot ahead of the load, so the load returned the younger store.
   Rule: an entry of a row with a waiting load that did not close it does not
   start its RMW until that load has read, even when it is urgent.

The writer also had to decide the following, which the models assume:

* A lane for a draining or off bank is dropped, and a lane for a walking bank
  waits, according to the bank state when its group leaves the ingress. A
  store accepted while its bank is off and sent after the walk has begun is
  written to the walked bank.
* A load sees the walked bank if it leaves the ingress after its bank's walk
  has begun.
* An eviction in flight does not hold back an RMW read of its row. The mask
  write comes first, and the RMW write sets dirty again for the bytes that it
  read as dirty, so they are sent twice and none is lost.
* ``sts_idle`` ignores loads in flight for ``FLUSH``. The move from draining to
  off waits for them.

What the models leave out
-------------------------

* ``FAULT_CLAIM_AT_WRITE`` is not detected at the checked size. It needs an
  outbound buffer with one free entry, a dirty row and an RMW write-through in
  the cycle after the eviction read, which takes 5 sector writes. With 5 sector
  writes and ``EVICT_THRESH`` at 0 the checker stops at
  ``two sectors on one outbound entry`` (7,003,333 states, 26 s), but the
  correct model at that size was not run to the end, so the claim rule is
  shown only by that counterexample.
* The message model takes one store per run, so two stores to one byte, the
  reuse of a store credit and the wrap of the counts are not covered there.
  The pipeline model covers three sector writes on one bank.
* Sustained traffic is not covered. Load starvation under a store stream that
  keeps the merge queue full, and the 8 and 16 cycle ages, are left to the
  testbench.
* The response slot schedule (on-time slot, late slot, the one-cycle drop of
  ``lsu_ld_ready``) and the 6-cycle latency are not modelled.
* The register port and its crossing, ``reg_rst_n``, ``STATUS`` and the
  dropped-store flags are not modelled.
