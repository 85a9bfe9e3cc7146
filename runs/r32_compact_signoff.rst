R32: whole sign-off of the cost-reduced outline
===============================================

R32 ran ``make compact-signoff SIGNOFF_ARGS=--record`` at commit b30f1f8, with
the layout of R31's step D. It laid out the tree from release 1.3's patch and
``derivative/compact.patch``, found the layout and the views up to date with
the files of that commit, signed them off with ``signoff/chz_compact.toml``
and ran the project's own checks on the routed layout. The run took 23
minutes, with the sign-off command on 12 threads and the flow on 8, and wrote
the figures of ``chz_compact`` in ``runs/signoff.csv`` (commit a8a2b6c).

::

   PASS  electrical   13 of 13 items passed, 326 s
   PASS  equiv        6 of 6 items passed, 326 s
   PASS  slack        36 of 36 items passed, 340 s
   PASS  lvs          7 of 7 items passed, 483 s
   PASS  coverage     3 of 3 items passed, 873 s
           note: lines: 100.0% by the design's own bench alone, which is what binds at a release
           note: branches: 100.0% by the design's own bench alone, which is what binds at a release
   PASS  power        4 of 4 items passed, 896 s
   PASS  routing      5 of 5 items passed, 944 s
   PASS  gatesim      20 of 20 items passed, 1018 s
   PASS  ir           2 of 2 items passed, 1072 s
   PASS  drc          3 of 3 items passed, 1098 s
           note: the deck ran on 41 of the die's 204 windows; --seed draws others
           note: 20205 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 1184 s
           note: all: 90.0% by the design's own bench alone, which is what binds at a release
           note: survivor 2 (all): rtl/sched.sv:56: bit 1 of 'sum - 4'(PAIRS)' inverted in ...
           note: control: 80.0% by the design's own bench alone, which is what binds at a release
           note: survivor 97 (control): rtl/lane.sv:53: u_sbuf.channel[0].u_queue.rst_n stuck at 1 ...
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS chz_compact: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   PASS place-check
   PASS slice-report
   PASS clock-report
   PASS checks
   PASS scan-out-low
   PASS scan-ends

The bench of the tree is the locked one with the two constants of release
1.3's patch and one line of the outline's patch, and nothing else:

::

   -  localparam int CLOCK_GATES = 82;
   +  localparam int CLOCK_GATES = 230;
   -  localparam logic [31:0] ID_BASE = 32'h4348_5A00;
   +  localparam logic [31:0] ID_BASE = 32'h4348_5A40;

The lock check reads N/A in the tree, as for releases 1.2 to 1.4, and is
compared from the project's root in the same ``make signoff``. The drop-in
check of releases 1.3 and 1.4 does not apply, since the outline and pins are
new.

.. image:: layout_compact.png
   :alt: routed layout of the cost-reduced outline

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - goal or limit
     - release 1.3 (R23)
     - R32
   * - die area
     - at most 18,050 um2
     - 22,611.5 um2
     - 18,000.6 um2 (163.404 x 110.160 um), -20.4%
   * - core, utilization at the start of placement
     - 69% to 71%
     - 179.334 x 118.800 um, 55.48%
     - 159.084 x 105.840 um, 70.10%
   * - setup at SS, TT, FF (ps)
     - at least 0
     - +70.1 at SS
     - +41.4, +285.6, +345.4
   * - hold at SS, TT, FF (ps)
     - at least 0
     - +26.0, +17.2, +7.9
     - +25.3, +16.4, +9.8
   * - shift mode at SS, setup and hold (ps)
     - at least 0
     - +5,536, +9.9
     - +5,634, +9.8
   * - ``clk_dsp`` insertion at SS (mean), skew, clock slew at TT (ps)
     - slew at most 60
     - 233.0, 23.2, 34.2
     - 251.8, 31.0, 35.1
   * - port skew (ps)
     -
     - 7.3
     - 10.3
   * - ``power_mw`` on the workload at TT
     - at most 69.2 mW
     - 63.227 mW
     - 63.091 mW
   * - logic (``power_mw`` less ``macro_power_mw``)
     - at most 23.839 mW (own goal)
     - 23.013 mW
     - 22.877 mW
   * - static IR drop, VDD and VSS
     - at most 2%
     - 0.89%, 0.86%
     - 0.95%, 0.90%
   * - cells synthesized, placed
     - at most 96,000
     - 42,068, 48,602
     - 42,059, 47,766
   * - utilization of the routed core
     -
     - 57.0% (flow's figure)
     - 71.8%
   * - SLVT share
     - at most 25%
     - 3.6%
     - 2.8%
   * - wire length
     -
     - 
     - 298,450 um
   * - slice registers from their sites
     - at most 1.5 um
     - 0.000 um
     - 0.000 um (2,156)
   * - router violations, DRC in judged rules
     - 0
     - 0, 0
     - 0, 0
   * - spare cells
     - about 1%
     - 500 in 50 groups
     - 500 in 50 groups, 1.05% of 47,766 cells
   * - throughput per 1,000 cycles, lane load
     - 409.6, 204.8, 12.8; 11,469 of 14,000
     - as the goals
     - 409.6, 204.8, 12.8; 11,468.8
   * - coverage, mutants by the own bench
     - 90%, 85% of 30, 70% of 20
     - 100%, 100%, 27 of 30, 17 of 20 (R24)
     - 100%, 100%, 27 of 30, 16 of 20

Release 1.3's power figures are from R23, and its wire length was not
recorded there. Power is at TT, and the memories' share rests on their
typical-only views and the limits' fixed figures, so it is an estimate.

Power by group and unit
-----------------------

``python3 scripts/power_breakdown.py`` on this run's tables, beside release
1.0 (R19) and release 1.3 (R23):

.. list-table::
   :header-rows: 1

   * - group (mW)
     - release 1.0
     - release 1.3
     - R32
   * - clock network
     - 5.335
     - 3.874
     - 3.826
   * - registers
     - 14.646
     - 12.142
     - 12.144
   * - combinational
     - 8.065
     - 6.998
     - 6.907
   * - memories (estimate)
     - 48.850
     - 40.213
     - 40.214
   * - leakage, in the rows above
     - 1.073
     - 1.063
     - 1.061
   * - total
     - 76.896
     - 63.227
     - 63.091

.. list-table::
   :header-rows: 1

   * - unit (mW)
     - release 1.0
     - release 1.3
     - R32
   * - history banks, with the macros' Liberty power
     - 22.091
     - 15.282
     - 15.304
   * - lanes
     - 12.735
     - 10.607
     - 10.541
   * - clock tree
     - 5.244
     - 3.575
     - 3.523
   * - rotator
     - 2.789
     - 2.699
     - 2.678
   * - coefficient store, with its macro's Liberty power
     - 2.959
     - 0.411
     - 0.406
   * - scheduler
     - 1.684
     - 1.605
     - 1.604
   * - crossbar
     - 1.458
     - 1.236
     - 1.210
   * - halfband
     - 1.223
     - 1.125
     - 1.129
   * - write queues, formatter, register port, ports and resets
     - 0.712
     - 0.685
     - 0.697

The logic draws 0.14 mW less than release 1.3's, with 836 fewer placed cells,
and the memories the same, since their accesses and clock gates are those of
release 1.3. The smaller outline moves no unit's power by more than 0.07 mW.

Clocks and scan
---------------

``make clock-report`` on the routed layout, slow corner: ``clk_dsp`` reaches
11,405 registers at 233.0 to 264.0 ps (mean 251.8, skew 31.0) and the eight
memories at 234.6 to 254.8 ps, and ``clk_cfg`` reaches 83 registers at 181.8
to 188.1 ps. At the fast corner the skews are 18.7 and 7.5 ps.

The scan-ends check put every ``clk_dsp`` chain's first and last flop within
2.7 um of its pin (limit 10 um), the farthest the first flop of chain 12.
Chain 15 on ``clk_cfg`` is exempt, as in releases 1.2 to 1.4. The scan shift
simulation sent 4,792 bits through the 16 chains of the routed netlist with
none wrong or unknown, and ``scan_out`` was known and low in all 16 bits in
functional mode from reset.

Own checks and views
--------------------

The slice report found all 2,156 slice registers on their sites. The
four-state simulation found no unknown control output after reset on the RTL
and on the synthesized netlist, and the lane load was 11,468.8 of 14,000
lane-cycles per 1,000 cycles. The views, with a manifest naming release 1.5,
passed the views check at both corners against the port budgets, with no arc
on the constant ``scan_out``. The placement check passed at 70.10%.

On the same layout ``make compact-checks-faults CHECK_STAGE=route`` failed
each own check on its bad input (SLVT share, spare use, a half-rewired spare,
an open and a skipped scan link, an unknown valid after reset, an idle lane
pair, and the four views faults) and ended with status 0.

Besides the sign-off's own equivalence and RTL checks, the project's
equivalence job proved the routed netlist equal to the patched RTL of the tree
(``make compact-equiv EQUIV_NETLIST=build/flow/results/asap7/chz/base/6_final.v``,
37 s):

::

   Verdict: EQUIVALENT (exit 0): ... with registers free (not paired one to one), assuming inputs held at constants: scan_en=0; ... control_rule: off (glitches on clocks and resets are not looked for); boxes, compared at their pins alone: 8

What failed or went unchecked
-----------------------------

- Mutant 2 survives every bench, as argued in R10. Mutant 97 survives every
  bench, as in releases 1.3 and 1.4. The own bench caught 16 of the 20 control
  mutants, one fewer than in R24, where mutant 95 was proved equivalent; R23
  counted 16 too. With the gate-probe build the counts are 29 of 30 and 19 of
  20, which a release does not count.
- The DRC deck drew 41 of the die's 204 windows of 10 um. The other 163 were
  not checked.
- The lock check reads N/A in the tree.
- Power and IR drop are estimates, since the memories have typical-only
  views. Glitch power is left out.
- Hold at FF (+9.8 ps) rests on the assumed ``BUFx2`` port driver, as in
  every release.
