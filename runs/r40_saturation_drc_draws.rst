R40: DRC draws on the new cells of release 1.6
=============================================

After R38, four windows of about 10 um that hold a new cell of release 1.6
had not been checked by the DRC deck: (4, 6), (5, 3), (5, 6) and (6, 3),
counted in columns and rows from the south-west corner of the grid of 17 by
12 windows. R40 drew more seeds on the layout of R37 (commit da502fd, routed
DEF SHA-256 ``3e488b64...``, the same file that R38 rebuilt), from the same
copy of the change's tree as R38's draws, each as ``signoff run
signoff/chz_compact_eco.toml --only drc --seed N -j 3`` with its own
``--out``, one at a time, beside the release run R39.

The seeds were taken in order from 8. A draw's 41 clips are written in the
first minute of the check, before the deck runs, so after each draw
``scripts/drc_windows.py --die 163.404 110.16`` placed its clips on the grid.
Where a draw reached at least one of the four windows still wanted, the deck
ran to its end; where it reached none, the run was stopped before the deck
judged anything, and it counts for nothing here. Seeds 10 to 13 were stopped
so. The three seeds whose deck ran each passed, with no marker in a judged
rule:

.. list-table::
   :header-rows: 1

   * - draw
     - windows still wanted that it reaches
     - drc check
     - markers in stock rules, not judged
   * - seed 8
     - (5, 3), (6, 3)
     - 3 of 3 items passed, 1023 s
     - 20,172 in 14 rules
   * - seed 9
     - (4, 6)
     - 3 of 3 items passed, 1075 s
     - 19,267 in 14 rules
   * - seed 14
     - (5, 6)
     - 3 of 3 items passed, 947 s
     - 18,768 in 14 rules

With the sign-off's draw of R37 and seeds 2 to 7 of R38, the ten draws that
ran reached 163 of the 204 windows, all 33 of the windows that hold a new
cell, and 155 of the 176 windows that the change alters (new cells, changed
wires, and the fill of every row, which is placed again):

::

   windows reached: 163 of 204 (17 x 12 of 9.612 x 9.180 um)
   windows with changes reached: 33 of 33          (windows with new cells)
   windows with changes reached: 155 of 176        (windows that the change alters)
   windows with changes not reached: 1,10 3,0 3,2 3,11 4,0 5,1 5,2 5,4 5,7 5,8 6,0
     6,1 6,10 7,1 8,0 8,1 8,2 8,4 8,5 14,1 14,9

What went unchecked
-------------------

- 41 windows were not checked by the deck on this layout, 21 of them altered
  by the change, by fill and rerouted wires; none holds a new cell. Of the
  41, 30 lie at least half over a memory, 5 on the die's north or south edge,
  and 6 inside: (1, 10), (7, 1), (8, 1), (8, 2), (14, 1) and (14, 9), all
  altered. The share over a memory was counted from the memories' places in
  the routed DEF and their LEF sizes.
- The deck's own draw cannot be steered to a window, so seeds whose draw
  missed every window still wanted were stopped; no result of theirs is used.
