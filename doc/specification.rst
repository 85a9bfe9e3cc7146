Downstream channelizer specification
====================================

The channelizer takes complex samples from the wideband tuner of a DOCSIS 3.1
cable modem and delivers two kinds of filtered streams. The OFDM path filters
one OFDM block of 24 to 192 MHz at 204.8 Msps. The SC-QAM path moves each legacy
SC-QAM channel that sits in the OFDM block's exclusion bands to baseband and
decimates it to 12.8 Msps. The chip carries two copies. The block is a flat
ASAP7 hard macro clocked at 1.0 GHz.

Samples arrive at 409.6 Msps as 12-bit I and Q. A fixed halfband filter
decimates them by two. Its output feeds the OFDM filter directly and the SC-QAM
filters through a CORDIC rotator that is shared by the SC-QAM channels. Both
filters run on one array of multiply-accumulate lanes, fed from history banks
through a crossbar, with coefficients from one coefficient store.

Sizing
------

The block is built for one value of the parameter ``LANES``. The RTL, the
reference model, the schedule and the floorplan support 10, 12 and 14.
Releases 1.0 and 1.1 are built at 14 lanes and release 1.2 at 12 (see 12-lane
derivative).

.. list-table::
   :header-rows: 1

   * - quantity
     - symbol
     - value
   * - multiply-accumulate lanes
     - ``LANES``
     - 10, 12 or 14
   * - lane pairs, history banks
     - B
     - ``LANES`` / 2
   * - SC-QAM channels
     - C
     - B - 4
   * - SC-QAM outputs of each channel in one batch
     - K
     - floor(B / C): 5, 3 or 2
   * - bank offset of SC-QAM channel c
     - off(c)
     - c at B = 5 or 6, 2c at B = 7

Number formats
--------------

Every sample is complex, with I and Q in two's complement. Input samples have
12 bits. Every stage boundary carries 16 bits, produced by round-half-even and
saturation. ``rhe(v, s)`` is ``v`` divided by 2^s, rounded to the nearest
integer with ties to the even one. ``sat16(v)`` clips to -32768 to 32767. A
packed sample holds I in bits 15:0 and Q in bits 31:16.

Halfband decimator
------------------

The input samples after reset are x[0], x[1] and so on, with x[i] = 0 for
i < 0. Every second sample completes a halfband output:

   y[m] = sat16(rhe(sum over k = 0..30 of h[k] x[2m+1-k], 14))

for I and Q alike. y[m] is formed once x[2m+1] has arrived. The 31 integer
coefficients are symmetric, h[k] = h[30-k], sum to 2^18, and are zero at every
odd k except the centre:

.. list-table::
   :header-rows: 1

   * - k
     - 0
     - 2
     - 4
     - 6
     - 8
     - 10
     - 12
     - 14
     - 15
   * - h[k]
     - -204
     - 772
     - -1889
     - 3847
     - -7145
     - 12940
     - -25420
     - 82635
     - 131072

The gain is 16 at DC, so a full-scale 12-bit input reaches the 16-bit range.
The response is derived in the reference model (Kaiser window, beta 5).

CORDIC rotator
--------------

Each SC-QAM channel c has a 32-bit frequency word ``fcw[c]`` and a 32-bit phase
p_c. The phase is a fraction of a turn. Reset clears it, and it is advanced by
the frequency word after each halfband output:

   z_c[m] = rot(y[m], p_c[m]),   p_c[m+1] = p_c[m] + fcw[c] mod 2^32

``rot(v, p)`` multiplies v by exp(-j 2 pi p / 2^32) as follows.

1. Quadrant. a = (p + 2^29) mod 2^32, q = a >> 30, and r = p - q 2^30 as a
   signed 32-bit value in [-2^29, 2^29). The input is turned by -90 degrees q
   times: (I, Q), (Q, -I), (-I, -Q), (-Q, I) for q = 0 to 3, in 17 bits.
2. Start. x0 = I' 2^3 and y0 = Q' 2^3 as 22-bit values. z0 = -(r >>> 12), an
   angle in units of 2^-20 turn (``>>>`` is an arithmetic shift, which rounds
   toward minus infinity).
3. Sixteen iterations, i = 0 to 15, with A[i] = round(2^20 atan(2^-i) / (2 pi)).
   If z_i >= 0: x' = x - (y >>> i), y' = y + (x >>> i), z' = z - A[i].
   Otherwise: x' = x + (y >>> i), y' = y - (x >>> i), z' = z + A[i].
4. Gain. G = round(2^16 / prod over i = 0..15 of sqrt(1 + 2^-2i)) = 39797.
   The outputs are sat16(rhe(x16 G, 19)) and sat16(rhe(y16 G, 19)).

The rotator starts one rotation a cycle. For each halfband output it rotates
channel 0, 1 and so on in consecutive cycles. A written frequency word is first
added after the first halfband output that the rotator takes after the write
acts, at most 10 ``clk_dsp`` cycles after that output's last input sample.

OFDM filter
-----------

The OFDM output o[n] exists for every n >= 31:

   o[n] = sat16(rhe(sum over k = 0..15 of a[k] (y[n-k] + y[n-31+k]), 15))

a[k] are the 16 signed 16-bit taps of the active OFDM set. The pre-adder sum has
17 bits and each product 33, and the 40-bit accumulator cannot overflow.

SC-QAM filter
-------------

The output s_c[p] of channel c exists for every p >= 3:

   s_c[p] = sat16(rhe(sum over k = 0..63 of g[k] z_c[16p+15-k], 15))

g[k] are 64 signed 16-bit taps shared by all channels.

Coefficient store
-----------------

The store holds 64 words of 256 bits, each 16 taps of 16 bits with tap i in bits
16i+15:16i. Word w (0 to 3) holds g[16w] to g[16w+15]. Word 4 holds OFDM set A,
a[0] to a[15], and word 5 holds OFDM set B. Words 6 to 63 are storage with no
function. The store is not cleared by reset, so after power-up software loads
every word that it uses.

History banks
-------------

Halfband outputs and rotated samples are kept in B single-port banks of 128
words of 64 bits. A word holds two consecutive samples of one stream, the older
in bits 31:0 and the newer in bits 63:32.

.. list-table::
   :header-rows: 1

   * - stream
     - word q
     - bank
     - ring (words)
     - rows in each bank
   * - OFDM layout L0
     - {y[2q], y[2q+1]}
     - q mod B
     - 16 B
     - 0 to 15
   * - OFDM layout L1
     - {y[2q+1], y[2q+2]}
     - (q + ceil(B/2)) mod B
     - 16 B
     - 16 to 31
   * - SC-QAM channel c
     - {z_c[2q], z_c[2q+1]}
     - (q + off(c)) mod B
     - 32 B
     - 32 + 32c to 63 + 32c

Word q of a stream lies in ring position r = q mod (ring length), at row
(first row) + floor(r / B). Each halfband output y[m] completes one OFDM word:
L0 word (m-1)/2 when m is odd, and L1 word (m-2)/2 when m is even and at least
2. Every second rotated sample of a channel, z_c[m] with m odd, completes its
word (m-1)/2. Completed words wait in a write queue of each stream, 8 words
for the OFDM stream and 4 words for each channel, and are written in order.

Batches
-------

The lanes work in pairs, one lane for I and one for Q of the same output. All
busy pairs run one batch at a time in lockstep, so one coefficient serves every
lane in a cycle. A batch reads the banks for a fixed number of issue cycles.

**OFDM.** OFDM outputs fall into fixed slots of B outputs, n0 = 31 + jB for
j = 0, 1, and so on, and pair i computes output n0 + i. Output n reads layout L0
from word q0 = (n-31)/2 when n is odd, and layout L1 from q0 = (n-32)/2 when n
is even. A batch takes 16 issue cycles, and in issue cycle t (0 to 15) every
busy pair reads one word: q0 + 15 - t/2 when t is even (newer half, descending)
and q0 + (t-1)/2 when t is odd (older half, ascending). The two words of cycles
2u and 2u+1 give taps 2u and 2u+1: y[n-2u] + y[n-31+2u] from the newer word's
upper sample and the older word's lower one, and y[n-2u-1] + y[n-30+2u] from
the other two. With B = 6 every slot starts on an odd output. A slot that starts
on an even output would ask one bank for two words in every cycle, and with
B = 5 or 7 both parities are clean.

**SC-QAM.** An SC-QAM batch computes outputs p0 to p0 + K - 1 of every channel,
for p0 = 3 + jK. Pair cK + k computes output p0 + k of channel c. Pairs from CK
on are idle. Output p reads the channel's words from q0 = 8p - 24. A batch takes
64 issue cycles, and every busy pair reads word q0 + 31 - t/2 in each even issue
cycle t and nothing in odd ones. The word read at cycle 2u gives tap 2u from its
newer sample and tap 2u+1 from its older one.

Every busy pair of a batch uses tap t in the batch's t-th multiply cycle, so the
coefficient is broadcast. The coefficient word is read from the store once for
each 16 taps: once in an OFDM batch and four times in an SC-QAM batch, and is
held in a register between reads.

Scheduler
---------

The scheduler keeps the next OFDM slot n0 and the next SC-QAM batch p0. A batch
is ready when every word that it reads has been written to the banks: the OFDM
slot when the OFDM stream has written n0 + B - 1 words, and the SC-QAM batch
when every channel has written 8 (p0 + K) words. When the array is free to start
a batch in a cycle, a ready SC-QAM batch starts first, otherwise a ready OFDM
batch. A batch starts in the issue cycle after the previous batch's last one at
the earliest.

An OFDM batch does not start while the OFDM write queue holds more than 3 words
or any channel's queue more than 1 word. The array then idles and the queues
write. An OFDM batch reads every bank in every cycle, so back-to-back OFDM
batches would otherwise leave the queues no write cycle, and under the burst
pattern the OFDM queue would need 31 words at B = 7 and 27 at B = 6. With the
rule, from the check to the next free bank cycle is at most 17 cycles, in which
the input limits allow at most 5 new OFDM words and 3 new words a channel, so
the queues stay within 8 and 4 words.

Bank reads come first. In each cycle, each stream's write queue writes its
oldest word if that word's bank is not read in that cycle. The OFDM queue wins
over the SC-QAM queues, and channel c over channel c + 1, where two want one
bank.

The array is busy for 1,097 cycles in every 1,250 at B = 7 (88%) and for 1,024
at B = 6 (82%). The lanes carry 11,469 of 14,000 lane-cycles in every 1,000 at
B = 7 and 9,830 of 12,000 at B = 6.

Coefficient swap
----------------

Software writes the shadow OFDM set, the swap count and then the arm bit. The
input sample count is the number of input samples accepted since ``rst_dsp_n``,
modulo 2^32. OFDM output n's newest input sample is x[2n+1]. While the swap is
armed, the first OFDM output n for which 2n+1 - count, taken as a signed 32-bit
difference, is zero or more, and every later output, use the shadow set. The
swap then fires: it exchanges the active and shadow sets and clears the arm
bit. A batch never mixes the sets. When the first new-set output falls inside a
slot, the slot is split: one batch computes the old-set outputs on their pairs,
and a second batch computes the rest on theirs. The next batch starts at the
next slot. The done bit is set when the first batch of the new set has read its
coefficient word. Arming clears done. From arming until done is set, writes to
the swap count, to either OFDM set and to the arm bit are refused and flagged.

Path enables
------------

Each path has an enable bit, cleared by ``rst_dsp_n``. The schedule runs whatever
the enables are, and an output leaves the block only if its path is enabled
in the cycle before it appears at its port. Reset selects set A as the active
OFDM set, and the store keeps its contents.

Output order
------------

The formatter rounds and saturates one complex output a cycle and sends each
batch's outputs in pair order. OFDM outputs therefore leave in index order.
SC-QAM outputs leave channel by channel within a batch, with the channel number
on ``scq_out_tag``.

Input limits
------------

``smp_in_valid`` is never high in two consecutive cycles, and any 1,250
consecutive cycles hold at most 512 samples. The buffers and rings are sized for
this, and the reference model checks the worst pattern that it allows (bursts
of 512 samples in alternate cycles, then 226 idle cycles).

Clocks and resets
-----------------

``clk_dsp`` clocks everything but the register-port interface, which runs on
``clk_cfg``. The two are asynchronous.

Each reset is an asynchronous active-low input. In its domain it passes through
two flip-flops without asynchronous reset, and every other flip-flop of the
domain takes a synchronous reset from the second one, so assertion and release
are both timed. A reset acts at every edge of its clock from the third after its
input falls to the second after it rises, so outputs can still leave at the
first two ``clk_dsp`` edges after ``rst_dsp_n`` falls, and a sample at one of
the first two edges after its release is dropped. The reset input must be held
for at least three cycles of its clock, with both clocks running. ``scan_mode``
selects the reset input directly. The synchronized reset forces every clock gate
open, so that synchronous resets reach gated registers.

``rst_dsp_n`` alone clears the datapath, the schedule, the write queues, the
phases and the configuration registers. Samples that arrive during it are
dropped. The banks are not cleared, and the first outputs after reset are those
whose whole window was written after it (o[31], s_c[3]). A register-port
request during it is acknowledged only after it ends. The read-return register
has no reset and changes only while the acknowledge is low, so a read in flight
returns either the value from before the reset or the value after it.

``rst_cfg_n`` alone clears the register-port interface only. A transfer in
flight when it is asserted may or may not have taken effect in ``clk_dsp``, and
is not acknowledged after the second ``clk_cfg`` edge that follows the
assertion.

**Clock tree.** Each clock is buffered from its pin on the north edge to the
registers by a tree of one cell, ``BUFx12f`` (LVT). The tree is built at the
slow corner with its wires priced on M5, and the global router gives clock
nets M4 to M7, whose resistance of 12 to 20 ohm/um is about half that of M2
and M3. In the routed layout the nets above the leaves run 84% of their length
on M4 to M7 and the leaf nets about half, since they reach their pins on M2 and
M3. The tree keeps the clock gates that the RTL places, and every register
stays below its own gate. The groups are counted from the placed netlist of
release 1.0:

.. list-table::
   :header-rows: 1

   * - clock
     - clock pins
     - clock gates
     - flops under a gate
     - flops without a gate
   * - ``clk_dsp``
     - 11,342 and 8 memories
     - 80
     - 8,648
     - 2,694
   * - ``clk_cfg``
     - 83
     - 2
     - 77
     - 6

The seven lane-pair gates clock 636 flops each, seven more gates clock 92 to
384, and the other 66 clock 64 or fewer (30 of them exactly 32). A leaf buffer
drives the flops of one gate, or of no gate, that lie close together. The tree
builder sizes the leaves by its own slew aim of 37.5 ps at the slow corner,
which packs at most 64 clock pins, and no cluster size or span is set. A
given size of 64 fills every leaf to that count whatever its span, and cost
23 ps of setup slack at the tree stage. A stronger leaf cell (``BUFx16f``) also
packs fuller leaves at the same aim, and cost 10 ps at global route, so the
leaves stay ``BUFx12f``. Leaves of 54 pins or more are 8.5 to 13.3 um across
(the tenth and ninetieth percentiles). Sparse leaves of up to 48 pins reach
47 um across, since their few pins keep the slew low and a split would add
scan links across leaves.

The slew at a leaf follows from its load. A clock pin of ``SDFHx1`` is
0.49 fF, and the leaf wire adds about 0.11 fF a pin, so a full leaf of 64 pins
is 38 fF. The output transition of ``BUFx12f`` at TT is about 3.7 ps plus
0.72 ps/fF, which gives 31 ps, and the resistance of the leaf wire adds 2 to
3 ps at the farthest pin. A full leaf is therefore about 34 ps at TT, against
the kit's limit of 60 ps and the block's aim of 50 ps.

The memory clock pins leave the clock net while the tree is built, since the
tree builder would otherwise give the memories a tree of their own, clocked
well before their registers. A memory clock pin is 25 fF, as much as 51
register pins. Hung afterwards on a register leaf of 50 flops, as in run R5, it
took that leaf to 58 fF and 55 ps at TT, the worst register slew of the block.
Each memory clock pin therefore gets a ``BUFx12f`` of its own, placed at the pin
and driven from the parent net of the nearest register leaf, so that the memory
is clocked close to the registers around it.

Every ``clk_dsp`` register is six or seven cells from the clock pin, counting
the clock gate of a gated flop as one of them. At the slow corner a stage takes
20 to 45 ps with its load, about 33 ps on average with the 5% late derate, so
the insertion delay is expected at about 230 ps. The tree builder balances the
branches, those behind gates too, to about 16 ps at the slow corner, and the
routed wires add a few ps, so the skew is expected at 15 to 25 ps. ``make
clock-report`` gave these figures, in ps, on the routed layout of run R10:

.. list-table::
   :header-rows: 1

   * - clock, sinks
     - corner
     - insertion, least
     - mean
     - most
     - skew
   * - ``clk_dsp``, registers
     - slow
     - 207.9
     - 223.0
     - 236.2
     - 28.4
   * - ``clk_dsp``, memories
     - slow
     - 224.6
     - 229.0
     - 233.2
     - 8.6
   * - ``clk_cfg``, registers
     - slow
     - 138.1
     - 147.0
     - 149.8
     - 11.7
   * - ``clk_dsp``, registers
     - fast
     - 123.6
     - 132.5
     - 142.1
     - 18.4
   * - ``clk_cfg``, registers
     - fast
     - 83.5
     - 86.0
     - 87.4
     - 3.9

The register skew at the slow corner came out 3.4 ps above the expected range.
The worst register clock slew at TT was 25.3 ps in the sign-off timing of R10. A
scan link between two leaves can need hold buffers against their skew, so the
scan chains follow the clock gates (see Test).

Floorplan
---------

The block is one rectangle with its long side east to west, and data crosses it
from west to east. The samples enter on the west edge, the history banks and the
crossbar follow, the lane array fills the east half, and the outputs leave on
the east edge. The register port and the clocks enter on the north edge and the
scan ports on the south edge. ``flow/floorplan.py`` derives the outline, the
bands, the macro columns, the lane strips and the pin ranges from ``LANES`` and
the synthesized netlist, and writes them to ``floorplan.json`` beside the
flow's results. Only the macros, the pins and the slice registers are fixed from
these figures. Every other cell is placed by global placement.

The figures in this section were given by ``make place`` and ``make
place-check`` at ``LANES`` = 14 on commit d536cc2, from a synthesized netlist of
43,170 cells and 11,425 flip-flops.

**Outline.** The core area is the area of the standard cells after the scan
swap, with the tap cells, plus the area of the macros, divided by the starting
utilization of 56%. Flip-flops are counted at the size of their scan
replacements. The tap cells are estimated from the row count and the kit's tap
distance. The core height is rounded to a multiple of eight rows (2.16 um),
which is the least step on both the row grid and the M4 tracks, and the width
follows from the area. A margin of 2.16 um separates the core from the die edge
on every side.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - standard cells after the scan swap
     - 7,776.7 um2
   * - tap cells (estimate)
     - 70.0 um2
   * - macros, seven ``fakeram7_128x64`` and one ``fakeram7_64x256``
     - 4,084.2 um2
   * - core
     - 179.334 x 118.800 um (440 rows), 21,304.9 um2
   * - die
     - 183.654 x 123.120 um
   * - aspect ratio of the core
     - 1.510
   * - utilization at the start of placement, measured
     - 56.09%

**Bands.** The core is divided into six bands from west to east. A band
without macros is as wide as the cell area of its units needs at one common
density, which is the cell and tap area over the core area that the macros leave
(45.6%). A band with macros is as wide as the larger of two figures. One is the
width of its macros with their halos (1.08 um), the hold strip in front of
their pins and a channel of 4.32 um. The other is the width that its logic needs
at the common density, plus the area of its macros spread over the core height.
The bands without macros are then widened together, by 2% in this run, until
the bands fill the core. The register interface, the resets and the glue logic
belong to no band.

.. list-table::
   :header-rows: 1

   * - band
     - from (um)
     - to (um)
     - width (um)
     - contents
   * - west
     - 2.160
     - 49.248
     - 47.088
     - halfband, rotator, coefficient store and its logic
   * - first bank column
     - 49.248
     - 74.628
     - 25.380
     - banks 0 to 3 and their interface registers
   * - second bank column
     - 74.628
     - 100.008
     - 25.380
     - banks 4 to 6 and their interface registers
   * - spine
     - 100.008
     - 114.588
     - 14.580
     - crossbar and scheduler
   * - lane array
     - 114.588
     - 180.576
     - 65.988
     - the 14 lane strips
   * - east
     - 180.576
     - 181.494
     - 0.918
     - formatter

The formatter holds only 49 um2 of cells, so the east band is less than a
micron wide and the output registers lie along the east end of the lane array.

**Macros.** Every macro is placed mirrored (MY), so that its pins, which lie
on the west side of the unmirrored view on M4, face east. Each macro is fixed
on the site grid with its lower edge on an eight-row step, and each keeps a
halo of 1.08 um. A soft blockage in front of its pins keeps a strip free of the
first placement for hold buffers. The strip is wide enough for five buffers an
input at 60% density, rounded up to four sites.

.. list-table::
   :header-rows: 1

   * - macro
     - size (um)
     - lower left corner (um)
     - hold strip (um)
   * - ``u_cst.store``
     - 33.250 x 46.800
     - 2.160, 2.160
     - 3.456
   * - banks 0, 1, 2, 3
     - 16.720 x 21.600
     - x 50.328, y 99.360, 66.960, 34.560, 2.160
     - 2.160
   * - banks 4, 5, 6
     - 16.720 x 21.600
     - x 75.708, y 99.360, 49.680, 2.160
     - 2.160

The first column holds ceil(B/2) banks, from bank 0 at the north. The banks of
a column are spread evenly between the south and north edges of the core. The
coefficient store sits in the south-west corner, with its pins facing the rest
of the west band. The 12-lane derivative moves it beside the lane array (see
12-lane derivative, Outline and floorplan).

**Lane strips and slice columns.** The lane array is divided into 14
horizontal strips of 31 rows (8.37 um), lane 0 at the north, so that the two
lanes of a pair are adjacent. The six rows that remain are split between the
north and south ends. Each strip holds seven slice columns. A column is two
slots wide, so it holds two bits a row. A slot is the width of the widest scan
flop among the slice registers plus four and a half sites, rounded to a site
(1.566 um). A 40-bit accumulator therefore takes 20 rows, which are centred in the
strip. The operand and crossbar columns start at the west edge of the lane
array. The pre-adder, product and accumulator columns start at 30%, 66% and
84% of its width, and each column is moved east until it is clear of the tap
cells.

.. list-table::
   :header-rows: 1

   * - column
     - west edge (um)
     - bits
     - registers in 14 lanes
   * - crossbar, older sample
     - 114.588
     - 16
     - 224
   * - crossbar, newer sample
     - 118.584
     - 16
     - 224
   * - operand, lower half of the window
     - 121.716
     - 16
     - 224
   * - operand, upper half of the window
     - 127.062
     - 16
     - 224
   * - pre-adder
     - 136.404
     - 17
     - 238
   * - product
     - 158.112
     - 33
     - 462
   * - accumulator
     - 169.992
     - 40
     - 560

The 2,156 slice registers are fixed on their sites before global placement.
In the routed database each must lie within 1.5 um of its site. At placement
every register was on its site.

**Pins.** The pins of each group are placed within a range of one edge. The
sample and output buses are in bit order, while the pin placer orders the bits
of the register-port and scan buses within their ranges, and the integration
notes list that order. Signal pins lie on M4 or M6 on the west and east edges
and on M5 or M7 on the north and south edges, so every pin runs across its
edge.

.. list-table::
   :header-rows: 1

   * - group
     - ports
     - edge
     - range along the edge (um)
     - layers used
   * - sample input
     - ``smp_in_valid``, ``smp_in_data``
     - west
     - 52.040 to 118.960
     - M4
   * - OFDM output
     - ``ofdm_out_valid``, ``ofdm_out_data``
     - east
     - 63.560 to 118.960
     - M4
   * - SC-QAM output
     - ``scq_out_valid``, ``scq_out_tag``, ``scq_out_data``
     - east
     - 4.160 to 59.560
     - M4
   * - clocks
     - ``clk_dsp``, ``clk_cfg``
     - north
     - 112.588 to 116.588
     - M5, M7
   * - register port and resets
     - ``rst_dsp_n``, ``rst_cfg_n``, ``cfg_*``
     - north
     - 49.248 to 111.588
     - M5, M7
   * - scan
     - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - south
     - 51.248 to 179.494
     - M5, M7

The sample input starts 2 um above the coefficient store, and the clocks enter
above the west end of the lane array, just east of the register port. The two
output groups share the east edge, with the OFDM output in the north half.

**Power grid.** Signals are routed on M2 to M7 and reach the cells' pins on M1,
where the router may also draw short wires, and M8 and M9 carry power only. The supply pins of the block are its M9 straps.

.. list-table::
   :header-rows: 1

   * - layer
     - shape
     - width (um)
     - pitch of a net (um)
   * - M1, M2
     - rails along the rows
     - 0.018
     - 0.54
   * - M5
     - vertical straps through the core and over the macros
     - 0.120
     - 5.4
   * - M6
     - horizontal straps through the core and over the macros
     - 0.288
     - 5.4
   * - M8
     - horizontal straps
     - 0.72
     - 5.4
   * - M9
     - vertical straps, the supply pins
     - 1.6
     - 10.8

The M6 straps keep a pitch of 5.4 um over the bank columns, because M6 is the
only horizontal signal layer above the macros and the first column's buses
cross the second on it. M7 carries no straps, so M5 reaches M8 through a stack
of vias at each crossing of an M5 strap with an M8 strap of the same net. The
macros' M4 supply pins are joined to the M5 straps above them. The static IR
drop is judged with 3 mW for each bank and 5 mW for the store.

**Via stacks.** The drop is largest at the history banks, because a bank draws
4.3 mA (3 mW at 0.7 V) from a small area, through its M4 pins and the three M5 straps of
each net above it, and that current reaches M8 only through the stacks. The
sign-off takes 11.8 ohm for a V5 cut and 8.2 ohm for a V6 or V7 cut, so a stack
of n rows of cuts has 28.2/n ohm. An M5 strap of 0.12 um has 3.9 ohm/um (0.463
ohm per square). With stacks a distance P apart along a strap over a bank, each
stack carries about 1.43 mA x P / 21.6 um, and the strap between two stacks
adds I x 3.9 ohm/um x P / 8 to the drop.

.. list-table::
   :header-rows: 1

   * - M8 straps of a net
     - rows of cuts in a stack
     - stack (ohm)
     - current of a stack (mA)
     - drop in the stack (mV)
     - drop in M5 between stacks (mV)
   * - 1.6 um at 10.8 um
     - 14
     - 2.0
     - 0.71
     - 1.4
     - 3.7
   * - 1.6 um at 10.8 um
     - 4
     - 7.1
     - 0.71
     - 5.0
     - 3.7
   * - 0.72 um at 5.4 um
     - 5
     - 5.6
     - 0.36
     - 2.0
     - 0.9

The deck limits the height of an M6 shape to 640 nm (rule M6.W.2). The M6 pad
of a stack spans its rows of cuts at a pitch of 114 nm, 32 nm cuts and an
enclosure of 11 nm at each end, which is 114n - 60 nm. A stack can therefore
hold six rows at most, while a 1.6 um M8 strap has room for fourteen (a pad of
1,536 nm). The grid gets its cuts from more crossings instead. Each net has an
M8 strap of 0.72 um every 5.4 um rather than one of 1.6 um every 10.8 um, which
keeps 90% of the M8 width of a net. Both nets' straps lie in every gap between
two M6 pairs, 1.28 um apart and 1.0 um clear of the pairs, so the M6 pads never
touch an M6 strap. Every M5 strap then meets an M8 strap of its net every 5.4
um, which halves both the current of a stack and the length of M5 that feeds
it. Each stack has five rows, so its pad is 510 nm tall, 130 nm inside the
limit. A sixth row lowers the drop by only 0.04 points and cuts two more M6
tracks under each strap. The grid has 1,496 stacks of five cuts on each of V5,
V6 and V7, which is 7,480 cuts a layer, against 2,992 with four rows at the
former crossings and 10,472 with fourteen.

Each pad cuts the eight M6 tracks that it covers at every M5 strap, so the M8
bands take about a fifth of the M6 tracks from wires longer than 5.4 um. The
global router counts 2.3% less M6 capacity than with four-row stacks, and the
routed block has no violation. The rest of the drop at a bank, about 5 mV,
lies in its M4 pins, their vias to M5 and the M8 straps.

.. list-table::
   :header-rows: 1

   * - grid
     - drop on VDD
     - drop on VSS
   * - 1.6 um M8 straps at 10.8 um, four-row stacks (R5)
     - 1.77% (12.4 mV)
     - 1.79% (12.5 mV)
   * - 0.72 um M8 straps at 5.4 um, five-row stacks (R10)
     - 1.09% (7.6 mV)
     - 1.08% (7.6 mV)

Test
----

The block has full scan. After the floorplan, every flip-flop except those of
the synchronizers is replaced by a scan flop of the same drive (``SDFHx1`` to
``SDFHx3``), whose scan enable is ``scan_en``. The chains are stitched by
clock gate and location after the first global placement. The RTL ties
``scan_out`` low, and the stitching connects the output buffer of each port to
the last flop of its chain instead. From metal revision 1 on, that buffer takes
the AND of the last flop and ``scan_mode`` (see Metal revisions). The 12-lane
derivative gates ``scan_out`` in the same way from its first layout (see 12-lane
derivative). The figures below are those of release 1.0.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - scan flops
     - 11,417
   * - flops kept out of the chains
     - 8
   * - chains on ``clk_dsp``
     - 15, chains 0 to 14, of 755 or 756 flops
   * - chains on ``clk_cfg``
     - 1, chain 15, of 79 flops
   * - clock gates
     - 82

Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. A chain never mixes the two
clock domains, so the ``clk_cfg`` flops form chain 15 and the ``clk_dsp``
flops are shared evenly among the other 15. The scan flop has only an inverted
output, so the data is inverted at every flop of a chain. The placement writes
the chain order, with the position and clock of each flop, to
``scan_chains.txt`` beside its results.

The flops are ordered one clock gate at a time, so that a chain passes through
the flops of one leaf of the clock tree before it moves on (see Clocks and
resets). The flops without a gate form one more group. The walk starts at the
west end of the scan pins and takes next the group whose nearest flop lies
nearest the end of the walk so far. Within a group the flops are halved at the
median of the longer side of their bounding box, nearer half first, down to
regions of at most 16 flops, and each region is walked nearest flop first. The
``clk_dsp`` walk is then cut into the 15 chains, and chain 15 is ordered in the
same way.

.. list-table::
   :header-rows: 1

   * - figure, routed layout
     - chains in strips (R5)
     - chains by clock gate (R10)
   * - scan links
     - 11,401
     - 11,401
   * - links across clock gates
     - 3,081
     - 82
   * - links across leaves
     - 4,427
     - 2,330
   * - hold buffers at scan inputs
     - 2,439
     - 279
   * - hold buffers in all
     - 4,788
     - 2,269
   * - cells
     - 50,163
     - 48,026

``make scan-report CHECK_STAGE=route`` counts these. A hold buffer counts at a
scan input when it lies on the buffers between the scan input and the output
that drives it. R10 includes the 500 spare cells and their 50 tie cells.

In shift mode both clocks run at 10 ns, with ``scan_en`` and ``scan_mode``
high. ``scan_en`` is also the test input of every clock gate, so all gates are
open while the chains shift. In functional mode both test inputs are low.
``scan_mode`` is static in either mode.

.. list-table::
   :header-rows: 1

   * - ``scan_mode``
     - ``scan_out[i]`` at revision 0
     - ``scan_out[i]`` at revision 1
   * - high (test)
     - the last flop of chain i
     - the last flop of chain i
   * - low (functional)
     - the last flop of chain i, which has no reset, so the value is unknown
       after power-up and changes with the data
     - low

At revision 1 the gate in front of each port is combinational, so ``scan_out``
is low as soon as ``scan_mode`` is low and needs no reset. The revisions of the
table are those of the layout of release 1.0. The 12-lane derivative behaves as
revision 1 although its ``ID`` reads revision 0.

``scan_mode`` takes each reset input past its synchronizer. With ``scan_mode``
high, the reset pin of each domain drives the synchronous resets and the
clock-gate overrides of its domain directly, so a tester controls them without
a pipeline of unscanned flops. The two flops of each reset synchronizer and of
each handshake synchronizer of the register port stay plain flip-flops, and
no chain passes through them. A chain therefore never ends on the first stage
of a synchronizer, and the crossing checks see the synchronizers unchanged.

Metal revisions
---------------

A logic change after release 1.0 is made in the metal layers alone, with the
spare cells that the base layers carry (see the integration notes, Spare
cells). The parameter ``REVISION`` of the register block counts these changes.
The ``ID`` register carries it in bits 7:4, above ``LANES`` (see the document
Interface, Registers), so that software can tell the revisions apart.

.. list-table::
   :header-rows: 1

   * - ``REVISION``
     - release
     - logic change on the layout of release 1.0
   * - 0
     - 1.0
     - none
   * - 1
     - 1.1
     - ``scan_out`` low while ``scan_mode`` is low, and ``REVISION`` in ``ID``

A metal revision keeps the following from the released layout, and its
sign-off starts from the released routed DEF and fails if any of them differ:

- the base layers, so no cell is added, removed, resized or moved, fill
  included
- the pins, their order along each edge, and the outline
- the clock tree
- M8 and M9 with V7 and V8, so the power grid above M7 stays whole and the
  change's wires lie on M7 and below

The scan chain order of the released layout is kept as well. The RTL,
scripts and constraints of release 1.0 stay frozen, so that its database is
still rebuilt byte for byte. The RTL, testbench and functional constraints of
revision 1 are the frozen ones with the patch ``eco/rev1.patch``, which the
build applies to a copy. It sets ``REVISION`` to 1, and it drops the
functional-mode setup exception to ``scan_out``, because no path reaches
``scan_out`` in that mode once it is held low. The routed netlist of revision 1
must be equivalent to the patched RTL. The RTL ties ``scan_out`` low, so the
equivalence check leaves the scan outputs out, and the gates in front of them
are verified by simulation of the routed netlist instead: the chains must
shift in test mode, and every ``scan_out`` bit must be known and low after
reset in functional mode.

**Revision 1.** Each logic change is an AND or an OR built from a spare
``NAND2x1`` and a spare ``INVx2``.

- The output buffer of each ``scan_out`` port stays, and its input becomes the
  AND of the chain's last flop and ``scan_mode``. ``scan_mode`` reaches the 16
  NAND2 gates through a chain of four spare ``BUFx2`` (nets
  ``scan_mode_hold0`` to ``scan_mode_hold3``), fed from the buffered
  ``scan_mode`` net of the released layout. The buffers follow one another,
  and each drives the four NAND2 inputs nearest it.
- Bit 4 of the read-return register's next value becomes the old value OR the
  decode of command address 0x000. The NAND2 takes the complement of the old
  value and the complement of the ``ID`` address decode, a net that synthesis
  had already made. The INVx2 drives the inverter in front of the register's
  bit 4, whose wire to the register stays.

The two changes use 38 of the 500 spares. ``LANES`` fits bits 3:0 at 10, 12
and 14 lanes, so revision 1 sets bit 4 of ``ID`` alone, and every other
register reads as before.

**Making a revision.** ``make eco-layout`` runs the change as a stage of its
own on the routed layout of release 1.0:

1. The logic is found by simulating the released routed netlist with random
   words: the input of each ``scan_out`` port's buffer, the nets that carry
   ``scan_mode``, and the complement of the ``ID`` address decode in the cone
   of the read-return register. The stage stops if a port is not driven by a
   buffer, if a bit of ``ID`` would have to fall, which an OR cannot do, or if
   the bit is already set at that address.
2. Each gate takes the free spare of its type nearest the centre of the pins
   that it takes over, counted through the gates that it feeds. The spares are
   found by query of the released database, and a spare is free while every
   input lies on its group's tie net. The old wire reaches those pins on the
   lower layers, so a spare close to them joins it there and leaves the upper
   layers alone.
3. The spares are rewired in the released database, and the nets that the
   change touches are listed.
4. The touched nets are routed in a session of their own, in which every other
   net's wiring is held as special wiring, because the router would otherwise
   move other wires to make way and tidy their patches. A touched net keeps
   its sound wire, and new nets are routed on M1 to M3.
5. The wiring of the touched nets is spliced into the rewired design, and the
   database is read from the result.
6. The final report (database, DEF, netlist and parasitics) and the GDS merge
   follow as for release 1.0, and the hand-off views are built from them.

``make signoff`` builds and signs off release 1.0 and then revision 1, so both
releases stay buildable.

12-lane derivative
------------------

Release 1.2, named ``chz_l12``, is the block at ``LANES`` = 12. It has six lane
pairs, six ``fakeram7_128x64`` history banks, one ``fakeram7_64x256``
coefficient store and two SC-QAM channels. The RTL and the reference model are
those of release 1.0, the flow scripts are shared with it and take settings of
the derivative's own, and the ports, their names and the register addresses are
unchanged. The derivative is laid out on an outline of its own, not changed
from the layout of release 1.0. The figures of the clock tree, the floorplan,
the power grid and the scan chains in the sections above were measured on the
layout of release 1.0 and do not hold for it. The derivative's own figures are
given in the subsections below.

Sizes
~~~~~

.. list-table::
   :header-rows: 1

   * - quantity
     - release 1.0
     - release 1.2
   * - lanes, ``LANES``
     - 14
     - 12
   * - lane pairs and history banks, B
     - 7
     - 6
   * - SC-QAM channels, C
     - 3
     - 2
   * - outputs of each channel in an SC-QAM batch, K
     - 2
     - 3
   * - bank offsets of the channels, off(c)
     - 0, 2, 4
     - 0, 1
   * - bank offset of OFDM layout L1, ceil(B/2)
     - 4
     - 3
   * - busy pairs in an SC-QAM batch, CK
     - 6 of 7
     - 6 of 6
   * - ring of the OFDM stream, of each channel (words)
     - 112, 224
     - 96, 192
   * - bank rows in use
     - 0 to 127
     - 0 to 95
   * - first OFDM slots, n0
     - 31, 38, 45
     - 31, 37, 43
   * - lane-pair clock gates
     - 7
     - 6
   * - memory clock pins
     - 8
     - 7

Every OFDM slot starts on an odd output, 31 + 6j, which is the parity that six
banks need (see Batches). An SC-QAM batch keeps all six pairs busy, three for
each channel. Rows 96 to 127 of every bank, which hold the ring of the third
channel at 14 lanes, are never written or read. The rotator turns two channels
for each halfband output.

Schedule
~~~~~~~~

A frame of 1,250 cycles carries at most 512 input samples (see Input limits),
and so 256 halfband outputs, 256 OFDM outputs and 16 outputs of each channel.
At B = 6 these take 42 2/3 OFDM batches of 16 issue cycles and 5 1/3 SC-QAM
batches of 64. The array is therefore busy for 1,024 of the 1,250 cycles
(81.9%) and has 226 to spare, against 1,097 and 153 at B = 7. The lanes carry
2 (204.8 x 16 + 2 x 12.8 x 64) = 9,830 of 12,000 lane-cycles in every 1,000
cycles. The write queues receive 512 words a frame, 256 for the OFDM stream and
128 for each channel, and write them in the bank cycles that the batches leave.

``python3 model/check_schedule.py --lanes 12`` runs the schedule for 30 frames
of each input pattern with every assertion of the model (see the document
Reference model, What the check asserts), and passes. Its coefficient swaps
split slots 271 and 277 after one pair when the first new-set output is even and
after two when it is odd. The figures of frames 1 to 28 are:

.. list-table::
   :header-rows: 1

   * - figure, per frame of 1,250 cycles
     - regular pattern
     - burst pattern
   * - array busy cycles, mean (most)
     - 1,024.1 (1,028)
     - 1,023.4 (1,056)
   * - bank reads of 7,500 bank-cycles, mean
     - 5,121.2
     - 5,118.9
   * - bank writes, mean
     - 511.9
     - 512.0
   * - store reads, mean
     - 64.0
     - 64.0
   * - largest OFDM queue fill, of 8 words
     - 7
     - 7
   * - largest channel queue fill, of 4 words
     - 3
     - 3
   * - largest delay from a window's last input sample to the first read of
       its OFDM batch (cycles)
     - 90
     - 298
   * - the same for an SC-QAM batch (cycles)
     - 192
     - 388
   * - lane-cycles in every 1,000 cycles
     - 9,832
     - 9,825

Registers and identification
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The registers are those of release 1.0 at the same addresses, with two
frequency words. ``FCW``\ 0 and ``FCW``\ 1 lie at 0x008 and 0x009. Address
0x00A, the frequency word of the third channel at 14 lanes, is not a register
at 12 lanes (see the document Interface, Registers). ``scq_out_tag`` carries 0
or 1.

The ``ID`` register reads 0x43485A0C, with ``LANES`` in bits 3:0 and revision
0 in bits 7:4. Release 1.0 reads 0x43485A0E and release 1.1 0x43485A1E. Bits
7:4 count the metal revisions of each layout, so software tells the releases
apart by bits 3:0 and 7:4 together.

Scan output
~~~~~~~~~~~

The derivative holds each ``scan_out`` bit low while ``scan_mode`` is low, the
change of release 1.1, from its first layout. The scan stitching builds it with
one gate for each chain in front of its ``scan_out`` port, and no spare cell is
used. The gate passes the last flop of the chain while ``scan_mode`` is high and
drives the port low while it is low. It is combinational, so ``scan_out`` is
low as soon as ``scan_mode`` is low and needs no reset. The functional
constraints drop the setup exception to ``scan_out``, as for revision 1 of
release 1.0.

The gate of chain i is an ``AND2x2`` named ``scan_out_gate_<i>``, and it drives
the port through a ``BUFx4`` of its own, ``scan_out_port_<i>``. The stitching
adds the buffer because placement buffers no port that case analysis holds
constant, and in functional mode ``scan_out`` is such a port. The buffer is
dont_touch, so that the buffer removal before placement keeps it.

The RTL ties ``scan_out`` low, so the equivalence check leaves the scan outputs
out, and the gates are verified by simulation of the routed netlist instead.
The chains must shift in test mode, and every ``scan_out`` bit must be known and
low after reset in functional mode.

Build and sign-off
~~~~~~~~~~~~~~~~~~

The derivative is built in a tree of its own, ``build/l12/tree``, which ``make
l12-tree`` lays out from every file that git tracks. The tree's files are
patched by ``derivative/lanes12.patch``, which sets ``LANES`` to 12 in
``rtl/chz.sv``, drops the setup exception to ``scan_out`` from the functional
constraints, and appends the derivative's settings to the flow configuration.
The reference model writes the tree's test vectors at 12 lanes, and the locked
testbench runs its tests on them. The tree's results lie in ``build/l12/work``.
``make l12-TARGET`` makes a target of the project in the tree, for example
``make l12-place``.

``make l12-signoff`` builds the layout to GDS and the hand-off views, signs it
off with ``signoff/chz_l12.toml``, and then runs the project's own checks on the
routed layout (``place-check``, ``slice-report``, ``clock-report``, ``checks``,
``scan-out-low``, ``scan-ends``, ``channel-regs`` and ``replay``). It fails if
any step fails. The locked testbench drives no address of the absent third
channel and no short input bursts, so ``channel-regs`` and ``replay`` cover
them. The configuration takes the locked limits of release 1.0 and adds a goal
of at most 20,079.81 um2 on the die area, which is the derivative's outline.
``make signoff`` runs it after the sign-off of releases 1.0 and 1.1, and
continuous integration runs the design and bench checks of the derivative
(``make l12-function``).

The figures of the derivative come from three runs. R14 synthesized it and
derived its outline, R15 placed it at commit 6f982ce, and R16 ran ``make
l12-signoff`` at commit 503aa07, which routed that placement and signed it off.
In R16 the sign-off passed, with 27 checks passing and the rest not applicable,
and all eight own checks passed.

Outline and floorplan
~~~~~~~~~~~~~~~~~~~~~

The outline is derived as in the Floorplan section, at the same starting
utilization of 56%, from the derivative's synthesized netlist of 37,014 cells
and 10,094 flip-flops. The floorplan script gave these figures in R14, on
commit cf71ef2, and the placement check of R15 measured the utilization.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - standard cells after the scan swap
     - 6,768.9 um2
   * - tap cells (estimate)
     - 63.7 um2
   * - macros, six ``fakeram7_128x64`` and one ``fakeram7_64x256``
     - 3,723.0 um2
   * - core
     - 167.832 x 112.320 um (416 rows), 18,850.9 um2
   * - die
     - 172.152 x 116.640 um, 20,079.81 um2
   * - aspect ratio of the core
     - 1.494
   * - utilization at the start of placement, measured
     - 56.15%

Data crosses the block from west to east in the order of release 1.0. The
samples enter on the west edge and reach the halfband and the rotator, then the
two bank columns, the spine with the crossbar and the scheduler, and the lane
array, and the outputs leave on the east edge. The pins lie on the same edges
as in release 1.0 and in the same order along each edge.

.. image:: ../runs/placement_l12.png
   :alt: placed derivative of R15, west to east the halfband and rotator, two
         columns of three banks, the coefficient store in the spine, and the
         lane array

**Bands.** The bands follow the rules of the Floorplan section, with the
coefficient store counted in the spine band. The spine is therefore a macro
band, as wide as the store with a halo on each side, its hold strip and a
channel of 4.32 um. The figures are those of R15.

.. list-table::
   :header-rows: 1

   * - band
     - from (um)
     - to (um)
     - width (um)
     - contents
   * - west
     - 2.160
     - 28.188
     - 26.028
     - halfband and rotator
   * - first bank column
     - 28.188
     - 53.568
     - 25.380
     - banks 0 to 2 and their interface registers
   * - second bank column
     - 53.568
     - 78.948
     - 25.380
     - banks 3 to 5 and their interface registers
   * - spine
     - 78.948
     - 122.148
     - 43.200
     - coefficient store and its logic, crossbar and scheduler
   * - lane array
     - 122.148
     - 169.290
     - 47.142
     - the 12 lane strips
   * - east
     - 169.290
     - 169.992
     - 0.702
     - formatter

**Macros.** Every macro is mirrored (MY) as in release 1.0, so that its pins
face east, and each keeps a halo of 1.08 um and a hold strip in front of its
pins. The places are those of R15 and of the routed layout of R16.

.. list-table::
   :header-rows: 1

   * - macro
     - size (um)
     - lower left corner (um)
     - hold strip (um)
   * - ``u_cst.store``
     - 33.250 x 46.800
     - 80.028, 34.560
     - 3.456
   * - banks 0, 1, 2
     - 16.720 x 21.600
     - x 29.268, y 92.880, 47.520, 2.160
     - 2.160
   * - banks 3, 4, 5
     - 16.720 x 21.600
     - x 54.648, y 92.880, 47.520, 2.160
     - 2.160

The banks' pins face east toward the crossbar in the spine, which reads every
bank. The first column holds ceil(B/2) = 3 banks, so both columns hold three,
and the banks of a column are spread evenly between the south and north edges
of the core as in release 1.0. Each column therefore has a bank at the north
edge, one at the middle and one at the south edge, with 23.76 um of rows
between neighbours. Three banks take 64.8 um of the core height of 112.32 um,
where the first column of release 1.0 held four, 86.4 um of 118.8 um.

The coefficient store leaves the south-west corner of release 1.0 for the
spine. It stands at the middle of the core height, beside the lane array and as
far east as its hold strip and channel allow, with its pins facing the lanes.
Its 16-bit coefficient register feeds the coefficient register of every lane in
the next cycle, and its read address and tap index come from the scheduler in
the spine. The coefficient register and the tap select are placed in the hold
strip in front of the pins. From the south-west corner that broadcast would
cross both bank columns and the spine and climb to lane 0 at the north edge.
Beside the middle of the array it reaches the farthest strip, lane 0 at the
north or lane 11 at the south, over half the array's height.

The store's place costs the logic bands width. The spine must be 43.2 um wide
for the store, while its logic (crossbar, scheduler and store logic, with the
store's area spread over the core height) needs 30.3 um at the common density.
The west band, the lane array and the east band therefore get 80.0% of the
width that their cell area asks for, just inside the floorplan script's lower
bound of 80%, where release 1.0 widened them by 2%. The rows north and south of
the store hold no fixed cells, and global placement fills them from the
neighbouring bands. In R15 the congestion estimate peaked in the channel
between the store's hold strip and the lane array and in the gap between the
second bank column and the store, and nothing overflowed outside the macros.

**Lane strips and slice columns.** The lane array is divided into 12 strips of
34 rows (9.18 um), lane 0 at the north, from y 3.24 to 113.40 um. The eight
rows that remain are split between the north and south ends. Each strip holds
the seven slice columns of the Floorplan section, and each column is moved east
until it is clear of the tap cells (R15).

.. list-table::
   :header-rows: 1

   * - column
     - west edge (um)
     - bits
     - registers in 12 lanes
   * - crossbar, older sample
     - 122.526
     - 16
     - 192
   * - crossbar, newer sample
     - 127.062
     - 16
     - 192
   * - operand, lower half of the window
     - 130.194
     - 16
     - 192
   * - operand, upper half of the window
     - 133.326
     - 16
     - 192
   * - pre-adder
     - 139.428
     - 17
     - 204
   * - product
     - 153.252
     - 33
     - 396
   * - accumulator
     - 164.376
     - 40
     - 480

The 1,848 slice registers are fixed on their sites before global placement.
The slice report of R16 found every register of the routed layout on its site.

**Pins.** Every pin has a slot of its own on the edge of release 1.0, and the
slots follow the order of release 1.0 along each edge. That order is read from
the routed layout of release 1.0 by ``scripts/pin_order.py`` into
``flow/pin_order.txt``. The slots divide each group's range evenly, and the pin
placer puts each pin on a track within its slot. The sample input takes the
whole west edge, since the store no longer stands in the south-west corner.

.. list-table::
   :header-rows: 1

   * - group
     - edge
     - range along the edge (um)
     - slot (um)
     - layers used (R16)
   * - sample input
     - west
     - 4.160 to 112.480
     - 4.27
     - M4, M6
   * - SC-QAM output
     - east
     - 4.160 to 56.320
     - 1.43
     - M4, M6
   * - OFDM output
     - east
     - 60.320 to 112.480
     - 1.52
     - M4, M6
   * - register port and resets
     - north
     - 28.188 to 119.148
     - 1.06
     - M5, M7
   * - clocks
     - north
     - 120.148 to 124.148
     - 1.94
     - M5
   * - scan
     - south
     - 30.188 to 167.992
     - 3.99
     - M5, M7

The placement check of R15 found all 210 pins on their planned edges and
layers, each in its own slot and in the order of release 1.0. The routed layout
of R16 keeps that order along every edge. The integration notes list the
position of every pin.

Clock tree
~~~~~~~~~~

The clock trees are built by the rules of the Clocks and resets section, with a
``BUFx12f`` of its own at each of the seven memory clock pins. ``clk_dsp``
reaches 10,011 registers and the seven memories, and ``clk_cfg`` 83 registers.
``make l12-clock-report`` gave these figures, in ps, on the routed layout of
R16:

.. list-table::
   :header-rows: 1

   * - clock, sinks
     - corner
     - insertion, least
     - mean
     - most
     - skew
   * - ``clk_dsp``, registers
     - slow
     - 217.7
     - 234.8
     - 249.0
     - 31.3
   * - ``clk_dsp``, memories
     - slow
     - 233.0
     - 235.3
     - 237.3
     - 4.3
   * - ``clk_cfg``, registers
     - slow
     - 112.2
     - 130.0
     - 133.6
     - 21.3
   * - ``clk_dsp``, registers
     - fast
     - 131.6
     - 140.9
     - 151.0
     - 19.4
   * - ``clk_dsp``, memories
     - fast
     - 140.3
     - 142.2
     - 143.6
     - 3.4
   * - ``clk_cfg``, registers
     - fast
     - 64.9
     - 73.1
     - 75.4
     - 10.5

The sign-off clock figures of R16 are given beside those of release 1.0 (R10).
The latency is the mean ``clk_dsp`` arrival at the registers at the slow
corner, and the port skew is the largest distance of a port register's clock
from the mean arrival of its clock at the slow corner.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (R10)
     - derivative (R16)
   * - ``clk_dsp`` latency
     - 204.4 ps
     - 215.4 ps
   * - ``clk_dsp`` skew
     - 22.8 ps
     - 23.8 ps
   * - worst clock slew at TT (limit 60 ps)
     - 25.3 ps
     - 26.3 ps
   * - port skew, ``clk_dsp``
     - 10.3 ps
     - 12.3 ps
   * - port skew, ``clk_cfg``
     - 5.6 ps (R13)
     - 14.0 ps

Scan chains
~~~~~~~~~~~

The chains are stitched as in the Test section, one clock gate at a time, with
two settings of the derivative. Each ``clk_dsp`` chain starts and ends beside
its own pins (``SCAN_ENDS``), and each ``scan_out`` is gated with
``scan_mode`` (``SCAN_OUT_GATE``, see Scan output).

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops each (R16)
     - ``scan_out`` against ``scan_in``
   * - 0 to 3, 5, 7 to 14
     - ``clk_dsp``
     - 667
     - inverted
   * - 4, 6
     - ``clk_dsp``
     - 668
     - true
   * - 15
     - ``clk_cfg``
     - 79
     - inverted

The chains hold 10,086 scan flops. The eight flops of the reset and handshake
synchronizers stay out of them, as in release 1.0.

For the chain ends the stitching first places the design with every pin at the
centre of its slot. For each ``clk_dsp`` chain it takes the flop nearest the
``scan_in`` slot and the flop nearest the ``scan_out`` slot, choosing among the
32 nearest the one whose functional nets stay shortest, and fixes both on the
free site nearest the slot. The walk by clock gate and location of release 1.0
is then cut into 15 pieces, and the pieces are matched to the chain ends by
least total link length.

``make l12-scan-ends`` measures each end against its placed pin and fails if
the first or last flop of a ``clk_dsp`` chain lies more than 10 um from it.
R16 measured, in um:

.. list-table::
   :header-rows: 1

   * - chains
     - first flop to ``scan_in``
     - last flop to ``scan_out``
   * - 0 to 3
     - 5.1, 2.6, 2.6, 6.4
     - 2.4, 2.4, 2.2, 4.5
   * - 4 to 7
     - 9.4, 6.4, 2.6, 3.2
     - 9.9, 2.4, 2.7, 2.4
   * - 8 to 14
     - 2.6 to 2.9
     - 2.4
   * - 15, ``clk_cfg``, exempt
     - 123.4
     - 127.2

Chain 4's pins lie below bank 2 on the south edge, so its ends are the nearest
flops west of the bank. Chain 15 is exempt from the limit. Its flops are those
of the register port, which sits at the north edge, while its pins keep their
place among the scan pins on the south edge. In release 1.0 the first flops lay up to 170 um
from their pins (R15).

In R16 the scan shift check shifted all 16 chains of the routed netlist without
a wrong bit, and the ``scan-out-low`` check found every ``scan_out`` bit known
and low after reset in functional mode.

Power grid
~~~~~~~~~~

The power grid follows the rules of the Floorplan section unchanged, with the
same layers, widths, pitches and five-row via stacks. On the derivative's die
the supply pins are 15 ``VDD`` and 16 ``VSS`` straps on M9. The static IR drop
is judged, as for release 1.0, on the power of the workload with 3 mW for each
bank and 5 mW for the store. The memories' views are typical only, so the
power and the drops below are estimates. R16 gave 67.6 mW on the workload,
42.9 mW of it in the memories.

.. list-table::
   :header-rows: 1

   * - rail
     - worst drop (R16)
     - share of 0.70 V
     - where
   * - ``VDD``
     - 7.53 mV
     - 1.08%
     - history bank 3, at the north edge of the second column
   * - ``VSS``
     - 7.05 mV
     - 1.01%
     - history bank 5, at the south edge of the second column

Spare cells
~~~~~~~~~~~

The derivative carries 440 spare gates in 44 groups of ten, with the group's
cells and tie cell of release 1.0. ``SPARE_GROUPS`` plans 41 groups, and the
band grids round that count to 44 on this floorplan. The spine's grid leaves out
the cells that the store covers, so its groups lie north and south of the
store.

.. list-table::
   :header-rows: 1

   * - band
     - grid
     - groups
   * - west
     - 2 by 7
     - 14, groups 0 to 13
   * - spine
     - 3 by 7
     - 12, groups 14 to 25
   * - lane array
     - 3 by 6
     - 18, groups 26 to 43

The spare check requires at least 1% of the standard cells. The spares were
1.08% of the 40,791 placed cells in R15 and 1.03% of the 42,612 routed cells in
R16.

Timing
~~~~~~

The sign-off of R16 gave these slacks, in ps, over the register and port paths
of each mode:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
   * - functional
     - SS
     - +58.2
     - +22.5
   * - functional
     - TT
     - +333.4
     - +12.2
   * - functional
     - FF
     - +379.7
     - +5.1
   * - shift
     - SS
     - +5,609.8
     - +29.0
   * - shift
     - TT
     - +5,681.0
     - +15.8
   * - shift
     - FF
     - +5,722.1
     - +9.1

The worst setup path is still the rotator's gain adder, from
``u_rot.gain_y.sum[18]`` into ``u_rot.quotient_y[16]`` at +58.2 ps, which was
also the path that bound release 1.0. The rotator has the west band to itself,
and every net on the path is 2.2 fF or less. The path is therefore limited by
the adder's carry, which ripples through 16 full-adder stages, not by wire. In
the routed netlist the carry passes 15 ``FAx1`` cells and one ``OAI22`` gate.
The launch flop's clock also arrives about 27 ps after the capture flop's, net
of the common path, since the two lie behind the clock gates of successive
rotator stages.

The worst hold path is ``cfg_wdata[16]`` into ``u_regs.hold_wdata[16]`` at the
fast corner, +5.1 ps. It runs through the port's input buffer alone, and the
figure counts the delay of the driver that the constraints assume at the port.

Low-power layout
----------------

Release 1.3, named ``chz_lp``, is the 14-lane block laid out again with less
power, as a drop-in replacement for release 1.0. Its ports, registers,
addresses, outputs and schedule are those of release 1.0, and its outline,
pins and M9 supply straps are the same, so a top level that placed release 1.0
takes it unchanged. It draws less because registers and memories are clocked
only in the cycles in which they load, because its clock tree is built of cells
sized to their loads, and because placement and repairs trade spare slack for
power. The figures of the clock tree and the scan chains in the sections above
were measured on the layout of release 1.0 and do not hold for it. Its own
figures are given in the subsections below.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

On the testbench's sustained workload at TT, release 1.0 draws 76.9 mW (run
R19). The memories take 48.8 mW of it: 26.0 mW are the fixed figures of the
limits (3 mW for each bank and 5 mW for the store), and 21.5 mW are clock-pin
energy, since the memories' Liberty views charge 1.345 pJ on every clock edge
whatever ``ce_in`` is. The logic takes the other 28.0 mW: 14.6 mW in the
registers, 8.1 mW in combinational logic and 5.3 mW in the clock tree and
clock gates. Leakage is 1.1 mW in all.

In steady state the schedule at 14 lanes reads a bank in 64.4% of cycles,
writes it in 7.3% and reads the store in 5.5% (``python3
model/check_schedule.py``), yet every memory is clocked in every cycle. Of the
registers, 8,088 draw more than 1 uW, which an ``SDFHx1`` draws from its clock
alone at 1 GHz, so most registers are clocked in nearly every cycle, also where
they load rarely.

Memory clocks
~~~~~~~~~~~~~

Each memory wrapper puts a clock gate (``cg_cell``) in front of the macro's
clock pin. Its enable is the macro's own ``ce_in``, and its test enable is
``scan_en``, as for the other gates. ``ce_in`` is unchanged: a register for a
bank, and the OR of the filter read and the register port's grant for the
store. A macro therefore sees a rising edge only in a cycle with ``ce_in``
high, in which it reads or writes, and it keeps ``rd_out`` between accesses as
before, so the outputs do not change. The reset does not force these gates
open, since nothing inside a macro is reset.

The tree builder drives each gated memory pin through a buffer behind its gate
and balances that branch against the registers that launch the macro's inputs
and take its output, so the memory's clock arrives with the registers' clocks.
The review of the change found that the gate alone, as a plain sink of the
tree, would clock the macro 66 to 144 ps after its input registers and drive its
25 fF pin with a slew beyond the view's 0.227 ns (see the document Design
review, Review of the low-power layout).

The memories' power rests on their typical-only views, so the saving is an
estimate. Both releases are judged with the same views, so their figures
compare with each other, but neither is a measurement of a real macro.

Registers that load rarely
~~~~~~~~~~~~~~~~~~~~~~~~~~

A register whose next value equals its present one in most cycles is clocked
through a gate of its own. These gates are added:

.. list-table::
   :header-rows: 1

   * - registers
     - gates
     - enable
     - clocked in (workload)
   * - bank address, 7 bits a bank
     - 7
     - a read or a write of the bank
     - 67.8% of cycles
   * - bank write data, 64 bits a bank
     - 7
     - a write of the bank
     - 7.0%
   * - bank output word (``bank_word``), 64 bits a bank
     - 7
     - a read of the bank in the cycle before (``read_done``)
     - 60.8%
   * - crossbar word of a lane pair (``pair_word``), 64 bits
     - 7
     - any select of the pair
     - 63.6% (44.3% for pair 6)
   * - lane hold registers ``newer_low`` and ``newer_high``
     - 14
     - ``operand_load_newer``
     - 41.4%
   * - lane hold register ``older_high``
     - 14
     - ``operand_load_older``
     - 22.1%
   * - lane ``dump``
     - 14
     - the last product of an output
     - 3.4%
   * - lane data stages (see Lane stages)
     - 70
     - a tap or a word in the stage before
     - 85.5% (operands), 82.8% (the others)
   * - memory clocks
     - 8
     - ``ce_in``
     - 67.8% (banks), 5.2% (store)

The shares are the duty of each gate's enable over the workload, start-up
included, from the activity of the sign-off's power check. The lane gates sit
behind the lane pair's gate, so their registers are clocked only in cycles in
which both are open.

Three of these registers now keep a value that release 1.0 overwrote:

- ``bank_word`` loaded the macro's output in every cycle. The macro changes
  ``rd_out`` only on a read, so loading it only in the cycle after a read gives
  the same value in every cycle.
- The bank's address and write data loaded in every cycle. The macro takes
  them only with ``ce_in`` high, and the write data only with ``we_in`` high,
  which are the gates' enables.
- ``pair_word`` held zero while its pair read nothing, and now keeps its last
  word. A lane takes the word only in the cycle after its pair reads: the hold
  registers load on ``operand_load_newer`` and ``operand_load_older``, and the
  pre-adder's second operand takes ``operand_low`` only in OFDM taps, in which
  the pair reads a word in every cycle.

The bench compares every output with the reference model, bit for bit, as for
release 1.0, and the routed netlist is proved equal to the patched RTL.

None of these gates is forced open by the synchronized reset, unlike the gates
of release 1.0: no register behind them has a reset. The clock-gate count is
230, against 82 in release 1.0, and every gate is shut while the block is idle.

Lane stages
~~~~~~~~~~~

A lane pair's gate is open from the operand edge of a batch's first word to the
accumulate edge of its last tap, which is 93.5% of the workload's cycles, while
a lane holds a tap in 82.8% of them. Each data stage of a lane therefore has a
gate of its own behind the pair's gate: the operand registers open when a tap or
a word enters, the pre-adder register when the operand stage holds a tap, the
multiplier's carry-save register and product register when the stage before
them holds one, and the accumulator when the product does. The taps' flags, the
first and last marks and the dump's enable stay on the pair's clock, and three
new flags, ``operand_tap``, ``preadd_tap`` and ``multiply_tap``, carry the tap
through the stages. They are cleared by reset.

A stage that holds no tap now keeps its last value, where release 1.0 loaded
zero into the pre-adder and so into the product. No stage reads a neighbour
that holds no tap: the accumulator adds a product only when the product holds
a tap, and the first product of an output clears it as before. These 70 gates
bring the count to 230. The register names are those of release 1.0, so the
slice plan is unchanged.

Layout
~~~~~~

Release 1.0 builds its whole tree of ``BUFx12f``, which drives a leaf of 64
clock pins with about 34 ps of slew at TT, against the block's aim of 50 ps.
At TT a ``BUFx12f`` takes 5.7 uW at 1 GHz into 10 fF, a ``BUFx4f`` 2.1 uW. The
low-power layout gives the tree builder ``BUFx4f``, ``BUFx6f`` and ``BUFx12f``
with a slew aim of 45 ps, and it sizes each cell by its load.

Placement and repairs price power: 1% of the block's power is worth 2% of cell
area, and 1% of the period 2.4%, twice the default, so that the price of power
costs no period. After the placement's timing repair, the setup slack beyond the
constraints is traded for power by ``repair_timing -recover_power 100``
(``flow/power_recovery.tcl``), which rebuilds and resizes logic on paths with
slack. Run R20 measures each of these steps.

Identification
~~~~~~~~~~~~~~

The ``ID`` register reads 0x43485A2E: ``LANES`` in bits 3:0 and layout
revision 2 in bits 7:4. Releases 1.0 and 1.1 read 0x43485A0E and 0x43485A1E,
so software tells the three layouts of the 14-lane block apart by bits 7:4.
Revision 2 is a layout of its own, not a metal revision of release 1.0. Its
``scan_out`` bits are low while ``scan_mode`` is low, as in release 1.1 (see
Test, and 12-lane derivative, Scan output, for the gate that the scan
stitching adds).

Build and sign-off
~~~~~~~~~~~~~~~~~~

The low-power layout is built like the 12-lane derivative, in a tree of its
own, ``build/lp/tree``, which ``make lp-tree`` lays out from every file that
git tracks, patched by ``derivative/lowpower.patch``. The patch changes the
RTL as described above, sets ``REVISION`` to 2, drops the setup exception to
``scan_out`` from the functional constraints, sets the bench's expected ``ID``
and clock-gate count (one line each), and appends the layout's settings to the
flow configuration. The flow scripts are those of release 1.0, and the
settings switch on options of theirs that releases 1.0, 1.1 and 1.2 leave off,
so those releases still rebuild to the same routed layouts. ``make
lp-TARGET`` makes a target in the tree, for example ``make lp-place`` or ``make
lp-views``.

``make lp-signoff`` builds the layout to GDS and the hand-off views, signs it
off with ``signoff/chz_lp.toml``, and then runs the project's own checks on the
routed layout: ``place-check``, ``slice-report``, ``clock-report``,
``checks``, ``scan-out-low``, ``scan-ends`` and ``drop-in``. The configuration
takes the locked limits of release 1.0 and adds two goals: ``power_mw`` at most
69.2, 10% below release 1.0, and the logic's power, ``power_mw`` less
``macro_power_mw``, at most 23.839 mW, 85% of release 1.0's 28.046 mW. ``make
signoff`` runs it after releases 1.0, 1.1 and 1.2, and continuous integration
runs its design and bench checks (``make lp-function``).

Outline, pins and floorplan
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core is that of release 1.0, 179.334 by 118.800 um (``FLOORPLAN_CORE``),
and so is the die. Every pin lies on the layer, at the place and with the size
that the routed layout of release 1.0 gives it (``PIN_PLACES``, with the file
``flow/pin_places.txt`` written from that layout by ``scripts/pin_order.py``),
and each pin group of the floorplan spans its own pins. The power grid is
drawn by the same script on the same core, so the M9 straps, the block's
supply pins, are those of release 1.0. ``drop-in`` compares the routed DEF with
that of release 1.0, which ``make`` builds first, and fails on any difference
in the die, in a signal pin's layer or box, or in a supply pin's shapes.

The bands, strips and macro places are derived from the layout's own netlist
as in the Floorplan section, within that core. Its cells take a little less
area than those of release 1.0, since gated registers lose their hold
multiplexers, so the bands move by up to 0.81 um and the starting utilization
is 55.48%, within the floorplan check's 55 to 57%.

Every ``clk_dsp`` chain starts and ends at its own pins, as in the 12-lane
derivative (``SCAN_ENDS``). The scan pins of chains 5 and 6 lie under the
lowest bank of the second column, so the lowest bank of each column stands
4.32 um (16 rows) above the core's south edge (``BANK_SOUTH_GAP``), and their
chain ends sit beside the pins.

Figures
~~~~~~~

The figures of the low-power layout come from its whole sign-off, run R23,
beside those of release 1.0 (R19 for the power, R10 and R11 for the rest).
Power is at TT on the workload, and the memories' share is an estimate.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.3
   * - power, of which memories and logic (mW)
     - 76.9, 48.8, 28.0
     - 63.2, 40.2, 23.0
   * - logic: clock network, registers, combinational logic (mW)
     - 5.3, 14.6, 8.1
     - 3.9, 12.1, 7.0
   * - setup at SS, hold at FF (ps)
     - +65.1, +5.8
     - +70.1, +7.9
   * - ``clk_dsp`` insertion and skew at SS, clock slew at TT (ps)
     - 204.4, 22.8, 25.3
     - 233.0, 23.2, 34.2
   * - cells placed, clock gates
     - 48,026, 82
     - 48,602, 230
   * - static IR drop, VDD and VSS
     - 1.09%, 1.08%
     - 0.89%, 0.86%

Speed grade
-----------

Release 1.4, named ``chz_fast``, is the 14-lane block closed with ``clk_dsp``
at 833 ps (1.2 GHz) at SS, 0.63 V and 100 C, with the uncertainties, derates
and port budgets of release 1.0. It is a drop-in replacement for release 1.0:
its outline, pins and M9 supply straps are those of release 1.0, and its
ports, registers, addresses, outputs and schedule per clock cycle are those of
release 1.3, from whose patched RTL it is built. The input limits and the
throughput are stated per clock cycle (see Input limits), so they hold at 1.2
GHz as they do at 1.0 GHz: at most 512 samples in any 1,250 cycles, which is up
to 491.5 Msps, with one OFDM output for every two samples and one output of
each SC-QAM channel for every 32. The port budgets stay in picoseconds, since
they are the neighbours' own delays.

What limits the block at 833 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3's routed layout misses 833 ps by 96.9 ps at 225 endpoints (run
R25). Every failing path runs from a register to a register inside the
rotator, the lanes, the bank interface, the halfband filter or the scheduler,
or from the register port's frequency words and the halfband into the
rotator and from the scheduler into the bank interface. No port, memory, clock-gate enable or macro input fails. The worst
paths are the scheduler's swap subtraction (``swap_difference``) and the
rotator's phase accumulators, 18 and 24 cells deep with under 5 ps of wire
delay. The miss is one of sizing and threshold, not of logic depth or wire.
Release 1.3 was synthesized, placed and repaired for 1,000 ps, and its power
recovery gave the setup slack beyond 1,000 ps to power. A placement of the same
netlist repaired at 833 ps meets setup with 16.6 ps to spare, and SLVT cells on
the failing paths alone bring the routed layout to within 9.5 ps.

Changes
~~~~~~~

No RTL change was needed, so no pipeline stage, latency, schedule or memory
access changes, and no timing exception is added. The changes are in the
constraints and the flow, and run R26 measures each at placement.

- The functional constraints give ``clk_dsp`` a period of 833 ps, and synthesis
  reads them, so the adders, the rotator's stages and the multipliers are
  mapped for that period. The netlist has 44,038 cells, against 42,068 for
  release 1.3.
- Placement and repairs take the defaults of release 1.0: power is not priced
  and no setup slack is traded for power after the placement's repair. With
  those trades the routed worst slack was 18.5 ps, and without them 35.0 ps, by
  the flow's own timing, for 1.8 mW more on the workload (R26).
- The flow plans 54 spare groups, since timing repair at 833 ps adds cells and
  50 groups fell just below 1% of them.

The core, the pin places, the chain ends at their pins, the ``scan_out`` gate,
the clock tree sized by load and the banks' gap above the south edge are those
of release 1.3.

On the routed layout of R27 the 225 endpoints that failed in R25 have at least
56.2 ps of slack. The worst path at SS is a lane's first multiplier stage,
from ``preadd_coef`` to the carry-save register ``result``, with 40.4 ps, and the
rotator's stages follow it.

Identification
~~~~~~~~~~~~~~

The ``ID`` register reads 0x43485A3E: ``LANES`` in bits 3:0 and layout revision
3 in bits 7:4. Revision 3 is a layout of its own, like revision 2. Its
``scan_out`` bits are low while ``scan_mode`` is low, as in release 1.3.

Build and sign-off
~~~~~~~~~~~~~~~~~~

The speed grade is built like the low-power layout, in a tree of its own,
``build/fast/tree``, which ``make fast-tree`` lays out from every file that git
tracks, patched by ``derivative/lowpower.patch`` and then by
``derivative/fast.patch``. The second patch sets the period in the functional
constraints and in ``design.json``, from which the testbench takes its period,
sets ``REVISION`` to 3, sets the bench's expected ``ID`` (one line), and
changes the flow settings as above. ``make fast-TARGET`` makes a target in the
tree. ``make fast-signoff`` builds the layout to GDS and the hand-off views,
signs it off with ``signoff/chz_fast.toml`` and runs the own checks of the
low-power layout on it, ``drop-in`` among them. The configuration includes the
locked limits of the speed grade, which keep every limit of release 1.0 but
three: the period of ``clk_dsp``, the memories' fixed power of 3.6 mW a bank
and 6.0 mW for the store, and ``power_mw`` at most 92.3 mW, release 1.0's
energy a cycle at 1.2 GHz. ``make signoff`` runs it after release 1.3, and
continuous integration runs its design and bench checks (``make
fast-function``).

Figures
~~~~~~~

The figures of the speed grade come from its whole sign-off, run R27, beside
those of release 1.0 (R19 for the power, R10 and R11 for the rest) and release
1.3 (R23). Power is at TT on the workload at each release's own period, and
the memories' share is an estimate.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.3
     - release 1.4
   * - ``clk_dsp`` period (ps)
     - 1,000
     - 1,000
     - 833
   * - setup at SS, hold at FF (ps)
     - +65.1, +5.8
     - +70.1, +7.9
     - +40.4, +7.3
   * - power, of which memories and logic (mW)
     - 76.9, 48.8, 28.0
     - 63.2, 40.2, 23.0
     - 77.1, 47.8, 29.3
   * - energy a cycle (pJ)
     - 76.9
     - 63.2
     - 64.3
   * - logic: clock network, registers, combinational logic (mW)
     - 5.3, 14.6, 8.1
     - 3.9, 12.1, 7.0
     - 4.7, 14.6, 10.0
   * - ``clk_dsp`` insertion and skew at SS, clock slew at TT (ps)
     - 204.4, 22.8, 25.3
     - 233.0, 23.2, 34.2
     - 219.5, 24.4, 32.8
   * - cells synthesized, placed
     - 43,170, 48,026
     - 42,068, 48,602
     - 44,038, 49,798
   * - SLVT share
     - 1.0%
     - 3.6%
     - 2.4%
   * - static IR drop, VDD and VSS
     - 1.09%, 1.08%
     - 0.89%, 0.86%
     - 1.05%, 1.09%

The memories' figure for release 1.4 holds the limits' 31.2 mW of fixed power
at 1.2 GHz. The bench's clock rounds to 834 ps at its 1 ps precision, so the
power of release 1.4 was taken at 834 ps. Its logic draws 29.3 mW at 1.2 GHz, 24.4 pJ a cycle, against 28.0
pJ for release 1.0 and 23.0 pJ for release 1.3.

Cost-reduced outline
--------------------

Release 1.5, named ``chz_compact``, is the 14-lane block of release 1.3 laid
out on a smaller outline, at 70% utilization at the start of placement in
place of the requirements' 56%, for a die about 20% smaller. Its ports,
registers, addresses, outputs, schedule per clock cycle, clocks, constraints
and port budgets are those of release 1.3, from whose patched RTL it is built,
and it closes at 1.0 GHz with the margins of release 1.0. It is not a drop-in
replacement for release 1.0. Its pins keep the edges of release 1.0 and their
order along each edge, but they move with the edges, so a top level places it
as a new footprint (see the Integration notes, Release 1.5).

Outline
~~~~~~~

The outline is derived as in the Floorplan section, from release 1.3's
netlist with its new ``ID`` constant (42,059 cells), at a starting utilization
of 70% (``FLOORPLAN_UTILIZATION``). The floorplan script gave these figures in
run R30, and the placement check measured the utilization.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - standard cells after the scan swap
     - 7,641.1 um2
   * - tap cells (estimate)
     - 62.4 um2
   * - macros, seven ``fakeram7_128x64`` and one ``fakeram7_64x256``
     - 4,084.2 um2
   * - core
     - 159.084 x 105.840 um (392 rows), 16,837.5 um2
   * - die
     - 163.404 x 110.160 um, 18,000.6 um2, against 22,611.5 um2 for release 1.0
   * - aspect ratio of the core
     - 1.503
   * - utilization at the start of placement, measured
     - 70.10%

**Bands.** The bands follow the rules of the Floorplan section. The bank
columns keep their width, which their banks, halos, hold strips and channel
set, so the logic bands give up the whole 20.25 um by which the core narrows.
The common density of the logic bands is 60.4%, against 45.6% in release 1.0.

.. list-table::
   :header-rows: 1

   * - band
     - from (um)
     - to (um)
     - width (um)
     - contents
   * - west
     - 2.160
     - 45.468
     - 43.308
     - halfband, rotator, coefficient store and its logic
   * - first bank column
     - 45.468
     - 70.848
     - 25.380
     - banks 0 to 3 and their interface registers
   * - second bank column
     - 70.848
     - 96.228
     - 25.380
     - banks 4 to 6 and their interface registers
   * - spine
     - 96.228
     - 108.216
     - 11.988
     - crossbar and scheduler
   * - lane array
     - 108.216
     - 160.488
     - 52.272
     - the 14 lane strips
   * - east
     - 160.488
     - 161.244
     - 0.756
     - formatter

**Macros.** The coefficient store keeps the south-west corner, mirrored so
that its pins face east. The first column's four banks stand evenly between
the core's north edge and 4.32 um above its south edge, as in release 1.3, at
86.40, 60.48, 32.40 and 6.48 um, which leaves channels of 4.32, 6.48 and 4.32
um. The second column's three banks stand level with the first column's banks
0, 2 and 3 (``BANK_SECOND_COLUMN_SLOTS``), at 86.40, 32.40 and 6.48 um. The
heights that they leave free form one corridor from 54.00 to 86.40 um across
the second column, in line with the first column's middle channel and bank 1,
and with the crossbar's input registers in the spine. The reason is given
under What limits the density.

**Lane strips and slice columns.** Each of the 14 strips has 28 rows (7.56
um), from lane 0 at the north (100.44 to 108.00 um) to lane 13 (2.16 to 9.72
um). The slice columns start at 108.216 um (crossbar, older sample), 114.804
(crossbar, newer), 117.936 and 121.068 (operands), 127.062 (pre-adder),
142.668 (product) and 152.118 (accumulator).

**Pins.** Every pin keeps its edge and its place in the order of release 1.0
(``flow/pin_order.txt``), in a slot of its own spread over its group's range,
as in the 12-lane derivative. The ranges follow from the bands: sample input
52.04 to 106.00 um on the west edge above the store, SC-QAM output 4.16 to
53.08 um and OFDM output 57.08 to 106.00 um on the east edge, register port
45.468 to 105.216 um and clocks 106.216 to 110.216 um on the north edge, and
scan 47.468 to 159.244 um on the south edge.

The power grid, the clock tree, the scan chains with their ends at their pins,
the ``scan_out`` gate and the spare cells are drawn by the scripts of release
1.3 over the new core, and the M9 straps keep their width and pitch.

What limits the density
~~~~~~~~~~~~~~~~~~~~~~~

Run R30 laid out release 1.3's design at 70% with release 1.3's flow settings.
It met setup at placement with 23.8 ps to spare, and no endpoint failed. The
lane strips filled evenly at 69% to 71%, the spine at 65% and the west band at
61%. What it did not meet was routing: 13 gcell edges on M6 ended one track
over their adjusted capacity, all in the second bank column over its middle
bank. Over a bank the only horizontal signal layer is M6. With release 1.3's
spacing the middle bank of the second column stood across the first column's
middle channel and across the height of the crossbar's input registers in the
spine, so the read words of banks 0 and 1 and the write data of bank 5 all
crossed it on M6.

Each change and why (run R31):

- The second column's banks stand level with the first column's banks 0, 2 and
  3. The global route then has one edge over its adjusted capacity, as release
  1.3 had, and setup at global route rose from +19.7 to +28.8 ps.
- Release 1.3's power trades in placement and repairs are kept. Without them
  the layout has 36.4 ps more setup slack and draws 1.17 mW more, and its logic
  would exceed release 1.3's own bound of 23.839 mW. With them the logic draws
  22.9 mW, and setup at SS is +41.4 ps.
- The routed-design repair judges slew on parasitics extracted as sign-off
  extracts them, with the test enables in view (``ECO_REPAIR_DESIGN``). Both
  modes hold ``scan_en`` and ``scan_mode`` constant, so no earlier repair sees
  their buffer trees, and at this density one inverter of the ``scan_en`` tree
  was left 17 ps over the slew limit at SS. The repair gives such a driver a
  faster threshold of the same size, which changes no wire.

No RTL change was needed, so no pipeline stage, latency, schedule or memory
access changes, and no timing exception is added.

Identification
~~~~~~~~~~~~~~

The ``ID`` register reads 0x43485A4E: ``LANES`` in bits 3:0 and layout revision
4 in bits 7:4. Revision 4 is a layout of its own, like revisions 2 and 3. Its
``scan_out`` bits are low while ``scan_mode`` is low, as in release 1.3.

Build and sign-off
~~~~~~~~~~~~~~~~~~

The outline is built like the speed grade, in a tree of its own,
``build/compact/tree``, which ``make compact-tree`` lays out from every file
that git tracks, patched by ``derivative/lowpower.patch`` and then by
``derivative/compact.patch``. The second patch sets ``REVISION`` to 4, sets
the bench's expected ``ID`` (one line), and changes the flow settings as
above. ``make compact-TARGET`` makes a target in the tree, and ``make
compact-density-report`` prints the density by band and lane strip, the
global route's usage and overflow by layer and band, and the pin pitch on
each edge. ``make compact-signoff`` builds the layout to GDS and the hand-off
views, signs it off with ``signoff/chz_compact.toml`` and runs the own checks
of the low-power layout on it, except the drop-in check. The configuration
includes the outline's locked limits, which keep every limit of release 1.0
and add ``die_area_um2`` at most 18,050 um2 and ``power_mw`` at most 69.2 mW,
and adds release 1.3's bound on the logic's power as a goal of its own. ``make
signoff`` runs it after release 1.4. Continuous integration does not run its
design and bench checks, since it already takes about 19 minutes of its aim of
20, so they run in ``make signoff`` alone.

Figures
~~~~~~~

The figures of the outline come from its whole sign-off, run R32, beside
those of release 1.0 (R19 for the power, R10 and R11 for the rest) and release
1.3 (R23). Power is at TT on the workload, and the memories' share is an
estimate.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.3
     - release 1.5
   * - die area (um2)
     - 22,611.5
     - 22,611.5
     - 18,000.6
   * - utilization at the start of placement
     - 56.09%
     - 55.48%
     - 70.10%
   * - setup at SS, hold at FF (ps)
     - +65.1, +5.8
     - +70.1, +7.9
     - +41.4, +9.8
   * - power, of which memories and logic (mW)
     - 76.9, 48.8, 28.0
     - 63.2, 40.2, 23.0
     - 63.1, 40.2, 22.9
   * - logic: clock network, registers, combinational logic (mW)
     - 5.3, 14.6, 8.1
     - 3.9, 12.1, 7.0
     - 3.8, 12.1, 6.9
   * - clock slew at TT, port skew (ps)
     - 25.3, 10.3
     - 34.2, 7.3
     - 35.1, 10.3
   * - cells synthesized, placed
     - 43,170, 48,026
     - 42,068, 48,602
     - 42,059, 47,766
   * - SLVT share
     - 1.0%
     - 3.6%
     - 2.8%
   * - static IR drop, VDD and VSS
     - 1.09%, 1.08%
     - 0.89%, 0.86%
     - 0.95%, 0.90%

The same power flows through a core 21% smaller, and the drop rises only
from 0.89% to 0.95% on ``VDD``. Sign-off feeds each rail at every M9 strap,
whose pitch is unchanged, so every cell lies as close to a feed as before.

Saturation status
-----------------

Release 1.6 adds the register ``SATURATION``, which tells software whether
and where a stage boundary clipped a value, so that the modem's gain control
can lower the tuner gain or a channel's level. It is made as a change of all
layers on the routed layout of release 1.5, whose placement stays as it is,
and it is a drop-in replacement for release 1.5 (see the Integration notes,
Release 1.6). Every other register, port, output and schedule per clock cycle
is that of release 1.5.

Events
~~~~~~

A saturation event is an I or Q value at a stage boundary whose rounded
result lies outside -32768 to 32767, so that ``sat16`` replaces it by the
limit. A rounded result of exactly -32768 or 32767 is not an event. For the
halfband, whose quotient q is rounded half up and then made even on a tie,
the event is q[16] != q[15] on the 17-bit quotient. The same holds for the
rotator's 17-bit quotients. For the filters, the 40-bit accumulator a gives
the event when rhe(a, 15) lies outside the range, which includes a quotient
of 32767 that rounds up and excludes a quotient of -32769 that rounds up to
-32768.

An event counts only for a value that the boundary delivers. Every halfband
output is delivered. The rotator delivers every channel's value for every
halfband output, whether or not ``scq_en`` is set. A filter output is
delivered when it is valid at the output port, so an OFDM batch with
``ofdm_en`` clear or an SC-QAM batch with ``scq_en`` clear raises no event.

Boundaries that can saturate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A boundary gets a bit when some input within the formats can drive a value
past the range.

.. list-table::
   :header-rows: 1

   * - boundary
     - largest magnitude before rounding
     - can saturate
   * - halfband output
     - the sum of \|h[k]\| is 400,776. An input of -2048 where a tap is
       positive and 2047 where it is negative gives -820,719,932 / 2^14, or
       -50,093, and the opposite signs give 50,077
     - yes
   * - rotator output, each channel
     - the halfband output can reach the corner of the range in I and Q at
       once, a magnitude of up to 46,341, and the rotation keeps the
       magnitude within the gain's rounding. A constant input of -2048 gives
       a halfband output of exactly -32,768, which is no event, and the
       rotator then gives -32,769 at phase 0
     - yes, at any phase for a value at or near a corner, whatever the
       frequency word and ``scq_en``
   * - OFDM output
     - 16 taps of up to 32,768 on pre-added pairs of up to 65,536, over 2^15
     - yes
   * - SC-QAM filter output, each channel
     - 64 taps of up to 32,768 on values of up to 32,768, over 2^15
     - yes

Every boundary can saturate, so ``SATURATION`` has 2C + 2 bits, eight at 14
lanes.

Register
~~~~~~~~

``SATURATION`` is at address 0x006, read and write 1 to clear. Bits above
2C + 1 read zero.

.. list-table::
   :header-rows: 1

   * - bit (C = 3)
     - bit (any C)
     - boundary
   * - 0
     - 0
     - halfband output, I or Q
   * - 1 to 3
     - 1 + c
     - rotator output of SC-QAM channel c
   * - 4
     - C + 1
     - OFDM output
   * - 5 to 7
     - C + 2 + c
     - SC-QAM filter output of channel c

A bit is set by an event at its boundary and stays set until a register
write with a 1 in its position, or ``rst_dsp_n``. A write with a 0 leaves the
bit as it is.

Latency and sampling
~~~~~~~~~~~~~~~~~~~~

Each boundary has an event flag, a flip-flop on ``clk_dsp`` without a clock
gate that is loaded at every edge. It is 1 for the one cycle after an edge at
which the boundary's register takes a delivered value that saturated, and 0
otherwise: the held I or the output word of the halfband, the output word of
the rotator, and the OFDM and SC-QAM output words of the formatter, which
are delivered only while their valid rises with them. The flag of the
rotator and of the SC-QAM output is one bit for all channels, and the bit is
chosen by the channel tag that is loaded with the word. Tag 3, which no
output carries at 14 lanes, selects no bit. The sticky bit is loaded at the
edge after the flag. An event registered at edge E therefore sets its bit at
edge E + 1, and a read that samples at edge E + 2 or later returns it. At the
ports this is seen for the OFDM and SC-QAM outputs: with the output word and
its valid driven from edge E, a read whose sampling edge is E + 2 or later
returns the event, and one that samples at E + 1 does not. The halfband and
rotator values are not seen at the ports, so their latency is fixed by the
same rule from their registers.

A register read samples ``SATURATION`` at the edge that ends the cycle in
which the transfer executes, the same edge at which a write to it takes
effect. On the release 1.5 layout the events' logic lies beside the
boundaries and the bits beside the read-return register, and each flag lies
at the centre of the pins that it joins, between the two. The longest way
from a boundary to its bit runs from the formatter, about 100 um in a
straight line, and the OFDM flag halves it. Each half takes one cycle at 1.0
GHz with margin at the slow corner, so no pipeline stage stands between the
flags and the bits. The change's stage reads these paths and mends them on
the new cells alone.

Where events meet accesses
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - an event whose flag is high in the cycle of a write that clears its bit
     - the bit stays set
   * - an event whose flag rises at the edge of that write
     - the bit is set at the next edge
   * - a read during a burst of events
     - the read returns the bits set by the edge before its sampling edge;
       later events are seen by the next read, unless a write clears their
       bit first
   * - an event after a read, on a bit that the next write clears
     - the event is lost unless its flag is high in the cycle of the write,
       as for any write-1-to-clear status; software that must see it reads
       again after the write
   * - a write with 1s in several positions
     - each of those bits clears unless its own event is flagged in that
       cycle
   * - events at several boundaries in one cycle
     - every bit is set

Resets
~~~~~~

``rst_dsp_n`` clears the flags and the bits, which read zero after the reset
ends. While it is asserted no boundary delivers a value, so no event is
counted, and events in flight are dropped with their flags. ``rst_cfg_n``
alone changes no bit, since the bits live in ``clk_dsp``. A read in the first
cycle after either reset ends follows the rules of the register port (see the
Interface, Where requests meet), and returns zero after ``rst_dsp_n``.

Scan
~~~~

The flags and bits are scan flip-flops of the kind that release 1.5 uses, on
the nearest leaf of the ``clk_dsp`` tree whose sinks have no clock gate.
Each joins, of the ``clk_dsp`` chains that are shortest at that point, the
nearest one, between the two neighbouring flops of that chain whose link it
lengthens least, whether or not their clocks are gated. The chains keep their
ends at their pins and stay within one flop of each other's length, and every
link into or out of a new flop must meet hold in shift mode at FF, with a
spare buffer where it does not. A top takes the chain file of release 1.6's own views.

Identification
~~~~~~~~~~~~~~

The ``ID`` register reads 0x43485A5E: ``LANES`` in bits 3:0 and layout
revision 5 in bits 7:4.

Making the change
~~~~~~~~~~~~~~~~~

The RTL, model, testbench and constraints of release 1.6 are those of release
1.5 with the patch ``eco/saturation.patch``, which the build applies after
the two patches of release 1.5. The patched RTL is synthesized as release
1.5's was, and a scripted stage changes release 1.5's routed database:

1. Every register whose next-state function differs from the released
   netlist's, and every new register, is found by comparing the synthesized
   and the routed netlists with random words on shared register and port
   values. The fan-in cone of each is copied from the synthesized netlist
   back to the first nets that the released netlist already carries, found by
   the same random words, and the counts of cells to add and remove are
   written before the layout is changed.
2. The new cells are created, new flip-flops as scan flip-flops, and the
   gates that the change leaves without a load are removed.
3. Each new cell is placed in free sites beside the cells that it joins,
   with every other cell locked, and the fill gives way and is placed again.
4. The new flip-flops join the chains and clock leaves named under Scan.
5. The new paths are timed in both modes at the slow and fast corners, and a
   miss is mended on the new cells alone, by size or threshold, or by a
   spare buffer.
6. The changed nets are routed incrementally, with antennas and fill.
7. The routed layout is extracted as sign-off extracts it, and the slew of
   every net is read with the test enables' trees in view. A driver whose
   pins come within 2% of their slew limit, because the routing lengthened
   its net or a neighbour's, takes the faster threshold of its size in place,
   which keeps every wire. This is the only change to a kept cell.
8. The final report and the GDS merge follow as for release 1.5.

``make sat-tree`` lays out the tree ``build/sat/tree`` from every file that
git tracks, patched by ``derivative/lowpower.patch``, ``derivative/compact.patch``
and ``eco/saturation.patch``, with its results in ``build/sat/work``. ``make
sat-TARGET`` makes a target in the tree, with release 1.5's routed results
from ``build/compact/work`` as the start: ``make sat-cell-eco-counts`` for the
counts of step 1, ``make sat-cell-eco-layout`` for the changed layout and
``make sat-saturation-views`` for its views. ``make sat-signoff`` builds
release 1.5's layout if it is not there, the change, its views, signs it off
with ``signoff/chz_compact_eco.toml``, and runs the own checks of release 1.5
on it, with the drop-in check and the abstract held to release 1.5's. ``make
signoff`` runs it after release 1.5. Continuous integration does not run its
design and bench checks, since it already takes about 19 minutes of its aim
of 20.

The routed netlist must be equivalent to the patched RTL. The sign-off holds
the pins, pin order, outline, and M8 and M9 of release 1.5, and its
placement: every cell of release 1.5 that the change keeps stays on its site,
and the new cells take free sites. The cells that the change removes are
listed, with their reason, as the only exceptions, since the check does not
count fill, and the counts of added and removed cells may not exceed those
of step 1.

The whole sign-off of the change, run R37, gave these figures beside
release 1.5's (R33). Power is at TT on the workload, and the memories' share
is an estimate.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5
     - release 1.6
   * - setup at SS, hold at SS, TT and FF (ps)
     - +41.4, +25.3, +16.4, +9.8
     - +41.5, +25.3, +16.4, +9.8
   * - setup of the change's worst new path, the OFDM flag, at SS (ps)
     -
     - +57.2
   * - power, of which logic (mW)
     - 63.09, 22.88
     - 63.12, 22.91
   * - static IR drop, VDD and VSS
     - 0.95%, 0.90%
     - 0.95%, 0.90%
   * - cells placed, of which added, removed and resized by the change
     - 47,766
     - 47,832, 124, 58 and 1
   * - spare gates left
     - 500
     - 499
   * - wire length (um)
     - 298,450
     - 301,713

Register-file derivative
------------------------

Release 1.7, named ``chz_rf``, is the function of release 1.6 on the kit's
two-port register files, laid out anew on a smaller outline at 70%
utilization at the start of placement. Its ports, registers, addresses,
outputs, schedule per clock cycle, clocks, constraints and port budgets are
those of release 1.6, ``SATURATION`` included, and it is a new footprint for
the top level (see the Integration notes, Release 1.7).

Memories
~~~~~~~~

Each history bank is one ``fakeregfile_128x64`` and the coefficient store is
four ``fakeregfile_64x64``, each holding 64 bits of the 256-bit word. Every
memory stays behind the wrapper of release 1.6 (``sram_128x64`` and
``sram_64x256``), and only the wrappers change.

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - size (um)
     - area (um2)
     - release 1.6's macro, area (um2)
   * - bank (7)
     - ``fakeregfile_128x64``
     - 8.36 x 33.60
     - 280.9
     - ``fakeram7_128x64``, 361.2
   * - store, one quarter of the word (4)
     - ``fakeregfile_64x64``
     - 8.36 x 28.00
     - 234.1
     - ``fakeram7_64x256`` for the whole word, 1,556.1

The seven banks and the store take 2,902.6 um2 against 4,084.2 um2. A
register file has a read port (``rclk``, ``ren_in``, ``raddr_in``,
``rdata_out``) and a write port (``wclk``, ``wen_in``, ``waddr_in``,
``wdata_in``, ``wmask_in``), with every pin on its west edge on M4.

The schedule was written for single-port banks and stays as it is, so each
wrapper drives both ports from its one address and its single-port controls.

.. list-table::
   :header-rows: 1

   * - macro pin
     - driven by the wrapper with
   * - ``rclk``
     - the wrapper's read clock, gated by the read enable
   * - ``wclk``
     - the wrapper's write clock, gated by the write enable
   * - ``ren_in``
     - the read enable, ``ce`` and not ``we``
   * - ``wen_in``
     - the write enable, ``ce`` and ``we``
   * - ``raddr_in``, ``waddr_in``
     - ``addr``
   * - ``wdata_in``
     - ``wdata`` (for the store, bits 64q+63 to 64q of quarter q)
   * - ``wmask_in``
     - all ones
   * - ``rdata_out``
     - ``rdata`` (for the store, bits 64q+63 to 64q from quarter q)

Every access therefore falls in the cycle in which release 1.6 makes it, and
every output, register and schedule per cycle is release 1.6's, bit-exact to
the model.

Each clock pin of a register file draws its energy on every edge, whatever its
enable is, so each wrapper has two clock gates (``cg_cell``), one for each
port, in place of release 1.3's one. A bank's read clock has an edge only in a
cycle that reads and its write clock only in one that writes. One gate of the
store drives the four read clocks and the other the four write clocks. As in
release 1.3 the reset does not force these gates open, and their test enable
is ``scan_en``. With one gate for both pins, both clocks of every bank would
run in every access, which costs about 13.7 mW on the workload.

The schedule leaves three combinations of the macro's pins unused, and the
model defines each of them:

- A read and a write of one address in one cycle never occur, since the read
  enable excludes the write enable. The model returns the word stored before
  the edge.
- The mask is never partial. The model writes only the bits whose mask bit is
  set.
- In a cycle without a read, ``rdata_out`` holds the word of the last read.
  The design does not rely on it. A bank's output register loads only in the
  cycle after a read of its bank, the store's word register only in the cycle
  after a filter read, and the register port takes a store word in the cycle
  after its own read, each at the first edge after the read, before any later
  access can change ``rdata_out``.

The four store quarters share one address, one clock and one pair of
enables, so the word is always read and written whole, as in release 1.6.

Models
~~~~~~

The kit's behavioural Verilog of these macros describes one clock, a
``ce_in`` and ``we_in`` pair and a single port whose write ORs the data into
the stored word, which matches neither their Liberty nor their LEF. The
project therefore models each register file itself, from the Liberty's pins
and arcs: a write on the rising edge of ``wclk`` when ``wen_in`` is high,
under the mask, and a read on the rising edge of ``rclk`` when ``ren_in`` is
high, held until the next read. The sign-off configuration names these
models for the macros.

Their Liberty is a single typical view, like the SRAMs', so timing through
them carries a derate of 10%, early and late, on the macros' cells in the
constraints of both modes and at every corner, as for the SRAMs, and their
power is an estimate. The specification's limits take 3 mW for each bank and 5 mW for the
store, shared by bits, so 1.25 mW for each quarter.

Saturation channel
~~~~~~~~~~~~~~~~~~

In release 1.6 the flip-flops of ``scq_out_tag`` also drove the selection of
the channel's bit in ``SATURATION``, which took the port's budget at SS from
+210.0 to +53.2 ps (run R37). In this release an output port's flip-flop drives
only its port. The formatter keeps a copy of the tag, loaded in the same cycle
from the same value, and ``SATURATION`` takes the channel from the copy, so
every bit keeps its stated latency.

Identification
~~~~~~~~~~~~~~

The ``ID`` register reads 0x43485A6E: ``LANES`` in bits 3:0 and layout
revision 6 in bits 7:4. Its ``scan_out`` bits are low while ``scan_mode`` is
low, as in release 1.3.

Outline
~~~~~~~

The outline is derived as for release 1.5 from the synthesized netlist of the
patched RTL: 42,076 cells, 7,655.5 um2 of cells after the scan swap, an
estimated 75.8 um2 of taps and 2,902.6 um2 of macros. At 70% and about 1.5:1
this gives a die of 16,295 um2, 5 um2 inside the specification's goal of
16,300 um2, and the first netlist of the change gave 16,317 um2, over it (run
R41). The core is therefore sized for 70.2%, within the accepted 69% to 71%:
149.202 by 101.520 um (376 rows), a die of 153.522 by 105.840 um, 16,248.8
um2, 9.7% smaller than release 1.5's.

Floorplan
~~~~~~~~~

A register file is 8.36 um wide and has every pin on its long west edge, so
two macros cannot stand side by side without closing the pins of the one to
the east. Three banks in one column would take 100.8 um of the 101.52 um
core height and leave no way across the column below M5, and a trial with a
quarter of the store at the head of each of four full columns left about 300
gcell edges over capacity on M6 (run R41). The banks therefore stand in four
columns, two in each of the first three and bank 6 in the fourth. A column's
upper bank stands 0.96 um below the core's north edge and its lower bank
4.32 um above the south edge, for the chain ends as in release 1.3, which
leaves a corridor of 29.04 um between them where every layer crosses the
column. The columns face each other in pairs across one shared channel, which
holds both columns' interface registers and hold buffers: columns 0 and 2 are
mirrored with their pins east, and columns 1 and 3 are unmirrored with their
pins west.

The strip in front of each macro's pins, kept free of the first placement for
hold buffers, is sized for five buffers an input as in release 1.0, but the
64 write-mask pins are tied high and take none. The strip is therefore 1.512
um for a bank and 1.944 um for a store quarter, and a column is a halo, a
macro, a halo, a strip and half of a 4.32 um channel wide, 14.202 um. The
logic bands share what is left at 89% of their areas at one density, the
west band no narrower than the store needs.

.. list-table::
   :header-rows: 1

   * - band
     - from, to (um)
     - contents
   * - west
     - 2.160, 36.018
     - halfband, rotator, the store and its word register and tap select
   * - column 0, pins east
     - 36.018, 50.220
     - banks 0 and 1 at x = 37.098 um
   * - column 1, pins west
     - 50.220, 64.422
     - banks 2 and 3 at x = 54.972 um
   * - column 2, pins east
     - 64.422, 78.624
     - banks 4 and 5 at x = 65.502 um
   * - column 3, pins west
     - 78.624, 92.826
     - bank 6 at x = 83.376 um
   * - spine
     - 92.826, 103.626
     - crossbar, scheduler
   * - lanes
     - 103.626, 150.714
     - fourteen lane strips of 26 rows
   * - east
     - 150.714, 151.362
     - formatter, output registers

The upper banks stand at y = 69.12 um and the lower at y = 6.48 um. A mirrored
column stands a halo inside its band's west edge, moved east by whole sites
until no M5 track lies within 16 nm of its pins' outer edge: a layout with
column 2's pins 8 nm from a track left 885 spacing faults on M4 at those pins
after detailed routing (run R41), so column 2 moved east by two sites.

The store's four macros stand in two stacks of two in the south-west corner.
Quarters 0 and 1 are mirrored, flush with the core's west edge at x = 2.16
um, and quarters 2 and 3 are unmirrored at x = 20.898 um, facing them across
one channel that holds the word register, the tap select and the macros' hold
buffers. The broadcast of the coefficient leaves this channel toward the
lanes. The lower macros stand at y = 2.16 um and the upper ones at y = 30.24
um, on the next step of the eight-row grid, so that their pins stay on the M4
tracks, 0.08 um above the lower ones. The sample input's pins lie on the west
edge above the store, from 61.32 to 101.68 um, where the store does not block
M4. The other pins keep the edges of release 1.0 and their order along each
edge, on the new edges, and the chain ends sit beside their pins, as in
release 1.5.

Build and sign-off
~~~~~~~~~~~~~~~~~~

The derivative is built in a tree of its own, ``build/rf/tree``, which ``make
rf-tree`` lays out from every file that git tracks, patched by
``derivative/lowpower.patch``, ``derivative/compact.patch``,
``eco/saturation.patch`` and ``derivative/regfile.patch``. The last patch
changes the wrappers, adds the memories' models, the tag's copy and
``REVISION`` 6, sets the bench's expected ``ID`` and, for the build with gate
probes, its count of 238 clock gates, and sets the flow settings of the
outline and floorplan above. ``make rf-TARGET`` makes a target in the
tree, and ``make rf-signoff`` builds the layout to GDS and the hand-off
views, signs it off with ``signoff/chz_rf.toml`` and runs the own checks of
release 1.5 on it. The configuration includes the derivative's locked limits,
which keep release 1.5's bars with the register files' power figures and add
``die_area_um2`` at most 16,300 um2, and adds release 1.3's bound on the
logic's power as a goal of its own. ``make signoff`` runs it last.

Figures
~~~~~~~

The whole sign-off of the derivative, run R42, gave SIGNOFF PASS with these
figures beside release 1.6's (R37). Power is at TT on the workload, and the
memories' share, the current and the drop are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.6
     - release 1.7
   * - die (um2)
     - 18,000.6
     - 16,248.8
   * - setup at SS, hold at SS, TT and FF (ps)
     - +41.5, +25.3, +16.4, +9.8
     - +40.1, +17.0, +9.1, +6.8
   * - ``scq_out_tag`` setup slack at SS (ps)
     - +53.2
     - +192.0
   * - power, of which logic (mW)
     - 63.12, 22.91
     - 63.47, 22.46
   * - static IR drop, VDD and VSS
     - 0.95%, 0.90%
     - 0.95%, 0.96%
   * - cells synthesized, placed
     - 42,045, 47,832
     - 42,076, 48,558
   * - wire length (um)
     - 301,713
     - 289,314

Filter responses
----------------

The figures in this section are gains relative to DC, computed from the integer
coefficients by ``python3 model/design.py``. The same script designs the OFDM
and SC-QAM sets below and prints their taps.

**Halfband.** The coefficients are a 31-tap halfband with a Kaiser window of
beta 5, normalized to a DC gain of one, scaled by 2^18 and rounded. The centre
tap is then set to 2^17, and tap 14 (with tap 16) takes the rounding residue, so
that the even taps sum to exactly 2^17. The model rebuilds the coefficients in
this way and checks them against the table of the Halfband decimator section.
Frequencies are at the input rate of 409.6 Msps.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - ripple from 0 to 60 MHz
     - 0.007 dB
   * - ripple from 0 to 80 MHz
     - 0.028 dB
   * - gain at 90 MHz
     - -0.89 dB
   * - gain at 96 MHz
     - -2.59 dB
   * - gain at 102.4 MHz
     - -6.02 dB
   * - rejection from 108.8 to 204.8 MHz
     - 11.8 dB
   * - rejection from 124.8 to 204.8 MHz
     - 54.2 dB

Components above 124.8 MHz fold onto 0 to 80 MHz after the decimation and are
rejected by at least 54 dB. The outer 16 MHz on each side of a 192 MHz block lie
in the transition band.

**OFDM sets.** Set A and set B are lowpass filters for the OFDM block. Each is a
least-squares fit over a dense frequency grid to unit gain in the passband and
zero from the stopband edge to 102.4 MHz, with the stopband weighted ten times
the passband. The taps are normalized to a DC gain of one and rounded to Q1.15,
and a[15] takes the rounding residue, so the 16 taps sum to exactly 2^14. Set A
passes the band that the halfband leaves flat, 80 MHz on each side of the
centre. Set B has both edges 8 MHz lower. Both have the zero at 102.4 MHz that
every 32-tap symmetric filter has.

.. list-table::
   :header-rows: 1

   * - figure
     - set A
     - set B
   * - passband edge
     - 80 MHz
     - 72 MHz
   * - stopband edge
     - 96 MHz
     - 88 MHz
   * - passband ripple
     - 0.215 dB
     - 0.419 dB
   * - stopband rejection
     - 49.7 dB
     - 47.1 dB
   * - gain at 96 MHz
     - -49.7 dB
     - -64.2 dB
   * - largest tap
     - 20278
     - 19513

Set A, a[0] to a[15]: -45, 116, -191, 236, -210, 79, 171, -518, 898, -1203,
1292, -1002, 143, 1605, -5265, 20278.

Set B, a[0] to a[15]: -84, 5, 132, -243, 208, 38, -424, 727, -666, 65, 971,
-1996, 2294, -1017, -3139, 19513.

**SC-QAM set.** The SC-QAM set is a symmetric 64-tap least-squares lowpass for a
6 MHz Annex B channel at 204.8 Msps. The passband reaches 3.0 MHz, which holds a
channel of 5.36 Msym/s with a roll-off of 0.12. The stopband starts at 9.8 MHz,
because components above it fold into the passband after the decimation by 16
to 12.8 Msps, and it is weighted 100 times the passband. The taps are
normalized to a DC gain of one and rounded to Q1.15, and g[31] and g[32] take
the rounding residue.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - ripple from 0 to 3 MHz
     - 0.234 dB
   * - gain at 6.4 MHz
     - -6.8 dB
   * - rejection from 9.8 to 102.4 MHz
     - 38.1 dB
   * - largest tap
     - 1996

g[0] to g[31], with g[63 - k] = g[k]: -24, -40, -58, -80, -103, -127, -151,
-172, -188, -198, -199, -189, -165, -126, -71, 2, 93, 202, 327, 467, 619, 781,
948, 1117, 1283, 1441, 1586, 1715, 1824, 1908, 1966, 1996.

**Test vectors.** The workload and restart vectors load these three sets, with
every SC-QAM tap moved by up to 3 so that all 64 taps differ. A symmetric set
would hide a tap that is applied in reverse order. The limits vectors load set A
scaled by 1.5 as set A, set A scaled by -1.5 with a[15] = -32768 as set B, and
the SC-QAM set scaled by 2 with g[0] = -32768 and g[63] = 32767, so that every
stage saturates at both ends.
