R2: first placements at 12 lanes
================================

The floorplan, scan and placement scripts were first run on a netlist of 38,451
cells at 12 lanes, synthesized from the working tree shortly before the RTL was
first committed (e66325d). The scheduler changed once more before that commit,
so the figures are those of a slightly older RTL. Six runs were made, each of
floorplan and placement with timing repair, about 78 s each on 8 threads.

Runs one to five showed two faults of the flow, each mended before the next
run:

.. list-table::
   :header-rows: 1

   * - fault seen
     - cause
     - fix
   * - 8 crossing exceptions gone from the floorplan SDC (STA-3294)
     - the scan swap deletes and recreates each flop, since the database swaps
       masters only between cells with identical pins
     - the swap script reads the synthesis SDC again after the swap; all 14
       exceptions are back
   * - ``scan_en`` and ``scan_mode`` without a port buffer
     - port buffering skips inputs held by case analysis
     - the pin script inserts and protects a buffer on each

The sixth run gave these figures, with ideal clocks and estimated wires, and
with the SRAMs' typical-only timing, so they are estimates:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die, core
     - 173.88 x 116.64 um, 169.56 x 112.32 um
   * - utilization at the start of placement
     - 56.09%
   * - cells after scan swap, after repair
     - 38,469, 40,776 (1,460 buffers, 619 of them for hold)
   * - worst setup slack, slow corner
     - +49.2 ps, TNS 0
   * - worst hold slack, slow and fast
     - +15.8 ps, +2.7 ps
   * - SLVT cells
     - 677 (1.6%)
   * - global route estimate
     - 16.5% of capacity, 3 overflowing edges on M1
   * - slice registers, worst distance from site
     - 1,848, 0.000 um

The ten worst paths all lie in the rotator's CORDIC iterations, where the sign
of z selects add or subtract for a 21-bit sum in one cycle, built by synthesis as
a 13-stage ripple. Wire delay on them is negligible. The lane pre-adder (+94 ps)
and the accumulate-to-dump path (+88 ps) come next. The congestion estimate is
highest over the middle bank of the first column (86%) and in the coefficient
store's pin channel. Clock tree, routing and sign-off were not run.
