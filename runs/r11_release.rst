R11: release 1.0
================

Release 1.0 is commit 21413eb. It carries the layout of R10
and the hand-off views, integration notes and review table that go with it.
In a clean clone of that commit with an empty build folder, a first call of
``make signoff SIGNOFF_ARGS="--release --record"`` built every stage from
synthesis to GDS and the views, and then stopped at the sign-off command,
which refuses ``--record`` at a release. A second call, ``make signoff
SIGNOFF_ARGS=--release``, found every stage built, ran the whole sign-off with
the release bars and then the project's own checks. The routed DEF and the synthesized netlist equal those of R10 byte
for byte. The GDS differs only in its time stamps.

::

   PASS  drc          3 of 3 items passed, 872 s
   PASS  mutants      2 of 2 items passed, 919 s
           note: survivor 2 (all): rtl/sched.sv:56: bit 1 of 'sum - 4'(PAIRS)' inverted ...
           note: survivor 12 (all): rtl/chz.sv:218: '!dsp_rst_n' stuck at 1 ...
           note: survivor 27 (all): rtl/sched.sv:510: ... stuck at 1 in 'stage_valid[s] <= 1'b0' ...
           note: survivor 99 (control): rtl/rot.sv:169: u_rot.stage_gate[18].gate.enable stuck at 1
   PASS  ir           2 of 2 items passed, 969 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS chz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS place-check
   PASS slice-report
   PASS clock-report
   PASS checks

Nothing was pending. The record check compared the run's main figures with
``runs/signoff.csv``, which R10 wrote with ``--record``, and all 20 lay within
2%. The sign-off command refuses ``--record`` together with ``--release``, so
the release run compares with the record rather than writing it, and the record
of R10 stands for both runs. Every figure of R10 came out the same:

.. list-table::
   :header-rows: 1

   * - figure
     - R11
   * - setup slack at SS, functional / shift
     - +65.1 ps / +5,496 ps
   * - hold slack at SS / TT / FF, functional
     - +18.0 / +9.5 / +5.8 ps
   * - clock slew at TT, skew, latency (``clk_dsp``, SS)
     - 25.3 ps, 22.8 ps, 204.4 ps
   * - static IR drop, VDD / VSS
     - 1.09% / 1.08%
   * - power on the workload
     - 76.9 mW
   * - placed cells, cell area
     - 48,026, 8,247 um2
   * - mutants caught, all / control
     - 27 of 30, 19 of 20

At a release only the design's own bench counts, so the mutants check gives
27 of 30 and 19 of 20, against bars of 85% and 70%, where R10 with the
gate-probe build counted 29 and 20. Run record R10 gives the test or argument
for each of the four survivors.
