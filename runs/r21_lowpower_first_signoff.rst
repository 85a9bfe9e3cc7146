R21 and R22: the low-power layout's first whole sign-off runs
=============================================================

R21 ran ``make lp-signoff SIGNOFF_ARGS=--record`` at commit a4d047c, with the
measures A to D of R20 (memory clock gates, register gates, a clock tree sized
by load, power priced in placement and repairs). The sign-off command passed
with both power goals met, and two of the project's own checks failed:

::

   SIGNOFF PASS chz_lp: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   PASS place-check
   PASS slice-report
   PASS clock-report
   PASS checks
   PASS scan-out-low
   FAIL scan-ends, log build/logs/scan-ends.log
   FAIL drop-in, log build/logs/drop-in.log

.. list-table::
   :header-rows: 1

   * - figure
     - R21
   * - ``power_mw``, goal at most 69.2
     - 63.180
   * - logic, ``power_mw`` less ``macro_power_mw``, goal at most 23.839
     - 22.982
   * - setup at SS, hold at FF (ps)
     - +123.7, +8.2
   * - placed cells, cell area (um2)
     - 47,742, 7,919.7

**drop-in.** 48 pins on M7 differed from release 1.0's by one database unit:

::

   pin cfg_addr[11]: 1 shapes of the released layout not kept, 1 new, first ('M7', 72.32, 123.051, 72.352, 123.121)
   FAIL drop-in: die 183.654 x 123.12 um, 210 signal pins and 2 supply pins (243 shapes) compared with .../6_final.def, 48 differences

Release 1.0's M7 pins are 0.069 um tall, 34 and 35 units of 1 nm either side
of their origin. ``flow/pins.tcl`` placed each pin by its centre and size,
which rounded the half height to 35 and moved the pin 1 nm up, past the die's
edge. The pins are now drawn box for box from ``flow/pin_places.txt`` (commit
34615c7).

**scan-ends.** Two chain ends lay beyond the check's 10 um:

::

   scan ends: chain 5 last flop u_rot.iteration[9].x[5]$_DFF_P_ is 11.9 um from its placed pin scan_out[5], more than 10 um
   scan ends: chain 6 first flop u_cst.selected[8]$_DFF_P_ is 11.9 um from its placed pin scan_in[6], more than 10 um

Release 1.0's pins ``scan_out[5]`` and ``scan_in[6]`` lie at x 86.7 and 83.2
um, under bank 6, the lowest bank of the second column, which stood on the
core's south edge. The nearest free site was 9.8 um from the core edge above
the pins. The setting ``BANK_SOUTH_GAP`` lifts the lowest bank of each column
by 4.32 um (16 rows, a multiple of the macros' 2.16 um step), and the patch
sets it (commits 34615c7 and d4aba0d).

R22
---

R22 ran the same target at commit d4aba0d with the pins drawn box for box and
the banks lifted. All own checks passed, the chain ends lay within 3.5 um of
their pins, and the sign-off failed its logic goal:

::

   FAIL  goals        5 of 6 items passed, 0 s
   SIGNOFF FAIL chz_lp (not signed off): 26 passed; failed: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   PASS place-check
   PASS slice-report
   PASS clock-report
   PASS checks
   PASS scan-out-low
   PASS scan-ends
   PASS drop-in

.. list-table::
   :header-rows: 1

   * - figure
     - R21
     - R22
   * - ``power_mw``
     - 63.180
     - 64.528
   * - logic (goal at most 23.839)
     - 22.982
     - 24.332
   * - combinational logic
     - 7.153
     - 7.963
   * - registers
     - 12.187
     - 12.582
   * - setup at SS, hold at FF (ps)
     - +123.7, +8.2
     - +40.6, +6.6
   * - cell area (um2)
     - 7,919.7
     - 8,126.0

The logs of the placement's timing repair show the cause. In R21 the repair
found no failing endpoint and sized all cells together for slack and area,
25,587 of them, 11,122 to another threshold voltage:

::

   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0051] Resized 25587 instances: 8554 up, 0 up match, 5911 down, 11122 VT

In R22 the lifted banks moved the placement, the repair found one failing
endpoint in the halfband (``u_hbd.quotient[14]``), mended that path alone and
resized nothing else, and the price on power (measure D) gave almost nothing.
The trade of spare slack for power that R21 got by chance is now a stage of its
own, measure E of R20, after the placement's repair, and measure F, the lane
stage gates, joined the patch for margin (commits 1e3bf60 and eec3018). R23 is
the whole sign-off of that patch.

Both runs wrote their figures to ``runs/signoff.csv``, and R23's replaced
them.
