R36: first whole sign-off of release 1.6, slew at a scan enable pin
=====================================================================

R36 ran the whole sign-off of release 1.6 in its tree, ``make -C
build/sat/tree saturation-signoff SIGNOFF_ARGS=--record`` with release 1.5's
routed results as the start, on the files of commit d2cdbe1. The ECO stage
(``make sat-cell-eco-layout``) had placed the 124 cells of R35 in free sites
with every kept cell locked, joined the 12 new flops to 12 of the 15
``clk_dsp`` chains and to the nearest ungated clock leaves, taken one spare
buffer for hold on a scan link, and routed the changed nets incrementally, in
102 s on 8 threads. The sign-off command ran for 21 minutes on 12 threads.

Every check passed but one. The frozen check found placement, pins, pin order,
outline and M8 and M9 as release 1.5 left them, with the 58 removed gates as
its only exceptions, and the goals held at 124 cells added, 58 removed, 0
moved and 0 resized. The electrical check failed by 0.3 ps:

::

   FAIL  electrical   11 of 13 items passed, 310 s
           fail slew/func/SS: 1 pins over; worst u_regs.hold_gate.gate/SE 0.3203 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst u_regs.hold_gate.gate/SE 0.3203 ns (at most 0.32)
   PASS  frozen       9 of 9 items passed, 367 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF FAIL chz_compact_eco (not signed off): 27 passed; failed: electrical; not applicable: lock, antenna, rebuilt, levels, faults, record

The pin is the test enable of the register port's hold gate, at the end of
``net456``, a branch of the ``scan_en`` buffer tree that the inverter
``rebuffer456`` (``INVx1``, RVT) drives through the register block's channel.
None of the new flops is on that net, and its driver and loads are those of
release 1.5. Release 1.5 left it 6.2 ps under the limit (0.3138 ns), the
worst slew of the layout. The router rerouted 1,439 nets in all to make room
for the change's wires, this one among them, and its extracted capacitance
rose from 11.47 fF to 11.91 fF. Both modes hold ``scan_en`` constant, so no
timing step of the ECO stage saw the tree, as in release 1.5 before its
routed-design repair.

The fix is a last step of the ECO stage, ``flow/cell_eco_slew.tcl``, that
does what release 1.5's routed-design repair does, on the changed layout: it
extracts the routed layout as sign-off does (OpenROAD, with the via
resistances), lifts the case analysis on ``scan_en`` and ``scan_mode``, and
gives each driver whose pins come within 2% of the 320 ps limit the faster
threshold of its size in place, which keeps every wire. On the layout of R36
it found 10 pins within 2% of the limit, all on ``net456``, and swapped
``rebuffer456`` from ``INVx1_ASAP7_75t_R`` to ``INVx1_ASAP7_75t_L``. It is the
only change to a kept cell. Its first form set the design's slew limit in ns
where the constraints are in ps, so that every pin came out over it; the step
stopped with an error, as it must when pins stay over the limit after the
swaps, and the unit was corrected before the next run. R37 signs off the
layout with this step.

The project's own checks all passed on the layout of R36: the slice report
(2,156 registers at 0.000 um), the clock report, SLVT (2.8%), the spare
groups (one spare buffer used, 499 left), the scan shift through all 16
chains (4,780 bits, 0 wrong), the four-state simulations of the RTL and the
synthesized netlist with the saturation bits known after both resets, the
lane load, the views check, ``scan_out`` low, the chain ends, the drop-in
check against release 1.5's routed DEF, the abstract against release 1.5's,
and the routed netlist against the patched RTL (EQUIVALENT, exit 0).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5 (R33)
     - R36
   * - setup at SS, shift at SS (ps)
     - +41.4, +5,634
     - +41.5, +5,634
   * - hold at SS, TT, FF (ps)
     - +25.3, +16.4, +9.8
     - +25.3, +16.4, +9.8
   * - worst slew, at ``u_regs.hold_gate.gate/SE`` (ns)
     - 0.3138
     - 0.3203, over the limit of 0.32
   * - wire length (um)
     - 298,450
     - 301,713
