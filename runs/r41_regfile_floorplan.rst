R41: the register-file derivative measured, its outline and floorplan
=====================================================================

R41 measured release 1.6's design on the kit's two-port register files and
decided the outline and floorplan of release 1.7. It is a series of five
layouts in the tree ``build/rf/tree``, each from synthesis or the floorplan to
global route or further, with ``make rf-TARGET FLOW_CORES=8``. The first four
ran on the working files after commit 7ff9649, before the settings that they
tried were committed; the fifth is the layout of commit 34bc57c, which R42
signed off. Each layout took about four minutes from the netlist to global
route and eight to the GDS.

.. image:: placement_rf.png
   :alt: placement of release 1.7: the store's two stacks in the south-west corner, four bank columns facing in pairs, the spine and the lane array

.. image:: congestion_rf.png
   :alt: global-route congestion of release 1.7's placement

The pictures are those of the fifth layout, drawn by ``make rf-placement-picture``
and reduced with ImageMagick's ``convert -resize 560x -colors 256``.

Measurement and outline
-----------------------

The first synthesis of the patched RTL gave 42,322 cells (release 1.6: 42,045)
and 7,671.5 um2 of cells after the scan swap. After the review's fix of one
clock gate for each port (RF-1 in the Design review), the netlist has 42,076
cells and 7,655.5 um2. The macros take 2,902.6 um2 against 4,084.2 um2.

.. list-table::
   :header-rows: 1

   * - netlist
     - utilization
     - core (um)
     - die (um2)
   * - first, one gate a wrapper
     - 70.0%
     - 149.850 x 101.520
     - 16,317.4, over the goal of 16,300
   * - first
     - 70.2%
     - 149.418 x 101.520
     - 16,271.6
   * - with a gate a port
     - 70.0%
     - 149.634 x 101.520 (estimated)
     - about 16,295, 5 um2 inside the goal
   * - with a gate a port
     - 70.2%
     - 149.202 x 101.520, 376 rows
     - 16,248.8

``FLOORPLAN_UTILIZATION`` is therefore 0.702. The core's aspect ratio is
1.470, the die's 1.451. The floorplan check of the placed layout reads
70.62% with the real taps and ties, within 69% to 71%.

Floorplan decisions
-------------------

.. list-table::
   :header-rows: 1

   * - layout
     - placement setup (ps)
     - global route: edges over capacity, setup (ps)
     - outcome
   * - A: four columns, each with a store quarter at its north end and two
       banks below (one in the last), at 70%
     - +23.8
     - 311 tracks on 300 edges after the router's passes, from 485 on 450
     - stopped at global route
   * - B: four columns of two, two and two banks and bank 6, facing in pairs;
       the store in two stacks in the south-west corner; at 70.2%
     - +50.9
     - 16, +15.2
     - 885 spacing faults on M4 after detailed routing
   * - C: B with column 2 moved east by two sites
     - 
     - 26, 
     - routed clean, whole sign-off FAIL on ``power_mw`` 77.106
   * - D: C with a clock gate for each port
     - 
     - 17, +13.8
     - routed clean, whole sign-off with power 64.101 mW
   * - E: D with the hold strips sized without the tied mask pins
     - +22.9
     - 25, +23.9
     - routed clean, signed off in R42

Layout A put the columns' macros almost from the south edge to the north, with
2 um to spare in each of the first three columns. Everything that crosses from
the west band to the spine then has M6 alone over 95 um of each column, and
the congestion estimate was hottest over every macro. The columns need
corridors, so the store left them.

Layout B gives each column two banks at its ends, which leaves a corridor of
29.04 um across every column, and faces the columns in pairs across one
channel, which saves a channel's width against four columns facing east. The
bands put the logic at 86% of its area at one density:

.. list-table::
   :header-rows: 1

   * - band
     - B: width (um), density
     - E: width (um), density
   * - west
     - 31.968, 57.1%
     - 33.858, 58.6%
   * - each bank column
     - 15.498, 47.5 to 63.4%
     - 14.202, 48.3 to 61.5%
   * - spine
     - 10.206, 73.6%
     - 10.800, 69.7%
   * - lanes
     - 44.604, 79.3%
     - 47.088, 74.3%
   * - core
     - 149.418, 65.0%
     - 149.202, 63.7%

Densities are placed cell area over free row area after the placement's
repair, from ``make rf-density-report``. The 16 edges over capacity of B lay on
M6 in the gcell column at x = 55.9 um, column 1's pin edge, beside the
corridor, where the read words of columns 0 and 1 turn toward the spine.

Detailed routing of B left 885 faults, all on M4 at x = 74.46 to 74.57 um, the
pins of banks 4 and 5 in column 2 (``Metal Spacing``, ``EOL``, ``Corner
Spacing`` against the macro's obstruction and its own supply rails). Column
2's pins had an M5 track 8 nm inside their outer edge, and column 0's, which
had no fault, one 20 nm inside. The unmirrored columns and the store had none. The floorplan now moves a mirrored column east by whole
sites until no M5 track lies less than 16 nm inside its pin edge, which moved
column 2 by two sites (layout C), and the router left no violation.

The whole sign-off of C failed only its power goal: 77.106 mW, of which 22.77
in the logic, against the limit of 69.2 mW. The review had found why (RF-1):
the Liberty charges 1.345 pJ on each edge of each clock pin, and one gate drove
both pins of every macro in every access. Layout D gives each port its own
gate, and its whole sign-off read 64.101 mW (logic 23.075 mW), with setup
+27.2 ps and hold +6.6 ps, and failed only the record check against C's
figures.

The review's other serious finding (RF-2) was the squeeze of the lanes. The
hold strips counted the 64 write-mask pins of each macro, which the wrappers
tie high and which take no buffer. Sized for the other inputs (1.512 um for a
bank, 1.944 um for a store quarter), the columns shrink from 15.498 to
14.202 um, and the lanes gain 2.5 um (layout E), with setup at global route
+23.9 ps against +13.8 ps. E has 25 edges over capacity on M6, each by one
track, 13 of them over the store's east stack, where the west band's outputs
cross toward column 0, and the rest at column 1's and 3's pin edges. The
router cleared all of them, and E's final report read +30.85 ps of setup.

The floorplan check of E passed, and it failed on a copy of E's plan that
planned bank 2 and store quarter 2 mirrored (``macro places and
orientation: ... is N, planned FN``, exit 1).

What was not done
-----------------

Layout A was stopped at global route, so its setup after the tree and its
routing were not measured, and its pictures were not kept. Bank 6 north of
the store, which the review proposed to drop the fourth column, was not tried.
The overflow of E was judged acceptable because each edge is one track over
and the router clears it; it was not brought to zero.
