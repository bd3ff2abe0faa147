Buchu-SMU implementation plan
=============================

Buchu-SMU is the write-through store merge unit of one GPU L1 data cache slice. It takes one store
of eight 32-bit lanes per cycle from the load-store unit (LSU), routes the lanes through a byte
crossbar into four banks, folds stores to the same 32-byte sector in a merge queue per bank, and
writes each merged sector into the bank's SRAMs by read-modify-write (RMW). Dirty sectors leave for
L2 on a credit link, and loads read a 256-bit sector with its byte-valid mask. The design is built
in ASAP7 in two levels, for 1.2 GHz (833 ps) in release 2.0 and for 1.1 GHz (909 ps) in release
1.2 and before. The behaviour at the ports and registers is specified
in the Buchu-SMU interface specification. This note covers the structure, the budgets and the
physical plan.

.. list-table:: Levels
   :header-rows: 1

   * - level
     - module
     - contents
     - cells (plan estimate)
   * - top
     - ``buchu_smu``
     - spine logic and four ``smu_bank`` instances (``u_bank0`` to ``u_bank3``)
     - about 18,000 of its own
   * - partition
     - ``smu_bank``
     - one bank with five SRAM macros, hardened once and placed four times
     - about 23,000

Sector and SRAM organisation
----------------------------

A sector is 32 bytes, and word ``w`` of a sector holds bytes ``4w`` to ``4w+3``. Each bank holds
256 sectors (8 KB) in four ``fakeram_256x64`` macros, so the slice holds 32 KB. Data SRAM ``k``
(``k`` = 0 to 3) holds bytes ``8k`` to ``8k+7`` of each sector at address ``row``. The fifth macro
holds ``valid[31:0]`` and ``dirty[31:0]`` of each sector. The macro has a single port and no write
mask, so every write rewrites a whole 64-bit word, and a byte update needs the old word first.

The macro ships with a typical-corner Liberty view only. Every timing, power and IR-drop figure
that involves the SRAMs is therefore an estimate, and sign-off derates the macros by 10% for it.

Spine units
-----------

.. list-table::
   :header-rows: 1

   * - module
     - function
   * - ``smu_ingress``
     - store and load request registers at the hub with two-entry skid buffers, replay of lane
       groups, per-bank input credits and sent counts, the load hold behind older stores, response
       queue credits, and the bank states on the ungated clock
   * - ``smu_decode``
     - leader row, replay mask and winning lane of each byte for every bank
   * - ``smu_xbar``
     - byte crossbar from 8 lanes to four sectors, output registers beside each bank's pins
   * - ``smu_resp``
     - landing registers for each bank's sector-out bus, a response queue of 4 entries per bank,
       the response slot schedule and the ``lsu_ldr_*`` output registers
   * - ``smu_l2_arb``
     - eviction holding register per bank, round-robin arbiter, L2 credit counter, ``l2_*`` output
       registers and the ``l2_credit`` and ``l2_drained`` input registers at the top edge
   * - ``smu_regs``
     - register port on ``reg_clk``, four-phase handshake into ``clk``, configuration and status
   * - ``smu_rst``
     - reset synchronizers of both domains and the registered reset of each partition

Bank units
----------

.. list-table::
   :header-rows: 1

   * - module
     - function
   * - ``smu_mq``
     - merge queue of ``MQ_DEPTH`` entries ``{row, data[255:0], be[31:0]}`` with fold and close
   * - ``smu_port``
     - SRAM port scheduler, reservation table for RMW and eviction writes, same-row hazard checks,
       load order check against the received count
   * - ``smu_rmw``
     - read register beside the macros, byte merge, write data, valid and dirty update
   * - ``smu_evict``
     - dirty-row map of 256 bits, dirty count, write-through and background eviction, flush,
       init walk
   * - ``smu_bank_out``
     - outbound buffer of 2 entries and the sector-out bus to the spine
   * - ``smu_sram``
     - wrapper around ``fakeram_256x64`` with the macro's own clock gate, chip enable held off
       during scan shift

The wrappers ``smu_icg`` (the kit's integrated clock gate with its test enable on ``scan_en``),
``smu_sync`` (two-flop synchronizer) and ``smu_rst_sync`` (reset synchronizer with a
``test_mode`` bypass) serve both levels.

Bank pipeline
-------------

The bank's SRAM port does one access per cycle. An RMW issues its read in slot ``t`` and its write
in slot ``t+2``. The read data is registered at ``t+1`` beside the macros, passes through the byte
merge, and reaches the SRAM write inputs before the edge at ``t+2``. The write slot is reserved
when the read issues and is never arbitrated, so the slot at ``t+1`` can only serve another read.
An eviction uses the same pattern, with a write of the mask SRAM alone that clears ``dirty``.

The other requests are ranked, highest first:

#. a load read that has waited 8 cycles at the head of the bank's load queue
#. an urgent RMW read (the queue is full, its oldest entry has waited 8 cycles, or a load closed
   the entry)
#. an eviction read that has waited 16 cycles
#. a load read
#. an RMW read
#. an eviction read
#. the init walk

A read whose row matches an RMW or eviction in flight waits until that write has issued. No request
ever passes a reserved write. A load response takes the bank's sector-out bus in the cycle after its
read, and an outbound sector goes in a cycle without one. An outbound sector that has its landing
credit and has waited 8 cycles behind load responses holds load reads back from the cycle after its
eighth cycle of waiting until the cycle in which it is sent, so a load on every cycle cannot keep it
from the bus. Under a load on every cycle that is two cycles: in the first, the load read issued
just before still holds the bus, and in the second the sector goes. Where no load read was issued
just before, the sector goes in the first cycle, and load reads are held back for that cycle alone.
The plan first kept loads below urgent RMW reads at all times, so that polling loads could not
starve the merge queue. That left a load without any bound when one bank takes stores to distinct
rows at full rate, because the queue then stays full and every RMW read is urgent. An aged load now
takes one slot and its wait starts again for the next load, so a load waits at most about 40 cycles
under that overload and the merge queue keeps at least 7 of every 8 contested slots.

At the rated load (one single-sector store per cycle spread over four banks, threshold 0) each
bank takes one RMW every 4 cycles, which uses 2 of every 4 slots. Loads and evictions share the
other 2.

Load path
---------

.. list-table:: Uncontended load, by clock edge after acceptance
   :header-rows: 1

   * - edge
     - place
     - register
   * - 0
     - spine hub
     - ``lsu_ld_*`` request register
   * - 1
     - bank, control end
     - bank input register
   * - 2
     - bank
     - SRAM read issued to all five macros
   * - 3
     - bank, beside the macros
     - read register
   * - 4
     - spine hub
     - landing register of the bank's sector-out bus
   * - 5
     - spine bottom
     - ``lsu_ldr_*`` output register

The LSU samples the response at edge 6. Each bank's sector-out bus reaches the hub on its own
wires and lands in a register of its own, so two banks can answer in the same cycle. A response
that lands on time takes the output slot reserved for it at acceptance, but only while its bank's
response queue is empty. Otherwise the head of that queue takes the slot and the new response
joins the queue behind it, so responses of one bank never overtake each other. A late response
waits in its bank's response queue and takes the first slot that no on-time response uses.

A bank may owe at most 4 responses, which is the depth of its queue. The fifth load to one bank
within five cycles is still admitted when a response of that bank is landing or queued and will
leave before the new load's slot, because that response frees its credit in time. The hub knows
this one cycle ahead, so the fifth load keeps its six-cycle latency.

Store path
----------

The store request is registered at the hub (edge 0), decoded and registered (edge 1), passed
through the crossbar to registers beside each bank's pins (edge 2), and taken into the bank's
input buffer (edge 3). Replay stays inside the hub. The decode cone (bank hit, leader row, byte
candidates, highest lane, 8:1 select) is about 12 gates deep and is kept between two registers at
the hub, away from the long wire legs.

Ordering
--------

Loads and stores are ordered per bank by counts. The ingress counts the sector writes that it has
sent to each bank, and the bank counts those that entered its merge queue. A load carries a count
and the bank holds it until its own count has reached that value. The protocol models (see the
protocol models note) showed that the count alone is not enough, and the rules below close the
gaps:

- A load is held at the hub while an older store still has unsent lanes for its bank, in the skid
  buffer or in replay, and a store accepted in the same cycle as a load is older.
- While a load waits at the hub for any reason, no younger store sends a lane to that load's bank.
  Otherwise the younger store would reach the merge queue first and the load would return it.
- A load to a draining or off bank waits until every earlier load to that bank has been answered,
  and its zero answer then takes the normal response schedule.
- In the bank, every queued load compares its count in every cycle, not only the oldest. A load
  whose count is reached closes the merge queue entries of its row in that same edge, ahead of any
  sector write that enters the queue at the edge.
- A load waits only for the entries that it closed itself. An entry of its row that entered the
  merge queue after the load closed its row does not start its RMW until the load has read, even
  when that entry is urgent. Entries older than the close are never held by the load, so two loads
  of one row cannot wait on each other.

The counts are 4 bits wide and wrap. The difference can never exceed the 4 input credits of a
bank, so a modular compare is exact.

Bank states, flush and reset
----------------------------

Each bank has a state in the spine, kept on the ungated clock: active, draining, off or walking.

- Setting a bank's disable bit moves an active bank to draining. New lanes for it are dropped at
  the hub with the bank's dropped-store flag set, new loads are answered with zero data and mask,
  work already sent finishes, and the bank evicts every dirty sector. Only then does the bank go
  off and its clock gate close.
- A cleared disable bit acts only on a bank that is off. A draining bank always completes its
  drain first, because a walk started early would zero the masks of sectors that have not reached
  L2.
- Leaving off, the bank gets a synchronous reset, the hub clears its sent count for that bank in
  the same cycle, and the bank walks its 256 rows. Stores and loads for a walking bank wait at the
  hub.
- A draining bank goes off once the work that it took before the drain has finished and its
  dirty sectors are sent. Lanes that still arrive for it are dropped at the hub and do not hold it.
- A disable bit written during the init walk after ``rst_n`` does not end the walk early. The
  ready outputs stay low and ``STATUS[0]`` reads 1 until every bank has walked, and the disabled
  banks then drain and go off.
- ``FLUSH`` ends when every bank is idle, off or walking and the hub holds no store accepted before
  the flush. A draining bank holds the flush until its drain is complete.
- After a core reset the L2 credit counter stays at 0, and credit returns are ignored without an
  error, until ``l2_drained`` is sampled high. The counter then starts at 16. A fixed wait cannot
  bound how long L2 holds transfers sent before the reset, so the L2 side must say when its
  buffer is empty.

Partition interface
-------------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - function
   * - ``clk``
     - in
     - 1
     - core clock from the top's root, gated inside the partition by ``cfg_clk_en``
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, registered in the spine
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, also the test enable of the partition's clock gates
   * - ``scan_in``, ``scan_out``
     - in, out
     - 10
     - scan chains
   * - ``cfg_clk_en``
     - in
     - 1
     - bank clock enable, low only while the bank is off
   * - ``cfg_flush``
     - in
     - 1
     - evict every dirty sector while high
   * - ``cfg_evict_thresh``
     - in
     - 9
     - write-through and eviction threshold
   * - ``st_valid``, ``st_row``, ``st_data``, ``st_be``
     - in
     - 1, 8, 256, 32
     - one sector write from the crossbar register
   * - ``st_credit``
     - out
     - 1
     - one input buffer entry freed (4 credits in all)
   * - ``ld_valid``, ``ld_row``, ``ld_tag``, ``ld_count``
     - in
     - 1, 8, 4, 4
     - load request with the sent count that it must wait for
   * - ``rd_valid``, ``ev_valid``
     - out
     - 1
     - the sector-out bus carries a load response or an eviction
   * - ``rd_tag``, ``rd_data``, ``rd_mask``, ``ev_row``
     - out
     - 4, 256, 32, 8
     - sector-out bus
   * - ``ev_credit``
     - in
     - 1
     - the hub's eviction holding register for this bank was freed
   * - ``sts_idle``, ``sts_walking``
     - out
     - 1
     - the bank holds no work, and the init walk is running

The partition's port budgets are written in its constraints, counted from the mean clock arrival
at its registers, and flat timing across both levels checks them. Each budget is the time that
the spine takes outside the partition: for an input, from the mean clock arrival at the
partition's registers to the arrival at its first cell, and for an output, from its last cell to
the capturing register, setup included. We measured these legs at SS in flat timing of the top
of run 13 (its clock balanced to the partition, crosstalk cures off, landing registers fenced),
took the largest of the four copies, added 40 ps and rounded up to 10 ps. The 40 ps covers the
change between layouts of the top. The legs are long because a spine register's clock-to-output
at SS is about 120 ps and the crossbar and landing fences run the partition's full height, while
the paths inside the partition are short.

.. list-table:: Partition port budgets in ``func``
   :header-rows: 1

   * - ports
     - largest leg (run 13)
     - budget
   * - ``st_*``, ``ld_*`` (in)
     - 445 ps
     - 490 ps
   * - ``st_credit`` (out)
     - 380 ps
     - 420 ps
   * - ``rd_*``, ``ev_valid``, ``ev_row`` (out)
     - 476 ps
     - 520 ps
   * - ``ev_credit`` (in)
     - 284 ps
     - 330 ps
   * - ``rst_n``, ``cfg_clk_en``, ``cfg_flush`` (in)
     - 362 ps
     - 410 ps
   * - ``cfg_evict_thresh`` (in)
     - 523 ps
     - 570 ps
   * - ``sts_idle``, ``sts_walking`` (out)
     - 457 ps
     - 500 ps
   * - ``scan_in`` (in), ``scan_out`` (out)
     - 539 ps, 505 ps
     - 580 ps, 550 ps

In ``shift`` the scan ports carry the top's 1 ns scan budget as well, and their legs of 1,538 ps
and 1,504 ps give budgets of 1,580 ps and 1,550 ps. The other groups keep their ``func`` budgets.
``rst_n`` and ``cfg_clk_en`` are kept apart from the eviction threshold, because they reach the
enable of the partition's root clock gate, whose clock arrived about 220 ps before the registers'
mean in run 14. With 570 ps on them the partition missed setup by 68 ps there.

Sizing
------

``MQ_DEPTH`` is the sizing parameter, with a plan of 5 and an accepted range of 4 to 6. Trial
synthesis at the slow corner gave the partition counts below (cells without the register-keeping
policy of the final synthesis, which adds about 5%).

.. list-table:: Partition cells by merge queue depth (trial synthesis, slow corner)
   :header-rows: 1

   * - ``MQ_DEPTH``
     - cells
     - registers
   * - 4
     - 13,338
     - 3,829
   * - 5
     - 14,642
     - 4,163
   * - 6
     - 15,366
     - 4,501

Every depth falls short of the 23,000 estimate, so we set ``MQ_DEPTH`` to 6, the depth nearest
to it. The final synthesis with registers kept gives 16,794 cells and 4,502 registers. The plan's
figure of about 1,500 cells per entry was high, and the cell floor of 12,000 to 16,000 that the
review computed is where the partition lands. Nothing was added to reach a size.

The spine's own synthesis gives about 29,000 cells and 10,786 registers, against the plan's
18,000. Most of it is the response queues at the hub (16 entries of 292 bits and their select),
the byte crossbar (1,024 byte selects) and the landing and holding registers of the four
sector-out buses. Flat, the slice comes to about 96,000 cells before layout.

The placed cells of run 15, counted by class from the final DEFs with ``make cells`` (fill and
decap cells apart), are below. The slice holds 127,782 placed cells and 20 SRAMs, against about
110,000 in the requirements, from 97,885 synthesized cells. Hold buffers (14,091) and timing repair
(9,432 buffers and rebuilt gates) are most of the growth.

.. list-table:: Placed cells by class (run 15)
   :header-rows: 1

   * - class
     - ``smu_bank`` (each)
     - spine
     - slice
   * - logic and ties
     - 12,274
     - 17,907
     - 67,003
   * - scan flops and flops
     - 4,506
     - 10,786
     - 28,810
   * - clock gates
     - 8
     - 30
     - 62
   * - clock tree, trunk and delay buffers
     - 167
     - 621
     - 1,289
   * - scan enable and scan output buffers
     - 214
     - 349
     - 1,205
   * - port buffers
     - 632
     - 1,042
     - 3,570
   * - design repair buffers
     - 6
     - 2,296
     - 2,320
   * - timing repair buffers and rebuilt gates
     - 1,072
     - 5,144
     - 9,432
   * - hold buffers
     - 2,386
     - 4,547
     - 14,091
   * - placed cells
     - 21,265
     - 42,722
     - 127,782
   * - well taps and end caps
     - 2,001
     - 6,057
     - 14,061

The router's repair had put about 19,000 buffers on the spine against crosstalk (run 11), which no
limit asks for. With those cures off (run 13 on) the spine's design repair is 2,296 buffers in
run 15. Of the partition's 2,386 hold buffers, 296 are
the first cell on an input port, where the budgets assume no minimum delay outside.

Partition floorplan
-------------------

The partition is a column of five macros on its outer edge, mirrored so that their pins face the
logic. Data SRAMs 0 to 3 run from the far end, and the mask SRAM sits at the control end beside
the clock port. Every signal pin is on M4 on the spine edge, ordered by byte slice so that bytes
``8k`` to ``8k+7`` of ``st_data``, ``st_be`` and ``rd_data`` lie level with data SRAM ``k``. M6
pins were planned as well, but the mirrored copies at the top cannot put pins of both layers on
their tracks with the kit's track offsets, while M4 alone lands exactly.

The outline follows from 52% utilization (cells, taps and macros over the core) on the MQ_DEPTH 6
synthesis:

.. list-table::
   :header-rows: 1

   * - item
     - area (um2)
   * - standard cells after synthesis
     - 2,465.9
   * - scan flops in place of plain flops (4,502 x 0.0729)
     - 328.2
   * - tap cells (2,001 x 0.02916)
     - 58.4
   * - macros (5 x 16.72 x 42.0)
     - 3,511.2
   * - total
     - 6,363.7

With a core 216 um tall for the macro column, the core width is 6,363.7 / (0.52 x 216) = 56.66 um,
rounded to 1,049 sites (56.646 um). The die is 58.806 x 218.16 um with a 1.08 um margin. Placement
adds port buffers, the ``scan_en`` tree and repair, and the placed partition sits at 53.0%.
Routing is on M1 to M6, and the supply pins are on M6.

Top floorplan
-------------

The top has two rows of partitions mirrored left to right about a vertical spine. ``u_bank0`` is
placed at the lower left (R0), ``u_bank1`` at the lower right (MY), ``u_bank2`` at the upper left
(MX) and ``u_bank3`` at the upper right (R180), so that every control end and clock port lies at
the die's mid-height and every pin faces the spine. A channel of about 10 um runs under the lower
row and another between the rows. The flow places each partition at the height on the
manufacturing grid that puts its M4 pins on the top's M4 tracks (pitch 48 nm), which shifts each
row by a few nanometres from whole rows. The placed top has all 2,620 partition pins on track
(runs, run 5). The die is computed from the partition outline: two
partitions and an 80 um spine wide, two partitions and two channels tall, with a 0.54 um margin,
which gives about 198.7 x 457.4 um.

- The spine bottom holds the load response output registers, ``smu_regs`` and ``smu_rst``. The
  hub at mid-height holds the request registers, the decode, the response queues and the L2
  arbiter. The L2 output registers and the ``l2_credit`` and ``l2_drained`` input registers sit
  at the top edge. These groups are fenced at placement, and a strip beside each partition holds
  its crossbar output registers and the landing registers of its read data, since the partition's
  sector pins run the height of its edge.
- Pins: ``clk`` at the lower-left corner, ``rst_n`` and the register port on the left edge beside
  it, the LSU ports and the load response on the bottom edge under the spine, the test ports on
  the bottom left of them, and the L2 link on the top edge.
- The top routes signals on M1 to M7. M7 also carries straps that land on the partitions' M6
  supply pins, and M8 and M9 carry the top mesh.
- Every bank's read data now reaches the hub on its own wires, so a cut below the hub crosses
  about 1,850 signals, the plan's upper figure, against about 2,900 M5 and M7 tracks at 80 um.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - ``func``
     - ``shift``
   * - ``clk``
     - ``clk``, lower-left corner
     - 833 ps (909 ps in the 1.1 GHz grade)
     - 10 ns
   * - ``reg_clk``
     - ``reg_clk``, left edge
     - 10 ns, asynchronous to ``clk``
     - 10 ns

Setup uncertainty is 27 ps and hold uncertainty 8 ps on every clock in both modes, and every
corner carries a 5% derate on cells and nets, 10% on the macros, whose view is typical only. The
only crossings are the register handshake and the two reset inputs. The register port's request,
direction, address and data are registered on ``reg_clk`` first, the request crosses through
``smu_sync``, and the core reads the held address and data once the synchronized request arrives.
Direction, address and data load on the same term as the request register and never on the
reset, so a reset that falls at an edge cannot leave them apart. The core side of the handshake
(request synchronizer, acknowledge and read data) is reset by ``reg_rst_n`` through a reset
synchronizer of its own on ``clk``, not by ``rst_n``. A reset of ``rst_n`` alone holds a new access
back until the registered reset tree is released, and an access already acknowledged keeps its
acknowledge and read data, so ``reg_clk`` sees exactly one acknowledge for each access.
Each crossing and each reset input is bounded by ``set_max_delay -ignore_clock_latency`` of one
core period and ``set_false_path -hold``.

``shift`` holds ``scan_en`` and ``test_mode`` at 1 by case analysis and ``func`` holds both at 0.
The flow uses a constraint set with both left free, so that timing repair also sees shift paths.

Clock tree
----------

The trunk runs from the corner pin along the lower channel to the spine and up to a root at the
die's mid-height. From the root a balanced split reaches the four partition clock ports (about
40 um each) and the spine's bottom, hub and top groups. Spine flops that exchange data with the
banks take their clock from that root, so that their path and the banks' share the trunk and OCV
acts only on the branches. Each partition publishes its insertion delay from its ``clk`` port to
its flops (minimum, mean and maximum) and to its SRAM clock pins at each corner, and the top's tree
targets port arrival plus that insertion for its own flops. The targets, from the corner pin, are
an insertion of at most 600 ps and a skew of at most 100 ps over every flop and SRAM clock pin.
The longest clock route is about 580 um, so the trunk uses wide M7 wires and strong buffers.

After the tree is built, each branch (the four partition ports, the spine's bottom, hub and top
groups and each clock gate of the spine) is timed at SS, a partition's branch as its port arrival
plus its model's mean insertion derated by 5%. The partitions hold most of the sinks, so their mean
arrival is the target, unless a spine branch arrives later still. It is fixed before any delay
buffer goes in. Each early branch gets delay buffers ahead of its head until it is within half a
buffer's delay of the target. In run 13 the flat clock check read 535.6 ps of insertion and
38.6 ps of skew at SS, 410.2 and 34.1 ps at TT and 346.1 and 34.5 ps at FF.

Every clock gate of the partition stands in its tree: the partition's own gate at the root and
the unit gates each above a branch. ``smu_icg`` instantiates the kit's ``ICGx1`` RVT gate, and
the partition's flow gives all of these gates the SLVT ``ICGx8DC`` before the tree is built. At
the root the ``ICGx1`` took 44.6 ps at SS, and the tree builder put eight levels of buffers below
it, so the flops' mean insertion at SS was 279.5 ps (run 20). With the strong gate the tree has
six levels in all and the mean insertion is 165.0 ps, and the top balances its spine to that with
69 delay buffers against 149 (run 21). In release 1.2 the spine's gates kept the ``ICGx1``: with the
strong gate there, one scan input path missed hold at FF by 1.5 ps in the top's sign-off (trial B
of run 21). Release 2.0 gives the spine's 30 gates the ``ICGx8DC`` too, before its trunk and trees
are built (section "1.2 GHz grade").

Power grid
----------

The partition's grid runs from the M1 rails to M6 straps, with straps over the macros and the
supply pins on M6. The top lands M7 straps on those pins and feeds them from an M8 and M9 mesh.
The static drop limit of 3% is split as 1.0% in the partition and 2.0% at the top, because the
drops of the two levels add. Each active SRAM macro is counted at 1.5 mW, since its view carries
no power, so every drop figure is an estimate.

Power
-----

Power is judged at TT on the routed netlist with extracted parasitics and the activity of the
bench's ``workload`` run. Each macro is charged 1.5 mW on top of its view, as for IR drop, because
the abstract view has no power tables. Every power figure that involves a macro is therefore an
estimate.

Release 1.1
~~~~~~~~~~~

Release 1.1 (run 18) gives 30.3 mW for a partition and 139.1 mW for the slice, of which the spine
takes 17.9 mW, over the whole ``workload`` run of 2,908.7 ns. The project's power breakdown
(``make power-breakdown``) splits run 18's signed-off databases by group, for the workload window
that the bench reports (531.5 to 2,349.5 ns) and for a stretch without requests (245 to 349 ns of
the same run: both resets over, the init walk done, the banks enabled, no store or load). Over the
whole run its totals lie within 0.3% of the sign-off's (30.23 and 138.79 mW), because its activity
comes from a four-state simulation and the sign-off's from a two-state one.

.. list-table::
   :header-rows: 1

   * - group (mW)
     - partition, workload
     - partition, no traffic
     - spine, workload
     - spine, no traffic
   * - SRAM clock pins (5 macros)
     - 14.80
     - 14.74
     - none
     - none
   * - SRAM other pins and leakage
     - 0.81
     - 0.64
     - none
     - none
   * - SRAM fixed charge (5 x 1.5 mW)
     - 7.50
     - 7.50
     - none
     - none
   * - registers
     - 3.83
     - 2.71
     - 6.73
     - 2.14
   * - clock buffers and clock gates
     - 1.94
     - 1.77
     - 2.97
     - 1.87
   * - combinational logic
     - 1.11
     - 0.01
     - 4.86
     - 0.02
   * - hold buffers
     - 0.43
     - 0.00
     - 0.78
     - 0.00
   * - timing repair, port and scan buffers
     - 0.78
     - 0.01
     - 7.71
     - 0.02
   * - total
     - 31.20
     - 27.38
     - 23.05
     - 4.04

With no traffic the slice still draws 113.6 mW, of which the macros' clocks take 59.0 mW. Clock
gates in front of 46.5% of the partition's flops and 80.0% of the spine's close in the workload,
and none in front of an SRAM clock pin.

The macro's view charges 1.345 pJ on every clock edge, whatever ``ce_in`` does, and ``bank_clk``
is the only gate in front of the macros. Each macro is therefore charged about 2.97 mW for its clock
alone, 14.8 mW of the partition's 31.2 mW in the workload window and nearly as much with no traffic.
Over the whole run the data macros' ``ce_in`` is high in 43.7% of the cycles and the mask macro's in
60.8%, since a bank takes one sector every fourth
cycle, each RMW reads and writes all five macros, loads and evictions read them, and an eviction
writes the mask macro alone. The registers come next, and the largest share of them is the merge
queue's input buffer (1,024 enable flops, 1.29 mW) and the outbound buffer (608 flops, 0.83 mW),
which take their clock on every cycle and load new data in a minority of them.

SRAM clock gates
~~~~~~~~~~~~~~~~

Each macro gets an ``smu_icg`` of its own inside ``smu_sram``, between ``bank_clk`` and the macro's
``clk``. Its enable is the wrapper's ``ce`` input, so the macro is clocked exactly in the cycles in
which it reads or writes: the RMW read and write, the load read, the eviction read, the eviction's
mask write and each write of the init walk. The macro keeps its own ``ce_in``, still held low
during scan shift. The gate behaves as follows:

- Scan shift. ``scan_en`` drives the gate's test enable, as on every other gate of the design, so
  the macro is clocked during shift with ``ce_in`` low and its contents are kept.
- Core reset. The registers behind the data macros' ``ce`` are reset, so their gates close from
  the first reset edge on. The init walk's request is not held off by the reset, so the mask
  macro's gate passes every edge while the reset is held and row 0 of the mask macro is written
  with zeros in each of those cycles, as in release 1.1. The walk then starts again at row 0.
- Register-port reset. It does not reach the bank.
- Init walk. Each walk write raises the mask macro's ``ce`` and opens its gate for that cycle. The
  data macros' gates stay closed.
- Bank disabled. ``bank_clk`` stops low, so the macro gets no edge whatever ``ce`` does. The gate's
  latch is open while its clock is low and follows ``ce``, which the bank's held registers keep
  steady, so the first edge after the bank is enabled again passes exactly when ``ce`` asks for it,
  as ``ce_in`` alone did before. A read issued in the first cycle after either reset or after a
  bank is enabled again therefore sees the same macro edge as in release 1.1.

The macro's read data now holds its last value in cycles without an edge, where the model gave an
unknown value before. The read register in ``smu_rmw`` loads only in the cycle after a read, so
nothing downstream sees the difference.

The gate's enable is the same cone as ``ce_in`` without the scan term, and the gate checks it
against its own clock pin. The gate delay sets the macro's clock, so the layout places the gate
by its clock arrival:

- Each gate leaves ``bank_clk`` before the clock tree is built, is placed beside its macro's clock
  pin afterwards, and is fed from the net of the tree whose arrival plus the gate's delay comes
  nearest to the mean arrival at the flops of the leaf nearest the macro. Up to seven nets within
  60 um are tried on the estimated wires.
- The gate cell is the SLVT ``ICGx8DC``. Driving the 25 fF macro pin, it takes about 25 ps at SS,
  about as long as a leaf buffer, where the ``ICGx2`` took about 78 ps with a 138 ps slew. Fed
  beside a leaf, the ``ICGx2`` put the macros 43 ps behind the flops, which read 104.4 ps of skew
  under OCV in the flat clock check at SS and cut the hold margin at the macro inputs at FF to
  2.3 ps.
- The macros are clocked with their flops, within 2 ps at SS in trial 5 of run 19. Clocking them
  20 ps ahead, against their inputs' 50 ps hold, was tried in trial 4. It saved 259 hold buffers
  in the partition (1,811 against 2,070), but the top's estimate of the skew over every flop and
  SRAM clock pin rose from 38.6 to 57.5 ps, which leaves too little of the 100 ps limit for the
  skew under OCV.
- The enable has over 200 ps of setup slack at the gate at SS, against the partition's worst path
  of about +20 ps (``ld_row`` into the load queue), so the gate's earlier clock costs nothing.

The saving follows from the enables' duty in run 18: 4 x 2.97 x (1 - 0.437) + 2.97 x (1 - 0.608) =
7.8 mW per partition. The five gates add about 0.01 mW. The partition is then expected at about
22.5 mW and the slice at about 139.1 - 4 x 7.8 = 107.9 mW (estimates). The sign-off's power check
on a trial layout with the gates gave 22.4 mW for the partition.

Other registers
~~~~~~~~~~~~~~~

The merge queue's input buffer and the outbound buffer could save up to about 1.0 mW and 0.6 mW
per partition with a gate for each slot. The input buffer's write enable comes from the
``st_*`` ports, whose budget leaves 420 ps inside the partition, and a gate checks its enable about
one leaf delay earlier than the flops do. Neither is taken in release 1.2, because the SRAM gates
alone meet both power targets with margin and each further gate would reopen the partition's port
budgets. They stay listed as the next candidates.

Hold and repair buffers
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 holds 14,091 hold buffers (6.0% of the slice's cell area) and 9,432 timing repair
buffers and rebuilt gates. The project's buffer-cause script sorts each chain by the pins that it
ends on:

.. list-table::
   :header-rows: 1

   * - hold buffers by cause
     - each partition
     - spine
   * - first cells behind an input port
     - 745
     - 0
   * - scan links
     - 725
     - 1,258
   * - SRAM pins
     - 857
     - none
   * - flop to flop
     - 0
     - 697
   * - partition boundary
     - 59
     - 2,404
   * - other (spine output ports)
     - 0
     - 188

Every scan-link hold buffer joins two flops on different clock leaves. The top already restitches
each chain leaf by leaf after the tree, and the partition now does the same. The SRAM pins keep
their hold buffers, since a clock lead on the macros costs the flat skew (SRAM clock gates,
above). The partition's input ports carry a minimum input delay
of 0, and the spine's rising-edge launch plus its crossbar lies well above that, so a minimum
budget from flat timing would remove most of the 745. That needs a second budget at each port
and is not taken in release 1.2. The spine's 2,404 boundary hold buffers sit on ``rd_data`` and its
companions between the partitions' outputs and the landing registers, about two a bit, and depend
on the top's clock balance against the partition's model.

Targets
~~~~~~~

The specification sets at most 27.0 mW for a partition and 125.0 mW for the slice. From the
estimate above we set our own goals in the sign-off configurations at 23.5 mW for a partition and
112.0 mW for the slice. Four partitions at their goal and the spine at release 1.1's 17.9 mW come
to 111.9 mW, so the spine is held to its release 1.1 figure. For the hold buffers we keep the
release 1.1 share of 6.0% of cell area over the slice as a ceiling.

With no traffic the gates close, so the partition should lose about 14.7 mW there and come to
about 12.7 mW, and the slice to about 4 x 12.7 + 4.0 = 54.8 mW (estimates). We take 15.0 mW and
65.0 mW as our targets with no traffic, and every one of the 20 SRAM clock pins behind a gate that
closes in the workload, with the flops' coverage at least release 1.1's. The sign-off measures
power on the workload alone, so these three are read from the power breakdown of the release run
and are not goals of the configurations.

Test
----

Both levels have full scan with ``scan_en`` and ``test_mode``. Flops are swapped for scan flops
after the floorplan and stitched by location after global placement, at most 500 flops a chain.
The partition's 4,502 flops need 10 chains (about 450 each) and the spine's 10,786 flops need 24
chains on ``clk`` and one on ``reg_clk``, so the top has 65 scan inputs and outputs: bank ``b``
uses ``[10b+9:10b]``, the spine's ``clk`` chains ``[63:40]`` and the ``reg_clk`` chain ``[64]``.
The six reset synchronizer flops are the only flops off the chains, and no chain ends on a
synchronizer's first stage. The SRAMs are not tested by scan, and their chip enable is held off
during shift.

RTL freeze
----------

The RTL is frozen at commit eb02b66, on which the partition passes its sign-off (runs, run 6).
From here on an RTL change needs a reason from a report, a review or a failing test, and CI checks
coverage on every landing. The partition outline is the one derived above from 52% utilization
(die 58.806 x 218.16 um, core 56.646 x 216 um), and the top outline follows from it: two
partitions and the 80 um spine wide, two partitions and two channels of about 10 um tall, which
gives a die of about 198.7 x 457.4 um.

1.2 GHz grade
-------------

Release 2.0 is a faster grade of release 1.2: the same RTL and function, the same outlines and
power ceilings, with ``clk`` at 833 ps (1.2 GHz) in ``func``. ``shift``, ``reg_clk``, the
uncertainties (8 ps hold, 27 ps setup) and the I/O budgets in ns stay as they were, so a
load-store input now leaves 483 ps inside the slice and an L2 input 333 ps. The crossing and reset
bounds follow the period to 833 ps. A design that closes at 833 ps also runs at 909 ps, so the
grade's limits tighten the specification's and do not change it.

Where the 76 ps go
~~~~~~~~~~~~~~~~~~

Release 1.2's routed databases and parasitics (run 21) were timed at 833 ps in ``func`` at SS with
5% OCV, the partition alone, the top alone on the partition's timing views, and both levels flat
(``make grade-classes FLAT_LEVEL=bank``, ``spine`` and ``top``). Each endpoint within 100 ps of
failing is counted once, in the class of its worst path. Classes that do not appear had more than
100 ps of slack: the SRAM read paths, the SRAM clock gates' enables, the ``reg_clk`` crossings and
the reset bounds.

.. list-table:: Release 1.2 (run 21) at 833 ps, SS, setup
   :header-rows: 1

   * - level
     - class
     - endpoints within 100 ps
     - failing
     - worst
     - TNS
   * - partition alone
     - outputs ``rd_*``, ``ev_*`` (sector-out bus)
     - 302
     - 256
     - -53.0 ps
     - -7,914 ps
   * -
     - inputs ``st_*``, ``ld_*``
     - 1,306
     - 101
     - -50.9 ps
     - -1,255 ps
   * -
     - inputs ``scan_in``
     - 10
     - 2
     - -45.2 ps
     - -51 ps
   * -
     - input ``rst_n``
     - 133
     - 10
     - -32.1 ps
     - -136 ps
   * -
     - inside: ``u_evict``, ``u_ldq``
     - 12, 3
     - 3, 1
     - -31.5, -9.4 ps
     - -52, -9 ps
   * -
     - inside: ``u_mq``, ``u_out``; SRAM writes; unit clock gates
     - 199, 192; 181; 6
     - 0
     - +8.7, +14.4; +5.4; +14.4 ps
     - 0
   * - top alone
     - inputs ``l2_*``
     - 2
     - 2
     - -28.8 ps
     - -56 ps
   * -
     - inputs ``lsu_*``
     - 327
     - 4
     - -27.0 ps
     - -72 ps
   * -
     - inside: ``u_resp``
     - 289
     - 1
     - -17.9 ps
     - -18 ps
   * -
     - inside: ``u_xbar``, ``u_decode``, ``u_l2_arb``; spine clock gate enables (``u_ingress``)
     - 254, 285, 114; 2
     - 0
     - +10.0, +46.3, +34.5; +1.7 ps
     - 0
   * -
     - partition port legs (spine side), outputs ``lsu_*``, ``l2_*``
     - 12, 2, 57
     - 0
     - +38.4, +58.4, +61.0 ps
     - 0
   * - flat
     - inside the partitions: ``u_evict``, ``u_ldq``
     - 56, 410
     - 12, 64
     - -31.5, -9.4 ps
     - -206, -298 ps
   * -
     - inputs ``l2_*``, ``lsu_*``; inside the spine: ``u_resp``
     - 2, 340; 289
     - 2, 4; 1
     - -31.4, -29.6; -17.9 ps
     - -61, -83; -18 ps
   * -
     - partition port legs into the partitions
     - 27
     - 0
     - +39.7 ps
     - 0

What the worst paths show:

- The partition's port paths fail against budgets that were set for 909 ps, on cells sized for
  909 ps. The worst, ``u_rmw.read_valid`` to ``rd_data``, is an RVT ``SDFHx1`` (92.6 ps clock to
  output), four gates and an RVT ``BUFx2`` output buffer (59.9 ps): 320 ps from the clock pin,
  where the budget leaves 286 ps. ``ld_row`` into ``u_ldq.q_match`` takes nine gates behind a hold
  buffer, and ``scan_in[0]`` reaches its flop through a 142 ps ``HB1xp67`` that repair had used as a
  rebuffer. In flat timing every one of these legs has room, so the budgets, not the paths, fail.
- Inside the partition, ``u_evict.walk_row`` takes 14 gates from ``u_ldq.q_reached`` (an LVT
  flop, 90.6 ps), about half of them LVT or RVT, and ``u_ldq.q_count`` 13 gates from
  ``u_evict.cand_row``, an RVT ``SDFHx1`` with fanout 12 (140.3 ps).
- At the top, ``l2_credit`` reaches ``u_l2_arb.credit_in`` through five hold buffers (about 190 ps),
  which its minimum input delay of 0 needs while the capturing flop's clock arrives well after the
  mean. ``lsu_st_bank`` meets an ``HB1xp67`` as its input buffer (99 ps). ``u_resp``'s worst is the
  queue count into the load response data, nine gates.
- No path needs more than about 55 ps, and every failing path has RVT or LVT cells, weak drivers
  or hold cells on it that repair at 833 ps can swap. No path is held by the SRAMs, the crossings or
  the pipeline's structure.

Changes
~~~~~~~

Each change below was judged alone first and kept with its figures in the run record of the
grade.

- **Period only.** Synthesis and both layouts at 833 ps with the flow of release 1.2. Expected: the
  partition's repair, which sees every failing path above, closes it with SLVT swaps and sizing,
  and the top closes its seven endpoints. The SLVT share was expected to rise from 3.4% to about
  10 to 15% in the partition, where about 2,400 of 19,400 timed endpoints lie within 100 ps, and
  from 8.4% to about 10% in the spine, far under the 25% limit.
- **No RTL change.** The section above shows no path that placement and repair cannot close, so
  the RTL, the pipeline and every fixed latency stay as in release 1.2, and no review of a moved
  stage is needed.
- **Port budgets.** The maximum budgets stay. They are the spine's legs (largest of four copies in
  run 21: ``st_*`` 446.9 ps, ``st_credit`` 371.7, ``rd_*`` 472.7, ``ev_credit`` 273.5, ``rst_n``
  357.3, ``cfg_evict_thresh`` 494.6, ``sts_*`` 465.1, ``scan_in`` 544.3, ``scan_out`` 452.1) with
  margin, and those legs are the spine's own delay, which a shorter period does not shorten. The
  76 ps come out of the partition's side, which the period-only trial closes. Minimum budgets are
  new (below).
- **Floorplan and grid.** Unchanged at both levels: no class above is a path across the
  floorplan that repair cannot close, and the section's worst legs have 38 ps of room.
- **Spine clock gates.** The spine's 30 gates get the SLVT ``ICGx8DC`` before its trunk and trees
  are built, as the partition's gates do (below).
- **Power goals.** The plan's own goals at 1.2 GHz are release 1.2's 22.06 mW and 105.75 mW scaled by
  909/833, the same work in shorter cycles: 24.07 mW a partition and 115.4 mW for the slice. With
  about 0.4 mW a partition for the leakage of a larger SLVT share, the goals are 24.5 mW and
  117.5 mW (four partitions and the spine's 17.5 mW scaled to 19.1 mW). The locked ceilings stay
  27.0 and 125.0 mW.

Minimum input budgets
~~~~~~~~~~~~~~~~~~~~~

Until release 1.2 each partition input carried a minimum delay of 0 after the mean clock arrival
at its registers, and hold repair inside the partition assumed it. Flat timing now measures each
input's early leg as well: the earliest arrival at its first cell inside the partition, less the
mean clock arrival at the partition's registers, and fails where a leg comes in under its group's
minimum budget. The smallest of the four copies at FF were:

.. list-table:: Early legs of the partition inputs at FF, flat timing
   :header-rows: 1

   * - inputs
     - release 1.2 (run 21)
     - first layout at 833 ps (trial 4)
     - minimum budget
   * - ``st_*``, ``ld_*``
     - 16.0 ps
     - 12.4 ps
     - 0
   * - ``ev_credit``
     - 21.7 ps
     - 14.6 ps
     - 0
   * - ``rst_n``, ``cfg_clk_en``, ``cfg_flush``
     - 30.5 ps
     - 25.7 ps
     - 10 ps
   * - ``cfg_evict_thresh``
     - 124.1 ps
     - 133.9 ps
     - 110 ps
   * - ``scan_in`` (``func`` and ``shift``)
     - 94.5 ps
     - 73.7 ps
     - 60 ps

Each budget is the smaller leg of the two layouts less 10 ps, rounded down to 10 ps. A first
derivation from run 21 alone, with 5 ps of margin (10, 10, 20, 110 and 80 ps), failed in trial 4:
``u_bank0``'s ``scan_in`` leg came in 6.3 ps under 80 ps, with 73.1 ps of hold slack, because a
new top moves the spine's early arrivals by up to about 20 ps. Outputs keep 0, since no hold buffer
inside the partition sits behind one. The top is built against the partition's timing views, whose
hold checks carry the partition's own paths, so the top's hold repair meets what each input really
needs, and flat timing checks both the hold and the budgets.

The early leg of ``st_*`` is small because the top balances its spine to the partition's clock
model, so the spine launches at about the partition's mean. The hold buffers behind the partition's
inputs come from the capturing flops: ``u_mq``'s input buffer, four levels of the tree below the
root gate, is clocked about 25 ps after the mean at FF, and hold time and uncertainty add about
15 ps more, so about one buffer a bit of ``st_data`` stays whatever small minimum the spine can
give. A larger minimum would only move those buffers into the spine. With 10 ps on ``st_*`` the
partition's input hold buffers went from 637 to 615 (trials 0 and 1 of the grade); the release
figures are in the run record of the grade.

Spine clock gates
~~~~~~~~~~~~~~~~~

At 909 ps the strong gate in the spine took the gated branches about 30 ps earlier, and one scan
input missed hold at FF by 1.5 ps in the top's sign-off (trial B of run 21). That path runs from
``scan_in[40]``, whose minimum delay of 0 counts from the mean clock arrival, to
``u_regs.rdata_core[30]``. The register at the mean that the constraints take as the reference lay
behind one of the spine's gates, at 257.9 ps early at FF, while ``u_regs`` hangs on the bottom group
at 321.2 ps, so the port path needed about 79 ps of delay; four hold buffers gave 77.5 ps. The
cause is the port's reference, not the gate. At 833 ps the spine's insertion counts against the 600
ps limit as before, and the gates' enables had 1.7 ps in the section above, so the gate is tried
again, and the top's hold at FF on port paths is read at sign-off. With the strong gate the spine registers'
insertion at SS fell by about 45 ps (trial 2 against trial 0 of the grade), the flat insertion at
SS came to 490.5 ps against 513.0 ps in release 1.2, the gates' enables kept over 50 ps of slack,
and the top's sign-off read +12.3 ps of hold at FF in the release run. The gate stays.
