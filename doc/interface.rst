Interface
=========

Errigal-PUD has one clock, ``clk``, and one synchronous active-low reset,
``rst_n``. Every port below is sampled or driven on the rising edge of
``clk``. A transfer on a valid/ready pair takes place on an edge where both
are high. An output that changes n cycles after an edge is first seen by a
register that samples at the n-th edge after it. The demapper may lower
``dm_valid``, or change ``dm_data`` and ``dm_last``, before a transfer.

Top-level ports
---------------

============== ===== ===== ==========================================================
Port           Dir   Width Description
============== ===== ===== ==========================================================
``clk``        in    1     core clock, 1.0 GHz
``rst_n``      in    1     synchronous reset, active low
``dm_valid``   in    1     demapper word valid
``dm_ready``   out   1     block accepts a demapper word
``dm_data``    in    32    packet word, or sample with I in [31:16] and Q in [15:0]
``dm_last``    in    1     last word of a section (packet, pilots or data)
``dm_error``   out   1     one-cycle pulse: ``dm_last`` disagreed with the section length
``llr_valid``  out   1     LLR word valid
``llr_ready``  in    1     decoder accepts an LLR word
``llr_data``   out   32    LLR of the I bit in [31:16], of the Q bit in [15:0]
``llr_last``   out   1     last LLR word of an allocation
``scan_en``    in    1     scan shift enable, 0 in functional mode
``scan_in``    in    8     scan chain inputs
``scan_out``   out   8     scan chain outputs
============== ===== ===== ==========================================================

Partition ports
---------------

Each partition (``pud_part``) receives the words of its four streams from
the spine and returns one partial per data element. The partition has no
ready output. The top sends a word only when the partition can take it,
which the section rules below guarantee.

============== ===== ===== ==========================================================
Port           Dir   Width Description
============== ===== ===== ==========================================================
``clk``        in    1     core clock
``rst_n``      in    1     synchronous reset, active low, from the top's reset pipeline
``in_valid``   in    1     word valid
``in_kind``    in    2     0 packet word, 1 stripped pilot, 2 data sample, 3 unused
``in_last``    in    1     last word of the partition's share of a section
``in_data``    in    32    packet word, stripped pilot or data sample
``pt_floor``   out   1     one-cycle pulse: estimation of a symbol is complete
``pt_valid``   out   1     partial of one data element
``pt_re``      out   35    real part of the partial, two's complement
``pt_im``      out   35    imaginary part of the partial, two's complement
``pt_energy``  out   34    channel energy of the element, or the floor sum with ``pt_floor``
``scan_en``    in    1     scan shift enable
``scan_in``    in    8     scan chain inputs
``scan_out``   out   8     scan chain outputs
============== ===== ===== ==========================================================

In the RTL ``scan_out`` is tied low at both levels and ``scan_in`` is not
read. The chains are stitched after placement (see the specification, Test).

Pin order on the south edge
---------------------------

The top's ``dm_`` and ``llr_`` pins sit on the south edge at the foot of the
spine, ``dm_`` west of the spine axis and ``llr_`` east of it. From west to
east the order is:

``dm_data[31:0]`` (bit 31 westmost), ``dm_last``, ``dm_valid``,
``dm_ready``, ``dm_error``, ``clk``, ``rst_n``, ``llr_ready``, ``llr_valid``,
``llr_last``, ``llr_data[0]`` to ``llr_data[31]`` (bit 31 eastmost).

The scan pins sit on the south edge outside these, ``scan_in`` to the west
and ``scan_en`` and ``scan_out`` to the east.

Partition pin order on the spine edge
-------------------------------------

All partition pins sit on the spine edge (east edge of an R0 partition).
From north to south: ``pt_floor``, ``pt_valid``, ``pt_energy[33:0]``,
``pt_im[34:0]``, ``pt_re[34:0]``, ``scan_out[7:0]``, ``clk``, ``rst_n``,
``scan_en``, ``scan_in[7:0]``, ``in_valid``, ``in_kind[1:0]``, ``in_last``,
``in_data[31:0]``. The outputs lie north of the clock pin and the inputs
south of it, so the input buses meet the spine where they arrive from the
south edge. Mirroring a partition about a north-south axis keeps this order.

Word stream
-----------

An allocation is one configuration packet followed, for each of its one or
two symbols, by the symbol's pilot section and then its data section. Within
a pilot or data section the stream index changes fastest:

============ ====================================================================
Section      Words
============ ====================================================================
packet       4 words, W0 to W3
pilots       16 x 4 x ``prb_count``: pilot ``m`` of stream ``s`` is word 16 m + s
data         16 x 8 x ``prb_count``: element ``e`` of stream ``s`` is word 16 e + s
============ ====================================================================

Pilot ``m`` lies on subcarrier 3 m + 1 of the allocation. Data element
``e`` = 2 j lies on subcarrier 3 j and element 2 j + 1 on subcarrier
3 j + 2, so every data element sits next to pilot ``j`` = floor(e / 2).

The block frames the stream by its own count from the packet. ``dm_last``
must be high on the last word of each section and low elsewhere. On any
accepted word where it is not, ``dm_error`` pulses for one cycle, two cycles
after the transfer, and framing continues by the count. The demapper
recovers from a framing fault by reset.

Configuration packet
--------------------

Bits not listed are written as zero and ignored. Every field is used as
written. A value outside the range given by the standard (for example a
first symbol above 13) gives the sequence that the formulas below give.

====== ======= ================= ====================== ==========================================
Word   Bits    Field             Range                  Meaning
====== ======= ================= ====================== ==========================================
W0     3:0     ``prb_minus_1``   0 to 15                PRB count ``prb_count`` minus 1
W0     4       ``two_symbols``   0 or 1                 1 for a two-symbol allocation
W0     11:8    ``first_symbol``  0 to 13                OFDM symbol index ``l`` of the first symbol
W0     23:16   ``slot``          0 to 159               slot number within the frame
W1     15:0    ``n_id``          0 to 65535             DMRS scrambling identity N_ID^0
W1     24:16   ``crb0``          0 to 274               starting CRB of symbol 0
W2     8:0     ``crb1``          0 to 274               starting CRB of symbol 1 (ignored for one symbol)
W2     21:16   ``thr_mult``      0 to 63                threshold multiple, unsigned with 2 fraction bits
W2     27:24   ``clip_k``        0 to 15                SNR clip 2^k
W3     11:0    ``llr_scale``     0 to 4095              LLR scaling, unsigned with 4 fraction bits
W3     23:16   ``reserved``      any                    reserved, ignored
====== ======= ================= ====================== ==========================================

The number of pilots per stream and symbol is Np = 4 x ``prb_count``.

In the ECO design (the late change) W3 bits 23:16 carry ``max_delay``, the
maximum delay in taps, 0 to 255. A value of 0, or of 31 and above, sets no
limit and gives the frozen design's results. A value from 1 to 30 removes
the taps of delay above it from the window, as the specification's section
on the maximum delay gives. Senders that want the frozen results write 0
there. A reserved value written before the change (the frozen design
accepted any) keeps its results only if it is 0 or 31 and above.

Observable results
------------------

The specification gives the arithmetic of every result. What follows is
what the ports show.

* One LLR word per data element, in element order, symbol 0 before
  symbol 1. ``llr_last`` is high on the allocation's last word.
  ``llr_data`` and ``llr_last`` hold their values while a word waits for
  ``llr_ready``. While ``llr_valid`` is low they carry no word and may
  change.
* Once high, ``llr_valid`` stays high until its word is transferred or the
  logic enters reset.
* With the LLR FIFO empty and ``llr_ready`` high, an element's LLR word is
  valid 24 cycles after the transfer of its 16th word.
* A partition pulses ``pt_floor`` once per symbol, after the last estimate
  of the symbol is written and before the symbol's first ``pt_valid``. With
  it ``pt_energy`` carries the sum of the partition's four final floors, and
  ``pt_re`` and ``pt_im`` are zero.
* ``pt_re``, ``pt_im`` and ``pt_energy`` are undefined in a cycle in which
  neither ``pt_valid`` nor ``pt_floor`` is high, and the top never reads
  them then.
* A partition pulses ``pt_valid`` once per data element, seven cycles after
  the transfer of the element's fourth word. All four partitions pulse it in
  the same cycle.
* The estimation latency, from the transfer of a partition's last pilot word
  to its ``pt_floor``, is at most 1,500 cycles.
* The latency from a partial's ``pt_valid`` to its LLR word on ``llr_data``
  is at most 12 cycles, where the output FIFO is empty and ``llr_ready`` is
  high.

Ordering and contention
-----------------------

========================================= ================================================================
Case                                      Outcome
========================================= ================================================================
data before estimates are written         The top releases no data group of a symbol until all four
                                          partitions have pulsed ``pt_floor`` for it. Data words wait in
                                          the top's group buffer and ``dm_ready`` falls.
floor sums at different times             ``top_merge`` latches each partition's floor sum on that
                                          partition's own ``pt_floor`` and forms the noise only when all
                                          four have arrived for the symbol.
a packet during estimation                Cannot occur. The next packet follows the allocation's last
                                          data word, and data is accepted only after estimation.
back-to-back allocations                  A packet may follow the last data word directly. Its settings
                                          enter a two-entry queue and govern only its own elements, even
                                          with ``llr_ready`` held low across the boundary.
malformed section length                  ``dm_error`` pulses and framing continues by the count.
reset mid-transfer                        Every word, partial and LLR in flight is discarded. No output
                                          word follows from data accepted before the reset.
pilot SRAM, both owners in one cycle      Cannot occur. Pilot writes come only between estimations, and
                                          ``part_seq`` owns the port during estimation. A bench assertion
                                          flags a collision.
delay-profile SRAM                        Owned by ``part_seq`` alone.
estimate banks, write and read together   Cannot occur. Banks are written during estimation and read only
                                          by data, which waits for ``pt_floor``.
LLR FIFO full                             The top releases a data group only when the FIFO has room for
                                          every element in flight, so no partial is ever dropped.
========================================= ================================================================

Reset
-----

``rst_n`` is registered at the pin of each level, so the logic enters reset
one cycle after ``rst_n`` is sampled low. The top passes its registered reset
to the partitions through two spine registers, so a partition enters and
leaves reset three cycles after the top.

* The minimum length of ``rst_n`` is 4 cycles (four rising edges with
  ``rst_n`` low).
* Reset clears every control register: state machines, counters, valid
  flags, FIFO pointers, the settings queue and the group buffer's flags.
  SRAM contents and datapath registers behind a valid flag are not cleared.
* ``dm_ready`` and ``llr_valid`` are low from the cycle after ``rst_n`` is
  sampled low. ``dm_ready`` rises 5 cycles after ``rst_n`` is sampled high,
  and it is high whenever the block is idle.
* A transfer on the edge that samples ``rst_n`` low still takes place: an
  LLR word transferred then is valid, and a demapper word taken then is
  discarded with the rest.
* ``dm_error`` and ``llr_last`` are low throughout reset.
* An allocation after reset gives the same LLR words however many idle
  cycles come before its packet. Its pilots are stripped only with the
  pattern of its own packet.
