R9: spare cells
===============

A logic fix after tape-out can be made in the metal layers alone only with
cells already in the base layers. The layout had none. A hook after global
placement (``flow/spares.tcl``, commits b7cf6ea to 3323afd) now adds 500 spare
gates in 50 groups of ten: two each of ``INVx2``, ``NAND2x1``, ``NOR2x1`` and
``BUFx2``, one ``AOI21x1`` and one ``OAI21x1``, all LVT, with a ``TIELOx1`` of
the group's own on every input and no output connected. The groups are shared
out over the logic bands by row area on a grid of about 16 by 17 um: 15 in the
west band, 7 in the spine and 28 in the lane array. The hook finds each group's
place from the database alone (rows, blockages, fixed cells, the bands of the
floorplan and the cells that global placement left), taking the emptiest free
span within a third of its grid cell. The spares are FIRM and dont_touch, so
the clock tree, timing repair and the ECO step leave them alone. The kit has no
multiplexer outside the flow's dont-use list. The integration notes list the
set and its names, and ``make spare-cells`` fails unless every group is whole,
placed, tied to its own net and free at its outputs.

The change ran alone through routing, and the sign-off command's timing,
layout and logic groups ran on it
(``--only slack,routing,placement,size,lvs,structure,equiv``, then
``drc,antenna,grid`` and ``clocks,electrical``), and all passed. The "before"
column is a build of commit 3dc8247, whose routed DEF equals that of R5.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - with spares
   * - utilization at the start of placement
     - 56.09%
     - 56.09% (56.30% with the spares' 44.5 um2, which come later)
   * - cells, utilization after placement
     - 45,716, 56.9%
     - 46,255, 57.1%
   * - cells, cell area, routed
     - 50,163, 8,367.0 um2
     - 50,780, 8,424.0 um2
   * - SLVT share
     - 1.40% (702 cells)
     - 1.38% (700 cells)
   * - legalizer's total displacement
     - 8,055 um
     - 8,080 um
   * - setup at SS: placement, tree, global route, final (flow)
     - +104.3, +77.5, +78.0, +86.9 ps
     - +105.5, +68.2, +71.0, +77.2 ps
   * - setup at SS, hold at FF (sign-off)
     - +90.5, +6.5 ps
     - +79.7, +6.4 ps
   * - clock slew at TT (sign-off)
     - 55.1 ps
     - 58.8 ps
   * - global route overflow, first pass
     - 1,274
     - 1,332 (0 after repair)
   * - detailed route: wire, vias, violations
     - 297,588 um, 466,970, 0
     - 298,069 um, 467,592, 0

The worst setup path stayed the rotator's gain adder, with no spare on it. It
lost 10 ps because the clock tree was built again on the changed placement and
clocked the capturing register 5.9 ps earlier. The clock slew rose the same
way, at the leaf of a memory in bank column 1 with no spare near it; the
memory leaf buffers of R7 remove that load. No metal-only change that uses a
spare was tried.

Placement hole in the west band
-------------------------------

The placed and routed pictures show an empty oval about 15 um across near
(27, 89) um, north of the coefficient store. It is already there after global
placement. The rotator rings it: its 20-stage pipeline runs as a horseshoe, with
stages 0 to 3 at the south, iterations 3 to 8 up the west edge, 9 to 14 along
the north, and the gain adder at the north-east towards the SC-QAM buffer. Both
ends of the pipeline are pulled east, and no net pulls a cell into the middle.
There is no blockage, region or halo there. The band north of the store holds
cells at a density of 0.45 against the placer's target of 0.62, so the space is
left empty.

The hole does not lengthen the front end's wires. Two nets cross it, with
69 um of half-perimeter length (0.03% of the total), and the rotator's worst
path lies inside a patch of 8 by 7 um with wire loads of 2 fF or less. Nothing
was changed for it. Three spare groups now lie in it, beside the unit with the
block's worst setup path. The sample input wires run from the west-edge pins to
input buffers beside the halfband, 75 um on average and 98 um at most, which
has no bearing on the hole and was left as it is. The sample input had 228 ps of
setup slack at SS against its budget on the layout of R5 (views run of the
integration notes).
