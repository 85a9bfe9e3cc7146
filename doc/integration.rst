Integration notes
=================

The channelizer ``chz`` is a flat ASAP7 hard macro of 183.654 by 123.120 um,
clocked at 1.0 GHz, with ``LANES`` = 14. The modem carries two instances, one
for each OFDM downstream channel, and each instance is integrated alone with its
own ports. Samples enter from the tuner on the west edge, the filtered streams
leave for the demodulators on the east edge, the register port and the clocks
enter on the north edge, and the scan ports lie on the south edge. What is
seen at the ports is specified in the document Interface and in the Downstream
channelizer specification, and the floorplan is derived in the specification's
Floorplan section.

Hand-off views
--------------

``make views`` builds the hand-off views from a clean checkout, through the
whole layout flow, and copies them into ``build/views``.

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``chz.gds``
   * - abstract
     - ``chz.lef``
   * - timing models at the slow and fast corners
     - ``chz_ss.lib``, ``chz_ff.lib``
   * - netlist with the stitched scan chains
     - ``chz.v``
   * - scan chain order, with the position and clock of each flop
     - ``chz_scan_chains.txt``
   * - parasitics
     - ``chz.spef``
   * - constraints of the functional and shift modes
     - ``chz_func.sdc``, ``chz_shift.sdc``

The timing models are written from the routed layout with its parasitics, one
corner at a time, from the functional constraints without their input drivers.
Both constraint files source the sign-off command's helper, which defines
``at_mean_arrival``. ``make clock-report`` prints the insertion delay and skew
of each clock at both corners, and ``make place-check`` prints the slice report
of the placed layout. The timing of the memories rests on the kit's
typical-only views, so every timing figure of the block, its timing models
included, is an estimate. No hand-off set has been released.

Outline and orientation
-----------------------

The die is 183.654 um east to west and 123.120 um north to south. The core is
inset by 2.16 um on every side, and the pins lie on the die edge. The block
uses every layer from M1 to M9 inside its outline, so the top routes no signal
and no supply over it.

The block is placed on the top's row and site grid. An origin whose x is a
multiple of 1.728 um and whose y is a multiple of 2.16 um also puts the pins on
the top's M4, M5 and M7 tracks. The orientations N, FN, S and FS keep every pin
on its layer across its edge. The block must not be turned by 90 degrees, since
its west and east pins lie on M4, which runs east to west.

Pins
----

Each group lies in a range of one edge, in bit order. The exact positions are
those of the routed layout, and the ranges are given from the die's lower left
corner in its N orientation.

.. list-table::
   :header-rows: 1

   * - group
     - ports
     - edge
     - range along the edge (um)
     - layer
   * - sample input
     - ``smp_in_valid``, ``smp_in_data``
     - west
     - 52.040 to 118.960 (y)
     - M4
   * - OFDM output
     - ``ofdm_out_valid``, ``ofdm_out_data``
     - east
     - 63.560 to 118.960 (y)
     - M4
   * - SC-QAM output
     - ``scq_out_valid``, ``scq_out_tag``, ``scq_out_data``
     - east
     - 4.160 to 59.560 (y)
     - M4
   * - clocks
     - ``clk_dsp``, ``clk_cfg``
     - north
     - 112.588 to 116.588 (x)
     - M5 or M7
   * - register port and resets
     - ``rst_dsp_n``, ``rst_cfg_n``, ``cfg_*``
     - north
     - 49.248 to 111.588 (x)
     - M5 or M7
   * - scan
     - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - south
     - 51.248 to 179.494 (x)
     - M5 or M7

Supplies
--------

The supply pins are the block's vertical M9 straps, 1.6 um wide, which run
over the whole core height (y 2.151 to 120.969 um). Each net has a strap every
10.8 um, and the two nets alternate 5.4 um apart.

.. list-table::
   :header-rows: 1

   * - net
     - straps
     - centre of the first strap (x, um)
     - pitch (um)
   * - ``VSS``
     - 17
     - 4.16
     - 10.8
   * - ``VDD``
     - 16
     - 9.56
     - 10.8

The top feeds every strap. Its own M9 straps are continued from the block's
straps at the north and south edges, or lie on them with the same net.

The static IR drop of the block is held to 2% of the supply on each rail,
from its M9 pins to any cell. This is the block's share of the chip's budget. The drop of the top's grid up to the pins
adds to it, so the top keeps its own drop within the chip's budget less 2%.
The block's analysis takes 3 mW for each of the seven banks and 5 mW for the
coefficient store. The power of the standard cells, from the activity of the
testbench's workload run, is not measured yet.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - setup and hold uncertainty
     - domain
   * - ``clk_dsp``
     - 1.0 ns
     - 30 ps, 8 ps
     - everything but the register-port interface
   * - ``clk_cfg``
     - 5.0 ns
     - 150 ps, 8 ps
     - register-port interface
   * - both, shift mode
     - 10 ns
     - 150 ps, 8 ps
     - scan chains of each domain

The two clocks are asynchronous. Every crossing inside the block goes through
its own synchronizers, so the top needs no phase relation between them. Both
clock pins sit on the north edge above the west end of the lane array, where the
block's clock trees start. The uncertainties are the block's allowance for the
jitter of the clocks that the top delivers.

Port timing
-----------

Every port budget counts from the mean arrival of its clock at the block's
rising-edge registers, not from the clock pin. The constraints refer each port
delay to the register clock pin whose arrival lies nearest that mean once the
clock tree is built. The top therefore times a path into or out of the block
against its clock at the block's pin plus the block's mean insertion delay,
which ``make clock-report`` prints for the routed layout.

.. list-table::
   :header-rows: 1

   * - ports
     - clock, mode
     - outside the block, at most
     - outside the block, at least
   * - ``smp_in_data``, ``smp_in_valid``
     - ``clk_dsp``, functional
     - 0.40 ns before the pin
     - 0
   * - ``ofdm_out_data``, ``ofdm_out_valid``
     - ``clk_dsp``, functional
     - 0.45 ns after the pin
     - 0
   * - ``scq_out_data``, ``scq_out_tag``, ``scq_out_valid``
     - ``clk_dsp``, functional
     - 0.50 ns after the pin
     - 0
   * - ``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``
     - ``clk_cfg``, functional
     - 2.0 ns before the pin
     - 0
   * - ``cfg_ack``, ``cfg_rdata``
     - ``clk_cfg``, functional
     - 2.0 ns after the pin
     - 0
   * - ``scan_in[i]``, ``scan_out[i]``
     - clock of chain i, shift
     - 4.0 ns
     - 0

The minimum delays are zero, so hold at the ports is met inside the block. Every
output comes from a register. The constraints assume that each input is driven
by a ``BUFx2_ASAP7_75t_L`` and that each output carries 5 fF. A longer wire or a
larger load is buffered on the top's side.

The resets are asynchronous. Each reset pin reaches the first stage of its
synchronizer within one ``clk_dsp`` period, and that path has no hold
requirement. ``scan_en`` and ``scan_mode`` are static in each mode and are not
timed.

Resets
------

``rst_dsp_n`` and ``rst_cfg_n`` are active low and independent. Either may be
asserted at any time, and each must be held for at least three cycles of its
clock, with that clock running. Assertion and release both pass through two
flip-flops of the domain's clock before they act. The effect of each reset
alone is given in the specification's Clocks and resets section, and the
register-port outcomes in the Interface document's section Where requests meet.

At integration this means:

- After ``rst_dsp_n``, software writes the configuration registers again. The
  coefficient store keeps its contents, and both path enables are clear, so no
  output leaves until software sets them.
- Samples that arrive during ``rst_dsp_n`` are dropped. The first outputs after
  it are o[31] and s_c[3] of the samples accepted after the release.
- A register-port request made during ``rst_dsp_n`` is acknowledged after the
  release.
- A transfer in flight when ``rst_cfg_n`` is asserted is never acknowledged.
  The requester is reset with ``rst_cfg_n``, or abandons the transfer and
  starts it again after the release.

In test mode (``scan_mode`` high) each reset pin acts on its domain directly,
without the synchronizer.

Spare cells
-----------

The block carries 500 spare gates in the base layers, so that a logic fix after
tape-out can be made in the metal layers alone. They lie in 50 groups of ten,
and each group sits in one row with a tie-low cell of its own, to which every
input of the group is connected. No spare output is connected. The groups are
spread over the logic bands in proportion to their row area, one to each cell
of a grid of about 16 by 17 um: 15 in the west band, 7 in the spine and 28 in
the lane array. Within its grid cell, a group takes the place that global
placement left emptiest.

.. list-table::
   :header-rows: 1

   * - cell
     - in each group
     - in the block
   * - ``INVx2_ASAP7_75t_L``
     - 2
     - 100
   * - ``NAND2x1_ASAP7_75t_L``
     - 2
     - 100
   * - ``NOR2x1_ASAP7_75t_L``
     - 2
     - 100
   * - ``AOI21x1_ASAP7_75t_L``
     - 1
     - 50
   * - ``OAI21x1_ASAP7_75t_L``
     - 1
     - 50
   * - ``BUFx2_ASAP7_75t_L``
     - 2
     - 100
   * - ``TIELOx1_ASAP7_75t_L``, the group's tie cell
     - 1
     - 50

The kit has no multiplexer outside the flow's dont-use list, so a multiplexer
is built from an AOI21 or OAI21 and inverters of the group. Every spare is LVT,
the faster of the two flavors that the logic mostly uses, since a fix most often
lies on a path that is short of time.

Every spare instance is named ``spare_<group>_<cell>_<position>``, for example
``spare_12_nand2x1_3``. The tie cell of a group is ``spare_<group>_tie`` and
drives the net ``spare_tie_<group>``. The spares are fixed and marked
dont_touch in the database, so timing repair, the clock tree and the ECO step
leave them in place, and they appear in the final netlist like any other cell.
``make spare-cells`` (part of ``make checks``) and ``make place-check`` fail
unless every group is complete and placed, with its inputs on its own tie net
and its outputs free. A change that uses spares updates that check with it.

Scan
----

The block has 16 scan chains of scan flops. Chain i runs from ``scan_in[i]`` to
``scan_out[i]``. Chains 0 to 14 are clocked by ``clk_dsp`` and hold 755 or 756
flops each, and chain 15 is clocked by ``clk_cfg`` and holds 79. The scan flops
have only an inverted output, so the data is inverted at every flop. The chains
are stitched by location at every placement, so the order changes with the
layout, and ``scan_chains.txt`` of the same run is handed over with the
netlist.

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``scan_mode``
     - clocks
   * - functional
     - 0
     - 0
     - 1.0 ns and 5.0 ns
   * - shift
     - 1
     - 1
     - 10 ns on both

``scan_en`` is also the test input of every clock gate, so all gates are open
while the chains shift. The reset and register-port synchronizers are in no
chain.

What the top provides
---------------------

- ``clk_dsp`` at 1.0 GHz and ``clk_cfg`` at 200 MHz, each running whenever its
  reset is asserted, with jitter within the block's clock uncertainty.
- ``VDD`` and ``VSS`` on every M9 strap, within its share of the IR-drop
  budget.
- Sample input within the specification's Input limits section, valid-only
  and without back-pressure.
- A register-port requester that follows the handshake of the Interface
  document's Register port section.
- ``scan_en`` and ``scan_mode`` held low in functional mode, and a test
  controller that drives both high, with the clocks at 10 ns, for shift.
- Port paths within the budgets above, counted from the block's mean clock
  arrival, with drivers and loads no weaker and no heavier than the constraints
  assume.
- No routing of its own over the block, and a placement on the grid and in one
  of the orientations given above.
