Release 2.2: the dirty-row limit, flush progress and the bench's build time
===========================================================================

Release 2.2 keeps release 2.1's RTL, layouts and limits. The bench gains a run at the dirty-row
limit and a flush under a load on every edge, the interface specification says what
``EVICT_THRESH`` does at 256 and above and bounds a flush under loads, the proof of partition
mutant 19 moves into the repository, and the bench builds about as fast as before release 2.1.
This record gives the outcome for survivors 108, 96 and 97, the flush bound and how it was
derived, the proof, the cause of the slow build with CI's time by step, the paths behind the
partition's final report against sign-off, and the release run.

Survivor 108 at the dirty-row limit
-----------------------------------

The sign-off names mutant 108 as ``rtl/smu_evict.sv:68: u_evict.dirty_count[8] stuck at 0 in
'dirty_count + 9'd1' (Yosys's $add, pin A, bit 8 of 9)``. The fault sits on bit 8 of the adder's
operand, not on the carry into bit 8, so 255 + 1 still gives 256. The sum differs from the RTL's
only when the count already stands at 256 and an increment comes, and an increment needs a row that
turns dirty, while a count of 256 means that all 256 rows are dirty. The new run ``dirty_limit``
takes bank 0 to 256 dirty rows, so the count steps from 255 to 256, and then flushes, drains, merges
into dirty rows and writes a merge through at that count. It also repeats the fill at thresholds
255, 300 and 511. On the partition's mutant bench of run 26, rebuilt with this bench:

.. list-table:: ``+test=dirty_limit`` on mutant 108
   :header-rows: 1

   * - period
     - RTL (no mutant)
     - mutant 108
   * - 833 ps
     - ``FIGURE cycles 30155``, ``BENCH PASS``
     - ``FIGURE cycles 30155``, ``BENCH PASS``
   * - 909 ps
     - ``FIGURE cycles 29724``, ``BENCH PASS``
     - ``FIGURE cycles 29724``, ``BENCH PASS``

The run does not fail on 108, and the term explains why. The reason in ``signoff/pending``, that no
increment can come at a count of 256, holds for this term. It now names the operand bit and the
cases at the limit. It still rests on reasoning: the count equals the number of dirty rows only
while ``was_dirty``, read from the SRAM's mask, agrees with the dirty map, and the four sby
attempts of release 2.1 on that invariant ended undecided.

Cases added
-----------

The new bench run ``+test=dirty_limit`` holds six cases. Each case starts from a reset of both
domains and ends with a flush and a compare of the L2 image with the reference model, as every
directed case does.

.. list-table::
   :header-rows: 1

   * - case
     - rule checked (interface specification)
     - seen to fail on
   * - ``dirty_limit_flush``
     - every byte that a store writes reaches L2 before a flush ends (L2 write link), with 256
       dirty rows in bank 0 and then in all four banks
     - partition mutants, for example mutant 5: ``flush reads done but bank 0 row 0 byte 0 value
       ec (edge 396) has not reached L2``
   * - ``dirty_limit_drain``
     - every byte reaches L2 before its bank goes off (L2 write link, Bank states), with 256 dirty
       rows
     - partition mutants, ``bank 0 reads off with dirty data not sent``
   * - ``dirty_limit_merge``
     - merges into dirty rows at a count of 255 or 256 keep every byte's last value (L2 write link)
     - partition mutants, for example ``FLUSH still busy after 20000 edges``
   * - ``dirty_limit_write_through``
     - a merged sector is sent when the count is at or above ``EVICT_THRESH``, here at a count of
       256 with an outbound entry free (L2 write link)
     - 13 partition mutants, ``no merge into rows 128 to 255 was written through at a dirty count
       of 256``
   * - ``dirty_limit_thresholds``
     - thresholds 255, 300 and 511 read back, and above 256 nothing leaves ahead of a flush or a
       drain (L2 write link, Register port)
     - a copy of ``smu_evict`` that compares with the low 8 bits of the threshold, ``86 L2 writes
       during the fill at threshold 300``
   * - ``flush_load_stream``
     - the flush bound under a load on every edge (Flush)
     - partition mutants 0, 22, 104 and others, and a copy of the case with a short load stream

The run takes 30,155 edges at 833 ps and 29,724 at 909 ps, and passes on the RTL at both. On the
partition's mutant bench of run 26, rebuilt with this bench, the run alone catches 91 of the 150
partition mutants at 833 ps, and none of the survivors. The copies of ``smu_evict`` and of the case
were probes in a scratch clone and are not committed.

Flush progress under load traffic
---------------------------------

The interface specification gave no bound on a flush while loads keep coming to the flushed bank,
and the only thing in the RTL that bounds it is the eviction wait counter in ``smu_evict``. We
read the scheduler in ``smu_port`` and the outbound buffer in ``smu_bank_out``:

- An eviction read goes ahead of a load only once its counter has counted 16 cycles with the
  eviction requested (``ev_aged``). Under a load on every edge no other slot is free, so each
  eviction is read at the latest after those 16 cycles, plus one cycle in which the candidate row
  is busy in p1 and one in which the cleared candidate is stale.
- The eviction's mask write takes the slot two edges after its read, so no load is read there,
  and the outbound buffer sends the sector on the sector-out bus in the free p1 slot that follows.
  The bus is shared with load responses, but the eviction makes its own gap, so it does not wait
  for a pause in the loads.
- Loads do not count as work for the flush's end (``sts_idle`` in ``smu_bank``). Stores are
  refused while the flush runs, and those already accepted merge first.

So a bank sends one dirty sector at least every 20 cycles under any load stream, and a flush ends
within ``20 * N`` cycles of its start plus the register crossings, where ``N`` is the largest count
of dirty sectors in one bank. The specification now gives this in section Flush as a ``FLUSH``
read that is requested ``20 * N + 200`` cycles or more after the ``FLUSH`` request and must read
0. We measured the cadence with a probe case, not committed, that fills ``N`` rows of bank 0 at
threshold 256 and then presents a load of bank 0 on every edge through the flush. The slice
accepts about four of every five such loads (``lsu_ld_ready`` drops once in four to six edges), and
the gaps let many evictions go before they age:

.. list-table:: First ``FLUSH`` read that returns 0, edges after the ``FLUSH`` request
   :header-rows: 1

   * - ``N``
     - 833 ps
     - 909 ps
     - bound
   * - 1
     - 120
     - 110
     - 220
   * - 16
     - 240
     - 220
     - 520
   * - 64
     - 720
     - 660
     - 1,480
   * - 128
     - 1,320
     - 1,320
     - 2,760
   * - 256
     - 2,641
     - 2,640
     - 5,320

The L2 writes came exactly 10 edges apart during the flush (``N`` = 64, 833 ps). The case
``flush_load_stream`` checks the bound with 256 dirty sectors in bank 0 and then 16 in bank 2,
with the load stream still running at the end. It fails on partition mutants 0, 22 and 104 among
others (``FLUSH read requested 5402 edges after the flush request reads busy, bound 5320 for 256
dirty sectors under loads of bank 0``), and with the stream cut to 1,000 loads in a copy of the case
it fails on ``the load stream to bank 0 ran out before the flush ended``.

Neither 96 nor 97 is caught by it. Mutant 96 (``'!ev_wait[4]' stuck at 1``) lets the counter wrap
after 32 cycles, which changes anything only when an aged eviction is held for 16 more cycles. With
loads alone an aged eviction takes the very next slot, and only urgent merges of a full merge
queue can hold it, which a flush does not see for that long since stores are refused. Top mutant
97 (``bit 0 of a constant inverted in 'ev_wait <= '0;'``, line 153, the restart after an
eviction) makes each later eviction age one cycle sooner, which only shortens the wait. Both pass
``dirty_limit`` at 833 and 909 ps on the mutant benches of run 26 rebuilt with this bench. Their
pending rows stay marked as reasoning, and the description of 97 is corrected from a reset value to
the restart value.

The proof of survivor 19 in the repository
------------------------------------------

Release 2.1's proof of mutant 19 ran on hand-edited copies of the RTL that were never committed. The
proof now lives in ``formal/`` and runs with ``make proof``, outside CI. Its sby script reads the
slice's own ``rtl/*.sv`` and makes every cut with Yosys's ``cutpoint``, so nothing is generated or
copied. The kit's RVT clock gate, whose own model Yosys cannot read, is taken by the function of the
SLVT gate's model in ``model/``. One task runs for each bank, and the Buchu-SMU formal proofs list
every cut and say why a cut only adds behaviour. The target fails on a missing tool, an error, a
failed task or a run past ``PROOF_TIMEOUT`` (3,600 s).

.. list-table:: ``make proof`` from clean clones
   :header-rows: 1

   * - input
     - verdict
     - time
   * - clean clone at 5517fe9 (``make proof NUM_CORES=4``, 00:14 to 00:25)
     - ``proof: PASS, 4 of 4 proved, 630 s``, exit 0 (bank 1 took 630 s, the others under 280 s)
     - 630 s
   * - the same clone, assertion replaced by ``!ev_valid`` in a copy (``PROOF_SBY``)
     - every task ``DONE (FAIL, rc=2)`` at steps 15 to 19, ``proof: FAIL, 0 of 4 proved``
     - exit 2, 12 s
   * - clean clone before the clock gate change, first run
     - ``proof: PASS, 4 of 4 proved, 214 s``, exit 0
     - 214 s
   * - clean clone before the clock gate change, second run
     - ``proof: PASS, 4 of 4 proved, 1664 s``, exit 0
     - 1,664 s
   * - assertion replaced by ``!ev_valid``
     - every task ``DONE (FAIL, rc=2)`` at steps 15 to 19, ``proof: FAIL, 0 of 4 proved``
     - exit 2
   * - the L2 arbiter's ``ev_credit`` cut free
     - every task fails at step 15
     - exit 2
   * - ``PROOF_TIMEOUT=30``
     - ``proof: FAIL, undecided at the limit of 30 s``
     - exit 2
   * - ``sby`` not on the path
     - ``proof: FAIL, sby is missing and no apt package gives it``
     - exit 2

The model given to the prover was byte for byte the same in the two clean runs before the change, so
the spread in time comes from the prover. A run can still reach the limit and fail as undecided, and
the limit was raised from 1,800 to 3,600 s for that reason. The bad inputs were copies in a scratch
folder named with ``PROOF_SBY``. The rows below the first two were run before the limit was raised
and before the RVT clock gate took the SLVT gate's model, on proof files that are otherwise those of
this release.

The bench's build time
----------------------

Every bench commit since c09cb57 was built with the sign-off's own compiler command and flags (four
jobs, ``-O1``), and the largest generated C++ file was read:

.. list-table:: Sign-off bench build, top-level bench at RTL
   :header-rows: 1

   * - commit
     - verilate
     - C++ compile
     - largest file
   * - c09cb57
     - 11.3 s
     - 62.6 s
     - ``Vbench___024root__0_long0.cpp``, 8.85 MB
   * - 95504c7
     - 11.8 s
     - 476 s
     - ``Vbench_buchu_smu_tb__0.cpp``, 7.64 MB
   * - 860bf46
     - 13.6 s
     - 568 s
     - ``Vbench_buchu_smu_tb__0.cpp``, 7.91 MB
   * - a1f74c8
     - 15.6 s
     - 627 s
     - ``Vbench_buchu_smu_tb__0.cpp``, 8.16 MB
   * - 8309a1c
     - 11.8 s
     - 731 s
     - ``Vbench_buchu_smu_tb__0.cpp``, 8.16 MB
   * - the fix on release 2.1's bench
     - 13 s
     - 55 s
     - ``Vbench___024root__0_long0.cpp``, 9.40 MB

The compile times of the slow commits vary with the load of the machine, since other builds ran
beside them. The big function was not new. At every commit the simulator inlines every task of the
test sequences into one coroutine of the ``initial`` block, about 101,000 to 108,000 lines of C++,
with ``reg_access`` inlined at 281 call sites. The sign-off moves a coroutine that long into a file
of its own, which it compiles without optimization, but it looks for such coroutines only in the
top level's files.

Commit 95504c7 moved the second random run's threshold write into a ``fork ... join_none`` that sets
a local flag of the task. The simulator keeps such a local in a class of its own, and a class in the
testbench module stops the module from being flattened into the top level. The coroutine then sat in
the testbench module's file, out of the sign-off's reach, and was compiled at ``-O1`` for about
eight minutes. The fix makes the flag a module variable. The generated code then has no such class,
the coroutine is set aside again, and the sign-off's ``bench`` step alone (``signoff run --only
design,bench``, four jobs) took 124 s with the new ``dirty_limit`` run, against 1,252 s in run 26.
The gate-level build of the bench, which reads run 26's synthesized netlist, fell from 699 s to 84 s
of compile. With the fix alone the eleven run logs of run 26 came out line for line the same, apart
from paths and wall times.

The fast build still rests on the sign-off's set-aside step. Another ``fork ... join_none`` that
writes a task's local, or any class declared inside the testbench module, would bring the slow
build back, and nothing but the comment at the flag checks for it.

CI time by step
---------------

``.ci/run`` was run on a clean clone with an empty home, at 6b75757 (release 2.1 with its
documents) and at bbd384f (release 2.2), each with four threads, the make default. Both ran beside
run 27, the first during its partition flow and top, the second during its top sign-off and checks,
so both are slower than on a quiet machine. Release 2.1's own landing took 3,569 s, and a quiet run
at fed5de1 gave 1,539 s for ``signoff-bank`` and 1,833 s for ``signoff-top``.

.. list-table::
   :header-rows: 1

   * - step
     - 6b75757
     - bbd384f
   * - ``signoff-bank`` (lock, design, bench, mutants, coverage)
     - 2,293 s
     - 378 s
   * - ``signoff-top`` (the same checks)
     - 1,826 s
     - 640 s
   * - ``sram-gate``, ``ldq-order``, ``ingress-order``
     - 0, 1, 4 s
     - 0, 1, 6 s
   * - ``bank-flow`` (partition through global placement)
     - 31 s
     - 38 s
   * - ``bank-checks``, ``bank-equiv``
     - 3, 4 s
     - 5, 4 s
   * - ``early-bank``, ``top-synth``, ``early-top``
     - 86, 8, 103 s
     - 104, 10, 110 s
   * - ``floorplan``
     - 2 s
     - 3 s
   * - whole ``.ci/run``
     - 4,361 s, 12 passed
     - 1,299 s, 12 passed

Every step stays. The two sign-off steps were 94% of the time and are now 78%, and the whole run
takes 22 minutes against the 20-minute aim.

The partition's final report against sign-off
---------------------------------------------

Both reports of run 26 have the same worst path, from ``ld_row[5]`` to
``u_ldq.q_match[0][5]$_DFFE_PP_/D``, with nearly the same required time (956.4 against 956.2 ps).
The 6.6 ps lie in the data path:

.. code-block:: text

   flow report: ref u_mq.g_entry[1].entry_data[245]/CLK 205.8 | _28899_/Y AO332x1 36.8 | arrival 946.9 | slack  9.4
   sign-off:    ref u_mq.g_entry[0].entry_data[134]/CLK 205.5 | _28899_/Y AO332x1 33.2 | arrival 940.2 | slack 16.0

Changing one input at a time on copies of run 26's final database:

.. list-table:: Partition setup WNS, SS, ``func``
   :header-rows: 1

   * - timer and parasitics
     - WNS
   * - router's timer, its own extraction (the flow's final report)
     - +9.4 ps
   * - router's timer, its own extraction, no delay for inputs that switch together
     - +13.1 ps
   * - router's timer, sign-off's parasitics, no such delay
     - +16.0 ps
   * - router's timer, sign-off's parasitics, with the delay
     - +12.3 ps
   * - OpenSTA, the flow's extraction
     - +14.3 ps
   * - OpenSTA, sign-off's parasitics (sign-off)
     - +16.0 ps

The router's timer adds a delay where one signal reaches several inputs of a gate at once, 3.13 ps
before derate on the last gate here (about 3.7 ps in all), which OpenSTA does not do. The flow's
own extraction makes each stage 0.2 to 0.6 ps slower than sign-off's, 2.9 ps on this path. The
constraints, derates, uncertainty, input delays, corner libraries and mode were ruled out. The
reference register differs by name (``entry_data[245]`` against ``entry_data[134]``) but costs at
most 0.3 ps, because the two timers count 4,511 and 4,506 clock sinks for the mean. We did not find
which five pins make that difference.

The repair steps with estimated wires:

- In the partition, placement runs with an ideal clock, so no reference register is used. The
  clock-tree hook reads the constraints once and picks ``u_mq.g_entry[4].entry_row[2]``, and that
  choice stays in the constraints of global route and the routed repair. Against sign-off's own
  clock figures that register sits 0.55, 0.27 and 0.25 ps after the mean at SS, TT and FF. Forced
  at FF, it moves every input's hold slack by +0.39 ps, so the flow sees more input hold slack than
  sign-off, and none of the 672 hold buffers on input-port paths comes from the choice.
- At the top, the clock balance script reads the constraints before it adds its 35 delay buffers
  of 34.1 ps to the early branches, and the register that it picks,
  ``u_resp.g_queue[2].g_entry[3].data_q[176]``, ends up 8.6, 7.0 and 5.7 ps earlier than
  sign-off's at SS, TT and FF. The flow then sees spine-input hold up to 5.2 ps worse than
  sign-off at FF. Of the 124 hold buffers on spine-input paths, a greedy count per path puts about
  2 on that offset at the routed stage's 6 ps margin and about 10 at the tree stage's 10 ps. About
  110 of the 124 could go under either register, so most of that buffering comes from the
  estimated-wire stages themselves. The ``reg_clk`` register is 0.2 to 0.3 ps off.

Reading the constraints again after the balance, before the top's timing repair, would give the
top sign-off's register. The layouts stay as released, so this is not applied and not tried. The
buffer counts are estimates (one worst path per buffer, shared fan-out ignored), and the shift mode
was not looked at.

Release run
-----------

Run 27 is ``make signoff NUM_CORES=8 RUN=27`` of a clean clone at bbd384f (22:46 to 23:58, exit
status 0), then ``make handoff`` (27 views and the manifest, none missing or stale). Both levels
give SIGNOFF PASS at the release bars (``smu_bank`` 29 checks, record 20 of 20, and ``buchu_smu`` 30
checks, record 21 of 21), and ``make checks`` passes 8 of 8. The final DEFs of both levels are byte
for byte those of run 26, and so are the sign-off figures and the logs of every project check apart
from paths and times. Commit 5517fe9, after the release commit, changes only the proof's clock gate,
which no step of ``make signoff`` reads.

.. list-table:: Run 26 (release 2.1) against run 27 (release 2.2)
   :header-rows: 1

   * - figure
     - run 26
     - run 27
   * - bench runs, cycles in all
     - 11, 202,085
     - 12, 232,240
   * - RTL runs' wall time in sign-off (partition, top)
     - 4.7 s, 4.1 s
     - 4.3 s, 5.3 s
   * - mutants, top
     - 30 of 30, 19 of 20 (97 survives)
     - 30 of 30, 19 of 20 (97 survives)
   * - mutants, partition
     - 29 of 30, 17 of 20 (19, 96, 98, 108 survive)
     - 29 of 30, 17 of 20 (19, 96, 98, 108 survive)
   * - partition sign-off: bench, gatesim, whole
     - 1,252 s, 1,877 s, 1,944 s
     - 552 s, 612 s, 678 s
   * - top sign-off: bench, gatesim, whole
     - 2,138 s, 2,460 s, 3,450 s
     - 510 s, 1,156 s, 2,425 s
   * - ``make signoff``
     - 104 min (17:09 to 18:53)
     - 72 min (22:46 to 23:58)

The sign-off's times are the seconds from its start at which each check ended, since it runs its
checks side by side. The top's sign-off is now bound by DRC.

Each survivor's verdict:

- 19 (partition) changes no port of the slice, proved by ``make proof`` for every bank.
- 108 (partition) passes the cases at the dirty-row limit, and the term explains why. Reasoning.
- 96 (partition) passes the flush under a load stream, since an aged eviction is never held there
  for 16 more cycles. Reasoning.
- 98 (partition) and 97 (top) move only when an eviction leaves and how long a load waits behind
  it, which the specification leaves free within the flush bound. Reasoning.
- 97 (partition) and 5 (top) are equivalent. The top's run sets aside 6 and 14 by the sign-off's
  own rule.

What failed or went unchecked
-----------------------------

- No new case failed on the RTL, so the RTL and the layouts stay as released.
- 108, 96, 97 and 98 still rest on reasoning. For 108 the invariant that the dirty count equals
  the dirty rows was not proved.
- The flush bound was derived from the RTL and measured up to 256 dirty sectors in one bank and 16
  in another, each with one load stream. It was not measured with several banks full and loads to
  each, nor with credits returned later than 8 cycles.
- The fast bench build rests on the sign-off setting aside long functions of the top level only.
  Nothing but a comment keeps a ``fork ... join_none`` that writes a task's local out of the bench.
- The two CI runs were each made beside another run, so their times are high by an unknown amount.
- The partition report's fixes (no delay for inputs that switch together, the sign-off's
  extraction) and the top's second read of the constraints were not tried.
