R34: DRC draws on the layout of release 1.5
===========================================

The sign-off's DRC check runs the kit's deck on a draw of 41 windows of about
10 um on this die, and ``--seed N`` draws others. The cost-reduced outline is
a new layout, so three more seeds were drawn on it, one after another, each as
``signoff run signoff/chz_compact.toml --only drc --seed N -j 3`` with its own
``--out``, from the outline's tree, whose ``build/`` held the layout of R32
(commit b30f1f8). They ran beside the release run R33.
``scripts/drc_windows.py --die 163.404 110.16`` places each drawn clip on the
grid of 17 by 12 windows and counts the windows reached.

Every draw passed, with no marker in a judged rule:

.. list-table::
   :header-rows: 1

   * - draw
     - drc check
     - markers in stock rules, not judged
     - windows reached, of 204
   * - R32's draw
     - 3 of 3 items passed, 1098 s
     - 20,205 in 13 rules
     - 41
   * - seed 2
     - 3 of 3 items passed, 1355 s
     - 18,701 in 14 rules
     - 72
   * - seed 3
     - 3 of 3 items passed, 1209 s
     - 18,086 in 14 rules
     - 95
   * - seed 4
     - 3 of 3 items passed, 1249 s
     - 19,936 in 13 rules
     - 107

The 97 windows not reached were not checked by the deck. A window counts as
over memories where the macros cover half of it or more, and as on the edge
where it lies in the outer row or column (column and row from the south-west
corner):

- 45 over memories: 0,0 0,1 0,2 0,3 0,4 1,0 1,1 1,2 1,3 1,4 2,0 2,1 2,2 2,3
  2,4 3,0 3,1 3,2 3,3 3,4 5,1 5,2 5,3 5,4 5,5 5,7 5,8 5,9 5,10 5,11 6,1 6,2
  6,5 6,7 6,8 6,10 7,1 7,2 8,1 8,2 8,3 8,4 8,5 8,10 8,11
- 23 on the die's edge: 0,6 0,10 3,11 4,0 5,0 6,0 6,11 7,0 7,11 8,0 9,11
  10,0 11,11 12,0 13,0 13,11 15,0 15,11 16,0 16,2 16,5 16,8 16,9
- 29 inside: 1,6 1,10 2,7 2,8 3,7 3,8 3,10 4,1 4,6 4,7 4,8 4,10 5,6 6,3 7,3
  7,5 7,9 10,8 10,9 11,4 12,1 12,3 12,6 12,8 13,4 14,1 14,3 14,5 14,9

Seeds 2 and 3 named 14 stock rules where R32's draw named 13. The one more is
GATE.S.1, with 11 markers at x 47.4 um and y 29.1 to 29.5 um, in the first row
above bank 3's halo, in a window that R32's draw did not reach. The sign-off
counts the rule among those that stock blocks break too, and does not judge
it. The draws were stopped after seed 4, so that the release run kept its
cores.
