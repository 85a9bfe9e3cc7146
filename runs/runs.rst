Runs
====

Each run that decided something has a record beside this table. Figures are
at the slow corner for setup and at both corners for hold, in ps. Figures
before the clock tree use ideal clocks and estimated wires.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - LANES
     - stage reached
     - WNS
     - TNS
     - hold (slow / fast)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - R1
     - d536cc2
     - 10, 12, 14
     - synthesis
     - -54.5, -21.5, -79.0
     - 
     - 
     - 
     - 
     - 5,194, 6,034, 6,944
     - r01_lane_counts
   * - R2
     - before e66325d
     - 12
     - placement
     - +49.2
     - 0
     - +15.8 / +2.7
     - 3 edges (estimate)
     - not run
     - 
     - r02_place_lanes12
