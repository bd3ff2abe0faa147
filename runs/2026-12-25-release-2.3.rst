Release 2.3: five RTL faults and one layout run
================================================

Release 2.3 mends five places where release 2.2's RTL broke a rule of the interface specification
on legal input, and states seven outcomes that the specification had left open. The RTL change
goes through a new run of both levels. This record gives each fault's cause and mend, the case that
shows it, the one layout problem that the new netlist met, and release run 28 against run 27.

Faults and mends
----------------

- **Register access cut by ``rst_n`` alone.** ``rst_n`` reset the request synchronizer,
  ``ack_core`` and ``rdata_core`` of ``smu_regs``, while the ``reg_clk`` side kept its state.
  After the reset the core took the still-high request again, carried the access out a second time
  and raised ``ack_core`` again, so ``reg_clk`` could sample the gap. ``reg_ack`` then fell while
  ``reg_req`` was high and rose again with it low, and every later read returned the previous
  access's data. The core side of the handshake is now reset by ``reg_rst_n`` through a third reset
  synchronizer (``u_rst.u_handshake_sync``, on ``clk``). ``rst_n`` alone holds a new access back
  through the registered reset tree (``spine_rst_n``, asserted synchronously one edge after
  ``core_rst_n``), and an acknowledged access keeps its acknowledge and read data.
- **``reg_rst_n`` in the port registers' load term.** ``we_port``, ``addr_port`` and
  ``wdata_port`` loaded on ``reg_rst_n && reg_req && !req_port``. The asynchronous fall of the
  reset synchronizer's output could reach these flops and not ``req_port`` at one ``reg_clk`` edge,
  so an access could mix the old request with the new one. They now load on ``reg_req &&
  !req_port`` alone. We searched the RTL for the same pattern: ``core_rst_n`` is used synchronously
  only by registers that it resets and at the ready outputs, and the new hold-back of an access
  uses the registered ``spine_rst_n``, not ``core_rst_n``.
- **Flush under a load on every cycle after L2 credits ran short.** An outbound entry took the
  sector-out bus only in a cycle without a load response. With credits short both entries filled,
  ``claims`` reached 2 and every eviction request was held off, so the aged eviction never asked
  and no free bus cycle came while a load was read on every cycle. ``smu_bank_out`` now counts the
  cycles in which only a load response keeps a head with its credit off the bus, and after 8 the
  port issues no load read from the next cycle until the head is sent, which is two cycles under
  a load on every cycle. Without stores, L2 writes or outbound entries the rule never acts, so the
  latencies of section Load link are kept.
- **Draining bank under a stream of its own lanes.** ``bank_quiet`` required no lanes for the bank
  at the hub, although the hub drops such lanes in the same cycle. The two terms are gone.
- **Disable during the init walk.** A set disable bit cleared the bank's walk flag although the
  bank still walked, so 0xF written during the walk raised both ready outputs before the walk
  ended (at edge 92 after ``rst_n`` rose in the case below). The flag now clears only at the end of the bank's walk. The plan and the first
  review's row 6 now say the same as the interface specification.

The second fault cannot be seen in a simulation without delays. Its mend is the load term itself,
and the sign-off's crossing check of run 28 passes with the qualified row for ``addr_port``,
``we_port`` and ``wdata_port``, whose reason now names the load term. The ``rst_n`` row is of
scheme other, which the sign-off lists as not verified, and its reason now covers the handshake.

Cases
-----

Each case was written from the interface specification, fails on release 2.2's RTL and passes on
the mended RTL at 833 and 909 ps.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - run, case
     - drives
     - failure on release 2.2's RTL (833 ps)
   * - ``reset_core``, ``reset_core_reg_access``
     - 37 accesses (``STATUS`` and ``EVICT_THRESH`` reads, ``EVICT_THRESH`` writes) each cut by
       ``rst_n`` for 1 to 3 edges, 4 to 50 edges after ``reg_req`` rose, with ``reg_ack`` watched
       against ``reg_req`` at the pins
     - edge 12111, ``reg_ack fell while reg_req is still high``, then ``EVICT_THRESH reads
       0000ff01 after rst_n, expected 0``
   * - ``dirty_limit``, ``flush_credit_load_stream``
     - threshold 511, 12 dirty sectors in the loaded bank and 60 in each other, ``FLUSH`` under a
       load of the bank on every edge, credits back 30 to 70 edges after each write (bank 2, then
       bank 0) or held until all 16 are out (bank 2)
     - the case alone, edge 5941: ``FLUSH read requested 4562 edges after the flush request reads
       busy, bound 4480, with 2 of the 12 dirty sectors of bank 2 sent under its loads (late
       credits)``, and the same for bank 0 at edge 12880
   * - ``flush_disable``, ``disable_lane_stream``
     - 20 dirty sectors, then the disable bit under a store with lanes for the bank on every edge
       (bank 1) or every other edge (bank 3)
     - edge 49986, ``bank 1 in state 1 at a STATUS read requested 600 edges after the disable
       request, bound 600``
   * - ``flush_disable``, ``disable_all_init_walk``
     - ``BANK_DISABLE`` written as soon as ``rst_n`` rises, with 0xF, with 0xF then 0x0, and with
       0xB
     - edge 52559, ``lsu_st_ready 1, lsu_ld_ready 1 at edge 92 after rst_n rose``, ``STATUS``
       0000ff00

On the mended RTL the late-credit flush ended 840 edges after its request at 833 ps (770 at 909
ps), and the drained bank read off at a ``STATUS`` read requested 240 edges after the disable
request. The held-credit pass of ``flush_credit_load_stream`` passes on both RTLs. Its bank 0 pass
was added after the trial layout, whose partition sign-off left mutant 104 (``u_out.bus_wait[3]
stuck at 0``, the new bus rule switched off) alive, because partition mutants act in ``u_bank0``
alone. The register compare of the testbench now also fails on an unknown bit in a checked field.

.. list-table:: Bench cycles at 833 ps
   :header-rows: 1

   * - run
     - release 2.2
     - release 2.3
   * - ``reset_core``
     - 6,337
     - 26,661
   * - ``dirty_limit``
     - 30,155
     - 35,917
   * - ``flush_disable``
     - 48,750
     - 54,344

Layout
------

The first trial of the mended RTL stopped at the top's global route with one track over on one M4
edge at the hub (horizontal, at x 77 um, y 211 um, among decode and crossbar nets), while M4 as a
whole was 17% used. M4 now keeps 12% in reserve instead of 15%, and the same placement then routes
with no overflow. The second trial passed every sign-off check of both levels but the top's record,
which moved with the new netlist (setup slack 47.9 ps against 20.1 ps recorded, excepted endpoints
814 against 926). Those figures were recorded with ``--record`` from that layout before run 28.

Run 28
------

Run 28 is one ``make signoff NUM_CORES=8 RUN=28`` of a clean clone at commit 72e9a10 (08:57 to
10:01, exit status 0), followed by ``make handoff`` (27 views and the manifest, none missing or
stale). Both levels pass sign-off at the release bars, and ``make checks`` passes 8 of 8.

.. code-block:: text

   SIGNOFF PASS smu_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS buchu_smu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The partition's lock check had no locked limits beside the clone, and passed (``PASS lock 2 of 2
items passed``) when run alone afterwards in the same clone with them in place. The top's lock
check ran inside the run. CI (``.ci/run`` on a clean clone at 72e9a10, beside run 28) passed 12 of
12 in 1,099 s, signoff-bank 338 s and signoff-top 547 s. Every partition port leg stays within its budget, but ``u_bank3``'s
``st_credit`` leg now uses 416.2 of its 420 ps at SS (408.7 in run 27).

.. list-table:: Run 27 (release 2.2) against run 28 (release 2.3), 833 ps
   :header-rows: 1

   * - figure
     - run 27
     - run 28
   * - partition sign-off
     - PASS, 29 checks, record 20 of 20
     - PASS, 28 checks and lock alone, record 20 of 20
   * - top sign-off
     - PASS, 30 checks, record 21 of 21
     - PASS, 30 checks, record 21 of 21
   * - setup, hold (FF), partition alone
     - +16.0 ps, +10.3 ps
     - +17.3 ps, +11.7 ps
   * - setup, hold (FF), top alone
     - +20.1 ps, +12.3 ps
     - +47.9 ps, +10.0 ps
   * - flat setup (SS), hold (SS, FF)
     - +20.4 ps, +31.4 ps, +12.3 ps
     - +48.9 ps, +30.4 ps, +11.3 ps
   * - flat insertion SS, TT, FF
     - 490.5, 381.3, 324.5 ps
     - 475.8, 370.2, 315.5 ps
   * - flat skew under OCV SS, TT, FF
     - 80.4, 67.9, 62.9 ps
     - 79.5, 65.0, 62.5 ps
   * - hold buffers, partition, spine, overall
     - 3.65%, 4.74%, 4.04%
     - 4.16%, 3.25%, 3.84%
   * - SLVT, overall
     - 11.7%
     - 11.5%
   * - IR sum VDD, VSS
     - 1.00%, 0.99%
     - 0.94%, 0.87%
   * - cells as placed, partition, spine
     - 20,259, 42,961
     - 20,570, 41,245
   * - power, partition, slice (estimates)
     - 23.4 mW, 112.6 mW
     - 23.6 mW, 113.8 mW
   * - mutants, top, partition
     - 30/30 and 19/20, 29/30 and 17/20
     - 30/30 and 19/20, 29/30 and 17/20
   * - longest scan chain
     - 451
     - 451

What went unchecked
-------------------

- Fault 2 was not simulated, since a simulation without delays cannot show it. The crossing
  check judges the structure of the qualified row, not whether the port registers are stable when
  the core samples them.
- The ``rst_n`` crossing row is of scheme other, which the sign-off takes on its reason and does
  not verify.
- Some checks of the new cases were never seen to fail: the value checks on the cut reads, the
  three write-outcome checks of ``reset_core_reg_access``, and the "stream ran out", "not active
  within 1000 edges", final bank-state, ``STATUS[0]`` after the walk and "read too late" checks.
- In the first pass of ``disable_all_init_walk`` the ``STATUS`` read is checked only if it is
  acknowledged before edge 256, since the register port leaves reset late. It was acknowledged at
  edge 255 at 833 ps, so that check ran, but only just.
- The drain bound of ``disable_lane_stream`` (600 edges) borrows the flush's one sector every 20
  cycles, since the specification gives no drain bound, and the late-credit bound of
  ``flush_credit_load_stream`` is the case's own, since the specification's bound assumes credits
  within 8 cycles.
- The bus rule was not put before a design review.
- The excepted endpoints of the top fell from 926 to 814, and the two endpoint lists were not
  compared.
- Mutant survivors are unchanged (top 97, partition 19, 96, 98 and 109, the latter numbered 108 in
  release 2.2), and ``make proof`` passes on this RTL (4 of 4 proved, 436 s, clean clone at
  72e9a10).
