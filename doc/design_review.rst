Buchu-SMU design review
=======================

The plan was reviewed four times by reviewers who had no part in it. The first two were given
only the requirements and the plan, and the third and fourth are described in their own sections. Each finding
below came with a failing case worked through the plan step by step. The plan and the interface
specification carry every fix.

The last column names the bench run (``+test=NAME``) and its case (``+case=NAME``, see Directed
cases), the protocol model check, or the layout run or project check that covers the failing case.
We read every named case against the bench at commit 19262ef, on which all 11 bench runs pass,
and name a case only where it drives the failing situation. Where no case sets the situation up,
or none confirms that it was met, the row says so.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A store whose lanes replay over 8 rows of bank 0, then a load of the last row one cycle
       later. The row is in no merge queue entry yet, so the load reads the old sector. A store
       held in the skid buffer behind a full queue fails the same way.
     - high
     - Per-bank sent and received counts of sector writes. The load carries the sent count and
       waits for the bank to reach it. A store and a load accepted together are ordered store
       first. See also second review case 1.
     - bench ``ordering``, cases ``ordering_replayed_store`` (an eight-row store with the load 1
       to 3 edges later, with the hub empty and behind 24 sector writes) and
       ``ordering_held_store``; message model ``load data`` with ``FAULT_LOAD_COUNT_AT_ACCEPT``
   * - 2
     - Load A to bank 0 is delayed one cycle by a reserved write slot, and load B to bank 1,
       accepted one cycle later, is not. Both reach a single hub response register at the same
       edge.
     - high
     - A response queue per bank at the hub. On-time responses keep their slot, late ones take
       free slots, and ``lsu_ld_ready`` drops for one cycle once a late response has waited 2
       cycles. Loads are admitted only with a free queue entry.
     - bench ``latency``, cases ``latency_response_slots`` (load X swept over the write slots,
       load Y to bank 1 one edge later) and ``latency_bank_order`` (a late load of bank 0 beside
       a load of bank 1 one edge later, failing if no point makes it late)
   * - 3
     - Polling loads at one per cycle keep every port slot. The merge queue fills, stores stall
       for every bank and a flush never ends. A load that ages past a reserved write loses the
       merged data.
     - high
     - Reserved writes are outside arbitration. An urgent RMW read and an eviction read that has
       waited 16 cycles rank above loads. A load that has waited 8 cycles at the head of its queue
       takes one slot above them, so its wait stays bounded (plan, section Bank pipeline).
     - bench ``latency``, cases ``latency_load_stream`` (a load to bank 0 on every edge beside
       stores to bank 0 and during a flush) and ``latency_load_under_overload`` (aged loads beside
       a full merge queue, answered within 64 edges). The protocol models leave sustained traffic
       out.
   * - 4
     - A load of row 5 matches entry E2 and waits. A store accepted after the load folds into E2
       before it drains, so the load returns the newer byte.
     - high
     - A load marks the entries that it matches urgent and closed to folds, and waits only for
       those.
     - bench ``ordering``, cases ``ordering_closed_entry`` (a store to the row one edge after the
       load) and ``ordering_folded_store``; pipeline model ``load data`` with ``FAULT_NO_CLOSE``
   * - 5
     - With one free outbound entry, an eviction read and an RMW write-through both count on it.
       The eviction finds no entry, but its mask write still clears ``dirty``, so its bytes never
       reach L2.
     - high
     - A claim count per bank. An entry is claimed when a write-through is chosen or an eviction
       read issues.
     - bench ``l2_credit``, cases ``l2_credit_last_entry`` (one freed entry, a store to a dirty
       row swept over 13 edges around its claim) and ``l2_credit_claims``. Neither case confirms
       that it met the edge, and the pipeline model does not find the fault at its checked size
       (protocol models, section What the models leave out).
   * - 6
     - A load to bank 2 and the disable write arrive in one cycle. The bank is clean, so its clock
       stops with the load inside and the tag is never answered. Disable during the init walk
       freezes the walk and the whole slice stays not ready.
     - high
     - A per-bank state (active, draining, off, walking) on the ungated clock. New work is
       diverted at the hub, work in flight finishes, the bank is flushed and then gated. A disable
       during the init walk lets the walk finish, the ready outputs rise at its end as usual, and
       the bank then drains and goes off.
     - bench ``flush_disable``, cases ``disable_busy_bank`` (loads of bank 2 around its disable
       write), ``disable_load_order`` (loads waiting in the bank as it starts to drain) and
       ``disable_init_walk``; message model ``every load answered``. Neither bench case confirms
       that a load was inside a clean bank at the edge at which it would stop.
   * - 7
     - ``rst_n`` falls mid-cycle and ``lsu_st_ready`` is still high from its flop at the next
       edge, so a store completes into logic in reset. After a core reset alone, credits for
       transfers sent before it raise a false credit error.
     - high
     - The ready outputs are gated by the asynchronously asserted reset, and a transfer at the
       first edge is allowed (third review case 10). Credit returns are ignored without an error
       after a reset (second review case 6).
     - bench ``reset_core``, case ``reset_core_traffic`` (``rst_n`` falls at 0.2, 0.5 and 0.85 of
       a cycle in traffic), and ``l2_credit``, case ``l2_credit_drained``
   * - 8
     - The store leg from the bottom ingress through the hub decode to the crossbar registers
       needs about 440 um of wire and 12 gates in one cycle, and misses 909 ps by 20 ps at LVT.
     - high
     - Store and load requests are registered at the hub, replay stays inside the hub, and the
       decode cone sits between two registers at the hub.
     - setup at SS of the placed top (runs, run 5, +55 ps) and of its sign-off (run 10,
       +16.9 ps)
   * - 9
     - A cut below the hub crosses about 1,530 to 1,850 signals against about 1,540 usable
       tracks in a 60 um spine.
     - medium
     - The spine starts at 80 um and M7 over the partitions is the relief. The left and right
       read data are no longer selected at slice height (second review case 2), which puts the
       cut at the upper figure.
     - global route of the top (runs, run 5, 56 edges over by one track, and run 10, no overflow
       and no router violations)
   * - 10
     - ``l2_credit`` cannot reach a counter at the hub within its 500 ps budget.
     - medium
     - ``l2_credit`` is registered at the top edge, which costs one cycle of the 16-credit loop.
     - sign-off setup of run 10 with the 500 ps L2 budget; bench ``workload`` (credits back 8
       edges after each write, 1.0 store per cycle in run 10)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Eight lanes of one store aim at bank 0, rows 0 to 7, so row 7 leaves the hub seven
       cycles after row 0. A load of row 7 accepted one cycle after the store carries a sent
       count of at most 1 and reads the old sector. A store in the skid buffer fails the same
       way.
     - high
     - A load is held at the hub while an older store has unsent lanes for its bank, and then
       carries a count that includes any group leaving in that cycle.
     - bench ``ordering``, cases ``ordering_replayed_store`` (load of rows 5 to 7 one to three
       edges after the store, also behind 24 sector writes) and ``ordering_held_store``; message
       model ``load data`` with ``FAULT_LOAD_COUNT_AT_ACCEPT``
   * - 2
     - Load X to bank 0 is delayed by a reserved write and load Y to bank 1 is not. Both sectors
       leave their read registers at the same edge, and the left and right pair share one
       256-bit path to the hub, selected before the response queues. One sector is lost.
     - high
     - Every bank's sector-out bus reaches the hub on its own wires and lands in its own
       register. Selection comes after the response queues.
     - bench ``latency``, cases ``latency_response_slots`` and ``latency_bank_order``, each with a
       late load of bank 0 and a load of bank 1 one edge later
   * - 3
     - With many dirty sectors in bank 1 and ``EVICT_THRESH`` at 256, the disable bit is set and
       cleared again about 110 cycles later. The re-enable reset and init walk zero the masks of
       sectors that have not reached L2.
     - high
     - A cleared disable bit acts only from off. The state field of ``STATUS`` shows when the
       drain has ended.
     - bench ``flush_disable``, case ``disable_clear_draining`` (threshold 256, 120 dirty
       sectors, the bit cleared during a drain held by withheld credits); message model, whose
       transitions hold the rule
   * - 4
     - A bank that took 37 sector writes is disabled and re-enabled. Its own count returns to 0
       while the hub keeps 37, so the next load waits for ever.
     - high
     - The hub clears its sent count for the bank in the cycle that the bank is reset.
     - bench ``flush_disable``, case ``disable_reenable`` (40 sector writes, which leave the count
       at 8, then a load on the first edge after the re-enable); message model
       ``every load answered``
   * - 5
     - Bank 1 is draining with 200 dirty sectors when ``FLUSH`` is written. The flush counts a
       draining bank as finished and ends at once.
     - high
     - Only off and walking banks count as finished for ``FLUSH``. A drain always ends, so it
       cannot hold the flush for ever.
     - bench ``flush_disable``, case ``disable_flush_draining`` (``FLUSH`` while bank 1 drains 100
       dirty sectors with credits withheld); message model ``L2 image after flush``
   * - 6
     - Ten transfers are outstanding and L2 is congested when ``rst_n`` pulses. The walk ends
       after about 260 cycles with 16 credits, while L2 has room for 6, and the old credits are
       later counted for new transfers.
     - medium
     - A new input ``l2_drained`` tells the slice that L2 holds nothing of it. After a reset the
       slice sends nothing and counts no credit until it is high, then starts at 16.
     - bench ``l2_credit``, case ``l2_credit_drained`` (16 writes held by L2 across ``rst_n``);
       message model ``no L2 credit before l2_drained`` and ``credits balance``

Third review
------------

The plan was reviewed again after the protocol models, the trial synthesis and the first
placements had changed it: the load ordering rules, the aged load above urgent RMW reads, the
response credits, the bank states, ``l2_drained``, the registered register port, M4-only partition
pins and the scan chain counts. The reviewer read only the requirements, the plan, the interface
specification and the protocol models note.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Load A to bank 0 is delayed by a reserved write and misses its slot, so it is queued. Load
       E to bank 0, two cycles younger, lands on time and takes its own slot, three cycles ahead
       of A. Bank 0 answers out of order.
     - high
     - An on-time response takes its slot only while its bank's queue is empty. Otherwise the
       queue head takes the slot and the new response joins the queue. A directed probe showed
       that the RTL already held this rule, and that the plan's first wording fails it. The plan
       now states it.
     - bench ``latency``, case ``latency_bank_order``, which fails if the first load of bank 0 is
       never late
   * - 2
     - A store to an off bank is accepted just before the disable bit is cleared. It leaves the
       ingress after the walk has started and waits at the hub. A FLUSH written next ends at once,
       because every bank is idle or walking, while the store has not reached L2.
     - medium
     - The flush also waits until the hub holds no store accepted before it. The RTL already
       required an empty hub, which a directed probe confirmed. The plan and the interface
       specification now state it.
     - bench ``flush_disable``, case ``flush_after_reenable``, which fails unless a store accepted
       before the acknowledge reaches L2
   * - 3
     - Two loads of one row with a store before each. As first worded, each entry waited for the
       load that did not close it, and the two loads waited on each other for ever.
     - medium
     - Only entries that enter the queue after a load closed its row wait for that load. The
       RTL already held this rule. The plan's wording was corrected.
     - bench ``ordering``, case ``ordering_two_loads_one_row``; pipeline model ``load data`` and
       ``load waits past its bound``
   * - 4
     - The partition port table gave 8 scan chains and the interface specification 41 top scan
       ports, against 10 per partition and 65 in the test plan.
     - medium
     - Both documents give 10 chains per partition and 65 scan ports at the top.
     - floorplan and scan check of the placed partition (10 chains); ``make check-scan`` on runs
       9 and 10 (65 chains)
   * - 5
     - With whole-row channels of 9.99 um the lower partitions' M4 pins lie 18 nm off the top's
       tracks.
     - medium
     - The flow places each partition at the height on the manufacturing grid that puts its pins
       on the tracks, and reports the count off track.
     - top placement (runs, run 5: 0 of 2,620 pins off track)
   * - 6
     - The partition's ``rst_n`` and ``cfg_*`` budget of 150 ps assumed registers 60 um away, but
       the reset tree and the configuration sit at the spine bottom, up to 230 um away.
     - low
     - The budget is 300 ps, and flat timing checks it.
     - partition constraints (300 ps). Flat timing of both levels (``make check-flat-timing``)
       misses on port paths on runs 9 and 10, with 24 partition port groups over their budgets,
       and the records do not say whether ``rst_n`` and ``cfg_*`` are among them.
   * - 7
     - The credit that lets a fifth load to one bank keep its slot was in no document.
     - low
     - The plan states the rule.
     - no case sets it up. ``latency_bank_order`` presents five loads of bank 0 on five edges
       but checks only their order, and the 240 uncontended loads of ``latency_response_slots``,
       each held to exactly 6 edges, pick their banks at random.
   * - 8
     - After a core reset, ``l2_credit`` and ``l2_drained`` rise at the same edge. Whether that
       credit counts was not stated.
     - low
     - The credit is ignored, because ``l2_drained`` means that no credit return is pending, and
       the counter starts at 16. A directed probe showed that the RTL already did so. The
       interface specification now states it.
     - bench ``l2_credit``, case ``l2_credit_drained`` (a credit with the first high
       ``l2_drained`` at 0 to 10 edges after the release)
   * - 9
     - The interface specification had no outcome for clearing a disable bit while stores for
       the bank wait at the hub, and two rules disagreed on a FLUSH written during the init walk.
     - low
     - Both outcomes are stated in the interface specification.
     - bench ``flush_disable``, cases ``flush_after_reenable`` (stores for bank 0 at the hub
       across the clear of its bit) and ``disable_init_walk`` (``FLUSH`` alone during the walk)
   * - 10
     - ``rst_n`` is asynchronous, and the path to the ready outputs takes time, so a transfer at
       the first edge after ``rst_n`` falls cannot be ruled out.
     - low
     - The interface specification allows a transfer at the first edge after ``rst_n`` falls, as
       it already does for ``lsu_ldr_valid`` and ``l2_wr_valid``. From the second edge on none
       completes. The path from ``rst_n`` is bounded to one core period.
     - bench ``reset_core``, case ``reset_core_traffic`` (a ready output high at the second edge
       fails); the 909 ps bound from ``rst_n``, timed in the sign-off of run 10

Fourth review: SRAM clock gates
-------------------------------

Release 1.2 adds a clock gate in front of each SRAM macro (plan, Power). The change was reviewed
as drafted, before any of it was committed. The reviewer was given the requirements, the plan with
its new Power section, and the drafted change to the SRAM wrapper and the partition's clock tree
hooks, with release 1.1's databases and sign-off reports to read. The reviewer timed release 1.1's partition with each
SRAM's clock buffer swapped for the planned gate, and reran the flat clock check on it, so the
figures in rows 1 and 2 are estimates on that layout.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - The planned ``ICGx2`` takes 78.3 ps at SS into the 25 fF macro clock pin, where the leaf
       buffer copy took about 28 ps. Each SRAM clock pin arrives about 43 ps late, and the flat
       clock check at SS reads 104.4 ps of skew under OCV against the limit of 100 ps.
     - high
     - The gate is the SLVT ``ICGx8DC`` (about 25 ps), and the layout feeds each gate from the
       tree net that clocks its macro with the nearby flops, measured on the estimated wires.
       The partition's clock model gives the macro pins with the flops.
     - the partition's clock model and the flat clock check at SS, TT and FF of the release run
   * - 2
     - With the slower gate, hold at the macro inputs at FF falls from 22.0 to 2.3 ps, and 163
       of the 370 macro input pins fall under the flow's 10 ps hold margin.
     - high
     - As row 1. A 20 ps clock lead on the macros was tried and dropped for the flat skew that it
       costs (plan, Power).
     - the partition's hold at FF in its sign-off and in flat timing, and the hold buffer count
       by cause
   * - 3
     - A fault that holds a gate open (enable or test enable stuck at 1) leaves the array as it
       was, because ``ce_in`` still controls the macro, and the read register loads only after
       a read. No port of the bench sees it, so such a mutant survives.
     - medium
     - None in the design. The unit bench of the wrapper counts the macro's clock edges in every
       cycle and fails on an open gate. A survivor of this kind is listed as open with that
       reason.
     - ``make check-sram-gate`` (fails on a copy with the enable tied to 1 and on one with the
       test enable tied to 0); the mutant runs of the release run
   * - 4
     - The plan said that every gate stays closed during a core reset. The init walk's request is
       not held off by the reset, so the mask macro's gate passes every edge while the reset is
       held and row 0 of the mask macro is written with zeros, as in release 1.1.
     - low
     - The plan states the behaviour. Nothing changes in the RTL.
     - no bench case checks the mask macro's edges during reset. The bench's ``reset_core`` run
       checks the outcome after the reset.
   * - 5
     - Four partitions at the planned goal of 24.0 mW and the spine at 17.85 mW come to
       113.85 mW, above the slice goal of 112.0 mW, and the goals were not yet in the sign-off
       configurations.
     - low
     - The partition goal is 23.5 mW, which with the spine at its release 1.1 figure gives
       111.9 mW. Both goals are in the configurations.
     - the sign-off's power goal at each level

The reviewer also worked through these cases and found no fault: setup of the gate's enable at SS
(+225.8 ps against +220.8 ps at ``ce_in`` before), hold of the enable, the macro read path at SS,
the fixed latencies (the gate adds clock delay only), the register-port reset (it does not reach the
bank), a bank enabled again or disabled in mid-access (``ce`` depends only on registers, and the
gate's latch follows it while ``bank_clk`` is low), four-state simulation before the reset, scan
shift and capture, equivalence (the gate cells have the same function, and synthesis keeps each
wrapper's gate), glitches, and the power arithmetic (7.85 mW saved a partition).
