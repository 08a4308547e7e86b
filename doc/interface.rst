Interface
=========

The quantizer trial engine (``qte_top``) takes DCT coefficients on its west
edge, two per cycle, quantizes every macroblock at eight candidate scales at
once in four trial partitions (``qte_trial``), lets the rate controller pick
one scale per macroblock and sends that candidate's levels out on the east
edge, 224 cycles after the macroblock's first pair came in. The north link
exchanges per-picture complexity and per-channel rate allocations with the
transport multiplexer. This page gives everything that can be seen at the
ports of both levels, and is meant to be verified from.

Numbers are two's complement where signed. A cycle is one period of
``clk_core`` unless ``clk_mux`` is named. "Edge n" of a macroblock is the
rising edge of ``clk_core`` that samples its first pair at the west pins,
counted from 0.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk_core``
     - in
     - Core clock, 115 MHz (8.695 ns) in releases 1.0 and 1.1 and 135 MHz
       (7.407 ns) in releases 2.0 and 2.1, 20 MHz in scan shift.
   * - ``clk_mux``
     - in
     - Link clock, 27 MHz (37.037 ns), asynchronous to ``clk_core``, 20 MHz in
       scan shift.
   * - ``rst_core_n``
     - in
     - Core reset, active low, asynchronous to both clocks.
   * - ``rst_mux_n``
     - in
     - Link reset, active low, asynchronous to both clocks.

Each reset pin is sampled by a two-flop synchronizer in its own domain, and
the reset takes effect a fixed number of edges later. With ``clk_core``
running and ``rst_core_n`` changing just after edge k:

* a falling ``rst_core_n`` lets the core take pairs up to the one sampled at
  edge k+36, and configuration words up to edge k+34. From edge k+37 every
  core register with a reset is cleared and the east outputs are 0. The
  delay gives the link time to stop accepting allocations before the core
  stops (see `North link`_).
* a rising ``rst_core_n`` makes edge k+6 the first edge that takes a pair
  or a configuration word. Pairs and words sampled at edges up to k+5 are
  ignored and are not counted as errors.

``rst_mux_n`` drops ``mux_alloc_ready`` within 4 ``clk_mux`` edges after it
falls and puts the link in reset from the 6th to 8th edge, so an allocation
taken before it is passed to the core first. The link leaves reset 3 to 4
``clk_mux`` edges after the pin rises. Each pin
must be held low for at least 40 ``clk_core`` cycles and 8 ``clk_mux``
cycles, with both clocks running. At power-up both pins are held low.

What each reset clears:

.. list-table::
   :header-rows: 1

   * - State
     - Core reset
     - Link reset
   * - Macroblocks in flight, east outputs, status flags and drop count
     - cleared
     - kept
   * - Channel configured flags, the configuration-written masks, the
       staging register, the east configuration queue
     - cleared
     - kept
   * - Per-channel picture parameters and matrix numbers, intra DC predictors
     - predictors restart at the next intra macroblock, parameters kept but
       must be written again before the channel is configured
     - kept
   * - Scale tables in the partitions
     - kept, but unused until the channel is configured again
     - kept
   * - Complexity message slots (pending, type, overrun), the open-picture
       flags
     - cleared
     - kept. A message in flight goes back to its slot and is sent again.
   * - Link half of both crossings, ``mux_*`` outputs
     - ``mux_alloc_ready`` and ``mux_cplx_valid`` are 0, the message data
       outputs hold their value
     - cleared
   * - Core half of both crossings
     - cleared
     - cleared, after the core has seen the link reset
   * - SRAM contents (reciprocals, VBV records, complexity words)
     - kept
     - kept

A core reset clears every channel's configured flag, so macroblocks of a
channel are dropped (and counted) until its whole configuration has been
written again.

West input
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``in_valid``
     - 1
     - A pair or a configuration word is present.
   * - ``in_config``
     - 1
     - With ``in_valid``: the cycle carries a configuration word, not a pair.
   * - ``in_mb_start``
     - 1
     - With ``in_valid`` and not ``in_config``: first pair of a macroblock.
   * - ``in_channel``
     - 4
     - Channel 0 to 11, sampled with ``in_mb_start``. Also a field of
       configuration words. Channels 12 to 15 are never configured.
   * - ``in_intra``
     - 1
     - Intra macroblock, sampled with ``in_mb_start``.
   * - ``in_slice_start``
     - 1
     - First macroblock of a slice, sampled with ``in_mb_start``.
   * - ``in_picture_start``
     - 1
     - First macroblock of a picture, sampled with ``in_mb_start``.
   * - ``in_picture_type``
     - 2
     - 1 I, 2 P, 3 B (picture_coding_type), sampled with
       ``in_picture_start``.
   * - ``in_coef0``, ``in_coef1``
     - 12 each
     - Coefficients at scan positions 2k and 2k+1 of the current block.

A macroblock is exactly 192 pairs on consecutive cycles: blocks Y0, Y1, Y2,
Y3, Cb and Cr, each as 32 pairs in scan order (positions 0 and 1 first). The
tags are sampled only with ``in_mb_start``. Macroblocks may follow each other
with no gap. The block never stalls the west port.

Protocol errors
~~~~~~~~~~~~~~~

Inside a macroblock (after its first pair and before its 192nd):

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
     - Flag
   * - ``in_valid`` low
     - The macroblock is dropped. Later pairs without ``in_mb_start`` are
       discarded and set no flag.
     - ``out_error_flags[0]``
   * - A configuration word
     - The macroblock is dropped. The word itself is applied normally, in
       stream order. Later pairs without ``in_mb_start`` are discarded and
       set no flag.
     - ``out_error_flags[1]``
   * - ``in_mb_start``
     - The interrupted macroblock is dropped. The new macroblock starts with
       this pair and is processed normally.
     - ``out_error_flags[2]``

A pair with ``in_valid`` high, ``in_config`` low and ``in_mb_start`` low
outside a macroblock is discarded and sets ``out_error_flags[3]``. A macroblock
whose channel is not configured when its first pair arrives is dropped whole
and sets ``out_error_flags[5]``. Events inside it still set bits 0 to 2, and
it is counted once. Every dropped macroblock adds one to ``out_drop_count``.
A dropped macroblock produces nothing at the east port and no complexity,
and does not change the VBV record. An interrupted intra macroblock leaves
the channel's DC predictors as the blocks whose first pair was taken left
them.

Each of these events shows at the status outputs after edge s+2, where s is
the edge that samples it at the west pins, as a CLEAR word does. The same
holds for a configuration word that sets ``out_error_flags[4]``, whether it
is bad or finds the east queue full.

Configuration words
-------------------

A cycle with ``in_valid`` and ``in_config`` high carries one configuration
word. Its fields are:

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
   * - opcode
     - ``in_coef1[11:8]``
   * - A
     - ``in_coef1[7:0]``
   * - D
     - ``in_coef0[11:0]``
   * - channel
     - ``in_channel``
   * - P (20-bit payload)
     - {A, D}

.. list-table::
   :header-rows: 1

   * - Opcode
     - Name
     - Effect
   * - 0
     - NOP
     - None.
   * - 1
     - WEIGHT
     - Matrix entry. A[7:5] is the matrix number m (0 to 7), A[4:0] the pair
       k, D[8] selects position 2k+1 (1) or 2k (0), D[7:0] is the weight w
       (1 to 255). Stores R(w) = floor((65536 + w) / (2w)) in the reciprocal
       word at address A, bits [15:0] for position 2k and [31:16] for 2k+1.
       w = 0 is ignored and sets ``out_error_flags[4]``.
   * - 2
     - PICTURE
     - Per channel: D[1:0] intra_dc_precision, D[2] q_scale_type, D[3]
       intra_vlc_format, D[6:4] intra matrix number, D[10:8] non-intra matrix
       number.
   * - 3
     - SCALE
     - Per channel: A[2:0] candidate n (0 to 7), D[4:0] quantiser_scale_code
       (1 to 31). The quantiser_scale is taken from the channel's q_scale_type
       at the time of the write (ISO/IEC 13818-2, table 7-6). Code 0 is ignored
       and sets ``out_error_flags[4]``.
   * - 4
     - STAGE
     - Loads the 20-bit staging register with P.
   * - 5
     - TARGET
     - Per channel: VBV target, 24-bit integer bits, {stage[3:0], P}.
   * - 6
     - FULLNESS
     - Per channel: VBV fullness, 24.16 fixed point, {stage[19:0], P}.
   * - 7
     - DRAIN
     - Per channel: drain per macroblock, 16.16 fixed point, {stage[11:0], P}.
   * - 8
     - CLEAR
     - Clears ``out_error_flags`` and ``out_drop_count``, except for a
       misaddressed allocation on its edge (release 2.1, see `Misaddressed
       allocations`_).
   * - 9 to 15
     - reserved
     - Ignored, sets ``out_error_flags[4]``.

Bits that a word does not use are ignored. Per-channel words with a channel
of 12 to 15 are ignored and set ``out_error_flags[4]``.

A channel is configured once PICTURE, TARGET, FULLNESS, DRAIN and SCALE for
all eight candidates have been written for it since the last core reset. The
words may come in any order, and writing one again later changes the value
without unconfiguring the channel. The weight matrices that a channel names
must be written by firmware before its macroblocks arrive. The block does not
track them.

Every configuration word applies to all macroblocks that enter after it and
to none that entered before it, including the VBV fields, whose SRAM writes
the block delays until the earlier macroblocks have written back (see
`Ordering`_).

Matrices are shared: the eight stored matrices are named by number from each
channel's PICTURE word, and each is stored in the scan order of the channels
that use it. A matrix used by both a zigzag and an alternate-scan channel is
therefore stored twice. The block never needs alternate_scan itself.

Quantization
------------

ISO/IEC 13818-2 fixes only the inverse quantizer. The forward quantizer is the
encoder's choice, and ours follows Test Model 5's rounding in fixed point, as
below. F is the coefficient, q the quantiser_scale of the candidate and w the
weight of the coefficient's position in the macroblock's matrix (the
channel's intra matrix for intra macroblocks, its non-intra matrix otherwise).

Weighting, once for all candidates, for every coefficient except the DC of an
intra block:

* R = R(w) as stored by WEIGHT.
* X = min((\|F\| * R + 512) >> 10, 65535), an unsigned 16-bit value, and
  s = (F < 0).

Each candidate, with S = floor((262144 + q) / (2q)), an 18-bit value:

* intra AC: L = ((X + ((3q + 2) >> 2)) * S) >> 18
* non-intra (every position, DC included): L = (X * S) >> 18
* L = min(L, 2047). The level is -L if s, else L.

X is about 32 \|F\| / w and L about X / (2q), as in Test Model 5, so the
decoder's inverse quantizer (ISO/IEC 13818-2, clause 7.4.2.3) rebuilds each
coefficient at its own size. The only X past 16 bits is F = -2048 on a
weight of 1 (65,536), and it saturates at 65,535. That changes a level only
for non-intra blocks at q = 32, 58, 64, 72 and 104, each by one (1023 where
the unsaturated X gives 1024 at q = 32), and every such level still meets
the bounds below. Release 1.0 formed X = (\|F\| * R + 1024) >> 11, half this
size, so its AC levels were rebuilt at half their size.

Every AC level (every level but an intra block's position 0) lies within
these bounds of its coefficient. With L the level's magnitude,
N = (2L + k) * w * q the numerator of the inverse quantizer (k = 0 for
intra blocks, 1 for non-intra, N = 0 for L = 0), c = (3q + 2) >> 2 and
E = floor(3w / 2) + floor(w * q / 4) for the fixed-point error:

.. list-table::
   :header-rows: 1

   * - Block
     - Level
     - Bounds on D = 32 \|F\| - N
   * - non-intra
     - L = 0
     - D <= 2wq + E
   * - non-intra
     - L > 0
     - -(wq + E) <= D <= wq + E
   * - intra
     - any
     - -(cw + E) <= D <= 2wq - cw + E

At L = 2047 only the lower bound holds, because of the clip. A non-zero
level has the sign of its coefficient. ``scripts/quant_bounds.py`` checks
the bounds for every magnitude, weight and quantiser_scale, 43,868,160
levels in all, and finds 35,494,124 of release 1.0's levels outside them.

Intra DC, once for all candidates, with p the channel's intra_dc_precision:

* QDC = (F + h) >>> (3 - p), where h = 2^(2 - p) for p < 3 and 0 for p = 3.
  The shift is arithmetic (floor). QDC is then clipped to [0, 2^(8+p) - 1].
* The predictor of the block's component (Y for blocks 0 to 3, Cb, Cr) gives
  the differential d = QDC - predictor, and the predictor becomes QDC.
* All three predictors of a channel restart at 2^(7+p) at the first block of
  an intra macroblock that carries ``in_slice_start`` or
  ``in_picture_start``, or whose channel's last macroblock was non-intra, or
  whose channel has had no macroblock since a core reset, counting only
  macroblocks that were not dropped (ISO/IEC 13818-2, clause 7.2.1).
* The level sent for position 0 of an intra block is d.

Coded bits
----------

Each candidate counts the bits of the block layer for the macroblock.

* The run of a non-zero level is the number of zero levels before it since
  the previous non-zero level of the block, or since the block's first
  run-level position (1 in intra blocks, 0 otherwise).
* Intra blocks with intra_vlc_format 1 use table B-15, every other block
  table B-14 (ISO/IEC 13818-2, annex B). The length of a table entry
  includes its sign bit.
* In a non-intra block, a first non-zero level with run 0 and magnitude 1
  costs 2 bits ("1s").
* A (run, \|level\|) pair that the table lacks costs 24 bits (escape, 6-bit
  run, 12-bit level).
* End of block costs 2 bits with B-14 and 4 with B-15.
* An intra block costs its DC bits: the length of dct_dc_size in table B-12
  (luma) or B-13 (chroma) plus dct_dc_size, where dct_dc_size is the number of
  bits of \|d\| (0 for d = 0).
* An intra block is always coded. A non-intra block with every level 0 is not
  coded and costs nothing, not even end of block.
* The coded block pattern has bit 5 for Y0 down to bit 0 for Cr. It is 63
  for intra macroblocks.

Rate decision
-------------

Each channel has a VBV record of two 64-bit words in the VBV SRAM: word 0 at
address 2c holds fullness[39:0] (24.16, bytes 4 to 0) and target[23:0]
(bytes 7 to 5). Word 1 at address 2c+1 holds drain[31:0] (16.16, bytes 3 to
0). Candidate n is lane n mod 2 of partition ``u_trial(n div 2)``. For each
taken macroblock of channel c with bit counts b(n):

* P(n) = fullness + b(n) * 2^16 - drain, exactly, as a signed number.
* The candidates that hold are those with P(n) <= target * 2^16. The chosen
  candidate is the one with the smallest quantiser_scale among those that
  hold, or with the largest quantiser_scale when none holds, the lowest n
  on a tie in both cases. The order in which firmware writes the scales does
  not matter. Each candidate's quantiser_scale is the one that its lane
  latched when the macroblock entered.
* The new fullness is P(chosen), limited to [0, 2^40 - 1].

Release 1.0 chose the lowest n that holds, or 7, so it picked the finest
scale only when firmware wrote the candidates finest first.

The record is read for the decision and the fullness is written back once
per macroblock.

Complexity
----------

Each taken macroblock of a channel with an open picture adds b(chosen) to the
picture's bit count and b(chosen) * q(chosen) to its complexity. A macroblock
with ``in_picture_start`` that is not dropped first closes the channel's open
picture, if any, and then opens a new one of type ``in_picture_type``, to
which it contributes. A dropped one closes and opens nothing. Macroblocks
before a channel's first picture start contribute nothing.
Complexity saturates at 2^32 - 1 and the bit count at 2^28 - 1.

The complexity SRAM holds, at address c*8 + t*2, the open picture's
accumulators for channel c and picture type t, and at c*8 + t*2 + 1 the last
closed picture of that type: complexity in bits [63:32] and bit count in bits
[27:0].

A closed picture marks the channel's message slot pending with its type. If
the slot was already pending, the older message is replaced and the new one
carries ``mux_cplx_overrun``. Pending messages are sent lowest channel first.
A slot stops being pending when its message is read for sending, which never
happens in the cycles where a macroblock closes a picture, so a picture that
closes after that read makes a new message without overrun.

East output
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``out_valid``
     - 1
     - A level pair is present.
   * - ``out_mb_start``
     - 1
     - First pair of a macroblock. The header fields below are valid with it
       and 0 otherwise.
   * - ``out_level0``, ``out_level1``
     - 12 each
     - Levels at scan positions 2k and 2k+1 in macroblock order, 0 when
       ``out_valid`` is low.
   * - ``out_channel``
     - 4
     - Header: channel.
   * - ``out_scale_code``
     - 5
     - Header: quantiser_scale_code of the chosen candidate, as latched when
       the macroblock entered the partition.
   * - ``out_bit_count``
     - 16
     - Header: b(chosen).
   * - ``out_cbp``
     - 6
     - Header: coded block pattern of the chosen candidate.
   * - ``out_error_flags``
     - 6
     - Sticky status (see `Protocol errors`_). Bit 4 also covers an east
       queue overflow, and from release 2.1 a misaddressed allocation (see
       `Misaddressed allocations`_).
   * - ``out_drop_count``
     - 8
     - Dropped macroblocks, saturating at 255.

The first pair of a taken macroblock leaves the east output register on edge
224, and the other 191 on the following edges, with no gap. Since macroblocks
start at least 192 edges apart, their outputs never overlap.

North link
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``mux_alloc_valid``
     - 1
     - in
     - An allocation is offered.
   * - ``mux_alloc_ready``
     - 1
     - out
     - The link takes the allocation on an edge where both are high.
   * - ``mux_alloc_channel``
     - 4
     - in
     - Channel.
   * - ``mux_alloc_drain``
     - 32
     - in
     - New drain per macroblock, 16.16.
   * - ``mux_cplx_valid``
     - 1
     - out
     - A complexity message is offered.
   * - ``mux_cplx_ready``
     - 1
     - in
     - The multiplexer takes it on an edge where both are high.
   * - ``mux_cplx_channel``
     - 4
     - out
     - Channel.
   * - ``mux_cplx_picture_type``
     - 2
     - out
     - Type of the closed picture.
   * - ``mux_cplx_complexity``
     - 32
     - out
     - Sum of bits times quantiser_scale over the picture.
   * - ``mux_cplx_bits``
     - 28
     - out
     - Bits of the picture.
   * - ``mux_cplx_overrun``
     - 1
     - out
     - An older message of this channel was replaced by this one.

All ``mux_*`` ports are on ``clk_mux``. Both directions cross to the core
with a four-phase handshake on synchronized request and acknowledge levels,
with the data held still while the request is up. An allocation for channel
12 to 15 is taken and writes nothing (release 2.1 flags it, see `Misaddressed
allocations`_). An allocation writes only the drain bytes of the channel's
VBV record. The core copies it on the edge it sees the request and writes it
within three cycles, since only the macroblock slots go ahead of it. It
applies from the first decision whose record read follows that write.
``mux_alloc_ready`` is low while an allocation is being passed to the core,
so at most one is in flight. The multiplexer may withdraw or change an
allocation until it is taken. The link takes the channel and drain that the
pins hold on the edge where ``mux_alloc_valid`` and ``mux_alloc_ready`` are
both high.

Once high, ``mux_cplx_valid`` stays high until the message is taken or a
reset clears it, and its data is held meanwhile.

While the core is in reset, or about to enter it, ``mux_alloc_ready`` and
``mux_cplx_valid`` are 0. The link drops both on the 3rd or 4th ``clk_mux``
edge after ``rst_core_n`` falls, well before the core enters reset (edge
k+37), and an allocation taken before that is written before the core stops.
``mux_alloc_ready`` rises again on the 3rd or 4th ``clk_mux`` edge after
``rst_core_n`` rises. While the link is in reset, pictures keep closing and
their messages wait in the core's slots. A message that was in flight when
the link was reset is sent again, so the multiplexer can see it twice if it
had taken it just before the reset.

Misaddressed allocations
~~~~~~~~~~~~~~~~~~~~~~~~

From release 2.1, the metal revision of the 135 MHz part, an allocation for
channel 12 to 15 is still taken and still writes nothing, and it also sets
``out_error_flags[4]``, as an ignored per-channel configuration word does.
Release 2.0 and the 115 MHz part (releases 1.0 and 1.1) take such an
allocation without any trace, so on those parts a low bit 4 says nothing
about allocations. Every other behaviour at the ports is the same in
releases 2.0 and 2.1, cycle for cycle.

The flag is set on the core edge of the allocation's SRAM slot, the edge on
which an allocation for channel 0 to 11 would be written. Counting the
``clk_core`` rising edges after the ``clk_mux`` edge on which the link takes
the allocation, ``out_error_flags[4]`` is first high after edge 5, 6, 7 or 8:

.. list-table::
   :header-rows: 1

   * - Edges
     - Step
   * - 2 or 3
     - The request passes the core's two-flop synchronizer. The third edge
       is needed when the first ``clk_core`` edge falls too close to the
       ``clk_mux`` edge for the first flop to take the new level.
   * - 1
     - The core copies channel and drain.
   * - 1 to 3
     - The slot. Steps 8 and 9 of a macroblock's decision own the SRAM, so
       an allocation waits up to two edges for them (step 17 is alone).
   * - 1
     - The east output register.

The window holds for an allocation that the link takes while both resets
are high. An allocation taken after ``rst_mux_n`` falls, in the edges before
``mux_alloc_ready`` drops, reaches the core before the link enters reset and
sets the flag in the same window. An allocation taken before the core enters
reset (edge k+37 after ``rst_core_n`` falls) sets the flag in the same window
if its slot comes before that edge, and the core reset then clears the flag
with the others.

A CLEAR word wins over every other event of its own edge, but not over this
one. The allocation arrives from another clock, so firmware cannot keep its
own words apart from it. A CLEAR word sampled at the west pins on edge s
clears the flags at the east port after edge s+2, and an allocation whose
slot is edge g shows its flag there after edge g+1. When the CLEAR word is
sampled on the edge just before the slot (s = g-1), both show after the
same edge, and the flags are then 0 except bit 4, which is 1. A CLEAR word
sampled earlier clears the flags first and the allocation sets bit 4
after it, and one sampled later clears bit 4 again. Back-to-back
allocations each set the flag, each in its own window, since the link
passes one allocation at a time.

Ordering
--------

* Pairs of one macroblock are weighted with the matrices, picture parameters
  and scale tables in force when its first pair entered. These writes travel
  with the pairs, so they are ordered by construction.
* TARGET, FULLNESS and DRAIN go through a queue of eight words that writes
  the VBV record only after every macroblock that entered before them has
  written back, and before the record read of any macroblock that entered
  after them. The queue does not write from a macroblock's last pair to its
  write-back, about 20 edges, so firmware must send at most eight of these
  words in any 24 consecutive cycles. A word that finds the queue full is
  lost and sets ``out_error_flags[4]``.
* The VBV record of a macroblock is read at a fixed edge before its decision
  and its fullness is written back at a fixed edge after it. In each of these
  edges the macroblock owns the SRAM, and allocations and queued writes wait.
  Since macroblocks start at least 192 edges apart, the write-back of a
  channel always precedes that channel's next read.
* The SRAM takes one access per cycle: the macroblock's slots first, then a
  waiting allocation, then the queue. When an allocation and a queued DRAIN
  word for one channel wait together, the allocation is written first and
  the DRAIN word overwrites it.
* In each level buffer a word is read about 210 edges after it was written
  and about 300 edges before it is written again, so no cycle reads and
  writes one address.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``scan_en``
     - 1
     - Shift enable.
   * - ``scan_mode``
     - 1
     - Test mode. Forces every internal reset to its pin and enables the clock
       gates with ``scan_en``.
   * - ``scan_in``, ``scan_out``
     - 21 each
     - Chains 0 to 15 pass through the partitions (four each, ``u_trial0``
       first), chains 16 to 19 hold the top's ``clk_core`` logic and chain 20
       its ``clk_mux`` logic.

Partition ports
---------------

Every partition port is registered inside the partition, and the partition
has no parameters. All are on ``clk_core``.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``clk_core``, ``rst_core_n``
     - 1
     - in
     - Clock, and the top's timed reset (registered once more inside).
   * - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - 1, 1, 4, 4
     - in, in, in, out
     - Scan.
   * - ``bc_valid``
     - 1
     - in
     - A pair of a taken macroblock.
   * - ``bc_mb_start``
     - 1
     - in
     - First pair. Tags and scale tables are latched with it.
   * - ``bc_channel``
     - 4
     - in
     - Channel.
   * - ``bc_intra``, ``bc_intra_vlc``
     - 1, 1
     - in
     - Intra macroblock, and the channel's intra_vlc_format.
   * - ``bc_sign0``, ``bc_mag0``, ``bc_sign1``, ``bc_mag1``
     - 1, 16, 1, 16
     - in
     - Weighted coefficients (s, X). For the first pair of an intra block,
       slot 0 carries the DC differential d as sign and magnitude.
   * - ``bc_dc_bits``
     - 5
     - in
     - DC bits of the block, with the first pair of an intra block.
   * - ``bc_cfg_valid``, ``bc_cfg_lane``
     - 1, 2
     - in
     - Scale table write, and the number of the lane that takes it (0 or 1,
       other values write nothing).
   * - ``bc_cfg_channel``, ``bc_cfg_scale_code``, ``bc_cfg_quant_scale``,
       ``bc_cfg_reciprocal``
     - 4, 5, 7, 18
     - in
     - The channel, quantiser_scale_code, quantiser_scale q and S.
   * - ``rd_valid``, ``rd_lane``, ``rd_base``
     - 1, 1, 9
     - in
     - Start reading out a macroblock from the named lane's level buffer at
       ``rd_base``.
   * - ``bits_valid``, ``bits_base``
     - 1, 9
     - out
     - Totals of a complete macroblock, and its level buffer base.
   * - ``bits_total0``, ``bits_total1``
     - 16 each
     - out
     - Bits of lane 0 and lane 1.
   * - ``bits_cbp0``, ``bits_cbp1``
     - 6 each
     - out
     - Coded block patterns.
   * - ``bits_scale_code0``, ``bits_scale_code1``
     - 5 each
     - out
     - Scale codes latched at the macroblock's start.
   * - ``bits_quant_scale0``, ``bits_quant_scale1``
     - 7 each
     - out
     - quantiser_scale latched at the macroblock's start.
   * - ``lvl_valid``, ``lvl_level0``, ``lvl_level1``
     - 1, 12, 12
     - out
     - Levels read out, 192 pairs on consecutive cycles.

Partition timing, with edges counted at the partition's own registers:

* The pair that the partition input register holds at edge t is written to
  both level buffers at address (base + i), where i is its index in the
  macroblock and base the write pointer at the first pair. The write pointer
  advances by one for each pair and wraps at 512.
* When the last pair of a macroblock is in the input register at edge t, the
  ``bits_*`` output register holds its totals at edge t+7, for one cycle.
* ``rd_valid`` in the input register at edge r puts the first level pair in
  the ``lvl_*`` output register at edge r+3, and the rest on the following
  edges.
* The partition takes only complete macroblocks. A ``bc_mb_start`` before
  the 192nd pair restarts the count, and the totals of the interrupted
  macroblock never appear. A cycle with ``bc_valid`` low inside a macroblock
  pauses it, so the pair count and the write pointer hold. The top never
  sends such a gap, since it drops an interrupted macroblock at its west
  port. Pairs without ``bc_mb_start`` outside a macroblock bring no totals.
* A scale table write applies to every macroblock whose first pair reaches
  the input register on a later edge.
* Read-outs start at least 192 edges apart.
* With ``rst_core_n`` falling just after edge k, both valid outputs are low
  from edge k+2 on and a running read-out is dropped. With it rising just
  after edge m, edge m+2 is the first that takes a pair or a read-out. The
  scale tables keep their contents, and the write pointer restarts at 0.

Read-out rule of release 4.0. The partition with single-port level buffers
(``qte_trial_sp``) keeps every port and timing above, but narrows when a
read-out may start, since one port a lane cannot serve every pattern that
the two-port buffers could (the plan, section Single-port level buffers):

* A read-out continues the last read-out when it reads the same lane,
  its base is that read-out's base + 192 (modulo 512), that base was odd,
  and the pair at its own base last entered the input register no later
  than edge r+188, where r is the edge at which the input register held
  the last read-out's ``rd_valid``.
* Each lane has a credit of one after a core reset. It grows by one half
  on each edge from r+193 on, where r is that of the lane's last read-out,
  and never exceeds one.
* A read-out at an odd base that does not continue the last read-out
  takes one credit, and starts only when its lane has one. Other
  read-outs take none, and one that breaks the rule leaves its lane's
  credit at nothing.

The top keeps the rule by construction. A read-out that breaks it is
still served while the lane's write buffer has room, and the bench's runs
count such read-outs.

Level buffers of release 4.0. Each lane's levels sit in one single-port
256x48 SRAM, pair p in word p/2 with the even pair in the low 24 bits, so
``bits_base`` and ``rd_base`` keep their values. Their operation, which the
plan gives edge by edge (section Single-port level buffers), is:

* Reads keep release 2.2's timing and always have their lane's port. A
  read-out reads its base word and then the word of each even pair, and
  the odd half register keeps each word's odd pair for the next edge, so a
  read-out reads 96 words from an even base and 97 from an odd one.
* A read-out that continues the last read-out takes its first pair from
  the odd half register and reads 96 words.
* An even pair waits in the join register and is written with its odd
  partner as one word. A pair without its partner is written alone with
  the mask of its half, an even one only on an edge when its lane's port
  and write buffer are free.
* A write that finds its lane's port taken waits in that lane's write
  buffer of two words, which drains on the lane's free edges.
* A read-out that reaches a pair still in the join register or the write
  buffer takes it from there.
* A core reset drops the pairs in the join register and the write buffers
  and the held odd half. Nothing written before a reset is read after it.
