R7: clock tree from the clock-gate groups, and chains ordered by clock gate
==========================================================================

Run R5 left 4.9 ps between the clock slew at the registers and the kit's 60 ps
limit, and about half of its 4,788 hold buffers sat at scan inputs. Trial R6
had shown that chains ordered by clock gate need far fewer of those buffers,
but its leaf slew rose to 56.2 ps, which was put down to leaves of 64 flops.

The sign-off timing of R5 showed another cause. The eight register leaves
with the worst slew (49.2 to 55.1 ps at TT) were exactly the eight that also
carried a memory clock pin, which had been hung on the nearest register leaf
after the tree was built. A memory clock pin is 25 fF, as much as 51 register
clock pins. The worst leaf without a memory was 33.9 ps with 61 flops. The
slew of R6 most likely came from the same leaves, but its layout is lost, so
that was not checked.

The fix has two parts, in commits f17e5b8 to 292b31a:

* Each memory clock pin gets a ``BUFx12f`` of its own, placed at the pin and
  driven from the parent net of the nearest register leaf, so the memories
  stay on the register tree without loading a leaf.
* The chains are stitched one clock gate at a time, nearest gate first, and
  within a gate by halving the group at the median of its longer side down to
  16 flops, each walked nearest flop first. Chain lengths, chain 15 on
  ``clk_cfg`` and the exclusion of the synchronizers are as before.

The specification's Clocks and resets section derives the leaf size and the
expected slew, insertion delay and skew from the clock-gate groups. Two other
settings were taken to global route and dropped. A cluster size of 64 given to
the tree builder filled every leaf to 64 whatever its span and cost 23 ps of
setup at the tree stage. ``BUFx16f`` at the leaves packed fuller leaves and
cost 10 ps of setup at global route.

The change ran alone at commit 292b31a, through routing, and the
sign-off command's timing groups ran on it
(``signoff run signoff/chz.toml --only slack,clocks -j 4``):

::

   PASS  slack        36 of 36 items passed, 391 s
   PASS  clocks       16 of 16 items passed, 720 s
   SIGNOFF PARTIAL

Hold buffers at scan inputs are counted by ``make scan-report``
(``scripts/scan_report.py``), which walks back from each scan input through
buffers to the first other driver and counts the cells named ``hold*`` on the
way. The same script ran on the routed netlist of R5.

.. list-table::
   :header-rows: 1

   * - figure
     - R5 (4a8bc95)
     - this change alone
   * - cells
     - 50,163
     - 47,503
   * - hold buffers, all
     - 4,788
     - 2,237
   * - hold buffers at scan inputs
     - 2,439
     - 279 (down 88.6%)
   * - scan links across leaves, across gates
     - 4,427, 3,081
     - 1,750, 82
   * - setup at SS, functional (sign-off)
     - +90.5 ps
     - +91.0 ps
   * - hold at SS / TT / FF, functional (sign-off)
     - +19.7 / +12.6 / +6.5 ps
     - +28.1 / +14.6 / +6.6 ps
   * - hold at FF, shift (sign-off)
     - +7.1 ps
     - +9.0 ps
   * - clock slew at TT (sign-off, limit 60 ps)
     - 55.1 ps
     - 33.4 ps
   * - clock latency, skew (sign-off)
     - 208.3 ps, 31.7 ps
     - 214.4 ps, 18.9 ps
   * - port skew (sign-off)
     - 19.9 ps
     - 10.8 ps
   * - ``clk_dsp`` registers, slow: least, mean, most, skew (clock report)
     - 214.6, 227.8, 250.8, 36.2 ps
     - 224.4, 233.5, 244.9, 20.5 ps
   * - ``clk_cfg`` registers, slow: mean, skew (clock report)
     - 149.9, 3.8 ps
     - 134.2, 10.7 ps

The chain ends no longer lie near the scan pins on the south edge. The wire
from the scan ports to the chains grew from 877 to 2,759 um (173 um at most),
and shift-mode setup at SS fell by 47 ps, against 5.5 ns of slack. The leaf size
rests on the tree builder's own slew aim. The count of hold buffers finds only
cells named ``hold*``. Run R10 gives the figures of this change together with
the grid and the spare cells.
