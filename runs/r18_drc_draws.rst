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

Seeds 8 to 15 ran on the changed layout of R12 as R13 rebuilt it (the DEF
equal to R12's byte for byte, the GDS equal but for its date fields), two at a
time, from commit cf71ef2 of the configuration ``signoff/chz_eco.toml``. Every
draw passed with no marker in a judged rule.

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

The draws reached 60 of the 70 windows that hold a changed shape, and 199 of
the die's 247. A seed draws the same windows on the layouts of 1.0 and 1.1,
and every window that 1.1 still lacks is one of the 53 that R10 left undrawn
on 1.0. The draws were stopped after two seeds in a row added none, at the
time set for them. These ten windows hold changed shapes that the deck has not
checked (column, row from the south-west corner):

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
   * - 4,0
     - logic, 118 cells
     - M3, V3, M4
   * - 13,0
     - logic over 25%, filler, 4 scan pins
     - M1 to M5
   * - 16,8
     - logic, 246 cells
     - one M3 piece

The draws favour windows with many signal wires. Windows over a memory carry
only the wires that cross it, and filler rows few, so each draw picks them with
a chance of a few percent, and reaching all four memory windows and all three
filler windows would take on the order of a hundred more draws. The three logic
windows were missed by chance and would likely be reached within about ten to
fifteen more draws. None of the ten is out of reach in principle, and none was
checked here. The router's own check and the sign-off routing check cover the
whole layout, as in R12.
