R6: chain order by clock gate, tried and not taken
==================================================

About 10% of the routed cells of R4 are hold buffers, and about half of those
end at scan inputs. A scan link joins one flop's QN to the next flop's SI with
no logic between, so it needs hold padding wherever its two flops sit on
different leaves of the clock tree. The chains are stitched by location after
the first placement, in strips 6 um wide sorted by height, before the tree
exists. Of 11,401 links, 5,073 joined flops on different leaves, and 45% of
those were padded. The tree builder groups flops by their clock gate first,
then into leaves of nearby flops, and 3,081 links already joined flops under
different gates at placement.

The trial ordered each chain one clock gate at a time, nearest gate first, and
within a gate by halving the group at the median of its longer side down to
regions of 16 flops, each walked nearest flop first. Chain lengths, chain 15 on
``clk_cfg`` and the exclusion of the synchronizers stayed as they were. It ran
in a separate clone of commit cba12ec on 4 threads, through routing and the
sign-off command's timing and layout groups.

.. list-table::
   :header-rows: 1

   * - figure
     - baseline (same clone)
     - gate order
   * - hold buffers at route, total
     - 4,969
     - 2,774
   * - of them at scan inputs
     - 2,527
     - 277
   * - links across leaves
     - 5,073
     - 1,643
   * - cells, cell area at route
     - 50,527, 8,431 um2
     - 48,192, 8,227 um2
   * - setup at SS, final (flow's figure)
     - +78.4 ps
     - +75.3 ps
   * - hold at FF, final (flow's figure)
     - +8.4 ps
     - +6.4 ps
   * - clock slew at TT, sign-off (limit 60 ps)
     - 47.5 ps (R4)
     - 56.2 ps
   * - clock skew, sign-off
     - 26.1 ps (R4)
     - 28.9 ps

The timing and layout groups passed 14 of 14 on the gate order. The tree then
packs up to 64 flops on a leaf instead of 32, which raises the leaf slew to
within 4 ps of the limit. A tree with clusters of at most 32 flops, taken only to
global route, kept the gain (2,818 hold buffers) and brought the leaf slew back
to 36.7 ps, but lost setup (+58.5 ps at global route). Neither variant was run
through the whole sign-off, so the gate order is not in the flow. A second trial
that dropped the hold repair after placement used 634 more buffers in the end,
since the 708 that placement adds all sit at memory pins and are needed there.
