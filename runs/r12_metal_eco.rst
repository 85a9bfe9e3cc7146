R12: metal-only change for release 1.1
======================================

Release 1.1 makes two logic changes on the released layout of 1.0 in the metal
layers alone, with the spare cells that 1.0 carries: ``scan_out[15:0]`` is held
low while ``scan_mode`` is low, and the ID register reads metal revision 1
(0x43485A1E at 14 lanes). The frozen RTL, scripts and constraints of 1.0 are
unchanged. The RTL, bench and constraint changes are ``eco/rev1.patch``, which
make applies to a copy, and the layout change is the stage in
``flow/metal_eco.mk`` on the routed database of 1.0.

R12 is the whole sign-off of the change's configuration,
``signoff run signoff/chz_eco.toml -j 12 --record``, on commit 3a90ed7 in a
work tree whose 1.0 layout equals that of R10 and R11 byte for byte. It gave
SIGNOFF PASS and wrote the rows of ``chz_eco`` in ``runs/signoff.csv``:

::

   PASS  frozen       9 of 9 items passed, 423 s
   PASS  slack        36 of 36 items passed, 393 s
   PASS  equiv        6 of 6 items passed, 499 s
   PASS  lvs          7 of 7 items passed, 551 s
   PASS  rtl          6 of 6 items passed, 896 s
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   PASS  drc          3 of 3 items passed, 1081 s
           note: the deck ran on 50 of the die's 247 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 1103 s
           note: all: 90.0% by the design's own bench alone, which is what binds at a release
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS chz_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check found no change to the base layers (cells and fill in the same
places), the pins, the pin order, the outline, the clock tree, or the layers
V7, M8, V8 and M9: ``cells_added``, ``cells_removed``, ``cells_resized`` and
``cells_moved`` are 0, and 70 nets were routed again.

Logic
-----

The nets that the change joins were found by simulating the released netlist
(``flow/eco_logic.py``): the input of each ``scan_out`` port's output buffer,
the nets that carry ``scan_mode``, and, in the cone of the read word, the one
net whose value is the complement of the ID address decode (``_045205_``). Bit
4 of the read word was driven by an inverter alone, so the new OR takes that
inverter's input and the decode net into a spare NAND2x1, and a spare INVx2
feeds the old inverter, whose wire to the register stays. Each ``scan_out``
port keeps its own buffer, whose input becomes the AND of the chain's end and
``scan_mode`` (a spare NAND2x1 and INVx2). ``scan_mode`` reaches the 16 NAND2
gates through four spare BUFx2 in a chain, fed from the buffered ``scan_mode``
net beside its driver, so that the old net gains a single pin.

Spares were picked by query, nearest the pins that each gate takes over: 38 of
the 500, in 13 of the 50 groups.

.. list-table::
   :header-rows: 1

   * - function
     - NAND2x1
     - INVx2
     - BUFx2
   * - ``scan_out[i]`` (net ``scan_hold<i>``)
     - 0: 22_3, 1: 5_3, 2: 19_3, 3: 8_4, 4: 5_4, 5: 15_3, 6: 0_4, 7: 30_3,
       8: 15_4, 9: 32_4, 10: 23_3, 11: 44_3, 12: 24_3, 13: 23_4, 14: 24_4,
       15: 1_4
     - the INVx2 of the same group as the bit's NAND2, position 1 where the
       NAND2 is at 3 and 2 where it is at 4
     -
   * - ``scan_mode`` chain (nets ``scan_mode_hold0`` to ``3``)
     -
     -
     - 15_9, 23_9, 30_9, 1_9
   * - ID bit 4 (nets ``read_value4``, ``read_value4_n``)
     - 2_4
     - 2_2
     -

A cell ``G_P`` is ``spare_<G>_<type>_<P>``, for example ``spare_22_nand2x1_3``.
After the change 462 spares are left: 83 NAND2x1, 83 INVx2, 100 NOR2x1, 50
AOI21x1, 50 OAI21x1 and 96 BUFx2. ``make spare-cells CHECK_STAGE=eco`` lists
each one used and passes.

Routing and masks
-----------------

The first try routed the 70 touched nets in the released database itself. The
router then kept the touched nets' sound wire, but also moved and tidied the
patches of 949 nets that the change does not touch, on every layer from M1 to
M7. The stage now routes the touched nets in a session of their own, read from
the rewired DEF, in which every other net's wiring is special wiring that the
router leaves alone (``flow/metal_eco_route.tcl``). The 38 new nets keep to M1
to M3. The routed nets are spliced into the rewired DEF, which becomes the
change's ``6_1_fill.odb``, and the final report and GDS merge follow as for
1.0. Only the 70 touched nets differ from 1.0. A layer range on the old nets
made the router route them anew, and so was left off them. The routing took
under a minute, with no violation left.

``make eco-masks`` compares the GDS of the two layouts layer by layer:

.. list-table::
   :header-rows: 1

   * - layers
     - state
     - polygons that differ
   * - M1, V1, M2, V2, M3
     - changed
     - 75, 197, 659, 308, 521
   * - V3, M4
     - changed
     - 43, 87
   * - V4, M5, V5, M6, V6, M7
     - changed
     - 12, 26, 4, 8, 2, 2
   * - V7, M8, V8, M9, and every base layer
     - unchanged
     - 0

So 13 masks change, and M8, M9 and the vias to them do not. The changes above
M3 come from the old nets, whose sound wire stays but gains a branch or loses
a stub:

- The router reaches most new pins on M2 and M3, but hops over full M3 tracks
  with short M4 jumpers (V3, M4).
- Where an old wire came down from M5 to the buffer pin that the change takes
  over, the dead stub is trimmed, and the via stack moves to the new gate
  (V4, M5 on the chains of ``scan_out[1]``, ``[7]``, ``[8]`` and ``[13]``, and
  a shorter M6 wire on that of ``scan_out[4]``).
- ``scan_out[15]``'s buffer sits in the channel between the two bank columns,
  where no spare group lies. Its new gate is 36 um away to the west, so the
  chain's M7 trunk now turns 4 um higher into an M6 wire of 27 um that runs
  west to it (V5, M6, V6, M7).

Holding M4 to M7 as well would need the old wires cut and joined by hand.

.. list-table::
   :header-rows: 1

   * - release 1.0 (R10)
     - release 1.1 (R12), the change's nets in focus
   * - .. image:: layout.png
     - .. image:: layout_eco.png

Paths joined
------------

``make eco-paths`` times the paths that the change joins, on each layout with
the flow's own extraction (not the sign-off's, so the figures differ from
those of the sign-off run by a few ps). The ID's new gates lie on ``clk_dsp`` paths from
``u_regs.command_addr`` through the address decode to ``u_regs.read_data[4]``:

.. list-table::
   :header-rows: 1

   * - path
     - 1.0
     - 1.1
   * - to ``read_data[4]``, setup at SS
     - +276.2 ps
     - +227.2 ps
   * - to ``read_data[4]``, hold at SS / FF
     - +194.9 / +87.0 ps
     - +221.4 / +101.2 ps
   * - to ``scan_out``, shift mode, setup at SS, worst port
     - +5,467 ps (``scan_out[0]``)
     - +5,432 ps (``scan_out[0]``)
   * - to ``scan_out``, shift mode, hold at FF, worst port
     - +40 ps (``scan_out[11]``)
     - +53 ps (``scan_out[14]``)
   * - to ``scan_out``, functional mode
     - timed for hold, setup excepted
     - no path, since ``scan_mode`` is 0

Because ``scan_out`` no longer has a path in functional mode, the exceptions
check of a first partial run failed the setup false path to it
(``constraints/chz_func.sdc`` line 96, "1 of 32 exceptions match no path in
any mode"). The patch removes that exception from the change's copy of the
functional constraints, which its sign-off configuration and views use.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 (R10, R11)
     - 1.1 (R12)
   * - setup slack at SS, functional / shift
     - +65.1 / +5,496.4 ps
     - +65.1 / +5,463.8 ps
   * - hold slack at SS / TT / FF
     - +18.0 / +9.5 / +5.8 ps
     - +17.9 / +9.5 / +5.7 ps
   * - clock slew at TT, skew and latency of ``clk_dsp`` at SS
     - 25.3 ps, 22.8 ps, 204.4 ps
     - 25.3 ps, 22.8 ps, 204.4 ps
   * - static IR drop, VDD / VSS
     - 1.09% / 1.08%
     - 1.09% / 1.08%
   * - power on the workload
     - 76.90 mW
     - 76.89 mW
   * - placed cells, cell area
     - 48,026, 8,246.8 um2
     - 48,026, 8,246.8 um2
   * - synthesized cells (``synth_cells``)
     - 43,170
     - 43,276, from the patched RTL
   * - wire length, vias
     - 290,449 um, 452,450
     - 291,276 um, 452,800
   * - spare cells free
     - 500
     - 462
   * - DRC (judged rules), stock-rule markers not judged
     - 0, 23,130
     - 0, 23,132
   * - mutants caught, all / control, own bench
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20 (29 and 20 with the gate-probe build)

The setup and hold figures that bind are those of 1.0's paths, which the
change does not touch. Shift-mode setup lost 33 ps at SS to the two gates in
front of each port buffer.

The project's own checks on the changed layout
----------------------------------------------

- ``make scan-shift CHECK_STAGE=eco``: every chain of the changed netlist
  shifted through, 4,775 bits out, none wrong or unknown.
- ``make scan-out-low CHECK_STAGE=eco``: every ``scan_out`` bit known and low
  in 16 of 16 bits, from reset, in functional mode. The same check fails on
  the 1.0 routed netlist, where no bit is known and low
  (``make checks-faults CHECK_STAGE=eco`` runs that case).
- ``make spare-cells CHECK_STAGE=eco``: 500 spares in 50 groups, 38 used and
  462 left.
- ``make eco-equiv``: the changed routed netlist is equivalent to the patched
  RTL.
- The patched bench passes on the patched RTL, and the 1.0 bench fails on it
  on the ID alone.

These ran on the layout of R12 outside the sign-off run. The release run of
1.1 runs them all again in ``make signoff``.

Not checked
-----------

- The DRC deck draws 50 windows of 10 um a run. The draw of R12 and those of
  seeds 2 to 7 (``signoff run signoff/chz_eco.toml --only drc --seed N``, each
  with its own ``--out``) all passed, and reached 51 of the 70 windows that
  hold a changed shape (``python3 scripts/drc_windows.py --changed
  build/flow/reports/asap7/chz/eco/masks.txt ...``). The other 19 were not
  checked by the deck: 4,0 5,0 5,1 5,4 5,5 5,8 7,1 8,2 9,0 10,0 10,1 11,1
  12,0 12,1 12,3 13,0 13,4 16,0 16,8 (column, row from the south-west corner).
  Seven of them lie in the south row of windows. The router's own check and
  the sign-off routing check passed over the whole layout. Seeds 8 to 15 later
  reached nine of the 19 (run record R18).
- Two more stock-rule markers (23,132 against 23,130) are not judged.
- ``scan_out``'s new gates are not compared by equivalence, which holds
  ``scan_mode`` at 0; the scan shift and ``scan_out`` checks cover them.
- The timing and power through the memories rest on the typical-only views, as
  in 1.0.
