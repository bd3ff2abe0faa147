Release 1.0: run 16
===================

Run 16 is one uninterrupted ``make signoff NUM_CORES=8 RUN=16`` of a clean clone at commit
6fb878f, the commit that describes run 15. Its inputs to both levels equal those of run 15 (the
commits between a90c8d6 and 6fb878f change documents, run records and the pending list only), and
the flow runs with a fixed thread count, so run 16 is a check that run 15 repeats from committed
files alone.

What repeated
-------------

Compared by SHA-256 with run 15's build:

- the partition's final DEF and its Liberty views at SS and FF: identical;
- the top's synthesized netlist and final DEF: identical;
- the partition's GDS: identical except the library and structure date records, which carry the
  time of writing;
- the four layout pictures in ``runs/``: identical.

Steps and verdicts
------------------

Run 16 started at 00:17 and its last step ended at 02:11 (8 threads; the top's sign-off shared
the machine with a release run on run 15's databases, which lengthened its deck and mutant
checks). ``make signoff`` reported no failing step.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - partition to GDS, views, clock model, timing reports and picture
     - ended 00:23
   * - ``signoff run signoff/smu_bank.toml -j 8``
     - SIGNOFF PASS, 29 checks; ``record`` 20 of 20 figures within the recorded ones
   * - top to GDS, its timing reports and picture
     - ended 00:48
   * - ``make cells``
     - 127,782 placed cells and 20 SRAMs, as in run 15
   * - ``signoff run signoff/buchu_smu.toml -j 8``
     - SIGNOFF PASS, 30 checks; ``record`` 21 of 21; drc 4,761 s, mutants 3,683 s
   * - ``make checks``
     - 6 of 6 pass: 65 chains (longest 451), known, area, flat timing (setup +51.2 ps SS, hold
       +19.9 ps SS and +10.2 ps FF), flat clock (543.4/29.1 ps SS, 418.8/29.6 TT, 355.6/35.9 FF),
       IR sum 1.10% VDD and 1.01% VSS
   * - ``make handoff``, after the run
     - 31 views and the manifest, headed "run 16, commit 6fb878f"

Release runs
------------

``signoff run signoff/NAME.toml --release`` on the databases of run 16, each with its own
output folder:

.. list-table::
   :header-rows: 1

   * - level
     - verdict
   * - ``smu_bank`` (-j 4)
     - SIGNOFF PASS, 29 checks; mutants 1,743 s, drc 1,644 s
   * - ``buchu_smu`` (-j 6)
     - SIGNOFF PASS, 30 checks; mutants 4,220 s, drc 4,973 s

The same top release on run 15's databases (-j 8, commit 6fb878f checked out over them) gave
SIGNOFF PASS with 30 checks (mutants 2,910 s, drc 4,257 s). In both release runs the mutant
check counts the design's own bench alone and the ``record`` check compares every figure with
``runs/signoff.csv`` as recorded in run 15. Surviving mutants are those in ``signoff/pending``.

Partition timing views
----------------------

Each corner's Liberty view of the partition is written in a session of its own with only that
corner's libraries loaded (``bank-views``), from a copy of the flow constraints without
``set_driving_cell``. With several corners loaded, a fast view can take the slow corner's
clock-to-output and hide hold misses at the top. Read from run 16's views, the delay table of the arc
from ``clk`` to ``ev_valid`` starts at 369.8 ps (SS), 277.8 ps (TT) and 227.4 ps (FF), so the
fast view carries fast delays.
