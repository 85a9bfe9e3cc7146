R33: release 1.5
================

Release 1.5 is commit a8a2b6c. It adds the cost-reduced outline
``chz_compact`` of R30 to R32 to releases 1.0 to 1.4, with the record of R32 in
``runs/signoff.csv``. In a clean clone of that commit with an empty build
folder, ``make signoff SIGNOFF_ARGS=--release`` built all six releases and
signed off each with the release bars, in 173 minutes with the sign-off
command on 12 threads (the flow on 8). Three DRC draws of R34 and a run of
``.ci/run`` took cores beside it for part of that time.

- Releases 1.0 to 1.4 as in R28: 1.0 from its synthesis to GDS, the views, its
  whole sign-off and own checks; 1.1's metal-only change on the routed
  database just built; the trees of 1.2, 1.3 and 1.4, each from synthesis to
  GDS, with its whole sign-off and own checks.
- Release 1.5: the outline's tree from ``derivative/lowpower.patch`` and
  ``derivative/compact.patch``, its synthesis, every stage to GDS and the
  views, the whole sign-off of ``signoff/chz_compact.toml`` from the tree, and
  its own checks.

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
   SIGNOFF PASS chz_fast: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   ...
   PASS  drc          3 of 3 items passed, 926 s
   PASS  mutants      2 of 2 items passed, 1044 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS chz_compact: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS place-check
   PASS slice-report
   PASS clock-report
   PASS checks
   PASS scan-out-low
   PASS scan-ends

Every own check of every release passed, among them 1.1's scan shift, masks
and picture, 1.2's replay and channel registers, and the drop-in checks of 1.3
and 1.4 against the routed layout of 1.0 built in the same run. The record
check compared each release's figures with ``runs/signoff.csv`` and passed,
21 of 21 for the outline. The release run of the outline counts the mutants
by its own bench alone: 27 of 30 (survivors 2, 13 and 27) and 17 of 20
(survivors 97, 98 and 104, three others proved equivalent), over the bars of
85% and 70%.

Byte for byte
-------------

The SHA-256 digests of this run's synthesized netlists, routed DEFs and routed
netlists of releases 1.0 to 1.4, fifteen files, equal those that R24 and R28
give, so the changes of this release to the shared scripts (the floorplan's
utilization, the second column's slots, the routed-design repair and its
extraction) left those layouts as they were. The outline's equal those of R32,
built in another folder from commit b30f1f8, whose files differ from
a8a2b6c's only in the recorded figures:

::

   39b46169e7cc63c36f84f45904025ce5760a6f6942a8b5091b485f2f97cbd0e5  1.5 synthesized netlist
   fcd9ea8077ca12e58911e06711ea797d9feccdab901498a8dd923d657b198cc3  1.5 routed DEF
   82d3d3fb31bc045584ca1ac60cf81b45065e474729049c4ecfe7004373cefed3  1.5 routed netlist

Continuous integration
----------------------

``.ci/run`` in a fresh clone of commit e93ea0b, whose files differ from
a8a2b6c's in records, documents and tool notes alone, with an empty ``HOME``,
gave ``10 passed, 0 failed`` in 20 min 11 s, beside this run. It runs the
design and bench checks of releases 1.0 to 1.4, not those of the outline.

What failed or went unchecked
-----------------------------

- The lock check reads N/A in the trees of 1.2 to 1.5, and passed from the
  project's root in the sign-off of release 1.0.
- Each DRC deck drew its sample of windows, as in every release run.
- The open items of R32 hold: mutants 2 and 97 survive every bench, hold at
  FF rests on the assumed port driver, and power and IR drop are estimates.
