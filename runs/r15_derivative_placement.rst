R15: placement of the 12-lane derivative
========================================

``make l12-place`` placed the derivative of commit 6f982ce on 8 threads, and
``make l12-place-check`` and the placement picture followed. This placement is
the one that R16 routes and signs off.

.. image:: placement_l12.png
   :alt: placed derivative, west to east: halfband and rotator, two columns of three banks, the store in the spine, the lane array

Floorplan
---------

The floorplan is drawn for six banks. The two bank columns hold three banks
each, at the north edge, the middle and the south edge. The coefficient store
leaves the south-west corner of release 1.0 for the spine band, beside the lane
array at the middle of its height, mirrored so that its pins face the lanes.
Its coefficient register and tap select sit in the hold strip in front of the
pins, and the broadcast runs up and down the west side of the lane array, half
the array's height to lane 0 or lane 11. The halfband and rotator have the west
band to themselves, and the sample pins use the whole west edge.

.. list-table::
   :header-rows: 1

   * - band
     - west edge (um)
     - width (um)
     - contents
   * - west
     - 2.160
     - 26.028
     - halfband, rotator, write buffers
   * - bank column 0
     - 28.188
     - 25.380
     - banks 0 to 2, pins east
   * - bank column 1
     - 53.568
     - 25.380
     - banks 3 to 5, pins east
   * - spine
     - 78.948
     - 43.200
     - store at (80.028, 34.560), MY; crossbar, scheduler, store logic
   * - lane array
     - 122.148
     - 47.142
     - 12 strips of 34 rows, lane 0 at the north
   * - east
     - 169.290
     - 0.702
     - formatter

The spine is as wide as the store with its halos, its hold strip of 3.456 um
and a channel of 4.32 um. Its logic needs only 30.3 um, so the logic bands get
80.0% of the width that their areas ask for at the common density, just inside
the floorplan script's bound of 80%. The rows north and south of the store are
the spine's spare room, and the placer fills them from the neighbouring bands.

The slice columns start at 122.526 um (crossbar, older sample), 127.062
(crossbar, newer), 130.194 and 133.326 (operands), 139.428 (pre-adder),
153.252 (product) and 164.376 (accumulator), with 1,848 slice registers.

Every pin has a slot of its own on the edge of release 1.0, in the order of
release 1.0 (``flow/pin_order.txt``, read from its routed layout). The slots
spread each group evenly over its range: sample input 4.16 to 112.48 um on the
west edge, SC-QAM output 4.16 to 56.32 and OFDM output 60.32 to 112.48 on the
east edge, register port 28.188 to 119.148 and clocks 120.148 to 124.148 on the
north edge, and scan 30.188 to 167.992 on the south edge.

Scan chains
-----------

The stitch now makes each clk_dsp chain start and end at its pins. It places
the design once with every pin at its slot centre, takes for each chain the
flop nearest its ``scan_in`` slot and the one nearest its ``scan_out`` slot
(among the 32 nearest, the one whose functional nets stay shortest), fixes
both on the free site nearest the slot, and gives each chain a piece of the
clock-gate and location walk of release 1.0, the pieces matched to the ends by
least total link length. ``scan_out[i]`` is the AND of the chain's last flop
and ``scan_mode``, behind a port buffer of its own. Chain 15 holds the 79
``clk_cfg`` flops of the register port at the north edge, so its ends stay
there, 123.4 and 127.2 um from its pins.

``make l12-scan-ends CHECK_STAGE=place`` measured each end against its placed
pin (um):

.. list-table::
   :header-rows: 1

   * - chains
     - first flop to ``scan_in``
     - last flop to ``scan_out``
   * - 0 to 3
     - 5.1, 2.6, 2.6, 6.4
     - 2.4, 2.4, 2.2, 4.5
   * - 4 to 7
     - 9.4, 6.4, 2.6, 3.2
     - 9.9, 2.4, 2.7, 2.4
   * - 8 to 14
     - 2.6 to 2.9
     - 2.4
   * - 15, ``clk_cfg``, exempt
     - 123.4
     - 127.2

The limit is 10 um. Chain 4's pins lie under bank 2, so its ends are the
nearest flops west of the bank, 9.4 and 9.9 um away. In release 1.0 the first
flops lay up to 170 um from their pins.

Placement figures
-----------------

The flow's figures at ``3_place`` use ideal clocks and wires estimated from the
placement, so hold at the scan inputs is before the repair that follows the
clock tree.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0, R10's placement
     - derivative
   * - cells, fill and taps aside
     - 46,187
     - 40,791
   * - utilization
     - 57.1%
     - 57.5%
   * - SLVT share
     - 1.1%
     - 2.2%
   * - setup, SS, func (ps)
     - +71.9
     - +66.9
   * - hold, SS and FF, func (ps)
     - +15.2, +2.8
     - +13.5, +1.9
   * - setup, SS, shift (ps)
     -
     - +5,599
   * - spare cells
     - 500 in 50 groups
     - 440 in 44 groups, 1.08% of the cells

The worst setup paths are in the rotator: ``u_rot.iteration[14].x[20]`` at
+66.9 ps, then the gain adder into ``u_rot.quotient_y[16]`` at +76.7 ps, which
was the worst path of release 1.0. The rotator now sits in the west band alone
and its gain stage is compact, with nets of 3 fF or less, so the path is set by
its ripple of full adders, not by wire. The worst hold paths are the
``scan_in`` ports into their first flops, which now lie beside their pins and
get their hold buffers after the clock tree.

The congestion estimate peaks in the channel between the store's hold strip
and the lane array and in the gap between bank column 1 and the store. Nothing
overflows outside the macros.

.. image:: congestion_l12.png
   :alt: congestion estimate of the placed derivative
