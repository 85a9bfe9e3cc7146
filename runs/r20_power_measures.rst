R20: power measures of the low-power layout, one at a time
==========================================================

Run R19 found the power of release 1.0 in the memories' clock energy (21.5 mW
of 48.8 mW, an estimate), in registers clocked far more often than they load
(14.6 mW), and in a clock tree of ``BUFx12f`` alone (5.3 mW). Each measure
below answers one of these. Each was laid out through the whole flow to a
routed layout, from the committed flow scripts with the measure's part of the
release patch, and the sign-off command's power check ran on it alone
(``signoff run signoff/chz_lp.toml --only power``), its timing group on most
(``--only slack,placement``). The partial patches were made from the release
patch for these runs and are not committed. Figures are in mW at TT on the
locked bench's workload, slack at SS for setup and at FF for hold in the
functional mode, in ps.

The measures
------------

A. **Memory clock gates.** A clock gate in each memory wrapper passes an edge
   only with ``ce_in`` high (see the specification, Low-power layout, Memory
   clocks). This clocks the macros differently, so it was reviewed first: the
   review found that the gate alone would clock each macro late and with a slow
   edge (MR-1 and MR-2 in the design review), and in every layout below the tree
   builder puts a buffer behind each memory's gate and balances the branch. The
   saving is an estimate, since it rests on the memories' typical-only views.
B. **Register gates.** 70 gates for registers that load on a minority of
   cycles: bank address, write data and read word, crossbar words, lane hold
   registers and lane dump.
C. **Clock tree sized by load.** ``BUFx4f``, ``BUFx6f`` and ``BUFx12f`` for the
   tree builder with a slew aim of 45 ps (``CTS_ARGS``), where release 1.0 gave
   it ``BUFx12f`` alone.
D. **Power priced in placement and repairs.** 1% of power is priced at 2% of
   area and 1% of the period at 2.4% (``POWER_WEIGHT``, ``PERIOD_WEIGHT``).
E. **Power recovery after the placement's repair.** ``repair_timing
   -recover_power 100`` gives the setup slack beyond the constraints to power
   (``flow/power_recovery.tcl``).
F. **Lane stage gates.** A gate for each data stage of a lane (operands,
   pre-adder, the multiplier's two stages and the accumulator), 70 gates more,
   since a lane pair's gate is open in 93.5% of cycles and a lane holds a tap in
   82.8%.

Two more were tried and dropped: power recovery by timing repair after the
clock tree, and placement with power priced at 1% of area.

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 8 8 7 8 7 9 9

   * - layout
     - total
     - logic
     - memories
     - clock network
     - leakage
     - setup
     - hold
     - placed cells
     - cell area (um2)
   * - release 1.0 (R19)
     - 76.896
     - 28.046
     - 48.850
     - 5.335
     - 1.073
     - +65.1
     - +5.8
     - 48,026
     - 8,246.8
   * - A alone
     - 68.523
     - 28.366
     - 40.157
     - 5.439
     - 1.073
     - +58.0
     - +5.4
     - 49,158
     - 8,321.6
   * - B alone
     - 73.766
     - 24.986
     - 48.780
     - 4.472
     - 1.076
     - +72.4
     - +6.8
     - 47,710
     - 8,137.0
   * - A and B
     - 64.976
     - 24.785
     - 40.191
     - 4.276
     - 1.073
     - +72.9
     - +7.7
     - not kept
     - not kept
   * - A, B and F
     - 65.501
     - 25.300
     - 40.201
     - 5.201
     - 1.075
     - +75.3
     - +7.7
     - not kept
     - not kept
   * - A, B, tree sized with the builder's own slew aim
     - 64.610
     - 24.419
     - 40.191
     - 4.003
     - 1.073
     - +70.8
     - +8.7
     - 47,920
     - 8,121.5
   * - A, B and C
     - 64.615
     - 24.424
     - 40.192
     - 3.925
     - 1.072
     - +80.5
     - +7.4
     - 47,930
     - 8,113.6
   * - A, B, C and power recovery after the tree (dropped)
     - 64.608
     - 24.416
     - 40.192
     - 3.924
     - 1.072
     - +27.0
     - +7.5
     - 47,831
     - 8,110.8
   * - A, B, C and power priced at 1% (dropped)
     - 64.435
     - 24.237
     - 40.199
     - 3.706
     - 1.073
     - +82.2
     - +6.7
     - 47,920
     - 8,110.3
   * - A, B, C and D (R21)
     - 63.180
     - 22.982
     - 40.198
     - 3.642
     - 1.056
     - +123.7
     - +8.2
     - 47,742
     - 7,919.7
   * - A, B, C and F
     - 64.117
     - 23.913
     - 40.204
     - 3.856
     - 1.073
     - +73.6
     - +8.2
     - 47,399
     - 8,091.8
   * - A, B, C, D and F
     - 64.089
     - 23.882
     - 40.207
     - 3.709
     - 1.073
     - +31.8
     - +8.9
     - 47,691
     - not run
   * - A, B, C, D with the banks lifted off the south edge (R22)
     - 64.528
     - 24.332
     - 40.196
     - 3.787
     - 1.072
     - +40.6
     - +6.6
     - 48,236
     - 8,126.0
   * - the same and E
     - 63.730
     - 23.534
     - 40.195
     - 3.727
     - 1.074
     - +103.8
     - +6.6
     - 49,361
     - 7,992.0
   * - the same, E and F: the release patch (R23)
     - 63.227
     - 23.013
     - 40.213
     - 3.874
     - 1.063
     - +70.1
     - +7.9
     - 48,602
     - 7,980.5

"Not kept" marks a layout that the next run of the same tree overwrote before
its placement figures were read; its power and slack come from the run's
report. "Not run" marks a figure whose check did not run on that layout.

What each bought
----------------

**A** took the memories from 48.85 to 40.16 mW, an estimate: a bank now takes
its clock energy in 67.8% of cycles and the store in 5.2%. The logic rose by
0.32 mW, for the eight gates and their buffers and a placement that moved,
and A alone cost 7 ps of setup and added 1,132 cells: 686 more buffers of setup
repair, 196 more hold buffers and 285 more cells from synthesis. With B the
setup came back.

**B** took the logic from 28.05 to 24.99 mW: registers from 14.65 to 12.51 mW
and the clock network from 5.34 to 4.47 mW, since the nets behind a shut gate
are quiet too. With A and B the dump registers (560 flops) take 0.12 mW against
0.59, the bank write data (448) 0.09 against 0.60, and the hold registers (672)
0.53 against 0.93. B took 110 um2 off the cell area, since a gated register
needs no multiplexer to hold its value, and gained 7 ps of setup.

**C** took the clock network from 4.28 to 3.93 mW, of which the buffers'
internal power fell from 1.70 to 1.39 mW. The tree has 673 cells (278
``BUFx4f``, 234 ``BUFx6f``, 161 ``BUFx12f``) against 518 ``BUFx12f``, and its
slew at TT rose from 32.8 to 33.8 ps at the worst register, against the aim of
50 ps. The builder's own slew aim gave 28.0 ps and 4.00 mW.

**D** took the logic from 24.42 to 22.98 mW on the layout of R21. Most came from the combinational
logic (8.00 to 7.15 mW, its internal power 3.27 to 2.56 mW), while the cell area
fell by 194 um2, and the rest from the clock network (3.93 to 3.64 mW) and the
registers (12.50 to 12.19 mW). Setup rose from +80.5 to +123.7 ps, with the
period priced at twice the default share. The pricing is a setting of the
place-and-route tool, kept with the tools (``tools/pnr_settings.tcl``).

**D depends on the placement.** In the layout of R21 the placement's repair
found no failing endpoint and then sized all cells together for slack and
area: 25,587 cells, 11,122 of them to another threshold voltage, most flops to
RVT among them. With the lowest banks lifted off the south edge for the scan
chains' ends (R22), the same repair found one failing endpoint, mended that path
alone, and D gave 0.09 mW. R22 missed the logic goal with 24.33 mW.

**E** makes that trade on every layout. On R22's layout it took the
combinational logic from 7.96 to 7.26 mW and the logic from 24.33 to 23.53 mW,
and setup rose from +40.6 to +103.8 ps. After the tree (C's layout) the same
command removed 241 buffers, added 100 and resized none, took setup at that
stage from +72.8 to +17.3 ps, and saved 0.01 mW, so it runs after the
placement's repair only.

**F** saved 0.20 mW in the registers and 0.20 mW in the logic with a tree of
``BUFx12f``, but its 70 gates and the buffers behind them cost 0.92 mW in the
clock network. With C it saved 0.51 mW, and with C, D and E 0.52 mW, of which
the clock network gave back 0.15 mW. The release patch keeps it,
so that the logic lies 0.83 mW under its goal rather than 0.31 mW.

**Dropped.** Power priced at 1% of area gave 0.19 mW against C alone.

The release patch therefore carries A to F. Run R21 was the whole sign-off
with A to D; R22 that of the layout with the banks lifted, which missed the
logic goal; and R23 that of the release patch.

What rests on estimates, and what was not run
---------------------------------------------

Every memory figure rests on the typical-only views of the macros. The
views charge the same energy on every clock edge, so the saving of A is as
good as that assumption. The logic goal is met without it. The figures of each
row come from one layout each, and the flow is repeatable: R21 rebuilt the
layout of row "A, B, C and D" and read the same power to the microwatt. No
measure was run on release 1.0's own database, since each changes the netlist
or the clock tree. The three runs marked R21 to R23 are whole sign-off runs,
each with its own record.
