R14: cell count and outline of the 12-lane derivative
=====================================================

Release 1.2 is the block at ``LANES`` = 12, built in its own tree from the
committed files with ``derivative/lanes12.patch`` (see the specification,
12-lane derivative). ``make l12-synth`` synthesized the tree's RTL of commit
cf71ef2 with the settings of release 1.0 (slow corner, LVT flops and clock
gates, LVT and RVT logic, every register kept) on 8 threads in 16 s.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0, R1
     - derivative
   * - LANES
     - 14
     - 12
   * - cells
     - 43,170
     - 37,014
   * - without buffers and ties
     - 43,120
     - 36,997
   * - flops
     - 11,425
     - 10,094
   * - cell area (um2)
     - 6,944.4
     - 6,033.6
   * - macro area (um2)
     - 3,925.3
     - 3,581.3
   * - worst slack before layout (ps)
     - -79.0
     - -21.5

The derivative's netlist has the same count as R1's 12-lane synthesis of the
frozen RTL, so the patch changes nothing but the size. Its slack is the
synthesis tool's own estimate with ideal clocks, not a placed figure.

Outline
-------

``flow/floorplan.py`` derives the outline from the netlist exactly as for
release 1.0: the cell area after the scan swap, the estimated tap cells and
the macros over the starting utilization of 56%, a core height rounded to a
multiple of eight rows, and 2.16 um from the core to the die edge on every
side. The derivative's outline is fixed with this netlist, and
``signoff/chz_l12.toml`` holds the die area to it.

.. list-table::
   :header-rows: 1

   * - quantity
     - release 1.0
     - derivative
   * - standard cells after the scan swap (um2)
     - 7,776.7
     - 6,768.9
   * - tap cells, estimate (um2)
     - 70.0
     - 63.7
   * - macros (um2)
     - 4,084.2, seven banks and the store
     - 3,723.0, six banks and the store
   * - core (um)
     - 179.334 x 118.800, 440 rows
     - 167.832 x 112.320, 416 rows
   * - die (um)
     - 183.654 x 123.120
     - 172.152 x 116.640
   * - die area (um2)
     - 22,611.5
     - 20,079.81
   * - core aspect ratio, die aspect ratio
     - 1.510, 1.492
     - 1.494, 1.476
   * - utilization at the start of placement, measured
     - 56.09%
     - 56.15%

The measured utilization is from ``make l12-place-check`` on the placed
derivative of R15 (6,861.2 um2 of cells with taps and ties, and the macros, in
a core of 18,850.9 um2). The locked die-area goal of 22,611.5 um2 stays in
force and is looser.
