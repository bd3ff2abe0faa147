Buchu-SMU integration notes
===========================

Buchu-SMU is delivered as one hard block, ``buchu_smu``, built in ASAP7. Release 2.3 is the
1.2 GHz grade, with an 833 ps core clock; release 1.2 is the 1.1 GHz grade (909 ps) of the same
function.
Four copies of the hardened partition ``smu_bank`` sit in two rows on either side of a vertical
spine, and the spine holds the ingress, crossbar, response queues, L2 arbiter, register port and
reset logic. The behaviour at the pins is given in the Buchu-SMU interface specification and the
structure in the Buchu-SMU implementation plan. These notes cover what the chip around the slice
must provide and what the hand-off holds.

Every figure that a new layout can change is kept in the table under Measured figures, with the
run that gave it. The figures are those of run 28, the release run of release 2.3.

Outline and pins
----------------

The die follows from the partition outline. Its width is two partitions and the 80 um spine,
rounded up to whole sites, and its height is two partitions and two channels of 37 rows, with a
0.54 um margin on every side.

.. list-table::
   :header-rows: 1

   * - item
     - size (um)
   * - partition outline
     - 58.806 x 218.16
   * - core (3,660 sites wide, channels of 9.99 um)
     - 197.64 x 456.30
   * - die
     - 198.72 x 457.38

Signals are routed on M2 to M7 and the top's signal pins are on M4 and M6 (left edge) and on M5
and M7 (bottom and top edges). M8 and M9 carry the supply only. The pins are constrained to the
spans below, measured from the lower-left corner of the die. The pin placer sets the order within
a span, so the top's DEF is the reference for each pin's position. The right edge has no pins.

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - edge
     - span (um)
     - ports
   * - left
     - at 0.5, on M4
     - ``clk``
   * - left
     - 1.0 to 10.03
     - ``rst_n``, ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_we``, ``reg_addr``,
       ``reg_wdata``, ``reg_ack``, ``reg_rdata``
   * - bottom
     - 39.346 to 58.846
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
   * - bottom
     - 59.846 to 138.874
     - every ``lsu_*`` port
   * - top
     - 59.846 to 138.874
     - every ``l2_*`` port

The left-edge spans lie beside the lower channel, the bottom spans under the left partition and
under the spine, and the L2 span over the spine.

Partition and its instances
---------------------------

``smu_bank`` holds a column of five ``fakeram_256x64`` macros on its outer edge. All its signal
pins are on M4 on the edge that faces the spine, and its supply pins are on M6. Its abstract
blocks M1 to M6 over the whole outline, so the top crosses a partition only on M7 and the supply
layers above it.

.. list-table::
   :header-rows: 1

   * - instance
     - place
     - orientation
   * - ``u_bank0``
     - lower left
     - R0
   * - ``u_bank1``
     - lower right
     - MY
   * - ``u_bank2``
     - upper left
     - MX
   * - ``u_bank3``
     - upper right
     - R180

The mirroring turns every copy's pins towards the spine and puts every control end and clock port
at the die's mid-height. The left copies start at x = 0.54 um and the right ones at 139.374 um.
The lower row is placed up to one track period below its slot (y = 10.53 um) and the upper row at
y = 238.68 um, at the heights that put the partitions' M4 pins on the top's M4 tracks.

Clocks
------

``clk`` enters at the lower-left corner. A buffered trunk of SLVT buffers, one every 45 um on M7
with twice the normal width and spacing, runs along the lower channel to the spine's centre line
and up it to a root at mid-height. From the root one buffer drives each partition clock port.
The spine's hub group and its clock gates take taps beside the root, and buffered branches run
down and up the spine to its bottom and top groups. The spine flops that exchange data with the
banks hang from the same root, so OCV acts only on the branches.

The slice therefore presents a large insertion delay at its clock pin, given under Measured
figures as the latest arrival at any flop or SRAM clock pin with the 5% derate. Skew is given in
two forms:

* The late-arrival spread is the latest less the earliest late arrival over every flop and SRAM
  clock pin.
* The skew under OCV is the late arrival at one sink less the early arrival at another, less the
  difference between the late and early arrival at the last pin that their clock paths share. It
  is the largest over every pair of sinks.

In runs 23 and 26 the latest sink of the worst pair under OCV is a landing register of the response
queues behind its gate at every corner. At SS the pair shares the clock up to the tap of the
spine's clock gates (``clock_gates_1``) and the early sink is an ingress register behind its gate.
At TT and FF it shares only the trunk, and the early sink is a decode register. The plan's
targets are 600 ps for insertion and 100 ps for skew, and both are met at every corner.

The port budgets below are counted from the mean clock arrival at the slice's own registers. The
chip's clock tree must therefore clock the LSU and L2 registers that face the slice at that
arrival, which lies between the earliest and the latest arrival of the slice (the earliest is the
insertion less the late-arrival spread).

``reg_clk`` enters on the left edge beside ``rst_n``. It is timed at 10 ns and is asynchronous to
``clk``. The register port's request, direction, address and data are registered on ``reg_clk``
beside the pins, the request and acknowledge cross through two-flop synchronizers, and every path
between the two clocks is bounded by one core period (833 ps) with no hold check. ``reg_clk`` has
its own tree. Its insertion and skew are not yet measured, and a clock faster than 10 ns is not
covered by the constraints.

Port budgets
------------

The budgets are the specification's and are written in the top's functional and shift
constraints. Each is the part of the cycle that the other side takes, counted from the mean clock
arrival at the slice's registers. Setup uncertainty is 27 ps and hold uncertainty 8 ps, and every
path carries a 5% derate, so the slice keeps the period less the budget and 27 ps for its own
part of each path.

.. list-table::
   :header-rows: 1
   :widths: 14 30 10 10 14 8 14

   * - interface
     - ports
     - clock
     - budget
     - driver
     - load
     - slice's part
   * - LSU
     - every ``lsu_*`` input and output
     - ``clk``
     - 350 ps
     - BUFx2_ASAP7_75t_R
     - 5 fF
     - 456 ps
   * - L2
     - ``l2_credit``, ``l2_drained`` in, ``l2_wr_*`` out
     - ``clk``
     - 500 ps
     - BUFx2_ASAP7_75t_R
     - 10 fF
     - 306 ps
   * - register port
     - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata`` in, ``reg_ack``, ``reg_rdata`` out
     - ``reg_clk``
     - 4 ns
     - BUFx2_ASAP7_75t_R
     - 5 fF
     - 5,973 ps
   * - scan, ``func``
     - ``scan_in``, ``scan_out``
     - ``clk``, ``reg_clk`` for chain 64
     - 1 ps
     - BUFx2_ASAP7_75t_R
     - 5 fF
     - 805 ps (9,972 ps on chain 64)
   * - scan, ``shift``
     - ``scan_in``, ``scan_out``
     - both at 10 ns
     - 1 ns
     - BUFx2_ASAP7_75t_R
     - 5 fF
     - 8,973 ps

For an input, the other side's clock-to-output and its wire to the pin must fit in the budget. For
an output, the other side's wire from the pin and its setup must fit in it. Every minimum delay is
0, so an input must not change before the mean clock arrival and the other side needs no hold
time beyond that edge. Every input is assumed to be driven by the kit's BUFx2 (RVT), and every
output sees the load in the table. The L2 inputs go straight into registers at the top edge and
the L2 outputs leave from registers there. The store and load requests are registered at the hub,
at mid-height, and the load responses leave from registers at the bottom of the spine.

``rst_n`` and ``reg_rst_n`` are bounded by 833 ps from their pins, regardless of clock latency,
and have no hold check. ``scan_en`` and ``test_mode`` are held at 0 in ``func`` and at 1 in
``shift``.

Note that the constraints source the sign-off command's SDC procedures (``sdc.tcl``), which find
the register whose clock arrival is nearest the mean and use it as the reference pin of every
budget. A timer without those procedures needs that reference set by hand.

Resets
------

``rst_n`` belongs to ``clk`` and ``reg_rst_n`` to ``reg_clk``. Both are asserted asynchronously
and released through two-flop synchronizers, and ``reg_rst_n`` also resets the core side of the
register handshake through a synchronizer on ``clk``. ``rst_n`` lowers the ready outputs at once, and the
core then takes the reset synchronously from the synchronizer, through one more registered stage
to the spine and the partitions. The clocks must therefore run while the resets are low.

We expect the chip to start the slice as follows:

#. Lower ``rst_n`` and ``reg_rst_n`` with both clocks running. ``reg_rst_n`` stays low for at
   least 4 ``reg_clk`` cycles and ``reg_req`` is low meanwhile. A pulse of any width on ``rst_n``
   is a full reset. The testbench holds it for 1 to 24 core edges, so no pulse shorter than a core
   cycle has been simulated.
#. Release the resets in either order. Each can also be applied alone later.
#. After ``rst_n`` rises, every bank clears its 256 rows. ``lsu_st_ready`` and ``lsu_ld_ready``
   stay low and rise 256 to 320 cycles after the release, and ``STATUS[0]`` reads 1 until then.
   A request held at the pins is taken at the first edge at which its ready is high.
#. The L2 credit count stays at 0 and returned credits are ignored, without an error, until
   ``l2_drained`` is sampled high at a rising edge after the reset. The count then starts at 16,
   and a credit returned at that same edge is ignored as well. No L2 write leaves before that edge.

The L2 side must raise ``l2_drained`` whenever it holds no write of this slice and has no credit
return pending, after power-up as much as after a later reset. The slice never sends a write to L2
while ``l2_drained`` has not been seen high since the last reset.

A core reset alone loses every sector, every load in flight and every dirty byte, and loads in
flight get no response. A register access raised while ``rst_n`` is low is acknowledged after the
reset and then carried out, and one in flight when ``rst_n`` falls is carried out and acknowledged
once. ``reg_rst_n`` alone leaves the configuration and the core running.

Test
----

Both levels have full scan. ``scan_en`` is the shift enable, the test enable of every clock gate
and the signal that holds the SRAM chip enables off during shift. ``test_mode`` bypasses the three
reset synchronizers, so in test ``rst_n`` and ``reg_rst_n`` reach the registers straight from
their pins. The six synchronizer flops are the only flops off the chains, and the SRAMs are not
tested by scan.

.. list-table::
   :header-rows: 1

   * - ports
     - chains
     - clock
   * - ``scan_in[10*b+9:10*b]``, ``scan_out[10*b+9:10*b]``
     - 10 in ``u_bank``\ *b* (*b* = 0 to 3), passed straight through the partition's ports
     - ``clk``
   * - ``scan_in[63:40]``, ``scan_out[63:40]``
     - 24 in the spine
     - ``clk``
   * - ``scan_in[64]``, ``scan_out[64]``
     - 1 in the spine
     - ``reg_clk``

That makes 65 chains, 25 of them in the spine, with at most 500 flops in each. The chains are
stitched by placement, so their order changes with every layout and the hand-off netlists are the
reference for it. In ``shift`` both clocks are timed at 10 ns. The project's scan check traces every
chain in the routed netlists and shifts it in simulation with both clocks tied together and both
resets high. No test patterns have been generated, so no fault coverage has been measured.

Supply
------

The slice has one supply pair, ``VDD`` and ``VSS``. Its supply pins are the vertical M9 straps of
its grid, each a pin along its whole length. The grid is built as follows:

- M9 and M8 straps 1.6 um wide, 1.0 um apart within a pair, one pair every 10.8 um at an offset
  of 2.0 um
- M7 straps 0.544 um wide, a pair every 10.8 um, landing on the partitions' M6 supply pins
- M5 and M6 straps over the spine and the channels, and the M1 and M2 rails of the cell rows
- inside each partition, M1 and M2 rails and M5 and M6 straps, which run on over the SRAMs and
  land on their M4 rails

The static drop limit of 3% is split as 1.0% in the partition and 2.0% at the top, because the
drops of the two levels add. The measured drops of both levels and their sum are given under
Measured figures. The top's figure takes every M9 supply pin as an ideal source, so the chip must
connect every strap, and any drop in the chip's own grid comes on top. Each active SRAM is counted
at 1.5 mW, because its model carries no power, so every drop figure is an estimate.

Power
-----

Power is measured on the testbench's workload (one single-sector store per cycle spread over the
four banks, threshold 0, every L2 credit back 8 edges after its write) at 833 ps, at the typical
corner. The partition counts each of its five SRAMs at 1.5 mW on top of the macro's view, and the
top counts every partition copy at the partition's own figure. Both figures are therefore
estimates, and they are given under Measured figures.

Each SRAM macro is clocked through a clock gate of its own, which passes the clock only in cycles
that read or write the macro, so the slice's power follows its traffic. With no requests it is
about half of what it is at the workload. Power at the slow and fast corners and its split by
supply pin are not measured.

Estimates
---------

The ``fakeram_256x64`` macro comes with an abstract and a typical-only timing view. The figures
below rest on it and are estimates:

- every setup and hold figure of a path that starts or ends at an SRAM, at every corner (the
  constraints derate the macro by 10% for it)
- the partition's timing views at SS and FF, whose SRAM arcs are the typical ones
- the clock arrival at the SRAM clock pins
- power and static drop of both levels

Hand-off
--------

``make handoff`` gathers the views of the last ``make signoff`` into ``build/handoff``. Nothing is
rebuilt, and the target fails when a view is missing or older than its level's routed database.
``MANIFEST`` names the run and its commit and gives a SHA-256 checksum of every file.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - contents
   * - ``smu_bank/smu_bank.gds``
     - partition layout, with the SRAMs as empty cells
   * - ``smu_bank/smu_bank.v``
     - partition netlist with the scan chains, as sign-off read it
   * - ``smu_bank/smu_bank.lef``
     - partition abstract
   * - ``smu_bank/smu_bank_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - partition timing views, each written in a session of its own from the routed partition with
       scan left free, so that they hold the shift paths too
   * - ``smu_bank/smu_bank_clock_SS.json``, ``_TT.json``, ``_FF.json``
     - partition clock model per corner: insertion from its ``clk`` port to its flops and to its SRAM
       clock pins (minimum, mean, maximum, and each SRAM pin), without derates
   * - ``smu_bank/smu_bank_kit_rc.spef``
     - partition parasitics as sign-off extracted them, with the kit's one RC set (below)
   * - ``smu_bank/smu_bank_func.sdc``, ``_shift.sdc``
     - partition constraints by mode
   * - ``smu_bank/smu_bank_budgets.sdc``, ``.rst``
     - the port budget lines of the partition's functional constraints, and their derivation from
       the plan (Partition interface)
   * - ``buchu_smu/buchu_smu.gds``
     - slice layout with the partition layout merged in and the SRAMs as empty cells
   * - ``buchu_smu/buchu_smu.v``
     - top netlist, with the partitions as instances of ``smu_bank``
   * - ``buchu_smu/buchu_smu_kit_rc.spef``
     - top parasitics as sign-off extracted them, with the kit's one RC set (below)
   * - ``buchu_smu/buchu_smu_func.sdc``, ``_shift.sdc``
     - top constraints by mode, which hold the port budgets above
   * - ``flat/buchu_smu_flat.v``
     - the whole slice in one netlist (the top's module and the partition's), as flat timing reads it
   * - ``flat/clock_SS.rpt``, ``_TT.rpt``, ``_FF.rpt``
     - flat clock report: insertion and skew over every flop and SRAM clock pin from the ``clk`` pin,
       with the arrival by group
   * - ``flat/timing_func_SS.rpt``, ``_func_FF.rpt``, ``_shift_SS.rpt``, ``_shift_FF.rpt``
     - flat timing across both levels: setup at SS and hold at SS and FF, the worst paths of each,
       and each partition port group's leg against its budget

The SRAM views (abstract, timing view and simulation model) belong to the ASAP7 platform and are
not copied. The hand-off holds no abstract or timing view of the top.

Sign-off extracts each level once, with the pattern rules that the ASAP7 platform supplies for
OpenRCX (one process corner) and with its own via resistances, and gives that one extraction to
the SS, TT and FF timing runs alike. The hand-off therefore holds one SPEF per level, named for
the kit's RC set and not for a corner, and ``make handoff`` fails if the files that sign-off wrote
for the three corners differ. The timing corners vary the cells only. Wire resistance and
capacitance at the slow and fast process and temperature corners (the usual worst and best RC
sets) are not modelled, and neither are crosstalk delay and noise. A chip-level timing run that
needs RC corners must extract the blocks again with its own rules.

Measured figures
----------------

The figures come from run 28 at 833 ps: the sign-off command's release runs of both levels and the
project's own checks (``make checks``) on the same layouts. A figure that rests on the SRAM model
is an estimate, as given under Estimates. Every timing figure rests on the kit's one RC set, as
given under Hand-off.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - figure
     - value
     - source
   * - die area of the slice, of the partition
     - 90,890.6 um2, 12,829.1 um2
     - sign-off
   * - clock insertion from the ``clk`` pin, latest sink
     - 475.8 ps SS, 370.2 ps TT, 315.5 ps FF (limit 600 ps)
     - ``make check-flat-clock``
   * - clock skew over every flop and SRAM clock pin, late-arrival spread
     - 48.1 ps SS, 43.1 ps TT, 47.0 ps FF (limit 100 ps)
     - ``make check-flat-clock``
   * - clock skew over every pair of flop and SRAM clock pins, under OCV
     - 79.5 ps SS, 65.0 ps TT, 62.5 ps FF (limit 100 ps)
     - ``make check-flat-clock``
   * - partition's insertion from its ``clk`` port, mean over its flops, no derate
     - 172.9 ps SS, 138.4 ps TT, 121.4 ps FF; its SRAM clock pins 180.3, 143.9 and 125.9 ps
     - partition clock model
   * - setup slack at SS and hold slack at FF, top alone with the port budgets
     - +47.9 ps, +10.0 ps
     - sign-off
   * - setup slack at SS and hold slack at FF, partition alone
     - +17.3 ps, +11.7 ps
     - sign-off
   * - flat timing across both levels, ``func`` and ``shift``
     - setup +48.9 ps SS (+64.7 ps between registers), hold +30.4 ps SS and +11.3 ps FF; every
       port leg within its budget and every input's early leg over its minimum
     - ``make check-flat-timing``
   * - static drop, partition
     - 0.27% VDD, 0.28% VSS (limit 1.0%)
     - ``make check-ir``
   * - static drop, top
     - 0.67% VDD, 0.58% VSS (limit 2.0%)
     - ``make check-ir``
   * - static drop, both levels
     - 0.94% VDD, 0.87% VSS (limit 3%)
     - ``make check-ir``
   * - power at TT on the workload at 833 ps, partition and slice
     - 23.6 mW, 113.8 mW over the whole run (estimates); 27.2 mW and 133.9 mW in the workload
       window, 13.1 mW and 56.9 mW with no traffic
     - sign-off; ``make power-breakdown``
   * - longest scan chain
     - 451 flops, 65 chains
     - ``make check-scan``
   * - stores per cycle on the workload, peak L2 writes outstanding
     - 1.0, 8
     - sign-off bench figures

The insertion and skew of ``reg_clk`` and power at the slow and fast corners are not measured.

The partition's port budgets at 833 ps are release 1.2's maximum budgets. The inputs now also carry
a minimum (``rst_n``, ``cfg_clk_en`` and ``cfg_flush`` 10 ps, ``cfg_evict_thresh`` 110 ps,
``scan_in`` 60 ps, every other input and every output 0), after the mean clock arrival at the
partition's registers. Both are written in the partition's constraints and the hand-off's budget
file.

Releases
--------

Release 2.3 is the current release. It mends five RTL faults against the interface specification
(the register handshake across ``rst_n``, the port registers' load term, a flush under a load
stream after L2 credits ran short, a drain under a stream of its own lanes and a disable during
the init walk), so both levels were laid out again and every view of the hand-off and every figure
above is new. Ports, outline, pins, port budgets and clocks are those of release 2.0. Releases 2.1
and 2.2 had release 2.0's design and layouts with a stronger top-level testbench. Release 2.0 is
the 1.2 GHz grade of release 1.2's function. Against release 1.2 the ports, outline, pins, RTL and
maximum port budgets are unchanged. The core clock is 833 ps, the crossing and reset bounds follow it, and the
partition's inputs have minimum budgets. Both levels were laid out again at 833 ps, so the
partition's layout, views and clock model are new, and so is the top's layout, which is balanced
against that model. The spine's clock gates take a strong SLVT cell.

- Release 1.0 is commit feb67c7.
- Release 1.1 is commit f043a32. It is release 1.0 with a functional ECO on the routed top that
  makes ``STATUS[3]`` a sticky flush done flag (interface specification, Flush). Its figures come
  from run 18.
- Release 1.2 is commit 9ba7c22, the 1.1 GHz grade (909 ps), and its figures come from run 21.
- Release 2.0 is commit 6e7d9e0, the 1.2 GHz grade (833 ps), and its figures come from run 23.
  Both levels pass sign-off at the release bars and every project check passes.
- Release 2.1 is commit 8309a1c, release 2.0 with a top-level testbench that catches the ordering
  faults that only unit benches saw before, and its figures come from run 26. The interface
  specification gains the section "Order and timing left free", and no pin behaviour changes.
- Release 2.2 is commit bbd384f, release 2.1 with a bench that reaches the dirty-row limit, and its
  figures come from run 27. The interface specification states what ``EVICT_THRESH`` does at 256
  and above and bounds a flush under a load stream (section Flush). Both describe the unchanged
  RTL.
- Release 2.3 is commit 72e9a10, with the five RTL faults mended and both levels laid out again,
  and its figures come from run 28. The interface specification states seven outcomes that it had
  left open (revision notes).

``make signoff`` at commit f043a32 rebuilds releases 1.0 and 1.1, and at commit 9ba7c22 release 1.2,
each from a clone with no lock folder beside it. At commits 6e7d9e0, 8309a1c, bbd384f and 72e9a10
it rebuilds releases 2.0, 2.1, 2.2 and 2.3. A block at 833 ps also runs at 909 ps, so an integrator
who took release 1.2 can take release 2.3's views, top and flat reports at either clock, and keeps
every pin and maximum budget. Release 2.3's register port, drain and init walk behave as the
interface specification has always stated, which releases 1.0 to 2.2 did not in the cases that
release 2.3 mends.
