Design review
=============

The plan was reviewed against the requirements before any design work, by
reviewers who had no part in it and who worked concrete cases through it. A
second review of the plan and the requirements followed, with cases found by
reading alone. Each finding below has its failing case, its severity, the fix
that is now in the specification, and the test or run that covers it. The state
column gives the outcome of that test or run, with the run record that shows
it. The runs are recorded in the run table. R10 is the whole sign-off of the
layout of release 1.0, R16 that of the 12-lane derivative, and R23 that of the
low-power layout.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 18 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - DR-1
     - Six banks, a batch of outputs 100 to 105: output 100 (layout L1, word
       34) and output 105 (layout L0, word 37) both read bank 1 in every cycle.
       A swap split at output 44 moves the grid onto even starts.
     - serious
     - Fixed slots of B outputs starting at 31, so every slot starts on an odd
       output at B = 6. A split batch keeps its slot's pair assignment.
     - model bank assertion over all slots, with splits at odd and even
       outputs; bench runs ``swap_odd`` and ``swap_even``
     - passes (model, R10)
   * - DR-2
     - Two SC-QAM channels read in alternate cycles need two different taps
       at once after the fourth cycle, and two store words at each 16-tap
       boundary.
     - serious
     - Both channels read in the same cycle and cover the same output indices.
       Channel c lies in bank (q + c) mod 6.
     - model assertion that one coefficient serves every busy lane; bench run
       ``workload`` bit-exact with both channels
     - passes (model, R10)
   * - DR-3
     - A store word holds 16 taps, and one read at the start of an SC-QAM batch
       leaves taps 16 to 63 wrong.
     - minor
     - The store is read once every 16 taps and the word held between reads.
     - ``workload`` vectors, whose 64 SC-QAM taps all differ
     - passes (R10)
   * - DR-4
     - The sizing rule can select 14 lanes, where an L1 offset of 3 makes
       outputs 2m+2 and 2m+7 read one bank in every cycle.
     - serious
     - L1 offset ceil(B/2). The model, the RTL and the floorplan script support
       10, 12 and 14 lanes, and the first synthesis decides.
     - cell counts at 10, 12 and 14 lanes in the run table; model schedule
       checks at all three
     - done (R1, model)
   * - DR-5
     - A synchronous reset during idle input leaves gated registers (phases,
       configuration) at their old values, so SC-QAM outputs after the reset
       differ from the model.
     - serious
     - The synchronized reset forces every clock gate open.
     - bench run ``reset_dsp`` against the model restarted at the reset;
       gate-level runs from random starts
     - passes (R10)
   * - DR-6
     - The swap compare had no armed or done state: the count wraps after
       10.5 s and the old set returns, a count of 0 after reset swaps at once,
       and software can overwrite the old set before its last batch has read
       it.
     - serious
     - Arm bit written last and cleared by reset, a single firing compared as a
       signed difference, a done bit, and refused writes until done.
     - bench runs ``swap_odd``, ``swap_even`` and ``swap_past_twice``
     - passes (R10)
   * - DR-7
     - ``rst_dsp_n`` clears the read-return register while the acknowledge is
       in the synchronizer, so ``cfg_rdata`` changes at an unrelated time.
     - minor
     - The read-return register has no reset and changes only while the
       acknowledge is low.
     - bench run ``reset_read``
     - passes (R10)
   * - DR-8
     - A chain stitched by location can end on the first stage of a
       synchronizer, which then fails the crossing check.
     - minor
     - Reset and handshake synchronizer flops are kept out of the chains.
     - sign-off crossing check, which searches the functional mode (the shift
       mode only shifts the chains); the floorplan and scan check
     - passes (R10)
   * - DR-9
     - A 40-bit register at one bit a row needs 40 rows, more than a lane strip
       of 34 rows at 12 lanes.
     - serious
     - Slice columns hold two bits a row, so a 40-bit register takes 20 rows.
     - slice report on the routed database
     - passes (R10)
   * - DR-10
     - The east-west widths added up to 175 um against a 170 um core.
     - minor
     - The floorplan script derives every width from the measured areas.
     - first placement, with its picture and congestion map
     - done (R2, R3)
   * - DR-11
     - The crossing over the second bank column was put on the vertical
       layers M5 and M7.
     - minor
     - The crossing uses M6, with the M6 straps over the columns no denser
       than 5.4 um pitch.
     - global route overflow and M6 congestion over the bank columns
     - passes (R3, R10)
   * - DR-12
     - A 40-bit ripple accumulator takes about 1.4 ns at the slow corner.
     - minor
     - Parallel-prefix adder in the accumulate loop.
     - placed timing at the slow corner on the accumulate loop
     - passes (R10)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 18 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - SR-1
     - A reset asserted asynchronously just before a ``clk_cfg`` edge clears
       some address flops of a write in flight but not its request, so a wrong
       register is written. Reset assertion into clock-gate enables can also
       clip a clock pulse.
     - serious
     - Each reset passes through two flip-flops without asynchronous reset,
       and every synchronous reset and clock-gate override comes from the
       second one, so both edges are timed.
     - reset synchronizer structure in the crossing check; timing of the
       reset paths; bench runs ``reset_cfg`` and ``reset_dsp``
     - passes (R10)
   * - SR-2
     - The sample input had only an average rate. A legal-looking burst of 64
       samples in 64 cycles needs 96 rotations at three channels where the
       rotator can start 64.
     - serious
     - The specification bounds the input: never two samples in consecutive
       cycles, and at most 512 in any 1,250 cycles. Queues and rings are sized
       from it.
     - model schedule checks with the burst pattern; bench run ``limits``
     - passes (model, R10)
   * - SR-3
     - Nothing cleared the done bit, so after a second arm software reads done
       at once and overwrites the set in use.
     - serious
     - Arming clears done in the same cycle, and writes to the count, the arm
       bit and both OFDM sets are refused from arming until done.
     - bench run ``swap_past_twice``
     - passes (R10)
   * - SR-4
     - After ``rst_dsp_n`` the active set and the store contents were
       undefined, and outputs resumed before software could reload the
       coefficients.
     - serious
     - Reset selects set A and leaves the store as it is. Each path has an
       enable, cleared by reset, without which its outputs are not sent.
     - bench runs ``enables`` and ``reset_dsp``
     - passes (R10)

Review of the low-power layout
------------------------------

Release 1.3 gates the clock of each memory with its access enable, which
changes the clocking of the macros. The change was reviewed before it was laid
out, by a reviewer who had no part in it and got only the requirements, the
plan and a description of the change. The reviewer found two faults, both in
the clocking of the memories, and none in the gates of the registers. The
crossbar register that no longer returns to zero was worked through the OFDM
and SC-QAM batches, and no lane takes a stale word.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 18 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - MR-1
     - A clock gate that is a plain sink of the register tree clocks its
       macro one gate delay after the registers that launch its inputs, 66 ps
       at FF and 144 ps at SS. A bank written in one cycle and read in the
       next then sees the read's address and ``we_in`` low at its edge and
       drops the write, a read followed by an idle cycle sees ``ce_in`` low
       and leaves a stale word, and a register-port write to the store is
       dropped but acknowledged. Every macro input fails hold by about 90 ps.
     - serious
     - The tree builder balances each gated memory pin through its gate and
       a buffer behind it against the register tree, as it balances every
       gated branch, so the gate's clock pin arrives early by the gate's own
       delay. The memory's pin is no longer taken off the tree for the build
       when a gate of its own drives it.
     - hold at SS, TT and FF on every macro input in the sign-off's timing
       group; the memories' arrivals against the registers' in the clock
       report; the bench on the routed netlist
     - passes (R23)
   * - MR-2
     - ``ICGx1`` alone cannot drive a 25 fF memory clock pin at SS: its
       output slew is about 290 ps, against the views' limit of 0.227 ns, so
       the slew check fails on all eight pins and the memory timing leaves
       its characterized range.
     - serious
     - The tree builder puts a buffer behind each memory's gate, which drives
       the pin alone.
     - the sign-off's electrical group (slew at every pin against the views'
       limits) and clock group
     - passes (R23)

Review of the saturation status
-------------------------------

Release 1.6 adds the register ``SATURATION`` on the routed layout of release
1.5. Its section of the specification was reviewed before the RTL was laid
out, by a reviewer who had no part in it and got only the requirements and
the specification with that section. The reviewer worked through an event in
the cycle of a clear, events during each reset alone, a read during a burst
of events, each event's path from its unit to the register across the die,
the new flops in scan, and the derivation of the boundaries that can
saturate. The specification now carries each fix.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 18 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - SA-1
     - The section said each flag is loaded at the same edge as its boundary's
       register, so a flag would hold its value between loads. The last
       halfband output of a burst clips, and no output follows for 226 cycles:
       the flag stays 1, a write of 1 to bit 0 finds it high and the bit stays
       set, and a read long after still returns it. An output register that
       loads while its path is disabled would also set a bit.
     - serious
     - Each flag is an ungated flip-flop loaded at every edge, 1 for the one
       cycle after an edge at which its boundary registers a delivered value
       that saturated. The formatter's flags follow the outputs' valid, and tag
       3 selects no bit.
     - bench runs ``saturation`` and ``saturation_reset`` (clear after the
       input has stopped, enables clear); four-state simulation
     - passes (R37)
   * - SA-2
     - Read, then write back the bits read: an event that comes between the
       read and the write, on a bit that was already set, is cleared with it,
       so the claim that later events are seen by the next read is false.
     - minor
     - The behaviour of any write-1-to-clear status. The table of where events
       meet accesses states it, and that software reads again after the write.
     - specification, Saturation status; interface, Where requests meet
     - stated
   * - SA-3
     - The formatter's flag lies about 127 um of routing from the read-return
       register. One cycle covers it only if the wire is buffered, and a single
       x1 flop driving it unbuffered gives a slew far above that of its
       neighbours. The change's steps added no buffer and no repair.
     - serious
     - The stage times the new paths in both modes at the slow and fast
       corners, and mends a miss or a slew on the new cells alone, by size or
       threshold, or with a spare buffer. The distance and the budget are
       stated. No pipeline stage is needed.
     - the sign-off's slack and electrical checks on the changed layout; the
       new paths read before and after the change
     - passes (R37)
   * - SA-4
     - The nearest clock tree leaf of the rotator's flag and of the formatter's
       flags drives gated registers, so a flag hung there would hold its value
       while its gate is shut, and one left at 1 on a lane gate would survive
       ``rst_dsp_n`` while the array is idle. Links into gated chain groups
       would also need hold repair.
     - serious
     - The new flops hang on the nearest leaf of the ``clk_dsp`` tree whose
       sinks have no clock gate. Each joins a chain beside the flops whose link
       it lengthens least, gated or not, and every link into and out of a new
       flop must meet hold in shift mode at FF, with a spare buffer where it
       does not.
     - scan shift simulation through every chain; hold in shift mode at SS, TT
       and FF; bench run ``saturation_reset``
     - passes (R37)
   * - SA-5
     - Joining the nearest chain puts 4 to 8 of the new flops on one chain near
       the register block, which breaks the rule that the chains stay within
       one flop of each other's length.
     - minor
     - Each new flop joins the nearest of the chains that are shortest at that
       point.
     - the chain file of the changed layout and ``scan-ends``
     - passes (R37)
   * - SA-6
     - The rotator's derivation was wrong: a constant input of -2048 gives a
       halfband output of exactly -32768, which is no event, and the rotator
       then gives -32769 at phase 0, an event with a frequency word of 0 and
       ``scq_en`` clear. A value of (32767, 32767) clips at almost every phase.
     - minor
     - The derivation states that the rotator clips at any phase for a value at
       or near a corner of the range, whatever the frequency word and
       ``scq_en``.
     - bench run ``saturation``, the rotator's bit from an input that saturates
       it alone
     - passes (R37)
   * - SA-7
     - The halfband's figure of 50,097 assumed inputs of +2048, which the
       12-bit format cannot hold.
     - minor
     - The derivation gives -50,093 and 50,077 with the inputs that reach them.
     - specification, Saturation status
     - stated
   * - SA-8
     - The latency was given as two edges from the register and one edge from
       the port for the same formatter register, so a bench that followed the
       second expects a read at E + 1 to return the bit.
     - minor
     - The latency is stated once, from the edge at which the output word and
       its valid are driven: a read that samples at E + 2 or later returns the
       event, and one at E + 1 does not.
     - bench run ``saturation``
     - passes (R37)
   * - SA-9
     - The change removes gates that lose their load and places the fill again,
       yet the sign-off was said to hold release 1.5's placement, which every
       removed cell breaks.
     - minor
     - Every kept cell stays on its site and new cells take free sites. The
       removed cells are the only exceptions, with their reason, and the
       counts of added and removed cells are bounded by goals written before
       the change.
     - the sign-off's frozen check and its goals on cells added, removed and
       moved
     - passes (R37)

Review of the register-file derivative
--------------------------------------

Release 1.7 puts release 1.6's function on the kit's two-port register files,
which changes the memories, their wrappers and the floorplan. Its section of
the specification was reviewed by a reviewer who had no part in it and got
only the requirements, the specification and the register files' LEF and
Liberty. The reviewer worked through a read and a write of one bank in one
cycle, a register-port access to the store beside filter reads, the read data
in cycles without a read, each reset alone in mid-traffic, the crossbar's
wire budget from the new bank places, the store word's broadcast from four
macros, the outline against the macros and their keep-outs, and IR drop on
the smaller die. The first four showed no fault. The specification now
carries each fix.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 18 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - RF-1
     - Both clock pins of every register file took the one gated clock, and
       the Liberty charges 1.345 pJ on each edge of each pin. On the workload
       the banks are clocked in 67.8% of cycles, so the macros' clock pins
       would draw 26.7 mW against 12.9 mW in release 1.6, and the block about
       77 mW against the limit of 69.2 mW.
     - serious
     - Each wrapper gates its read clock with the read enable and its write
       clock with the write enable, so each pin has an edge only for its own
       access.
     - the sign-off's power goal
     - 77.106 mW with one gate a wrapper (R41), 63.47 mW with a gate a port
       (R42)
   * - RF-2
     - The bands left the lane array 86% and the spine 85% of the widths that
       their areas ask for at one density, and the width of a column could
       not be derived from the stated rule. The hold strips counted the 64
       write-mask pins, which are tied and take no buffer.
     - serious
     - The hold strips count only the inputs that carry a signal, which gives
       the lanes 47.088 um and the logic bands 89% of their areas. Moving bank
       6 north of the store, to drop the fourth column, was not taken: it
       would stand on the west edge where the sample input's pins lie, or
       need a channel of its own there. This was reasoned, not tried.
     - the placed density by band, and setup at SS
     - lanes at 74.3% against 77.4%, setup at global route +23.9 ps against
       +13.8 ps (R41)
   * - RF-3
     - A bank 8.36 um wide lies under one or two M5 straps of each supply net
       at the 5.4 um pitch, not the three that release 1.0's drop estimate
       assumed, which could raise the drop to about 1.7%.
     - minor
     - None beyond the measurement: the sign-off's static drop on the routed
       grid is the figure that counts.
     - the sign-off's ir check
     - 0.95% on VDD and 0.96% on VSS, at banks 0 and 1 (R42)
   * - RF-4
     - The section cited a 10% derate of a Timing section that states none.
     - minor
     - The section states the derate of the macros' cells, 10% early and late,
       set in the constraints of both modes at every corner.
     - the sign-off's sdc check on derates
     - passes (R41)
   * - RF-5
     - The word register was said to load after a read, which a register-port
       read between an SC-QAM batch's store reads would break if it were so.
       The corridor's height rested on an unstated south gap, and the
       section gave no macro places, strips or pin ranges.
     - minor
     - The section says a filter read, states the gap, and gives each band,
       macro place, strip and the sample input's pin range.
     - the floorplan check in continuous integration
     - passes (R41)
   * - RF-6
     - The tag's copy has the same input and clock as the port's flip-flop, so
       a synthesis that merges equal registers would leave the port's
       flip-flop driving the status register again, and no functional test
       would see it.
     - minor
     - Synthesis keeps registers as written, and the netlist holds
       ``u_fmt.scq_saturated_tag`` apart from ``scq_out_tag``.
     - the sign-off's rtl check, which pairs registers by name
     - passes (R41)

The reviewer also noted that the requirements name single-port SRAMs. The
derivative's own locked limits name the register files and their power
figures, so this is the release's purpose and not a fault.

Later changes
-------------

After the reviews the layout of release 1.0 changed in four ways, and the RTL
did not. Release 1.1 then changed the logic of that layout in its metal layers
alone, release 1.2 builds the same RTL at 12 lanes on a layout of its own,
release 1.3 builds the 14-lane block again with a patched RTL for less power,
and release 1.4 closes that block at 1.2 GHz.
Each change is checked against the findings above that it touches.

.. list-table::
   :header-rows: 1
   :widths: 24 30 30 16

   * - change
     - reason
     - findings touched, and what covers them
     - state
   * - Scan chains ordered by clock gate, then by location
     - hold buffers on scan links across clock leaves (run R7)
     - DR-8: no chain may end on a synchronizer; the synchronizers stay out
       of the chains, checked by the floorplan and scan check and the
       crossing check, which searches the functional mode
     - passes (R10)
   * - A leaf buffer of its own for each memory clock pin
     - the memory pins loaded register leaves to 55 ps of slew (run R7)
     - SR-1 and DR-5 rest on the clock gates and resets, which this leaves as
       they were; the clock group of the sign-off and the gate-level runs
     - passes (R10)
   * - M8 straps of 0.72 um every 5.4 um, five-row via stacks
     - IR drop of 1.79% after the stacks were cut for rule M6.W.2 (run R8)
     - DR-11: the stacks take M6 tracks over the bank columns; the global
       router counts 2.3% less M6 capacity and routes without overflow
     - passes (R8, R10)
   * - 500 spare gates after global placement
     - metal-only changes after tape-out (run R9)
     - DR-10: the widths of the bands; the spares fill 44.5 um2 of space that
       the bands already had, and utilization at the start of placement is
       unchanged
     - passes (R9, R10)
   * - Release 1.1, metal revision 1: each ``scan_out`` bit held low while
       ``scan_mode`` is low, and the revision in ``ID`` bits 7:4, both built
       from spare cells in the metal layers alone
     - an undefined, toggling ``scan_out`` bus at the top in functional mode,
       since each bit showed a flop without reset, and no way for software to
       tell the steppings apart (minor)
     - DR-8: the chains and their order stay as released, with the
       synchronizers out of them; DR-7: the read-return register keeps its
       clock gate and stays without reset, and only its next value at address
       0x000 changes. Covered by the ``scan-out-low`` check on the routed
       netlist of the change, the patched bench, whose ``ID`` reads expect
       revision 1, and the sign-off of the change with scan shift, the
       crossing check, which searches the functional mode, and equivalence
       against the patched RTL
     - passes (R12, R13)
   * - Release 1.2, the 12-lane derivative: the same RTL at ``LANES`` = 12
       with six banks and two SC-QAM channels, on an outline of its own with
       the coefficient store beside the middle of the lane array, and each
       ``scan_out`` bit held low by a gate that the scan stitching adds to its
       chain
     - a smaller block for two SC-QAM channels. Six banks bring back the slot
       parity of DR-1: a slot that starts on an even output, such as outputs
       100 to 105, reads bank 1 for outputs 100 and 105 in every cycle, and a
       swap split must not move the slots onto even starts (serious). The store in the spine stands between
       the crossbar and the middle lane strips, whose buses must pass it, and
       takes room from the crossbar and the scheduler (minor).
     - DR-1: slots of six from output 31 start on odd outputs, and a split
       keeps its slot's pairs. The model's bank assertion passes at 12 lanes
       over every slot and over swaps split at odd and even outputs, and fails
       in every OFDM batch with ``--even-slots``. The bench runs ``swap_odd``
       and ``swap_even`` on the 12-lane vectors, and its ``ID`` reads expect
       0x43485A0C. In R16 all ten bench runs passed on the RTL, and on the
       synthesized and routed netlists from four starting states. DR-2 and
       DR-4: channel offsets 0 and 1 and an L1 offset of 3, in the same model
       checks and the ``workload`` run. DR-9, DR-10 and DR-11: strips, bands
       and the store's place follow from the derivative's outline. In R16 the
       floorplan check passed at a utilization of 56.15%, the slice report
       found all 1,848 slice registers on their sites, the global route ended
       with three edges over their adjusted capacity and free tracks on each,
       and the router left no violation. DR-8: the floorplan check found no
       chain that mixes clocks or holds a synchronizer, the crossing check
       passed in the functional mode, and ``scan-out-low`` found every
       ``scan_out`` bit low in functional mode, all in ``make l12-signoff``,
       and again in the release run R17
     - passes (model, R16, R17)
   * - Release 1.3, the low-power layout of the 14-lane block: each memory
       clocked only for an access, 148 more clock gates in front of registers
       that load rarely and of each data stage of a lane, a clock tree sized by
       load, power priced in placement and repairs, on release 1.0's core, pins
       and supply straps
     - 76.9 mW on the workload, 48.8 mW in the memories, with clock energy on
       every edge, and registers clocked in nearly every cycle (run R19). The
       memories' gates change the clocking of the macros, which the review of
       the low-power layout covers (MR-1, MR-2). The new gates are not forced
       open by reset, against DR-5's rule, since no register behind them has a
       reset; the crossbar word and the lane stages keep stale values where
       release 1.0 loaded zero (minor).
     - DR-5: every register with a synchronous reset stays behind a gate that
       reset forces open. The bench's ``reset_dsp`` and ``enables`` runs and
       the gate-probe build with all 230 gates shut while idle, the four-state
       simulation of the RTL and the netlist, and the gate-level runs from
       random starts. The stale values: every output bit-exact to the model in
       all ten bench runs on the RTL and on the synthesized and routed
       netlists, and equivalence of the routed netlist to the patched RTL.
       DR-8: the chains keep the synchronizers out, and every ``clk_dsp``
       chain's ends lie beside their pins (``scan-ends``). DR-9 to DR-11: the
       slice report and the router on the core of release 1.0, all in ``make
       lp-signoff``
     - passes (R23)
   * - Release 1.4, the speed grade of the 14-lane block: release 1.3's RTL,
       with only the layout revision in ``ID`` changed, synthesized and laid
       out with ``clk_dsp`` at 833 ps, without the power trades of release
       1.3's placement, on release 1.0's core, pins and supply straps
     - a faster grade of the block. Release 1.3 misses 833 ps by 96.9 ps at
       225 register-to-register endpoints, from sizing and threshold rather
       than logic depth (run R25). No pipeline stage, latency, schedule or
       memory access changes, so the change needs no review of its own
     - DR-12: the accumulate stays a one-cycle loop with its parallel-prefix
       adder, and its endpoints (``acc``, ``dump``) have at least 101.0 ps of
       slack at 833 ps. DR-5, DR-8 and DR-9 to DR-11 as for release 1.3: the
       bench's reset and enable runs, the gate-level runs from random starts,
       the four-state simulation, the crossing check, ``scan-ends``, the slice
       report and the router, all in ``make fast-signoff``. The bench runs at
       833 ps, and the routed netlist is proved equal to the patched RTL
     - passes (R27, R28)
   * - Release 1.5, the 14-lane block of release 1.3 on a cost-reduced
       outline at 70% utilization at the start of placement, with the second
       bank column level with the first, release 1.3's power trades kept and
       the routed layout's slew repaired with the test enables in view
     - a die 20.4% smaller (run R30). No pipeline stage, latency, schedule or
       memory access changes, so the change needs no review of its own. At
       70% with release 1.3's spacing, the second column's middle bank stood
       across the first column's middle channel and the crossbar's inputs,
       and 13 gcell edges on M6 over it ended over their adjusted capacity
       (minor)
     - DR-11: with the second column's banks level with the first column's
       banks 0, 2 and 3, one edge is left, with free tracks, as in release
       1.3, and the router left no violation (R31, R32). DR-9: a lane strip
       has 28 rows, more than the 20 of a 40-bit register, and the slice
       report found all 2,156 slice registers on their sites. DR-10: the band
       widths follow from the areas at 70%. DR-5 and DR-8 as for release 1.3:
       the bench's reset and enable runs, the gate-level runs from random
       starts, the four-state simulation, the crossing check and
       ``scan-ends``, all in ``make compact-signoff``. The routed netlist is
       proved equal to the patched RTL
     - passes (R32)
   * - Release 1.6, the register ``SATURATION`` added to release 1.5 as a
       change of all layers on its routed layout, with every kept cell in its
       place
     - a status register that software needs, with a flag at each boundary
       and a sticky bit in the register block. No pipeline stage, latency,
       schedule or memory access of the datapath changes. Its section of the
       specification had a review of its own, above, with nine findings
     - SA-1 to SA-9 as above. DR-5 and DR-8: the bench's reset runs, among
       them ``saturation_reset``, the gate-level runs from random starts, the
       four-state simulation with the new bits known after each reset, the
       crossing check and ``scan-ends``, all in ``make sat-signoff``. The
       routed netlist is proved equal to the patched RTL
     - passes (R37, and the release run R39)
   * - Release 1.7, release 1.6's function on two-port register files, laid
       out anew at 70% utilization at the start of placement on a die of
       16,248.8 um2
     - the register files take 1,182 um2 of macro area out. The memories, their
       wrappers and the floorplan change, so the specification's new section
       had a review of its own, above, with six findings. No pipeline stage,
       latency, schedule or access per cycle changes
     - RF-1 to RF-6 as above. DR-9: a lane strip has 26 rows, more than the 20
       of a 40-bit register, and the slice report found all 2,156 slice
       registers on their sites. DR-10: the band widths follow from the areas
       at 70.2%, at 89% for the logic bands. DR-11: the corridors between each
       column's banks carry the crossings, and the 25 edges one track over
       capacity at global route were cleared by the router. DR-5 and DR-8: the
       bench's reset runs, the gate-level runs from random starts, the
       four-state simulation, the crossing check and ``scan-ends``, all in
       ``make rf-signoff``. The routed netlist is proved equal to the patched
       RTL
     - passes (R42)
