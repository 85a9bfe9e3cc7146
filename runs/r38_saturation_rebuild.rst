R38: release 1.6 rebuilt from a fresh tree, with DRC draws
===========================================================

R38 rebuilt release 1.6 as the release run will, from an empty change tree,
with ``make sat-signoff`` at the project's root, to see that the change's
rules reach the sign-off from nothing and make the same layout. Release
1.5's results in ``build/compact/work`` had been copied from the release run
R33, whose stage stamps name another clone's folders, so ``make sat-start``
rebuilt release 1.5 from its clock tree on. Its routed DEF and netlist came
out byte for byte as R33's (MD5 ``4e640e9a`` and ``44413dfb``). The change
then ran from synthesis of the patched RTL to GDS in about 5 minutes.

The first attempt stopped before the views: the new chain order, which the
scan step writes beside its database, had no make rule, so a fresh build
could not name it as a prerequisite. Commit c005938 gives it one, and the
second attempt, on the files of that commit, reached the end:

::

   PASS  frozen       9 of 9 items passed, 301 s
   PASS  drc          3 of 3 items passed, 971 s
   PASS  mutants      11 of 11 items passed, 1003 s
           note: all: 90.0% by the design's own bench alone, which is what binds at a release
           note: control: 85.0% by the design's own bench alone, which is what binds at a release
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS chz_compact_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   PASS saturation-slice-report
   PASS saturation-clock-report
   PASS checks
   PASS scan-out-low
   PASS scan-ends
   PASS drop-in
   PASS lef-compare
   PASS saturation-equiv

The routed DEF is byte for byte that of R37 (SHA-256 ``3e488b64``), and the
record check found every main figure within 2% of those that R37 recorded.
The bench of this run is the extended one of commit f0abc6a, so R38 is the
whole sign-off of release 1.6 on its final bench and layout. The sign-off
command took 19 minutes on 12 threads.

Six more DRC draws ran on the layout of R37, seeds 2 to 4 one after another
beside the rebuild and seeds 5 to 7 side by side after it, each as ``signoff
run signoff/chz_compact_eco.toml --only drc --seed N -j 3`` with its own
``--out``, from a copy of the change's tree. Each passed with no marker in a
judged rule. ``scripts/drc_windows.py --die 163.404 110.16`` places each clip
on the grid of 17 by 12 windows and counts the windows reached, and with
``--changed`` the windows that the change alters: those that ``mask_diff.py``
found changed (R37), and those that hold a new cell, taken from the cells'
places.

.. list-table::
   :header-rows: 1

   * - draw
     - drc check
     - markers in stock rules, not judged
   * - R37's draw
     - 3 of 3 items passed, 1018 s
     - 20,328 in 13 rules
   * - seed 2
     - 3 of 3 items passed, 944 s
     - 18,751 in 14 rules
   * - seed 3
     - 3 of 3 items passed, 989 s
     - 18,236 in 14 rules
   * - seed 4
     - 3 of 3 items passed, 982 s
     - 20,046 in 13 rules
   * - seed 5
     - 3 of 3 items passed, 1005 s
     - 19,534 in 14 rules
   * - seed 6
     - 3 of 3 items passed, 1018 s
     - 18,747 in 14 rules
   * - seed 7
     - 3 of 3 items passed, 996 s
     - 18,335 in 13 rules

The seven draws reached 148 of the 204 windows: 141 of the 176 windows that
the change alters, since the fill of every row is placed again, and 29 of
the 33 windows that hold a new cell. Four windows with new cells were not
checked by the deck: (4, 6), (5, 3), (5, 6) and (6, 3), counted in columns
and rows from the south-west corner, which hold new cells of the register
block and the halfband's flag. The other 56 windows not reached lie mostly
over the memories and along the die's west and south edges.

