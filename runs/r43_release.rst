R43: release run of release 1.7
===============================

R43 is the release run of release 1.7, commit 8eb108b, which also rebuilds
releases 1.0 to 1.6. In a clean clone of that commit with an empty build
folder, beside the project's lock, ``make signoff SIGNOFF_ARGS=--release``
ran for 95 minutes and ended with exit 0. Every one of the eight
configurations gave SIGNOFF PASS with the release bars and nothing pending,
and every own check of every release passed.

::

   SIGNOFF PASS chz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS chz_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS chz_l12: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS chz_lp: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS chz_fast: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS chz_compact: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS chz_compact_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS chz_rf: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

For ``chz_rf`` the record check passed 21 of 21 against R42's figures, and
the mutant check counted the design's own bench alone: 28 of 30 (93.3%) and
18 of 20 (90.0%), with survivors 9, 29, 94 and 95 as in R42. The lock check
passed 3 of 3 in the sign-off of release 1.0 at the root.

A first start of this run, on commit ec47704, was stopped after an hour:
the floorplan of release 1.2 stopped on a name that the memories' settings
had removed from the script's spine branch, so ``chz_l12`` was not built or
signed off. Commit 8eb108b mends that branch. Before the second start the
floorplan script of that commit was run on the synthesized netlists and
settings of releases 1.0, 1.2, 1.3, 1.4 and 1.5 from R39's build, and wrote
their floorplan files byte for byte as R39 had.

Layouts byte for byte
---------------------

The SHA-256 digests of the results below equal those recorded for R24, R28,
R33 and R39, and for release 1.7 those of R42's build.

.. list-table::
   :header-rows: 1

   * - release
     - synthesized netlist
     - routed DEF
     - routed netlist
   * - 1.0
     - 66cd4e930f86
     - bc618d9c1d0a
     - 96ef62567c6f
   * - 1.1
     - 5fa66bbd8d8d
     - 33f9e5928b7d
     - 248ef662c286
   * - 1.2
     - dd4bbafda943
     - 702037deaa53
     - 42199124525b
   * - 1.3
     - b21ce79f7f03
     - 2ade5e195d90
     - a81b8e916b73
   * - 1.4
     - ae1e1a99014a
     - 316a5c7fd72a
     - 9d1712cea833
   * - 1.5
     - 39b46169e7cc
     - fcd9ea8077ca
     - 82d3d3fb31bc
   * - 1.6
     - 
     - 3e488b649492
     - 
   * - 1.7
     - aa12761ca00d
     - 1500aa90eb70
     - 5a06c08aca89

Release 1.7's figures are those of R42: setup +40.1 ps at SS, hold +17.0,
+9.1 and +6.8 ps at SS, TT and FF, 63.47 mW on the workload of which 22.46 mW
in the logic, and a static drop of 0.95% and 0.96%.

What went unchecked
-------------------

The DRC deck ran on 36 of the 176 windows of release 1.7's die, and no more
draws were made. The memories have no layout in the kit, so DRC and LVS take
them as their LEF pins.
