R35: the cones of release 1.6, counted before the layout is changed
====================================================================

R35 synthesized the RTL of release 1.6 and mapped the change onto the routed
netlist of release 1.5, before the layout was touched, to fix the number of
cells that the change may add and remove. The tree ``build/sat/tree`` was laid
out by ``make sat-tree``: every committed file with release 1.3's patch,
``derivative/compact.patch`` and ``eco/saturation.patch``. The run was ``make
sat-synth``, then ``make sat-cell-eco-counts`` with release 1.5's routed
results of run R33 (commit a8a2b6c) as the start.

Synthesis gave 42,045 cells, 14 fewer than release 1.5's netlist, with 12 more
flip-flops (11,500). Its estimate of the worst setup slack was -154.3 ps
against -80.8 ps for release 1.5, on the rotator's iteration adders, which the
change does not touch. The change keeps release 1.5's cells for every
register whose next state is unchanged, so this estimate does not reach the
layout.

``flow/eco_cones.py`` simulated both netlists with 3,072 random words a
signal, a third of them at a probability of 0.5 and a third each at 0.05 and
0.95, on shared register states, ports and memory outputs, with ``scan_en``
and ``scan_mode`` low. Eight registers of release 1.5 change their next
state, ``u_regs.read_data[7:0]`` (the new address 0x006 and bit 4 of ``ID``),
and 12 registers are new. Each cone was copied back to the first nets that the
released netlist already carries.

.. list-table::
   :header-rows: 1

   * - unit
     - new flip-flops
     - new gates
     - cone nets found in release 1.5 (through an inverter)
   * - ``u_hbd``
     - 1 (``out_saturated``)
     - 2
     - 3 (1)
   * - ``u_rot``
     - 1 (``out_saturated``)
     - 1
     - 3 (0)
   * - ``u_fmt``
     - 2 (``ofdm_out_saturated``, ``scq_out_saturated``)
     - 15
     - 29 (2)
   * - ``u_regs``
     - 8 (``saturation[7:0]``)
     - 94
     - 146 (4)
   * - total
     - 12
     - 112
     -

In the formatter the cone ends on 29 nets that release 1.5 already carries,
so the 80-bit pair multiplexer is not copied, and 15 gates form the two
events. In the register
block the read multiplexer of bits 7:0 is copied whole behind the new address
decode. The 58 gates of release 1.5 that drove the old next state of
``read_data[7:0]`` and nothing else are left without a load and removed: 42
from synthesis, an inverter and 15 resized gates from release 1.5's repairs. A
first count gave 59, with a repair inverter that drives a gate the change keeps,
and the sweep was corrected to keep it before the goals were written.

The sign-off configuration ``signoff/chz_compact_eco.toml`` takes these counts
as its goals before the change runs: ``cells_added`` at most 124,
``cells_removed`` at most 58 and ``cells_moved`` 0. They are not raised after
it. Spare cells that serve the change are not counted as added.

The script is seen to fail on a bad input: given a synthesized netlist in
which one register of release 1.5 is renamed, it stops with exit 1 and names
the register that the released netlist lacks.
