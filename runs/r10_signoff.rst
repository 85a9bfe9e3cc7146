R10: whole sign-off with the new clock tree, power grid and spare cells
=======================================================================

The changes of R7 (clock tree and chain order), R8 (power grid) and R9 (spare
cells) were merged and taken through the whole flow and the whole sign-off
together, from a clean clone of commit 583ccdc with an empty build folder:
``make signoff SIGNOFF_ARGS=--record``. The flow took about 6 minutes to GDS on
8 threads and the sign-off command 19 minutes on 12. It gave SIGNOFF PASS, and
every check of the project's own passed on the same layout:

::

   PASS  slack        36 of 36 items passed, 318 s
   PASS  clocks       16 of 16 items passed, 683 s
   PASS  routing      5 of 5 items passed, 754 s
   PASS  gatesim      20 of 20 items passed, 856 s
   PASS  drc          3 of 3 items passed, 1028 s
           note: the deck ran on 50 of the die's 247 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 1053 s
           note: all: 90.0% by the design's own bench alone, which is what binds at a release
   PASS  ir           2 of 2 items passed, 1110 s
   SIGNOFF PASS chz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS place-check
   PASS slice-report
   PASS clock-report
   PASS checks

.. list-table::
   :header-rows: 1

   * - figure
     - R5 (4a8bc95)
     - R10 (583ccdc)
   * - setup slack, SS / TT / FF, functional
     - +90.5 / +330.9 / +389.8 ps
     - +65.1 / +336.7 / +374.8 ps
   * - hold slack, SS / TT / FF, functional
     - +19.7 / +12.6 / +6.5 ps
     - +18.0 / +9.5 / +5.8 ps
   * - setup / hold slack at SS / FF, shift
     - +5,580 / +7.1 ps
     - +5,496 / +5.8 ps
   * - clock latency, skew (``clk_dsp``, SS)
     - 208.3 ps, 31.7 ps
     - 204.4 ps, 22.8 ps
   * - clock slew at TT (limit 60 ps)
     - 55.1 ps
     - 25.3 ps
   * - port skew
     - 19.9 ps
     - 10.3 ps
   * - static IR drop, VDD / VSS (limit 2%)
     - 1.77% / 1.79%
     - 1.09% / 1.08%
   * - power on the workload
     - 76.2 mW
     - 76.9 mW
   * - placed cells, cell area
     - 50,163, 8,367 um2
     - 48,026, 8,247 um2
   * - hold buffers, all / at scan inputs
     - 4,788 / 2,439
     - 2,269 / 279
   * - utilization at the start of placement, routed
     - 56.09%, 58.9%
     - 56.09%, 58.3%
   * - SLVT share
     - 1.4%
     - 1.0%
   * - spare cells
     - none
     - 500 in 50 groups
   * - router violations, DRC markers in judged rules
     - 0, 0
     - 0, 0
   * - mutants caught, all / control
     - 27 of 30, 19 of 20
     - 29 of 30, 20 of 20 (27 and 19 by the design's own bench alone)

The setup path that binds is still the rotator's gain adder,
``u_rot.gain_y.sum[10]`` to ``u_rot.quotient_y[16]``. It lost 25 ps against R5.
Alone, the clock change kept R5's setup at sign-off, the grid change kept the
flow's figure, and the spare cells lost 10.8 ps. Together they lost more, since
the rotator's registers sit on leaves that the tree builder formed differently
again on the changed placement. The hold path that binds at FF, in both
modes, runs from the port ``scan_in[12]`` to the first flop of chain 12. The
chains now start at the first clock gate's flops rather than beside the south
scan pins, so that first link is long and its hold rests on the assumed
``BUFx2`` driver at the port. The flow's own figure after routing was +61.2 ps of
setup at SS and +7.0 ps of hold at FF.

The mutants check counts 29 of 30 with the gate probes of the bench's second
build (``+gate_probes``), which the sign-off command runs as an extra bench.
That bench does not count at a release, and by the design's own bench alone the
figures are 27 of 30 and 19 of 20, as in R5. Mutant 2 survives both. The run
record of R4 gives the reasons, and the Mutants section below gives the
argument that no input reaches mutants 2 and 27 at the ports.

Mutants
-------

The four mutants that survived R4 and R5 were each given a test or an
argument (commits 6b1e3a5 and f26e93f).

The sign-off command's design check does not let the design's own bench reach
inside the design, so a clock gate held open (mutants 12 and 99) cannot be seen
by it: the ports and the data do not change, only the power. A second build of
the bench, run with ``+gate_probes``, binds a probe into every ``ICGx1`` and
checks that none passes a clock edge while the block is idle for 64 cycles,
after every power-on and at the end of the ``enables`` run, and that exactly 82
probes are present. The ``enables`` run also applies three resets of 5 cycles
while batches are in flight, and the probes check the gates from the first
edge after each reset has passed its synchronizer, which catches mutant 27.
The sign-off command runs this build as an extra bench. Each check was seen to
fail on a mutated copy of the RTL in the build folder:

::

   mutant 12: ERROR 1 clock gates open after reset, 64 gated edges in 64 cycles, first chz_tb.dut.pair[0].u_clock_gate.gate
   mutant 99: ERROR 1 clock gates open after reset, 64 gated edges in 64 cycles, first chz_tb.dut.u_rot.stage_gate[18].gate.gate
   mutant 27: ERROR 6 clock gates open after reset 1 in mid-traffic, 54 gated edges in 64 cycles, first chz_tb.dut.pair[0].u_clock_gate.gate
   one gate replaced by a wire: ERROR 81 clock gates probed, the block has 82

A gate-level netlist keeps no clock-gate instance to probe, so the build
without ``+gate_probes`` prints ``clock gates NOT CHECKED`` and the build with
it fails where it finds no probe. The probe build does not count at a release.

Mutant 2 inverts bit 1 of the wrapped column at which pair 0 starts its
descending OFDM walk in odd slots. That column is the base column plus 1, and
it wraps only when the base column is 6. Reset sets the base column to 0 and
the parity to 0, and each advancing OFDM batch adds 3 words at even parity and
4 at odd parity, modulo 7, and inverts the parity, since B = 7 is odd. The pair
(parity, base column) therefore only takes the values (0, 0) and (1, 3), so in
odd slots the start is column 4, which never wraps, and in even slots the
odd-slot start is not loaded. A split batch of a swap does not advance the
base. At LANES = 14 no input sequence selects the mutated value, and the
mutant stays listed.

Mutant 27 removes the reset of the scheduler's issue-stage valid bits. After a
reset the leftover bits reach the lanes for up to five issue cycles, and reach
the formatter only if the reset lasted fewer than five edges. The path enables
are cleared by the reset and the register port takes no request for 16 cycles
after it, so the earliest enable is 17 edges after the release. On a mutated
copy, 24 reset phases around batch ends, with resets of 1 to 6 edges in both
reset modes, put the last leftover pair into the formatter at release + 15 for
a 3-edge reset (the shortest that the specification allows), + 14 for 4 edges
and + 13 for 5, always before an enable could be set. Only a 1-edge reset in
test mode, shorter than the specification allows, let one leftover output
leave. Outputs after a reset start with a batch that sets its first-tap flag
and reloads every hold register. No port therefore differs for an input within
the specification, and by the design's own bench alone the mutant survives;
the probe build catches it through the gates that the leftover bits open.

DRC windows
-----------

The DRC deck of the sign-off command runs on 50 of the die's 247 windows of
about 10 um (19 columns of 9.666 um by 13 rows of 9.471 um). R10 and the release
run R11 drew the same 50 windows. Further draws ran on the same routed DEF,
three at a time, each as ``signoff run signoff/chz.toml --only drc --seed N``
with 4 to 6 threads and its own ``--out`` (seeds 2 to 4 on R10's GDS, 5 to 13
on R11's), and every draw passed with no marker in a judged rule:

::

   seed  2: PASS  drc          3 of 3 items passed, 1016 s
   seed  3: PASS  drc          3 of 3 items passed, 1015 s
   seed  4: PASS  drc          3 of 3 items passed, 991 s
   seed  5: PASS  drc          3 of 3 items passed, 1058 s
   seed  6: PASS  drc          3 of 3 items passed, 1044 s
   seed  7: PASS  drc          3 of 3 items passed, 594 s
   seed  8: PASS  drc          3 of 3 items passed, 763 s
   seed  9: PASS  drc          3 of 3 items passed, 754 s
   seed 10: PASS  drc          3 of 3 items passed, 763 s
   seed 11: PASS  drc          3 of 3 items passed, 767 s
   seed 12: PASS  drc          3 of 3 items passed, 781 s
   seed 13: PASS  drc          3 of 3 items passed, 772 s

The reports do not list the windows, so ``scripts/drc_windows.py`` places each
window clip that a draw leaves on the grid, by the centre of its short shapes,
and counts the windows reached:

::

   windows reached: 194 of 247 (19 x 13 of 9.666 x 9.471 um)

.. list-table::
   :header-rows: 1

   * - draws (runs and seeds)
     - windows reached
   * - R10
     - 50
   * - R10, seeds 2 to 4
     - 133
   * - R11 (the same draw as R10), seeds 5 to 7
     - 167
   * - seeds 8 to 10
     - 184
   * - seeds 11 to 13
     - 194

The draws favour windows with cells, and each later seed added only 1 to 14
windows. The 53 windows that no draw reached were not checked. Of them, 30
lie mostly over a memory, where only the block's wires and grid run over a
black box, 13 lie on the outer row or column of the die, and 10 lie elsewhere
((1, 10), (2, 5), (6, 9), (7, 1), (7, 11), (10, 1), (12, 9), (12, 11),
(14, 1), (16, 8), as column and row from the south-west corner). The full list:

::

   0,0 0,1 0,2 0,3 0,4 0,11 0,12 1,0 1,1 1,2 1,3 1,4 1,10 2,0 2,1 2,2 2,3 2,5
   2,12 3,0 3,4 4,0 5,0 5,4 5,8 5,11 6,0 6,1 6,4 6,5 6,7 6,9 7,1 7,11 8,0 8,1
   8,6 8,11 8,12 9,0 10,0 10,1 10,12 11,12 12,9 12,11 12,12 13,0 14,1 14,12
   16,8 18,2 18,10
