Release 1.2: SRAM clock gates
=============================

Release 1.2 takes back the power that the SRAM macros drew for their clocks in cycles that did not
use them. Release 1.1's function is kept: the RTL of release 1.1 (``STATUS[3]`` included) is now
the source of both levels, and the one RTL change is a clock gate inside ``smu_sram`` (plan,
Power). Run 19 is the set of trial layouts that settled how the gate is clocked, and run 20 is the
release run.

Where the power went
--------------------

The project's power breakdown on run 18's databases (release 1.1) gave 31.20 mW for a partition in
the workload window and 27.38 mW with no traffic, of which the five macros' clock pins took 14.80
and 14.74 mW. The sign-off's 1.5 mW a macro comes on top. No gate stood in front of a macro's
clock pin, so the macros drew their clock energy whether they were used or not. The hold buffers
were sorted by cause in the same way (plan, Power): in each partition 745 behind input ports, 725
on scan links between clock leaves and 857 on the SRAM inputs.

Run 19: trial layouts of the partition
--------------------------------------

Each trial built the partition from the gated RTL to GDS with its views and clock model. Trials 4
and 5 were also taken through the top. Figures are the flow's own reports at SS (setup) and FF
(hold), and the clock model without derates.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - SRAM clock against its flops (SS)
     - hold buffers
     - setup
   * - 1
     - ``ICGx2`` fed from the input of the nearest leaf
     - +40 to +43 ps
     - 2,952 (7.7%)
     - +23.7 ps
   * - 2
     - gate moved up the tree one buffer at a time while that helped
     - -10.5 to +15.7 ps
     - 2,929 (7.5%)
     - +19.6 ps
   * - 3
     - tree nets within 40 um picked by arrival, 20 ps lead, chains restitched by leaf
     - -39.7 to +42.8 ps
     - 1,823 (5.1%)
     - +23.6 ps
   * - 4
     - ``ICGx8DC``, nets within 60 um tried on the estimated wires, 20 ps lead
     - -31 to -23 ps
     - 1,811 (5.0%)
     - +18.3 ps
   * - 5
     - as trial 4 without the lead
     - -2.0 to +2.1 ps
     - 2,070 (5.6%)
     - +21.5 ps

- Trial 1 put the macros about 41 ps behind the flops, because the ``ICGx2`` takes about 78 ps into
  the macro's 25 fF clock pin where a leaf buffer takes about 25 ps. The review found the same on
  release 1.1's layout (104.4 ps of skew under OCV in the flat check).
- In trial 3 the ``ICGx2``'s delay left no tree net within reach early enough, and the arrival guess
  left out the wire and the slew at the gate, so the macros spread over 83 ps. Trying the closest
  guesses on the estimated wires gave the same nets, because none was early enough.
- Restitching the chains leaf by leaf raised the scan neighbours on one clock leaf from 2,409 to
  4,316 of 4,496 links, and the hold buffers after the tree fell from 2,371 (trial 1) to 1,617.
- The 20 ps lead of trial 4 saved 259 hold buffers against trial 5, but the top's estimate of the
  spread over every flop and SRAM clock pin rose from 38.6 to 57.5 ps, so trial 5 was kept.
- From trial 1 on the partition's tree is deeper than release 1.1's (path depth 10 to 11 against
  8), and the flops' mean insertion at SS rose from 244.5 to about 280 ps. The tree builder placed
  a buffer between the clock port and the bank gate and hung the merge queue's gates behind leaf
  buffers. We did not find why. The top then estimates 590.4 ps of insertion at SS for trial 5,
  against 541.5 ps for release 1.1 and the limit of 600 ps.

On trial 5 the sign-off (``slack``, ``clocks``, ``electrical``, ``equiv``, ``structure``, ``rtl``,
``power``, then a whole run with ``--record``) passed: setup +18.1 ps, hold +12.2 ps, power
22.42 mW, and at the top 107.46 mW. Those figures were recorded in ``runs/signoff.csv`` before
run 20.

A further trial looked for the deeper tree. The partition's clock tree stage was run again on
trial 5's placement with the five SRAM gates removed before the tree, and the tree builder gave the
same tree (path depth 10 to 11, latency 302.8 to 310.0 ps), so the deeper tree comes with the
placement of the new netlist and not with the gates. Moving the bank clock gate to release 1.1's
place before the tree changed nothing either, since the builder places that gate itself.

Run 20: the release run
-----------------------

``make signoff NUM_CORES=8 RUN=20`` of a clean clone at commit 55600e3 began at 20:53 and
ended at 22:27 with exit status 2 for the two failing checks. ``make handoff`` then
gathered 27 views, none missing or stale. Both levels came out with the same final DEFs as trial 5. Both sign-offs ran at the
release bars:

- ``smu_bank``: SIGNOFF PASS, 29 checks, ``record`` 20 of 20. Setup +18.1 ps (SS), hold +12.2 ps
  (FF), power 22.42 mW (goal 23.5, limit 27.0), IR 0.33%. Mutants 28 of 30 and 17 of 20; 19, 29, 96,
  98 and 108 survive.
- ``buchu_smu``: SIGNOFF PASS, 30 checks, ``record`` 21 of 21. Setup +51.8 ps (SS), hold +12.5 ps
  (FF), power 107.46 mW (goal 112.0, limit 125.0), IR 0.66%. Mutants 30 of 30 and 18 of 20; 95 and
  97 survive, and 14 (an SRAM gate's test enable stuck at 1) was set aside by the sign-off's rule.

``make checks`` passed 6 of 8:

::

  FAIL flat-timing: u_bank3  output st_credit   420.0  422.4  226.9  285.3 over
  FAIL flat-clock:  insertion 600.8 ps at u_resp.lsu_ldr_data[84]$_DFF_P_/CLK (at most 600)
                    skew under OCV 91.4 ps (SS), late-arrival spread 43.9 ps
  PASS scan: 65 chains, 28808 flops, longest 451 (at most 500)
  PASS known: 1363 edges checked after reset, 0 with an unknown control output
  PASS area: hold buffers 5.65% of cell area, SLVT 5.16% of cells
  PASS ir: sum 0.977% VDD, 0.902% VSS
  PASS sram-gate
  PASS power: partition 25.52 mW in the workload window, 12.61 mW with no traffic and 22.37
       mW over the run (sign-off 22.42); slice 125.04, 54.58 and 107.29 mW (sign-off 107.46)

Both misses are small and come from the top's clock. The latest sink at SS is a spine register
in the load response path, which the top balances to the partitions' mean arrival, and that
arrival lies about 35 ps later than in release 1.1 because of the partition's deeper tree. The
``st_credit`` leg of ``u_bank3`` is the spine's part of that path, 2.4 ps over its 420 ps budget;
flat setup there has +226.9 ps. Neither is fixed in run 20, and both are listed in
``signoff/pending``.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (run 18)
     - release 1.2 (run 20)
   * - power, sign-off, partition and slice
     - 30.3 and 139.1 mW
     - 22.4 and 107.5 mW
   * - power, workload window, partition and slice
     - 31.2 and 147.8 mW
     - 25.5 and 125.0 mW
   * - power with no traffic, partition and slice
     - 27.4 and 113.6 mW
     - 12.6 and 54.6 mW
   * - SRAM clock pins, partition, workload window
     - 14.80 mW
     - 9.17 mW
   * - SRAM clock pins behind a gate that closes
     - 0 of 20
     - 20 of 20
   * - flops behind a gate that closes, partition and spine
     - 46.5% and 80.0%
     - 46.5% and 80.0%
   * - placed cells, partition and spine
     - 21,265 and 42,722
     - 20,970 and 42,963
   * - hold buffers, partition, spine, slice
     - 2,386, 4,547, 6.0%
     - 2,070, 4,816, 5.65%
   * - hold buffers on scan links, slice
     - 4,158
     - 1,883
   * - worst setup and hold, partition alone
     - +27.5 ps, +6.5 ps
     - +18.1 ps, +12.2 ps
   * - worst setup and hold, top alone
     - +51.2 ps, +13.8 ps
     - +51.8 ps, +12.5 ps
   * - flat setup, hold (SS, FF)
     - +51.2 ps, +19.0 and +10.2 ps
     - +49.9 ps, +27.7 and +12.2 ps
   * - partition's mean insertion at SS, no derate
     - 244.5 ps
     - 279.5 ps
   * - flat insertion at SS
     - 543.4 ps
     - 600.8 ps (missed)
   * - flat skew at SS, spread and under OCV
     - 29.1 and 72.8 ps
     - 43.9 and 91.4 ps

Power by group at TT (mW, from ``make power-breakdown``; the partition's SRAM rows include the
sign-off's fixed 1.5 mW a macro only in the total):

.. list-table::
   :header-rows: 1

   * - group
     - partition 1.1, workload
     - partition 1.2, workload
     - partition 1.1, no traffic
     - partition 1.2, no traffic
   * - SRAM clock pins
     - 14.80
     - 9.17
     - 14.74
     - 0.00
   * - SRAM other pins and leakage
     - 0.81
     - 0.77
     - 0.64
     - 0.64
   * - clock network
     - 1.94
     - 1.98
     - 1.77
     - 1.75
   * - registers
     - 3.83
     - 3.80
     - 2.71
     - 2.71
   * - combinational logic
     - 1.11
     - 1.10
     - 0.01
     - 0.00
   * - hold buffers
     - 0.43
     - 0.44
     - 0.00
     - 0.00
   * - timing repair, port and scan buffers
     - 0.78
     - 0.76
     - 0.01
     - 0.01
   * - total with the fixed charge
     - 31.20
     - 25.52
     - 27.38
     - 12.61

.. list-table::
   :header-rows: 1

   * - group
     - spine 1.1, workload
     - spine 1.2, workload
     - spine 1.1, no traffic
     - spine 1.2, no traffic
   * - clock network
     - 2.97
     - 3.06
     - 1.87
     - 1.95
   * - registers
     - 6.73
     - 6.70
     - 2.14
     - 2.14
   * - combinational logic
     - 4.86
     - 4.77
     - 0.02
     - 0.02
   * - hold buffers
     - 0.78
     - 0.95
     - 0.00
     - 0.00
   * - timing repair, port and scan buffers
     - 7.71
     - 7.46
     - 0.02
     - 0.03
   * - spine total
     - 23.05
     - 22.95
     - 4.04
     - 4.14

What stays open
---------------

- The two misses above. The next attempt is at the partition's clock tree, whose depth sets the
  whole slice's insertion, or at the top's late spine branches.
- The partition's input ports still carry 986 hold buffers each (3,943 over the slice, against
  2,980 in release 1.1), because their minimum input delay is 0 and the partition's clock now
  arrives later. A minimum budget from flat timing would remove most of them.
- Mutant 29 is new in this draw and has not been analysed, and the bench is held at release 1.1.
- The SRAM clock lead was dropped, so the SRAM inputs keep their hold buffers (3,568 over the slice).
