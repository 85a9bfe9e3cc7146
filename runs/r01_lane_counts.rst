R1: cell counts at 10, 12 and 14 lanes
======================================

The plan sets ``LANES`` to the value whose first synthesis lies nearest 48,000
cells. ``make counts`` synthesized the full RTL of commit d536cc2 at the slow
corner with LVT flops and clock gates, LVT and RVT logic and every register
kept, on 8 threads, in 33 s for all three.

.. list-table::
   :header-rows: 1

   * - LANES
     - cells
     - without buffers and ties
     - flops
     - cell area (um2)
     - macro area (um2)
     - worst slack before layout (ps)
   * - 10
     - 32,082
     - 32,065
     - 8,724
     - 5,193.7
     - 3,237.3
     - -54.5
   * - 12
     - 37,014
     - 36,997
     - 10,094
     - 6,033.6
     - 3,581.3
     - -21.5
   * - 14
     - 43,170
     - 43,120
     - 11,425
     - 6,944.4
     - 3,925.3
     - -79.0

Fourteen lanes lie nearest 48,000, so ``LANES`` is 14: seven banks, seven lane
pairs and three SC-QAM channels. The plan estimated 43,000 cells at 12 lanes and
4,200 for each two lanes; the measured step is about 5,600 at 12 to 14, because
the crossbar, the write queues and the channel rings grow with the banks.

The slack column is synthesis' own report with ideal clocks and wire loads by
fanout. It is not a placed figure. Its worst paths at 14 lanes are the lane
multiplier's first stage (the coefficient register drives 17 to 19 loads) and
the rotator's iterations.
