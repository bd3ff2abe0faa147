Release 1.1: the flush done ECO
===============================

Release 1.1 adds the sticky flag ``STATUS[3]`` (flush done) to release 1.0 as a functional ECO.
The released RTL, bench and scripts stay as they are, so ``make signoff`` still rebuilds release
1.0's databases. The change lives in three patches in ``eco/``, and ``flow/eco/eco.tcl`` patches
the released top's routed database. The partition is not touched. The trials below ran on run
16's databases, which ``make signoff`` rebuilds exactly.

The change
----------

The flag is set at the edge at which a flush ends, cleared by writing 1 to it, and reset by
``rst_n`` alone. The first RTL took the end from the hub (``flush_active`` and its next state)
into the register unit. The patch that was kept registers ``flush_busy`` once more in the register
unit and takes the end as ``flush_busy_q && !flush_busy``. The flag is set from that a cycle late,
and the read value adds the end of the current cycle, so ``STATUS[3]`` reads as set from the edge
at which the flush ended. Every read sees the flag exactly as the interface specification gives it
(Flush, and Requests that meet), and the flag's logic stays inside the register block.

The bench learns the flag through the reference model, with six directed cases. All 11 runs pass
on the patched sources (15 of 15 bench items), and four faults planted in the patched register
unit (flag a cycle late, clear winning over an end one edge before, flag cleared by ``reg_rst_n``,
end register without reset) each fail the bench.

Targets
-------

The targets were set from the patch that the ECO stage computes, before the runs that judge them:
10 logic cells and the two flag registers are added, the two gates of the old next state of read
data bit 3 are swept, no released cell moves or changes size, and 35 nets change pins. Rerouting is
bounded at twice that, since the router may also take up neighbouring wires.

.. list-table::
   :header-rows: 1

   * - figure
     - goal
     - trial 4
     - run 17
     - run 18
   * - ``cells_added``
     - at most 12
     - 12
     - 12
     - 12
   * - ``cells_removed``
     - at most 2
     - 2
     - 2
     - 2
   * - ``cells_moved``
     - 0
     - 0
     - 0
     - 0
   * - ``cells_resized``
     - 0
     - 0
     - 0
     - 0
   * - ``nets_rerouted``
     - at most 70
     - 41
     - 41
     - 41

Trials
------

Each trial ran the ECO stage on run 16's routed top (about 20 s in the router, then the flow's fill,
report and GDS stages) and the ECO's sign-off without the deck, mutant and bench checks.

.. list-table::
   :header-rows: 1

   * - trial
     - cone
     - sign-off
     - what followed
   * - 1
     - 70 cells, 1 register, 77 released source nets; cut only at registers, ports and kept next
       states
     - ``electrical`` FAIL (286 slew misses, worst 1.01 ns at a new cell), ``slack`` FAIL (setup
       -260 ps at SS on ``u_xbar.st_valid[3]`` into ``u_ingress.issue_zero_q``, 751 endpoints)
     - the cone copied the hub's flush idle logic beside the register block, and the long new
       loads slowed hub nets; released nets of the same function are reused
   * - 2
     - 6 cells, 1 register, 11 source nets
     - ``electrical`` FAIL (11 slew misses), ``slack`` FAIL (setup -129 ps at SS,
       ``u_bank3/ev_valid`` to the flag through the hub's flush next state)
     - the flush next state still crossed from the hub to the register block on one long wire; the
       RTL takes the end from ``flush_busy`` inside the register unit instead
   * - 3
     - 6 cells, 2 registers
     - ``equiv`` FAIL: 1 of 10,788 registers' next states differ, ``u_regs.rdata_core[3]``
     - random simulation had matched the new next state of read data bit 3 to the released one,
       which differs only at address ``0x000C``; every match now needs an equivalence proof of the
       two cones
   * - 4
     - 10 cells, 2 registers, 17 source nets (36 of 41 candidate matches proved)
     - 24 checks pass (the deck, mutants and bench were not run); ``goals`` waits for the bench
     - the targets above

Trial 4 made its proofs with the open SAT command. The stage now makes them with the team's
equivalence checker, which accepts and rejects the same 41 candidates and gives the same edits.

Before and after
----------------

Trial 4 against the top of run 16, each from the sign-off command with its own extraction, and the
project's checks on the same databases.

.. list-table::
   :header-rows: 1

   * - figure
     - run 16 (release 1.0)
     - trial 4 (ECO)
   * - setup, top alone, ``func`` SS
     - +51.2 ps
     - +51.2 ps
   * - setup, top alone, ``func`` FF
     - +222.5 ps
     - +222.5 ps
   * - hold, top alone, ``func`` SS
     - +22.5 ps
     - +22.9 ps
   * - hold, top alone, ``func`` FF
     - +13.8 ps
     - +13.8 ps
   * - setup, top alone, ``shift`` SS
     - +176.2 ps
     - +172.1 ps
   * - flat timing, setup SS, hold SS and FF
     - +51.2, +19.9, +10.2 ps
     - +51.2, +19.0, +10.2 ps
   * - flat clock skew under OCV, SS
     - 72.8 ps
     - 72.8 ps
   * - longest scan chain
     - 451
     - 451
   * - cell area, top
     - 7,036.96 um2
     - 7,038.48 um2
   * - wire length, top
     - 942,511 um
     - 942,753 um
   * - static drop, both levels
     - 1.10% VDD, 1.01% VSS
     - 1.10% VDD, 1.01% VSS

The two flag registers join the scan chain behind ``u_resp.lsu_ldr_data[241]``, in the fence of
the register port, and take the clock leaf ``clknet_leaf_2_clock_bottom_6_out``. The logic sits in
fill just above that fence, and 12 fill cells gave way to the new cells; every other fill cell that
the stage lifted went back under its own name. Detailed routing of the 41 nets took 13 s and ended
with no violation.

Run 17
------

Run 17 is ``make signoff NUM_CORES=8 RUN=17`` of a clean clone at commit d7cb38f, started at
07:42 and ended at 09:08. In that commit the released top's sign-off and the project's checks ran
in the background beside the ECO, which took the released top's parasitics from a run of
sign-off's extraction alone.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - partition to GDS, views, clock model
     - same final DEF as run 16
   * - ``signoff run signoff/smu_bank.toml``
     - SIGNOFF PASS, 29 checks
   * - top to GDS, ``make cells``
     - same final DEF as run 16 (SHA-256), 127,782 placed cells and 20 SRAMs
   * - released top's sign-off, in the background
     - killed by the kernel after ``macros`` (out of memory, with the ECO's sign-off beside it)
   * - ``make checks`` on the released top, in the background
     - 5 of 6; ``ir`` failed for want of the killed sign-off's report
   * - sign-off's extraction of the released top, alone
     - PASS, 321 s
   * - ECO stage, fill, report, GDS and picture
     - final DEF the same as trial 4's (SHA-256)
   * - ``signoff run signoff/buchu_smu_eco.toml --release``
     - SIGNOFF PASS, 31 checks, ``record`` 21 of 21, ``goals`` 6 of 6; drc 3,278 s, mutants 2,423 s
       (30 of 30 and 18 of 20 caught; 95 and 97 survive, as in release 1.0)
   * - ``make eco-checks``
     - 6 of 6: 65 chains (longest 451), known, area, flat timing (setup +51.2 ps SS, hold +19.0 ps
       SS and +10.2 ps FF), flat clock (insertion 543.4 ps, skew under OCV 72.8 ps at SS), IR sum
       1.10% VDD and 1.01% VSS

``make signoff`` therefore ended with exit status 2. Commit 16fc701 puts the sign-offs back in one
sequence. The released top's sign-off and checks were then run again by hand on run 17's
databases, one after the other: ``make top-signoff NUM_CORES=4`` gave SIGNOFF PASS, 30 checks
(``record`` 21 of 21, drc 6,407 s, mutants 5,403 s), and ``make checks`` followed: 6 of 6
passed (scan, known, area, flat timing, flat clock, ir).

Run 18
------

Run 18 is ``make signoff NUM_CORES=8 RUN=18`` of a clean clone at commit f043a32, whose flow is that
of commit 16fc701 with the sign-offs in one sequence. It ran uninterrupted from 12:15 to 14:33 and
ended with exit status 0; ``make handoff`` followed (40 views, none missing or stale). Every step
gave the figures of run 17: the two levels' final DEFs and the ECO's final DEF are the same as run
17's (SHA-256), the sign-off command's figures of all three configurations agree but for simulation
times, and the project's check logs of both tops are the same files.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - partition to GDS, views, clock model
     - same final DEF as runs 16 and 17
   * - ``signoff run signoff/smu_bank.toml``
     - SIGNOFF PASS, 29 checks; mutants 29 of 30 and 17 of 20 (19, 96, 98, 108 survive)
   * - top to GDS, ``make cells``
     - same final DEF as runs 16 and 17
   * - ``signoff run signoff/buchu_smu.toml``
     - SIGNOFF PASS, 30 checks, ``record`` 21 of 21; drc 3,394 s, mutants 2,454 s (30 of 30 and 18
       of 20; 95 and 97 survive)
   * - ``make checks`` on the released top
     - 6 of 6
   * - sign-off's extraction of the released top, alone
     - PASS, 319 s
   * - ECO stage, fill, report, GDS and picture
     - final DEF the same as run 17's; the picture unchanged
   * - ``signoff run signoff/buchu_smu_eco.toml --release``
     - SIGNOFF PASS, 31 checks, ``record`` 21 of 21, ``goals`` 6 of 6; drc 3,049 s, mutants 2,201 s
       (30 of 30 and 18 of 20 caught; 95 and 97 survive, as in release 1.0)
   * - ``make eco-checks``
     - 6 of 6: 65 chains (longest 451), known, area, flat timing (setup +51.2 ps SS, hold +19.0 ps
       SS and +10.2 ps FF), flat clock (insertion 543.4 ps, skew under OCV 72.8 ps at SS), IR sum
       1.10% VDD and 1.01% VSS
   * - ``make handoff``
     - 40 views with checksums, the ECO's among them

Partition views, one corner a session
-------------------------------------

A timing view written with several corners loaded can carry the slow corner's clock-to-output into
the fast view and so hide hold misses at the top. The partition's views are written by one
session a corner (``flow/smu_bank/backend.mk``, views), from constraints without
``set_driving_cell``. Read on run 17's views: the clock-to-output arcs of the 630 rising-edge
output timings span 346.6 to 504.2 ps in the SS view, 260.3 to 371.8 ps in TT and 212.4 to
302.6 ps in FF (first table entry). The clock model is written by one session with all three
corners; run again on run 17's routed partition with the fast corner alone, it gave the same FF
figures to 0.1 ps (flops 151.4, 159.0, 167.0 ps; SRAM clock pins 161.3 to 166.4 ps).

Not checked
-----------

- The frozen check does not count fill cells, so the 12 displaced fill cells need no entry. They are
  listed in ``build/eco/summary.txt`` after each run.
- The mutant runs on the patched RTL (run 17's release run among them) drew no mutant in the flag's
  logic. The four planted faults above stand in for it.
- The bench's case that sweeps a flush's end across a clear assumes that a read and a write are
  taken at the same edge after the request, which the RTL does but the specification does not
  state, and its sweep range is set for today's latency. A change of either makes it fail, not
  pass.
- The reference model would treat a ``FLUSH`` write that the core took before an ``rst_n`` but
  acknowledged after it as a live flush. No case drives that order.
- Run 17 was not one uninterrupted ``make signoff`` that passed; run 18 is, and gave the same
  figures.
