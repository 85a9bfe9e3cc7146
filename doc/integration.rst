Integration notes
=================

The channelizer ``chz`` is a flat ASAP7 hard macro of 183.654 by 123.120 um,
clocked at 1.0 GHz (1.2 GHz in release 1.4), with ``LANES`` = 14. The modem
carries two instances, one for each OFDM downstream channel, and each instance
is integrated alone with its own ports. Samples enter from the tuner on the west
edge, the filtered streams leave for the demodulators on the east edge, the
register port and the clocks enter on the north edge, and the scan ports lie on
the south edge. What is seen at the ports is specified in the document Interface
and in the Downstream channelizer specification, and the floorplan is derived in
the specification's Floorplan section.

Every figure in these notes names the run that gave it. Release 1.1, the
metal-only change on 1.0 that the section Release 1.1 describes, is commit
8d80308 (runs R12 and R13). Release 1.0 is commit
21413eb, and its release run R11 built the same routed layout as R10, byte for
byte, so the figures of R10 are those of the release. Release 1.2, the 12-lane
derivative, has a layout and figures of its own, from runs R14 to R16, which
the section Release 1.2 gives. Release 1.3, the low-power layout, is commit
ca9dc92, with figures from runs R23 and R24, which the section Release 1.3
gives. Release 1.4, the 1.2 GHz speed grade, has figures from its whole
sign-off run R27, which the section Release 1.4 gives.

.. list-table::
   :header-rows: 1

   * - run
     - what it is
   * - R10
     - the whole sign-off run on commit 583ccdc, with ``make views`` and the
       project's own checks on the same layout
   * - views run
     - ``make pin-table``, ``make views-check`` and ``make clock-report`` on
       commit 581a8cb, with the routed layout and the views of R10 taken as
       the flow's results
   * - R12
     - the whole sign-off of release 1.1's change on commit 3a90ed7, with its
       views and the project's own checks on the changed layout
   * - R13
     - the release run of 1.1: ``make signoff SIGNOFF_ARGS=--release`` in a
       clean clone of commit 8d80308, which built and signed off 1.0 and then
       the change, whose routed DEF equals that of R12 byte for byte

The views check and the clock report of the views run printed the same figures
as those of R10, and ``make views`` in R11 made the views of the release from
commit 21413eb.

Hand-off views
--------------

``make views`` builds the hand-off views from the committed files, through the
whole layout flow where its results are missing, into ``build/views``. The
manifest ``manifest.txt`` lists each file with its corner or mode, the step
that made it and the commit of the run.

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``chz.gds``
   * - abstract
     - ``chz.lef``
   * - timing models at the slow and fast corners, functional mode
     - ``chz_ss.lib``, ``chz_ff.lib``
   * - mean clock arrival at the registers behind each clock pin
     - ``chz_ss_clocks.txt``, ``chz_ff_clocks.txt``
   * - the block's own worst setup and hold slack at each port
     - ``chz_ss_ports.txt``, ``chz_ff_ports.txt``
   * - netlist with the stitched scan chains
     - ``chz.v``
   * - scan chains with their length, clock, ports and polarity, and the flops
       in shift order
     - ``chz_scan_chains.txt``
   * - parasitics of the slow corner (maximum RC) and the fast corner
       (minimum RC)
     - ``chz_ss.spef``, ``chz_ff.spef``
   * - constraints of the functional and shift modes
     - ``chz_func.sdc``, ``chz_shift.sdc``
   * - slice registers against their sites
     - ``chz_slices.txt``

The parasitics of each corner are extracted from the routed DEF with the kit's
rules and with the via resistance of each cut layer, as sign-off extracts them.
The kit's rules hold a single model, so the two files have the same values. In
R10 ``chz_ss.spef`` matched the parasitics that sign-off extracted in every line
but its date.

Each timing model is written in a session that holds its own corner alone,
from that corner's parasitics and from the functional constraints without their
input drivers. The setup and hold arcs of the models include the block's 5%
derates (10% on the memories), but not its clock uncertainties, which the top
applies to its clocks. The clock-to-output arcs are nominal, so the top applies
its own derate to them as to any cell. Both constraint files source the sign-off
command's helper, which defines ``at_mean_arrival``.

``make views-check`` reads the abstract and both models in one session, as the
top will, with the kit's ``BUFx2_ASAP7_75t_L`` driving each data input and 5 fF
on each output, as the block's constraints assume. It times the block as a cell
against the port budgets, counted from the mean clock arrival of
``chz_ss_clocks.txt`` and ``chz_ff_clocks.txt``, and prints the models' arcs
beside the block's own figures. It fails on a model that cannot be read, on a
pin that the abstract and a model do not share, on a port with no arc and on a
missed budget. ``make checks CHECK_STAGE=route`` runs it with the other checks,
and ``make checks-faults CHECK_STAGE=route`` runs it on four bad copies of the
models (a pin removed, the arcs of a pin removed, a setup arc 500 ps late, a
file cut short). In the views run the check's script also ran in OpenROAD on
the models of R10, which groups the bits of a bus in the models, and gave the
same figures.

Outline and orientation
-----------------------

The die is 183.654 um east to west and 123.120 um north to south. The core is
inset by 2.16 um on every side, and the pins lie on the die edge.

The block is placed on the top's row and site grid. An origin whose x is a
multiple of 1.728 um and whose y is a multiple of 2.16 um also puts the pins on
the top's M4, M5 and M7 tracks. The orientations N, FN, S and FS keep every pin
on its layer across its edge. The block must not be turned by 90 degrees, since
its west and east pins lie on M4, which runs east to west.

Keep-outs
---------

The abstract obstructs every metal layer from M1 to M9, and the threshold
implant layers, over the whole outline. The top routes no signal and no supply
over the block, and reaches its supply only at the M9 pins. The core is inset
by 2.16 um, so no cell of the block lies within 2.16 um of its edge.

The M9 obstruction covers the supply pins as well. Whether the top's power grid
tool joins pins that lie under their own block's obstruction was not tried.

Pins
----

The signal pins below are those of the routed layout of R10, with positions from
the die's lower left corner in its N orientation: y on the west and east edges,
x on the north and south edges. The table is printed by ``make pin-table``,
which runs ``scripts/pin_table.py`` on the routed DEF. A bus whose bits follow
each other along its edge is given as one row with its pitch. The buses of the
register port and the scan ports are not in bit order, and their bits are
listed after the table. Each pin is 0.024 um wide on M5 and M4 and 0.032 um on
M7, and reaches 0.084 um into the die on M4 and M5 and 0.069 um on M7.

.. list-table::
   :header-rows: 1

   * - pins
     - direction
     - edge
     - layer
     - position (um)
     - pitch (um)
     - order along the edge
   * - ``scq_out_valid``
     - output
     - east
     - M4
     - 51.756
     - 
     - 
   * - ``scq_out_tag[1:0]``
     - output
     - east
     - M4
     - 51.852 to 51.948
     - 0.096
     - bit 0 first
   * - ``scq_out_data[31:0]``
     - output
     - east
     - M4
     - 52.044 to 55.020
     - 0.096
     - bit 0 first
   * - ``ofdm_out_valid``
     - output
     - east
     - M4
     - 63.564
     - 
     - 
   * - ``ofdm_out_data[31:0]``
     - output
     - east
     - M4
     - 63.660 to 66.636
     - 0.096
     - bit 0 first
   * - ``cfg_addr[11:0]``
     - input
     - north
     - M5, M7
     - 49.260 to 72.396
     - 
     - not in bit order
   * - ``cfg_wdata[31:0]``
     - input
     - north
     - M5, M7
     - 49.296 to 64.620
     - 
     - not in bit order
   * - ``cfg_rdata[31:0]``
     - output
     - north
     - M5, M7
     - 60.108 to 64.236
     - 
     - not in bit order
   * - ``cfg_we``
     - input
     - north
     - M5
     - 62.604
     - 
     - 
   * - ``rst_cfg_n``
     - input
     - north
     - M5
     - 70.860
     - 
     - 
   * - ``cfg_req``
     - input
     - north
     - M5
     - 70.956
     - 
     - 
   * - ``cfg_ack``
     - output
     - north
     - M5
     - 71.436
     - 
     - 
   * - ``rst_dsp_n``
     - input
     - north
     - M7
     - 73.744
     - 
     - 
   * - ``clk_cfg``
     - input
     - north
     - M5
     - 112.620
     - 
     - 
   * - ``clk_dsp``
     - input
     - north
     - M7
     - 112.656
     - 
     - 
   * - ``scan_in[15:0]``
     - input
     - south
     - M5, M7
     - 51.276 to 170.508
     - 
     - not in bit order
   * - ``scan_out[15:0]``
     - output
     - south
     - M5, M7
     - 51.344 to 168.300
     - 
     - not in bit order
   * - ``scan_en``
     - input
     - south
     - M5
     - 91.788
     - 
     - 
   * - ``scan_mode``
     - input
     - south
     - M7
     - 91.792
     - 
     - 
   * - ``smp_in_valid``
     - input
     - west
     - M4
     - 52.044
     - 
     - 
   * - ``smp_in_data[23:0]``
     - input
     - west
     - M4
     - 52.140 to 54.348
     - 0.096
     - bit 0 first

``cfg_addr[11:0]`` by bit, position along its edge in um:

0: 49.260 M5, 1: 50.988 M5, 2: 54.672 M7, 3: 52.752 M7, 4: 70.800 M7, 5: 70.672 M7, 6: 71.532 M5, 7: 70.572 M5, 8: 72.208 M7, 9: 72.300 M5, 10: 72.396 M5, 11: 72.336 M7

``cfg_wdata[31:0]`` by bit, position along its edge in um:

0: 61.584 M7, 1: 57.804 M5, 2: 55.116 M5, 3: 57.900 M5, 4: 57.488 M7, 5: 57.420 M5, 6: 57.360 M7, 7: 56.080 M7, 8: 64.620 M5, 9: 55.952 M7, 10: 59.280 M7, 11: 49.296 M7, 12: 49.356 M5, 13: 49.424 M7, 14: 49.452 M5, 15: 49.548 M5, 16: 49.552 M7, 17: 49.644 M5, 18: 49.680 M7, 19: 49.740 M5, 20: 49.808 M7, 21: 49.836 M5, 22: 49.932 M5, 23: 53.196 M5, 24: 50.192 M7, 25: 53.520 M7, 26: 56.976 M7, 27: 55.596 M5, 28: 49.936 M7, 29: 50.028 M5, 30: 50.064 M7, 31: 50.124 M5

``cfg_rdata[31:0]`` by bit, position along its edge in um:

0: 64.140 M5, 1: 63.468 M5, 2: 64.044 M5, 3: 62.700 M5, 4: 64.016 M7, 5: 62.864 M7, 6: 64.144 M7, 7: 63.852 M5, 8: 64.236 M5, 9: 63.948 M5, 10: 63.564 M5, 11: 61.932 M5, 12: 60.204 M5, 13: 62.352 M7, 14: 60.396 M5, 15: 61.836 M5, 16: 60.300 M5, 17: 60.492 M5, 18: 60.176 M7, 19: 60.432 M7, 20: 61.548 M5, 21: 60.972 M5, 22: 60.304 M7, 23: 61.068 M5, 24: 62.480 M7, 25: 63.888 M7, 26: 63.504 M7, 27: 61.968 M7, 28: 60.108 M5, 29: 61.164 M5, 30: 62.096 M7, 31: 60.560 M7

``scan_in[15:0]`` by bit, position along its edge in um:

0: 51.468 M5, 1: 122.640 M7, 2: 101.964 M5, 3: 73.744 M7, 4: 51.372 M5, 5: 51.276 M5, 6: 83.244 M5, 7: 51.472 M7, 8: 120.684 M5, 9: 103.212 M5, 10: 170.508 M5, 11: 128.844 M5, 12: 159.632 M7, 13: 158.988 M5, 14: 128.912 M7, 15: 51.660 M5

``scan_out[15:0]`` by bit, position along its edge in um:

0: 123.180 M5, 1: 103.696 M7, 2: 75.372 M5, 3: 51.600 M7, 4: 51.344 M7, 5: 86.700 M5, 6: 51.564 M5, 7: 122.316 M5, 8: 105.488 M7, 9: 168.300 M5, 10: 130.092 M5, 11: 150.416 M7, 12: 159.756 M5, 13: 129.516 M5, 14: 157.068 M5, 15: 71.340 M5

The sample input, the OFDM output and the SC-QAM output are each placed in bit
order at the pitch of 0.096 um, and span 2.3 to 3.3 um of their edge. The
specification's Floorplan section gives the range in which each group may lie.
The placer put the sample input and the OFDM output at the lower ends of their
ranges, and the SC-QAM output 47.6 um up its range of 4.160 to 59.560 um. The
register-port and scan pins are constrained to their ranges alone, in no order,
so the placer put each near its logic.

Supplies
--------

The supply pins are the block's vertical M9 straps, which run over the core
height. Each net has a strap every 10.8 um, and the two nets alternate 5.4 um
apart. The table is printed by the same ``make pin-table`` from the routed DEF
of R10. The block's M8 straps below them are internal and carry no pin.

.. list-table::
   :header-rows: 1

   * - net
     - layer
     - straps
     - width (um)
     - first centre x (um)
     - pitch (um)
     - y (um)
   * - ``VDD``
     - M9
     - 16
     - 1.600
     - 9.560
     - 10.800
     - 2.151 to 120.969
   * - ``VSS``
     - M9
     - 17
     - 1.600
     - 4.160
     - 10.800
     - 2.151 to 120.969

The top feeds every strap. Its own M9 straps are continued from the block's
straps, or lie on them with the same net.

The supply is 0.70 V at the typical corner, where sign-off judges power and
drop. In R10 the block drew 76.9 mW on the testbench's workload, of which 48.8
mW in the memories and 1.1 mW of leakage, which is 109.9 mA through each rail.
The static drop from the M9 pins to any cell was:

.. list-table::
   :header-rows: 1

   * - rail
     - worst drop in the block (R10)
     - share of the supply
     - where
     - left within 2% (14.0 mV)
   * - ``VDD``
     - 7.62 mV
     - 1.09%
     - history bank 3
     - 6.38 mV
   * - ``VSS``
     - 7.58 mV
     - 1.08%
     - history bank 0
     - 6.42 mV

The analysis feeds every M9 pin at the full supply, so any drop of the top's
grid up to the pins adds to these figures. Where the 2% limit holds for the
block and the top together, the top may drop at most 6.38 mV on ``VDD`` and
6.42 mV on ``VSS`` at the block's pins, at 109.9 mA a rail. The share of the
chip's budget that each level takes is not agreed yet. The memories' power is
that of the kit's typical-only views with the figures of the specification's
Floorplan section added (3 mW for each of the seven banks and 5 mW for the
coefficient store), so the current and the drop are estimates.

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
clock pins sit on the north edge, at x 112.620 um (``clk_cfg``, M5) and
112.656 um (``clk_dsp``, M7), above the spine just west of the lane array,
where the block's clock trees start. The uncertainties are the block's
allowance for the jitter of the clocks that the top delivers.

``make clock-report`` gives the insertion delay of each clock from its pin to
the sink pins, with the constraints' ``BUFx2_ASAP7_75t_L`` driving the clock
pin, with derates and the flow's own parasitics. The skew is the spread of the
late arrivals. The figures below are those of R10:

.. list-table::
   :header-rows: 1

   * - clock, sinks
     - corner
     - sinks
     - late arrival, least / mean / most (ps)
     - early arrival, least (ps)
     - skew (ps)
   * - ``clk_dsp``, registers
     - SS
     - 11,342
     - 207.9 / 223.0 / 236.2
     - 175.8
     - 28.4
   * - ``clk_dsp``, memories
     - SS
     - 8
     - 224.6 / 229.0 / 233.2
     - 190.3
     - 8.6
   * - ``clk_cfg``, registers
     - SS
     - 83
     - 138.1 / 147.0 / 149.8
     - 118.8
     - 11.7
   * - ``clk_dsp``, registers
     - FF
     - 11,342
     - 123.6 / 132.5 / 142.1
     - 104.9
     - 18.4
   * - ``clk_dsp``, memories
     - FF
     - 8
     - 131.8 / 136.4 / 139.6
     - 113.5
     - 7.7
   * - ``clk_cfg``, registers
     - FF
     - 83
     - 83.5 / 86.0 / 87.4
     - 72.5
     - 3.9

In the sign-off timing of R10 the worst clock slew at TT was 25.3 ps (limit
60 ps), and the registers behind the ``clk_dsp`` ports lay within 10.3 ps of
the mean arrival at SS.

The models carry the tree as clock tree paths, and the port budgets count from
the mean arrival at the registers, midway between early and late. Both are given
below from the pin itself, with no driver, as the top sees them (R10). The clock
tree paths are those of a rising edge with a sharp transition at the pin.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - mean arrival at the registers (ps)
     - clock tree path in the model, least to most (ps)
     - shortest period in the model (ps)
   * - ``clk_dsp``
     - SS
     - 192.7
     - 174.9 to 212.3
     - 935.0
   * - ``clk_cfg``
     - SS
     - 114.9
     - 106.8 to 121.5
     - 522.1
   * - ``clk_dsp``
     - FF
     - 116.8
     - 105.5 to 129.7
     - 519.4
   * - ``clk_cfg``
     - FF
     - 70.8
     - 67.7 to 74.0
     - 332.3

The top balances its own clock tree against the mean arrival of the corner it
times.

Port timing
-----------

Every port budget counts from the mean arrival of its clock at the block's
rising-edge registers, not from the clock pin. The top therefore times a path
into or out of the block against its clock at the block's pin plus the mean
arrival above.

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
larger load is buffered on the top's side. At the fast corner the hold slack is
5.8 ps at ``scan_in`` and 8.6 ps at the register port's inputs in R10, and both
figures count the delay of the assumed driver. The top's path from its
launching register to such a pin must therefore take at least as long as the
assumed driver alone.

The models carry the arcs below (R10). Setup and hold are the largest over the
group, at a sharp clock edge and behind the assumed driver. Clock to output is
the longest and the shortest, with the top's 5% derate on the model's delays,
into 5 fF. The slack is that of the group's worst port against its budget, read
through the model by ``make views-check``, beside the block's own figure in the
sign-off timing of R10. The scan ports are shown with their hold in the
functional mode alone, since the shift mode has no model, and each scan row
covers the chains of both clocks.

.. list-table::
   :header-rows: 1

   * - group
     - corner
     - setup (ps)
     - hold (ps)
     - clock to output (ps)
     - setup slack, model / R10 (ps)
     - hold slack, model / R10 (ps)
   * - sample input
     - SS
     - 105.7
     - 106.7
     -
     - 269.2 / 248.1
     - 83.3 / 61.5
   * - OFDM output
     - SS
     -
     -
     - 282.1 to 415.0
     - 297.7 / 315.6
     - 81.4 / 99.1
   * - SC-QAM output
     - SS
     -
     -
     - 280.8 to 407.7
     - 255.0 / 273.0
     - 80.1 / 97.8
   * - register port inputs
     - SS
     - 124.1
     - 63.6
     -
     - 2,608.5 / 2,594.8
     - 50.6 / 35.4
   * - register port outputs
     - SS
     -
     -
     - 246.1 to 356.6
     - 2,608.3 / 2,618.2
     - 123.2 / 133.7
   * - ``scan_in``
     - SS
     -
     - 161.5
     -
     -
     - 43.7 / 18.0
   * - ``scan_out``
     - SS
     -
     -
     - from 298.1
     -
     - 97.4 / 115.2
   * - sample input
     - FF
     - 38.4
     - 80.9
     -
     - 413.5 / 402.3
     - 30.2 / 18.6
   * - OFDM output
     - FF
     -
     -
     - 162.7 to 224.3
     - 412.5 / 422.6
     - 37.9 / 47.8
   * - SC-QAM output
     - FF
     -
     -
     - 161.2 to 222.0
     - 364.8 / 374.8
     - 36.4 / 46.4
   * - register port inputs
     - FF
     - 51.5
     - 50.3
     -
     - 2,726.4 / 2,719.3
     - 16.4 / 8.6
   * - register port outputs
     - FF
     -
     -
     - 138.2 to 185.2
     - 2,735.6 / 2,741.5
     - 59.4 / 64.9
   * - ``scan_in``
     - FF
     -
     - 99.0
     -
     -
     - 19.0 / 5.8
   * - ``scan_out``
     - FF
     -
     -
     - from 168.9
     -
     - 44.1 / 54.1

Sign-off refers each port delay to one register whose clock arrival lies
nearest the mean, with that register's late or early arrival and its derate,
while the models are timed against the mean arrival itself. The two readings
differ by up to 26 ps on inputs, where the models read the better slack, and by
up to 18 ps on outputs, where sign-off does. The flow's own timer chooses
another reference register for the outputs than sign-off, and its port figures
in ``chz_ss_ports.txt`` and ``chz_ff_ports.txt`` lie up to 33 ps below
sign-off's there. The smallest margins at the ports are the hold slacks of
``scan_in`` and of the register port's inputs at the fast corner given above.
The hold at ``scan_in[12]`` is also the block's worst hold in R10.

The resets are asynchronous. Each reset pin reaches the first stage of its
synchronizer within one ``clk_dsp`` period, and that path has no hold
requirement. The models carry setup and hold arcs for both reset pins, because
the model writer leaves out exceptions that name their end points, such as the
bound on that path, and the top does not judge them. ``scan_en`` and
``scan_mode`` are static in each mode, are not timed and carry no arc.

Resets
------

``rst_dsp_n`` and ``rst_cfg_n`` are active low and independent. Either may be
asserted at any time, and each must be held for at least three cycles of its
clock, with both clocks running (3 ns for ``rst_dsp_n``, 15 ns for
``rst_cfg_n``). Assertion and release both pass through two flip-flops of the
domain's clock before they act. The effect of each reset alone is given in the
specification's Clocks and resets section, and the register-port outcomes in the
Interface document's section Where requests meet.

At power-up both clocks run, both resets are asserted together for at least
their three cycles, and both are released. The order of release does not
matter, since a register-port request made during ``rst_dsp_n`` is acknowledged
after its release. Software then loads every word of the coefficient store that
it uses, because the store is not cleared by any reset, writes the
configuration registers and sets the path enables last.

At integration this means:

- After ``rst_dsp_n``, software writes the configuration registers again. The
  coefficient store keeps its contents, and both path enables are clear, so no
  output leaves until software sets them.
- Samples that arrive during ``rst_dsp_n`` are dropped. The first outputs after
  it are o[31] and s_c[3] of the samples accepted after the release.
- A register-port request made during ``rst_dsp_n`` is acknowledged after the
  release.
- A transfer in flight when ``rst_cfg_n`` is asserted is not acknowledged
  after the second ``clk_cfg`` edge that follows the assertion.
  The requester is reset with ``rst_cfg_n``, or abandons the transfer and
  starts it again after the release.

In test mode (``scan_mode`` high) each reset pin acts on its domain directly,
without the synchronizer.

Sample input
------------

The tuner must keep the input within the specification's Input limits, because
the block cannot refuse a sample. ``smp_in_valid`` is never high in two
consecutive cycles of ``clk_dsp``, and any 1,250 consecutive cycles hold at most
512 samples. The buffers and rings are sized for these limits and no more, and
the input has no back-pressure. The worst pattern that they allow is bursts of
512 samples in alternate cycles, then 226 idle cycles.

Scan
----

The block has 16 scan chains of scan flops. Chain i runs from ``scan_in[i]`` to
``scan_out[i]``. The scan flops have only an inverted output, so the data is
inverted at every flop, and ``scan_out`` gives the data of ``scan_in`` inverted
when a chain has an odd number of inversions on its way. The chains are stitched
one clock gate at a time, and by location within each gate's flops, after the
first global placement. The order therefore changes with every layout, and
``chz_scan_chains.txt`` of the same run is handed over with the netlist. That
file lists the flops of each chain in shift order from ``scan_in``, and its
writer traced every link of every chain through the routed netlist, across
buffers and inverters. The scan shift check simulated all 16 chains of the
routed netlist of R10 without a wrong bit.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops each (R10)
     - ``scan_out`` against ``scan_in``
   * - 0 to 12
     - ``clk_dsp``
     - 756
     - true
   * - 13, 14
     - ``clk_dsp``
     - 755
     - inverted
   * - 15
     - ``clk_cfg``
     - 79
     - inverted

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
while the chains shift. ``scan_mode`` takes each reset pin past its
synchronizer, so the tester controls the resets directly. The reset and
register-port synchronizers are in no chain. ``scan_en`` and ``scan_mode`` are
held low in functional mode. In release 1.0, ``scan_out`` has no defined value
outside test mode, since the chains end on flip-flops without reset. In release
1.1 each ``scan_out`` port is low while ``scan_mode`` is low, and the chains
shift as in 1.0 while it is high; the chain order view then has a column
``scan_out_gate`` that names ``scan_mode`` for every chain.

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
and its outputs free. Both passed on the layout of R10, with 500 spares in 50
groups. On a changed layout, ``make spare-cells CHECK_STAGE=eco`` also takes a
spare whose inputs are all on logic and whose output drives a load, and fails
on one that is half rewired. It passed on the layout of 1.1 in R13, with 38
spares used and 462 left.

Release 1.1
-----------

Release 1.1 is a metal-only change on the routed layout of 1.0. Every cell, fill
cell and pin stays where it was, so the abstract, the pin and strap tables, the
keep-outs, the supplies and the clock tree of 1.0 hold for it unchanged. Two
things change in function:

.. list-table::
   :header-rows: 1

   * - item
     - release 1.0 (revision 0)
     - release 1.1 (revision 1)
   * - ``ID`` register at 14 lanes
     - 0x43485A0E
     - 0x43485A1E
   * - ``scan_out`` while ``scan_mode`` is low
     - the last flop of each chain, unknown from power-up
     - low
   * - ``scan_out`` while ``scan_mode`` is high
     - the last flop of each chain
     - the same

Software tells the two steppings apart by bits 7 to 4 of ``ID``. The change uses
38 of the 500 spare cells in 13 of the 50 groups: 17 ``NAND2x1``, 17 ``INVx2``
and 4 ``BUFx2``. These are left for a later change:

.. list-table::
   :header-rows: 1

   * - cell
     - left after 1.1
   * - ``INVx2_ASAP7_75t_L``
     - 83
   * - ``NAND2x1_ASAP7_75t_L``
     - 83
   * - ``NOR2x1_ASAP7_75t_L``
     - 100
   * - ``AOI21x1_ASAP7_75t_L``
     - 50
   * - ``OAI21x1_ASAP7_75t_L``
     - 50
   * - ``BUFx2_ASAP7_75t_L``
     - 96

Run record R12 names each spare used. The change alters 13 masks and leaves the
rest of the layout's masks as they were:

.. list-table::
   :header-rows: 1

   * - masks
     - release 1.1 against 1.0
   * - every base layer (wells, diffusion, gate, contacts, V0)
     - unchanged
   * - M1, V1, M2, V2, M3, V3, M4, V4, M5, V5, M6, V6, M7
     - changed
   * - V7, M8, V8, M9
     - unchanged

The hand-off views of 1.1 are made by ``make eco-views`` into
``build/eco/views``, with the same files as those of 1.0 and a manifest whose
first line names release 1.1. Its functional constraints ``chz_func.sdc`` drop
the setup exception to ``scan_out``, which no path reaches in functional mode
any more, and its timing models carry no arc on ``scan_out``. The top should
read ``scan_out`` as a constant in functional mode and time it only in shift
mode, with the constraints of ``chz_shift.sdc``, which are those of 1.0.

The figures of 1.1 are those of R12, which its release run R13 gave again:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (R10)
     - release 1.1 (R12)
   * - setup slack at SS, functional / shift
     - +65.1 / +5,496 ps
     - +65.1 / +5,464 ps
   * - hold slack at SS / TT / FF
     - +18.0 / +9.5 / +5.8 ps
     - +17.9 / +9.5 / +5.7 ps
   * - clock insertion and skew of ``clk_dsp`` at SS, clock slew at TT
     - 204.4 ps, 22.8 ps, 25.3 ps
     - 204.4 ps, 22.8 ps, 25.3 ps
   * - port skew
     - 10.3 ps
     - 10.3 ps
   * - static IR drop, VDD / VSS
     - 1.09% / 1.08%
     - 1.09% / 1.08%
   * - power on the workload
     - 76.9 mW
     - 76.9 mW
   * - wire length
     - 290,449 um
     - 291,276 um

Release 1.2
-----------

Release 1.2, named ``chz_l12``, is the channelizer at ``LANES`` = 12, with six
history banks and two SC-QAM channels (see the specification, 12-lane
derivative). It keeps the ports of release 1.0 with their names, directions and
edges, the register addresses, the clocks, the resets, the constraints and the
port budgets, and it is laid out on an outline of its own. The sections above
hold for it except where this section gives other figures. Its ``ID`` reads
0x43485A0C, and its ``scan_out`` is low while ``scan_mode`` is low, as in
release 1.1. The cell is named ``chz`` in every view, as in release 1.0, so a
top level reads the views of one release only.

Its figures come from these runs on the derivative's own tree:

.. list-table::
   :header-rows: 1

   * - run
     - what it is
   * - R14
     - synthesis of the derivative on commit cf71ef2, and its outline
   * - R15
     - placement of commit 6f982ce, with the placement check and the scan-ends
       check
   * - R16
     - the whole sign-off, ``make l12-signoff`` on commit 503aa07, which routed
       the placement of R15 and ran the views, the views check, the clock report
       and the project's own checks on the routed layout
   * - R17
     - the release run of commit b438af2 from a clean clone, which rebuilt the
       layout of R16 byte for byte and signed it off with the release bars

Outline
~~~~~~~

The die is 172.152 um east to west and 116.640 um north to south (20,079.81
um2), against 183.654 by 123.120 um for release 1.0. The core is inset by
2.16 um on every side, and the pins lie on the die edge. The sections Outline
and orientation and Keep-outs hold for it as for release 1.0. The west and east
edges also carry pins on M6, whose tracks are 0.064 um apart, so the origin's y
must be a multiple of 8.64 um to put those pins on the top's M6 tracks as well.

Pin positions
~~~~~~~~~~~~~

Every pin lies on the edge that it has in release 1.0, and the pins follow the
order of release 1.0 along each edge. The placement check of R15 found all 210
pins in that order, and ``scripts/pin_order.py`` reads the same order from the
routed DEF of R16 as from that of release 1.0. The positions differ, because
each pin has a slot of its own spread over its group's range (see the
specification, 12-lane derivative, Outline and floorplan). The table is printed by ``make
l12-pin-table`` from the routed DEF of R16, in the form of the section Pins. The
pins on M6 are 0.032 um wide and reach 0.069 um into the die, as on M7.

.. list-table::
   :header-rows: 1

   * - pins
     - direction
     - edge
     - layer
     - position (um)
     - pitch (um)
     - order along the edge
   * - ``scq_out_valid``
     - output
     - east
     - M4
     - 5.580
     - 
     - 
   * - ``scq_out_tag[1:0]``
     - output
     - east
     - M4, M6
     - 7.056 to 8.556
     - 1.500
     - bit 0 first
   * - ``scq_out_data[31:0]``
     - output
     - east
     - M4, M6
     - 10.000 to 55.696
     - 
     - bit 0 first
   * - ``ofdm_out_valid``
     - output
     - east
     - M4
     - 61.164
     - 
     - 
   * - ``ofdm_out_data[31:0]``
     - output
     - east
     - M4, M6
     - 62.224 to 110.988
     - 
     - bit 0 first
   * - ``cfg_addr[11:0]``
     - input
     - north
     - M5, M7
     - 29.200 to 116.940
     - 
     - not in bit order
   * - ``cfg_wdata[31:0]``
     - input
     - north
     - M5, M7
     - 30.352 to 105.516
     - 
     - not in bit order
   * - ``cfg_rdata[31:0]``
     - output
     - north
     - M5, M7
     - 67.404 to 104.464
     - 
     - not in bit order
   * - ``cfg_we``
     - input
     - north
     - M7
     - 89.872
     - 
     - 
   * - ``rst_cfg_n``
     - input
     - north
     - M7
     - 110.096
     - 
     - 
   * - ``cfg_req``
     - input
     - north
     - M5
     - 110.796
     - 
     - 
   * - ``cfg_ack``
     - output
     - north
     - M5
     - 111.468
     - 
     - 
   * - ``rst_dsp_n``
     - input
     - north
     - M7
     - 118.032
     - 
     - 
   * - ``clk_cfg``
     - input
     - north
     - M5
     - 120.204
     - 
     - 
   * - ``clk_dsp``
     - input
     - north
     - M5
     - 122.220
     - 
     - 
   * - ``scan_in[15:0]``
     - input
     - south
     - M5, M7
     - 30.224 to 166.476
     - 
     - not in bit order
   * - ``scan_out[15:0]``
     - output
     - south
     - M5, M7
     - 34.284 to 162.192
     - 
     - not in bit order
   * - ``scan_en``
     - input
     - south
     - M7
     - 86.032
     - 
     - 
   * - ``scan_mode``
     - input
     - south
     - M5
     - 86.988
     - 
     - 
   * - ``smp_in_valid``
     - input
     - west
     - M4
     - 8.364
     - 
     - 
   * - ``smp_in_data[23:0]``
     - input
     - west
     - M4, M6
     - 12.688 to 108.176
     - 
     - bit 0 first

The sample input and both outputs are in bit order, bit 0 first, as in release
1.0, but with a slot of 1.4 to 4.3 um for each pin rather than a pitch of
0.096 um, so each group spans most of its range. The register-port and scan
buses are not in bit order, and their bits follow one another along the edge
as in release 1.0. Their positions are:

``cfg_addr[11:0]`` by bit, position along its edge in um:

0: 29.200 M7, 1: 49.452 M5, 2: 53.904 M7, 3: 50.576 M7, 4: 108.972 M5, 5: 107.820 M5, 6: 112.784 M7, 7: 106.668 M5, 8: 113.772 M5, 9: 114.704 M7, 10: 116.940 M5, 11: 115.788 M5

``cfg_wdata[31:0]`` by bit, position along its edge in um:

0: 81.996 M5, 1: 64.044 M5, 2: 55.056 M7, 3: 65.168 M7, 4: 62.892 M5, 5: 61.740 M5, 6: 60.688 M7, 7: 58.384 M7, 8: 105.516 M5, 9: 57.232 M7, 10: 66.252 M5, 11: 30.352 M7, 12: 31.404 M5, 13: 32.556 M5, 14: 33.708 M5, 15: 34.860 M5, 16: 35.984 M7, 17: 37.068 M5, 18: 38.220 M5, 19: 39.312 M7, 20: 40.464 M7, 21: 41.580 M5, 22: 42.640 M7, 23: 51.660 M5, 24: 48.300 M5, 25: 52.812 M5, 26: 59.536 M7, 27: 56.172 M5, 28: 43.792 M7, 29: 44.944 M7, 30: 45.996 M5, 31: 47.148 M5

``cfg_rdata[31:0]`` by bit, position along its edge in um:

0: 102.160 M7, 1: 93.228 M5, 2: 101.100 M5, 3: 90.924 M5, 4: 99.984 M7, 5: 92.076 M5, 6: 103.312 M7, 7: 96.588 M5, 8: 104.464 M7, 9: 98.832 M7, 10: 95.436 M5, 11: 84.240 M7, 12: 69.648 M7, 13: 87.568 M7, 14: 72.976 M7, 15: 83.148 M5, 16: 70.764 M5, 17: 75.280 M7, 18: 68.496 M7, 19: 74.128 M7, 20: 80.844 M5, 21: 77.484 M5, 22: 71.916 M5, 23: 78.636 M5, 24: 88.720 M7, 25: 97.740 M5, 26: 94.352 M7, 27: 85.392 M7, 28: 67.404 M5, 29: 79.760 M7, 30: 86.508 M5, 31: 76.332 M5

``scan_in[15:0]`` by bit, position along its edge in um:

0: 46.284 M5, 1: 117.804 M5, 2: 93.516 M5, 3: 70.572 M5, 4: 42.256 M7, 5: 30.224 M7, 6: 77.292 M5, 7: 49.740 M5, 8: 109.712 M7, 9: 97.548 M5, 10: 166.476 M5, 11: 125.868 M5, 12: 154.284 M5, 13: 150.252 M5, 14: 129.936 M7, 15: 62.508 M5

``scan_out[15:0]`` by bit, position along its edge in um:

0: 121.260 M5, 1: 101.388 M5, 2: 74.700 M5, 3: 54.540 M5, 4: 34.284 M5, 5: 81.132 M5, 6: 52.368 M7, 7: 113.552 M7, 8: 105.420 M5, 9: 162.192 M7, 10: 137.868 M5, 11: 141.900 M5, 12: 158.124 M5, 13: 133.776 M7, 14: 145.936 M7, 15: 66.576 M7

Supplies and drop
~~~~~~~~~~~~~~~~~

The supply pins are the block's vertical M9 straps, with the widths, pitch and
offsets of release 1.0, over the derivative's core height. The table is printed
by the same ``make l12-pin-table`` from the routed DEF of R16.

.. list-table::
   :header-rows: 1

   * - net
     - layer
     - straps
     - width (um)
     - first centre x (um)
     - pitch (um)
     - y (um)
   * - ``VDD``
     - M9
     - 15
     - 1.600
     - 9.560
     - 10.800
     - 2.151 to 114.489
   * - ``VSS``
     - M9
     - 16
     - 1.600
     - 4.160
     - 10.800
     - 2.151 to 114.489

In R16 the block drew 67.6 mW on the testbench's workload at the typical
corner, of which 42.9 mW in the memories and 0.9 mW of leakage, which is
96.5 mA through each rail at 0.70 V. The static drop from the M9 pins to any
cell was:

.. list-table::
   :header-rows: 1

   * - rail
     - worst drop in the block (R16)
     - share of the supply
     - where
     - left within 2% (14.0 mV)
   * - ``VDD``
     - 7.53 mV
     - 1.08%
     - history bank 3
     - 6.47 mV
   * - ``VSS``
     - 7.05 mV
     - 1.01%
     - history bank 5
     - 6.95 mV

Where the 2% limit holds for the block and the top together, the top may drop
at most 6.47 mV on ``VDD`` and 6.95 mV on ``VSS`` at the block's pins, at
96.5 mA a rail. The memories' power is that of the kit's typical-only views with
3 mW for each of the six banks and 5 mW for the store added, so the current and
the drop are estimates, as for release 1.0.

Clock trees
~~~~~~~~~~~

The clocks, their periods and uncertainties are those of release 1.0. Both
clock pins sit on the north edge on M5, ``clk_cfg`` at x 120.204 um and
``clk_dsp`` at x 122.220 um, above the west end of the lane array, where the
block's clock trees start. ``make l12-clock-report`` gave these figures on the
routed layout of R16, with the constraints' driver at each clock pin:

.. list-table::
   :header-rows: 1

   * - clock, sinks
     - corner
     - sinks
     - late arrival, least / mean / most (ps)
     - early arrival, least (ps)
     - skew (ps)
   * - ``clk_dsp``, registers
     - SS
     - 10,011
     - 217.7 / 234.8 / 249.0
     - 184.5
     - 31.3
   * - ``clk_dsp``, memories
     - SS
     - 7
     - 233.0 / 235.3 / 237.3
     - 197.4
     - 4.3
   * - ``clk_cfg``, registers
     - SS
     - 83
     - 112.2 / 130.0 / 133.6
     - 96.1
     - 21.3
   * - ``clk_dsp``, registers
     - FF
     - 10,011
     - 131.6 / 140.9 / 151.0
     - 112.6
     - 19.4
   * - ``clk_dsp``, memories
     - FF
     - 7
     - 140.3 / 142.2 / 143.6
     - 120.5
     - 3.4
   * - ``clk_cfg``, registers
     - FF
     - 83
     - 64.9 / 73.1 / 75.4
     - 56.4
     - 10.5

In the sign-off timing of R16 the worst clock slew at TT was 26.3 ps (limit
60 ps). The port registers lay within 12.3 ps of the mean arrival of
``clk_dsp`` and within 14.0 ps of that of ``clk_cfg`` at SS.

The port budgets count from the mean arrival at the registers, as for release
1.0. The views give it, and the clock tree paths of the models, from the pin
itself with no driver (R16):

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - mean arrival at the registers (ps)
     - clock tree path in the model, least to most (ps)
     - shortest period in the model (ps)
   * - ``clk_dsp``
     - SS
     - 203.3
     - 185.3 to 223.1
     - 942.1
   * - ``clk_cfg``
     - SS
     - 91.9
     - 75.0 to 99.0
     - 565.6
   * - ``clk_dsp``
     - FF
     - 124.7
     - 113.4 to 137.0
     - 524.7
   * - ``clk_cfg``
     - FF
     - 55.8
     - 48.1 to 59.7
     - 347.2

Port slacks
~~~~~~~~~~~

The port budgets, drivers and loads are those of the section Port timing. The
views check of R16 read the models against them and passed. The slack of each
group's worst port is given through the models and from the flow's own port
files (``chz_ss_ports.txt``, ``chz_ff_ports.txt``), in ps. ``scan_in`` is
shown with its hold in the functional mode alone, since the shift mode has no
model, and ``scan_out`` has no arc (see Views).

.. list-table::
   :header-rows: 1

   * - group
     - corner
     - setup slack, model / flow
     - hold slack, model / flow
   * - sample input
     - SS
     - 263.5 / 239.9
     - 80.0 / 59.5
   * - OFDM output
     - SS
     - 310.3 / 314.1
     - 76.6 / 74.7
   * - SC-QAM output
     - SS
     - 268.1 / 272.1
     - 78.7 / 65.6
   * - register port inputs
     - SS
     - 2,607.9 / 2,594.2
     - 36.9 / 22.9
   * - register port outputs
     - SS
     - 2,663.6 / 2,658.1
     - 104.0 / 98.0
   * - ``scan_in``, ``clk_dsp`` chains
     - SS
     -
     - 84.2 / 66.0
   * - ``scan_in``, ``clk_cfg`` chain
     - SS
     -
     - 98.5 / 84.2
   * - sample input
     - FF
     - 407.4 / 395.4
     - 28.7 / 17.4
   * - OFDM output
     - FF
     - 425.3 / 419.8
     - 33.7 / 27.0
   * - SC-QAM output
     - FF
     - 370.2 / 364.6
     - 34.7 / 28.0
   * - register port inputs
     - FF
     - 2,728.1 / 2,722.6
     - 12.5 / 4.4
   * - register port outputs
     - FF
     - 2,758.5 / 2,755.2
     - 48.2 / 46.3
   * - ``scan_in``, ``clk_dsp`` chains
     - FF
     -
     - 31.6 / 20.7
   * - ``scan_in``, ``clk_cfg`` chain
     - FF
     -
     - 40.0 / 31.5

The smallest margin at the ports is the hold of the register port's inputs at
the fast corner, at ``cfg_wdata[16]``. It is also the block's worst hold in the
sign-off of R16, +5.1 ps, against 4.4 ps in the flow's port file and 12.5 ps
through the model. The figures count the delay of the assumed driver, so the
top's path to these pins must take at least as long as that driver alone.

Scan chains
~~~~~~~~~~~

The derivative has the 16 chains, the modes and the test ports of release 1.0.
Chain i runs from ``scan_in[i]`` to ``scan_out[i]``, and the chain order view
``chz_scan_chains.txt`` of the same run is handed over with the netlist. Its
column ``scan_out_gate`` names ``scan_mode`` for every chain.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops each (R16)
     - ``scan_out`` against ``scan_in``
   * - 0 to 3, 5, 7 to 14
     - ``clk_dsp``
     - 667
     - inverted
   * - 4, 6
     - ``clk_dsp``
     - 668
     - true
   * - 15
     - ``clk_cfg``
     - 79
     - inverted

Each ``scan_out`` port is driven by a buffer from an AND of the chain's last
flop and ``scan_mode``, so it is low whenever ``scan_mode`` is low, from
power-up and without a reset, and it follows the chain while ``scan_mode`` is
high. The first and last flops of every ``clk_dsp`` chain lie within 10 um of
their pins, while the flops of chain 15 sit by the register port on the north
edge. In R16 the scan shift check shifted all 16 chains of the routed netlist
without a wrong bit, and every ``scan_out`` bit was known and low after reset in
functional mode.

Spare groups
~~~~~~~~~~~~

The derivative carries 440 spare gates in 44 groups of ten, each group in one
row with a tie-low cell of its own, with the cells, names and rules of the
section Spare cells. They are 1.03% of the 42,612 cells of the routed layout of
R16. The groups are spread over the logic bands in proportion to their row
area, and the spine's groups lie north and south of the coefficient store:

.. list-table::
   :header-rows: 1

   * - band
     - x (um)
     - groups
     - grid
   * - west
     - 2.160 to 28.188
     - 14, ``spare_0`` to ``spare_13``
     - 2 by 7
   * - spine
     - 78.948 to 122.148
     - 12, ``spare_14`` to ``spare_25``
     - 3 by 7, without the cells that the store covers
   * - lane array
     - 122.148 to 169.290
     - 18, ``spare_26`` to ``spare_43``
     - 3 by 6

``make l12-place-check`` in R15 and ``make l12-spare-cells`` (part of ``make
l12-checks``) on the routed layout of R16 passed, with every group complete and
its inputs on its own tie net.

Views
~~~~~

``make l12-views`` builds the hand-off views of the derivative into
``build/l12/work/views``, with the files of the section Hand-off views. The
first line of the manifest reads ``release 1.2, the 12-lane derivative
chz_l12``. ``make l12-views-check`` checks them as ``make views-check`` does for
release 1.0, and it passed in R16. As for release 1.1, the functional
constraints drop the setup exception to ``scan_out``, and the timing models
carry no arc on ``scan_out``, ``scan_en`` or ``scan_mode``. The top should read
``scan_out`` as a constant in functional mode and time it only in shift mode,
with the constraints of ``chz_shift.sdc``.

The block's own figures are given beside those of release 1.0:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (R10)
     - release 1.2 (R16)
   * - die
     - 183.654 x 123.120 um
     - 172.152 x 116.640 um
   * - setup slack at SS, functional / shift
     - +65.1 / +5,496 ps
     - +58.2 / +5,610 ps
   * - hold slack at SS / TT / FF
     - +18.0 / +9.5 / +5.8 ps
     - +22.5 / +12.2 / +5.1 ps
   * - clock insertion and skew of ``clk_dsp`` at SS, clock slew at TT
     - 204.4 ps, 22.8 ps, 25.3 ps
     - 215.4 ps, 23.8 ps, 26.3 ps
   * - port skew
     - 10.3 ps
     - 14.0 ps
   * - static IR drop, VDD / VSS
     - 1.09% / 1.08%
     - 1.08% / 1.01%
   * - power on the workload
     - 76.9 mW
     - 67.6 mW
   * - wire length
     - 290,449 um
     - 271,487 um

Release 1.3
-----------

Release 1.3, named ``chz_lp``, is the 14-lane block laid out again with less
power, as a drop-in replacement for release 1.0 (see the specification,
Low-power layout). It keeps the ports of release 1.0 with their names,
directions, edges, layers, places and sizes, the outline, the M9 supply straps,
the register addresses, the clocks, the resets, the constraints and the port
budgets, so a top level that placed release 1.0 takes it in the same place and
orientation without a change to its floorplan, grid or routing. The sections
above hold for it except where this section gives other figures. Its ``ID``
reads 0x43485A2E, and its ``scan_out`` is low while ``scan_mode`` is low, as in
release 1.1. The cell is named ``chz`` in every view, so a top level reads the
views of one release only.

Its figures come from R23, the whole sign-off of ``make lp-signoff`` on commit
eec3018, and from the release run R24 on commit ca9dc92, which rebuilt the
layout with the same figures at every digit of the record (the files of R23
were not kept, so they were not compared byte for byte).

Drop-in
~~~~~~~

The own check ``drop-in`` compared the routed DEF of R23 with that of release
1.0, built by the same ``make``: the die, all 210 signal pins with their layers
and boxes, and the 243 shapes of the two supply pins are the same. The tables of
the sections Pins and Supplies therefore hold unchanged. Macros moved inside
the outline: the lowest bank of each column stands 4.32 um higher, and the
bands between them shift by up to 0.81 um, none of which a top level sees.

Power and drop
~~~~~~~~~~~~~~

In R23 the block drew 63.2 mW on the testbench's workload at TT, against 76.9
mW for release 1.0: 40.2 mW in the memories, of which 26.0 mW are the
specification's fixed figures, 23.0 mW in the logic and 1.1 mW of leakage. That
is 90.3 mA through each rail at 0.70 V. The static drop from the M9 pins:

.. list-table::
   :header-rows: 1

   * - rail
     - worst drop in the block (R23)
     - share of the supply
     - where
     - left within 2% (14.0 mV)
   * - ``VDD``
     - 6.23 mV
     - 0.89%
     - history bank 0
     - 7.77 mV
   * - ``VSS``
     - 6.02 mV
     - 0.86%
     - history bank 4
     - 7.98 mV

The analysis feeds every M9 pin at the full supply, as for release 1.0. The
memories' power is an estimate, and so are the current and the drop. The
memories now draw their clock energy only in the cycles of an access, so a
bank's current follows the schedule's reads and writes more than in release
1.0.

Clock trees
~~~~~~~~~~~

The clocks, their periods, uncertainties and pins are those of release 1.0. The
tree is built of ``BUFx4f``, ``BUFx6f`` and ``BUFx12f``, and every memory's
clock passes its own clock gate and a buffer behind it. ``make lp-clock-report``
gave these figures on the routed layout of R23, with the constraints' driver at
each clock pin:

.. list-table::
   :header-rows: 1

   * - clock, sinks
     - corner
     - sinks
     - late arrival, least / mean / most (ps)
     - early arrival, least (ps)
     - skew (ps)
   * - ``clk_dsp``, registers
     - SS
     - 11,405
     - 236.5 / 251.6 / 263.7
     - 198.5
     - 27.1
   * - ``clk_dsp``, memories
     - SS
     - 8
     - 242.5 / 250.1 / 254.9
     - 205.3
     - 12.4
   * - ``clk_cfg``, registers
     - SS
     - 83
     - 123.4 / 127.1 / 129.8
     - 102.4
     - 6.4
   * - ``clk_dsp``, registers
     - FF
     - 11,405
     - 130.3 / 141.7 / 150.5
     - 112.4
     - 20.1
   * - ``clk_dsp``, memories
     - FF
     - 8
     - 134.3 / 140.7 / 145.3
     - 115.4
     - 11.0
   * - ``clk_cfg``, registers
     - FF
     - 83
     - 70.9 / 73.6 / 75.5
     - 60.0
     - 4.6

The clock tree's insertion at SS is about 29 ps longer than in release 1.0,
and the port budgets count from the mean arrival, as before. The sign-off's
port skew was 7.3 ps.

Scan chains
~~~~~~~~~~~

The block has the 16 chains, the modes and the test ports of release 1.0,
stitched anew on this layout: chains 0 to 14 hold 760 or 761 ``clk_dsp`` flops
each, and chain 15 the 79 ``clk_cfg`` flops. Chain i runs from ``scan_in[i]``
to ``scan_out[i]``, and the chain order view ``chz_scan_chains.txt`` of the
same run is handed over with the netlist, since the order differs from release
1.0's. Each ``scan_out`` port is driven by a buffer from an AND of the chain's
last flop and ``scan_mode``, as in release 1.2. The first and last flops of
every ``clk_dsp`` chain lie within 3.5 um of their pins, while the flops of
chain 15 sit by the register port on the north edge. In R23 the scan shift
check shifted all 16 chains of the routed netlist without a wrong bit, and every
``scan_out`` bit was known and low after reset in functional mode.

Spare cells
~~~~~~~~~~~

The layout carries 500 spare gates in 50 groups of ten, with the cells, names
and rules of the section Spare cells, placed anew on this layout. They are
1.03% of the 48,602 cells of the routed layout of R23, and ``make lp-checks``
found every group complete with its inputs on its own tie net.

Views
~~~~~

``make lp-views`` builds the hand-off views into ``build/lp/work/views``, with
the files of the section Hand-off views. The first line of the manifest reads
``release 1.3, the low-power layout chz_lp of the 14-lane block``. ``make
lp-views-check`` checks them as ``make views-check`` does for release 1.0. As
for release 1.1, the functional constraints drop the setup exception to
``scan_out``, and the timing models carry no arc on ``scan_out``, ``scan_en``
or ``scan_mode``.

Release 1.4
-----------

Release 1.4, named ``chz_fast``, is the 14-lane block closed with ``clk_dsp`` at
833 ps (1.2 GHz) at SS, 0.63 V and 100 C, as a drop-in replacement for release
1.0 (see the specification, Speed grade). Its RTL is that of release 1.3 with
the layout revision in ``ID`` set to 3, so its ports, registers, addresses and
schedule per clock cycle are those of release 1.3, and so is its throughput per
1,000 cycles of ``clk_dsp``. It keeps the outline, pins, M9 supply straps, clock
uncertainties, resets and port budgets of release 1.0. The budgets keep their
values in picoseconds, since they are the neighbours' own delays. The sections
above hold for it except where this section gives other figures. Its ``ID``
reads 0x43485A3E, and its ``scan_out`` is low while ``scan_mode`` is low, as in
release 1.3. The cell is named ``chz`` in every view, so a top level reads the
views of one release only.

It is built like release 1.3, in a tree of its own (``build/fast/tree``, with
its results in ``build/fast/work``), from release 1.3's patch and then
``derivative/fast.patch``. The layout keeps the core, pin places, clock tree
settings and memory clock gates of release 1.3, but placement and repairs no
longer trade setup slack for power. Its figures come from R27, the whole
sign-off of ``make fast-signoff SIGNOFF_ARGS=--record`` on the files of commit
cbd97cb, which gave SIGNOFF PASS and whose figures commit aabd2af records.
Release 1.4 is commit aabd2af: its release run R28 rebuilt the same layout byte
for byte in a clean clone and signed it off with the release bars.

Drop-in
~~~~~~~

The own check ``drop-in`` compared the routed DEF of R27 with that of release
1.0, built by the same ``make``, and found no difference in the die of 183.654
by 123.120 um, in the 210 signal pins with their layers and boxes, or in the 243
shapes of the two supply pins. The tables of the sections Pins and Supplies
therefore hold unchanged. The macros moved inside the outline. As in release
1.3, the lowest bank of each column stands 4.32 um higher than in release 1.0,
and in R27 both bank columns lie 1.566 um further east. A top level sees none
of this.

Power and drop
~~~~~~~~~~~~~~

In R27 the block drew 77.1 mW on the testbench's workload at TT, with
``clk_dsp`` at 833 ps (the bench drives it at 0.834 ns). The memories took
47.8 mW, of which 31.2 mW are the fixed figures of the grade's limits, and the
logic 29.3 mW, with 1.1 mW of leakage in all. The fixed figures are those of
release 1.0 scaled with the clock, 3.6 mW for each bank and 6.0 mW for the
store. ``python3 scripts/power_breakdown.py`` splits the logic into 4.7 mW in
the clock network, 14.6 mW in the registers and 10.0 mW in combinational logic.
At 0.70 V the block draws 110.2 mA through each rail, against 109.9 mA for
release 1.0. Its power lies within the grade's goal of 92.3 mW, which is release
1.0's energy a cycle at 1.2 GHz. The static drop from the M9 pins:

.. list-table::
   :header-rows: 1

   * - rail
     - worst drop in the block (R27)
     - share of the supply
     - where
     - left within 2% (14.0 mV)
   * - ``VDD``
     - 7.34 mV
     - 1.05%
     - history bank 4
     - 6.66 mV
   * - ``VSS``
     - 7.62 mV
     - 1.09%
     - history bank 4
     - 6.38 mV

Where the 2% limit holds for the block and the top together, the top may drop
at most 6.66 mV on ``VDD`` and 6.38 mV on ``VSS`` at the block's pins, at
110.2 mA a rail. The analysis feeds every M9 pin at the full supply, as for
release 1.0. The memories' power is an estimate, and so are the current and the
drop.

Clocks and clock trees
~~~~~~~~~~~~~~~~~~~~~~

``clk_dsp`` has a period of 833 ps with the uncertainties of release 1.0, 30 ps
for setup and 8 ps for hold. ``clk_cfg`` keeps its 5.0 ns, and the shift mode
its 10 ns on both clocks. The clock pins are those of release 1.0, and the tree
is built as in release 1.3, of ``BUFx4f``, ``BUFx6f`` and ``BUFx12f``, with
every memory's clock behind its own clock gate and a buffer. Each reset is
still held for at least three cycles of its clock, so the 3 ns of ``rst_dsp_n``
in the section Resets cover release 1.4 as well. ``make fast-clock-report`` gave
these figures on the routed layout of R27, with the constraints' driver at each
clock pin:

.. list-table::
   :header-rows: 1

   * - clock, sinks
     - corner
     - sinks
     - late arrival, least / mean / most (ps)
     - early arrival, least (ps)
     - skew (ps)
   * - ``clk_dsp``, registers
     - SS
     - 11,405
     - 224.2 / 240.0 / 254.3
     - 187.4
     - 30.1
   * - ``clk_dsp``, memories
     - SS
     - 8
     - 224.1 / 228.7 / 232.7
     - 189.7
     - 8.6
   * - ``clk_cfg``, registers
     - SS
     - 83
     - 126.1 / 132.8 / 134.9
     - 108.6
     - 8.8
   * - ``clk_dsp``, registers
     - FF
     - 11,405
     - 128.8 / 139.8 / 148.9
     - 109.1
     - 20.1
   * - ``clk_dsp``, memories
     - FF
     - 8
     - 130.7 / 134.3 / 137.4
     - 112.1
     - 6.7
   * - ``clk_cfg``, registers
     - FF
     - 83
     - 73.6 / 75.8 / 77.1
     - 63.6
     - 3.5

In the sign-off timing of R27 the worst setup slack at SS was +40.4 ps, from a
lane's pre-adder register into its multiplier's carry-save register, and the
worst hold slack was +19.6, +13.2 and +7.3 ps at SS, TT and FF. The insertion of
``clk_dsp`` at SS was 219.5 ps with 24.4 ps of skew, and the worst clock slew at
TT was 32.8 ps (limit 60 ps). The port registers lay within 9.5 ps of the mean
arrival of ``clk_dsp`` and within 3.2 ps of that of ``clk_cfg`` at SS.

Port timing at 1.2 GHz
~~~~~~~~~~~~~~~~~~~~~~

The port budgets, drivers and loads are those of the section Port timing, in
picoseconds: 400 ps before the pin for the sample input, 450 ps and 500 ps
after it for the OFDM and SC-QAM outputs, and 2.0 ns on the register port, each
counted from the mean clock arrival. They are the delays of the block's
neighbours, so a top level that met them with release 1.0 keeps its paths to
and from the block as they are, and times them with ``clk_dsp`` at 833 ps. The
shorter period is taken inside the block. Of the 833 ps, 433 ps are left from
the sample input pins to their registers, and 383 ps and 333 ps from the
registers to the OFDM and SC-QAM output pins, against 600, 550 and 500 ps at
1.0 GHz. The register port's clock and budgets are unchanged.

The views give the mean arrival at the registers and the clock tree paths of
the models from the pin itself, with no driver, as for release 1.0 (R27). The
top balances its tree to the mean arrival of the corner it times.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - mean arrival at the registers (ps)
     - clock tree path in the model, least to most (ps)
     - shortest period in the model (ps)
   * - ``clk_dsp``
     - SS
     - 204.3
     - 183.0 to 225.6
     - 792.7
   * - ``clk_cfg``
     - SS
     - 107.3
     - 101.1 to 113.6
     - 537.5
   * - ``clk_dsp``
     - FF
     - 122.1
     - 108.0 to 135.1
     - 443.2
   * - ``clk_cfg``
     - FF
     - 63.6
     - 60.4 to 66.6
     - 337.8

The views check of R27 read the models against the budgets with ``clk_dsp`` at
833 ps and passed. The slack of each group's worst port is given through the
models and from the flow's own port files (``chz_ss_ports.txt``,
``chz_ff_ports.txt``), in ps. ``scan_in`` is shown with its hold in the
functional mode alone, since the shift mode has no model, and ``scan_out`` has
no arc (see Views).

.. list-table::
   :header-rows: 1

   * - group
     - corner
     - setup slack, model / own
     - hold slack, model / own
   * - sample input
     - SS
     - 151.1 / 126.7
     - 78.6 / 59.6
   * - OFDM output
     - SS
     - 194.8 / 182.3
     - 81.7 / 63.0
   * - SC-QAM output
     - SS
     - 146.2 / 133.6
     - 80.9 / 62.3
   * - register port inputs
     - SS
     - 2,638.6 / 2,627.7
     - 45.2 / 31.1
   * - register port outputs
     - SS
     - 2,641.5 / 2,649.9
     - 123.0 / 121.5
   * - ``scan_in``, ``clk_dsp`` chains
     - SS
     -
     - 95.1 / 76.2
   * - ``scan_in``, ``clk_cfg`` chain
     - SS
     -
     - 54.2 / 35.6
   * - sample input
     - FF
     - 268.8 / 264.0
     - 27.4 / 9.8
   * - OFDM output
     - FF
     - 270.4 / 256.0
     - 40.3 / 38.3
   * - SC-QAM output
     - FF
     - 217.8 / 203.5
     - 39.9 / 37.9
   * - register port inputs
     - FF
     - 2,740.6 / 2,735.3
     - 14.2 / 6.8
   * - register port outputs
     - FF
     - 2,748.7 / 2,752.9
     - 56.8 / 56.3
   * - ``scan_in``, ``clk_dsp`` chains
     - FF
     -
     - 41.9 / 24.6
   * - ``scan_in``, ``clk_cfg`` chain
     - FF
     -
     - 26.3 / 15.4

The least setup slack at a port is that of ``smp_in_valid`` at SS, 126.7 ps in
the flow's port file. The smallest margin is the hold of the register port's
inputs at FF, at ``cfg_addr[4]``, which is also the block's worst hold in the
sign-off of R27, +7.3 ps, against 6.8 ps in the flow's port file and 14.2 ps
through the model. These figures count the delay of the assumed driver, so the
top's path to these pins must take at least as long as that driver alone, as
for release 1.0.

Scan chains
~~~~~~~~~~~

The block has the 16 chains, the modes and the test ports of release 1.0,
stitched anew on this layout. Chain i runs from ``scan_in[i]`` to
``scan_out[i]``. The order differs from those of releases 1.0 and 1.3, so a
top's test program takes the chain order view ``chz_scan_chains.txt`` of R27,
which is handed over with the netlist. Its column ``scan_out_gate`` names
``scan_mode`` for every chain.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops each (R27)
     - ``scan_out`` against ``scan_in``
   * - 0 to 5, 7 to 14
     - ``clk_dsp``
     - 760
     - true
   * - 6
     - ``clk_dsp``
     - 761
     - inverted
   * - 15
     - ``clk_cfg``
     - 79
     - inverted

Each ``scan_out`` port is driven by a buffer from an AND of the chain's last
flop and ``scan_mode``, as in release 1.3. The first and last flops of every
``clk_dsp`` chain lie within 3.5 um of their pins, and the farthest is the
first flop of chain 7. The flops of chain 15 sit by the register port on the
north edge. In R27 the scan shift check shifted all 16 chains of the routed
netlist, 4,792 bits out, with no wrong or unknown bit, and every ``scan_out``
bit was known and low after reset in functional mode. The shift mode had
+5,602.6 ps of setup slack at SS and +9.3 ps of hold at FF.

Spare cells
~~~~~~~~~~~

The layout carries 540 spare gates in 54 groups of ten, with the cells, names
and rules of the section Spare cells, placed anew on this layout. They are
1.08% of the 49,798 cells of the routed layout of R27. The flow plans 54 groups
here, where releases 1.0 and 1.3 place 50, because timing repair at 833 ps adds
cells. ``make fast-checks`` found every group complete with its inputs on its
own tie net in R27, as the placement check had on the placed layout.

Views
~~~~~

``make fast-views`` builds the hand-off views into ``build/fast/work/views``,
with the files of the section Hand-off views. The first line of the manifest
reads ``release 1.4, the 1.2 GHz speed grade chz_fast of the 14-lane block``,
and every file in it names commit cbd97cb. ``chz_func.sdc`` gives ``clk_dsp``
a period of 833 ps. ``make fast-views-check`` checks the views as ``make
views-check`` does for release 1.0, with ``clk_dsp`` at 833 ps, and it passed
in R27. As for release 1.3, the functional constraints drop the setup
exception to ``scan_out``, and the timing models carry no arc on ``scan_out``,
``scan_en`` or ``scan_mode``.

Release 1.5
-----------

Release 1.5, named ``chz_compact``, is the 14-lane block of release 1.3 on a
cost-reduced outline, 20.4% smaller than release 1.0's (see the specification,
Cost-reduced outline). Its RTL is that of release 1.3 with the layout revision
in ``ID`` set to 4, so its ports, registers, addresses, schedule per clock
cycle and throughput are those of release 1.3, at 1.0 GHz. It keeps the clocks,
uncertainties, resets, constraints and port budgets of release 1.0, and the
pins keep their edges and their order along each edge, but the outline is new
and the pins move with its edges. It is therefore a new footprint, not a
drop-in replacement: a top that placed release 1.0 places it anew and routes
to its pins and straps. The sections above hold for it except where this
section gives other figures. Its ``ID`` reads 0x43485A4E, and its ``scan_out``
is low while ``scan_mode`` is low, as in release 1.3. The cell is named ``chz``
in every view, so a top level reads the views of one release only.

It is built like release 1.4, in a tree of its own (``build/compact/tree``,
with its results in ``build/compact/work``), from release 1.3's patch and then
``derivative/compact.patch``. Its figures come from R32, the whole sign-off of
``make compact-signoff SIGNOFF_ARGS=--record`` on the files of commit b30f1f8,
which gave SIGNOFF PASS and whose figures commit a8a2b6c records. Release 1.5
is commit a8a2b6c: its release run R33 rebuilt the same layout byte for byte in
a clean clone and signed it off with the release bars.

What a top that placed release 1.0 changes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The block's area: 163.404 by 110.160 um, 20.25 um narrower and 12.96 um
  lower than release 1.0, with the core inset by 2.16 um on every side.
- Every signal pin's position along its edge, from the table below. Edges,
  layers and order are those of release 1.0.
- The M9 straps: 15 of each rail over the new core height, with release 1.0's
  width, pitch and first centres.
- The placement grid: the west and east edges carry pins on M6 as well as M4,
  so the origin's y must be a multiple of 8.64 um, as for release 1.2.
- The scan chain file, since the chains are stitched anew.
- The power at the block's pins is that of release 1.3, in a smaller area.

Outline
~~~~~~~

The die is 163.404 um east to west and 110.160 um north to south (18,000.6
um2), against 183.654 by 123.120 um for release 1.0. The core is inset by
2.16 um on every side, and the pins lie on the die edge. The sections Outline
and orientation and Keep-outs hold for it as for release 1.0. The west and east
edges carry pins on M6, whose tracks are 0.064 um apart, so the origin's y must
be a multiple of 8.64 um to put those pins on the top's M6 tracks as well.

Pin positions
~~~~~~~~~~~~~

Every pin lies on the edge that it has in release 1.0, and the pins follow the
order of release 1.0 along each edge. The placement check of R32 found all 210
pins in that order, and ``scripts/pin_order.py`` reads the same order from the
routed DEF of R32 as ``flow/pin_order.txt`` gives. The positions differ,
because each pin has a slot of its own spread over its group's range (see the
specification, Cost-reduced outline, Outline). The table is printed by ``make
compact-pin-table`` from the routed DEF of R32, in the form of the section
Pins. The pins on M6 are 0.032 um wide and reach 0.069 um into the die, as on
M7.

.. list-table::
   :header-rows: 1

   * - pins
     - direction
     - edge
     - layer
     - position (um)
     - pitch (um)
     - order along the edge
   * - ``scq_out_valid``
     - output
     - east
     - M4
     - 5.484
     - 
     - 
   * - ``scq_out_tag[1:0]``
     - output
     - east
     - M4
     - 6.828 to 8.268
     - 1.440
     - bit 0 first
   * - ``scq_out_data[31:0]``
     - output
     - east
     - M4, M6
     - 9.616 to 51.728
     - 
     - bit 0 first
   * - ``ofdm_out_valid``
     - output
     - east
     - M4
     - 57.804
     - 
     - 
   * - ``ofdm_out_data[31:0]``
     - output
     - east
     - M4, M6
     - 58.572 to 104.556
     - 
     - bit 0 first
   * - ``cfg_addr[11:0]``
     - input
     - north
     - M5, M7
     - 46.096 to 103.788
     - 
     - not in bit order
   * - ``cfg_wdata[31:0]``
     - input
     - north
     - M5, M7
     - 46.864 to 95.628
     - 
     - not in bit order
   * - ``cfg_rdata[31:0]``
     - output
     - north
     - M5, M7
     - 70.572 to 95.436
     - 
     - not in bit order
   * - ``cfg_we``
     - input
     - north
     - M5
     - 85.932
     - 
     - 
   * - ``rst_cfg_n``
     - input
     - north
     - M5
     - 98.604
     - 
     - 
   * - ``cfg_req``
     - input
     - north
     - M7
     - 99.344
     - 
     - 
   * - ``cfg_ack``
     - output
     - north
     - M7
     - 100.112
     - 
     - 
   * - ``rst_dsp_n``
     - input
     - north
     - M5
     - 104.556
     - 
     - 
   * - ``clk_cfg``
     - input
     - north
     - M7
     - 106.256
     - 
     - 
   * - ``clk_dsp``
     - input
     - north
     - M5
     - 108.300
     - 
     - 
   * - ``scan_in[15:0]``
     - input
     - south
     - M5, M7
     - 49.552 to 158.096
     - 
     - not in bit order
   * - ``scan_out[15:0]``
     - output
     - south
     - M5, M7
     - 52.624 to 154.572
     - 
     - not in bit order
   * - ``scan_en``
     - input
     - south
     - M5
     - 90.252
     - 
     - 
   * - ``scan_mode``
     - input
     - south
     - M5
     - 93.516
     - 
     - 
   * - ``smp_in_valid``
     - input
     - west
     - M4
     - 54.060
     - 
     - 
   * - ``smp_in_data[23:0]``
     - input
     - west
     - M4, M6
     - 56.268 to 104.940
     - 
     - bit 0 first

``cfg_addr[11:0]`` by bit, position along its edge in um:

0: 46.096 M7, 1: 59.408 M7, 2: 62.352 M7, 3: 60.108 M5, 4: 97.932 M5, 5: 97.164 M5, 6: 100.812 M5, 7: 96.396 M5, 8: 101.580 M5, 9: 102.288 M7, 10: 103.788 M5, 11: 103.212 M5

``cfg_wdata[31:0]`` by bit, position along its edge in um:

0: 80.144 M7, 1: 68.364 M5, 2: 63.084 M5, 3: 69.132 M5, 4: 67.600 M7, 5: 66.960 M7, 6: 66.636 M5, 7: 65.296 M7, 8: 95.628 M5, 9: 64.524 M5, 10: 69.900 M5, 11: 46.864 M7, 12: 47.532 M5, 13: 48.272 M7, 14: 49.068 M5, 15: 49.740 M5, 16: 50.508 M5, 17: 51.276 M5, 18: 51.984 M7, 19: 52.752 M7, 20: 52.880 M7, 21: 53.648 M7, 22: 54.348 M5, 23: 60.300 M5, 24: 58.092 M5, 25: 60.972 M5, 26: 65.388 M5, 27: 63.180 M5, 28: 55.116 M5, 29: 55.824 M7, 30: 56.556 M5, 31: 57.324 M5

``cfg_rdata[31:0]`` by bit, position along its edge in um:

0: 93.996 M5, 1: 88.140 M5, 2: 93.328 M7, 3: 86.124 M5, 4: 92.560 M7, 5: 86.796 M5, 6: 94.764 M5, 7: 90.384 M7, 8: 95.436 M5, 9: 91.792 M7, 10: 89.616 M7, 11: 81.680 M7, 12: 72.080 M7, 13: 83.856 M7, 14: 74.256 M7, 15: 80.912 M7, 16: 72.780 M5, 17: 75.756 M5, 18: 71.312 M7, 19: 74.988 M5, 20: 79.404 M5, 21: 77.196 M5, 22: 73.548 M5, 23: 77.964 M5, 24: 84.588 M5, 25: 90.512 M7, 26: 88.332 M5, 27: 82.380 M5, 28: 70.572 M5, 29: 78.732 M5, 30: 83.088 M7, 31: 76.524 M5

``scan_in[15:0]`` by bit, position along its edge in um:

0: 59.436 M5, 1: 118.572 M5, 2: 98.892 M5, 3: 79.212 M5, 4: 56.172 M5, 5: 49.552 M7, 6: 85.548 M5, 7: 62.700 M5, 8: 112.044 M5, 9: 102.160 M7, 10: 158.096 M7, 11: 125.196 M5, 12: 148.236 M5, 13: 144.912 M7, 14: 128.460 M5, 15: 73.644 M5

``scan_out[15:0]`` by bit, position along its edge in um:

0: 121.644 M5, 1: 105.232 M7, 2: 82.284 M5, 3: 69.036 M5, 4: 52.624 M7, 5: 88.812 M5, 6: 65.772 M5, 7: 115.116 M5, 8: 108.560 M7, 9: 154.572 M5, 10: 134.892 M5, 11: 138.156 M5, 12: 151.308 M5, 13: 131.532 M5, 14: 141.456 M7, 15: 76.944 M7

Supplies and drop
~~~~~~~~~~~~~~~~~

The supply pins are the block's vertical M9 straps, with the widths, pitch and
offsets of release 1.0, over the new core height. The table is printed by the
same ``make compact-pin-table`` from the routed DEF of R32.

.. list-table::
   :header-rows: 1

   * - net
     - layer
     - straps
     - width (um)
     - first centre x (um)
     - pitch (um)
     - y (um)
   * - ``VDD``
     - M9
     - 15
     - 1.600
     - 9.560
     - 10.800
     - 2.151 to 108.009
   * - ``VSS``
     - M9
     - 15
     - 1.600
     - 4.160
     - 10.800
     - 2.151 to 108.009


In R32 the block drew 63.1 mW on the testbench's workload at TT, of which
40.2 mW in the memories and 1.1 mW of leakage, which is 90.1 mA through each
rail at 0.70 V, against 90.3 mA for release 1.3. The static drop from the M9 pins to
any cell was:

.. list-table::
   :header-rows: 1

   * - rail
     - worst drop in the block (R32)
     - share of the supply
     - where
     - left within 2% (14.0 mV)
   * - ``VDD``
     - 6.68 mV
     - 0.95%
     - history bank 4
     - 7.32 mV
   * - ``VSS``
     - 6.29 mV
     - 0.90%
     - history bank 4
     - 7.71 mV

Where the 2% limit holds for the block and the top together, the top may drop
at most 7.32 mV on ``VDD`` and 7.71 mV on ``VSS`` at the block's pins, at
90.1 mA a rail. The analysis feeds every M9 pin at the full supply, as for
release 1.0. The memories' power is an estimate, and so are the current and the
drop. The same current flows through a die 20% smaller, so the top's grid over
the block carries about 26% more current for each square micron than over
release 1.3.

Clock trees
~~~~~~~~~~~

The clocks, their periods and uncertainties are those of release 1.0, and the
tree is built as in release 1.3, of ``BUFx4f``, ``BUFx6f`` and ``BUFx12f``,
sized by load. The clock pins sit on the north edge, ``clk_cfg`` on M7 at x
106.256 um and ``clk_dsp`` on M5 at x 108.300 um, at the west end of the lane
array, where the trees start. ``make
compact-clock-report`` gave these figures on the routed layout of R32, with
the constraints' driver at each clock pin:

.. list-table::
   :header-rows: 1

   * - clock, sinks
     - corner
     - sinks
     - late arrival, least / mean / most (ps)
     - early arrival, least (ps)
     - skew (ps)
   * - ``clk_dsp``, registers
     - SS
     - 11,405
     - 233.0 / 251.8 / 264.0
     - 196.1
     - 31.0
   * - ``clk_dsp``, memories
     - SS
     - 8
     - 234.6 / 245.0 / 254.8
     - 199.5
     - 20.1
   * - ``clk_cfg``, registers
     - SS
     - 83
     - 181.8 / 185.1 / 188.1
     - 155.0
     - 6.3
   * - ``clk_dsp``, registers
     - FF
     - 11,405
     - 130.5 / 140.9 / 149.2
     - 111.4
     - 18.7
   * - ``clk_dsp``, memories
     - FF
     - 8
     - 130.5 / 137.6 / 141.9
     - 112.6
     - 11.4
   * - ``clk_cfg``, registers
     - FF
     - 83
     - 95.3 / 99.8 / 102.8
     - 83.6
     - 7.5

The eight memory sinks are the seven banks and the store. In the sign-off timing of R32
the worst clock slew at TT was 35.1 ps (limit 60 ps), and the port registers
lay within 10.3 ps of the mean arrival of their clock at SS. The views give the
mean arrival at the registers from the pin itself with no driver: 210.3 ps for
``clk_dsp`` and 135.1 ps for ``clk_cfg`` at SS, and 121.5 and 78.4 ps at FF.

Port slacks
~~~~~~~~~~~

The port budgets, drivers and loads are those of the section Port timing. The
views check of R32 read the models against them and passed. The slack of each
group's worst port is given through the models and from the flow's own port
files, in ps, as for release 1.2.

.. list-table::
   :header-rows: 1

   * - group
     - corner
     - setup slack, model / flow
     - hold slack, model / flow
   * - sample input
     - SS
     - 279.6 / 265.1
     - 82.1 / 54.2
   * - OFDM output
     - SS
     - 222.9 / 202.7
     - 141.5 / 134.2
   * - SC-QAM output
     - SS
     - 163.1 / 143.0
     - 123.1 / 115.7
   * - register port inputs
     - SS
     - 2,433.9 / 2,418.3
     - 53.4 / 37.5
   * - register port outputs
     - SS
     - 2,540.2 / 2,539.1
     - 129.2 / 136.7
   * - ``scan_in``, ``clk_dsp`` chains
     - SS
     -
     - 84.9 / 57.1
   * - ``scan_in``, ``clk_cfg`` chain
     - SS
     -
     - 66.2 / 50.9
   * - sample input
     - FF
     - 423.4 / 409.2
     - 31.9 / 23.8
   * - OFDM output
     - FF
     - 387.9 / 383.4
     - 62.5 / 51.0
   * - SC-QAM output
     - FF
     - 335.0 / 330.4
     - 56.8 / 45.3
   * - register port inputs
     - FF
     - 2,647.6 / 2,640.6
     - 18.0 / 9.9
   * - register port outputs
     - FF
     - 2,710.3 / 2,709.6
     - 59.6 / 63.2
   * - ``scan_in``, ``clk_dsp`` chains
     - FF
     -
     - 32.7 / 24.7
   * - ``scan_in``, ``clk_cfg`` chain
     - FF
     -
     - 27.8 / 20.1

The smallest margin at the ports is again the hold of the register port's
inputs at the fast corner. The block's worst hold in the sign-off of R32 is
+9.8 ps at FF. The figures count the delay of the assumed driver, so the top's
path to these pins must take at least as long as that driver alone.

Scan chains
~~~~~~~~~~~

The block has the 16 chains, the modes and the test ports of release 1.0,
stitched anew on this layout. Chain i runs from ``scan_in[i]`` to
``scan_out[i]``. The order differs from those of the earlier releases, so a
top's test program takes the chain order view ``chz_scan_chains.txt`` of R32,
which is handed over with the netlist. Its column ``scan_out_gate`` names
``scan_mode`` for every chain.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops each (R32)
     - ``scan_out`` against ``scan_in``
   * - 0 to 5, 7 to 14
     - ``clk_dsp``
     - 760
     - true
   * - 6
     - ``clk_dsp``
     - 761
     - inverted
   * - 15
     - ``clk_cfg``
     - 79
     - inverted

Each ``scan_out`` port is driven by a buffer from an AND of the chain's last
flop and ``scan_mode``, as in release 1.3. The first and last flops of every
``clk_dsp`` chain lie within 2.7 um of their pins, and the farthest is the
first flop of chain 12. The flops of chain 15 sit by the register port on the
north edge. In R32 the scan shift check shifted all 16 chains of the routed
netlist, 4,792 bits out, with no wrong or unknown bit, and every ``scan_out``
bit was known and low after reset in functional mode. The shift mode had
+5,634 ps of setup slack at SS and +9.8 ps of hold at FF.

Spare cells
~~~~~~~~~~~

The layout carries 500 spare gates in 50 groups of ten, with the cells, names
and rules of the section Spare cells, placed anew on this layout. They are
1.05% of the 47,766 cells of the routed layout of R32. The groups are spread
over the logic bands in proportion to their row area: 15 in the west band on a
3 by 7 grid, 7 in the spine on a 1 by 7 grid and 28 in the lane array on a 4 by
7 grid. ``make compact-checks`` found every group complete with its inputs on
its own tie net in R32, as the placement check had on the placed layout.

Views
~~~~~

``make compact-views`` builds the hand-off views into
``build/compact/work/views``, with the files of the section Hand-off views and
the new outline and pins in ``chz.lef``. The first line of the manifest reads
``release 1.5, the cost-reduced outline chz_compact of the 14-lane block``,
and every file in it names commit b30f1f8. ``make compact-views-check`` checks
the views as ``make views-check`` does for release 1.0, and it passed in R32.
As for release 1.3, the functional constraints drop the setup exception to
``scan_out``, and the timing models carry no arc on ``scan_out``, ``scan_en``
or ``scan_mode``.

Release 1.6
-----------

Release 1.6, named ``chz_compact_eco``, is release 1.5 with the register
``SATURATION`` at address 0x006, which tells software at which stage boundary
a value was clipped (see the specification, Saturation status). It is made as
a change of all layers on release 1.5's routed layout, in which every cell of
release 1.5 that stays keeps its place, and it is a drop-in replacement for
release 1.5. The outline, every signal pin with its layer and box, the M9
supply straps, the clocks, resets, constraints and port budgets are those of
release 1.5, so a top that placed release 1.5 takes it in the same place and
orientation, with the same grid and routing. The sections of release 1.5 hold
for it except where this section gives other figures. Its ``ID`` reads
0x43485A5E, and its ``scan_out`` is low while ``scan_mode`` is low. The cell
is named ``chz`` in every view, so a top reads the views of one release only.

It is built in a tree of its own (``build/sat/tree``, with its results in
``build/sat/work``) from release 1.5's patches and ``eco/saturation.patch``,
starting from release 1.5's routed results. Its figures come from R37, the
whole sign-off of ``make sat-signoff`` on the files of commit da502fd, which
gave SIGNOFF PASS and whose figures commit cb83948 records. R38 rebuilt it
from a fresh tree on commit c005938, with the same routed DEF, and signed it
off again with its final bench. Release 1.6 is commit 4f8896e: its release run
R39 rebuilt the same layout byte for byte in a clean clone and signed it off
with the release bars.

What a top that placed release 1.5 changes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The register map: ``SATURATION`` at 0x006, whose bits read 1 where a
  boundary clipped a value, and ``ID``. Software that read 0x006 as an
  unmapped address of zero now reads the bits.
- The scan chain file: 12 of the 15 ``clk_dsp`` chains are one flop longer,
  so a top's test program takes the chain order view of release 1.6.
- The timing models, netlist, parasitics and GDS of release 1.6's own views.
  The abstract keeps release 1.5's outline and pins.

Drop-in
~~~~~~~

The own check ``drop-in`` compared the routed DEF of R37 with release 1.5's:
the die, all 210 signal pins with their layers and boxes, and the shapes of
the two supply pins are the same. The own check ``lef-compare`` compared the
abstract of R37 with release 1.5's: the size, 163.404 by 110.16 um, and all
212 pins with their 240 shapes are the same. The sign-off's frozen check held
the placement of every kept cell, the pins, their order and the outline, and
M8 and M9 with V7 and V8.

Power, drop and ports
~~~~~~~~~~~~~~~~~~~~~

In R37 the block drew 63.12 mW on the testbench's workload at TT, 0.03 mW more
than release 1.5, of which the logic drew 22.91 mW. The static drop from the
M9 pins is 0.95% on ``VDD`` and 0.90% on ``VSS``, as for release 1.5. Both
figures rest on the memories' typical-only views, so they are estimates.

The ports keep their budgets. The block's own port figures at SS give the
SC-QAM tag outputs less slack than release 1.5, since the register block's
decode of the tag is a new load on the tag's flops: +53.2 ps on
``scq_out_tag[0]`` and +65.7 ps on ``scq_out_tag[1]``, against +210.0 and
+209.7 ps. Every other port is within 8.3 ps of its release 1.5 figure. The
port skew is 10.2 ps.

Scan chains
~~~~~~~~~~~

The 16 chains keep their ports and their first and last flops. The 12 new
flops each joined one ``clk_dsp`` chain, so the lengths and polarities are
these:

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops each (R37)
     - ``scan_out`` against ``scan_in``
   * - 0 to 3, 5 to 11, 13, 14
     - ``clk_dsp``
     - 761
     - inverted
   * - 4, 12
     - ``clk_dsp``
     - 760
     - true
   * - 15
     - ``clk_cfg``
     - 79
     - inverted

In R37 the scan shift check shifted all 16 chains of the routed netlist, 4,780
bits, with no wrong or unknown bit, and every ``scan_out`` bit was known and
low after reset in functional mode. The shift mode had +5,634 ps of setup
slack at SS and +9.8 ps of hold at FF.

Spare cells
~~~~~~~~~~~

The change took one spare buffer, ``spare_5_bufx2_10``, for hold on the scan
link into ``u_regs.saturation[2]``. 499 spare gates are left, 1.04% of the
47,832 cells, and ``make sat-checks`` found every group complete, with the
used spare wired to logic on both sides.

Views
~~~~~

``make sat-saturation-views`` builds the hand-off views into
``build/sat/work/saturation/views``. The first line of the manifest reads
``release 1.6, the saturation status register on the layout of release 1.5``,
and every file in it names the commit that the tree was laid out from. The
views check passed in R37.

Release 1.7
-----------

Release 1.7, named ``chz_rf``, is release 1.6's function, ``SATURATION``
included, on the kit's two-port register files: seven ``fakeregfile_128x64``
banks and a coefficient store of four ``fakeregfile_64x64`` (see the
specification, Register-file derivative). Its ports, registers, addresses,
schedule per clock cycle, throughput, clocks, uncertainties, resets,
constraints and port budgets are those of release 1.6, at 1.0 GHz. It is laid
out anew on an outline of its own, 9.7% smaller than release 1.5's, so it is a
new footprint: a top that placed release 1.5 or 1.6 places it anew and routes
to its pins and straps. The pins keep the edges of release 1.0 and their
order along each edge. The sections of release 1.5 hold for it except where
this section gives other figures. Its ``ID`` reads 0x43485A6E, and its
``scan_out`` is low while ``scan_mode`` is low. The cell is named ``chz`` in
every view, so a top reads the views of one release only.

It is built in a tree of its own (``build/rf/tree``, with its results in
``build/rf/work``) from release 1.6's patches and
``derivative/regfile.patch``. Its figures come from R42, the whole sign-off of
``make rf-signoff SIGNOFF_ARGS=--record`` on the files of commit 34bc57c,
which gave SIGNOFF PASS and whose figures commit ec47704 records. Release 1.7
is commit 8eb108b: its release run R43 rebuilt the same layout byte for byte
in a clean clone and signed it off with the release bars.

What a top that placed release 1.5 or 1.6 changes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The block's area: 153.522 by 105.840 um, 9.882 um narrower and 4.32 um
  lower than release 1.5, with the core inset by 2.16 um on every side.
- Every signal pin's position along its edge, from the table below. Edges,
  layers and order are those of release 1.0.
- The M9 straps: 14 of each rail over the new core height, with release 1.0's
  width, pitch and first centres.
- The placement grid: the west and east edges carry pins on M6, so the
  origin's y must be a multiple of 8.64 um, as for release 1.5.
- The scan chain file, since the chains are stitched anew: 15 chains of 761
  flip-flops on ``clk_dsp`` and one of 79 on ``clk_cfg``.
- The register map of release 1.6, with ``SATURATION`` at 0x006, for a top
  that placed release 1.5.
- The power at the block's pins is about that of release 1.6, in a smaller
  area.

Pin positions
~~~~~~~~~~~~~

The placement check of R42 found all 210 pins in the order of
``flow/pin_order.txt`` along every edge. The table is printed by ``make
rf-pin-table`` from the routed DEF of R42, in the form of the section Pins.

.. list-table::
   :header-rows: 1

   * - pins
     - direction
     - edge
     - layer
     - position (um)
     - pitch (um)
     - order along the edge
   * - ``scq_out_valid``
     - output
     - east
     - M6
     - 5.392
     - 
     - 
   * - ``scq_out_tag[1:0]``
     - output
     - east
     - M4, M6
     - 6.732 to 8.080
     - 1.348
     - bit 0 first
   * - ``scq_out_data[31:0]``
     - output
     - east
     - M4, M6
     - 9.420 to 49.932
     - 
     - bit 0 first
   * - ``ofdm_out_valid``
     - output
     - east
     - M6
     - 55.824
     - 
     - 
   * - ``ofdm_out_data[31:0]``
     - output
     - east
     - M4, M6
     - 56.364 to 100.332
     - 
     - bit 0 first
   * - ``cfg_addr[11:0]``
     - input
     - north
     - M5, M7
     - 36.108 to 99.084
     - 
     - not in bit order
   * - ``cfg_wdata[31:0]``
     - input
     - north
     - M5, M7
     - 36.876 to 90.348
     - 
     - not in bit order
   * - ``cfg_rdata[31:0]``
     - output
     - north
     - M5, M7
     - 63.180 to 89.484
     - 
     - not in bit order
   * - ``cfg_we``
     - input
     - north
     - M5
     - 79.116
     - 
     - 
   * - ``rst_cfg_n``
     - input
     - north
     - M7
     - 93.456
     - 
     - 
   * - ``cfg_req``
     - input
     - north
     - M5
     - 94.284
     - 
     - 
   * - ``cfg_ack``
     - output
     - north
     - M5
     - 95.052
     - 
     - 
   * - ``rst_dsp_n``
     - input
     - north
     - M5
     - 99.852
     - 
     - 
   * - ``clk_cfg``
     - input
     - north
     - M7
     - 101.648
     - 
     - 
   * - ``clk_dsp``
     - input
     - north
     - M5
     - 103.692
     - 
     - 
   * - ``scan_in[15:0]``
     - input
     - south
     - M5, M7
     - 40.140 to 148.236
     - 
     - not in bit order
   * - ``scan_out[15:0]``
     - output
     - south
     - M5, M7
     - 43.152 to 144.684
     - 
     - not in bit order
   * - ``scan_en``
     - input
     - south
     - M5
     - 80.652
     - 
     - 
   * - ``scan_mode``
     - input
     - south
     - M5
     - 83.916
     - 
     - 
   * - ``smp_in_valid``
     - input
     - west
     - M6
     - 62.864
     - 
     - 
   * - ``smp_in_data[23:0]``
     - input
     - west
     - M4, M6
     - 64.428 to 100.112
     - 
     - bit 0 first

``cfg_addr[11:0]`` by bit, position along its edge in um:

0: 36.108 M5, 1: 50.412 M5, 2: 53.580 M5, 3: 51.180 M5, 4: 92.652 M5, 5: 91.884 M5, 6: 95.888 M7, 7: 91.116 M5, 8: 96.656 M7, 9: 97.452 M5, 10: 99.084 M5, 11: 98.316 M5

``cfg_wdata[31:0]`` by bit, position along its edge in um:

0: 73.548 M5, 1: 60.780 M5, 2: 54.416 M7, 3: 61.548 M5, 4: 60.012 M5, 5: 59.152 M7, 6: 58.380 M5, 7: 56.844 M5, 8: 90.348 M5, 9: 55.980 M5, 10: 62.352 M7, 11: 36.876 M5, 12: 37.644 M5, 13: 38.412 M5, 14: 39.276 M5, 15: 40.044 M5, 16: 40.812 M5, 17: 41.616 M7, 18: 42.444 M5, 19: 43.212 M5, 20: 44.048 M7, 21: 44.816 M7, 22: 45.612 M5, 23: 51.984 M7, 24: 49.644 M5, 25: 52.812 M5, 26: 57.612 M5, 27: 55.184 M7, 28: 46.992 M7, 29: 47.504 M7, 30: 48.016 M7, 31: 48.784 M7

``cfg_rdata[31:0]`` by bit, position along its edge in um:

0: 87.948 M5, 1: 81.516 M5, 2: 87.084 M5, 3: 79.980 M5, 4: 86.288 M7, 5: 80.748 M5, 6: 88.716 M5, 7: 83.916 M5, 8: 89.484 M5, 9: 85.520 M7, 10: 83.088 M7, 11: 75.152 M7, 12: 64.784 M7, 13: 77.580 M5, 14: 67.212 M5, 15: 74.316 M5, 16: 65.552 M7, 17: 68.748 M5, 18: 63.948 M5, 19: 67.980 M5, 20: 72.720 M7, 21: 70.380 M5, 22: 66.348 M5, 23: 71.148 M5, 24: 78.348 M5, 25: 84.684 M5, 26: 82.284 M5, 27: 75.920 M7, 28: 63.180 M5, 29: 71.916 M5, 30: 76.716 M5, 31: 69.520 M7

``scan_in[15:0]`` by bit, position along its edge in um:

0: 49.936 M7, 1: 108.876 M5, 2: 89.232 M7, 3: 69.612 M5, 4: 46.668 M5, 5: 40.140 M5, 6: 76.176 M7, 7: 53.196 M5, 8: 102.348 M5, 9: 92.556 M5, 10: 148.236 M5, 11: 115.472 M7, 12: 138.384 M7, 13: 135.084 M5, 14: 118.672 M7, 15: 60.944 M7

``scan_out[15:0]`` by bit, position along its edge in um:

0: 111.948 M5, 1: 95.628 M5, 2: 72.684 M5, 3: 59.536 M7, 4: 43.152 M7, 5: 79.212 M5, 6: 56.268 M5, 7: 105.612 M5, 8: 98.832 M7, 9: 144.684 M5, 10: 125.072 M7, 11: 128.272 M7, 12: 141.456 M7, 13: 121.744 M7, 14: 131.600 M7, 15: 64.236 M5

.. list-table::
   :header-rows: 1

   * - net
     - layer
     - straps
     - width (um)
     - first centre x (um)
     - pitch (um)
     - y (um)
   * - ``VDD``
     - M9
     - 14
     - 1.600
     - 9.560
     - 10.800
     - 2.151 to 103.689
   * - ``VSS``
     - M9
     - 14
     - 1.600
     - 4.160
     - 10.800
     - 2.151 to 103.689

The sample input's pins lie from 61.32 um up the west edge, above the store,
whose macros block M4 below that.

Supplies and drop
~~~~~~~~~~~~~~~~~

In R42 the block drew 63.47 mW on the testbench's workload at TT, of which
41.0 mW in the memories and 1.4 mW of leakage, which is 90.7 mA through each
rail at 0.70 V. The static drop from the M9 pins to any cell was 6.65 mV
(0.95%) on ``VDD`` at bank 0 and 6.72 mV (0.96%) on ``VSS`` at bank 1, so a
top may drop at most 7.35 mV on ``VDD`` and 7.28 mV on ``VSS`` at the block's
pins where the 2% limit holds for both together. The memories' power is an
estimate, and so are the current and the drop.

Clock trees and port slacks
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The trees are built as in release 1.5. At SS ``clk_dsp`` reaches its
registers at 222.0 to 250.1 ps and its memories at 227.4 to 241.0 ps, and
``clk_cfg`` its registers at 124.5 to 136.5 ps. Registers on port paths lie
within 11.2 ps of the mean. The worst slack of each group of ports from the
flow's port files of R42, in ps:

.. list-table::
   :header-rows: 1

   * - group
     - setup at SS
     - hold at SS
     - setup at FF
     - hold at FF
   * - sample input
     - 218.4
     - 60.4
     - 401.5
     - 12.4
   * - OFDM output
     - 214.7
     - 116.5
     - 379.7
     - 63.5
   * - SC-QAM output
     - 182.7
     - 121.7
     - 337.5
     - 64.6
   * - register port inputs
     - 2,585.2
     - 16.9
     - 2,716.8
     - 6.2
   * - register port outputs
     - 2,577.3
     - 113.8
     - 2,719.8
     - 54.4

The hold slacks at the register port's and sample input's pins rest on the
assumed ``BUFx2`` driver, as for release 1.0.

Spare cells and views
~~~~~~~~~~~~~~~~~~~~~

The layout carries 510 spare gates in 51 groups of ten, 1.05% of its 48,558
cells, with the cells, names and rules of the section Spare cells. ``make
rf-views`` builds the hand-off views into ``build/rf/work/views``; the first
line of the manifest reads ``release 1.7, the 14-lane block chz_rf on two-port
register files``. ``make rf-views-check`` passed on the views of R42. The
memories have no layout in the kit, so their cells in the GDS are empty and a
top's DRC and LVS take them from their LEF, as the block's sign-off does.

Estimates
---------

The memories have only the kit's typical views. Their timing at SS and FF is
that view with a 10% derate, and their power is that view's with the figures of
the specification added. Every figure that rests on them is therefore an estimate:

- the timing of every path to or from a memory, in the block's figures and in
  the timing models, wherever such a path binds (the path that binds setup in
  R10 runs through the rotator and reaches no memory),
- the block's power and current, 76.9 mW and 109.9 mA a rail, and the static
  drop of 1.09% and 1.08% that follows from them (R10). The worst drop of each
  rail lies at a history bank, so it rests on the memories' figures most of
  all.

What the top provides
---------------------

- ``clk_dsp`` at 1.0 GHz (at 1.2 GHz, a period of 833 ps, for release 1.4) and
  ``clk_cfg`` at 200 MHz, both running whenever either reset is asserted
  (outside resets either may stop, and a transfer then waits for it), with
  jitter within the block's clock uncertainty, and a tree balanced to the mean
  clock arrival of each corner. The top's timing
  applies the block's uncertainties and a 5% derate to the models' delays.
- ``VDD`` and ``VSS`` on every M9 strap, with a drop at the pins within the
  share of the IR-drop budget above.
- Sample input within the input limits above, valid-only and without
  back-pressure.
- A register-port requester that follows the handshake of the Interface
  document's Register port section.
- ``scan_en`` and ``scan_mode`` held low in functional mode, and a test
  controller that drives both high, with the clocks at 10 ns, for shift.
- Port paths within the budgets above, counted from the block's mean clock
  arrival, with drivers and loads no weaker and no heavier than the constraints
  assume.
- No routing of its own over the block, and a placement on the grid and in one
  of the orientations given above.
