R8: via stacks and M8 straps of the power grid
==============================================

The static IR drop rose from 1.10% in R3 to 1.79% in R4 and R5, when the via
stacks from M5 to M8 were cut to four rows of cuts to clear the deck's rule
M6.W.2, which limits the height of an M6 shape to 640 nm. That left 0.2 points
to the 2% limit, before the top's own drop.

The drop map of R5 put the worst drop of each rail at a history bank. A bank
draws 4.3 mA from a small area through its M4 pins and the three M5 straps of
each net above it, and that current reaches M8 only through the stacks. With
1.6 um M8 straps every 10.8 um, each stack carried about 0.71 mA, and a stack
of four rows (7.1 ohm) dropped 5 mV, against 1.4 mV for the fourteen rows that
the strap had room for. The M6 pad of a stack is 114n - 60 nm tall for n rows,
so six rows are the most that M6.W.2 allows, and taller stacks cannot win the
cuts back.

The fix (commits 5b40a85 to 45b39a1) takes the cuts from more crossings
instead. Each net now has an M8 strap of 0.72 um every 5.4 um rather than one of
1.6 um every 10.8 um, and both nets' straps lie in every gap between two M6
pairs, 1.0 um clear of them, so no M6 pad touches an M6 strap. Every M5 strap
meets an M8 strap of its net every 5.4 um, which halves both the current of a
stack and the length of M5 that feeds it. Each stack has five rows, a pad of
510 nm. A sixth row lowered the drop by only 0.04 points and cut two more M6
tracks under each strap, so it was not kept. The specification's Power grid
section gives the derivation. The M9 straps, which are the supply pins, did not
change.

The change ran alone through routing, and the sign-off command's IR drop,
DRC (the draw of the run and seeds 2 and 3), timing and clock groups ran on
it. IR drop, DRC and setup and hold passed. The clock group failed on clock
slew (63.9 ps at TT against 60), at the register leaves that also carried a
memory clock pin, which R7 found and removed. That failure came from the tree
built again on the changed layout, not from the grid.

.. list-table::
   :header-rows: 1

   * - figure
     - R5
     - this change alone
     - R10, with R7 and R9
   * - stacks from M5 to M8, cuts a stack
     - 748, 4
     - 1,496, 5
     - 1,496, 5
   * - cuts on each of V5, V6 and V7
     - 2,992
     - 7,480
     - 7,480
   * - static IR drop, VDD / VSS (sign-off)
     - 1.77% / 1.79%
     - 1.05% at most
     - 1.09% / 1.08%
   * - DRC markers in judged rules
     - 0
     - 0 on three draws
     - 0
   * - setup at SS, hold at FF (sign-off)
     - +90.5, +6.5 ps
     - +92.2, +7.7 ps
     - +65.1, +5.8 ps
   * - router violations
     - 0
     - 0
     - 0

Six rows (commit 5b40a85) gave 1.05% and 1.04%, and passed the clock group
with 47.0 ps of slew, but the flow's setup at SS fell to +54.8 ps and sign-off's
hold at FF to +4.4 ps. Five rows gave +86.8 ps in the flow, as R5 did, and were
kept. Global placement is the same with either grid, and the placement passes
after it diverge, so these differences in timing and slew are more likely
placement noise than an effect of the grid. That was not proven.

Each pad cuts the eight M6 tracks that it covers at every M5 strap, so the
global router counts 2.3% less M6 capacity than with four-row stacks. The
routed block had no violation and no overflow after repair. With twice the
stacks, the markers in rules that stock blocks also break, and that the deck
does not judge, rose: V5.M6.AUX.2 from 4,183 to 5,297 and V7.M8.AUX.2 from 660
to 1,620 on the default draw. The drop of about 5 mV that remains at a bank
(its pins, the V4 cuts to M5 and the M8 straps) is inferred as a difference,
not measured apart.
