R3: first pass to GDS at 14 lanes
=================================

The full design at 14 lanes (commit d536cc2 for the RTL, the flow of commit
16b75fe) was taken from synthesis through placement, clock tree, global and
detailed routing, the ECO stage, fill and the GDS merge. The whole flow takes 3
to 4 minutes on 8 threads, and repeated runs give the same DEF. The figures
below are the flow's own, in the functional mode, in ps.

.. list-table::
   :header-rows: 1

   * - stage
     - parasitics
     - WNS at SS
     - hold at SS / FF
     - cells
     - cell area (um2)
     - utilization
     - SLVT
   * - placement
     - estimated, ideal clocks
     - +106.9
     - +15.3 / +2.5
     - 45,703
     - 7,947
     - 56.9%
     - 1.6%
   * - clock tree
     - estimated
     - +73.4
     - +22.8 / +9.4
     - 49,501
     - 8,326
     - 58.7%
     - 1.4%
   * - global route
     - global route
     - +77.3
     - +25.7 / +10.0
     - 50,474
     - 8,411
     - 59.1%
     - 1.4%
   * - final
     - extracted
     - +85.8
     - +24.0 / +8.5
     - 50,474
     - 8,411
     - 59.1%
     - 1.4%

Global routing left 2 gcell edges over the bank columns one track above their
adjusted capacity, with free tracks beside them, and detailed routing ended
with no violation. M6 and M7 have a capacity adjustment of 0.15 instead of
0.25, since M6 is the only horizontal layer over the bank columns. This brought
the edges over capacity from 8 to 3 before repair.

The timing and layout checks of the sign-off command then passed on this
layout (14 of 14 that ran), with setup +89.6 ps at SS and hold +8.6 ps at FF in
both modes. The first run of the logic, deck and project checks failed:

::

   FAIL  crossings    3 of 4 items passed, 117 s
           fail unlisted/func: 79 crossings with no [[crossing]] entry:
           u_regs.acknowledge (clk_dsp) to u_regs.acknowledge_sync.first_stage (clk_cfg), ...
   PASS  lvs          7 of 7 items passed, 257 s
   PASS  rtl          6 of 6 items passed, 294 s
   FAIL  drc          3 of 4 items passed, 683 s
           fail rule/M6.W.2: 188 of 'Max. vertical width of M6 : 640nm' at (110.46, 69.71) ...

The goals and record checks also failed in that run, because they need the
bench's figures and a recorded run, which a run of those groups alone does not
have.

**Crossings.** The register port's request and acknowledge levels, its held
command and its read-return word were not listed. They were entered under
synchroniser and qualified schemes with their reasons (commit 38b2278).

**M6.W.2.** Every marker was a 54 nm by 1,536 nm M6 shape under an M8 strap. M7
carries no straps, so M5 reaches M8 by via stacks through M6 and M7, and
pdngen drew each intermediate M6 pad as tall as the 1.6 um M8 strap. The stacks
are now limited to four rows of cuts (commit 92a0f13), which keeps the pads
under 640 nm. The static IR drop rose from 1.10% to 1.80% with the fewer vias,
against the limit of 2%.

Hold buffers are about 10% of the cells (5,072). About 2,300 of them end at
scan inputs, where one flop's output feeds the next flop's scan input across
clock leaves, and about 700 at memory pins. Stitching the chains in clock-leaf
order would remove most of the first group. This was not done.

``placement.png`` and ``congestion.png`` beside this record show the placed
layout and its RUDY congestion estimate, drawn by ``make placement-picture``
from the placement of commit 92a0f13, whose flow differs from this run's only
in the power grid's via stacks, and reduced with
ImageMagick's ``convert -resize 560x -colors 64``. The estimate is highest in
the spine between the second bank column and the lane array, and in the
channel in front of the coefficient store's pins.
