Release 1.2: clock gates in the partition's tree
================================================

Run 20 left release 1.2 two small misses in the project's flat checks, both from the clock: 600.8 ps
of insertion at SS against the specification's 600 ps, and ``u_bank3``'s ``st_credit`` leg in the
spine 2.4 ps over its 420 ps budget. Both came from the partition's clock tree, whose flops sat
279.5 ps from its ``clk`` port at SS against 244.5 ps in release 1.1. The top balances its spine
to the partitions' arrival, so the whole slice inherited the later clock. Run 21 is the release
run after the fix, with two trials ahead of it.

Cause
-----

The slowest path of the partition's tree, from a clock report at SS (falling edge, no derates) on
a rebuild at commit 6bd4065, whose flow is run 20's and whose clock model equals run 20's:

::

  14.5  clkbuf_0_clk/Y (BUFx12f_ASAP7_75t_SL)         at the port, 56.6 216.5 um
  30.3  clkbuf_leaf_0_clk/Y (BUFx12f_ASAP7_75t_SL)
  44.6  u_clk_gate.u_cell/GCLK (ICGx1_ASAP7_75t_R)    root gate, 27.9 96.4 um
  31.4  clkbuf_0__04827_/Y (BUFx24_ASAP7_75t_SL)
  23.4  clkbuf_2_1__f__04827_/Y (BUFx16f_ASAP7_75t_SL)
  18.9  clkbuf_3_0_0__04827_/Y (BUFx12f_ASAP7_75t_SL)  fanout 1
  23.0  clkbuf_4_0_0__04827_/Y (BUFx12f_ASAP7_75t_SL)  fanout 1
  26.4  clkbuf_5_0_0__04827_/Y (BUFx24_ASAP7_75t_SL)
  31.9  clkbuf_6_1_0__04827_/Y (BUFx24_ASAP7_75t_SL)
  28.5  clkbuf_7_4__f__04827_/Y (BUFx12f_ASAP7_75t_SL)
  36.5  clkbuf_leaf_29__04827_/Y (BUFx12f_ASAP7_75t_SL) fanout 52

The partition's root gate and its unit gates come from ``smu_icg``, which instantiates the kit's
``ICGx1`` RVT gate. At the root it was the slowest cell of the path, and the tree builder hung
eight levels of buffers below it, two of them driving a single buffer. Every other cell of the tree
is a strong SLVT buffer. The kit's Liberty gives the SLVT ``ICGx8DC`` 13.9 ps into 3 fF at SS
against 37.3 ps for the ``ICGx1`` RVT (16 ps input slew, rising output).

Trials
------

Both trials took the partition and the top to GDS (8 threads, 7 for trial B's top) and ran the
sign-off's ``slack`` and ``electrical`` checks on both levels. Trial A also ran the project's flat
timing and flat clock checks.

- Trial A gives the partition's root gate and its seven unit gates the SLVT ``ICGx8DC`` before the
  tree is built (``CLOCK_GATE_MASTER``). The SRAM gates already had that cell. The tree builder
  then made a tree of six levels with 137 buffers, against eleven levels and 166 buffers, and the
  flops' mean insertion at SS fell from 279.5 to 165.0 ps. The top's latest branch before
  balancing was then a spine gate's (490.2 ps, ``u_resp.g_land[0]``) rather than the partitions'
  (441 ps), and 69 delay buffers balanced the rest to it, against 149.
- Trial B does the same for the spine's 30 gates. The target fell to 458.2 ps with 52 delay
  buffers, but the spine's branches spread over 41.6 ps after repair against 31.6 ps, and the top's
  sign-off failed hold at FF by 1.5 ps on one endpoint (``scan_in[40]`` to
  ``u_regs.rdata_core[30]$_DFFE_PP_/SI``). Trial B was dropped.

.. list-table::
   :header-rows: 1

   * - figure
     - run 20
     - trial A
     - trial B
   * - partition tree levels, buffers
     - 11, 166
     - 6, 137
     - 6, 137
   * - partition's mean insertion at SS, TT, FF (no derate)
     - 279.5, 215.5, 182.1 ps
     - 165.0, 131.6, 114.5 ps
     - as trial A
   * - top's balancing target, delay buffers
     - 559.6 ps, 149
     - 490.2 ps, 69
     - 458.2 ps, 52
   * - sign-off setup and hold, partition
     - +18.1, +12.2 ps
     - +31.1, +12.6 ps
     - as trial A
   * - sign-off setup and hold, top
     - +51.8, +12.5 ps
     - +47.1, +12.7 ps
     - +73.4, -1.5 ps (failed)
   * - flat insertion at SS, TT, FF
     - 600.8, 457.1, 388.7 ps
     - 513.0, 397.2, 337.3 ps
     - not run
   * - ``u_bank3`` ``st_credit`` leg (budget 420 ps)
     - 422.4 ps
     - 371.7 ps
     - not run

After trial A the partition was signed off whole with ``--record`` (SIGNOFF PASS, 28 checks, power
22.06 mW), and the top's ``placement``, ``routing``, ``power``, ``slack``, ``constrained``,
``exceptions`` and ``size`` checks were run with ``--record`` (power 105.75 mW). Those figures went
into ``runs/signoff.csv`` before run 21.

Run 21: the release run
-----------------------

``make signoff NUM_CORES=8 RUN=21`` of a clean clone at commit 9ba7c22 began at 04:02 and ended
at 05:11 with exit status 0. ``make handoff`` then gathered 27 views, none missing or stale. Both
levels came out with the same final DEFs as trial A. Both sign-offs ran at the release bars:

- ``smu_bank``: SIGNOFF PASS, 29 checks, ``record`` 20 of 20. Setup +31.1 ps (SS), hold +12.6 ps
  (FF), power 22.06 mW (goal 23.5, limit 27.0), IR 0.30%. Mutants 28 of 30 and 17 of 20; 19, 29,
  96, 98 and 108 survive, as in run 20.
- ``buchu_smu``: SIGNOFF PASS, 30 checks, ``record`` 21 of 21. Setup +47.1 ps (SS), hold +12.7 ps
  (FF), power 105.75 mW (goal 112.0, limit 125.0), IR 0.64%. Mutants 30 of 30 and 18 of 20; 95 and
  97 survive, and 6 and 14 were set aside by the sign-off's rule.

``make checks`` passed 8 of 8:

::

  PASS flat-timing: 0 port groups over their budget; u_bank3 output st_credit 420.0 371.7
  PASS flat-clock:  insertion 513.0 ps at u_resp.g_land[3].mask_q[21]$_DFF_P_/CLK (at most 600)
                    skew under OCV 71.6 ps (SS), late-arrival spread 37.2 ps
  PASS scan: 65 chains, 28808 flops, longest 451 (at most 500)
  PASS known
  PASS area: hold buffers 4.20% of cell area, SLVT 5.11% of cells
  PASS ir: sum 0.932% VDD, 0.846% VSS
  PASS sram-gate
  PASS power: partition 25.12 mW in the workload window, 12.38 mW with no traffic and 22.01
       mW over the run (sign-off 22.06); slice 123.09, 53.50 and 105.58 mW (sign-off 105.75)

With the shallower tree the hold buffers fell from 2,070 to 1,368 in each partition and from 4,816
to 4,238 in the spine. They were not sorted by cause for this run, so we have not shown which paths
gave them up.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 20
     - run 21
   * - partition's mean insertion at SS, no derate
     - 279.5 ps
     - 165.0 ps
   * - flat insertion at SS, TT, FF
     - 600.8 (missed), 457.1, 388.7 ps
     - 513.0, 397.2, 337.3 ps
   * - flat skew at SS, spread and under OCV
     - 43.9 and 91.4 ps
     - 37.2 and 71.6 ps
   * - worst port leg against its budget
     - 422.4 of 420 ps (missed)
     - 371.7 of 420 ps
   * - flat setup, hold (SS, FF)
     - +49.9 ps, +27.7 and +12.2 ps
     - +44.5 ps, +31.3 and +12.6 ps
   * - worst setup and hold, partition alone
     - +18.1 ps, +12.2 ps
     - +31.1 ps, +12.6 ps
   * - worst setup and hold, top alone
     - +51.8 ps, +12.5 ps
     - +47.1 ps, +12.7 ps
   * - hold buffers, partition, spine, share of cell area
     - 2,070, 4,816, 5.65%
     - 1,368, 4,238, 4.20%
   * - placed cells, partition and spine
     - 20,970 and 42,963
     - 20,220 and 42,192
   * - power, sign-off, partition and slice
     - 22.42 and 107.46 mW
     - 22.06 and 105.75 mW
   * - power with no traffic, partition and slice
     - 12.61 and 54.58 mW
     - 12.38 and 53.50 mW

Cells by class (``make cells``). Run 20's column comes from a rebuild of both levels at commit
6bd4065, whose flow is run 20's; its partition clock model and its cell totals equal run 20's.

.. list-table::
   :header-rows: 1

   * - class
     - partition, run 20
     - partition, run 21
     - spine, run 20
     - spine, run 21
   * - logic, tie cells and timing repair logic
     - 12,536
     - 12,568
     - 18,295
     - 18,328
   * - scan flops and other flops
     - 4,506
     - 4,506
     - 10,788
     - 10,788
   * - clock gates
     - 13
     - 13
     - 30
     - 30
   * - clock tree
     - 166
     - 137
     - 515
     - 532
   * - clock trunk, pads and delay buffers
     - 0
     - 0
     - 174
     - 94
   * - scan, port and design repair buffers
     - 850
     - 851
     - 3,601
     - 3,569
   * - timing repair buffers
     - 829
     - 777
     - 4,744
     - 4,613
   * - hold buffers
     - 2,070
     - 1,368
     - 4,816
     - 4,238
   * - total without taps, end caps, fill and decap
     - 20,970
     - 20,220
     - 42,963
     - 42,192

Power by group at TT in run 21 (mW, from the power step of ``make checks``; the SRAM rows of the
partition include the sign-off's fixed 1.5 mW a macro only in the total). The record "Release 1.2:
SRAM clock gates" gives the same table for release 1.1 and run 20.

.. list-table::
   :header-rows: 1

   * - group
     - partition, workload
     - partition, no traffic
     - spine, workload
     - spine, no traffic
   * - SRAM clock pins
     - 9.17
     - 0.00
     -
     -
   * - SRAM other pins and leakage
     - 0.77
     - 0.64
     -
     -
   * - clock network
     - 1.72
     - 1.51
     - 2.88
     - 1.80
   * - registers
     - 3.80
     - 2.71
     - 6.67
     - 2.14
   * - combinational logic
     - 1.17
     - 0.00
     - 4.68
     - 0.02
   * - hold buffers
     - 0.30
     - 0.00
     - 0.41
     - 0.00
   * - timing repair, port and scan buffers
     - 0.69
     - 0.01
     - 7.98
     - 0.03
   * - total (partition with the fixed charge)
     - 25.12
     - 12.38
     - 22.62
     - 3.99

Against run 20 the spine's clock network fell from 3.06 to 2.88 mW and its hold buffers from 0.95
to 0.41 mW in the workload window. Clock-gating coverage is unchanged: 46.5% of the partition's
flops, 80.0% of the spine's and 20 of 20 SRAM clock pins behind a gate that closes.

Not done
--------

- The spine's clock gates keep the ``ICGx1``. Trial B's hold miss was not chased, and the spine's
  latest branch is still a response queue gate's.
- The load queue's unit bench fails on the partition's surviving mutant 29, but the sign-off's
  mutant run uses only the top-level bench, so 29 still survives there (``signoff/pending``).
