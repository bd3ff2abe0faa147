Runs
====

Each row is one run of the flow that decided something. Times are slack at the slow corner
(SS, 0.63 V, 100 C) with 5% OCV, 10% on the macros and 27 ps of setup uncertainty. Before the
clock tree the clocks are ideal and the wires are estimated from placement, and SRAM timing rests
on the macro's typical-only view, so every figure here is an estimate.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - record
   * - 1
     - ``smu_bank``, MQ_DEPTH 5
     - detailed placement
     - +141
     - 0
     - not timed
     - not routed
     - not routed
     - 4,140 flops
     - partition trial placement
   * - 2
     - ``smu_bank``, MQ_DEPTH 6
     - detailed placement
     - +86.3
     - 0
     - not timed
     - not routed
     - not routed
     - 18,262
     - partition trial placement
   * - 3
     - ``smu_bank``, MQ_DEPTH 6, 10 chains, M4 pins, 52% outline
     - detailed placement
     - -10.0
     - -82.9
     - not timed
     - not routed
     - not routed
     - 18,635
     - partition trial placement
   * - 4
     - ``buchu_smu``, first netlist
     - detailed placement
     - -3,338
     - -123,000
     - -18.6 (ideal clocks)
     - 0 (global route estimate)
     - not routed
     - 46,561 spine
     - top trial placement
   * - 5
     - ``buchu_smu``, registered load leg and register port, fences
     - detailed placement
     - +55
     - 0
     - not timed
     - 56 edges over by one track
     - not routed
     - 48,014 spine
     - top trial placement
   * - 6
     - ``smu_bank``, routed
     - sign-off, SIGNOFF PASS
     - +66.1
     - 0
     - +9.7 (FF)
     - 0
     - 0
     - 20,307 placed
     - partition to GDS and sign-off
   * - 7
     - ``buchu_smu``, routed, first back end (run A of the record)
     - GDS, sign-off FAIL
     - -1.8 (sign-off)
     - -1.8
     - not kept
     - 2 tracks before detailed route
     - 0
     - 67,718 spine
     - top back end
   * - 8
     - ``buchu_smu``, port buffers, margin, scan order by leaf (run D)
     - GDS, sign-off open
     - +16.9 (sign-off)
     - 0
     - +9.7 (FF)
     - 0
     - 0
     - 60,303 spine
     - top back end
   * - 9
     - ``smu_bank``, rebuilt from a clean checkout
     - sign-off, SIGNOFF PASS
     - +66.1
     - 0
     - +9.7 (FF)
     - 0
     - 0
     - 16,630 synthesized
     - partition to GDS and sign-off (same layout as run 6)
   * - 10
     - ``buchu_smu``, rebuilt from a clean checkout (commit 24ec5ad)
     - GDS, sign-off, SIGNOFF PASS
     - +16.9 (sign-off)
     - 0
     - +9.7 (FF)
     - 0
     - 0
     - 60,303 spine
     - top back end (same layout as run 8); verdicts in ``runs/signoff``
   * - 11
     - ``buchu_smu``, both levels rebuilt from commit 0434715
     - GDS, flat checks
     - +22.0 (routed)
     - 0
     - +10.9 (FF)
     - 0
     - 0
     - 60,615 spine
     - closure, flat clock FAIL (111.2 ps skew at SS)
   * - 12
     - ``buchu_smu``, clock model read per corner, from the tree on run 11's placement
     - GDS, flat checks
     - +21.7 (routed)
     - 0
     - +11.3 (FF)
     - 0
     - 0
     - 61,103 spine
     - closure, flat clock PASS
   * - 13
     - ``buchu_smu``, crosstalk cures off, landing fences, fixed balance target
     - GDS, flat checks
     - +35.0 (routed)
     - 0
     - +13.8 (FF)
     - 0
     - 0
     - 42,885 spine
     - closure, port legs measured for the budgets
   * - 14
     - ``smu_bank``, budgets from run 13's legs
     - GDS, sign-off FAIL
     - -68.0 (routed)
     - -68.0
     - +9.2 (FF)
     - 0
     - 0
     - 21,418 placed
     - closure, rst_n into the root clock gate
   * - 15
     - both levels from a clean clone; steps after the partition's sign-off run by hand
     - GDS, sign-off, flat checks
     - +27.5 partition, +51.2 top (sign-off)
     - 0
     - +6.5, +13.8 (FF)
     - 0
     - 0
     - 21,265 partition, 42,722 spine
     - closure; verdicts in ``runs/signoff``
   * - 16
     - both levels, one uninterrupted ``make signoff`` of a clean clone at 6fb878f
     - GDS, sign-off, flat checks, release
     - +27.5 partition, +51.2 top (sign-off)
     - 0
     - +6.5, +13.8 (FF)
     - 0
     - 0
     - 21,265 partition, 42,722 spine
     - release 1.0; same final DEFs as run 15
   * - ECO 1 to 4
     - ``buchu_smu`` ECO trials on run 16's top: cone cut at registers, then reused nets, the end
       taken in the register unit, reuse proved
     - ECO sign-off without deck, mutants and bench
     - -260 (trial 1), -129 (2), +51.2 (3, 4)
     - 0 (4)
     - +13.8 (FF, 4)
     - 0 (4)
     - 0 (router, 4)
     - +70, +6, +6, +10 logic cells and 1 or 2 registers
     - release 1.1; trial 3 failed equivalence
   * - 17
     - both levels and the ECO, ``make signoff`` of a clean clone at d7cb38f
     - GDS, sign-off, ECO sign-off at the release bars, ECO checks
     - +27.5 partition, +51.2 top and ECO (sign-off)
     - 0
     - +6.5, +13.8, +13.8 (FF)
     - 0
     - 0
     - 21,265 partition, 42,722 spine; ECO +12 and -2
     - release 1.1; the released top's sign-off was killed (out of memory) and run again
   * - 18
     - both levels and the ECO, one uninterrupted ``make signoff`` of a clean clone at f043a32
     - GDS, sign-off, ECO sign-off at the release bars, checks of both tops, hand-off
     - +27.5 partition, +51.2 top and ECO (sign-off)
     - 0
     - +6.5, +13.8, +13.8 (FF)
     - 0
     - 0
     - 21,265 partition, 42,722 spine; ECO +12 and -2
     - release 1.1; same final DEFs and figures as run 17
   * - 19
     - ``smu_bank`` with SRAM clock gates, five trial layouts to GDS; trials 4 and 5 through the top
     - GDS, views and clock model; trial 5 signed off with ``--record``
     - +18.1 partition (trial 5, sign-off), +48.6 top (trial 5, flow)
     - 0
     - +12.2 partition (trial 5, sign-off)
     - 0
     - 0
     - 20,970 partition (trial 5)
     - release 1.2 (trials)
   * - 20
     - both levels, one uninterrupted ``make signoff`` of a clean clone at 55600e3
     - GDS, both sign-offs at the release bars, checks 6 of 8, hand-off
     - +18.1 partition, +51.8 top (sign-off), +49.9 flat
     - 0
     - +12.2 partition, +12.5 top (sign-off), +12.2 flat (FF)
     - 0
     - 0
     - 20,970 partition, 42,963 spine
     - release 1.2
   * - 21
     - both levels, one uninterrupted ``make signoff`` of a clean clone at 9ba7c22; trials A and B
       ahead of it
     - GDS, both sign-offs at the release bars, checks 8 of 8, hand-off
     - +31.1 partition, +47.1 top (sign-off), +44.5 flat
     - 0
     - +12.6 partition, +12.7 top (sign-off), +12.6 flat (FF)
     - 0
     - 0
     - 20,220 partition, 42,192 spine
     - release 1.2, clock gates in the partition's tree
   * - grade trials 0 to 5
     - both levels at 833 ps, six trial layouts to GDS; trial 5 signed off with ``--record``
     - GDS, views and clock model; sign-off of trial 4 both levels, trial 5 partition and top
       figures
     - +16.0 partition, +20.1 top (trial 5, sign-off)
     - 0
     - +10.3 partition, +12.3 top (trial 5, sign-off)
     - 0
     - 0
     - 20,259 partition, 42,961 spine (trial 5)
     - release 2.0, the 1.2 GHz grade (trials)
   * - 22
     - both levels at 833 ps, one uninterrupted ``make signoff`` of a clean clone at 1c406e2
     - GDS, both sign-offs at the release bars, checks 7 of 8 and ``make cells`` failed
     - +16.0 partition, +20.1 top (sign-off), +20.4 flat
     - 0
     - +10.3 partition, +12.3 top (sign-off), +12.3 flat (FF)
     - 0
     - 0
     - 20,259 partition, 42,961 spine
     - release 2.0, the 1.2 GHz grade
   * - 23
     - both levels at 833 ps, one uninterrupted ``make signoff`` of a clean clone at 6e7d9e0
     - GDS, both sign-offs at the release bars, checks 8 of 8, hand-off
     - +16.0 partition, +20.1 top (sign-off), +20.4 flat
     - 0
     - +10.3 partition, +12.3 top (sign-off), +12.3 flat (FF)
     - 0
     - 0
     - 20,259 partition, 42,961 spine
     - release 2.0, the 1.2 GHz grade
   * - 24
     - both levels at 909 ps, one uninterrupted ``make signoff`` of a clean clone at 9ba7c22 with no
       lock folder beside it
     - GDS, both sign-offs at the release bars, checks 8 of 8, hand-off
     - +31.1 partition, +47.1 top (sign-off), +44.5 flat
     - 0
     - +12.6 partition, +12.7 top (sign-off), +12.6 flat (FF)
     - 0
     - 0
     - 20,220 partition, 42,192 spine
     - release 2.1, the rebuild of release 1.2
   * - 25
     - both levels at 833 ps, ``make signoff`` of a clean clone at a1f74c8, stopped after the
       partition's sign-off
     - GDS of the partition, its sign-off failed on ``gatesim`` (random start values)
     - +16.0 partition (sign-off)
     - 0
     - +10.3 partition (sign-off)
     - 0
     - 0
     - 20,259 partition
     - release 2.1, the ordering mutants at the top level
   * - 26
     - both levels at 833 ps, one uninterrupted ``make signoff`` of a clean clone at 8309a1c
     - GDS, both sign-offs at the release bars, checks 8 of 8, hand-off
     - +16.0 partition, +20.1 top (sign-off), +20.4 flat
     - 0
     - +10.3 partition, +12.3 top (sign-off), +12.3 flat (FF)
     - 0
     - 0
     - 20,259 partition, 42,961 spine
     - release 2.1, the ordering mutants at the top level
   * - 27
     - both levels at 833 ps, one uninterrupted ``make signoff`` of a clean clone at bbd384f
     - GDS, both sign-offs at the release bars, checks 8 of 8, hand-off
     - +16.0 partition, +20.1 top (sign-off), +20.4 flat
     - 0
     - +10.3 partition, +12.3 top (sign-off), +12.3 flat (FF)
     - 0
     - 0
     - 20,259 partition, 42,961 spine
     - release 2.2, the dirty-row limit, flush progress and the bench's build time
   * - release 2.3 trials 1 and 2
     - both levels at 833 ps from the mended RTL; trial 2 with M4 keeping 12% in reserve at the
       top's global route, its slack and exception figures recorded with ``--record``
     - trial 1 stopped at the top's global route (one M4 track over at the hub); trial 2 GDS and
       both sign-offs, all checks passed but the top's record
     - +47.9 top (trial 2, sign-off)
     - 0
     - +10.0 top (trial 2, sign-off)
     - 1 (trial 1), 0 (trial 2)
     - 0 (trial 2)
     - not counted
     - release 2.3, five RTL faults and one layout run (trials)
   * - 28
     - both levels at 833 ps, one uninterrupted ``make signoff`` of a clean clone at 72e9a10
     - GDS, both sign-offs at the release bars, checks 8 of 8, hand-off
     - +17.3 partition, +47.9 top (sign-off), +48.9 flat
     - 0
     - +11.7 partition, +10.0 top (sign-off), +11.3 flat (FF)
     - 0
     - 0
     - 20,570 partition, 41,245 spine
     - release 2.3, five RTL faults and one layout run
