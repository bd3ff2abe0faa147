Closure of flat clock, flat timing and size
===========================================

Both levels passed sign-off in runs 9 and 10, but the flat checks across the levels did not. We
rebuilt both levels from commit 0434715 as run 11, read the flat clock by group, and changed the
top three times on the same partition before the budgets of the partition were written again.
Runs 11 to 13 used 4 threads. The flat figures come from ``make check-flat-clock`` and
``make check-flat-timing`` on the parasitics that sign-off extracted (``signoff run ... --only
parasitics``), with the partition of run 11 in every case.

Flat clock by group (run 11)
----------------------------

The table is the late arrival at SS from the corner pin, as the flat clock check prints it. Every
spine group arrived between 489 and 526 ps and every partition about 595 ps. The 30 gated
branches of the spine, each 4 to 11 ps wide, are left out here for length.

.. list-table::
   :header-rows: 1

   * - group
     - sinks
     - earliest (ps)
     - mean (ps)
     - latest (ps)
   * - spine bottom
     - 354
     - 522.4
     - 524.6
     - 526.3
   * - spine hub
     - 1,043
     - 511.4
     - 514.5
     - 518.1
   * - spine top
     - 301
     - 500.1
     - 501.2
     - 502.4
   * - gate ``u_resp.g_queue[0].g_entry[3]``, earliest gated branch
     - 292
     - 488.6
     - 492.1
     - 494.2
   * - ``u_bank0`` flops and SRAM clock pins
     - 4,511
     - 590.2
     - 594.6
     - 598.7
   * - ``u_bank2`` flops and SRAM clock pins
     - 4,511
     - 591.3
     - 595.8
     - 599.8

::

    insertion 599.8 ps at u_bank2/u_mq.g_entry[5].entry_data[191]$_DFFE_PP_/CLK (at most 600)
    skew 111.2 ps, earliest 488.6 ps at u_resp.g_queue[0].g_entry[3].data_q[43]$_DFF_P_/CLK
    FLAT CLOCK FAIL (SS)

The spread inside each group was small. The partitions as a whole were 80 to 90 ps later than
the spine, and the flow's own estimate at the tree step had put them in the middle of it. The
balance step reads the partition's insertion from the partition's clock model, and its regular
expression matched the fast corner's mean (149.8 ps) in place of the slow corner's (233.5 ps):
in Tcl an expression takes the greed of its first quantifier, so the non-greedy part spanned the
corners. The step then placed the four partition branches 88 ps early (84 ps nominal, derated by
1.05) and padded the spine to them. The corner report of the top had the same fault, so its
clock estimate at the partitions was 90 ps too early as well.

Flat timing in run 11 was also short at the ports, where paths cross between the spine and the
partitions (setup -0.1 ps at SS, hold -2.4 ps at SS and -9.6 ps at FF), and every partition port
group was over its budget.

Clock model and balance (run 12)
--------------------------------

Both scripts now cut the corner's figures out of the model before they read them. The top was
built again from the tree on the placement of run 11. The partitions then became the latest
branches, and the spine was padded up to them. One partition branch took an extra delay buffer,
because the balance aimed at the latest branch after each round and a spine branch had
overshot. The target is now the partitions' mean arrival, fixed before the first buffer.

.. list-table::
   :header-rows: 1

   * - flat figure
     - run 11
     - run 12
   * - insertion / skew at SS (ps)
     - 599.8 / 111.2
     - 550.3 / 45.8
   * - insertion / skew at TT (ps)
     - 459.8 / 90.1
     - 425.6 / 45.1
   * - insertion / skew at FF (ps)
     - 384.5 / 77.4
     - 359.0 / 50.8
   * - setup at SS, ``func`` (ps)
     - -0.1
     - +32.9
   * - hold at SS / FF, ``func`` (ps)
     - -2.4 / -9.6
     - +29.2 / +10.1

``u_bank3`` (the branch with the extra buffer) set the insertion and the skew in run 12.

Crosstalk cures, landing registers and the scan order (run 13)
--------------------------------------------------------------

The placed cells were counted by class (``make cells``). Of the 31,470 cells that the spine of
run 11 gained over its 29,145 synthesized cells, 19,040 were the router's design-repair buffers,
added at placement (11,098) and global route (8,933). None of those nets was short of setup slack
or near a slew, capacitance or fanout limit. The buffers are the router's cures against crosstalk
from neighbouring nets, which it applies by default to nets into hardened blocks and which no limit
of the specification asks for. 6,291 of them were on nets shorter than 50 um. The cures are now
turned off in the top's placement repair, and the database keeps that for the later stages.

The landing registers of each bank's read data now share the fence of that bank's crossbar
output registers at the partition's edge (599 instances each, 2.7 um wide and the partition's
height).

The first build of run 13 stopped at the tree step: the scan reorder could not follow chain 40
from ``scan_in[40]`` to ``scan_out[40]``. Without the cures the repair had built some scan links
through inverters and through buffer trees of more than 64 nets, which the walk did not follow.
It now follows inverters (the scan check already counts the inversions of each chain) and trees
of up to 4,096 nets.

.. list-table::
   :header-rows: 1

   * - figure
     - run 12
     - run 13
   * - spine cells placed
     - 61,103
     - 42,885
   * - design-repair buffers in the spine
     - 19,749
     - 2,372
   * - hold buffers in the spine
     - 2,085
     - 4,873
   * - top setup at SS, routed (ps)
     - +21.7
     - +35.0
   * - top hold at FF, routed (ps)
     - +11.3
     - +13.8
   * - flat insertion / skew at SS (ps)
     - 550.3 / 45.8
     - 535.6 / 38.6
   * - flat insertion / skew at TT (ps)
     - 425.6 / 45.1
     - 410.2 / 34.1
   * - flat insertion / skew at FF (ps)
     - 359.0 / 50.8
     - 346.1 / 34.5
   * - flat setup at SS, ``func`` (ps)
     - +32.9
     - +43.0
   * - flat hold at SS / FF, ``func`` (ps)
     - +29.2 / +10.1
     - +31.3 / +10.1

Global routing of runs 11 to 13 ended with no overflow, and detailed routing with no violation.

Worst path between registers
----------------------------

The flat timing script took the first path of an unsorted search over several path groups as
"worst between registers", so the +349.4 ps of setup quoted for runs 9 and 10 was one group's
worst and not the design's. The script now takes the worst over all groups. In run 13 the worst
setup between registers is +54.3 ps (at ``u_xbar.g_bank[3].data_q[7]``), and the worst setup
overall is +43.0 ps on a port path.

Partition port budgets
----------------------

Until run 13 the flat timing script printed the groups over their budgets and passed all the
same. It now fails on them. On run 13 with the old budgets it failed in every mode and corner,
which serves as its failing case:

::

    u_bank2  input  st_valid st_row* st_data*   100.0   445.3   83.7  176.3 over u_bank2/hold2757/A
    u_bank2  output rd_valid ev_valid rd_tag*   250.0   476.3  122.2  137.7 over u_bank2/output368/Y
    u_bank2  input  rst_n cfg_clk_en cfg_flush  300.0   516.3  122.3  273.3 over u_bank2/input39/A
    32 port groups over their budget
    FLAT TIMING FAIL (func SS)

The old budgets (100 ps for the requests) had left out the spine register's clock-to-output at SS
(about 120 ps for SDFHx1 at this load) and the length of the crossbar fence, which spans the
partition's height. Every path through the ports still had 72 ps of setup or more in flat timing.
We wrote the budgets again as the largest leg of the four copies in run 13 plus 40 ps, rounded up
to 10 ps. The derivation is in the plan, Partition interface.

Partition on the new budgets (run 14)
-------------------------------------

The first ``make signoff`` on the new budgets (8 threads, from a clean clone) built the partition
with 570 ps on every configuration input. It missed setup at SS by 68 ps at the enable of its
root clock gate, whose clock arrives 224 ps before the registers' mean:

::

    570.0  847.6 v input external delay
      4.5  852.2 v rst_n (in)
    ...
    938.6   data arrival time
    870.7   data required time  (u_clk_gate.u_cell/CLK at 53.9 ps, setup 65.2 ps)
    -68.0   slack (VIOLATED)

Measured port by port in run 13, the legs of ``rst_n``, ``cfg_clk_en`` and ``cfg_flush`` are at
most 314, 337 and 362 ps, against 523 ps for ``cfg_evict_thresh``. The three now take 410 ps, and
the threshold keeps 570 ps. The run was stopped there.

Closing run (run 15)
--------------------

Run 15 began as one ``make signoff`` of a clean clone at commit a8e01ba with 8 threads. Its steps
went as follows.

- The partition passed every sign-off check but ``record``, whose figures had changed with the
  new budgets (setup 27.5 ps against the recorded 66.1 ps). That failure stopped the make, so
  the steps after it were run by hand in the same order, and ``make signoff`` now goes on past
  a failing step. The partition's recorded run and its release run then passed.
- Global routing of the top ended with one M2 edge a track over the 10% reserve, beside the
  landing fence of ``u_bank3``, with free tracks left, and the flow's overflow check stopped it.
  M2 now keeps 8% (commit 92fe9ed), and the top was routed again from global routing.
- The top's recorded sign-off then failed on placement: a hub cell stood where the hub fence and
  the edge fence of ``u_bank1`` overlapped, since both were drawn to the same line. The edge fences
  are now made first and the spine's fences span the room between them (commit a90c8d6), and the
  top was built again from its netlist. The partition was not touched.
- The scan check stopped on a clock inverter (CKINVDCx20) that the top's repair put on the link
  before ``scan_out[45]``. The check now counts it as an inverter, and all 65 chains shifted.

With these, both levels pass sign-off on their recorded runs (``runs/signoff``): the partition
with setup +27.5 ps at SS and hold +6.5 ps at FF, the top with +51.2 ps and +13.8 ps. ``make
checks`` passes all six checks: 65 chains shifted (longest 451), no control output unknown after
reset, hold buffers 6.0% of cell area and SLVT 6.2% of cells, flat timing and flat clock at every
corner with no port group over its budget, and a summed static drop of 1.10% on VDD and 1.01% on
VSS. The partition's release run passed as well. ``make handoff`` gathered 31 views; with the
partition's database made newer than its views by hand, it failed on the nine that came from it.

.. list-table:: Run 15 against run 13
   :header-rows: 1

   * - figure
     - run 13
     - run 15
   * - flat insertion / skew at SS (ps)
     - 535.6 / 38.6
     - 543.4 / 29.1
   * - flat insertion / skew at TT (ps)
     - 410.2 / 34.1
     - 418.8 / 29.6
   * - flat insertion / skew at FF (ps)
     - 346.1 / 34.5
     - 355.6 / 35.9
   * - flat setup at SS, ``func`` (ps)
     - +43.0
     - +51.2
   * - flat hold at SS / FF (ps)
     - +31.3 / +10.1
     - +19.9 / +10.2
   * - port groups over budget
     - 32 of 32 (old budgets)
     - 0 of 36
   * - slice cells placed
     - 124,113 (spine 42,885, partition of run 11)
     - 127,782 (spine 42,722, partition 21,265)

The closest legs to their budgets in run 15 are ``scan_in`` (577.1 of 580 ps in ``func`` and
1,576.1 of 1,580 ps in ``shift``) and ``sts_*`` (442.7 of 500 ps). The scan inputs of the
partitions come straight from the slice's scan ports, so their leg holds the slice's own scan
budget and the route from the bottom edge.

What was not checked
--------------------

Runs 12 and 13 were not put through the full sign-off: only the parasitics were extracted for
the flat checks. The legs of run 15 were not used to write the budgets again.
