R27: whole sign-off of the speed grade
======================================

R27 ran ``make fast-signoff SIGNOFF_ARGS=--record`` at commit cbd97cb, with the
grade's patch in the form that R26 ends on. It built the tree from release
1.3's patch and ``derivative/fast.patch``, the layout to GDS and the views,
signed it off with ``signoff/chz_fast.toml`` and ran the own checks of the
low-power layout on it. The run took 23 minutes, with the sign-off command on 11
threads and the flow on 8, and wrote the figures of ``chz_fast`` in
``runs/signoff.csv`` (commit aabd2af).

::

   PASS  slack        36 of 36 items passed, 321 s
   PASS  clocks       16 of 16 items passed, 857 s
   PASS  power        4 of 4 items passed, 1002 s
   PASS  drc          3 of 3 items passed, 1084 s
           note: the deck ran on 50 of the die's 247 windows; --seed draws others
           note: 23119 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  ir           2 of 2 items passed, 1148 s
   PASS  mutants      2 of 2 items passed, 1152 s
           note: all: 90.0% by the design's own bench alone, which is what binds at a release
           note: control: 80.0% by the design's own bench alone, which is what binds at a release
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS chz_fast: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   PASS place-check
   PASS slice-report
   PASS clock-report
   PASS checks
   PASS scan-out-low
   PASS scan-ends
   PASS drop-in

The bench of the tree is the locked one with the two constants of release
1.3's patch and one line of the grade's patch, and nothing else:

::

   -  localparam int CLOCK_GATES = 82;
   +  localparam int CLOCK_GATES = 230;
   -  localparam logic [31:0] ID_BASE = 32'h4348_5A00;
   +  localparam logic [31:0] ID_BASE = 32'h4348_5A30;

The bench takes its period from ``design.json``, which the grade's patch sets
to 0.833 ns. The bench waits half a period between clock edges, and 416.5 ps
rounds to 417 ps at its precision of 1 ps, so every run, the workload among
them, drove ``clk_dsp`` at 834 ps, which the sign-off notes ("the workload
test=workload runs clk_dsp at 0.834 ns, and the mode func signs it off at
0.833 ns"). The workload's window ends at 27,917.6 ns, against 33,178 ns at
1,000 ps in R24. The power is therefore that of 834 ps, and the logic's share,
which scales with the clock, would be about 0.1% (0.04 mW) higher at 833 ps.
The lock check reads N/A in the tree, as for the derivative and the low-power
layout. The lock is compared from the project's root in the same ``make
signoff``.

.. image:: layout_fast.png
   :alt: routed layout of the speed grade

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (R23)
     - release 1.4 (R27)
   * - ``clk_dsp`` period
     - 1,000 ps
     - 833 ps
   * - setup at SS, TT and FF, functional mode (ps)
     - +70.1
     - +40.4, +206.6, +227.9
   * - hold at SS, TT and FF (ps)
     - +26.0, +17.2, +7.9
     - +19.6, +13.2, +7.3
   * - shift mode, setup at SS and hold at FF (ps)
     - +5,536, +9.9
     - +5,602.6, +9.3
   * - ``power_mw`` on the workload at TT (goal at most 92.3 for 1.4)
     - 63.227
     - 77.133
   * - memories (``macro_power_mw``), of which fixed figures
     - 40.214, 26.0
     - 47.825, 31.2
   * - logic: clock network, registers, combinational logic, leakage (mW)
     - 3.874, 12.142, 6.998, 1.063
     - 4.746, 14.573, 9.988, 1.080
   * - ``clk_dsp`` insertion and skew at SS, clock slew at TT (ps)
     - 233.0, 23.2, 34.2
     - 219.5, 24.4, 32.8
   * - port skew, ``clk_dsp`` at SS (ps)
     - 7.3
     - 9.5
   * - static IR drop, VDD and VSS
     - 0.89%, 0.86%
     - 1.05%, 1.09%
   * - cells synthesized, placed; SLVT share
     - 42,068, 48,602; 3.6%
     - 44,038, 49,798; 2.4%
   * - cell area, wire length
     - 7,980.5 um2, 295,810 um
     - 8,318.9 um2, 297,111 um
   * - spare cells
     - 500 in 50 groups, 1.03%
     - 540 in 54 groups, 1.08%
   * - DRC (judged rules), router violations, LVS
     - 0, 0, pass
     - 0, 0, pass
   * - coverage of lines and branches
     - 100%, 100%
     - 99.8%, 99.7%
   * - mutants caught by the design's own bench, all and control
     - 27 of 30, 16 of 20
     - 27 of 30, 16 of 20

At 833 ps the worst setup path at SS runs from ``lane[6].u_lane.preadd_coef[5]``
to ``lane[6].u_lane.u_mult.result[15].kept.saved[0]``, the first stage of the
multiplier, with 40.4 ps, and the rotator's stages follow it with 41.8 to 47.5
ps. The 225 endpoints that failed in R25 all have 56.2 ps or more
(``make timing-survey`` on the routed layout, compared with R25's survey): the
swap subtraction 85.0 ps, the phase accumulators 161.2 ps, the rotator's
stages 61.8 ps and the lanes' ``dump`` 104.9 ps at the least.

Power by group and unit, from ``scripts/power_breakdown.py`` on each run's
tables, in mW at TT on the workload at each release's period (R19 for release
1.0 and R23 for release 1.3, both at 1,000 ps). The memories' fixed figures of
the limits, 26.0 mW at 1.0 GHz and 31.2 mW at 1.2 GHz, are outside these rows.

.. list-table::
   :header-rows: 1

   * - group or unit
     - release 1.0 (R19)
     - release 1.3 (R23)
     - release 1.4 (R27)
   * - clock network, registers, combinational logic
     - 5.335, 14.646, 8.065
     - 3.874, 12.142, 6.998
     - 4.746, 14.573, 9.988
   * - history banks, with the macros' Liberty power
     - 22.091
     - 15.282
     - 17.790
   * - lanes
     - 12.735
     - 10.607
     - 13.600
   * - clock tree
     - 5.244
     - 3.575
     - 4.394
   * - rotator
     - 2.789
     - 2.699
     - 3.589
   * - coefficient store, with its macro's Liberty power
     - 2.959
     - 0.411
     - 0.466
   * - scheduler
     - 1.684
     - 1.605
     - 2.029
   * - crossbar
     - 1.458
     - 1.236
     - 1.763
   * - halfband
     - 1.223
     - 1.125
     - 1.460
   * - write queues, formatter, register port, ports and resets
     - 0.712
     - 0.685
     - 0.843

Against release 1.3, the registers and the clock network draw 1.20 and 1.23
times as much, about the ratio of the clocks, and the banks and the store 1.16
and 1.13 times. The combinational logic draws 1.43 times as much,
and the crossbar, the rotator and the halfband 1.43, 1.33 and 1.30 times,
because synthesis mapped them for 833 ps with more and faster cells and no
power recovery trades their slack back.

Of the 77.1 mW, the memories' fixed figures of the limits take 31.2 mW. Each
bank is accessed in 671.9 of 1,000 cycles and the store in 51.5, as in release
1.3, since the schedule per cycle is the same. The logic, ``power_mw`` less
``macro_power_mw``, draws 29.308 mW, which is 24.4 pJ a cycle against 28.0 pJ
for release 1.0 (R19) and 23.0 pJ for release 1.3 (R23). The grade gives up
1.4 pJ a cycle of 1.3's logic saving for its period, in more and larger cells
(44,038 synthesized against 42,068) and in the power trades that it drops.

Equivalence
-----------

Besides the sign-off's own equivalence and RTL checks, which passed, the
project's equivalence job proved the routed netlist of R27 equal to the patched
RTL of the tree (``make fast-equiv
EQUIV_NETLIST=build/flow/results/asap7/chz/base/6_final.v``, 24 s):

::

   Verdict: EQUIVALENT (exit 0): ... with registers free (not paired one to one), assuming inputs held at constants: scan_en=0; ... control_rule: off (glitches on clocks and resets are not looked for); boxes, compared at their pins alone: 8

Own checks at 833 ps
--------------------

The views check takes the period of ``clk_dsp`` from the tree's make, which sets
833 ps for the grade (1,000 ps elsewhere). On R27's layout, ``make
fast-checks-faults CHECK_STAGE=route`` failed every check on its bad input, the
four views faults among them, and ended with status 0. The same views with the
period set to 500 ps on the command line fail the budgets, which shows the
period reaching the check:

::

   FAIL slow sample_in: setup slack -181.9 ps against the budget
   FAIL slow ofdm_out: setup slack -138.2 ps against the budget
   FAIL slow scqam_out: setup slack -186.8 ps against the budget
   views check: 6 problems FAIL

What failed or went unchecked
-----------------------------

- The mutants that the own bench misses are those of release 1.3: 2 (the
  argument of R10) and 97 survive every bench, and 13, 27, 95, 98 and 104 are
  caught only by the gate-probe build, which does not count at a release. 99
  and 105 were proved equivalent.
- Coverage misses two lines and one branch of ``rtl/regs.sv`` (193 and 194),
  which release 1.3's runs reached. The bars of 90% hold.
- The DRC deck drew 50 of the 247 windows. Run record R29 drew five more
  seeds on this layout, which reached 159 windows, all passing.
- Hold at FF is +7.3 ps and rests, as in every release, on the assumed
  ``BUFx2`` driver at the ports.
- Power, the IR drop and the timing of paths through the memories rest on the
  memories' typical-only views and the limits' fixed figures, so they are
  estimates.
