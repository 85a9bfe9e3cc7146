R31: the cost-reduced outline's changes, judged at global route
================================================================

R30 showed that release 1.3's design fits its outline at 70% with setup met at
placement, and left one problem: 13 gcell edges on M6 over their adjusted
capacity in the second bank column, over its middle bank. R31 makes the change
that this points to, judges it at global route, takes it to GDS, and decides
from sign-off figures whether release 1.3's power trades in placement and
repairs are kept. The first sign-off figures then showed a slew violation that
no stage of the flow was set to see, and the last change mends it on the routed
database. Every figure marked as the flow's comes from ``flow/report.tcl``
(setup and hold at both corners, with the scan flops, clock gates, 5% derates
and the locked uncertainties in), so the steps compare with each other. Each
step was run with ``FLOW_CORES=8`` in ``build/compact/tree``.

The steps, each on top of the one before:

- A: R30, release 1.3's flow settings at 70% (commit 2a8acf4).
- B: the second bank column stands level with the first column's banks 0, 2
  and 3 (``BANK_SECOND_COLUMN_SLOTS = 0 2 3``, commit 718c2f6 for the script).
  The three banks of the second column move from 86.40, 47.52 and 6.48 um to
  86.40, 32.40 and 6.48 um. The heights that they leave free form one corridor
  from 54.00 to 86.40 um across the column, in line with the first column's
  middle channel and bank 1, and with the crossbar's input registers in the
  spine. The lowest channel (28.08 to 32.40 um) lines up with the first
  column's too.
- C: B without release 1.3's power trades (``POWER_WEIGHT``,
  ``PERIOD_WEIGHT`` and the power recovery after the placement's repair), in a
  second tree, ``build/compact_np``, from an uncommitted copy of the patch
  with those three settings removed.
- D: B with ``ECO_REPAIR_DESIGN = 1`` (commit cf03ff2 for the script): the
  routed-design repair judges slew on parasitics extracted as sign-off
  extracts them, with the test enables' buffer trees in view. This is
  commit b30f1f8, the layout that R32 signs off.

.. list-table::
   :header-rows: 1

   * - global route (flow's figures)
     - A (R30)
     - B
     - C
   * - gcell edges over their adjusted capacity
     - 13, all on M6 in the second bank column
     - 1, on M6 at bank 5's north-east corner
     - 1, on M6 (the layer table counts 7)
   * - tightest area
     - (106.0, 50.2) um, 96%
     - (102.6, 37.6) um, 99%
     - (102.6, 35.3) um, 100%
   * - usage of M2 to M7
     - 20.5, 29.7, 35.8, 15.9, 23.3, 15.1%
     - 20.5, 29.4, 35.5, 15.8, 23.4, 15.3%
     - 21.0, 28.9, 34.9, 15.1, 23.4, 14.9%
   * - setup WNS at SS (ps)
     - +19.7
     - +28.8
     - +68.8
   * - hold WNS at SS and FF (ps)
     - +27.7, +10.1
     - +25.0, +10.2
     - +28.0, +10.1

B removes 12 of the 13 edges, leaving the one that release 1.3's own layout
also had, and gains 9.1 ps at global route, since the read words of the first
column no longer detour around bank 5. The estimated congestion over bank 5
is gone in the picture below. B was then taken to detailed routing: the router
closed with no violation, and the flow timed the extracted layout at +38.1 ps
setup at SS and +10.0 ps hold at FF.

.. image:: congestion_compact.png
   :alt: estimated congestion with the second column's banks level with the first column's banks 0, 2 and 3

Power trades
------------

B and C were each routed and given ``signoff run signoff/chz_compact.toml
--only slack,electrical,power,ir,clocks -j 6`` with an ``--out`` folder of its
own, one after the other (14 min each).

.. list-table::
   :header-rows: 1

   * - sign-off figures
     - B, release 1.3's power trades
     - C, without them
   * - setup at SS, hold at FF (ps)
     - +41.4, +9.8
     - +77.8, +7.4
   * - ``power_mw`` on the workload at TT
     - 63.091
     - 64.265
   * - logic (``power_mw`` less ``macro_power_mw``)
     - 22.877
     - 24.048
   * - clock network, registers, combinational (mW)
     - 3.83, 12.14, 6.91
     - 3.98, 12.36, 7.71
   * - cells placed
     - 47,766
     - 46,536
   * - SLVT share (flow's figure)
     - 2.8%
     - 1.3%
   * - electrical
     - 10 pins over the slew limit at SS, worst 0.337 ns
     - 20 pins over the slew limit at SS, worst 0.361 ns

The trades cost 36.4 ps of setup and save 1.17 mW, 1.9% of the block's power
and 4.9% of its logic. Both meet the outline's power goal of 69.2 mW. The
layout keeps the trades: its logic then stays within release 1.3's own bound
of 23.839 mW (85% of release 1.0's logic), which C misses by 0.21 mW. The
configuration holds it to that bound as a goal of its own. +41.4 ps at SS
is above release 1.4's +40.4 ps, and hold at FF is 2.4 ps better.

Slew of the test enables
------------------------

Both electrical failures lie on the buffer tree of ``scan_en``. In B an
``INVx1`` (``rebuffer554``, RVT) drives nine ``INVx4`` over about 15 um::

   Pin                                        Limit        Slew       Slack
   rebuffer10958/A                         0.320000    0.336942   -0.016942 (VIOLATED)

The functional and shift constraints both hold ``scan_en`` and ``scan_mode``
constant (``set_case_analysis``), so the flow's repairs never time the trees
behind them, while sign-off checks their slew in both modes. Releases 1.0 to
1.4 met the limit on those trees without a repair. The routed-design repair
stage extracts and times the layout, but with the router's own extraction,
which leaves out the via resistances, and under the case analysis. A first
check in that stage counted no pin over its limit, and neither did one on
sign-off's parasitics with the case analysis kept. With the case analysis
lifted, sign-off's parasitics gave the same ten pins, at 0.3368 ns on
``rebuffer10958/A``.

D makes the stage extract the routed layout as sign-off does (OpenROAD with
the kit's rules and the via resistances, one session a corner, as the hand-off
views' parasitics are extracted), lift the case analysis on the two test
enables, and give each driver over its slew limit a faster threshold of the
same size, which changes no wire. Only what that leaves goes to
``repair_design``. In D's log::

   [INFO FLW-0941] routed design: setup slack 41.4 ps, hold slack 9.6 ps
   [INFO FLW-0944] routed design: 10 pins over their slew limit, 0 over their capacitance limit
   [INFO FLW-0946] rebuffer554 from INVx1_ASAP7_75t_R to INVx1_ASAP7_75t_L
   [INFO FLW-0947] after the threshold swaps: 0 pins over their slew or capacitance limit
   [INFO FLW-0942] no violations, the routed design is handed on with no cell added or moved and no wire changed

A first form of D resized the driver with ``repair_design`` and padded two
hold endpoints inside the 10 ps margin. The router then left four opens on M1
at the changed cells after twelve rounds, so that form was dropped. The
timing repair now runs in this stage only when setup or hold is missed, as it
did before, since the stage left every layout with met timing unchanged. The
routed layouts of releases 1.0 to 1.4 do not set the option, and release 1.0's
routed DEF and netlist, rebuilt with these scripts, equal R24's digests
(``bc618d9c...`` and ``96ef6256...``).

.. image:: layout_compact.png
   :alt: routed cost-reduced outline

What failed or went unchecked
-----------------------------

- C's layout, tree and patch copy were not committed. Its figures rest on this
  record alone.
- B's and C's sign-off runs covered slack, electrical, power, IR drop and
  clocks only. D's whole sign-off is R32.
- The layout's power rests on the memories' typical-only views and the limits'
  fixed figures, so it is an estimate, as for every release.
