R26: the speed grade's changes, judged at placement
===================================================

R25 found release 1.3's miss at 833 ps to be one of sizing and threshold, in
a netlist synthesized for 1,000 ps and a layout whose placement and repairs
priced power and traded setup slack for it. R26 makes each change that this
suggests and judges it at placement, with the 833 ps constraints, the scan
flops, the clock gates, the 5% derates and the 30 ps setup uncertainty in, on
ideal clocks and estimated wires. Each figure below is the flow's own report of
the stage (``flow/report.tcl``, setup and hold at both corners), so the steps
compare with each other. The layouts were then taken to GDS, and the last one
through the sign-off.

The steps, each on top of the one before:

- A: release 1.3's netlist and flow settings, with the period of 833 ps in the
  constraints that placement and its repair read (R25's fresh placement).
- B: synthesis reads the same constraints, so the netlist is mapped for 833
  ps (44,038 cells, against 42,068), with release 1.3's flow settings
  (``build/m1``, a copy of the grade's tree with 1.3's flow settings).
- C: placement and repairs take release 1.0's defaults: no power priced
  (``POWER_WEIGHT``, ``PERIOD_WEIGHT``) and no power recovery after the
  placement's repair. This is ``derivative/fast.patch`` at commit cf4f4a1.
- D: 54 planned spare groups instead of the default 52, after C's sign-off
  failed the spare cell check (commit cbd97cb).

.. list-table::
   :header-rows: 1

   * - placement at 833 ps
     - A
     - B
     - D
   * - setup WNS at SS (ps), TNS, failing endpoints
     - +16.6, 0, 0
     - +16.0, 0, 0
     - +33.4, 0, 0
   * - hold WNS at SS and FF (ps)
     - +17.2, +1.7
     - +17.1, +2.5
     - +13.5, +1.9
   * - cells, cell area (um2)
     - 44,917, 7,664.1
     - 48,475, 7,901.3
     - 47,670, 8,086.3
   * - SLVT share
     - 2.1%
     - 4.2%
     - 2.3%

C's placement was not reported with ``flow/report.tcl`` before D replaced it,
and its routed figures are below. Hold at FF on ideal clocks is repaired after
the clock tree, as in every release, so the placement's figure only shows the
margin that the tree's repair starts from.

A alone already meets setup at placement. B keeps the same worst slack with
more cells and twice the SLVT, because synthesis for 833 ps builds faster
logic that the power recovery then trades back for power. C drops the trade,
and D, which only adds four spare groups to C, doubles the placed slack at a
smaller SLVT share, for 2.3% more cell area than B. Taken to GDS, B and D differ as they do at placement:

.. list-table::
   :header-rows: 1

   * - routed, extracted (flow's figures)
     - B
     - C (first sign-off)
     - D (R27)
   * - setup WNS at SS (ps)
     - +18.5
     - +20.9
     - +35.0
   * - hold WNS at FF (ps)
     - +8.8
     - +8.2
     - +7.2
   * - cells placed, cell area (um2), SLVT share
     - 50,934, 8,140.2, 2.5%
     - 50,003, 8,196.6, 3.1%
     - 49,798, 8,318.9, 2.4%
   * - sign-off setup at SS, hold at FF (ps)
     - not run
     - +24.8, +8.1
     - +40.4, +7.3
   * - ``power_mw`` on the workload at TT
     - 75.342
     - 76.084
     - 77.133

The power of B comes from the sign-off's power check alone (``signoff run
signoff/chz_fast.toml --only power`` in ``build/m1/tree``). Its logic draws
27.513 mW against D's 29.308, so the power trades of release 1.3 would save
1.8 mW at 1.2 GHz, and they cost 16.5 ps of routed setup slack, half of D's
margin. The grade keeps the slack, since its power lies 15 mW inside its goal. C and D differ only
in four spare groups, and their routed slack by 15.6 ps at sign-off: the
placement moves with the spares' places, and the repairs after it land on
other cells. D was kept because it is the grade's own layout, not for that
difference.

The threshold swaps, sizing and hold buffers are the flow's repair stages, the
same scripted stages as in every release. The flow's logs count what each did
in B and D:

.. list-table::
   :header-rows: 1

   * - repair
     - B
     - D
   * - after placement: cells resized (up, down, to another threshold), cones of
       logic rebuilt, hold buffers
     - 26,830 (8,351, 6,161, 12,318), 2,116, 31
     - none, 984, 700
   * - after the clock tree: buffers removed and inserted, cells resized (up,
       down, to another threshold), hold buffers
     - 59 and 2, 3,492 (204, 736, 2,552), 1,512
     - 573 and 477, 3,605 (215, 95, 3,295), 1,003
   * - after global routing: cells resized for hold, hold buffers
     - 204, 359
     - 240, 486
   * - power recovery after the placement's repair: cones rebuilt
     - 3,392
     - not run

B's placement repair resized more than half the cells to meet setup and price
power, and its power recovery rebuilt 3,392 cones with the slack left over. D
met setup at placement by rebuilding 984 cones and swapped thresholds only
after the clock tree, on 3,295 cells. No useful skew is scheduled in any
release: the tree builder balances the clocks, and the repairs work on the
data paths alone.

First sign-off
--------------

C's whole sign-off (``make fast-signoff`` at commit cf4f4a1, without
``--record``) passed every timing, layout, logic and deck check at 833 ps, and
failed two items:

::

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for chz_fast: run once with --record, and commit it
   SIGNOFF FAIL chz_fast (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   FAIL checks, log build/logs/checks.log
   spare_cells read build/checks/route/chz.def: 500 spare cells in 50 groups (1.00% of 50003 cells), 500 spare cells, fewer than 1% of the 50003 cells FAIL

The record check fails until a run with ``--record`` writes the grade's rows,
which R27 did. The spare check failed because timing repair at 833 ps placed
1,400 more cells than in release 1.3, so 500 spares fell below 1%. The own
checks after ``spare-cells`` in the ``checks`` target did not run in C's
sign-off. With ``SPARE_GROUPS = 54`` the bands' grids give 54 groups, 540
cells, 1.08% of 49,798 (R27). 53 planned groups gave 50 and 55 gave 57, since
each band rounds its share to a grid.

What was not measured
---------------------

Power was not measured at placement, since only the sign-off's power check
takes the workload's activity, and A was not routed. B's layout was not signed
off. Each step ran once at a fixed thread count, so the spread of the routed
slack between placements was seen only between C and D.
