Errigal-PUD specification
=========================

Errigal-PUD demodulates NR PUCCH format 2 on 16 receive streams. Resource
elements arrive from the demapper on one valid/ready stream. The top strips
the QPSK pilot pattern and deals four streams to each of four identical
partitions. Each partition estimates its streams' channels in the delay
domain, removes noise taps, transforms the estimates back onto the two data
subcarrier offsets, and combines its streams coherently. The top adds the
four partials and writes two LLRs per data resource element to the UCI
decoder. The block runs at 1.0 GHz on one clock in ASAP7.

The ports, the packet and the ordering rules are given in the interface
specification. This document gives the arithmetic of every result and the
structure of both levels. The floorplan, clocking, power and constraint
plans, with their main sizes and margins, are in the physical design
document.

Notation
--------

All values are integers. ``>>`` is an arithmetic shift right (floor
division by a power of two), ``div`` is floor division of non-negative
integers, and ``sat16(x)`` limits ``x`` to the range -32768 to 32767.
``round14(x)`` is ``(x + 2^13) >> 14``. A complex value has an I (real) and a
Q (imaginary) part.

Sizes
-----

========================= ======= ===================================================
Parameter                 Value   Note
========================= ======= ===================================================
``STREAMS_PER_PART``      4       streams per partition, 16 in all
pilots per stream         64      at 16 PRBs; SRAM rows are 64 words per stream
transform length          64      radix-2^2, one sample per cycle
========================= ======= ===================================================

``STREAMS_PER_PART`` stays at 4. The first synthesis gave 41,292 cells for
the partition (against an estimate of 26,000) and 23,757 for the top
(against 15,000). Almost all of the partition's logic is time-shared by its
streams: the transform (about 22,000 cells), the combiner's multipliers, the
ramp and the threshold unit serve every stream in turn, and only the SRAM
rows scale with the stream count. At 3 streams the partition would shrink by
a few hundred cells while the block lost a quarter of its streams, and a
quarter of every SRAM would stand idle. At 5 or 6 streams every SRAM would
need a second macro, which adds ten macros to a partition whose spine edge is
already set by its pin count, and the partition grows. No setting in the
accepted range comes nearer to the estimate than 4 does.

Pilot pattern
-------------

For symbol ``j`` (0 or 1) of an allocation, ``l = first_symbol + j`` and

    c_init = (2^17 x (14 x slot + l + 1) x (2 x n_id + 1) + 2 x n_id) mod 2^31

The sequence ``c(n)`` is the length-31 Gold sequence of 3GPP TS 38.211,
clause 5.2.1, with Nc = 1600: ``x1`` starts at 1 followed by thirty zeros,
``x2`` holds ``c_init``, and ``c(n) = (x1(n + 1600) + x2(n + 1600)) mod 2``.
Pilot ``m`` of symbol ``j`` uses index ``i = 4 x crb_j + m`` and the signs

    a = 1 - 2 c(2 i),   b = 1 - 2 c(2 i + 1)

so that the transmitted pilot is (a + j b) / sqrt(2), as in TS 38.211,
clause 6.4.1.3.2. The top advances both shift registers by 1600 + 8 x crb_j
steps before the first pilot of symbol ``j``, 32 steps a cycle while at
least 32 remain and 8 steps a cycle after, so the advance takes
50 + floor(crb_j / 4) + (crb_j mod 4) cycles.

Pilot stripping
---------------

A pilot sample (I, Q) with signs (a, b) becomes the stripped pilot

    p_I = sat16((a I + b Q + 1) >> 1),   p_Q = sat16((a Q - b I + 1) >> 1)

This is the product with the conjugate pilot and with 1/sqrt(2). A
component reaches +32768 when its two signed terms are 32768 and at least
32767 (for example I = Q = -32768 with a = b = -1), and saturation then
gives 32767. Data samples pass unchanged.

Routing
-------

Stream ``s`` goes to partition ``s / 4`` as local stream ``s mod 4``. The
top holds the first twelve words of each 16-word group and releases them
with the last four, so every partition receives its four words, local
streams 0 to 3, in the same four transfers.

Transform
---------

One transform unit serves every forward and inverse transform of a
partition. Its data are 23-bit signed I and Q. Every input of this design
(a stripped pilot or a ramped tap) has a magnitude of at most 32768 sqrt(2),
so no sum of 64 of them overflows. The forward transform ``X = F(x)`` of 64 values is the
radix-2^2 decimation in frequency below, with twiddles

    W(e, N) = round(2^14 cos(2 pi e / N)) - j round(2^14 sin(2 pi e / N))

rounded half away from zero, and each twiddle product rounded by
``round14`` on I and Q separately (the product of two complex values is
formed exactly first). A twiddle of exponent 0 is skipped.

``F(x)`` for a length ``N`` of 64, 16 or 4, with ``Q = N / 4`` and
``n = 0 .. Q - 1``:

    b00 = x[n] + x[n + 2Q],      b10 = x[n] - x[n + 2Q]
    b01 = x[n + Q] + x[n + 3Q],  b11 = x[n + Q] - x[n + 3Q]
    y0[n] = b00 + b01,           y2[n] = b00 - b01
    y1[n] = b10 - j b11,         y3[n] = b10 + j b11
    yk[n] = yk[n] W(k n, N) for k = 1, 2, 3 (and k n > 0)
    X[k + 4 r] = F(yk)[r],  r = 0 .. Q - 1

At ``N = 4`` the inner ``F`` is the identity. The pipelined unit produces
the same values in bit-reversed order. The inverse transform exchanges I and
Q at its input and at its output: ``F^-1(x) = swap(F(swap(x)))``, which is
64 times the inverse DFT.

Channel estimation
------------------

For each local stream, with stripped pilots ``p[m]`` for ``m < Np`` and zero
for ``Np <= m < 64``:

1. Taps. ``h = F^-1(p)`` and ``t[n] = sat16((h[n] + 32) >> 6)`` on I and Q.
   Tap power ``P[n] = t_I^2 + t_Q^2``.
2. First floor. ``Ep`` is the sum of ``p_I^2 + p_Q^2`` over the stream's
   pilots, and ``F0 = max(1, Ep >> 12)`` (Parseval: the mean tap power).
   The cap is ``Fcap = max(1, (F0 x Np) >> 6)``.
3. Classification. With comparison floor ``Fc``, tap ``n`` is noise when
   ``4 P[n] <= thr_mult x Fc``. A pass forms the count ``c`` and the sum
   ``S`` of the powers of the noise taps, and its floor is
   ``max(1, S div c)``, or the previous floor when ``c = 0``.
4. Passes.

   =========== =============================== ===================================
   Pass        Comparison floor ``Fc``         Result
   =========== =============================== ===================================
   written     ``Fcap``                        noise set N1, floor F1 (previous F0)
   read 1      ``min(F1, Fcap)``               noise set N2, floor F2
   read 2      ``min(F2, Fcap)``               N3, F3; skipped when N2 = N1, and
                                               then F3 = F2
   =========== =============================== ===================================

   The written pass runs on the transform output as it is written to the
   delay-profile SRAM. The cap keeps the comparison floor at or below the
   first threshold's, so main-lobe leakage at small PRB counts cannot raise
   a later threshold above the strongest tap. At 16 PRBs the cap is ``F0``,
   which a floor exceeds only by rounding, so the cap changes nothing there.
   The floor sent on (``F3``) is never capped.
5. Window. Tap ``n`` is kept when ``4 P[n] > thr_mult x min(F3, Fcap)``;
   otherwise ``w[n] = 0``, else ``w[n] = t[n]``.
6. Ramp. With ``d = n`` for ``n < 32`` and ``d = n - 64`` otherwise,
   ``rho[n] = round(2^14 cos(2 pi d / 192)) - j round(2^14 sin(2 pi d / 192))``
   (half away from zero). Offset -1 uses ``u0[n] = round14(w[n] conj(rho[n]))``
   and offset +1 ``u1[n] = round14(w[n] rho[n])``.
7. Estimates. ``H0 = sat16(F(u0))`` and ``H1 = sat16(F(u1))``. Bank 0 holds
   ``H0[m]`` and bank 1 ``H1[m]`` at address 64 x (local stream) + m.
8. Floor sum. The partition sends ``F3`` summed over its four streams with
   ``pt_floor``.

Combining
---------

For data element ``e`` of local stream ``s``, with sample ``y``, the
estimate is ``H = H0[e / 2]`` for even ``e`` and ``H1[(e - 1) / 2]`` for odd
``e``, and

    P_s = conj(H) y = (H_I y_I + H_Q y_Q) + j (H_I y_Q - H_Q y_I)
    E_s = H_I^2 + H_Q^2

The partition's partial is the sum over its four streams, exact in 35 bits
(``pt_re``, ``pt_im``) and 34 bits (``pt_energy``).

LLR
---

The top forms exact sums over the four partitions: ``P`` (37 bits), ``E``
(36 bits) and, once per symbol, the floor sum ``Fs`` (36 bits). The noise
variance of a symbol is

    noise = (Fs x INV[prb_count]) >> 15,   INV[n] = (2^21 div n + 1) div 2

which is 32 Fs / prb_count, a quarter of the noise density N0 in the units
of ``P`` and ``E``, so that ``P / noise`` is the exact LLR of a QPSK bit. It
accounts for the transform's 1/64, the zero padding to 64 taps
and the stripping gain of 1/sqrt(2). Every floor is at least 1, so noise is
at least 32.

The gain is ``1 / D`` with ``D = max(noise, E / 2^clip_k)``, which is
``min(1 / noise, 2^clip_k / E)``. ``D`` is taken as a mantissa and an
exponent:

* ``norm(x)``: ``e = floor(log2 x)`` and ``m = floor(x 2^(15 - e))``, so
  ``2^15 <= m < 2^16``.
* If ``E > noise x 2^clip_k``, then ``(m, e') = norm(E)`` and
  ``e = e' - clip_k``. Otherwise ``(m, e) = norm(noise)``.
* Reciprocal: ``i = (m >> 7) - 256``,
  ``r0 = (2^26 div (513 + 2 i) + 1) div 2``,
  ``d = 2^32 - m r0``, ``R = (r0 d) >> 31``. ``R`` approximates
  ``2^31 / m`` from below and is at most 2^16.

Each LLR is

    LLR_I = sat16((llr_scale x P_I x R + 2^(19 + e)) >> (20 + e))

and likewise ``LLR_Q`` from ``P_Q``. This is ``llr_scale / 16 x P / D``,
rounded, with the scaling applied before rounding so that weak allocations
keep their fractions. A positive LLR favours a zero bit. ``llr_data[31:16]``
carries ``LLR_I`` and ``llr_data[15:0]`` carries ``LLR_Q``.

Settings
--------

Every setting travels with the data it governs. A partition latches
``prb_count`` and ``thr_mult`` at the first pilot of each symbol. The top
keeps a two-entry queue of ``prb_count``, ``clip_k`` and ``llr_scale``; an
allocation's entry becomes active with its first complete set of floor sums,
so a packet that follows an allocation back to back never changes the
treatment of elements already accepted.

Partition schedule
------------------

Pilots are written to the pilot SRAM as they arrive, and the last pilot word
of a symbol starts estimation. ``part_seq`` owns the ports of the pilot and
delay-profile SRAMs throughout, and runs the steps below for the four local
streams. The transform unit accepts a block of 64 samples in any cycle after
the previous block's last sample and returns it 75 cycles later. The ramp
takes 3 cycles.

=============================== ==================================================================
Step                            Order
=============================== ==================================================================
inverse transforms              streams 0 to 3 back to back; taps written to the delay-profile
                                SRAM at 64 s + n while the written pass classifies them
read passes                     two streams at a time: pass 1 of a and b, then pass 2 of a and
                                b, so that the division for one stream overlaps the other's
                                reads; a skipped pass 2 saves its 64 cycles
first back transforms           taps read once more, windowed, written back to the pilot SRAM,
                                ramped for offset -1 and transformed into bank 0
second back transforms          windowed taps read from the pilot SRAM after the stream's last
                                windowed write, ramped for offset +1 and transformed into bank 1
=============================== ==================================================================

The divider produces two quotient bits a cycle and takes 16 cycles. The
noise sets of one stream are nested, because every comparison floor after the
first is at most the first, so read pass 2 is skipped when pass 1 finds the
same number of noise taps as the written pass. An empty noise set keeps the
previous floor without a division. The estimation latency, from the last
pilot word to ``pt_floor``, is 1,336 cycles when no stream skips read pass 2
and 1,140 cycles when all four do, at every PRB count, since the transforms
always have 64 points. Skipped divisions shorten it further, to 1,108 cycles
when every tap is kept.

The combiner reads each element's estimate from its bank, forms the exact
products with 16x16 multipliers, and adds the four streams. ``pt_valid``
follows the element's fourth word by seven cycles.

Top pipeline
------------

``top_in`` registers the demapper port and frames the stream by count.
``top_cfg`` captures the packet and computes ``c_init`` for each symbol, and
``top_gold`` advances the shift registers as the pilot pattern gives.
Pilots of a symbol are accepted once its advance is done, so the first
symbol's advance (up to 120 cycles) counts in the allocation time, and the
second symbol's runs during the first symbol's estimation. ``top_route`` releases data
groups only after all four floor sums of the symbol and only while the
8-word LLR FIFO has room for every element in flight. Two spine registers
stand between the group buffer and each partition and two between each
partition and ``top_merge``, the same for all four partitions, so every
placement sees the same cycle counts.

Elements reach ``top_merge`` at least 16 cycles apart, one 16-word group
each, so ``top_llr`` shares its multipliers between the I and Q products and
between the steps of the reciprocal. From a partial on ``pt_`` to its word on
``llr_data`` the path takes 11 cycles: two spine registers, the four-way
sum, normalization, the seed table, the refinement, the scaled product,
rounding and saturation, and the ``llr_`` output register. An assertion
flags two elements closer than five cycles. The noise of a symbol is formed
with shifts and adds about 39 cycles after its last floor sum, and its data
groups are released only after that.

The limit is 12 cycles. Over the 16-PRB two-symbol workload the allocation
takes 8,993 cycles from the first packet word to the last LLR, against a
limit of 10,000.


Maximum delay (late change)
---------------------------

The late change adds a maximum delay to the window. It is built as an ECO of
the frozen partition, from the patch in ``eco/``, and this section describes
the ECO design only. The frozen design ignores the field.

The packet's W3 bits 23:16 carry the maximum delay ``D`` in taps. A
partition keeps ``L = D`` when bits 23:21 are zero and ``L = 0`` otherwise,
so every value from 32 to 255 means no limit. ``L`` is latched with
``thr_mult`` at the first pilot of each symbol, so it travels with its
allocation as the other settings do, and reset clears it to 0.

Step 5 of the channel estimation becomes: tap ``n`` is kept when
``4 P[n] > thr_mult x min(F3, Fcap)`` and not (``L != 0`` and ``n < 32``
and ``n > L``). The taps removed by the limit are those of delay
``L < d <= 31``. Precursor taps (``n >= 32``, ``d < 0``) are never beyond the
maximum delay, since a tap of negative delay cannot be told apart from one
of a delay above 31, and the ramp already treats them as early. A window of
tap 0 alone cannot be programmed, and ``L = 31`` removes no tap.

Only the window uses the limit. The passes of step 4 classify every tap by
its power exactly as before, so ``F1`` to ``F3``, the skip of read pass 2,
the estimation latency, the floor sum on ``pt_floor`` and the top's noise are
those of the frozen design for the same input. A path beyond the limit is
removed from the estimate but not from the noise, so it acts as interference
that the floor leaves out, and only the SNR clip bounds the LLRs then.

The windowed taps written back to the pilot SRAM carry the limit too, so both
back transforms see the same window. Both copies of the limit (the packet's
and the symbol's) are 5-bit control registers, 10 flops in each partition,
and the compare adds one term to the select of the window register, so no
cycle count changes.

The limit acts on the 64-tap grid at every PRB count. Zero padding spreads a
path over about 64 / Np taps on each side of its delay, and a path between
two taps leaks into its neighbours, so a limit close to the largest path
delay cuts into the path's own lobe. A limit should be set at least 64 / Np
taps, and never less than 8 taps, beyond the largest path delay.
