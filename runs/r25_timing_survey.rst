R25: release 1.3 timed at 833 ps
================================

The 1.2 GHz speed grade keeps the function of release 1.3 and runs ``clk_dsp``
at 833 ps. R25 timed 1.3 at that period without changing it. The inputs were
the routed layout ``chz_lp`` of R23, built from the files of commit ca9dc92
(``build/lp``), and a fresh placement of 1.3's synthesized netlist. Both were
timed at the slow corner against 1.3's functional constraints with
``set dsp_period 833`` in place of 1000 and no other change. The routed layout
was timed with its propagated clock tree and the slow extracted parasitics
(``6_final_slow.spef``), and the placements with ideal clocks and wires
estimated from the placement. The run was made at commit cf4f4a1 with
uncommitted changes.

The routed layout misses by 96.9 ps at 225 endpoints. Every failing path runs
from a register to a register through 8 to 24 cells, and 167 of them pass
through full or half adders. Wire delay is under 1% of their delay. 176 of the
225 endpoints already fail in 1.3's own placement, which was repaired for
1,000 ps, and a placement of the same netlist repaired at 833 ps meets setup
with 16.6 ps to spare. On the routed layout, SLVT cells on the failing paths
alone bring the worst slack to -9.5 ps.

Runs
----

The fresh placement was made in ``build/survey/tree``, a copy of the files of
``build/lp/tree`` with a ``build`` link of its own to ``build/survey/work``.
``set dsp_period 1000`` became 833 in its ``constraints/chz_func.sdc``, which
is the only file of the copy that gives the flow its period. The copy's
``design.json`` still gives 1.0 ns, which only the testbench target reads. 1.3's
``build/synth`` was copied into ``build/survey/work/synth``, and the placement
ran as ``make place FLOW_CORES=4 -o build/synth/chz.v -o build/synth/inputs.sha``
in 1 min 59 s. Its log shows the netlist copied into the flow and no synthesis
step, and the flow's ``1_2_yosys.v`` is byte for byte 1.3's netlist (sha256
``b21ce79f...``). The placement's repair and its power recovery ran as in 1.3,
against the 833 ps constraints.

Each layout was then timed by ``make timing-survey`` on 4 threads, one run at
a time:

::

   make timing-survey SURVEY_DATABASE=build/lp/work/flow/results/asap7/chz/base/6_final.odb \
     SURVEY_SPEF=build/lp/work/flow/results/asap7/chz/base/6_final_slow.spef \
     SURVEY_SDC=build/survey/chz_func_833.sdc SURVEY_DIR=build/survey/route
   make timing-survey SURVEY_DATABASE=build/survey/work/flow/results/asap7/chz/base/3_place.odb \
     SURVEY_SPEF= SURVEY_SDC=build/survey/tree/constraints/chz_func.sdc SURVEY_DIR=build/survey/place
   make timing-survey SURVEY_DATABASE=build/lp/work/flow/results/asap7/chz/base/3_place.odb \
     SURVEY_SPEF= SURVEY_SDC=build/survey/chz_func_833.sdc SURVEY_DIR=build/survey/lp_place
   python3 scripts/timing_survey.py --folder build/survey/route --compare build/survey/place
   python3 scripts/timing_survey.py --folder build/survey/route --compare build/survey/lp_place

The surveys took 23, 5 and 20 s. ``scripts/timing_survey.tcl`` writes every
endpoint's setup slack, the worst path of each failing endpoint in full, and
the estimate below. ``scripts/timing_survey.py`` reads them. The third survey,
of 1.3's own placement, separates what the placement left from what the clock
tree and routing added. The script stops with exit 1 on an input that it cannot
read, and make then fails:

::

   timing survey: build/lp/work/flow/results/asap7/chz/base/6_final_missing.spef cannot be read
   timing survey: exit 1, log build/survey/fail_spef/survey.log FAIL
   timing survey: build/survey/missing.odb cannot be read
   timing survey: exit 1, log build/survey/fail_database/survey.log FAIL

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure at SS, 833 ps
     - 1.3 routed (R23)
     - 1.3's placement
     - fresh placement at 833 ps
   * - setup WNS (ps)
     - -96.9
     - -116.6
     - +16.6
   * - setup TNS (ps)
     - -5,442.6
     - -6,583.8
     - 0
   * - failing endpoints, of 24,055
     - 225
     - 217
     - 0
   * - hold WNS at SS (ps), failing endpoints
     - +26.0, 0
     - +17.3, 0
     - +17.2, 0
   * - standard cells (taps, fill and end caps left out), SLVT share
     - 48,602, 3.6%
     - 45,806, 3.9%
     - 44,917, 2.1%

Hold at SS is the same +26.0 ps as in R23's sign-off at 1,000 ps. Endpoints by
setup slack, in bins of 20 ps:

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - 1.3 routed
     - 1.3's placement
     - fresh placement
   * - -120 to -100
     - 0
     - 7
     - 0
   * - -100 to -80
     - 5
     - 5
     - 0
   * - -80 to -60
     - 13
     - 19
     - 0
   * - -60 to -40
     - 23
     - 24
     - 0
   * - -40 to -20
     - 66
     - 62
     - 0
   * - -20 to 0
     - 118
     - 100
     - 0
   * - 0 to 20
     - 245
     - 177
     - 14
   * - 20 to 40
     - 365
     - 312
     - 246
   * - 40 to 60
     - 502
     - 371
     - 274
   * - 60 to 80
     - 503
     - 487
     - 327
   * - 80 to 100
     - 535
     - 525
     - 341
   * - 100 and more
     - 21,680
     - 21,966
     - 22,853

Failing endpoints
-----------------

The unit of an endpoint is the first level of its name. A path is of the first
class in this order that fits it: port (an input or output port at either end),
clock-gate enable, macro input, memory to register (a memory starts it), unit
to unit, and inside a unit. On the routed layout:

.. list-table::
   :header-rows: 1

   * - unit
     - endpoints
     - WNS (ps)
     - TNS (ps)
     - register groups
   * - ``u_rot``
     - 97
     - -95.7
     - -2,981.1
     - ``iteration[*].x`` 24, ``iteration[*].y`` 24, ``accumulator[*].phase``
       16, ``quotient_x`` 7, ``quotient_y`` 6, ``x0``, ``y0`` and ``y3_upper``
       4 each, ``x3`` 3, ``x2`` and ``y2_upper`` 2 each, ``x1`` 1
   * - ``lane[*]``
     - 69
     - -79.8
     - -1,453.6
     - ``dump`` 33, ``acc`` 19, ``preadd`` 14,
       ``u_mult.result[*].kept.saved`` 3, with 20 in lane 8 and 10 in lane 12
   * - ``u_sbuf``
     - 43
     - -35.2
     - -567.6
     - ``bank[*].data`` 25, the queues' ``want`` 12, ``ring_row`` 5 and
       ``bank`` 1
   * - ``u_hbd``
     - 11
     - -37.9
     - -204.3
     - ``pair[*]`` 8, ``quotient`` 2, ``level2_4`` 1
   * - ``u_sched``
     - 5
     - -96.9
     - -235.7
     - ``swap_difference`` 3, ``up_col[*]`` 2

.. list-table::
   :header-rows: 1

   * - class
     - endpoints
     - WNS (ps)
     - TNS (ps)
   * - inside a unit
     - 198
     - -96.9
     - -4,312.2
   * - unit to unit (``u_regs`` to ``u_rot`` 16, ``u_hbd`` to ``u_rot`` 8,
       ``u_sched`` to ``u_sbuf`` 3)
     - 27
     - -95.7
     - -1,130.1
   * - memory to register, port, clock-gate enable, macro input
     - 0
     -
     -

No endpoint of ``u_fmt``, ``u_cst``, ``u_xbar`` or ``u_regs`` fails, nor any
output port. 1.3's own placement fails at 217 endpoints (``u_rot`` 80,
``lane[*]`` 75, ``u_sbuf`` 42, ``u_hbd`` 14, ``u_sched`` 4 and ``u_cst`` 2), all
of them register to register. Of the routed layout's 225,
176 fail there too, and the median slack moves by +1.0 ps from placement to
route (-42.3 to +56.1 ps). In the fresh placement the same 225 endpoints have
+17.1 to +215.2 ps (median +68.2).

Worst paths
-----------

The worst path of each class on the routed layout, in ps. Cell delay is the sum
of the cells' arcs from the launch register on, and wire delay the sum of the
net delays. Skew is the launch clock's arrival less the capture clock's, so a
positive skew costs setup, and the reconvergence credit returns the derate on
the clock path that both share.

.. list-table::
   :header-rows: 1

   * - figure
     - inside a unit
     - unit to unit
   * - path
     - ``u_sched.slot_first[15]`` to ``u_sched.swap_difference[31]``, the
       subtraction of the swap compare
     - ``u_regs.fcw[1].word[0]`` to ``u_rot.accumulator[1].phase[31]``, a
       frequency word into a phase accumulator
   * - slack
     - -96.9
     - -95.7
   * - cell delay, wire delay
     - 853.2, 2.8
     - 852.2, 4.3
   * - launch clock, capture clock, skew
     - 255.6, 215.4, 40.2
     - 252.9, 212.2, 40.7
   * - reconvergence credit, skew less the credit
     - 32.6, 7.6
     - 28.1, 12.6
   * - setup time
     - 36.5
     - 29.4
   * - logic depth (buffers and inverters)
     - 18 (2), 15 of them full adders
     - 24 (3)
   * - cells by threshold, L, R, SL
     - 14, 5, 1
     - 6, 5, 15
   * - load driven, of which wire (fF)
     - 31.7, 3.4
     - 38.3, 6.5

Over all 225 failing paths, wire delay is 0.7% of cell and wire delay, the wire
is 22.7% of the capacitance that the paths drive, and the logic is 8 to 24
cells deep (median 15), of which 17.8% are buffers and inverters. 167 paths pass
through full or half adders, 87 of them through five or more. Every failing
path has a launch clock later than its capture clock, by 27.2 to 53.7 ps
(median 40.9), or 1.4 to 36.9 ps (median 19.5) less the reconvergence credit.
The worst path of 1.3's own placement is ``u_rot.accumulator[0].phase[0]`` to
``phase[27]``, 18 cells deep, with 872.7 ps of cells and 6.1 ps of wire.

SLVT and sizing
---------------

The estimate changes cells on the failing paths and times the paths again in
the same session, on the database in memory, which is never written. For each
failing endpoint, every standard cell of its worst path, the launch and capture
registers included, is swapped to its SLVT twin (``replace_cell``), and the path
is timed again through the same pins. Then each cell is also moved one drive
strength up within its family, skipping the sizes that the flow's dont-use
list bars, and the path is timed once more. The cells are put back before the
next path. Wires keep their extracted parasitics, the clock tree is not
touched, and the larger cells are not legalized. A second pass makes the same
changes on every failing path at once. The worst path before and after:

::

        3    1.5   41.4   96.1  351.7 v u_sched.slot_first[15]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
        1    1.7   61.7   56.3  459.2 v _075525_/CON (FAx1_ASAP7_75t_R)
        1    1.1   44.6   30.7 1111.2 ^ _075555_/Y (XNOR2xp5_ASAP7_75t_L)
                               1111.4   data arrival time
                                -96.9   slack (VIOLATED)

        3    1.6   28.2   54.2  309.8 v u_sched.slot_first[15]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_SL)
        1    1.9   54.4   33.1  383.1 v _075525_/CON (FAx1_ASAP7_75t_SL)
        1    1.2   42.8   23.9  898.1 ^ _075555_/Y (XNOR2xp5_ASAP7_75t_SL)
                                898.3   data arrival time
                                131.1   slack (MET)

.. list-table::
   :header-rows: 1

   * - routed layout, slack (ps)
     - inside a unit
     - unit to unit
     - every failing path at once
   * - as laid out
     - -96.9
     - -95.7
     - WNS -96.9, 225 failing
   * - SLVT, the same path
     - +131.1
     - +56.6
     -
   * - SLVT, the endpoint's worst path
     - +121.7
     - +31.1
     - WNS -9.5, TNS -9.5, 1 failing (``u_rot.quotient_x[16]``), hold at SS
       +8.6
   * - SLVT and one size up, the same path
     - +136.4
     - +153.0
     -
   * - SLVT and one size up, the endpoint's worst path
     - +118.4
     - +115.0
     - WNS -24.0, TNS -27.3, 2 failing, hold at SS +10.5
   * - cells on the path, made SLVT, made one size larger
     - 20, 19, 5
     - 26, 11, 17
     - 1,494 cells, 1,195 made SLVT, 1,425 changed with the size step

Path by path, SLVT alone closes 224 of the 225 endpoints, and SLVT with one
size up closes 223. At once, the 1,195 cells made SLVT would raise the SLVT
share from 3.6% to 6.1%, against the limit of 25%. The one endpoint left,
``u_rot.quotient_x[16]``, fails on a path that the estimate leaves as it is.
Its worst path has +95.5 ps once made SLVT, while the endpoint still has
-9.7 ps. A size up on
top of SLVT makes the joint result worse, not better. On 1.3's own placement the
same estimate closes all 217 endpoints path by path, and at once (1,042 cells)
it gives WNS +0.9 ps with none failing.

Causes
------

Logic depth alone does not make 1.3 miss. The failing paths are deep, and many
are carry chains of ``FAx1`` cells, which have no larger size. Yet the same
netlist meets 833 ps after a placement repaired at that period, with 16.6 ps to
spare on ideal clocks and estimated wires. Wire is not the cause either. Wire
delay is 0.7% of the failing paths' delay, and the endpoints fail already in
1.3's placement by about what they fail by after routing. The clock tree costs
the failing paths a skew of 19.5 ps (median) after the reconvergence credit.
The miss is one of sizing and threshold. 1.3 was placed, repaired and traded for
power against a 1,000 ps clock, and SLVT on its failing paths alone takes the
routed layout from -96.9 to -9.5 ps at an SLVT share of 6.1%. The placement
repaired at 833 ps got there with fewer cells (44,917 against 45,806) and less
SLVT (2.1% against 3.9%) than 1.3's placement.

Not measured
------------

The fresh placement was not taken through the clock tree or routing, so its
16.6 ps have not been set against the skew that a tree would add. None of the
project's checks, nor equivalence, ran on it. The SLVT and sizing figures are
estimates of the timer alone. The cells were not legalized or routed, and
their power and leakage were not reckoned. Hold was timed at SS alone. With
every failing path made SLVT it falls to +8.6 ps at SS, and at FF, where 1.3
holds +7.9 ps (R23), it was not timed. Only each endpoint's worst path was
changed. The figures are the place-and-route tool's timing, and the sign-off
command was not run. No port, clock-gate enable, memory or macro-input path
fails at 833 ps in either layout, so those classes have no worst path here.
