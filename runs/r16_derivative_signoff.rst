R16: whole sign-off of the 12-lane derivative
=============================================

``make l12-signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=10`` ran in the work
tree at commit 503aa07, on the layout of commit 6f982ce (the later commits
changed only the views check's setting and the records). It built the views,
ran the sign-off command on ``signoff/chz_l12.toml`` from the derivative's
tree, and then the project's own checks on the routed layout. The command took
21 minutes and gave SIGNOFF PASS, and every own check passed. It wrote the
``chz_l12`` rows of ``runs/signoff.csv``.

.. image:: layout_l12.png
   :alt: routed layout of the derivative

::

   PASS  slack        36 of 36 items passed, 276 s
   PASS  clocks       16 of 16 items passed, 982 s
   PASS  electrical   13 of 13 items passed, 265 s
   PASS  drc          3 of 3 items passed, 1074 s
           note: the deck ran on 44 of the die's 216 windows; --seed draws others
           note: 19652 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 1158 s
           note: all: 90.0% by the design's own bench alone, which is what binds at a release
           note: control: 90.0% by the design's own bench alone, which is what binds at a release
   PASS  ir           2 of 2 items passed, 1227 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS chz_l12: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   PASS place-check
   PASS slice-report
   PASS clock-report
   PASS checks
   PASS scan-out-low
   PASS scan-ends
   PASS channel-regs
   PASS replay

The command runs from the derivative's tree, whose ``tests/cases`` hold the
12-lane cases, because the locked bench reads its cases from ``tests/cases``
at the root it runs from. No copy of the locked files lies beside that root, so
the lock check reads N/A there. The same run of ``make signoff`` compares the lock from the
project's root in the sign-off of release 1.0, with the same testbench and
limits files.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (R10)
     - derivative (R16)
   * - setup, SS, func (ps)
     - +65.1
     - +58.2
   * - hold, SS, TT and FF, func (ps)
     - +18.0, +9.5, +5.8
     - +22.5, +12.2, +5.1
   * - setup and hold at FF, shift (ps)
     - +5,496, +5.8
     - +5,610 (SS), +9.1
   * - clock slew at TT (ps)
     - 25.3
     - 26.3
   * - ``clk_dsp`` skew and latency at SS (ps)
     - 22.8, 204.4
     - 23.8, 215.4
   * - port skew at SS, ``clk_dsp`` and ``clk_cfg`` (ps)
     - 10.3
     - 12.3, 14.0
   * - static IR drop, VDD and VSS
     - 1.09%, 1.08%
     - 1.08%, 1.01%
   * - power on the workload, TT (mW)
     - 76.9
     - 67.6
   * - cells, fill and taps aside
     - 48,026
     - 42,612
   * - SLVT share
     - 1.0%
     - 2.1%
   * - wire length (um)
     - 290,449
     - 271,487
   * - die area (um2)
     - 22,611.5
     - 20,079.8 (goal at most 20,079.81)
   * - coverage, lines and branches, own bench
     - 100%, 100%
     - 99.6%, 99.7%
   * - mutants, own bench, all and control
     - 27 of 30, 19 of 20
     - 27 of 30, 18 of 20

The worst setup path is still the rotator's gain adder, from
``u_rot.gain_y.sum[18]`` to ``u_rot.quotient_y[16]``, at +58.2 ps. Its data
arrives after a ripple of 15 full adders and an OAI22, with nets under 2 fF, and its launch
flop's clock gate sits one leaf later than the capture flop's, which costs
about 27 ps of skew. The rotator's RTL and the synthesis settings are frozen,
so the path stays, with the margin above. The worst hold path at FF is the
register-port input ``cfg_wdata[16]`` into ``u_regs.hold_wdata[16]`` at
+5.1 ps. The ``scan_in`` ports, whose first flops now sit beside their pins,
have their hold buffers and no longer set the hold margin.

The own clock report gives ``clk_dsp`` insertion delays of 217.7 to 249.0 ps
at its 10,011 register pins and 233.0 to 237.3 ps at the seven memories, at
SS, and ``clk_cfg`` 112.2 to 133.6 ps at its 83 pins.

Function
--------

Line and branch coverage is 99.6% and 99.7% by the bench alone. The one branch
not reached is the true arm of ``if (ofdm_parity)`` in the scheduler, which an
odd bank count selects, so no input reaches it at six banks. The bench alone
catches 27 of 30 mutants over all modules and 18 of 20 in control logic, above
the bars of 26 and 14, and 29 and 19 with the gate-probe build, which does not
count at a release. Mutants 12 and 99 hold a clock gate open (a lane pair's and
a rotator stage's) and cost power alone, which the gate-probe build sees.
Mutant 26 loses the reset of the scheduler's pipeline valid bits, as mutant 27
of release 1.0, whose argument in R10 holds here because the pipeline and its
settling are the same.

Two mutants survive both benches, and both can be reached at 12 lanes:

- Mutant 9 holds the OFDM write queue's ``high`` at 0, so OFDM batches start
  whatever that queue holds.
- Mutant 98 loses the reset of channel 1's SC-QAM credit, so a batch can start
  before channel 1's newest word is in its bank.

The locked bench drives only the regular pattern and the long burst, and
neither fills the queues far enough. ``make replay`` (``tests/replay_tb.sv``)
drives the same samples in short bursts, 32 samples in alternate cycles with
the next burst 17 cycles after the last sample, which keeps within 512 samples
in any 1,250 cycles, and requires the outputs of the regular pattern. It
catches both mutants: under each, on the sign-off's own mutated RTL, OFDM
output 87 or SC-QAM output 5 differs, and without a mutant the run passes.
``make fault-replay-queue`` and ``make fault-replay-credit`` show it failing on
patched copies, and it is one of the derivative's own sign-off steps. The
sign-off's mutant count does not include it.

``make channel-regs`` reads and writes every frequency-word address past the
two channels (0x00A to 0x00F), which read zero and ignore writes, the ID
0x43485A0C and the channel tags. ``make fault-channel-regs`` shows it failing
on a decode that ignores address bits 2:1.

What was not checked
--------------------

- The DRC deck drew 44 of the die's 216 windows. Further draws on this layout
  are in R17's record.
- Timing, power and the IR drop through the memories rest on typical-only
  views with a 10% derate, so they are estimates.
- The lock check could not run from the derivative's tree (N/A, above).
