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
channel 0, 1 and so on in consecutive cycles.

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
pattern the OFDM queue would need 27 words at B = 6. With the rule, from the
check to the next free bank cycle is at most 17 cycles, in which the input
limits allow at most 5 new OFDM words and 3 new words a channel, so the queues
stay within 8 and 4 words.

Bank reads come first. In each cycle, each stream's write queue writes its
oldest word if that word's bank is not read in that cycle. The OFDM queue wins
over the SC-QAM queues, and channel c over channel c + 1, where two want one
bank.

The lane load at B = 6 is 1,024 busy cycles in every 1,250 (82%), and 9,830 of
12,000 lane-cycles in every 1,000.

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
when the output reaches the formatter. Reset selects set A as the active OFDM
set, and the store keeps its contents.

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
are both timed. The reset input must be held for at least three cycles of its
clock, with the clock running. ``scan_mode`` selects the reset input directly.
The synchronized reset forces every clock gate open, so that synchronous resets
reach gated registers.

``rst_dsp_n`` alone clears the datapath, the schedule, the write queues, the
phases and the configuration registers. Samples that arrive during it are
dropped. The banks are not cleared, and the first outputs after reset are those
whose whole window was written after it (o[31], s_c[3]). A register-port
request during it is acknowledged only after it ends. The read-return register
has no reset and changes only while the acknowledge is low, so a read in flight
returns either the value from before the reset or the value after it.

``rst_cfg_n`` alone clears the register-port interface only. A transfer in
flight when it is asserted may or may not have taken effect in ``clk_dsp``, and
is not acknowledged.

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
