R17: release 1.2
================

Release 1.2 is commit b438af2. It adds the 12-lane derivative of R14 to R16 to
releases 1.0 and 1.1, with the record of R16 in ``runs/signoff.csv``. In a
clean clone of that commit with an empty build folder, ``make signoff
SIGNOFF_ARGS=--release`` built all three releases and signed off each with the
release bars, in 74 minutes with the sign-off command on 12 threads:

- Release 1.0: synthesis, every stage to GDS and the views, the whole sign-off
  of ``signoff/chz.toml``, and the project's own checks. The synthesized
  netlist, the routed DEF and the routed netlist equal those of R13 (and so of
  R10 and R11) byte for byte. The flow scripts that the derivative's settings
  extend left this layout unchanged.
- Release 1.1: synthesis of the patched RTL, the metal-only change on the
  routed database just built, its views, the whole sign-off of
  ``signoff/chz_eco.toml``, and the own checks on the changed layout. Its
  netlists and DEF equal those of R13 (and R12) byte for byte.
- Release 1.2: the derivative's tree, its synthesis, every stage to GDS and the
  views, the whole sign-off of ``signoff/chz_l12.toml`` from the tree, and its
  own checks. The synthesized netlist, the routed DEF and the routed netlist
  equal those of R16 byte for byte, so R16's figures are the release's.

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS chz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS place-check
   PASS slice-report
   PASS clock-report
   PASS checks
   PASS eco-synth
   PASS eco-layout
   PASS eco-views
   PASS  lock         2 of 2 items passed, 0 s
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
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS chz_l12: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS place-check
   PASS slice-report
   PASS clock-report
   PASS checks
   PASS scan-out-low
   PASS scan-ends
   PASS channel-regs
   PASS replay

The three runs had nothing pending. The derivative's view manifest names
release 1.2, the derivative ``chz_l12`` and commit b438af2.

What failed or went unchecked
-----------------------------

Nothing failed. The derivative's lock check is N/A, because its sign-off runs
from its own tree (R16 gives the reason), and the lock is compared in the same
run from the project's root for 1.0 and 1.1 (``PASS lock`` above). The DRC deck
drew 50 of 247 windows on 1.0 and 1.1 and 44 of 216 on the derivative in this
run. The further draws on 1.1 and on the derivative are in R18. The timing,
power and drop through the memories rest on typical-only views, as in every
release.
