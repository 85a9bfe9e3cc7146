R18: DRC draws on the layouts of releases 1.1 and 1.2
=====================================================

The DRC check of the sign-off command runs the kit's deck on a draw of windows
of 10 um, and ``--seed N`` draws others. A metal change is a new mask set and
the derivative a new layout, so further seeds were drawn on both, each as
``signoff run CONFIG --only drc --seed N -j 3`` with its own ``--out``, from a
root whose ``build/`` held the released results. ``scripts/drc_windows.py``
places each drawn clip on the window grid and counts the windows reached.

Release 1.1
-----------

Seeds 8 to 18 ran on the changed layout of R12 as R13 rebuilt it (the DEF
equal to R12's byte for byte, the GDS equal but for its date fields), two at a
time, with the configuration ``signoff/chz_eco.toml`` of commit cf71ef2, which
is that of release 1.1. Every draw passed with no marker in a judged rule.

.. list-table::
   :header-rows: 1

   * - seed
     - drc check
     - new windows among the 19 left by R12
     - windows with a change reached, of 70
   * - R12's draw and seeds 2 to 7
     - pass
     -
     - 51
   * - 8
     - 3 of 3 items passed, 1244 s
     - 13,4 16,0
     -
   * - 9
     - 3 of 3 items passed, 1246 s
     - 5,1 5,5 12,1
     - 56
   * - 10
     - 3 of 3 items passed, 1448 s
     - 12,3
     -
   * - 11
     - 3 of 3 items passed, 1384 s
     - 11,1 12,0
     - 59
   * - 12
     - 3 of 3 items passed, 1253 s
     - none
     -
   * - 13
     - 3 of 3 items passed, 1232 s
     - 8,2
     - 60
   * - 14
     - 3 of 3 items passed, 1143 s
     - none
     -
   * - 15
     - 3 of 3 items passed, 1181 s
     - none
     - 60
   * - 16
     - 3 of 3 items passed, 1153 s
     - none
     -
   * - 17
     - 3 of 3 items passed, 1165 s
     - 4,0 13,0
     - 62
   * - 18
     - 3 of 3 items passed, 1173 s
     - none
     - 62

The draws reached 62 of the 70 windows that hold a changed shape, and 205 of
the die's 247. A seed draws the same windows on the layouts of 1.0 and 1.1,
and every window that 1.1 still lacks is one of the 53 that R10 left undrawn
on 1.0. The draws were stopped at the time set for them, after seed 18 added
none. These eight windows hold changed shapes that the deck has not checked
(column, row from the south-west corner):

.. list-table::
   :header-rows: 1

   * - window
     - contents
     - changed shapes
   * - 5,0
     - bank 3 over 61% of the window, 17 cells, 8 scan pins
     - V1 to M4
   * - 5,4
     - bank 2 over 79%, 37 cells
     - M2, V2, M3
   * - 5,8
     - bank 1 over 79%, 17 cells
     - V1 to M3
   * - 9,0
     - bank 6 over 43%, filler, 2 cells, the ``scan_en`` and ``scan_mode`` pins
     - one M4 piece
   * - 7,1
     - filler over 61%, a corner of bank 6, 77 small cells
     - V1 to M5
   * - 10,0
     - filler over 77%, 2 cells, 4 scan pins
     - V1 to M4
   * - 10,1
     - filler rows, 5 cells
     - M1 to M3
   * - 16,8
     - logic, 246 cells
     - one M3 piece

The draws favour windows with many signal wires. Windows over a memory carry
only the wires that cross it, and filler rows few, so each draw picks them with
a chance of a few percent, and reaching all four memory windows and all three
filler windows would take on the order of a hundred more draws. The logic
window 16,8 was missed by chance, as 4,0 and 13,0 were until seed 17. None of
the eight is out of reach in principle, and none was checked here. The router's own check and the sign-off routing check cover the
whole layout, as in R12.

Release 1.2
-----------

Seeds 2 to 10 ran on the derivative's routed layout of R16, which R17 rebuilt
byte for byte, with ``signoff/chz_l12.toml`` from the derivative's tree at
commit b438af2, the first five one at a time and the last four together.
Every draw passed with no marker in a judged rule (18,563 to 21,250 markers a
draw in the 14 stock rules, which are not judged).

.. list-table::
   :header-rows: 1

   * - draw
     - drc check
     - windows reached, of 216
   * - R16 (and R17)
     - 3 of 3 items passed, 1074 s
     - 44
   * - seed 2
     - 3 of 3 items passed, 1168 s
     - 75
   * - seed 3
     - 3 of 3 items passed, 1144 s
     - 101
   * - seed 4
     - 3 of 3 items passed, 1013 s
     - 114
   * - seed 5
     - 3 of 3 items passed, 997 s
     - 128
   * - seed 6
     - 3 of 3 items passed, 812 s
     - 140
   * - seed 7
     - 3 of 3 items passed, 1033 s
     - 148
   * - seed 8
     - 3 of 3 items passed, 1130 s
     - 154
   * - seed 9
     - 3 of 3 items passed, 1099 s
     - 159
   * - seed 10
     - 3 of 3 items passed, 1066 s
     - 162

The draws reached 162 of the 216 windows and were stopped at the time set for
them, while each draw still added a few. The draws favour windows with logic
cells, as on release 1.0, and the 54 windows that no draw reached fall in three
groups. None of them was checked by the deck.

.. list-table::
   :header-rows: 1

   * - group
     - windows
     - contents
   * - over a memory
     - 3,0 3,5 3,6 3,10 3,11 4,0 4,1 4,5 4,6 4,10 6,0 6,1 6,5 6,6 6,10
       9,4 9,5 9,6 9,7 10,4 10,5 10,6 10,7 11,5 11,6 11,7
     - a bank or the store over most of the window, with its straps, a few
       crossing wires and at most about 100 cells beside it; the draws seldom
       or never pick such a window
   * - on the die's edge
     - 0,0 0,1 0,11 1,0 1,11 2,0 2,11 5,0 7,11 8,0 9,0 10,0 11,0 11,11 12,0
       12,11
     - the core margin, pins, fill and decap, and 0 to 133 cells
   * - inside the die
     - 1,10 2,1 2,8 3,2 5,10 7,1 8,10 9,9 9,10 10,8 11,1 14,1
     - mostly fill (2,1 8,10 9,10 11,1), sparse logic or logic beside a memory
       (2,8 3,2 5,10 7,1 9,9 10,8), and two dense logic windows missed by
       chance (1,10 14,1)

Each draw took 14 to 20 minutes on 3 threads. Further draws would reach the
dense and sparse logic windows in time, but the windows over the memories
and the empty corners carry too few cells to be drawn.
