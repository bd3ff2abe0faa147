Release 2.1: the ordering mutants at the top level
==================================================

Release 2.1 keeps release 2.0's RTL, layouts and limits and makes the top-level testbench catch
the ordering faults that only unit benches saw at 833 ps. The bench left the lock for this release,
and every run, case and check of release 2.0's bench stays in. This record gives why mutant 23
escaped at 833 ps, the cases added for it and for the partition's mutant 29, the outcome for every
other survivor, what coverage still leaves out, three findings on release 2.0 (the port legs, the
flow's final report and the rebuild of release 1.2), and the release run.

Why mutant 23 escaped at 833 ps
-------------------------------

Mutant 23 inverts one term of the skid buffer's per-bank lane flags in ``smu_ingress``: lane 3
against bank 0 (``spare_bank[7:6] == 0`` in the synthesized netlist). A store in the skid buffer
whose only lane for bank 0 is lane 3 then does not hold back a load of bank 0, and the load is
issued ahead of that older store. Release 1.2's mutant run at 909 ps caught it and run 23's at
833 ps did not, with the same RTL, bench and draw. Run 23's own mutant bench, run by hand with
``+signoff_mutant=23`` at both periods, gave:

.. list-table:: Run 23's mutant bench, mutant 23
   :header-rows: 1

   * - run
     - 909 ps
     - 833 ps
   * - ``test=flush_disable``
     - fails at edge 705 (case ``flush_traffic``)
     - passes
   * - ``test=registers``
     - fails at edge 17,105
     - passes
   * - the other nine runs
     - pass
     - pass

With ``+trace`` the two runs of ``flush_traffic`` print the same transfers on the same core edges
up to edge 626. There the case's first ``EVICT_THRESH`` write is acknowledged, requested at edge 576
and acknowledged at edge 626 at 909 ps, against 581 and 635 at 833 ps. A ``reg_clk`` cycle is 11.0
core cycles at 909 ps and 12.0 at 833 ps, so the handshake ends on another core edge. The case then
draws its idle time (``idle(200 + random_below(200))``) from the same generator that the clocked
drivers draw every store and load from. That draw sat at another place in the traffic stream, so
every store after it changed (edge 689: bank lanes ``41b5`` at 909 ps, ``5555`` at 833 ps). The
catch at 909 ps was the luck of that stream, and it left with it. Nothing on the core side is timed
in ns: the clock phases, the watchdog, ``step`` and the reset pulses all scale with the period.

The bench now keeps two generators. The drivers and the credit returns draw from one, and the test
sequences from the other, so the traffic on each core edge depends only on the seed and on the
slice's own handshakes. The second random run's ``EVICT_THRESH`` write, which came in the middle of
its traffic, now runs beside a fixed 1,600 core edges of traffic, where the traffic used to go on
for 1,500 edges after the acknowledge. The locked cases still take their next step when a register
access ends, and a register write still lands inside the slice on an edge set by the ratio of the
clocks, both of which cross from ``reg_clk``. After the change the two periods give the same
transfers in ``flush_traffic`` up to edge 1,061, where the ``FLUSH`` write, requested at edge 1,049
or 1,073, starts to refuse stores.

Top-level cases for 23 and 29
-----------------------------

Both mutants are narrower in the synthesized netlist than their lines suggest, so each case was
built for the term that the mutant really changes. Mutant 23 inverts only lane 3's term of
``spare_has[0]``. Mutant 29 forces bit 3 of load queue slot 3's row high only in its compare with
merge queue entry 5 (``match_now[3][5]``), in ``u_bank0``.

``ordering_skid_lane`` puts a store into the skid buffer behind a store that spreads its eight
lanes over eight rows of another bank, which the hub sends in eight passes. The skid store's only
lane for bank X is lane L, and its other lanes are idle or aimed at the blocking bank. A load of
lane L's sector follows one or two edges after the skid store, for every bank and lane (128
rounds). The interface specification (section "Load link") requires that the answer hold every
store accepted before the load. On mutant 23 the load is issued while the store still waits, and
its answer misses the store.

``ordering_last_entry_load`` keeps a bank's merge queue full with one-byte writes to other rows,
so that entries are taken in turn as they free, and the backlog length is swept from 10 to 21 so
that the store under test lands in every entry. Store SA and three loads of its row wait for SA's
merge, and load LB of a row with bit 3 clear is fourth in the bank's queue. Store SB to LB's row
comes just before LB, which must then return it, or just after LB, which must not see it (section
"Load link": none accepted later). The second form fails on mutant 29. SB is allocated into entry
5 while LB sits in slot 3, LB's match to entry 5 is lost, SB's entry is not held behind LB, and
LB returns SB's word.

Each case was run by hand on the sign-off's own mutant benches of this release's mutant runs, at
both periods, with and without the mutant (``+test=ordering +case=NAME``):

::

  ordering_skid_lane, mutant 23, 909 ps: ERROR at 627.664 ns, edge 691: load bank 0 row 52 tag 12:
    mask 00000000 data 0000...0000, expected mask 0f000000 data 000000007ede0f61...
  ordering_skid_lane, mutant 23, 833 ps: ERROR at 575.186 ns, edge 691: load bank 0 row 52 tag 12:
    (the same)
  ordering_skid_lane, no mutant, 909 and 833 ps: BENCH PASS

  ordering_last_entry_load, mutant 29, 909 ps: ERROR at 1188.517 ns, edge 1308: load bank 0 row 81
    tag 7: mask 00000f00 data ...9ba0b3e30000000000000000, expected mask 00000000 data 0000...0000
  ordering_last_entry_load, mutant 29, 833 ps: ERROR at 1089.147 ns, edge 1308: (the same)
  ordering_last_entry_load, no mutant, 909 and 833 ps: BENCH PASS

Both cases fail on the same core edge at both periods. The whole ``ordering`` run, which holds
them, fails on both mutants at both periods as well. In run 26 the sign-off's mutant runs catch
both in ``test=ordering``. A mutant run of the bench before the latency cases went in (sign-off
with ``--only`` on the same RTL) caught 23 first in ``test=registers``, and that catch is luck of
the stream again: the same command with ``+period_ns=0.909`` passes.

The other survivors
-------------------

Each survivor's netlist term was read in the sign-off's mutated netlist before a case was written.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - mutant
     - change
     - outcome
   * - top 95
     - ``u_bank1`` merge queue, entry 4's age counter counts only once saturated, so the entry
       never ages
     - caught by ``latency_stream_merge`` and ``latency_lone_entry``. A lone merge under a load
       stream to its bank is made only once it ages, so on the mutant it waits for the stream's
       pause and takes the slot of a load that the specification (section "Load link") requires
       at edge ``n+6``: ``uncontended load tag 8 bank 1 answered after 7 edges, not 6`` (edge
       1,262 at both periods). Both pass on the RTL at both periods. ``latency_lone_entry``
       catches it in one of its six rounds only.
   * - partition 19
     - ``u_out.send`` ignores a waiting eviction when a credit comes back
     - changes no port of the slice. With sby (``abc pdr``) we proved on a model of the top that
       ``credit && filled[0] && !p1_load && ev_valid`` never holds in ``u_bank0.u_out`` after
       reset, which is the only state in which the mutant acts (``Property proved``, 258 s,
       ``DONE (PASS, rc=0)``). The model holds ``scan_en`` and ``test_mode`` at 0 and gives banks
       1 to 3, the register block, decode, crossbar and bank 0's queues, read-modify-write and
       SRAMs free outputs, which only adds behaviour. It was seen to fail when the assertion was
       ``!ev_valid`` (an eviction is reachable, step 33) and when bank 0's ``ev_credit`` was left
       free, so at the partition's own ports the mutant does act, and only the top's credit
       return rules it out. The model's files were kept outside the repository. A proof of the
       same invariant on the uncut top ran out of its 1,500 s.
   * - top 97
     - ``u_bank3`` eviction wait counter resets to 1
     - an eviction waiting behind loads ages one cycle sooner. That moves only when a dirty
       sector leaves and how long a load waits behind an eviction, which the specification leaves
       free (section "Order and timing left free"). Reasoning, not proof. Not simulated.
   * - partition 96
     - eviction wait counter wraps past 16
     - an eviction denied for 16 more cycles by urgent merges loses its age and can wait up to
       16 cycles longer behind loads. Only timing that the same section leaves free moves, and a
       flush or drain still ends. Reasoning, not proof.
   * - partition 98
     - the head load no longer waits a cycle after an eviction read of its own row
     - the load reads the same data and valid bits, because the eviction writes neither, and is
       answered earlier. A probe that loaded the row being evicted during a flush saw the RTL
       answer at ``n+8`` and the mutant at ``n+6``, both allowed, since the flush bound covers
       only another sector (same section). Reasoning backed by one probe, not proof.
   * - partition 108
     - the dirty count's bit 8 is not carried into on an increment
     - the count equals the number of dirty rows, since it steps only when a row's dirty bit
       changes, so it reaches 256 only when every row is dirty, and then no increment can come.
       Reasoning, not proof. Four proof attempts with sby (k-induction of the RTL against the
       mutant, the invariant "count equals dirty rows" with two engines, and counters per group
       of rows) ended undecided after 6 to 15 minutes.

The set-aside mutants change only scan mode or power. Mutant 6 holds bank 3's mask SRAM chip
enable open during scan shift, so its valid and dirty bits can change during a shift until the
next core reset walks the bank. Mutant 14 opens the clock gate of bank 0's landing registers in the
response path on every edge, and since those registers are read only in the cycle after a capture
that the gate already allows, only clock power rises. Neither was simulated.

Coverage
--------

The coverage check of this release's bench (``--only ...,coverage`` on both levels at 833 ps)
reaches 790 of 790 lines and 266 of 267 branches at the top, and 287 of 287 lines and 104 of 104
branches in the partition. ``coverage/uncovered.txt`` names one branch:

.. list-table::
   :header-rows: 1

   * - level
     - place
     - what
     - why it is not reached
   * - top
     - ``smu_rst_sync``, the reset output
     - the ``test_mode`` arm of ``rst_n_out = test_mode ? rst_n_in : stage2``
     - scan only: ``test_mode`` is a port that every bench run holds at 0, as functional mode
       does, and the interface specification defines it only for scan. The scan shift check
       (``make check-scan``) drives it, outside the coverage runs.

The reason was read in the RTL (``smu_rst_sync`` and its two instances in ``smu_rst``) and in the
bench, which sets ``test_mode`` once, to 0. No exclusion was added, since the check passes. The
partition's list is empty.

Port legs since release 1.2
---------------------------

The largest partition legs grew between run 21 and run 23, ``u_bank3`` ``st_credit`` from 371.7 to
408.0 ps of its 420 ps budget and ``u_bank1`` ``rd_*`` to 499.2 of 520 ps. We timed both paths
again in the flat netlists of run 23 and of the rebuild of release 1.2 (run 24, whose netlists equal
run 21's). Both legs are outputs, so all of the growth is in the spine and in the partition's mean
clock arrival, against which the leg is measured. The period does not enter the leg: run 21's
netlists give the same legs at 909 and at 833 ps, and so do run 23's.

.. list-table:: ``u_bank3`` ``st_credit`` (``u_mq.st_credit`` to ``u_ingress.st_credits``), SS, ps
   :header-rows: 1

   * - part
     - run 21
     - run 23
     - change
   * - partition mean clock arrival (4,506 registers)
     - 460.6
     - 426.2
     - -34.4
   * - capturing register's early clock
     - 438.8
     - 382.8
     - -56.0
   * - mean less capture
     - 21.8
     - 43.4
     - +21.6
   * - port to flop, two ``INVx1`` repeaters
     - 128.2
     - 131.8
     - +3.6
   * - port to flop, credit adder (three full adders and an OR2)
     - 219.5
     - 232.4
     - +12.9
   * - setup, CRPR
     - 31.9, -29.7
     - 31.3, -30.9
     - -1.8
   * - leg
     - 371.7
     - 408.0
     - +36.3

The larger part is clock arrival. Release 1.2's top tree balanced the hub branch about 10 ps after
the partitions (505.7 against 494.8 to 495.8 ps from the clock port), and release 2.0's ends it
about 12 ps before them (441.4 against 453.5 to 454.4 ps), because the balancing pads the hub with
three buffers sized from an estimate of 34.1 ps each and stops within half a buffer of the target.
The capturing registers in ``u_ingress`` sit on the hub branch, so each output leg gains about
20 ps. The rest of ``st_credit``'s growth is wire on the same spine cells (one adder input net went
from 1.7 to 2.6 fF), not repair. On ``rd_*`` the capture edge adds 13.3 ps of setup time while the
logic is 11.8 ps faster.

The same reading showed that the flat timing check understated an output leg when its latest
arrival and its worst slack belonged to different edges. It now takes each edge's required time on
its own. On run 23's outputs that moves ``u_bank1`` ``rd_*`` from 499.2 to 504.4 ps and ``u_bank3``
``st_credit`` from 408.0 to 408.7 ps, both within their budgets.

Margin would come back from one more delay buffer on the hub branch, or from a balancing rule that
stops at the target and not within half a buffer of it (about 20 ps on both legs), and from larger
repeaters on ``st_credit`` or an adder placed nearer ``u_bank3``'s port. Neither was tried, because
release 2.1 keeps release 2.0's layouts.

The flow's final report against sign-off
----------------------------------------

In release 2.0's trial 5, and so in run 23, the top's final report read -5.2 ps at SS on
``l2_credit`` into ``u_l2_arb.credit_in``, where sign-off read +20.1 ps. The constraints count each
input budget from a reference register, the spine register whose clock arrival is nearest the mean
when the constraints are read. The report script read the constraints before the parasitics, so it
picked that register from clock arrivals without wires (``u_resp.g_land[3].data_q[225]``, whose
routed late clock is 478.0 ps). Sign-off reads the parasitics first and picks
``u_resp.g_queue[1].g_entry[2].data_q[99]`` at 459.7 ps. The 18.3 ps of reference clock and 6.8 ps
on the capturing clock make up the difference:

.. list-table:: ``l2_credit`` to ``u_l2_arb.credit_in``, SS, ps
   :header-rows: 1

   * - part
     - flow report
     - sign-off
   * - reference register's late clock
     - 478.0
     - 459.7
   * - input delay
     - 500.0
     - 500.0
   * - port to D (input buffer, AND2, four hold buffers)
     - 202.7
     - 202.1
   * - capturing register's early clock
     - 392.2
     - 399.0
   * - uncertainty, CRPR, setup
     - -27.0, 0.0, -22.7
     - -27.0, 0.0, -23.1
   * - slack
     - -5.2
     - +20.1

Moving one setting at a time from the report's to sign-off's: the parasitics read before the
constraints moved the slack to +23.4 ps (another pick, 449.5 ps), sign-off's own extraction then to
+20.1 ps (-3.3 ps, its capacitance is about 11% lower per net and its pick differs), and sign-off's
copies of the libraries by nothing. Derates, uncertainty, propagated clocks, the driving cell and
the partition views are the same in both. So the report was not pessimistic by design, and its pick
could as well have been optimistic. The report script now reads the parasitics before the
constraints. Note that the flow's repair steps read the constraints with estimated wires, so they
may still time some inputs against another reference register than sign-off does.

The four hold buffers on ``l2_credit`` come from its zero minimum input delay, which the
specification's ``l2_*`` budget (0 to 500 ps) fixes. At FF the reference register's early clock
(257.3 ps) comes 45 ps ahead of the capturing register's late clock (302.3 ps), with 8 ps of
uncertainty and 4.5 ps of hold time. Hold at FF is +23.7 ps with the buffers and -32.1 ps without
them, and removing them would give about 130 ps of setup back.

Release 1.2 rebuilt
-------------------

Run 24 rebuilt release 1.2 from commit 9ba7c22, ``make signoff NUM_CORES=8 RUN=24`` and then
``make handoff`` in a clean clone with no lock folder beside it, from 14:40 to 15:45. It ran before
the release run and not beside it, while the bench work of this release used the rest of the
machine. It reproduces run 21 exactly:

.. list-table:: Release 1.2, run 21 against run 24
   :header-rows: 1

   * - figure
     - run 21
     - run 24
   * - partition: sign-off, setup (SS), hold (FF), power
     - PASS, +31.1 ps, +12.6 ps, 22.06 mW
     - PASS, +31.1 ps, +12.6 ps, 22.06 mW
   * - top: sign-off, setup (SS), hold (FF), power
     - PASS, +47.1 ps, +12.7 ps, 105.75 mW
     - PASS, +47.1 ps, +12.7 ps, 105.75 mW
   * - cell area, partition and spine
     - 3,082.0 and 6,940.0 um2
     - 3,082.0 and 6,940.0 um2
   * - IR drop, partition and top (sign-off)
     - 0.30%, 0.64%
     - 0.30%, 0.64%
   * - mutants, partition and top
     - 28 of 30 and 17 of 20, 30 of 30 and 18 of 20
     - the same, with the same survivors
   * - flat timing, ``u_bank3`` ``st_credit`` leg
     - 371.7 ps
     - 371.7 ps
   * - ``make checks``, hand-off
     - 8 of 8, 27 views
     - 8 of 8, 27 views
   * - flat netlist
     -
     - the same bytes as run 21's

The lock check reads not applicable with no lock folder, so each level passes one check fewer (28
and 29) than run 21 did with the lock of its time.

Run 25: random start values in the gate-level runs
--------------------------------------------------

Run 25, ``make signoff NUM_CORES=8 RUN=25`` of a clean clone at a1f74c8, failed the partition's
sign-off on ``gatesim``, 0 of 22 items, every netlist run at both random start seeds:

::

  FAIL  gatesim      0 of 22 items passed, 1990 s
  synth/test=workload: fails from seed1, seed2: BENCH FAIL, after: ERROR at 18.700 ns, edge 22:
    reg_ack or reg_rdata is not 0 while reg_rst_n is low

The gate-level runs start every variable at a random value (``+verilator+rand+reset+2``), where
the RTL runs start them at ones. The bench set ``reg_rst_n`` and ``rst_n`` to 0 at time 0, so
where a reset's start value was already 0 it never fell, and the registers behind it cleared only
at their first clock edge. ``reg_rdata`` was then still unknown at the second ``reg_clk`` edge,
where the bench first checks it. The RTL itself is not at fault (a reset held low from power-on
clears a real register at once), and release 2.0's bench passed only because the new bench
variables moved the random start values. The RTL bench with random start values failed the same
way at edge 22, and release 2.0's passed.

The bench now starts both resets high and lowers them 0.1 ns later, before the first clock edge.
All eleven runs then passed at both periods with start values of zeros, ones and random seeds 1
to 3. The workload window (496.3 to 2,162.3 ns) is unchanged. Run 25 was stopped after the
partition's sign-off, and run 26 followed at commit 8309a1c.

Run 26: the release run
-----------------------

``make signoff NUM_CORES=8 RUN=26`` of a clean clone at commit 8309a1c began at 17:09 and ended at
18:53 with exit status 0. ``make handoff`` then gathered 27 views and the manifest, none missing or
stale. Both levels came out with the same final DEFs as run 23, byte for byte, so every layout,
timing, power and drop figure is release 2.0's. Both sign-offs ran at the release bars:

- ``smu_bank``: SIGNOFF PASS, 29 checks. Setup +16.0 ps (SS), hold +10.3 ps (FF), power 23.37 mW,
  as in run 23. Mutants 29 of 30 and 17 of 20; 19, 96, 98 and 108 survive, and 29 is caught in
  ``test=ordering``.
- ``buchu_smu``: SIGNOFF PASS, 30 checks, ``record`` 21 of 21. Setup +20.1 ps (SS), hold +12.3 ps
  (FF), power 112.59 mW, as in run 23. Mutants 30 of 30 and 19 of 20; 97 survives, 23 is caught in
  ``test=ordering`` and 95 in ``test=latency``, and 6 and 14 were set aside by the sign-off's rule.

``make checks`` passed 8 of 8:

::

  PASS flat-timing: setup +20.4 ps (SS, +46.7 between registers), hold +31.4 ps (SS), +12.3 ps (FF)
                    u_bank3 output st_credit 420.0 408.7; u_bank1 output rd_* 520.0 504.4
  PASS flat-clock:  insertion 490.5 ps (SS), skew 49.5 ps, under OCV 80.4 ps
  PASS scan: 65 chains, 28808 flops, longest 451 (at most 500)
  PASS known
  PASS area: overall 123997 cells, hold buffers 4.04% of cell area, SLVT 11.67%
  PASS ir: sum 1.004% VDD, 0.993% VSS
  PASS sram-gate
  PASS power

Against run 23 only the flat timing check's output legs moved, by its own correction (``u_bank1``
``rd_*`` 504.4 ps, ``u_bank3`` ``st_credit`` 408.7 ps). The final corner reports now read the
parasitics first. The top's reads +20.9 ps at SS (run 23: -5.2 ps) against the sign-off's +20.1 ps.
The partition's moved the other way, from +12.6 to +9.4 ps against the sign-off's +16.0 ps, and
the paths behind that 6.6 ps were not read.

The sign-off's ``bench`` and ``gatesim`` checks took longer than in run 23 (partition 1,252 and
1,877 s against 426 and 513 s). We did not measure where that time went. The RTL runs themselves
took 5.2 s together, so most of it is outside the simulations.

Mutants before and after
------------------------

The draw is release 2.0's at both levels, since the RTL did not change. Caught counts are over the
30 mutants of the full draw and the 20 of the control draw, after the sign-off's replacements
(top 5 and partition 97 proved equivalent, top 6 and 14 set aside).

.. list-table::
   :header-rows: 1

   * - level
     - run 23 (release 2.0)
     - run 26 (release 2.1)
   * - top, all
     - 29 of 30 (23 survives)
     - 30 of 30
   * - top, control
     - 18 of 20 (95, 97 survive)
     - 19 of 20 (97 survives)
   * - partition, all
     - 28 of 30 (19, 29 survive)
     - 29 of 30 (19 survives)
   * - partition, control
     - 17 of 20 (96, 98, 108 survive)
     - 17 of 20 (96, 98, 108 survive)

The bench grew from 185,158 to 197,607 core cycles over its eleven runs, and the sign-off's RTL
runs took 5.2 s together (4.4 s in run 23), against the limit of 40 s.

.. list-table:: Cases added
   :header-rows: 1
   :widths: 24 16 60

   * - case
     - run
     - rule it checks (interface specification)
   * - ``ordering_skid_lane``
     - ``ordering``
     - "Load link": the answer holds every store accepted before the load, here a store held in
       the skid buffer with one lane for the load's bank
   * - ``ordering_last_entry_load``
     - ``ordering``
     - "Load link": the answer holds every store accepted before the load and none accepted
       later, here with the load fourth in its bank's queue and the store in every merge queue
       entry
   * - ``latency_stream_merge``
     - ``latency``
     - "Load link": an uncontended load is answered at exactly edge ``n+6``, here after a lone
       merge under a load stream
   * - ``latency_lone_entry``
     - ``latency``
     - the same rule, with the lone merge in the fifth merge queue entry

Not done
--------

- The layouts were not changed, so the port leg margins of release 2.0 stand (``u_bank1``
  ``rd_*`` 504.4 of 520 ps and ``u_bank3`` ``st_credit`` 408.7 of 420 ps in the corrected
  check). The hub branch's extra delay buffer was not tried.
- Mutants 96, 97, 98 and 108 rest on reasoning, and 19 on a proof whose model files are not in
  the repository. No case was simulated for 97 and 96.
- ``latency_lone_entry`` catches mutant 95 in one round of six, so a shift in the bank's port timing
  could make it miss; ``latency_stream_merge`` catches it as well.
- Coverage ran at 833 ps only.
- The ``reg_clk`` insertion and skew and the power at SS and FF are not measured, as before.
