R23: whole sign-off of the low-power layout
===========================================

R23 ran ``make lp-signoff SIGNOFF_ARGS=--record`` at commit eec3018, with the
measures A to F of R20 in ``derivative/lowpower.patch``. Its make call also
rebuilt the placement of release 1.0, whose routed DEF it compares, and that
DEF came out byte for byte as before. The run took 28 minutes with the
sign-off command on 12 threads (the flow on 8), and wrote the figures of ``chz_lp`` in
``runs/signoff.csv`` (commit ca9dc92).

::

   PASS  slack        36 of 36 items passed, 299 s
   PASS  power        4 of 4 items passed, 1070 s
   PASS  mutants      2 of 2 items passed, 1153 s
           note: all: 90.0% by the design's own bench alone, which is what binds at a release
           note: control: 80.0% by the design's own bench alone, which is what binds at a release
   PASS  ir           2 of 2 items passed, 1179 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS chz_lp: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   PASS place-check
   PASS slice-report
   PASS clock-report
   PASS checks
   PASS scan-out-low
   PASS scan-ends
   PASS drop-in

The bench of the tree is the locked one with two constants of the design
changed by the patch, one line each, and nothing else:

::

   -  localparam int CLOCK_GATES = 82;
   +  localparam int CLOCK_GATES = 230;
   -  localparam logic [31:0] ID_BASE = 32'h4348_5A00;
   +  localparam logic [31:0] ID_BASE = 32'h4348_5A20;

The lock check reads N/A in the tree, as for the derivative: its root has no
locked copies beside it, and the lock is compared from the project's root in
the sign-off of release 1.0 in the same ``make signoff``.

.. image:: layout_lp.png
   :alt: routed layout of the low-power layout

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (R19, R11)
     - release 1.3 (R23)
   * - ``power_mw`` on the workload, TT (goal at most 69.2)
     - 76.896
     - 63.227
   * - logic, ``power_mw`` less ``macro_power_mw`` (goal at most 23.839)
     - 28.046
     - 23.013 (82.1% of 1.0)
   * - memories, with 26.0 mW of fixed figures (estimate)
     - 48.850
     - 40.213
   * - clock network, registers, combinational logic
     - 5.335, 14.646, 8.065
     - 3.874, 12.142, 6.998
   * - leakage
     - 1.073
     - 1.063
   * - setup at SS, functional / shift (ps)
     - +65.1 / +5,496
     - +70.1 / +5,536
   * - hold at SS / TT / FF (ps)
     - +18.0 / +9.5 / +5.8
     - +26.0 / +17.2 / +7.9
   * - clock insertion and skew of ``clk_dsp`` at SS, clock slew at TT (ps)
     - 204.4, 22.8, 25.3
     - 233.0, 23.2, 34.2
   * - port skew (ps)
     - 10.3
     - 7.3
   * - static IR drop, VDD / VSS
     - 1.09% / 1.08%
     - 0.89% / 0.86%
   * - cells synthesized, placed
     - 43,170, 48,026
     - 42,068, 48,602
   * - cell area (um2), utilization at the start of placement
     - 8,246.8, 56.09%
     - 7,980.5, 55.48%
   * - clock gates, registers
     - 82, 11,425
     - 230, 11,488
   * - SLVT share
     - 1.0%
     - 3.6%
   * - wire length (um)
     - 290,449
     - 295,813
   * - coverage (lines, branches), mutants by the own bench (all, control)
     - 100%, 100%; 27 of 30, 19 of 20
     - 100%, 100%; 27 of 30, 16 of 20

The memories' power rests on the typical-only views of the macros, which
charge their clock energy on every edge, so it and the drop are estimates.
The logic meets its goal without the memories' saving. Power per group and
unit, by ``scripts/power_breakdown.py`` on this run:

.. list-table::
   :header-rows: 1

   * - unit
     - release 1.0 (mW)
     - release 1.3 (mW)
   * - history banks, with the macros' Liberty power
     - 22.091
     - 15.282
   * - lanes
     - 12.735
     - 10.607
   * - clock tree
     - 5.244
     - 3.575
   * - rotator
     - 2.789
     - 2.699
   * - coefficient store, with its macro's Liberty power
     - 2.959
     - 0.411
   * - scheduler
     - 1.684
     - 1.605
   * - crossbar
     - 1.458
     - 1.236
   * - halfband
     - 1.223
     - 1.125
   * - write queues, formatter, register port, ports and resets
     - 0.712
     - 0.685

Each bank still reads in 608.1 and writes in 69.5 cycles of 1,000, as the
schedule is unchanged, and now takes its clock energy only in those 677.6. The
store takes it in 51.9. The gates of the lane stages are open in 82.8% of
cycles, the operand stage's in 85.5%, against 93.5% for the pair gates.

Timing
------

The worst setup path at SS (+70.1 ps) runs in the scheduler, from
``u_sched.slot_first[15]`` to ``u_sched.swap_difference[31]``, the subtraction
of the swap compare. The next two (+71.3 and +74.8 ps) run from the frequency
words into the rotator's phase accumulators. Release 1.0's worst path, the
rotator's gain adder, is no longer among them. The memories are clocked with the registers: at SS
the eight memory pins' arrivals are 242.5 to 254.9 ps, mean 250.1, against
236.5 to 263.7 ps, mean 251.6, for the registers (``make lp-clock-report``),
and hold at every macro input passes at SS, TT and FF in the timing group.
This is the fix of MR-1 and MR-2 in the design review.

Mutants
-------

Of the 30 mutants over all modules, 29 are caught and 27 by the design's own
bench. Mutant 2 (a bit of the scheduler's bank arithmetic that no input at 14
lanes reaches) survives as in release 1.0. Mutants 13 and 27 are caught only by
the bench build with gate probes, as three were in release 1.0.

Of the 20 in control logic, 19 are caught and 16 by the design's own bench;
two more were proved equivalent. Mutants 95 (``read_done`` held high, so a
bank's output register is clocked in every cycle), 98 (the crossbar gate of pair
6 held open) and 104 (a rotator stage gate held open) are caught only by the
gate-probe build, since a gate left open changes no output. Mutant 97 survives:
it removes the synchronous reset of the new tap flags ``multiply_tap`` in lane
13. The reset holds for at least three cycles with the clock running, and the
pair's gate is forced open by it while ``tap_valid`` is low, so the flags clear
within two cycles of reset anyway, and no legal input tells the mutant apart.
The release bars, 85% and 70% by the design's own bench, are met with 90% and
80%.

Equivalence
-----------

Besides the sign-off's own equivalence and RTL checks, which passed, the
project's equivalence job proved the routed netlist of R23 equal to the patched
RTL (``make lp-equiv EQUIV_NETLIST=build/flow/results/asap7/chz/base/6_final.v``,
31 s):

::

   Verdict: EQUIVALENT (exit 0): ... assuming inputs held at constants: scan_en=0; ... control_rule: off (glitches on clocks and resets are not looked for); boxes, compared at their pins alone: 8

The scan outputs are left out, as for every release, and the scan shift and
``scan-out-low`` checks cover them. Glitches on the gated clocks are not judged
by this job; the sign-off's gating checks time every clock gate's enable.

Not checked
-----------

The DRC deck drew its sample of windows (PASS, 0 markers in judged rules); the
windows that it did not draw were not checked, as for every release. Glitch
power is left out by the power check. The memories' timing and power rest on
typical-only views.
