R4: whole sign-off of the routed block
======================================

``signoff run signoff/chz.toml -j 12 --record`` ran on the routed layout of
commit 92a0f13 in 16.5 minutes, in both modes at the SS, TT and FF corners. It
gave SIGNOFF PASS:

::

   PASS  bench        14 of 14 items passed, 276 s
   PASS  coverage     3 of 3 items passed, 524 s
   PASS  mutants      2 of 2 items passed, 984 s
   PASS  gatesim      20 of 20 items passed, 882 s
   PASS  equiv        6 of 6 items passed, 218 s
   PASS  rtl          6 of 6 items passed, 572 s
   PASS  crossings    7 of 7 items passed, 184 s
   PASS  slack        36 of 36 items passed, 272 s
   PASS  clocks       16 of 16 items passed, 636 s
   PASS  routing      5 of 5 items passed, 784 s
   PASS  drc          3 of 3 items passed, 915 s
           note: the deck ran on 50 of the die's 247 windows; --seed draws others
   PASS  lvs          7 of 7 items passed, 381 s
   PASS  ir           2 of 2 items passed, 939 s
   SIGNOFF PASS chz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - R3 (flow's own)
     - R4 (sign-off)
   * - setup slack, SS, functional
     - +85.8 ps
     - +81.7 ps
   * - hold slack, FF, functional / shift
     - +8.5 ps
     - +8.1 / +8.3 ps
   * - setup slack, SS, shift
     -
     - +5,590 ps
   * - clock latency, skew (clk_dsp, SS)
     - 235.4 ps, 28.6 ps
     - 216.8 ps, 26.1 ps
   * - port skew
     -
     - 14.8 ps
   * - clock slew at TT
     -
     - 47.5 ps (limit 60)
   * - IR drop
     - 1.10%
     - 1.80% (limit 2%)
   * - power on the workload
     - 76.5 mW
     - 77.3 mW, of which 48.9 mW in the memories
   * - DRC markers in judged rules
     - 188
     - 0
   * - lines, branches covered
     -
     - 100%, 100%
   * - mutants caught, all / control
     -
     - 27 of 30, 19 of 20

The setup path that binds is the rotator's gain adder, ``u_rot.gain_y.carry[18]``
to ``u_rot.quotient_y[15]``. The hold path that binds is a scan link between two
lane multipliers. Paths through the memories rest on their typical-only timing
views with a 10% derate, and the memories' power on the figures that the
specification gives, so those figures are estimates. The DRC deck ran on 50 of
247 windows of 10 um, as the command does for a die of this size; the other
windows were not checked.

Four mutants survived, within the bars:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why no test sees it
   * - 2
     - a bit of the OFDM start column's wrap-around inverted (``sched.sv``)
     - the start column only takes the values 0 and 3, so the wrapped value is
       never selected
   * - 12
     - pair 0's clock gate held open
     - power only: an idle pair sees no tap and never loads its dump register
   * - 27
     - the reset of the scheduler's issue-stage valid bits removed
     - leftover valid bits after a reset reach the lanes and the formatter
       only while the path enables are still clear
   * - 99
     - a rotator stage's clock gate held open
     - power only: the stage recomputes the values that it holds

The project's own checks ran on the same layout with ``make place-check``,
``make slice-report`` and ``make checks CHECK_STAGE=route``, and all passed:

::

   PASS utilization at the start of placement: 56.09% (7866.4 um2 of cells with taps and ties, 4084.2 um2 of macros, core 21304.9 um2)
   PASS outline ratio: 1.492 east-west to north-south, allowed 1.4 to 1.6
   PASS scan chains: 16 chains, none mixing clocks or holding a synchronizer
   slice report: 2156 registers planned, 2156 placed, 0 missing
   slice report: distance from site, worst 0.000 um, mean 0.000 um, limit 1.5 um
   slice report: PASS
   slvt_share 1.4% of 50,527 cells, taps and fill excluded (limit 25%) PASS
   scan_shift build/checks/route/chz.v: 16 chains (15 of 755 to 756 flops on clk_dsp, 79 on clk_cfg), 4,775 bits out, 0 wrong, 0 unknown PASS
   four_state RTL in rtl/: 0 unknown of 20,190 control output samples after reset PASS
   four_state netlist build/checks/synth/chz.v: 0 unknown of 20,190 control output samples after reset PASS
   lane_load 11,468.8 of 14,000 lane-cycles per 1,000 cycles, expected 11,468.8 (+0.00%, limit 0.5%) PASS

The picture ``layout.png`` in this folder was first the routed layout of this
run and now shows that of R5, drawn by ``make picture`` without the supply
straps and fill, and reduced with ImageMagick's ``convert -resize 560x -colors
64``.
