R13: release 1.1
================

Release 1.1 is commit 8d80308. It carries the metal-only change of R12 on the
layout of release 1.0, with the record of R12 in ``runs/signoff.csv``. In a
clean clone of that commit with an empty build folder, ``make signoff
SIGNOFF_ARGS=--release`` built both releases and signed off each with the
release bars:

- Release 1.0: synthesis, every stage to GDS and the views, the whole sign-off
  of ``signoff/chz.toml``, and the project's own checks. The synthesized
  netlist and the routed DEF equal those of R10 and R11 byte for byte.
- Release 1.1: synthesis of the patched RTL, the metal-only change on the
  routed database just built, its views, the whole sign-off of
  ``signoff/chz_eco.toml``, and the project's own checks on the changed
  layout. The patched RTL's netlist and the changed DEF equal those of R12
  byte for byte.

::

   SIGNOFF PASS chz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS place-check
   PASS slice-report
   PASS clock-report
   PASS checks
   PASS eco-synth
   PASS eco-layout
   PASS eco-views
   PASS  frozen       9 of 9 items passed, 325 s
   PASS  mutants      2 of 2 items passed, 987 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS chz_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS scan-shift
   PASS scan-out-low
   PASS spare-cells
   PASS slvt-share
   PASS views-check
   PASS eco-slice-report
   PASS eco-equiv
   PASS eco-paths
   PASS eco-masks
   PASS eco-picture

Nothing was pending in either configuration. The record check of each compared
the run's main figures with ``runs/signoff.csv``: those of ``chz`` with R10's
rows, and those of ``chz_eco`` with R12's. The sign-off command refuses
``--record`` together with ``--release``, so the release run compares with the
records rather than writing them.

At a release only the design's own bench counts for mutants. Both
configurations caught 27 of 30 and 19 of 20, against bars of 85% and 70%. The
survivors are those of R10: mutant 2, which no input at 14 lanes reaches, and
mutants 12, 27 and 99, which only the bench build with gate probes catches.

Every figure of R12 came out the same, so the tables of run record R12 are
those of release 1.1, and the figures of R10 those of release 1.0. The whole
``make signoff`` took 54 minutes, with the sign-off command on 12 threads: 27
for 1.0 from synthesis on, and 27 for 1.1.

Not checked at this run: the DRC windows that no draw reached, as listed in
run records R10 (for 1.0) and R12 (for 1.1).
