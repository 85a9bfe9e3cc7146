R30: release 1.3's design at 70% starting utilization
=====================================================

R30 measured what a core sized for 70% utilization at the start of placement
does to release 1.3's design before anything else was changed. It is the
reason for every change of R31. The tree ``build/compact/tree`` was laid out
from commit 2a8acf4 by ``make compact-tree``: release 1.3's patch, then
``derivative/compact.patch``, which at that commit set
``FLOORPLAN_UTILIZATION = 0.70``, dropped release 1.0's core and pin places,
took the pin order of release 1.0 (``PIN_ORDER``) and set the ID's layout
revision to 4. Every other flow setting was release 1.3's, power trades in
placement and repairs included. The run was ``make compact-synth``, ``make
compact-grt FLOW_CORES=8``, then ``make compact-place-check``, ``make
compact-placement-picture`` and ``make compact-timing-survey
SURVEY_DATABASE=build/flow/results/asap7/chz/base/3_place.odb SURVEY_SPEF=``.
Synthesis gave 42,059 cells, nine fewer than release 1.3's netlist, since only
the ID constant differs. Placement to global route took 2 min 20 s.

The design fits. Placement meets setup with 23.8 ps to spare on ideal clocks,
and global routing left 13 gcell edges on M6 one track over their adjusted
capacity, every one with free tracks, all of them in the second bank column
over its middle bank. The density script of this run was added later as
``make density-report`` (commit eca2d2a) and read this run's saved placement,
log and congestion report. Given a log without the router's final congestion
table, it stops with ``density report: FAIL inputs`` and exit 1.

.. image:: placement_compact_r30.png
   :alt: placement at 70%: store at the south-west, two bank columns, the spine and the lane array

Outline
-------

``flow/floorplan.py`` derives the outline as for release 1.0, from 7,641.1
um2 of cells after the scan swap, 62.4 um2 of tap cells (estimate) and 4,084.2
um2 of macros.

.. list-table::
   :header-rows: 1

   * - quantity
     - release 1.3 (56%, core of 1.0)
     - R30 (70%)
   * - core
     - 179.334 x 118.800 um, 440 rows
     - 159.084 x 105.840 um, 392 rows
   * - die
     - 183.654 x 123.120 um, 22,611.5 um2
     - 163.404 x 110.160 um, 18,000.6 um2 (-20.4%)
   * - aspect ratio of the core
     - 1.510
     - 1.503
   * - utilization at the start of placement (floorplan check)
     - 55.48%
     - 70.10%, allowed 69 to 71%
   * - logic bands against their areas
     - 103%
     - 99%

Bands, macro columns and channels
---------------------------------

.. list-table::
   :header-rows: 1

   * - band
     - width at 56% (um)
     - width at 70% (um)
     - placed density at 56%
     - placed density at 70%
   * - west (halfband, rotator, store)
     - 47.520
     - 43.308
     - 43.6%
     - 60.7%
   * - first bank column
     - 25.380
     - 25.380
     - 33.5%
     - 40.3%
   * - second bank column
     - 25.380
     - 25.380
     - 40.1%
     - 51.3%
   * - spine (crossbar, scheduler)
     - 14.958
     - 11.988
     - 37.1%
     - 64.8%
   * - lane array
     - 65.232
     - 52.272
     - 51.9%
     - 70.1%
   * - east (formatter)
     - 0.864
     - 0.756
     - 17.0%
     - 33.1%
   * - core
     - 179.334
     - 159.084
     - 45.2%
     - 61.9%

Density is the placed cell area over the row area that the macros leave in the
band, after the placement's repair. The bank columns keep their width, which
their banks, halos, hold strips and 4.32 um channel set, so the logic bands
lose all of the 20.25 um. The spine and lane array lose 20% of their width and
become the densest bands.

The bank columns keep their spacing rule, four banks in the first column and
three in the second, evenly spread between the south gap of 4.32 um and the
north edge. The core is 12.96 um lower, which narrows the channels:

.. list-table::
   :header-rows: 1

   * - channels between banks (um)
     - release 1.3
     - R30
   * - first column, north to south
     - 8.64, 10.80, 8.64
     - 4.32, 6.48, 4.32
   * - second column, north to south
     - 25.92, 23.76
     - 17.28, 19.44

The second column's middle bank (bank 5) stands at 47.52 to 69.12 um, across
the first column's middle channel (54.00 to 60.48 um) and half of each bank
beside it.

Lane strips and slice columns
-----------------------------

Each lane strip has 28 rows (7.56 um) against 31 (8.37 um) in release 1.3, and
the slice columns move west with the narrower array. Every one of the 2,156
slice registers is at its site (0.000 um).

.. list-table::
   :header-rows: 1

   * - slice column, west edge (um)
     - release 1.3
     - R30
   * - crossbar older, newer
     - 119.016, 122.148
     - 108.216, 114.804
   * - operand low, high
     - 127.062, 130.194
     - 117.936, 121.068
   * - pre-adder, product, accumulator
     - 136.404, 161.352, 170.154
     - 127.062, 142.668, 152.118

The lane strips fill evenly at 70%: from lane 0 at the north, 70 71 70 70 70
70 70 71 69 71 70 70 70 70% (69.2% to 71.0%), where release 1.3's strips ranged
from 42% to 61%.

Pins
----

The pins keep release 1.0's edges and order, one slot each, spread over each
group's range on the new edges.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - span (um)
     - median pitch (um)
   * - west, sample input
     - 25
     - 54.060 to 104.748
     - 2.160
   * - east, OFDM and SC-QAM outputs
     - 68
     - 5.484 to 104.556
     - 1.440
   * - north, register port and clocks
     - 83
     - 45.516 to 108.300
     - 0.768
   * - south, scan
     - 34
     - 49.552 to 158.096
     - 3.264

Timing at placement
-------------------

::

   45932 standard cells, 1.3% SLVT
   setup WNS 23.8 ps, TNS 0.0 ps, 0 failing endpoints of 24055; hold WNS 13.6 ps, TNS 0.0 ps, 0 failing
   worst endpoints: lane[3].u_lane.preadd[15]$_DFF_P_/D 23.8, lane[12].u_lane.preadd[15]$_DFF_P_/D 28.4,
     u_sched.swap_low[15]$_DFF_P_/D 31.7, u_rot.quotient_x[16]$_DFF_P_/D 33.8, u_hbd.quotient[15]$_DFF_P_/D 35.6
   no endpoint fails setup

No endpoint fails, so there is no failing unit or class to count. The worst
are the lanes' pre-adders, the scheduler's swap subtraction, the rotator's
quotient and the halfband's quotient, the same register-to-register paths that
lead in release 1.3. After the clock tree and its repair, global route timed
setup at +19.7 ps at SS and hold at +27.7 ps at SS and +10.1 ps at FF (the
flow's own report), against +46.0, +27.7 and +10.3 ps for release 1.3.

Global route
------------

::

   [INFO GRT-9010] 13 gcell edges exceed the adjusted capacity by 13 tracks; all have free tracks.
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M6              309319         72104           23.31%             1 /  0 / 13
   [INFO GRT-9011] Tightest area (106.0, 50.2) (108.3, 52.4) um: 96% of what detailed routing can fill

.. list-table::
   :header-rows: 1

   * - usage by layer
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - release 1.3
     - 14.3%
     - 23.0%
     - 26.8%
     - 12.2%
     - 15.6%
     - 12.1%
   * - R30
     - 20.5%
     - 29.7%
     - 35.8%
     - 15.9%
     - 23.3%
     - 15.1%

All 13 edges lie in the second bank column, between 54.7 and 64.4 um, over
bank 5 or at its edges (release 1.3 had one such edge). The nets named there
are the read words of banks 0 and 1, running east to the crossbar's input
registers, which the placer put in the spine between 54 and 69 um, the write
data of bank 5, whose registers the placer put west of the bank while its pins
face east, and queue nets of the buffer's channels. Over a bank the only
horizontal signal layer is M6, and the first column's middle channel and the
crossbar's inputs both lie at the height of bank 5.

.. image:: congestion_compact_r30.png
   :alt: estimated congestion at 70%, hottest over the middle bank of the second column

What was not done
-----------------

R30 was not routed in detail or signed off, and its power was not measured.
The layout picture of a routed design comes with R31. The placement and
congestion pictures were made by ``make compact-placement-picture`` from this
run's placement.
