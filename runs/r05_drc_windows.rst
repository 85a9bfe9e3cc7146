R5: DRC on further windows, and the router's M1 wires
=====================================================

The DRC deck of the sign-off command draws 50 of the die's 247 windows of 10 um.
After R4 passed, the deck was run alone on the layout of commit 92a0f13 with
three other draws, ``signoff run signoff/chz.toml --only drc --seed N``:

.. list-table::
   :header-rows: 1

   * - draw
     - result
   * - seed 2
     - pass
   * - seed 3
     - 1 marker, ``rule/V0.M1.AUX.3`` at (89.18, 38.74)
   * - seed 4
     - pass

::

   FAIL  drc          3 of 4 items passed, 424 s
           fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along
           the direction perpendicular to the M1 length' at (89.18, 38.74) in chz;
           stock blocks have none

The marker lay on a cell's V0 under a horizontal M1 pin stub 18 nm high. The
router had placed two V1 vias just above and below the stub and joined them
with a vertical M1 wire across it, so the M1 around the V0 formed a cross and
was no longer as wide as the V0. The router's own check does not know the
rule. A first attempt set ``MIN_ROUTING_LAYER`` to M2, the stock platform's
setting. That changed only the stages before routing, because the global route
script sets the routers' layers to M1 to M7 itself (with no M1 capacity for the
global router), and the same draw then found 4 such markers on the new layout,
among about 18,900 short M1 wires that the router drew to reach pins.

The fix keeps vias onto M1 pins inside the pin (``VIA_IN_PIN_MIN_LAYER`` and
``VIA_IN_PIN_MAX_LAYER`` = M1), in commit 4a8bc95, which also kept
``MIN_ROUTING_LAYER`` at M2 for the stages before routing. The router's M1
wire segments fell to 501, and the seed-3 draw passed on the new layout. The
message of commit 4a8bc95 calls M2 the router's lowest layer, which is not so:
the comments in the flow's settings were corrected afterwards, with the layout
unchanged.

``signoff run signoff/chz.toml -j 12 --record`` then ran on the layout of
commit 4a8bc95 in 16 minutes and gave SIGNOFF PASS, with the same four
surviving mutants as R4:

::

   PASS  slack        36 of 36 items passed, 279 s
   PASS  clocks       16 of 16 items passed, 610 s
   PASS  routing      5 of 5 items passed, 700 s
   PASS  drc          3 of 3 items passed, 903 s
   PASS  ir           2 of 2 items passed, 950 s
   PASS  mutants      2 of 2 items passed, 955 s
   SIGNOFF PASS chz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - R4 (92a0f13)
     - R5 (4a8bc95)
   * - setup slack, SS, functional
     - +81.7 ps
     - +90.5 ps
   * - hold slack, SS / TT / FF, functional
     - +21.2 / +13.8 / +8.1 ps
     - +19.7 / +12.6 / +6.5 ps
   * - hold slack, FF, shift
     - +8.3 ps
     - +7.1 ps
   * - clock latency, skew (clk_dsp, SS)
     - 216.8 ps, 26.1 ps
     - 208.3 ps, 31.7 ps
   * - clock slew at TT (limit 60 ps)
     - 47.5 ps
     - 55.1 ps
   * - port skew
     - 14.8 ps
     - 19.9 ps
   * - IR drop
     - 1.80%
     - 1.79%
   * - power on the workload
     - 77.3 mW
     - 76.2 mW
   * - placed cells, cell area
     - 50,527, 8,431 um2
     - 50,163, 8,367 um2

The clock tree and its repair changed with the router's pin access, and the
leaf slew rose by 7.6 ps. The project's own checks passed on this layout
(``make place-check``, ``make slice-report``, ``make checks CHECK_STAGE=route``),
with the same lines as in R4 but for the SLVT share, 1.4% of 50,163 cells.
The clock report gives these insertion delays and skews:

::

   corner slow, rising edge at the sink pins, derates included, parasitics from 6_final.spef
   clock    sinks      count  late_min late_mean  late_max early_min      skew
   clk_dsp  registers  11342     214.6     227.8     250.8     180.3      36.2
   clk_dsp  memories       8     241.4     248.0     254.4     204.1      13.0
   clk_cfg  registers     83     147.6     149.9     151.4     123.2       3.8
   corner fast
   clk_dsp  registers  11342     125.8     134.6     152.7     106.5      26.9
   clk_cfg  registers     83      87.6      89.7      91.8      74.7       4.3

The deck then ran alone on this layout with seeds 2, 3 and 4, and every draw
passed, so four draws of 50 windows (the whole run's and these three) found no
marker in a judged rule. Windows that no draw reached were not checked:

::

   seed 2: PASS  drc          3 of 3 items passed, 432 s
   seed 3: PASS  drc          3 of 3 items passed, 442 s
   seed 4: PASS  drc          3 of 3 items passed, 314 s

``layout.png`` in this folder now shows this layout, drawn by ``make picture``
and reduced as before.
