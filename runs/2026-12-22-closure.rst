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

What was not checked
--------------------

Runs 12 and 13 were not put through the full sign-off: only the parasitics were extracted for
the flat checks. The partition was not rebuilt until the budgets changed.
