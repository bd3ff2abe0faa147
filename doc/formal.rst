Buchu-SMU formal proofs
=======================

Mutant 19
---------

The partition's mutant run of run 26 leaves mutant 19 alive. It drops the ``~ev_valid`` term from
``send`` in ``smu_bank_out``, so the outbound buffer could start a second eviction while one is
still on the sector-out bus. At the partition's own ports that is visible, because ``ev_credit``
can come back at any edge. In the slice the credit comes back only through the response path and
the L2 arbiter, and we prove that the state in which the mutant acts never follows reset there. As
long as that state is not reached, the RTL and the mutant move alike, so the mutant changes no
port of the slice.

Claim
~~~~~

The mutated ``send`` differs from the RTL's only when the outbound buffer holds a credit and a
filled head, no load is in p1, and an eviction is already valid. The checker bound into every
``smu_bank_out`` asserts that this never holds while the bank is out of reset, from the bank's
first reset on:

.. code-block:: systemverilog

   assert (!(credit && filled[0] && !p1_load && ev_valid));

Model
~~~~~

The model is ``buchu_smu`` read from ``rtl/`` as it stands. It assumes the functional mode
(``scan_en`` and ``test_mode`` held at 0) and ``rst_n`` low until the first ``clk`` edge. Every
other input, ``reg_clk`` and ``reg_rst_n`` included, is free at every step, and the two clocks
may interleave in any order. The kit's clock gate ``ICGx1_ASAP7_75t_R`` is taken by its function,
a latch that is open while ``CLK`` is low and an AND gate, because the kit's own model of the cell
is built on primitives that Yosys cannot read. The function is that of the SLVT gate's model in
``model/``, which the gate-level checks use, so the proof keeps no copy of it.

The Yosys script in ``formal/mutant19.sby`` makes the cuts with ``cutpoint``, which removes a
block and drives each of its outputs from a free value that can change at every step. One task
runs for each bank, and it keeps that bank apart from the cuts in the table.

.. list-table::
   :header-rows: 1

   * - block
     - instances
     - in the model
   * - register block
     - ``u_regs``
     - cut
   * - decode and crossbar
     - ``u_decode``, ``u_xbar``
     - cut
   * - the three other banks
     - three of ``u_bank0`` to ``u_bank3``
     - cut
   * - merge queue, load queue, read-modify-write
     - ``u_mq``, ``u_ldq``, ``u_rmw``
     - cut
   * - data and mask SRAMs with their wrappers
     - ``g_data[0..3].u_sram``, ``u_mask``
     - cut
   * - eviction unit
     - ``u_evict``
     - every register cut, logic kept
   * - reset, ingress, load responses, L2 arbiter
     - ``u_rst``, ``u_ingress``, ``u_resp``, ``u_l2_arb``
     - RTL
   * - bank clock gate, port, outbound buffer
     - ``u_clk_gate``, ``u_port``, ``u_out``
     - RTL

A cut only adds behaviour. A free output can take every value that the block could drive, in
every order, so every run of the real slice is also a run of the model, and a state that the model
never reaches is never reached by the slice. The converse does not hold, and a counterexample on
the model can be spurious. In a trial with the eviction unit cut whole, bank 0 failed at step 65,
so only its registers are cut.

Results
~~~~~~~

``make proof`` proved every task with ``abc pdr`` in two runs, each from a clean clone, the four
tasks side by side. The first ran at commit 49a3688 and took 214 s of wall time, and the second ran
at commit 900e44f, whose proof files are the same, and took 1,664 s. Each engine log ends
``Property proved`` and each task ``DONE (PASS, rc=0)``.

.. list-table::
   :header-rows: 1

   * - task
     - verdict
     - time at 49a3688 (s)
     - time at 900e44f (s)
   * - ``bank0``
     - PASS
     - 94
     - 148
   * - ``bank1``
     - PASS
     - 49
     - 679
   * - ``bank2``
     - PASS
     - 213
     - 27
   * - ``bank3``
     - PASS
     - 45
     - 1,663

Both runs gave each task the same AIGER model, so the spread comes from ``abc pdr`` itself. Two
runs of it side by side on the ``bank3`` model parted after a few frames, and neither ended within
240 s. The limit of 3,600 s is about twice the slowest task seen, and a slower run fails as
undecided.

The target was seen to fail on each of these inputs, the bad checkers and scripts being copies
outside the repository that ``PROOF_SBY`` named. Every task of the first three failed.

.. list-table::
   :header-rows: 1

   * - input
     - verdict
   * - assertion ``!ev_valid``, so no eviction may leave
     - FAIL, steps 15 to 19
   * - assertion without the ``ev_valid`` term, so no eviction may start
     - FAIL, step 13
   * - the L2 arbiter's ``ev_credit`` cut free
     - FAIL, step 15
   * - ``PROOF_TIMEOUT=30``
     - FAIL, undecided at the limit
   * - sby not on the path
     - FAIL
   * - Yosys not on the path and apt failing
     - FAIL

The first two show that evictions leave after reset, so the proof is not vacuous. The third
shows that it rests on the top's credit return, which the partition's own ports lack.

Limits
~~~~~~

- Scan mode is not covered, nor any start other than a core reset.
- The proof reads the RTL, not the mutated netlist. We matched mutant 19 to the RTL term by
  reading the netlist, where its select forces the inverted ``ev_valid`` input of ``send`` to 1.
- The clock gate is taken by its function, and no timing or unknown value is modelled.
- ``read_slang --keep-hierarchy`` is marked experimental in Yosys. The model log lists every
  instance that the script removed.
- The mutated RTL was not run through the model, and no other mutant is covered.

Running
~~~~~~~

``make proof`` runs the tasks ``NUM_CORES`` at a time, with work in ``build/formal``. It fails
unless every task ends ``DONE (PASS, rc=0)``, so a counterexample, an undecided task, an error, a
missing tool or a run longer than ``PROOF_TIMEOUT`` (3,600 s) fails it. It needs sby and a Yosys
with read_slang. Yosys and yosys-abc are installed with apt when missing, and sby has no Debian
package. The proof is run outside CI and is not part of ``make checks``.
