R42: whole sign-off of release 1.7
==================================

R42 ran the whole sign-off of the register-file derivative on the files of
commit 34bc57c and the continuous-integration change of the commit after it,
``make -C build/rf/tree derivative-signoff SIGNOFF_ARGS=--record
SIGNOFF_CORES=12`` after ``make rf-gds rf-views FLOW_CORES=8`` (layout E of
R41). The sign-off command took 9 minutes on 12 threads, gave SIGNOFF PASS
and wrote the figures of ``chz_rf`` in ``runs/signoff.csv`` (commit ec47704),
and every own check of the tree passed. ``make rf-equiv
EQUIV_NETLIST=build/flow/results/asap7/chz/base/6_final.v`` then proved the
routed netlist equal to the patched RTL, ``make rf-views-check`` passed, and
``make rf-checks-faults CHECK_STAGE=route`` saw each of the 11 own checks
fail on its bad input (exit 0).

::

   PASS  electrical   13 of 13 items passed, 112 s
   PASS  slack        36 of 36 items passed, 114 s
   PASS  lvs          7 of 7 items passed, 122 s
           note: black boxes with no layout, taken as their LEF pins: fakeregfile_128x64, fakeregfile_64x64
   PASS  equiv        6 of 6 items passed, 141 s
   PASS  routing      5 of 5 items passed, 332 s
   PASS  coverage     3 of 3 items passed, 377 s
   PASS  drc          3 of 3 items passed, 424 s
           note: the deck ran on 36 of the die's 176 windows; --seed draws others
   PASS  mutants      9 of 9 items passed, 450 s
           note: all: 93.3% by the design's own bench alone, which is what binds at a release
           note: control: 90.0% by the design's own bench alone, which is what binds at a release
           note: survivor 95 (control): rtl/rot.sv:162: '~rst_n' stuck at 0 in 'entering | ~rst_n', in the logic of u_rot.first_gate
   PASS  power        4 of 4 items passed, 488 s
   PASS  ir           2 of 2 items passed, 529 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS chz_rf: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   PASS place-check
   PASS slice-report
   PASS clock-report
   PASS checks
   PASS scan-out-low
   PASS scan-ends

.. image:: layout_rf.png
   :alt: routed layout of release 1.7

The picture is ``make rf-picture``, reduced as in R41.

Figures
-------

Setup and hold are in ps, power at TT on the workload. Every figure that rests
on the memories (paths through them, power, current and drop) is an estimate,
since their views are typical-only.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5 (R32, R33)
     - release 1.6 (R37, R39)
     - release 1.7 (R42)
   * - die (um2)
     - 18,000.6
     - 18,000.6
     - 16,248.8 (-9.7%)
   * - utilization at the start of placement
     - 70.10%
     - the placement of 1.5
     - 70.62% (floorplan check), 70.2% planned
   * - macro area (um2)
     - 4,084.2
     - 4,084.2
     - 2,902.6
   * - wire length (um)
     - 298,450
     - 301,713
     - 289,314
   * - setup at SS
     - +41.4
     - +41.5
     - +40.1
   * - hold at SS, TT, FF
     - +25.3, +16.4, +9.8
     - +25.3, +16.4, +9.8
     - +17.0, +9.1, +6.8
   * - shift mode setup, hold
     - +5,634, +9.8
     - +5,634, +9.8
     - +5,606, +10.0
   * - power, of which logic (mW)
     - 63.09, 22.88
     - 63.12, 22.91
     - 63.47, 22.46
   * - static IR drop, VDD and VSS
     - 0.95%, 0.90%
     - 0.95%, 0.90%
     - 0.95%, 0.96%
   * - cells synthesized, placed
     - 42,059, 47,766
     - 42,045, 47,832
     - 42,076, 48,558
   * - slice registers from their sites
     - 0.000 um (2,156)
     - 0.000 um (2,156)
     - 0.000 um (2,156)
   * - scan chains
     - 16, ends within 2.7 um
     - 16, 12 one flop longer
     - 16, 15 of 761 flops and 79 on ``clk_cfg``, ends within 2.7 um
   * - ``scq_out_tag`` setup slack at SS
     - +210.0
     - +53.2
     - +192.0
   * - SLVT share, spare gates
     - 2.8%, 500
     - 2.8%, 499
     - 1.7%, 510 in 51 groups (1.05%)
   * - clock slew at TT, port skew
     - 35.1 ps, 10.3 ps
     - 35.1 ps, 10.2 ps
     - 35.2 ps, 11.2 ps

The memories draw 41.0 mW of the 63.47 mW: the specification's 26 mW and the
Liberty's clock-pin energy, which the gate for each port keeps to the cycles
that read or write. The worst drop lies at bank 0 on ``VDD`` (6.65 mV) and at
bank 1 on ``VSS`` (6.72 mV), the banks of column 0, under one or two M5 straps
of each net (RF-3). Hold at FF (+6.8 ps) is the least margin of the
releases, from ``cfg_wdata[8]`` to its holding register, and rests on the
assumed ``BUFx2`` driver at the port. At SS the clock reaches the registers at
222.0 to 250.1 ps (237.0 on average) and the memories at 227.4 to 241.0 ps.

``scq_out_tag`` is back near release 1.5's margin, since its flip-flops drive
only the port and ``SATURATION`` takes the tag's copy.

What failed or went unchecked
-----------------------------

The sign-off's mutant draw counts 28 of 30 and 18 of 20 with the design's own
bench. Mutants 9 (``pair[3]``'s clock gate not forced open by the reset), 29
(the rotator's stage gate, likewise) and 94 (a bank's word register loading
in every cycle) are caught only by the build with gate probes, which does not
count at a release: no port sees them, since the gates are open whenever the
block runs and the register files hold their read data. Mutant 95 (the
rotator's first gate not forced open by the reset) survives every bench, as
release 1.6's mutant 27 did. The bench's ``regport`` run now also chains store
writes and reads among the filter reads; a fault that acknowledges and drops a
register write that meets a filter read failed it with 24 errors, where
release 1.6's bench passed all 12 runs. The DRC deck ran on 36 of 176 windows,
and the memories have no layout, so DRC and LVS take them as their LEF pins.
The lock check reads N/A in the tree; it passes at the root.
