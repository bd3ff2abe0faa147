Partition to GDS and sign-off
=============================

``smu_bank`` was taken from placement through the clock tree, routing, fill and the GDS merge,
then its views and clock model were written and the sign-off command ran on it in full (run 6,
RTL and flow of commit bd3237a). The verdict was SIGNOFF PASS, with 27 checks passed and the rest
not applicable (``runs/signoff/smu_bank.txt``).

The first full run failed three checks that were not layout:

::

    FAIL  structure    test_mode: unread input of smu_bank
    FAIL  mutants      run test=flush_disable fails with no mutant on
    FAIL  record       runs/signoff.csv has no row for smu_bank

The partition holds no reset synchronizer, so ``test_mode`` reached nothing, and the port was
removed. The bench run failed on a check that a newer bench version had already mended. The
second run wrote the record, with ``--record``.

Decisions of the back end:

- The tree uses SLVT buffers (BUFx12f to BUFx24), which took the tree builder's slow-corner
  insertion estimate from about 380 ps to about 280 ps. Extracted, the mean insertion is 252 ps at
  SS.
- The SRAM clock pins are taken off the net before the tree is built and each hangs on a copy of
  its nearest leaf buffer afterwards, so the macros are balanced with the flops.
- Hold is repaired with a 10 ps margin up to global route and 6 ps on the routed wires. A 10 ps
  margin on the routed wires cost 680 more hold buffers (8.1% of cell area) for 13.4 ps of fast
  hold instead of 9.8.

.. list-table:: Sign-off figures of run 6
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - setup slack
     - +66.1 ps
     - +249.3 ps
     - +323.8 ps
   * - hold slack (func and shift)
     - +34.0 ps
     - +21.4 ps
     - +9.7 ps
   * - mean clock arrival at the port registers
     - 245.6 ps
     - 187.2 ps
     - 155.4 ps

.. list-table:: Other figures of run 6
   :header-rows: 1

   * - figure
     - value
     - limit
   * - clock skew
     - 13.4 ps
     -
   * - clock slew at TT
     - 29.1 ps
     - 60 ps
   * - port skew
     - 6.6 ps
     - 5% or 30 ps
   * - hold buffers
     - 2,665 cells, 223 um2, 7.1% of cell area
     - 10%
   * - SLVT cells
     - 293 of 20,922, 1.4%
     - 25%
   * - static IR drop
     - 0.57% (4.0 mV)
     - 1.0%
   * - power at TT, workload
     - 30.1 mW, of which sign-off counts 23.1 mW for the SRAM macros (estimate, abstract model)
     -
   * - router violations, DRC violations
     - 0, 0 (13,341 markers of rules that stock blocks also break)
     -
   * - mutants caught
     - 28 of 30 over all modules, 17 of 20 in control logic
     - 26 and 14
   * - coverage
     - 100% of lines and branches
     - 90%

SRAM timing, power and drop rest on the macro's typical-only abstract model, so they are
estimates. The DRC deck ran on 36 of the die's 132 windows. Flat timing across both levels has
not been run yet.
