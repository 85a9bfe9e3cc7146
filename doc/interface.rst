Interface
=========

The block has three clocked interfaces: the sample input on the west edge, the
two output streams on the east edge, and the register port on the north edge.
The scan ports on the south edge are used in test mode only.

Ports
-----

.. list-table::
   :header-rows: 1

   * - edge
     - port
     - width
     - direction
     - clock
     - description
   * - west
     - ``smp_in_data``
     - 24
     - in
     - ``clk_dsp``
     - I in bits 11:0, Q in bits 23:12
   * - west
     - ``smp_in_valid``
     - 1
     - in
     - ``clk_dsp``
     - sample present; no back-pressure; never high in two consecutive
       cycles, and at most 512 times in any 1,250 consecutive cycles
   * - east
     - ``ofdm_out_data``
     - 32
     - out
     - ``clk_dsp``
     - I in bits 15:0, Q in bits 31:16
   * - east
     - ``ofdm_out_valid``
     - 1
     - out
     - ``clk_dsp``
     - one OFDM output
   * - east
     - ``scq_out_data``
     - 32
     - out
     - ``clk_dsp``
     - I in bits 15:0, Q in bits 31:16
   * - east
     - ``scq_out_tag``
     - 2
     - out
     - ``clk_dsp``
     - SC-QAM channel number, 0 to 2 at 14 lanes and 0 or 1 at 12 lanes
   * - east
     - ``scq_out_valid``
     - 1
     - out
     - ``clk_dsp``
     - one SC-QAM output
   * - north
     - ``clk_dsp``
     - 1
     - in
     -
     - sample clock, 1.0 ns (0.833 ns in release 1.4)
   * - north
     - ``clk_cfg``
     - 1
     - in
     -
     - register-port clock, 5.0 ns
   * - north
     - ``rst_dsp_n``
     - 1
     - in
     -
     - reset of the ``clk_dsp`` domain, active low
   * - north
     - ``rst_cfg_n``
     - 1
     - in
     -
     - reset of the ``clk_cfg`` domain, active low
   * - north
     - ``cfg_req``
     - 1
     - in
     - ``clk_cfg``
     - transfer request
   * - north
     - ``cfg_we``
     - 1
     - in
     - ``clk_cfg``
     - 1 for a write
   * - north
     - ``cfg_addr``
     - 12
     - in
     - ``clk_cfg``
     - word address
   * - north
     - ``cfg_wdata``
     - 32
     - in
     - ``clk_cfg``
     - write data
   * - north
     - ``cfg_ack``
     - 1
     - out
     - ``clk_cfg``
     - transfer done, one cycle
   * - north
     - ``cfg_rdata``
     - 32
     - out
     - ``clk_cfg``
     - read data, valid with ``cfg_ack``
   * - south
     - ``scan_en``
     - 1
     - in
     -
     - scan shift enable; clock-gate test enable
   * - south
     - ``scan_mode``
     - 1
     - in
     -
     - test mode: reset synchronizers bypassed
   * - south
     - ``scan_in``
     - 16
     - in
     - chain's clock
     - scan chain inputs
   * - south
     - ``scan_out``
     - 16
     - out
     - chain's clock
     - scan chain outputs, low while ``scan_mode`` is low (every release
       after 1.0)

Every functional output comes from a register. In functional mode
``scan_en`` and ``scan_mode`` are low, and ``scan_mode`` is static in either
mode. In test mode each ``scan_out`` bit shows the last flip-flop of its chain
at every revision of the layout. What the top sees on ``scan_out`` in
functional mode depends on the release:

.. list-table::
   :header-rows: 1

   * - revision
     - release
     - ``scan_out`` in functional mode
   * - 0
     - 1.0
     - the last flip-flop of each chain, which has no reset, so each bit is
       unknown after power-up and toggles while the block runs
   * - 1
     - 1.1
     - low, as soon as ``scan_mode`` is low and without a reset
   * - 0
     - 1.2
     - low, as soon as ``scan_mode`` is low and without a reset
   * - 2
     - 1.3
     - low, as soon as ``scan_mode`` is low and without a reset
   * - 3
     - 1.4
     - low, as soon as ``scan_mode`` is low and without a reset
   * - 4
     - 1.5
     - low, as soon as ``scan_mode`` is low and without a reset
   * - 5
     - 1.6
     - low, as soon as ``scan_mode`` is low and without a reset
   * - 6
     - 1.7
     - low, as soon as ``scan_mode`` is low and without a reset

Port timing at 1.2 GHz
~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 runs ``clk_dsp`` at 833 ps and keeps the port budgets of release
1.0 in picoseconds, since they are the delays of the block's neighbours. Each
budget counts from the mean clock arrival at the block's registers (see the
Integration notes, Port timing), and the minimum delays stay zero.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget outside the block (ps)
     - left inside the block at 833 ps (ps)
   * - ``smp_in_data``, ``smp_in_valid``
     - ``clk_dsp``
     - 400 before the pin
     - 433
   * - ``ofdm_out_data``, ``ofdm_out_valid``
     - ``clk_dsp``
     - 450 after the pin
     - 383
   * - ``scq_out_data``, ``scq_out_tag``, ``scq_out_valid``
     - ``clk_dsp``
     - 500 after the pin
     - 333
   * - register port inputs and outputs
     - ``clk_cfg``
     - 2,000 before or after the pin
     - 3,000

At 1.0 ns the same budgets left 600, 550 and 500 ps inside the block. The
register port and the scan ports in shift mode keep their clocks, so nothing
changes for them.

Register port
-------------

A transfer starts when ``cfg_req`` is high while the port is idle, and
``cfg_addr``, ``cfg_we`` and ``cfg_wdata`` are sampled then. The requester holds
them and ``cfg_req`` until ``cfg_ack``. ``cfg_ack`` is high for one ``clk_cfg``
cycle, with ``cfg_rdata`` valid for a read. ``cfg_rdata`` is zero after a write.
A request that is still high in the cycle after ``cfg_ack`` starts the next
transfer once the port is idle again. A request that is still high when the
port leaves its reset starts a new transfer. The port crosses into ``clk_dsp``
by a four-phase handshake, so a transfer takes about six ``clk_cfg`` cycles.
With both clocks running and neither reset asserted, ``cfg_ack`` comes at most
eight ``clk_cfg`` cycles after the start, twelve for a ``COEF_CMD`` write. A
write acts, and a read samples its register, at one ``clk_dsp`` edge between
the start and ``cfg_ack``.

Registers
---------

Addresses are word addresses. Reads of an address that is not listed return
zero, and writes to it are ignored. Bits that the table does not name read
zero, and writes ignore them. Every register below lives in ``clk_dsp``
and is cleared by ``rst_dsp_n`` unless the table says otherwise. ``REVISION``
is the revision of the layout, 0 for release 1.0 and 1 for release 1.1, its
metal revision (see the Downstream channelizer specification, Metal
revisions). Release 1.2, the 12-lane derivative, has a layout of its own at
revision 0 (see the Downstream channelizer specification, 12-lane derivative).
Release 1.3, the low-power layout of the 14-lane block, is revision 2 (see the
Downstream channelizer specification, Low-power layout), release 1.4, the
1.2 GHz speed grade of the 14-lane block, is revision 3 (see the Downstream
channelizer specification, Speed grade), and release 1.5, the 14-lane block on
a cost-reduced outline, is revision 4 (see the Downstream channelizer
specification, Cost-reduced outline). Release 1.6 is revision 5, the layout of
release 1.5 with the register ``SATURATION`` added (see the Downstream
channelizer specification, Saturation status). Release 1.7 is revision 6,
release 1.6's function on two-port register files with a layout of its own
(see the Downstream channelizer specification, Register-file derivative), and
it keeps ``SATURATION``. The other releases have no register at its address.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - description
   * - 0x000
     - ``ID``
     - read
     - 0x43485A00 + (``REVISION`` << 4) + ``LANES``, so 0x43485A0E at revision
       0, 0x43485A1E at revision 1, 0x43485A2E at revision 2, 0x43485A3E at
       revision 3, 0x43485A4E at revision 4, 0x43485A5E at revision 5 and
       0x43485A6E at revision 6 with 14 lanes, and 0x43485A0C at revision 0
       with 12 lanes
   * - 0x001
     - ``CTRL``
     - read, write
     - bit 0 ``ofdm_en``, bit 1 ``scq_en``
   * - 0x002
     - ``STATUS``
     - read; write 1 to clear bit 2
     - bit 0 ``armed``, bit 1 ``done``, bit 2 ``refused`` (sticky), bit 3
       ``active_set`` (0 for A), bit 4 ``coef_busy``, a register access to the
       store waiting for its cycle; the port carries one transfer at a time, so
       a read of ``STATUS`` returns it as 0
   * - 0x003
     - ``SWAP_COUNT``
     - read, write
     - input sample count at which the swap takes effect
   * - 0x004
     - ``SWAP_ARM``
     - write
     - writing bit 0 as 1 arms the swap and clears ``done``; reads zero
   * - 0x005
     - ``SAMPLE_COUNT``
     - read
     - input samples accepted since ``rst_dsp_n``, modulo 2^32
   * - 0x006
     - ``SATURATION``
     - read; write 1 to clear
     - release 1.6 only: bit 0 halfband output, bit 1 + c rotator output of
       SC-QAM channel c, bit C + 1 OFDM output, bit C + 2 + c SC-QAM output of
       channel c (bits 7:0 at 14 lanes), each set by a value that saturated
       there and held until cleared
   * - 0x008 + c
     - ``FCW``\ c
     - read, write
     - frequency word of SC-QAM channel c, for c below C (0x008 to 0x00A at
       14 lanes, 0x008 and 0x009 at 12 lanes)
   * - 0x010 + i
     - ``COEF_DATA``\ i
     - read, write
     - staging word, bits 32i+31:32i of a 256-bit store word (i = 0 to 7);
       not reset
   * - 0x018
     - ``COEF_CMD``
     - write
     - bits 5:0 store address; bit 8 set writes the staging word into the
       store, clear reads the store word into the staging word; reads zero

At 12 lanes there is no third channel, and address 0x00A is not a register. A
read of it is acknowledged as any other and returns zero. A write to it is
acknowledged, changes no register and does not set ``refused``, whether or not
a swap is armed.

Coefficient store access
------------------------

A ``COEF_CMD`` write is acknowledged once the store access is complete. Filter
reads of the store come first, and a register access waits for the next cycle
without one, at most 16 cycles. A read command therefore leaves the store word
in ``COEF_DATA`` before the transfer ends.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - register write of store word 4 or 5, ``SWAP_COUNT`` or ``SWAP_ARM`` from
       arming until ``done``
     - refused: nothing changes and ``refused`` is set
   * - register write of the active OFDM set while not armed
     - accepted; every OFDM batch uses either the old or the new word, never a
       mix, and batches that read the store after the write use the new word
   * - register write of an SC-QAM store word while the path runs
     - accepted; a batch that is in progress may use the old word for some
       16-tap groups and the new one for later groups
   * - filter read and register access to the store in one cycle
     - the filter read goes first; the register access takes the next free
       cycle
   * - two transfers to one address
     - the port carries one transfer at a time, so they take effect in the
       order of their acknowledges
   * - ``rst_dsp_n`` during a transfer
     - a transfer that ``clk_dsp`` carried out before the reset acted is either
       acknowledged, with ``cfg_ack`` rising by the third ``clk_cfg`` edge after
       ``rst_dsp_n`` falls, and the reset clears what it wrote to the registers
       that it clears, or carried out again after the reset ends and
       acknowledged then; any other is held until the reset ends and then takes
       effect against the reset register values; a read in flight returns the
       value from before or after the reset
   * - ``rst_cfg_n`` during a transfer
     - the transfer may or may not take effect; ``cfg_ack`` can still rise at
       the first two ``clk_cfg`` edges after ``rst_cfg_n`` falls, and not later
   * - ``SWAP_ARM`` with the count already passed
     - the swap fires at the next OFDM slot that starts after the arm write
   * - ``SATURATION`` write of 1 to a bit whose event is flagged in the cycle
       of the write (release 1.6)
     - the bit stays set; a bit without such an event clears
   * - ``SATURATION`` read during a burst of events (release 1.6)
     - the read returns every event registered two or more ``clk_dsp`` edges
       before the edge at which it samples, and the next read returns the
       rest; no event is lost between reads
   * - ``rst_dsp_n`` or ``rst_cfg_n`` alone with values saturating
       (release 1.6)
     - ``rst_dsp_n`` clears every ``SATURATION`` bit, and no event is counted
       while it is asserted; ``rst_cfg_n`` alone changes no bit
