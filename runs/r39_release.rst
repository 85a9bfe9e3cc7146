R39: release 1.6
================

Release 1.6 is commit 4f8896e. It adds the saturation status register of
R35 to R38, made as an all-layer ECO on release 1.5's routed database, to
releases 1.0 to 1.5. In a clean clone of that commit with an empty build
folder, beside the project's lock, ``make signoff SIGNOFF_ARGS=--release``
built all seven releases and signed off each with the release bars, in 84
minutes with the sign-off command on 12 threads (the flow on 8). A run of
``.ci/run`` took cores beside it for its first 10 minutes.

- Releases 1.0 to 1.5 as in R33: 1.0 from its synthesis to GDS, the views,
  its whole sign-off and own checks; 1.1's metal-only change on the routed
  database just built; the trees of 1.2 to 1.5, each from synthesis to GDS,
  with its whole sign-off and own checks.
- Release 1.6: the change's tree from ``derivative/lowpower.patch``,
  ``derivative/compact.patch`` and ``eco/saturation.patch``, release 1.5's
  routed database taken from the 1.5 tree just built, the patched RTL's
  synthesis, the ECO stages to GDS and the views, the whole sign-off of
  ``signoff/chz_compact_eco.toml`` from the tree, and its own checks.

An earlier complete run of the same commit, on a machine that has since been
replaced, also ended in SIGNOFF PASS for all seven; its log and build folder
were lost with that machine, so no figure here comes from it. The DRC draws of
R40 ran beside that earlier run. A first start before it was stopped after 55
minutes, since its clone did not lie beside the project's lock. This record
is of the third start, which ran to the end.

Excerpt of the log (``build/logs/signoff.log`` and the trees' logs, as make
printed them)::

   PASS  lock         3 of 3 items passed, 0 s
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
   SIGNOFF PASS chz_compact: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   ...
   PASS  frozen       9 of 9 items passed, 107 s
           note: placement: frozen.except allows 58 changes
   PASS  drc          3 of 3 items passed, 415 s
           note: the deck ran on 41 of the die's 204 windows; --seed draws others
   PASS  gatesim      24 of 24 items passed, 458 s
   PASS  mutants      11 of 11 items passed, 469 s
           note: survivor 5 (all): rtl/chz.sv:223: '!dsp_rst_n' inverted, in the logic of pair[3].u_clock_gate
           note: survivor 16 (all): rtl/rot.sv:170: '~rst_n' inverted, in the logic of u_rot.stage_clk
           note: survivor 27 (all): rtl/rot.sv:162: '~rst_n' stuck at 0 in 'entering | ~rst_n', in the logic of u_rot.first_gate
           note: survivor 98 (control): rtl/hbd.sv:159: u_fmt.rst_n stuck at 1 as the condition of 'if (!rst_n) begin', in the logic of u_hbd.stage_valid
           note: survivor 101 (control): rtl/hbd.sv:134: 'odd_line[k] <= '0' stuck at 0, in the logic of u_hbd.odd_line
           note: survivor 105 (control): rtl/rot.sv:170: u_fmt.rst_n stuck at 1 in '~rst_n', in the logic of u_rot.stage_clk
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
   exit 0

Every own check of every release passed, among them 1.1's scan shift, masks
and picture, 1.2's replay and channel registers, the drop-in checks of 1.3 and
1.4 against the routed layout of 1.0 built in the same run, and release 1.6's
slice and clock reports, chain ends, ``scan_out`` low outside scan mode,
drop-in and LEF comparison against release 1.5, and the equivalence of its
routed netlist with the patched RTL. The record check compared each release's
figures with ``runs/signoff.csv`` and passed, 21 of 21 for release 1.6. Each
of release 1.6's 19 recorded figures in ``runs/signoff.csv`` equals this
run's to the recorded digits.

Mutants
-------

The release run counts the mutants by the own bench alone: 27 of 30
(survivors 5, 16 and 27) and 17 of 20 (survivors 98, 101 and 105), over the
bars of 85% and 70%. To see which survivors the bench build with gate probes
catches, the mutant check alone ran once more without the release bars in
release 1.6's tree, after this run, as ``signoff run
signoff/chz_compact_eco.toml --only mutants -j 12`` with its own ``--out``:
29 of 30 and 18 of 20, with 27, 101 and 105 surviving. Mutants 5, 16 and 98
are thus caught only by the gate-probe build, which does not count at a
release. No better test for them was written, since the bench of release 1.6
is released.

Byte for byte
-------------

The SHA-256 digests of this run's synthesized netlists, routed DEFs and routed
netlists of releases 1.0 to 1.5, eighteen files, equal those that R24, R28 and
R33 give. Release 1.6's routed DEF equals that of R37, which R38 rebuilt
(``3e488b64``), and the ECO's starting DEF in the change's tree is release
1.5's (``fcd9ea80``). For later runs, release 1.6's three files:

::

   82f75c13fb90a6c4af37f4fb1b3224a9f413301df24f084281162cdcd960ffd2  1.6 synthesized netlist
   3e488b6494928c7268612d34f90fe14a38cb96f3c0fd46fd0190bc43b5e3b6dd  1.6 routed DEF
   2ebdc47a57e4677266179107143d90226a93c67430ef549d30672bfbb289d716  1.6 routed netlist

The layout is thus that of R37, whose record holds its picture beside release
1.5's.

Figures
-------

Setup at SS in mode func, hold in mode func at SS, TT and FF, and cell area,
as this run's reports give them:

.. list-table::
   :header-rows: 1

   * - release
     - setup SS (ps)
     - hold SS, TT, FF (ps)
     - cell area (um2)
     - power, TT (mW)
   * - 1.0
     - +65.1
     - +18.0, +9.5, +5.8
     - 8,246.8
     - 76.9
   * - 1.1
     - +65.1
     - +17.9, +9.5, +5.7
     - 8,246.8
     - 76.9
   * - 1.2
     - +58.2
     - +22.5, +12.2, +5.1
     - 7,272.6
     - 67.6
   * - 1.3
     - +70.1
     - +26.0, +17.2, +7.9
     - 7,980.5
     - 63.2
   * - 1.4
     - +40.4 (at 833 ps)
     - +19.6, +13.2, +7.3
     - 8,318.9
     - 77.1
   * - 1.5
     - +41.4
     - +25.3, +16.4, +9.8
     - 7,922.8
     - 63.1
   * - 1.6
     - +41.5
     - +25.3, +16.4, +9.8
     - 7,932.6
     - 63.1

Release 1.6's logic power is 22.9 mW against release 1.5's 22.9 mW (22.910
and 22.877), its wire 301,713 um, its synthesized netlist 42,045 cells, and
the router left no violation.

Continuous integration
----------------------

``.ci/run`` in a fresh clone of commit e34b7c7, whose files differ from
4f8896e's in records and the README alone, with an empty ``HOME``, gave ``10
passed, 0 failed`` in 602 s, beside this run. It runs the design and bench
checks of releases 1.0 to 1.4 and the early checks, not those of releases 1.5
and 1.6, whose design and bench checks run only in ``make signoff``.

What failed or went unchecked
-----------------------------

- The lock check reads N/A in the trees of 1.2 to 1.6, and passed from the
  project's root in the sign-off of release 1.0.
- Each DRC deck drew its default sample of windows, as in every release run;
  for release 1.6, 41 of 204. With the draws of R37, R38 and R40, 163 of the
  204 windows have been checked, among them all 33 that hold a new cell.
- Mutants 27, 101 and 105 survive every bench, and 5, 16 and 98 the own bench
  (above).
- The open items of R37 hold: the change leaves three gcell edges one track
  over their capacity in a whole global route of the final placement against
  release 1.5's one, on estimates; ``scq_out_tag`` keeps +53.2 ps of its
  budget at SS against +210.0 ps in release 1.5; the kit has no antenna rules;
  power and IR drop are estimates.
