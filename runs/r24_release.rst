R24: release 1.3
================

Release 1.3 is commit ca9dc92. It adds the low-power layout ``chz_lp`` of R20
to R23 to releases 1.0, 1.1 and 1.2, with the record of R23 in
``runs/signoff.csv``. In a clean clone of that commit with an empty build
folder, ``make signoff SIGNOFF_ARGS=--release`` built all four releases and
signed off each with the release bars, in 90 minutes with the sign-off command
on 12 threads (the flow on 8):

- Release 1.0: synthesis, every stage to GDS and the views, the whole sign-off
  of ``signoff/chz.toml``, and the project's own checks.
- Release 1.1: synthesis of the patched RTL, the metal-only change on the
  routed database just built, its views, the whole sign-off of
  ``signoff/chz_eco.toml``, and the own checks on the changed layout.
- Release 1.2: the derivative's tree, its synthesis, every stage to GDS and the
  views, the whole sign-off of ``signoff/chz_l12.toml`` from the tree, and its
  own checks.
- Release 1.3: the low-power layout's tree from ``derivative/lowpower.patch``,
  its synthesis, every stage to GDS and the views, the whole sign-off of
  ``signoff/chz_lp.toml`` from the tree, and its own checks, among them the
  drop-in check against the routed layout of 1.0 built in the same run.

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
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
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS chz_lp: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS place-check
   PASS slice-report
   PASS clock-report
   PASS checks
   PASS scan-out-low
   PASS scan-ends
   PASS drop-in

The four runs had nothing pending, and the make call ended with status 0. The
low-power layout's view manifest names release 1.3, the low-power layout
``chz_lp`` and commit ca9dc92. Its figures line is R23's at every digit that
the record holds:

::

   figures: ... power_mw=63.227 period_ns=1 setup_slack_ns=0.07014 hold_slack_ns=0.007872 ... logic_power_mw=23.013
   PASS drop-in: die 183.654 x 123.12 um, 210 signal pins and 2 supply pins (243 shapes) compared with .../flow/results/asap7/chz/base/6_final.def, 0 differences
   scan ends: every clk_dsp chain end within 10 um of its pin, the farthest the first flop of chain 7 at 3.5 um from scan_in[7] PASS

Power on the workload at TT, from each run's power check
(``power_mw`` less ``macro_power_mw`` is the logic):

.. list-table::
   :header-rows: 1

   * - release
     - ``power_mw``
     - ``macro_power_mw``
     - logic
   * - 1.0
     - 76.896
     - 48.850
     - 28.046
   * - 1.1
     - 76.887
     - 48.850
     - 28.037
   * - 1.2
     - 67.561
     - 42.866
     - 24.695
   * - 1.3
     - 63.227
     - 40.213
     - 23.013

Mutants
-------

At a release the sign-off counts the design's own bench alone, and tries to
prove equivalent what survives it. For 1.3 it caught 27 of 30 mutants over all
modules (survivors 2, 13 and 27) and 17 of 20 in control logic (survivors 97,
98 and 104), with mutants 95, 99 and 105 proved equivalent. R23, which was no
release run, counted mutant 95 (``read_done`` of bank 3 held high, so the
bank's output register is clocked in every cycle) as caught by the gate-probe
build only, and gave 16 of 20 by the own bench. The proof shows that a held-open
gate there changes no output; it is the same mutant, counted in two ways.

Files
-----

The MD5 digests of the routed DEFs of 1.0 (a7aaa0fe32fe301540d56f1ca9779eeb)
and 1.2 (953f884e91783cd758ff63417267d37f) equal those of the layouts that the
flow built before this release's changes to the shared scripts, so those
changes left both layouts as they were. The build folders of R23 were on a
machine that has since been replaced, so the files of the low-power layout
could not be compared with R23's byte for byte; the sign-off's record check
compared its figures with R23's instead (21 of 21). For later runs, the SHA-256
digests of this run's netlists and routed DEFs:

::

   66cd4e930f86c31887b8314b1c3b2e193e1a6b4ad2192817e7e241f63715fd0e  1.0 synthesized netlist
   bc618d9c1d0aacfdae0cec6ffc71454611a0024e8099e27e291954c1e5b4c45e  1.0 routed DEF
   96ef62567c6fff1eb671db03addbb4d6d3f31d48b557903649fb4796763b3dec  1.0 routed netlist
   5fa66bbd8d8d68a65f939bcadfef873ed3d7fba7f3b09b1ca7a1a3c903499e8c  1.1 synthesized netlist
   33f9e5928b7d0806fca4ddf748e4e0497750f94e09901c14925983807b0f97d4  1.1 routed DEF
   248ef662c2860e1a12858a5bb3b6d18e8431ec75a8285ad77e347d492159a783  1.1 routed netlist
   dd4bbafda9430ddfa0936c722989eb0408e5a9c1d18e087e97d7c8881353f31f  1.2 synthesized netlist
   702037deaa53a793d8c5c359fd8f5e25e7db8ef4da9ad6f22c89df48ecfcec8f  1.2 routed DEF
   42199124525bcb6f3f577c277f33dd998259e290199c55d844f56c0877cb34dc  1.2 routed netlist
   b21ce79f7f0336d17a1448c097b508fe1549cab89185b09899c81329f6542e69  1.3 synthesized netlist
   2ade5e195d90dd1fc40846d3c830c97233a05e62876c93d67112601b4e816021  1.3 routed DEF
   a81b8e916b7330e8c3339c05997333b9f8db6348a305d7fd7d7510b5c424028d  1.3 routed netlist

What failed or went unchecked
-----------------------------

Nothing failed. The lock check is N/A for 1.2 and 1.3, because their sign-off
runs from their own trees (R16 gives the reason), and the lock is compared in
the same run from the project's root for 1.0 and 1.1 (``PASS lock`` above).
The DRC deck drew 50 of 247 windows on 1.0, 1.1 and 1.3 and 44 of 216 on the
derivative; the windows not drawn were not checked, and no further draws were
made on the layout of 1.3. The timing, power and drop through the memories
rest on typical-only views, as in every release, so the memories' part of
1.3's saving is an estimate. Glitch power is left out by the power check.
