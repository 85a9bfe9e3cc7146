R28: release 1.4
================

Release 1.4 is commit aabd2af. It adds the speed grade ``chz_fast`` of R25 to
R27 to releases 1.0 to 1.3, with the record of R27 in ``runs/signoff.csv``. In
a clean clone of that commit with an empty build folder, ``make signoff
SIGNOFF_ARGS=--release`` built all five releases and signed off each with the
release bars, in 128 minutes with the sign-off command on 12 threads (the flow
on 8):

- Releases 1.0 to 1.3 as in R24: 1.0 from its synthesis to GDS, the views, its
  whole sign-off and own checks; 1.1's metal-only change on the routed
  database just built; 1.2's and 1.3's trees, each from synthesis to GDS, with
  its whole sign-off and own checks.
- Release 1.4: the speed grade's tree from ``derivative/lowpower.patch`` and
  ``derivative/fast.patch``, its synthesis at 833 ps, every stage to GDS and
  the views, the whole sign-off of ``signoff/chz_fast.toml`` from the tree, and
  its own checks, among them the drop-in check against the routed layout of
  1.0 built in the same run.

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS chz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   ...
   SIGNOFF PASS chz_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   ...
   SIGNOFF PASS chz_l12: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   ...
   SIGNOFF PASS chz_lp: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   ...
   PASS  mutants      2 of 2 items passed, 1107 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS chz_fast: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS place-check
   PASS slice-report
   PASS clock-report
   PASS checks
   PASS scan-out-low
   PASS scan-ends
   PASS drop-in

Every own check of releases 1.0 to 1.3 passed as in R24, the five runs had
nothing pending, and the make call ended with status 0. The speed grade's view
manifest names release 1.4, the speed grade ``chz_fast`` and commit aabd2af.
Its figures line is R27's at every digit that the record holds:

::

   figures: ... synth_cells=44038 die_area_um2=22611 core_area_um2=21305 cell_area_um2=8318.9 wire_length_um=2.9711e+05 power_mw=77.133 period_ns=0.833 setup_slack_ns=0.040416 hold_slack_ns=0.007297 ...

Power on the workload at TT, from each run's power check, at each release's
period (``power_mw`` less ``macro_power_mw`` is the logic):

.. list-table::
   :header-rows: 1

   * - release
     - period
     - ``power_mw``
     - logic
   * - 1.0
     - 1,000 ps
     - 76.896
     - 28.046
   * - 1.1
     - 1,000 ps
     - 76.887
     - 28.037
   * - 1.2
     - 1,000 ps
     - 67.561
     - 24.695
   * - 1.3
     - 1,000 ps
     - 63.227
     - 23.013
   * - 1.4
     - 833 ps (the bench drives 834)
     - 77.133
     - 29.308

Mutants
-------

At a release the sign-off counts the design's own bench alone and tries to
prove equivalent what survives it. For 1.4 it caught 27 of 30 mutants over all
modules (survivors 2, 13 and 27) and 17 of 20 in control logic (survivors 97,
98 and 104), with three more proved equivalent, the same count and the same
survivors as release 1.3 in R24. R27, which was no release run, counted 16 of
20 by the own bench, as R23 did for release 1.3.

Files
-----

The SHA-256 digests of this run's synthesized netlists, routed DEFs and routed
netlists of releases 1.0 to 1.3, twelve files, equal those that R24 gives, so the changes of this release to the shared
scripts (the derivative tree's patch list and the views check's period) left
those layouts as they were. The speed grade's equal those of R27, built in
another folder from commit cbd97cb, whose files differ from aabd2af's only in
the recorded figures and the tool notes:

::

   ae1e1a99014a36c05cfdd00d9be487017695571ac68f2c2b53f0f4f0fa04114e  1.4 synthesized netlist
   316a5c7fd72a60a620fac0cf9c206d041b638493470ab2b06eb22414b853ddd2  1.4 routed DEF
   9d1712cea8337564718c475a2e0ea2d9a47764bb6d4a2e8c854d94141352284b  1.4 routed netlist

What failed or went unchecked
-----------------------------

- The lock check reads N/A in the trees of 1.2, 1.3 and 1.4, and passed from
  the project's root in the sign-off of release 1.0.
- Each DRC deck drew its sample of 50 windows, as in every release run.
- The open items of R27 hold: coverage misses the register port's branch for a
  request that goes away during a store access, mutant 97 survives, hold at FF
  rests on the assumed port driver, and power and IR drop are estimates.
