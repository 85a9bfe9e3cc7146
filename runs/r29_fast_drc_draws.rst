R29: DRC draws on the layout of release 1.4
===========================================

The sign-off's DRC check runs the kit's deck on a draw of 50 windows of 10 um,
and ``--seed N`` draws others. The speed grade is a new layout, so five more
seeds were drawn on it, each as ``signoff run signoff/chz_fast.toml --only drc
--seed N`` with its own ``--out``, from the grade's tree, whose ``build/`` held
the layout of R27 (its routed DEF equal to R28's byte for byte). Seeds 2 and 3
ran side by side on 3 threads each, and seeds 4 to 6 on 4 threads each.
``scripts/drc_windows.py`` places each drawn clip on the grid of 19 by 13
windows and counts the windows reached.

Every draw passed, with no marker in a judged rule:

.. list-table::
   :header-rows: 1

   * - draw
     - drc check
     - markers in stock rules, not judged
     - windows reached, of 247
   * - R27's draw
     - 3 of 3 items passed, 1084 s
     - 23,119
     - 50
   * - seed 2
     - 3 of 3 items passed, 1349 s
     - 22,446
     - 86
   * - seed 3
     - 3 of 3 items passed, 1304 s
     - 20,943
     - 117
   * - seed 4
     - 3 of 3 items passed, 1023 s
     - 22,257
     - 134
   * - seed 5
     - 3 of 3 items passed, 1096 s
     - 23,395
     - 144
   * - seed 6
     - 3 of 3 items passed, 1060 s
     - 22,129
     - 159

The 88 windows not reached were not checked by the deck. A window counts as
over memories where the macros cover half of it or more, and as on the edge
where it lies in the outer row or column (column and row from the south-west
corner):

- 38 over memories: 0,0 0,1 0,2 0,3 1,0 1,1 1,2 1,3 1,4 2,0 2,1 2,2 2,3 2,4
  3,0 3,2 3,4 5,1 5,4 5,5 5,8 5,11 6,1 6,4 6,5 6,7 6,8 6,10 6,11 6,12 8,1 8,2
  8,6 8,10 8,11 9,2 9,6 9,11
- 29 on the die's edge: 0,6 0,10 0,12 1,12 2,12 3,12 4,0 5,12 6,0 7,12 8,0
  9,0 10,0 10,12 11,12 12,0 12,12 13,0 14,12 16,0 16,12 17,12 18,0 18,2 18,7
  18,9 18,10 18,11 18,12
- 21 inside: 1,10 2,7 3,11 5,6 5,7 5,10 6,3 7,1 7,11 8,4 9,5 11,11 12,1 12,9
  12,11 13,4 13,7 14,1 14,3 14,9 16,8

Later seeds add fewer windows, since the draw favours windows with cells, so
the memory and edge windows are the least likely to be reached. The draws were
stopped after seed 6 at the time set for them.
