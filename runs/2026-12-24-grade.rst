Release 2.0: the 1.2 GHz grade
==============================

Release 2.0 closes release 1.2's function with ``clk`` at 833 ps in ``func`` against 909 ps. The
limits are otherwise release 1.2's. This record gives where the 76 ps went, each trial and what it
gained or lost, what failed on the way, and the release run with its figures by class. The
reasoning and the derivations are in the implementation plan, section "1.2 GHz grade".

Before any change
-----------------

Release 1.2's routed databases and parasitics (run 21) were timed at 833 ps in ``func`` at SS with
5% OCV by ``make grade-classes``, at each level alone and flat (``FLAT_LEVEL`` ``bank``, ``spine``,
``top``; ``CHECK_BANK``, ``CHECK_TOP`` and ``CHECK_VIEWS`` pointed at run 21's sign-off outputs and
views). Each endpoint within 100 ps of failing counts once, in the class of its worst path.

.. list-table:: Run 21 at 833 ps, SS, setup: endpoints within 100 ps, failing, worst, TNS
   :header-rows: 1

   * - class
     - partition alone
     - top alone
     - flat
   * - partition inputs ``st_*``, ``ld_*``
     - 1,306, 101, -50.9, -1,255 ps
     - (views)
     - 27 legs in, 0, +39.7 ps
   * - partition outputs ``rd_*``, ``ev_*``
     - 302, 256, -53.0, -7,914 ps
     - (views)
     - none within 100 ps
   * - partition ``scan_in``, ``rst_n`` and configuration
     - 10, 2, -45.2 ps; 133, 10, -32.1 ps; 9, 0, +30.4 ps
     - 
     - 
   * - partition ``u_evict``
     - 12, 3, -31.5, -52 ps
     - 
     - 56, 12, -31.5, -206 ps
   * - partition ``u_ldq``
     - 3, 1, -9.4, -9 ps
     - 
     - 410, 64, -9.4, -298 ps
   * - partition ``u_mq``, ``u_out``, ``u_port``
     - 199, 0, +8.7; 192, 0, +14.4; 7, 0, +54.5 ps
     - 
     - 799, 0, +8.7; 768, 0, +14.4; 28, 0, +54.5 ps
   * - partition SRAM writes
     - 181, 0, +5.4 ps
     - 
     - 724, 0, +5.4 ps
   * - partition clock gate enables (root, ``u_mq``)
     - 6, 0, +14.4 ps
     - 
     - 2, 0, +67.3; 24, 0, +14.4 ps
   * - load-store inputs ``lsu_*``
     - 
     - 327, 4, -27.0, -72 ps
     - 340, 4, -29.6, -83 ps
   * - L2 inputs ``l2_*``
     - 
     - 2, 2, -28.8, -56 ps
     - 2, 2, -31.4, -61 ps
   * - load-store and L2 outputs
     - 
     - 2, 0, +58.4; 57, 0, +61.0 ps
     - 2, 0, +57.9; 61, 0, +60.5 ps
   * - spine ``u_resp``
     - 
     - 289, 1, -17.9, -18 ps
     - 289, 1, -17.9, -18 ps
   * - spine ``u_xbar``, ``u_decode``, ``u_l2_arb``, ``u_ingress``, ``u_regs``
     - 
     - 254, 0, +10.0; 285, 0, +46.3; 114, 0, +34.5; 8, 0, +34.5; 1, 0, +78.2 ps
     - as top alone
   * - spine clock gate enables (``u_ingress``, ``u_resp``)
     - 
     - 2, 0, +1.7; 4, 0, +63.5 ps
     - as top alone
   * - partition legs, spine side
     - 
     - 12, 0, +38.4 ps
     - 
   * - reset bound ``rst_n`` (``set_max_delay``)
     - 
     - 1, 0, +97.6 ps
     - 1, 0, +97.6 ps
   * - all
     - 2,371, 373, -53.0, -9,417 ps
     - 1,362, 7, -28.8, -146 ps
     - 4,203, 83, -31.5, -666 ps

No SRAM read path, SRAM gate enable or ``reg_clk`` crossing came within 100 ps. At the partition
alone the ports fail against budgets set for 909 ps. In flat timing the worst are ``u_evict``'s
walk row and ``u_ldq``'s counts inside the partitions, and the L2 and load-store inputs and
``u_resp`` in the spine. The worst paths are described in the plan.

Hold and repair buffers of release 1.2
--------------------------------------

Run 21's hold buffers were not sorted by cause when it ran. ``make buffer-causes`` on run 21's
databases, and on run 20's rebuilt at commit 6bd4065 (identical to run 20), gives for each
partition:

.. list-table:: Hold buffers of one partition by cause
   :header-rows: 1

   * - cause
     - run 20
     - run 21
     - saved
   * - first cells behind input ports
     - 973
     - 616
     - 357
   * - SRAM pins
     - 892
     - 659
     - 233
   * - scan links
     - 97
     - 32
     - 65
   * - partition boundary
     - 107
     - 61
     - 46
   * - flop to flop
     - 1
     - 0
     - 1
   * - all
     - 2,070
     - 1,368
     - 702

In the spine run 21 held 4,238 against run 20's 4,816: partition boundary 2,527 (1,787), scan links
1,135 (1,495), flop to flop 523 (1,215), input ports 53 (51) and output ports 0 (268). The
shallower partition tree of release 1.2 brought the partition's capturing flops nearer its mean
clock, which is where the input and SRAM hold buffers come from, and moved hold from flop-to-flop
paths in the spine onto the partition boundary.

Trials
------

Every trial took both levels to GDS at 8 threads. The figures are the flow's final reports unless
marked as sign-off.

- Trial 0, the period alone (commit c8c62af). The partition closed at +17.5 ps (SS) and +11.1 ps
  (FF), with SLVT at 11.7% of its cells against 3.4%, and the top at +27.4 and +10.1 ps. Repair had
  swapped and sized the failing cones of the section above. Its clock model came out at 181.7 ps
  mean at SS against 165.0 ps.
- Trial 1 adds the partition's minimum input budgets, first derived with 5 ps of margin. The
  partition's sign-off gave +13.9 ps setup, +11.7 ps hold and 23.48 mW, and the input ports' hold
  buffers went from 637 to 615. It failed ``electrical``: six ``scan_in`` ports met their first
  flop's scan input with no buffer, since no hold buffer stood there any more. The stitch now puts
  a buffer on each ``scan_in``.
- Trial 2 gives the spine's 30 clock gates the SLVT ``ICGx8DC``, on trial 0's partition. The spine
  registers' insertion at SS fell from 481.7 to 525.4 ps to 431.1 to 482.2 ps, top hold at FF
  was +12.2 ps against +10.1 ps and setup +18.0 ps.
- Trial 3 (trials 1 and 2 together) stopped in the top's tree stage with FLW-0941: placement repair
  had put a ``CKINVDCx20`` on ``scan_in[44]``, and the restitch after the tree followed only
  ``BUF``, ``HB`` and ``INV`` cells. It now follows clock inverters too.
- Trial 4 has every change so far. Setup repair had removed three of the new ``scan_in`` buffers
  from critical scan paths, so the stitch now marks them untouchable. Both levels passed their
  sign-off whole with ``--record``. The partition's figures were +20.8 ps setup, +5.3 ps hold and
  23.18 mW, and the top's were +46.7 ps, +8.8 ps and 112.07 mW, with hold buffers at 3.1% of the
  slice. Flat timing failed one check. ``u_bank0``'s ``scan_in`` early leg was 73.7 ps against its
  80 ps minimum, with 73.1 ps of hold slack. The minimum budgets were derived again from both
  layouts with 10 ps of margin (plan, section "1.2 GHz grade").
- Trial 5 has the budgets as released. Sign-off's ``slack`` gave +16.0 ps setup and +10.3 ps hold
  in the partition and +20.1 and +12.3 ps at the top. Flat timing passed in both modes at SS and
  FF with every leg within its budgets, and the flat clock check passed at every corner. The top's
  own final report read -5.2 ps at SS on ``l2_credit`` into ``u_l2_arb.credit_in``, through four
  hold buffers. The sign-off, which extracts the routed top afresh, read +20.1 ps at the same
  corner.

.. list-table:: Trials at 833 ps
   :header-rows: 1

   * - figure
     - trial 0
     - trial 1
     - trial 2
     - trial 4
     - trial 5
   * - partition setup, hold (flow)
     - +17.5, +11.1 ps
     - +2.7, +11.4 ps
     - as trial 0
     - +14.8, +6.0 ps
     - +12.6, +11.0 ps
   * - partition cells, SLVT share
     - 20,629, 11.7%
     - 20,420, 12.4%
     - as trial 0
     - 20,046, 11.0%
     - 20,259, 9.6%
   * - partition hold buffers
     - 1,377
     - 1,427
     - as trial 0
     - 985
     - 1,282
   * - top setup, hold (flow)
     - +27.4, +10.1 ps
     - not built
     - +18.0, +12.2 ps
     - +50.3, +10.8 ps
     - -5.2, +12.8 ps
   * - spine registers' insertion at SS (min, max)
     - 481.7, 525.4 ps
     - 
     - 431.1, 482.2 ps
     - 429.4, 466.3 ps
     - 434.3, 478.7 ps

What failed on the way
----------------------

- The restitch after the tree stopped on a clock inverter that repair had used on a scan input
  (trial 3), and ``electrical`` failed on ``scan_in`` ports without a buffer (trial 1), twice
  since setup repair removed the first buffers (trial 4). Both are fixed in the stitch.
- Trial 3's layouts and trial 5's first record run were built in a copy of the build folder at a
  deeper path. The flow's layer map for the GDS merge names the LEFs by relative paths from the
  DEF's folder, and the copied map pointed one level short, so every standard cell became an empty
  stand-in in the GDS. Sign-off's ``lvs`` and ``drc`` failed on it (62,274 cells not at their
  place). The map was made again and the GDS merged again; the DEFs did not change. A release run
  from a fresh clone makes its own map.
- Trial 3 was also stopped by process name, which did not reach the flow's processes, so its
  layouts were not used.
- The first minimum budgets held for the layout that they came from and failed on the next
  (trial 4).
- Run 22, the first release run (``make signoff NUM_CORES=8 RUN=22`` of a clean clone at commit
  1c406e2), built trial 5's layouts again to the same DEFs, and both sign-offs passed at the
  release bars. It failed two project steps. ``make cells`` had no class for the stitch's new
  ``scan_in`` buffers, and the power breakdown ran its netlist workload at the bench's default of
  909 ps, so the partition's walk ended inside the stretch without traffic. Both were fixed in the
  scripts and passed on run 22's databases before run 23.
- A unit bench's wrong copy of the ingress printed errors without end and filled the disk during
  trial 5's record run, which stopped with ``OSError`` and was run again. That bench now stops
  after 200 errors.

Run 23: the release run
-----------------------

``make signoff NUM_CORES=8 RUN=23`` of a clean clone at commit 6e7d9e0 began at 10:19 and ended at
11:32 with exit status 0, followed by ``make handoff``. Both levels came out with the same final
DEFs as trial 5 and run 22. Both sign-offs passed at the release bars: ``smu_bank`` SIGNOFF PASS,
29 checks, record 20 of 20, and ``buchu_smu`` SIGNOFF PASS, 30 checks, record 21 of 21. ``make
checks`` passed 8 of 8.

Flat timing at 833 ps, the largest leg of the four partitions at SS and the smallest early leg at
FF:

.. list-table::
   :header-rows: 1

   * - ports
     - budget
     - largest leg (SS)
     - minimum
     - smallest early leg (FF)
   * - ``st_*``, ``ld_*`` (in)
     - 490 ps
     - 386.2 ps
     - 0
     - 12.7 ps
   * - ``st_credit`` (out)
     - 420 ps
     - 408.0 ps
     - 0
     - 
   * - ``rd_*``, ``ev_valid``, ``ev_row`` (out)
     - 520 ps
     - 499.2 ps
     - 0
     - 
   * - ``ev_credit`` (in)
     - 330 ps
     - 259.9 ps
     - 0
     - 28.3 ps
   * - ``rst_n``, ``cfg_clk_en``, ``cfg_flush`` (in)
     - 410 ps
     - 365.3 ps
     - 10 ps
     - 33.9 ps
   * - ``cfg_evict_thresh`` (in)
     - 570 ps
     - 499.3 ps
     - 110 ps
     - 144.8 ps
   * - ``sts_idle``, ``sts_walking`` (out)
     - 500 ps
     - 456.4 ps
     - 0
     - 
   * - ``scan_in`` (in), ``scan_out`` (out)
     - 580 ps, 550 ps
     - 547.5 ps, 426.0 ps
     - 60 ps, 0
     - 87.2 ps

``u_bank3``'s ``st_credit`` leg (408.0 of 420 ps) and ``u_bank1``'s ``rd_*`` leg (499.2 of 520 ps)
are the closest. Against run 21 the largest legs grew by up to 36 ps (``st_credit``). We have not
read the paths behind that growth.

After
-----

``make grade-classes`` on the release layouts at 833 ps (SS, setup) finds no failing endpoint at
any level. Worst slack by class, in the project's reading of the netlists and parasitics:

.. list-table::
   :header-rows: 1

   * - class
     - partition alone
     - top alone
     - flat
   * - partition inputs ``st_*``, ``ld_*``
     - +12.3 ps (1,310 within 100 ps)
     - (views)
     - over 100 ps
   * - partition outputs ``rd_*``, ``ev_*``
     - +29.3 ps
     - (views)
     - over 100 ps
   * - partition ``scan_in``, configuration
     - +33.8, +34.7 ps
     - 
     - over 100 ps
   * - partition ``u_evict``
     - +65.2 ps
     - 
     - +65.2 ps
   * - partition ``u_ldq``, ``u_mq``, ``u_out``, SRAM writes
     - over 100 ps
     - 
     - over 100 ps (``u_mq`` gate enables +98.1 ps)
   * - L2 inputs, load-store inputs
     - 
     - +19.6, +40.8 ps
     - +20.4, +41.7 ps
   * - spine ``u_resp``, ``u_l2_arb``, ``u_xbar``
     - 
     - +46.7, +72.6, +87.0 ps
     - as top alone
   * - spine clock gate enables (``u_ingress``)
     - 
     - +50.9 ps
     - +51.7 ps
   * - all, endpoints within 100 ps
     - +12.3 ps, 1,697
     - +19.6 ps, 174
     - +20.4 ps, 194

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - release 1.2 (run 21, 909 ps)
     - release 2.0 (run 23, 833 ps)
   * - cells, partition and spine
     - 20,220, 42,192
     - 20,259, 42,961
   * - SLVT share, partition, spine, slice
     - 3.4%, 8.4%, 5.1%
     - 9.6%, 15.5%, 11.7%
   * - hold buffers, partition, spine, slice (of cell area)
     - 1,368, 4,238, 4.20%
     - 1,282, 4,131, 4.04%
   * - timing repair buffers and logic, partition, spine
     - 777, 5,427
     - 1,210, 5,899
   * - partition's mean insertion at SS (clock model)
     - 165.0 ps
     - 181.5 ps
   * - flat insertion at SS, TT, FF
     - 513.0, 397.2, 337.3 ps
     - 490.5, 381.3, 324.5 ps
   * - flat skew, late-arrival spread, SS
     - 37.2 ps
     - 49.5 ps
   * - flat skew under OCV, SS, TT, FF
     - 71.6, 59.2, 53.5 ps
     - 80.4, 67.9, 62.9 ps
   * - flat setup (SS), hold (SS, FF)
     - +44.5, +31.3, +12.6 ps at 909 ps
     - +20.4, +31.4, +12.3 ps at 833 ps
   * - IR drop sum, VDD and VSS
     - 0.93%, 0.85%
     - 1.00%, 0.99%
   * - sign-off power, partition and slice
     - 22.06, 105.75 mW
     - 23.37, 112.59 mW
   * - workload window, partition and slice
     - 25.12, 123.09 mW
     - 26.88, 132.47 mW
   * - no traffic, partition and slice
     - 12.38, 53.50 mW
     - 12.95, 56.28 mW
   * - energy per store in the workload window, slice
     - 111.9 pJ
     - 110.3 pJ

Energy per store is the window's power times the period, since the workload takes one store a
cycle. Every power figure is an estimate on the abstract SRAM model.

Hold and repair buffers by cause
--------------------------------

``make buffer-causes`` on the release layouts:

.. list-table:: Hold buffers by cause
   :header-rows: 1

   * - cause
     - partition, run 21
     - partition, run 23
     - spine, run 21
     - spine, run 23
   * - first cells behind input ports
     - 616
     - 634
     - 53
     - 101
   * - SRAM pins
     - 659
     - 603
     - 
     - 
   * - scan links
     - 32
     - 7
     - 1,135
     - 1,007
   * - partition boundary
     - 61
     - 38
     - 2,527
     - 2,834
   * - flop to flop
     - 0
     - 0
     - 523
     - 189
   * - all
     - 1,368
     - 1,282
     - 4,238
     - 4,131

The partition's input hold buffers stay about one a bit of ``st_data`` (514 of 634), as the plan
expects with no minimum on ``st_*``. The trial with a 10 ps minimum there had 615 against 637. The
spine's boundary buffers sit on ``rd_data`` and its companions at the landing registers. Timing
repair grew with the shorter period: 866 repair buffers and 344 rebuilt gates in each partition
(777 and none in run 21), mostly at the SRAM pins, flop to flop and on the partition boundary, and
5,431 and 468 in the spine (4,613 and 814), 4,192 of the buffers flop to flop.

Mutants
-------

The draw is release 1.2's, since the RTL did not change. The partition's survivors are the same
(19, 29, 96, 98, 108). At the top, mutant 23 (``smu_ingress``, the skid buffer's bank match
inverted) now survives the locked top-level bench at 833 ps, beside 95 and 97. It breaks the
ordering rules. When every lane of the skid buffer's store goes to one bank, a load of that bank
is issued ahead of that older store. The new unit bench of the ingress (``make
check-ingress-order``) reports it in its first directed case:

::

  cycle 652: bank 1 load row df tag 9 issued while older store 33 holds lanes 11110000 for the bank
  INGRESS ORDER FAIL

It passes on the RTL (about 810,000 cycles, 199,202 loads checked at issue) and fails on ten other
wrong copies of the ingress. The bench's decode, bank and response models are its own and
simpler than the design's (a walk of 6 to 40 cycles), it holds ``scan_en`` at 0, and it does not
reset in mid-run.

Not done
--------

- Release 1.2 was not rebuilt from commit 9ba7c22 after the lock changed; run 21 is its last build.
- The ``reg_clk`` insertion and skew and the power at SS and FF are not measured, as before.
