=======================================
dufourspitze-chest block specification
=======================================

The block estimates the uplink channel from sounding reference signals (SRS) for one
antenna panel of an FR2 radio unit. It takes four receive streams of comb-4 SRS
resource elements (REs) from the front-end FFT on its north edge, removes the
sequence and each symbol's common phase error, denoises the estimate in the delay
domain and sends two ports' estimates per stream south to the beam-management
processor over AXI4-Stream. It runs at 1.0625 GHz in ASAP7 and is built as three
levels: the lane partition (placed four times), the denoiser partition (placed once)
and the top ``chest``.

This document is the reference for the RTL, the reference model in ``model/`` and the
testbench. Every fixed-point step is given exactly, so that the model and the RTL
agree bit for bit. Port and register details are in the interface description
(doc/interface.rst).

.. contents::
   :local:
   :depth: 1

Operation in brief
==================

A resource is up to four OFDM symbols of ``SEQ_LEN`` REs per stream (792 at the full
bandwidth of 264 resource blocks). Lane ``n`` captures stream ``n``'s resource into
one 256x128 memory per symbol, then runs three passes over it: an initial pass and
two refinements. Each pass removes the Zadoff-Chu (ZC) sequence and the reference
cyclic shift, derotates each symbol by its current common phase, averages the
symbols into a channel estimate H(k), and correlates each symbol with H(k) to find
its remaining phase error. The last pass writes H(k) into the lane's estimate memory
in the order in which the denoiser's first transform stage reads it.

The denoiser serves the lanes that hold an estimate in round-robin order. For each it
runs a 1024-point inverse transform of the zero-filled estimate, measures the noise
level from the taps outside both ports' delay windows and, for each of the two UE
ports, keeps the taps inside the port's window that rise above the noise threshold
and runs a forward transform. The port's residual cyclic-shift ramp is removed as
its estimates are unloaded. The top's egress formatter block-scales each port's
estimates and sends them two per beat.

Throughput
==========

The denoiser sets the rate. One 1024-point radix-4 transform is five stages of 256
butterflies at one butterfly per cycle. Each stream needs three transforms (one
inverse, two forward), so a stream costs 15 x 256 = 3,840 butterfly cycles, plus at
most 13 cycles of pipeline drain and control at each of the 14 stage boundaries and
about 20 cycles to start a stream and divide out the noise threshold::

   15 x 256 + 14 x 13 + 20 = 4,042 cycles per stream
   4 x 4,042              = 16,168 cycles per resource on all four streams

against the requirement of 16,500. There is no separate load or unload step: the
first stage reads lane words straight from the lane bus, and each port's results are
unloaded from a bank set while the next transform runs in the other two.

A lane needs ``NUM_SYM x SEQ_LEN`` cycles to capture (3,168 at four symbols) and
three passes of the same length at one RE per cycle, plus the phase turnaround between
passes. The settings request for the next resource overlaps the passes. The lane
parameter ``LANE_RATE`` gives the rate in REs per 100 cycles: 100 (the design as built)
or 50, where the three complex products share their multipliers.

With S = ``NUM_SYM`` and N = ``SEQ_LEN``, the time from the cycle in which a resource's
last RE is accepted to the first cycle with ``est_avail`` high, the previous estimate
having been sent, is at most::

   T = P + max(0, 256 - N) + max(0, 160 - S x N) cycles

   P = 3 x S x N + 61     LANE_RATE = 100, S = 2 to 4
   P = 4 x N + 61         LANE_RATE = 100, S = 1 (the last pass takes two cycles a bin)
   P = 6 x S x N + 67     LANE_RATE = 50

The second term is the zero fill of the estimate memory. The third is the wait for the
step-word division, which ends 160 cycles after the capture opens and so delays only a
resource of fewer than 160 REs. For four symbols of 792 REs, T is 9,565 cycles at
``LANE_RATE`` = 100 and 19,075 at 50. The next resource's first RE can be accepted in
the cycle after ``est_avail`` rises, so a lane fed at one RE per cycle takes T + S x N
cycles a resource: 12,733 at ``LANE_RATE`` = 100, well inside the denoiser's period, and at most
22,243 at ``LANE_RATE`` = 50, where the lanes would set the rate. The design is
therefore built at ``LANE_RATE`` = 100.

Number formats
==============

REs, estimates and transform data are complex numbers with 16-bit two's-complement I
and Q (Q1.15). A 32-bit RE or estimate word carries I in bits [31:16] and Q in bits
[15:0]. Rotators from the sine tables are 12-bit two's-complement values of at most
2047 in magnitude (Q1.11). ``>>>`` is an arithmetic shift right, which rounds towards
minus infinity. "Saturate to 16 bits" clamps to [-32768, 32767]. Phases are binary
fractions of a turn.

Sine tables
===========

Both partitions use quarter-wave tables. A table holds one quadrant of a sine, and the
other quadrants and the cosine follow from symmetry ("Numerically controlled
oscillator", Architecture and Operation, Phase-to-Amplitude Converter).

Widths from the truncation spurs
--------------------------------

We size the tables against the estimator's own noise floor. The highest SNR at which
the estimate must still improve is taken as 35 dB per RE, which is beyond what FR2
links use for 64QAM. Averaging four symbols gains 6 dB, and a delay window of 64 of
the 792 occupied bins gains 10.9 dB more, so the estimate's noise floor lies at about
-52 dBc. Every truncation spur must sit at least 10 dB below that, at -62 dBc or
lower.

"Numerically controlled oscillator" (Mitigation and Optimization, Phase Truncation
Spurs and Amplitude Truncation Spurs) gives the largest phase-truncation spur as about
-6.02 dB per phase bit kept and the largest amplitude spur as -6.02B - 1.76 dBc for B
amplitude bits. Hence:

========================  ==========================  ==================  =============
table                     phase bits (spur)           amplitude bits      table entries
========================  ==========================  ==================  =============
lane sequence and phase   11 (-66.2 dBc)              12 (-74.0 dBc)      513
denoiser twiddles         10, exact for N = 1024      12 (-74.0 dBc)      257
========================  ==========================  ==================  =============

Eleven phase bits are the fewest that reach -62 dBc. The twiddle phases of a
1024-point transform are exact multiples of 1/1024 turn, so ten bits leave no phase
truncation at all. Twelve amplitude bits are the fewest that reach the target with a
whole byte plus sign of margin dropped; eleven would give -68 dBc, which also meets it,
but the twelfth bit costs little in the multipliers and keeps the rotator gain error
under 0.05%.

Table contents
--------------

The lane table holds ``S11[i] = round(2047 x sin(2 pi i / 2048))`` for i = 0..512, the
denoiser table ``S10[i] = round(2047 x sin(2 pi i / 1024))`` for i = 0..256. Rounding
is to the nearest integer, halves away from zero. For a phase index ``p`` of W bits
(W = 11 or 10), with ``q = p[W-1:W-2]``, ``a = p[W-3:0]`` and ``Q = 2^(W-2)``:

=====  ==========  ==========
q      sin(p)      cos(p)
=====  ==========  ==========
0      S[a]        S[Q - a]
1      S[Q - a]    -S[a]
2      -S[a]       -S[Q - a]
3      -S[Q - a]   S[a]
=====  ==========  ==========

Lane
====

Capture
-------

The lane accepts REs from its ingress port (``in_valid``, ``in_data``, ``in_sym``,
``in_last``, ``in_ready``). The RE with index k (from 0) of symbol s is written to
symbol s's capture memory at address ``k >> 2``, slot ``k & 3``, where slot j occupies
bits [32j+31:32j] of the 128-bit word. The packer writes a word when its slot 3 is
filled or when the symbol's last RE arrives (unfilled slots are written as zero).

A resource is well formed when it has exactly ``NUM_SYM`` symbols of exactly
``SEQ_LEN`` REs: ``in_sym`` is 1 on RE ``SEQ_LEN - 1`` of each symbol and on no other,
and ``in_last`` is 1 on the last RE of symbol ``NUM_SYM - 1`` and on no other. At the
first RE that breaks this rule the resource is dropped: ``DROP_COUNT`` counts it, and
every RE up to and including the next one with ``in_last`` = 1 is discarded (the
breaking RE itself may be that one). A setting outside its range (see the register
map) makes every resource mismatch. Capture after a core reset starts at the first RE
that arrives, and a partial resource is dropped by the same rule.

The lane takes its settings (a copy of the ring node's holding set) before it accepts
the first RE of each resource, and keeps them for that resource. It requests the set
for the next resource as soon as the last RE of the current one has been captured, so
the request overlaps the passes. Software must therefore apply the set for resource
r+1 before resource r's last RE is sent, and an APPLY after that goes to resource
r+2. ``in_ready`` is 0
while the lane waits for settings and while its capture memories still hold a
resource being processed.

Sequence removal
----------------

Each pass visits subcarriers k = 0..SEQ_LEN-1 in order and, for each, symbols
s = 0..NUM_SYM-1 in order. The sequence of symbol s is the ZC sequence of root
``q_s`` and length ``N_ZC`` (register ``ZC_LEN``), extended cyclically, times the
reference cyclic shift ``n_cs`` (register ``CS_REF``, 0..11, comb 4):

   r_s(k) = exp(j 2 pi n_cs k / 12) x exp(-j pi q_s m (m + 1) / N_ZC),   m = k mod N_ZC

The removal multiplies by conj(r_s(k)), whose phase in turns is generated by 32-bit
phase accumulators:

* ZC step word, computed by the lane when it takes its settings:
  ``K_s = floor(q_s x 2^32 / N_ZC)`` (32 bits).
* ZC accumulators per symbol, stepped once per subcarrier: ``A_s(0) = 0``,
  ``D_s(0) = K_s``; ``A_s(m+1) = A_s(m) + D_s(m)``, ``D_s(m+1) = D_s(m) + K_s``
  (mod 2^32). When k reaches a multiple of ``N_ZC`` both restart (``A = 0``,
  ``D = K_s``).
* Shift accumulator, shared by the symbols: ``C(0) = 0``, ``C(k+1) = C(k) + KC``,
  ``KC = floor(n_cs x 2^32 / 12)``.
* Removal phase ``psi = A_s(k mod N_ZC) - C(k)`` (mod 2^32) and phase index
  ``p = psi[31:21]``; ``c = cos(p)``, ``s = sin(p)`` from the lane table.

With y the RE:

   uI = (yI x c - yQ x s) >>> 11,   uQ = (yI x s + yQ x c) >>> 11     (18 bits)

Derotation, rounding point and averaging
----------------------------------------

Each symbol has a 16-bit phase ``theta_s``, zero at the start of a resource. The
derotator is ``(ct, st)`` = (cos, sin) of index ``theta_s[15:5]``:

   sumI = uI x ct + uQ x st,    sumQ = uQ x ct - uI x st

The product is registered as ``zr = sum[28:10]`` (19 bits per component: two guard
bits, 16 result bits and the round bit). The base design truncates after that
register: ``z = zr[16:1]`` (16 bits, wrapping on overflow). The register and its
round and guard bits are kept through synthesis for the rounding change, which will
replace the truncation by ``sat16((zr >>> 1) + zr[0])``.

The channel estimate is the average of the symbols' z. With S = ``NUM_SYM`` and the
sum ``Z = z_0 + ... + z_{S-1}`` in 18 bits:

   H(k) = Z >>> sh                  for S = 1, 2, 4, with sh = 0, 1, 2
   H(k) = (Z x 21845) >>> 16        for S = 3

The result is 16 bits and cannot overflow. 21845 / 65536 is a third to within 0.002%,
so H has the same gain at every symbol count (for example Z = 3 x 6000 gives 5999).

Correlation and phase update
----------------------------

For each subcarrier, once H(k) is known, each symbol's z is correlated with it:

   PI = zI x HI + zQ x HQ,   PQ = zQ x HI - zI x HQ
   CI_s += PI >>> 12,        CQ_s += PQ >>> 12      (32-bit accumulators, cleared at pass start)

At the end of the pass a pipelined CORDIC gives each symbol's correction
``phi_s = angle(C_s)`` in 16-bit turns:

1. ``m = (CI ^ (CI >>> 31)) | (CQ ^ (CQ >>> 31))``. If m = 0, phi = 0.
2. L is the bit length of m (1..31) and ``r = max(0, L - 20)``;
   ``x = CI >>> r``, ``y = CQ >>> r``; z = 0.
3. If x < 0: x = -x, y = -y, z = 0x8000.
4. For i = 0..13, in 24-bit signed arithmetic: if y >= 0,
   ``x, y, z = x + (y >>> i), y - (x >>> i), z + T_i``; otherwise
   ``x, y, z = x - (y >>> i), y + (x >>> i), z - T_i``, where
   T = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1
   (``round(atan(2^-i) / 2 pi x 2^16)``). Both updates use the old x and y.
5. phi_s = z mod 2^16.

The phase then becomes ``theta_s = theta_s + phi_s`` (mod 2^16) for the next pass.
The initial pass and the first refinement update the phases. The second refinement
computes its corrections too (the convergence flag will read them) but has no later
pass to apply them to.

The turnaround, from the last correlation product of one pass to the first derotated
RE of the next, is at most 22 cycles by the requirements. The base design holds it to
21, so that the rounding change can add one cycle. The next pass starts reading and
removing the sequence before the new phases are known. An RTL assertion in the lane
measures the turnaround.

Estimate memory and stream
--------------------------

The last pass writes H(k) to the estimate memory so that word w holds bins w, w+256,
w+512 and w+768 of the zero-filled 1024-bin estimate, in slots 0 to 3. Bins at or
beyond ``SEQ_LEN`` are zero. Bins below 256 (and words w with SEQ_LEN <= w < 256) are
written as whole words with zeros in the other slots. Later bins are merged by a
read-modify-write, since the macro has no write mask. Each merge takes two macro
cycles, so with one symbol (one H every cycle) the last pass issues one subcarrier
every two cycles. The last pass does not start writing until the previous estimate
has been sent to the denoiser.

After the last bin, words ``SEQ_LEN`` to 255 are written as zeros, one per cycle,
before ``est_avail`` rises. When the estimate is complete, the lane copies the
denoiser's part of its settings into a header register and raises ``est_avail``. With
``est_grant`` high in cycle c (and ``est_avail`` already high in that cycle),
``est_avail`` is 0 from cycle c+2 and the header beat is sent in cycle c+3. The lane
sends 257 beats on consecutive cycles with ``est_valid`` = 1: the header beat, then
words 0 to 255, with ``est_last`` on word 255. The header beat is:

==========  ==============================================
bits        field
==========  ==============================================
[9:0]       port 0 window start (``P0_WIN_START``)
[20:10]     port 0 window length (``P0_WIN_LEN``)
[30:21]     port 1 window start
[41:31]     port 1 window length
[49:42]     threshold factor (``THR_FACTOR``, unsigned Q4.4)
[53:50]     port 0 cyclic-shift offset (``P0_CS``, 0..11)
[57:54]     port 1 cyclic-shift offset
[67:58]     ``SEQ_LEN``
[127:68]    zero
==========  ==============================================

A grant while ``est_avail`` is 0 is ignored, including one in the cycle before
``est_avail`` rises, and ``est_avail`` then stays high until a grant arrives while it
is 1.

Denoiser
========

Banks and addressing
--------------------

The twelve 256x32 banks form three sets A, B and C of four banks. A transform value
with index n (0..1023) is kept in bank ``(n0 + n1 + n2 + n3 + n4) mod 4`` of its set,
at address ``n >> 2``, where n4..n0 are the base-4 digits of n. The four operands of
every butterfly differ in exactly one digit, and the two bins of an unload beat
(2i and 2i+1) differ in digit 0, so no two accesses of one cycle meet in one bank.

Inverse transform
-----------------

Decimation in frequency, natural order in, base-4 digit-reversed order out. Stage
t = 1..5 has span L = 256, 64, 16, 4, 1. Each butterfly has a base b (a multiple of
4L) and an offset j (0..L-1), and reads ``a_i = x[b + j + iL]``, i = 0..3:

   y0 = a0 + a1 + a2 + a3        y1 = a0 + j a1 - a2 - j a3
   y2 = a0 - a1 + a2 - a3        y3 = a0 - j a1 - a2 + j a3

Each y (18 bits) is scaled as ``y >>> 2``. Then ``x[b + j + mL] = y_m x V^e`` with
``e = (m x j x 256 / L) mod 1024`` and V = exp(+j 2 pi / 1024); (c, s) = (cos, sin) of
e from the denoiser table, ``outI = (yI c - yQ s) >>> 11``,
``outQ = (yI s + yQ c) >>> 11``, both saturated to 16 bits. Output 0 is not
multiplied. Stage 1 reads its operands from the lane word j (slots 0..3 are a0..a3)
instead of a bank set. After stage 5, location n holds delay tap
``d = digitrev(n)`` of the profile.

Noise level and threshold
-------------------------

Tap d lies in port p's window when ``(d - start_p) mod 1024 < length_p``. While
stage 5 writes, the denoiser adds ``|I| + |Q|`` of every tap that lies in neither
window into ``noise_sum`` (27 bits) and counts those taps in ``noise_count``. Then
``thr = floor(factor x noise_sum / (16 x noise_count))``, limited to 2^17 - 1, and
thr = 0 when noise_count = 0.

Because the ramp left on port p's REs is exp(+j 2 pi cs_p k / 12), the port's taps
appear around tap ``(-cs_p x 1024 / 12) mod 1024`` plus the channel delay. With
cs_p = 6 that is tap 512, and with cs_p = 3 tap 768. Software sets the port's window
start accordingly.

Forward transforms
------------------

One per port, decimation in time, digit-reversed order in, natural order out. Stage
t = 1..5 has span L = 1, 4, 16, 64, 256, with operands as above. Stage 1 of port p
replaces an operand by zero unless its tap lies in port p's window and its
``|I| + |Q|`` is greater than thr. Each operand i = 1..3 is first multiplied by
``W^e``, ``e = (i x j x 256 / L) mod 1024``, W = exp(-j 2 pi / 1024):
``outI = (aI c + aQ s) >>> 11``, ``outQ = (aQ c - aI s) >>> 11``, saturated to 16
bits. Then

   y0 = a0 + a1 + a2 + a3        y1 = a0 - j a1 - a2 + j a3
   y2 = a0 - a1 + a2 - a3        y3 = a0 + j a1 - a2 - j a3

each saturated to 16 bits, and ``x[b + j + mL] = y_m``. After stage 5 location k
holds bin k. While stage 5 writes, the denoiser keeps the largest ``|I| + |Q|`` of
the bins below ``SEQ_LEN`` as ``peak_p``.

Set rotation
------------

The profile of the inverse transform is written into the free set and kept there
until port 1's first stage has read it. Port 0's result is unloaded from its set
while port 1's transform runs in the other two, and port 1's result is unloaded while
the next stream's inverse transform runs its first four stages. Stage 5 of an inverse
transform waits until the set it writes has been unloaded. The next lane is granted
only once port 0's unload has read its last beat, because lane words cannot be paused
and the inverse transform's first stages need that set. The butterfly pipeline,
from SRAM read to SRAM write, is at most 11 cycles, and an RTL assertion checks it.

Unload and cyclic-shift ramp
----------------------------

Each port's bins k = 0..SEQ_LEN-1 leave two per beat (k even first). The port's
residual cyclic-shift ramp is removed on the way: with ``t = (cs_p x k) mod 12`` and
(c, s) from the table below,
``outI = (vI c + vQ s) >>> 11``, ``outQ = (vQ c - vI s) >>> 11``, saturated to 16
bits.

===  =====  =====  ===  =====  =====  ===  =====  =====  ===  =====  =====
t    c      s      t    c      s      t    c      s      t    c      s
===  =====  =====  ===  =====  =====  ===  =====  =====  ===  =====  =====
0    2047   0      3    0      2047   6    -2047  0      9    0      -2047
1    1773   1024   4    -1024  1773   7    -1773  -1024  10   1024   -1773
2    1024   1773   5    -1773  1024   8    -1024  -1773  11   1773   -1024
===  =====  =====  ===  =====  =====  ===  =====  =====  ===  =====  =====

The block exponent of port p is the largest e in 0..15 with
``peak_p << e < 2^15``. It is 15 when peak_p = 0 and 0 when peak_p is 2^15 or more. Because a rotation never makes a
component larger than ``|I| + |Q|``, no unloaded value shifted by e overflows.

Each beat goes to the top with the stream, port, exponent and a last flag on the
port's final beat. The unload sends only while it holds a credit. It starts with 16
credits, the depth of the egress FIFO, and the top returns one for every beat that
leaves the FIFO.

Service order
-------------

A lane asserts ``est_avail`` while it holds an estimate not yet sent. When the engine
can start an inverse transform, the denoiser grants the next lane after the one last
served, in the order 0, 1, 2, 3, that asserts ``est_avail``. A lane that holds no
estimate is skipped, so an idle or misconfigured stream never stalls the others.
The granted lane's ``est_avail`` takes a few cycles to fall at the denoiser, and it is
not sampled again before that lane's stream has ended. After a core reset the search
starts at lane 0.

Top
===

Ingress
-------

Each stream has a two-entry skid buffer in the north band above its lane. Its
``ingN_ready`` is driven from a register.

Lane bus and switch
-------------------

Each lane's estimate bus (128 bits with valid and last) runs to the switch under the
denoiser through one pipeline register in the channel next to the lane. The switch
registers the granted lane's bus in front of the denoiser. ``est_avail`` and
``est_grant`` are registered once in each direction.

Egress
------

The return path registers the denoiser's unload beats. Each beat is formatted as it
enters the egress FIFO (16 entries), and the FIFO output is registered onto the
AXI4-Stream port: each 16-bit value is shifted left by the beat's exponent,
``eg_tdata[31:0]`` carries bin k and ``eg_tdata[63:32]`` bin k+1, ``eg_tuser`` =
{exponent, port, stream} (bits [6:3], [2] and [1:0]) and ``eg_tlast`` marks a port's
last beat. Beats of one stream leave in order, port 0 first. Beats of different
streams leave in the service order.

The FIFO depth follows from the credit loop. A pop loads the credit register on its
own edge, the credit crosses the top's and the denoiser's input registers, enables an
unload read, and the beat passes the bank read, the ramp multiply and its saturation,
the unload output register and the return path register before it is written into the
FIFO, which has no fall-through. From a pop to the earliest pop that it makes possible
is 9 cycles, so the FIFO needs at least 9 entries to send a beat every cycle while
``eg_tready`` is high. We use 16, which leaves room for one more stage on either side.
Because the unload sends only with a credit, the FIFO can never overflow, whatever
``eg_tready`` does.

Register ring
=============

The ring carries 8-bit frames in the ring_clk domain, daisy-chained from ``ring_in``
through the top's node (0), lane 0 (1), lane 1 (2), the denoiser (3), lane 2 (4) and
lane 3 (5), and back out on ``ring_out``. A frame is three bytes on consecutive
cycles with valid high, and frames are separated by at least one idle cycle. A node
that sees valid low restarts its byte count, which realigns it after a reset.

=====  =========================================================
byte   contents
=====  =========================================================
0      [7:5] hop count, [4] read, [3] done, [2:0] zero
1      register address
2      data: write data, or the read value on the way back
=====  =========================================================

A node forwards every byte. A frame with done = 0 and hop = 0 is executed by the node
that sees it: a write stores byte 2 at the address, a read replaces byte 2 by the
register's value, and done is set. A frame with done = 0 and hop > 0 is forwarded with
hop decreased by one. A frame with done = 1 passes unchanged. So a frame with hop h
addresses node h, and every frame comes back out of ``ring_out`` in order. A frame
that reaches ``ring_out`` with done = 0 addressed no node. Reads of unused addresses
return zero and writes to them are ignored.

Each node keeps its registers in the ring_clk domain. The lane's settings are
double-buffered: software writes staging registers, then writes 1 to ``APPLY``, which
copies the staging set into the holding set. The core takes the holding set at the
start of each resource through a four-phase handshake with two-flop synchronizers in
both directions: the core raises a request, the ring side answers with an
acknowledge, the core copies the holding set and drops the request, and the ring
side drops the acknowledge. The holding set is frozen from the ring side's sight of
the request until its acknowledge falls, and an ``APPLY`` in that time is carried
out when it falls. The core's status (resources completed, resources dropped) is
held stable by the core while its request is up, and the ring side copies it when it
acknowledges. The denoiser and the top send their status the same way, in a loop
that starts a new request as soon as the last one has ended.

Resets
======

The block has two reset inputs, ``rst_n`` for the core (clk) domain and ``ring_rst_n``
for the ring domain, both active low and asynchronous to the clocks. Each partition
synchronizes both resets itself. A reset synchronizer samples its input with two
flops, so assertion and release both take effect on a clock edge, and it gives two
outputs: an early reset, and the late reset one cycle after it. The early reset
clears every handshake output (``in_ready``, ``ingN_ready``, ``eg_tvalid``,
``ring_out_valid``, ``est_valid``, ``ret_valid``); the late reset clears all other
registers. A handshake output therefore falls on a clock edge, at least one cycle
before the logic behind it is reset, and stays low until one cycle after that logic
has left reset. No port accepts a transfer while the logic behind it is in reset.
In ``test_mode`` the synchronizers are bypassed and both outputs follow the raw
reset, so that scan patterns control it.

A core reset alone clears every datapath, drops ``ingN_ready`` and ``eg_tvalid``, and
leaves the ring registers as they are. The status counters are kept in the core, so
they read zero after a core reset, as soon as the next status copy has crossed. After
it, each lane requests a fresh holding set before it accepts an RE, so it always runs
on the values that software reads back. A ring reset alone restores every register
default, clears the holding sets to their defaults, ignores ``ring_in_valid`` and holds
``ring_out_valid`` low. After a ring reset alone, lane registers 0x20 to 0x22 read zero
until the lane next takes a settings set, although the counters in the core keep their
values.

A ring node takes a frame only if it has seen ``ring_in_valid`` low since its late
reset began, so a frame whose first byte reaches a node while that node is in reset is
lost whole and never leaves as a fragment. A frame whose first byte reaches ``ring_in`` at
the 4th ring_clk edge after ``ring_rst_n`` rises, or later, is executed. One that starts
at the 1st, 2nd or 3rd edge meets the late reset of the top's node and is lost whole,
since the synchronizer's two stages and the early-to-late cycle hold the late reset
through the 3rd edge. A node further along the ring sees the frame two ring_clk cycles
later for each node before it, after its own reset has ended. The
four-phase handshake needs no help from either reset: a side in reset holds its
request or acknowledge low, and the other side's level brings it back in step.

Minimum lengths: ``rst_n`` low for at least 48 clk cycles and ``ring_rst_n`` low for
at least 4 ring_clk cycles. The ring reset covers two synchronizer stages, the
early-to-late cycle and one cycle of synchronous clear, with margin for a synchronizer
that resolves one cycle late. The core reset must also outlast the ring side's
clearing of its acknowledge when both resets are asserted together. That takes up to
4 ring_clk cycles (40 ns) from the assertion of ``ring_rst_n``, and two more clk
cycles for the cleared level to cross, so the core reset is 48 clk cycles (45.2 ns).
With only the 8 clk cycles that its own synchronizer needs, the core left reset
while the acknowledge still held its power-up value and could take an uncleared
holding set. Every clock gate is enabled while its domain is in reset,
so gated registers are cleared in the same cycle. Clocks must run during reset.

Scan and test
=============

Every level has ``scan_en``, ``test_mode``, ``scan_in[3:0]`` and ``scan_out[3:0]``.
Chains 0 to 2 are in the clk domain and chain 3 in the ring domain, so no chain
crosses clocks. In the RTL the scan outputs are tied low and the flow inserts the
chains. At the top, chain c runs from ``scan_in[c]`` through lanes 0 and 1, the denoiser,
lanes 2 and 3 and then the top's own flops to ``scan_out[c]``. Clock gates
take ``scan_en`` on their test enable, and SRAM enables are held off while
``scan_en`` is high.

Known properties of the arithmetic
==================================

The reference model measures these on its own cases. They follow from the definitions
above and are accepted as they stand.

* Zero-filling 792 of 1024 bins and keeping a 64-tap window limits the denoised
  estimate to about -24 dB NMSE even in floating point, because of the band-edge
  bins. Above about 20 dB SNR per RE the denoised estimate is therefore worse than the
  lane's own (-36 dB at 30 dB SNR after the refinements).
* The twiddle and ramp products round towards minus infinity, and the e = 0 twiddle
  (2047/2048) is applied too. This leaves a small negative bias at bin 0, from about
  -32 LSB on sparse profiles to -520 LSB on dense ones, 52 dB or more below the
  estimate.
* The CORDIC normalizes downwards only. Its angle error is within 6 LSB of a
  2^16-step turn while the correlation exceeds 2^15, and grows to about 0.7 degrees at
  2^9, which only very short or very weak resources reach.
* ``PI`` reaches exactly 2^31 when all four values are -32768, so the correlation
  product is formed in 33 bits before the shift.

RTL freeze
==========

The RTL is frozen at commit 2798bfd, the last commit that changed ``rtl/``. The base
databases of every level are built from its RTL. Changes after it are made as ECOs: a
patch in ``eco/`` applied by make to a copy of the RTL, and a script on the frozen
database, with the limits of the requirements (at most 250 cells added or moved per
partition master and 100 at the top, new flops on existing clock leaves and scan chains,
equivalence to the patched RTL).

The outline of each level, a strip of about 6:1 at the top, is given in Floorplan, clocks
and budgets, Strip and partitions.
