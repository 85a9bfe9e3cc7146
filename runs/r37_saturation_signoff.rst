R37: whole sign-off of release 1.6
==================================

R37 ran the whole sign-off of release 1.6 on the files of commit da502fd,
``make -C build/sat/tree saturation-signoff SIGNOFF_ARGS=--record`` with
release 1.5's routed results as the start, after the ECO stage had run again
from its routing step with the slew step of R36 added. The sign-off command
took 22 minutes on 12 threads, gave SIGNOFF PASS and wrote the figures of
``chz_compact_eco`` in ``runs/signoff.csv`` (commit cb83948), and every own
check of the tree passed. The ECO stage takes 3 minutes from release 1.5's
routed database to the GDS, on 8 threads.

::

   PASS  electrical   13 of 13 items passed, 280 s
   PASS  slack        36 of 36 items passed, 290 s
   PASS  frozen       9 of 9 items passed, 294 s
   PASS  equiv        6 of 6 items passed, 326 s
   PASS  lvs          7 of 7 items passed, 437 s
   PASS  routing      5 of 5 items passed, 722 s
   PASS  rtl          6 of 6 items passed, 871 s
   PASS  coverage     3 of 3 items passed, 976 s
   PASS  drc          3 of 3 items passed, 1018 s
           note: the deck ran on 41 of the die's 204 windows; --seed draws others
           note: 20328 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  gatesim      24 of 24 items passed, 1042 s
   PASS  mutants      11 of 11 items passed, 1071 s
           note: all: 90.0% by the design's own bench alone, which is what binds at a release
           note: control: 85.0% by the design's own bench alone, which is what binds at a release
   PASS  power        4 of 4 items passed, 1232 s
   PASS  ir           2 of 2 items passed, 1340 s
   PASS  goals        9 of 9 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS chz_compact_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   PASS saturation-slice-report
   PASS saturation-clock-report
   PASS checks
   PASS scan-out-low
   PASS scan-ends
   PASS drop-in
   PASS lef-compare
   PASS saturation-equiv

The change
----------

.. image:: layout_compact.png
   :alt: routed layout of release 1.5

.. image:: layout_saturation.png
   :alt: routed layout of release 1.6, with the change's new cells highlighted and their nets in focus

The first picture is release 1.5's routed layout (R32), the second release
1.6's, drawn by ``make sat-cell-eco-picture`` with the new cells highlighted
and the nets that they drive in focus.

The ECO stage applied the plan of R35 to a copy of release 1.5's routed
database. It created the 12 flops as ``SDFHx1_ASAP7_75t_L`` and the 112 gates,
reconnected ``u_regs.read_data[7:0]``, removed the 58 gates left without a
load, removed the fill, placed every new cell at the centre of the pins that
it joins and legalized them with every kept cell locked. Legalization moved
13 cells over 11 um or less, the farthest ``eco_regs_45`` by 11.2 um, and no
kept cell moved. On average a new cell lies 12.7 um from the pins that it
joins. Each new cell's place, and the mean and largest distance to the pins
that it joins, in um:

::

   cell                                   master        x       y     mean   max
   u_fmt.ofdm_out_saturated$_DFF_P_       SDFHx1_L       83.40   56.02   33.2   51.3
   u_fmt.scq_out_saturated$_DFF_P_        SDFHx1_L      142.64   32.00    9.2    9.6
   u_hbd.out_saturated$_DFF_P_            SDFHx1_L       47.17   59.27    8.8   17.6
   u_regs.saturation\[0\]$_DFF_P_         SDFHx1_L       65.15   47.12   22.9   25.7
   u_regs.saturation\[1\]$_DFF_P_         SDFHx1_L       90.53   43.34   20.8   25.1
   u_regs.saturation\[2\]$_DFF_P_         SDFHx1_L       66.66   59.27   23.0   36.9
   u_regs.saturation\[3\]$_DFF_P_         SDFHx1_L       90.53   46.84   23.0   40.3
   u_regs.saturation\[4\]$_DFF_P_         SDFHx1_L       65.15   51.16   13.5   25.8
   u_regs.saturation\[5\]$_DFF_P_         SDFHx1_L       90.58   39.02   17.7   26.5
   u_regs.saturation\[6\]$_DFF_P_         SDFHx1_L       90.53   34.70   21.8   34.5
   u_regs.saturation\[7\]$_DFF_P_         SDFHx1_L       90.75   38.20   17.6   26.0
   u_rot.out_saturated$_DFF_P_            SDFHx1_L       79.25   72.77   12.0   14.0
   eco_fmt_1                              INVx1_R       159.06   42.26    1.5    1.8
   eco_fmt_2                              OR4x1_R       159.87   41.45    0.5    0.9
   eco_fmt_3                              OR3x1_R       160.38   41.45    0.9    1.4
   eco_fmt_4                              OR5x1_R       159.62   41.98    1.5    3.0
   eco_fmt_5                              NAND2x1_R     159.25   41.98    1.2    1.7
   eco_fmt_6                              AO32x1_R      157.84   41.72    3.7   10.0
   eco_fmt_7                              INVx1_R       158.57   35.23    1.6    1.8
   eco_fmt_8                              OR4x1_R       159.71   32.27    1.1    1.6
   eco_fmt_9                              OR3x1_R       159.68   32.53    0.8    1.5
   eco_fmt_10                             OR3x1_R       159.52   33.08    1.3    2.2
   eco_fmt_11                             AOI21x1_R     158.98   34.16    2.9    4.0
   eco_fmt_12                             AO32x1_R      157.30   35.77    5.2   12.2
   eco_fmt_13                             NAND2x1_R     149.47   40.09   15.9   30.7
   eco_fmt_14                             AND2x2_L      131.17   52.52   38.9   51.3
   eco_fmt_15                             AND2x2_L      150.88   30.64   13.2   19.1
   eco_hbd_1                              INVx1_R        39.88   70.88    1.5    1.6
   eco_hbd_2                              OA21x2_R       40.42   70.06    7.4   17.6
   eco_regs_1                             AND4x1_R       69.53   47.38   21.7   42.9
   eco_regs_2                             AND2x2_R       70.58   47.92   24.0   46.7
   eco_regs_3                             INVx1_R        60.34   55.48   13.4   14.3
   eco_regs_4                             AO331x1_R      51.57   59.27   25.1   90.6
   eco_regs_5                             INVx1_R        54.51   55.22   12.9   18.7
   eco_regs_6                             INVx1_R        86.86   71.42    6.3    9.0
   eco_regs_7                             AND3x1_R       91.64   71.95   17.4   22.6
   eco_regs_8                             INVx1_R        85.83   55.22    8.2   16.6
   eco_regs_9                             INVx1_R        91.67   48.73   15.1   21.9
   eco_regs_10                            OA331x1_R      87.97   57.10   15.0   26.2
   eco_regs_11                            AND2x2_R       76.03   55.22   21.1   48.5
   eco_regs_12                            INVx1_R        87.61   73.58   17.9   24.6
   eco_regs_13                            OA332x1_R      73.90   64.12   21.3   48.2
   eco_regs_14                            NOR2x1_R       45.20   74.66   48.3   68.9
   eco_regs_15                            AND3x1_R       88.94   68.98   13.1   28.3
   eco_regs_16                            INVx1_R        85.08   55.22    7.4   13.8
   eco_regs_17                            OA331x1_R      86.62   57.91   13.9   26.1
   eco_regs_18                            INVx1_R        61.10   58.45    2.1    2.5
   eco_regs_19                            AO331x1_R      62.21   58.99   24.6  101.5
   eco_regs_20                            INVx1_R        62.88   55.48    5.4    6.6
   eco_regs_21                            INVx1_R       134.43   32.53    5.2    8.8
   eco_regs_22                            AND3x1_R      131.11   33.62   33.1   41.0
   eco_regs_23                            INVx1_R        97.50   42.80    7.0   10.7
   eco_regs_24                            OA331x1_R     100.98   44.41   24.2   51.8
   eco_regs_25                            AND3x1_R      131.38   32.80   32.4   40.7
   eco_regs_26                            INVx1_R        97.44   40.37    8.0   12.6
   eco_regs_27                            OA331x1_R     100.66   42.80   25.0   51.8
   eco_regs_28                            AND3x1_R      131.11   33.34   33.1   41.2
   eco_regs_29                            INVx1_R        97.50   42.26    7.0   10.8
   eco_regs_30                            OA331x1_R     100.71   44.15   24.3   51.9
   eco_rot_1                              OA21x2_R       77.30   83.83   18.2   24.2
   eco_regs_31                            INVx1_R        71.14   30.38    5.9   18.6
   eco_regs_32                            OA332x1_R      71.14   30.91   12.4   34.8
   eco_regs_33                            OA331x1_R      69.17   31.45    6.4   14.6
   eco_regs_34                            OA331x1_R      64.75   47.92   12.7   19.1
   eco_regs_35                            OA22x2_R       59.83   29.57    9.4   22.9
   eco_regs_36                            OA22x2_R       65.56   26.86   19.0   36.4
   eco_regs_37                            OA22x2_R       64.75   24.98   16.0   33.9
   eco_regs_38                            AND5x1_R       60.75   30.38    9.8   22.4
   eco_regs_39                            AO32x1_R       68.31   45.23   21.8   46.3
   eco_regs_40                            INVx1_R        80.54   30.91   19.8   26.5
   eco_regs_41                            AO332x1_R      77.62   31.18   19.3   25.1
   eco_regs_42                            AO221x1_R      70.09   28.48    3.4   10.2
   eco_regs_43                            OA332x1_R      66.88   22.82   15.1   41.8
   eco_regs_44                            OA332x1_R      66.93   25.52    7.2   28.8
   eco_regs_45                            AO32x1_R       64.69   43.34   29.4   51.8
   eco_regs_46                            AO221x1_R      53.84   30.38   14.9   23.8
   eco_regs_47                            INVx1_R        58.08   29.84    3.9    4.8
   eco_regs_48                            OA331x1_R      60.91   29.57    4.3   11.0
   eco_regs_49                            AND3x1_R       66.47   26.32    4.9    8.8
   eco_regs_50                            NOR2x1_R       70.58   27.68    4.4    6.6
   eco_regs_51                            OA332x1_R      68.82   22.82   16.1   43.7
   eco_regs_52                            OA331x1_R      64.75   27.14    6.5   11.1
   eco_regs_53                            OA22x2_R       65.93   27.95    5.3    8.1
   eco_regs_54                            OA22x2_R       69.71   31.45   13.3   30.9
   eco_regs_55                            OA22x2_R       69.23   27.41    3.7    6.5
   eco_regs_56                            AND5x1_R       68.69   28.21    4.4    9.4
   eco_regs_57                            NAND2x1_R      77.06   29.30   13.8   17.1
   eco_regs_58                            OA332x1_R      68.82   22.55   16.6   44.0
   eco_regs_59                            OA22x2_R       65.12   26.32    7.7   15.2
   eco_regs_60                            OA331x1_R      65.72   27.68    5.3    7.5
   eco_regs_61                            OA22x2_R       70.47   26.59   15.2   40.3
   eco_regs_62                            OA22x2_R       74.84   29.84   12.9   29.1
   eco_regs_63                            AND5x1_R       69.12   27.14    4.2    8.4
   eco_regs_64                            NAND2x1_R      70.31   26.05    4.8    7.1
   eco_regs_65                            OA332x1_R      69.04   22.27   17.7   44.5
   eco_regs_66                            OA331x1_R      48.82   29.30    9.7   17.6
   eco_regs_67                            OA331x1_R      52.16   31.18   11.4   15.2
   eco_regs_68                            OA22x2_R       55.57   29.57   13.8   22.8
   eco_regs_69                            OA22x2_R       56.81   30.38   12.1   18.0
   eco_regs_70                            OA22x2_R       68.31   28.48   13.0   29.5
   eco_regs_71                            OA22x2_R       70.47   25.52   10.1   26.1
   eco_regs_72                            AND5x1_R       64.69   28.48    9.7   15.2
   eco_regs_73                            NAND2x1_R      74.20   29.30   14.4   20.7
   eco_regs_74                            OA331x1_R      55.19   29.84    7.7   11.7
   eco_regs_75                            OA22x2_R       64.75   26.86    9.1   18.1
   eco_regs_76                            OA22x2_R       66.10   29.02   14.8   34.8
   eco_regs_77                            OA22x2_R       64.75   24.70   13.2   27.9
   eco_regs_78                            OA22x2_R       72.95   30.11   10.9   26.5
   eco_regs_79                            AND5x1_R       64.80   28.75    5.6   10.7
   eco_regs_80                            INVx1_R        67.42   31.73    5.6    5.6
   eco_regs_81                            OA331x1_R      59.83   29.30    9.0   20.6
   eco_regs_82                            OA331x1_R      63.99   29.30    4.7    8.3
   eco_regs_83                            OA332x1_R      68.17   21.46   16.3   44.4
   eco_regs_84                            OA332x1_R      70.06   20.66   13.0   34.5
   eco_regs_85                            OA22x2_R       65.18   27.68    6.2    8.8
   eco_regs_86                            AND5x1_R       68.74   25.79    8.2   14.2
   eco_regs_87                            INVx1_R        79.41   29.30   13.9   14.2
   eco_regs_88                            INVx1_R        54.51   29.30   14.2   15.4
   eco_regs_89                            OA22x2_R       66.10   24.43    7.8   18.6
   eco_regs_90                            OA22x2_R       67.39   28.48   15.2   36.6
   eco_regs_91                            OA22x2_R       66.42   23.36   11.8   25.5
   eco_regs_92                            OA22x2_R       73.66   29.30   12.1   26.0
   eco_regs_93                            AND5x1_R       67.23   26.59    7.4   15.4
   eco_regs_94                            INVx1_R        75.14   29.30    9.3   10.6

The flag of the OFDM output lies at (83.4, 56.0), about halfway from the
formatter to the register block, since it joins the formatter's event logic
on one side and the sticky bit on the other. The read multiplexer's new taps
reach up to 101.5 um (``eco_regs_19``), to the registers that the read word
already takes.

A placement that kept each new cell to the pins of its own unit was tried
after this run, so that every flag would lie beside its boundary: the OFDM
flag at (158.5, 49.0) and the rotator's at (77.8, 84.9), 10.8 um from their
pins on average. The register block's decode of the SC-QAM tag then sat 100
um from the formatter, on the net of ``u_fmt.scq_out_tag[0]``, whose flop
also drives the port through an inverter and a buffer. That port missed its
budget by 45.2 ps at SS, so the rule was dropped, and the stage gives the
layout of this run again, byte for byte in its routed DEF.

Each new flop joined the ``clk_dsp`` chain that was shortest and nearest, at
the link that cost least wire, so 12 chains are one flop longer. Chains 0 to
3, 5 to 11, 13 and 14 now hold 761 flops and chains 4 and 12 hold 760. Chain
15 (``clk_cfg``) is untouched, and every chain keeps its first and last flop.
Five links added no wire, and the longest added 67.5 um (chain 11, to
``u_regs.saturation[1]``). The link into ``u_regs.saturation[2]`` came under
the flow's hold margin of 10 ps at FF in shift mode, and took the spare buffer
``spare_5_bufx2_10`` of spare group 5, 38.1 um from the link's middle. Spares
serve no other part of the change, and 499 of 500 are left (1.04% of the
cells). Each new flop hangs on the nearest leaf of the ungated ``clk_dsp``
tree, within 1.9 to 17.7 um: ``clknet_leaf_43`` (2 flops), 46 (3), 47 (1), 48
(2), 89 (1) and 101 (3). On the routed layout leaf 46's old sinks arrive 8 to
10 ps later at SS, the others 0.5 to 5 ps, and the register skew of
``clk_dsp`` is 30.8 ps at SS and 18.8 ps at FF against 31.0 and 18.7 ps
before.

The router routed the 354 nets that had lost their wires and rerouted 1,439
nets in all, with 0 violations, and the antenna check found none. Its last
incremental global route left 5 gcell edges one track over their capacity,
four of them in the register block at y 44 to 48 um, which the detailed router
cleared. A whole global route of the final placement of each layout, with
every signal wire taken off (``make sat-cell-eco-overflow``), gives 3 edges
one track over for release 1.6, one on M3 and two on M6, against 1 for release
1.5, on M6 at (88.4, 54.7) um in the channel between the bank columns, which
release 1.6 keeps. The two more lie at (72.4, 12.0) and (102.0, 38.2) um. The
requirement of no more overflow than release 1.5's is therefore missed by two
edges of one track each, on estimates, with no violation after detailed
routing. The slew step found 10 pins within 2% of the limit, all on
``net456``, and swapped ``rebuffer456`` to LVT (R36). The frozen check counted
124 cells added, 58 removed, 1 resized and 0 moved, and found V7, M8, V8 and
M9 unchanged. ``scripts/mask_diff.py`` compared the two GDS files layer by
layer: M1 to M7, V0 to V6 and the base layers (Active, gate cut, local
interconnect, the threshold implants) change, in 176 of the die's 204 windows
of 10 um, since the fill of every row is placed again and 1,439 nets are
rerouted, and V7, M8, V8 and M9 do not.

The paths that the change joins, setup at SS from the sign-off's timing of
the functional mode (ps):

.. list-table::
   :header-rows: 1

   * - endpoint
     - release 1.5 (R33)
     - R37
   * - ``u_regs.read_data[7:0]``, the read word's cone
     - +171.3 to +312.4
     - +106.7 to +256.2
   * - ``u_fmt.ofdm_out_saturated``, the OFDM flag
     -
     - +57.2
   * - ``u_fmt.scq_out_saturated``, the SC-QAM flag
     -
     - +105.9
   * - ``u_rot.out_saturated``, ``u_hbd.out_saturated``
     -
     - +339.5, +552.0
   * - ``u_regs.saturation[7:0]``, the sticky bits
     -
     - +215.5 to +314.1

The worst hold at a new flop is +15.0 ps at FF, at the scan input of
``u_regs.saturation[4]``, in both modes. The OFDM flag binds the change, on
the formatter's pair multiplexer and rounding terms, and leaves 15.7 ps more
than the design's worst path, the rotator's adder at +41.5 ps.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5 (R33)
     - release 1.6 (R37)
   * - setup at SS, functional and shift (ps)
     - +41.4, +5,634
     - +41.5, +5,634
   * - hold at SS, TT, FF (ps)
     - +25.3, +16.4, +9.8
     - +25.3, +16.4, +9.8
   * - clock skew, port skew, clock slew at TT (ps)
     - 26.6, 10.3, 35.1
     - 26.5, 10.2, 35.1
   * - static IR drop, VDD and VSS
     - 0.95%, 0.90%
     - 0.95%, 0.90%
   * - power on the workload at TT, of which logic (mW)
     - 63.09, 22.88
     - 63.12, 22.91
   * - cells synthesized, placed
     - 42,059, 47,766
     - 42,045, 47,832
   * - cell area (um2), utilization of the core
     - 7,922.8, 71.77%
     - 7,932.6, 71.82%
   * - wire length (um)
     - 298,450
     - 301,713
   * - spare gates left
     - 500
     - 499
   * - SLVT share
     - 2.8%
     - 2.8%

Power and IR drop rest on the memories' typical-only views and the limits'
fixed figures, so they are estimates, as for release 1.5. Wire grows by 1.1%,
most of it from the router's rework of neighbouring nets rather than the
change's own 322 nets.

Mutants and what was not checked
--------------------------------

The mutants are drawn in the six modules that the change touches. The own
bench caught 27 of 30 and 17 of 20, over the bars of 85% and 70%, and three
survive. Mutant 101 drops the reset of the halfband's last odd delay register
alone, which the first odd sample after the reset overwrites with the cleared
register before it. Mutants 27 and 105 take the reset out of the enables of
the rotator's stage clock gates, whose registers have no reset and load each
sample at the edge at which its valid bit rises, before the next stage reads
them. None of the three changes a delivered value or a flag, and random
comparisons over about 2,000 resets each found no difference at the ports.
After this run the ``saturation_reset`` run was extended (commit f0abc6a) so
that a delay line that keeps its samples through ``rst_dsp_n`` shows in
``SATURATION`` and in the outputs, and with it the same three survive.

The DRC deck drew 41 of the 204 windows, as for release 1.5, and R38 made
further draws. R38 is also the whole sign-off on the extended bench.
