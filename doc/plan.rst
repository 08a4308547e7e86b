Plan
====

The quantizer trial engine is one block of a 12-channel MPEG-2
statistical-multiplex encoder. For every macroblock it tries eight
quantizer scales at once, counts the exact coded bits of each trial, lets a
rate controller pick the finest scale that keeps the channel's virtual
buffer on target, and sends that trial's levels on to the VLC packer. The
block (``qte_top``) holds four identical hardened partitions (``qte_trial``),
each with two trial lanes and one 512x32 two-port level buffer SRAM per
lane, and the top's own logic with three single-port SRAMs: the weight
reciprocals, the VBV records and the complexity history. Coefficients come
in on the west edge and levels leave on the east edge, two per cycle, 224
cycles apart. A 27 MHz link on the north edge sends per-picture complexity
to the transport multiplexer and brings back per-channel rate allocations.

One SystemVerilog RTL builds for IHP SG13G2, where the block is laid out
and signed off at 115 MHz, and for sky130, where it is only synthesized as
the reference. The two builds differ only in the kit wrappers (SRAMs, clock
gates, synchronizers), and their netlists must give identical port traces.
What is seen at the ports is specified in the interface specification. This
page derives the sizes, the floorplan, the clocking and the margins behind
it.

Figures marked (est.) are planning estimates. They are replaced by measured
figures at the first synthesis and frozen at RTL freeze, together with the
die outline.

Levels and memories
-------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Instances
     - Contents
     - Cells (est.)
   * - ``qte_trial``
     - ``u_trial0`` (south) to ``u_trial3`` (north)
     - two trial lanes, two level buffers, scale tables, read-out select
     - 16,500 each
   * - ``qte_top``
     - 1
     - input and configuration decode, weighting, intra DC, broadcast, rate
       controller, complexity history, east configuration queue, level
       gather, north link, reset control
     - 13,000 of its own

The 79,000 placed cells of the requirements are 4 x 16,500 + 13,000. The
lane count ``TRIAL_LANES`` is 2, because only two lanes per partition give
the eight candidate scales and the eleven SRAMs that the function fixes.
If the counts at synthesis or after placement are far from the estimate, we
first look for missing function and otherwise correct the estimate here.

The SRAM outlines below are taken from the kit's LEF views.

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Width x height (um)
     - Area (um2)
     - Use
   * - ``u_trialN.u_level_buffer[L]`` (8)
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 685.49 x 219.77
     - 150,650
     - level pairs of one lane, written every valid cycle
   * - ``u_weight.u_reciprocal``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 416.64 x 118.78
     - 49,488
     - eight weight matrices, two 16-bit reciprocals a word
   * - ``u_rate.u_vbv``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 784.48 x 118.78
     - 93,181
     - two words per channel (fullness and target, drain)
   * - ``u_complexity.u_history``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 784.48 x 118.78
     - 93,181
     - open and last closed picture per channel and picture type

Every SRAM has all its signal pins on one long edge, on Metal2, and its
supply pins (VDD!, VDDARRAY! and VSS!) run upright on Metal4. The macros
block Metal1 to Metal4 over their whole outline. They are never rotated,
and their pin edge always faces the logic that uses them.

Partition size
--------------

Utilization is counted as (standard cells + macros) over the core area, the
convention of OpenROAD's ``report_design_area`` and of the sign-off figure.
The partition has no power ring, so its core is its outline less a margin
of a few micrometres, which the layout scripts add and the arithmetic below
neglects.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Standard cells at synthesis (est.)
     - 16,500 cells x 20 um2 = 330,000 um2 (scan flops included)
   * - Standard cells after the clock tree and repair (est.)
     - 380,000 um2 (about 15% more)
   * - Level buffers
     - 2 x 150,650 = 301,300 um2
   * - Core at 53%
     - (380,000 + 301,300) / 0.53 = 1,285,500 um2, about 1.29 mm2 (est.)
   * - Utilization at synthesis
     - (330,000 + 301,300) / 1,285,500 = 49% (est.)
   * - Standard cells in the area beside the SRAMs
     - 380,000 / (1,285,500 - 301,300) = 39% (est.)

The 53% applies to the final placed partition. The low density beside the
SRAMs is deliberate, because the lanes' levels converge on the SRAMs' pin
edges and the halos around them need routing room.

Die outline
-----------

The die is a rectangle of aspect 1.6:1 (width to height). The four
partitions stand in one column, all in orientation R0, separated by 40 um
channels. Around the column the top has a west strip of 200 um (input and
broadcast registers), an east strip of 260 um (rate controller and level
gather), a north strip of 220 um (a row of its three SRAMs, 119 um high,
with a 101 um logic band beneath) and a 40 um margin on the south.

With partition width w and height h:

* W = w + 200 + 260 = w + 460
* H = 4h + 3 x 40 + 220 + 40 = 4h + 380
* W = 1.6 H, so w = 6.4h + 148
* w h = 1,285,500 um2, so 6.4 h\ :sup:`2` + 148 h - 1,285,500 = 0

This gives h = 436.8 um and w = 2,943.2 um (est.). We take 2,943 x 437 um
partitions, which make the die 3,403 x 2,128 um, about 3,400 x 2,130 um or
7.24 mm2 (est.). The partitions sit at x = 200 um and at y = 40, 517, 994
and 1,471 um (south corners), so the column ends at y = 1,908 um under the
north strip. The layout scripts snap these figures to the placement grid
(0.48 x 3.78 um sites), which moves them by a few micrometres.

The top keeps 7.24 - 4 x 1.29 = 2.10 mm2 (est.) outside the partitions. Its
cells after repair (about 13,000 x 20 x 1.15 = 299,000 um2, est.) and its
SRAMs (235,850 um2) fill about 26% of it, most of which is channel and
strip length that the long wires need anyway.

Floorplan
---------

::

                      north: mux_*, clk_mux, rst_mux_n
   +--------------------------------------------------------------------+
   | [reciprocal 417x119]            [VBV 784x119] [complexity 784x119] |
   |  input decode, config,           link, complexity, rate access     |
   |  weighting                                                         |
   +-------+----------------------------------------------------+-------+
   |       | u_trial3         lanes        [level 0] [level 1]  |       |
   |       |                                 rd_, bits_, lvl_ > |       |
   |       +------------------- 40 um channel ------------------+       |
   | in_*  | u_trial2                                           | rate  |
   | pins  |                                                    | ctrl, |
   |       +----------------------------------------------------+ level |
   | bc_   | u_trial1                                           | gather|
   | banks |                                                    |       |
   |       +----------------------------------------------------+ out_* |
   |       | u_trial0                                           | pins  |
   |       | < bc_, clk_core, rst_core_n, scan_                 |       |
   |       +----------------------------------------------------+       |
   |                        40 um south margin                          |
   +--------------------------------------------------------------------+
     200 um          partitions 2,943 x 437 um, R0               260 um
                 south: scan_*, clk_core, rst_core_n        (not to scale)

Inside a partition the two level buffers sit side by side at the east end
of the north edge, pins facing south, with the logic band of 217 um under
them. The lanes fill the west part and the band under the SRAMs. The
partition's ports are placed by the layout scripts as follows.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Count
   * - west, whole height
     - ``bc_*`` (broadcast in)
     - 84
   * - west, mid-height
     - ``clk_core``, ``rst_core_n``
     - 2
   * - west, near the south corner
     - ``scan_en``, ``scan_mode``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - 10
   * - east, below the SRAMs
     - ``rd_*`` (in), ``bits_*`` and ``lvl_*`` (out)
     - 11 + 78 + 25

At the top, the reciprocal SRAM sits in the north-west corner beside the
input decode and weighting, and the VBV and complexity SRAMs sit in the
north-east corner beside the rate controller and the link. The broadcast
root drives one register bank in the west strip beside each partition's
west pins, so each partition gets its own load. The rate controller sits at
mid-height of the east strip, where the bit totals of all four partitions
converge.

.. list-table::
   :header-rows: 1

   * - Top edge
     - Ports
     - Count
   * - west
     - ``in_*``
     - 36
   * - east
     - ``out_*``
     - 71
   * - north
     - ``mux_*``, ``clk_mux``, ``rst_mux_n``
     - 109
   * - south
     - ``scan_en``, ``scan_mode``, ``scan_in[20:0]``, ``scan_out[20:0]``,
       ``clk_core``, ``rst_core_n``
     - 46

The pin order of the west and east edges, which the neighbouring transform
block and VLC packer follow, is written by the layout scripts and handed
over with the views.

SRAM clocking
-------------

IHP's SRAMs give read data late in the cycle and want their inputs held
long after the clock. Their Liberty views give, at a clock and data slew of
0.1 ns and a 10 fF load on each output:

.. list-table::
   :header-rows: 1

   * - Figure (ns)
     - 2P 512x32
     - 1P 256x32
     - 1P 256x64
   * - Hold, worst input (slow, 1.08 V, 125 C)
     - 0.98 (DIN, BM)
     - 0.85 (DIN, BM, ADDR)
     - 1.00 (DIN, BM)
   * - Hold, worst input (fast, 1.32 V, -55 C)
     - 0.34
     - 0.34
     - 0.35
   * - Setup, worst input (MEN, slow)
     - 0.45
     - 0.45
     - 0.45
   * - Setup, DIN (slow)
     - -0.80
     - -0.68
     - -0.77
   * - Clock to DOUT, latest (slow)
     - 6.62
     - 5.19
     - 5.22
   * - Clock to DOUT, earliest (fast)
     - 2.38
     - 1.87
     - 1.88

The scan flop that launches into an SRAM (``sg13g2_sdfrbpq_1``) has a
clock-to-output of 0.365 to 0.372 ns at the slow corner (10 fF) and 0.168 ns
at the fast corner, and a setup of 0.34 ns at the slow corner. Note that the
SRAMs' fast views are characterized at -55 C and the cells' at -40 C, both
at 1.32 V. We time the fast corner with the two as given.

If an SRAM clock pin is reached a time a before the clock pins of the
registers around it (the advance), the slow-corner hold at an SRAM input
needs

  a >= t\ :sub:`hold` + u\ :sub:`hold` - 0.95 t\ :sub:`CQ,min` + d\ :sub:`clk`
  = 1.00 + 0.05 - 0.95 x 0.365 + 0.05 = 0.75 ns

where 0.95 is the early OCV derate on the launch and d\ :sub:`clk` is the 5%
derate on about 1 ns of clock path that the flop and the SRAM do not share
(est.). We plan an advance of 0.8 ns on every SRAM clock pin, at both
levels. The clock tree script taps each SRAM clock from a tree level that
arrives 0.8 ns ahead of the register leaves, and keeps the slew at the SRAM
clock pin near 0.1 ns, because each extra 0.1 ns of clock slew adds about
0.03 ns of hold. An input that still misses hold at its real slews gets a
hold buffer in repair.

The advance costs nothing elsewhere and gives the read path its margin:

.. list-table::
   :header-rows: 1

   * - Check at a = 0.8 ns (est.)
     - 2P 512x32
     - 1P 256x32
     - 1P 256x64
   * - Hold at the SRAM inputs, slow
     - +0.07
     - +0.19
     - +0.05
   * - Hold at the SRAM inputs, fast
     - +0.54
     - +0.54
     - +0.53
   * - Read path setup, slow (without the advance)
     - +1.85 (+1.05)
     - +3.34 (+2.54)
     - +3.32 (+2.52)
   * - Hold at the read data register, fast
     - +1.48
     - +0.99
     - +1.00

The read path slack is 8.695 + a - 1.05 t\ :sub:`CO` - 0.05 (wire) - 0.34
(setup) - 0.26 (setup uncertainty) - 0.05 (clock derate). For the level
buffers that is 8.695 + 0.8 - 6.95 - 0.05 - 0.34 - 0.26 - 0.05 = 1.85 ns.
At the SRAM inputs the advance leaves 8.695 - 0.8 - 0.39 - 0.45 - 0.26 -
0.05 = 6.75 ns for logic and wire ahead of a control pin, which no planned
path comes near. Every SRAM output goes straight into a register placed
within about 100 um of its DOUT pin, with no logic between, because 6.6 ns
of the 8.695 ns period is spent inside the two-port macro. The DOUT pins
spread over the whole width of a macro (from 19 to 666 um on the two-port
one), so these registers are spread along the pin edge too.

Port budgets
------------

The top's budgets come from the requirements. Every top port is registered
at its edge.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside
     - Left inside
   * - ``in_*`` (west)
     - ``clk_core``
     - 3.5 ns
     - 8.695 - 3.5 - 0.26 - 0.34 = 4.60 ns to the input register
   * - ``out_*`` (east)
     - ``clk_core``
     - 3.9 ns
     - 8.695 - 3.9 - 0.26 = 4.54 ns from the output register's clock
   * - ``mux_*`` (north)
     - ``clk_mux``
     - 20 ns in and out
     - 37.037 - 20 - 0.26 = 16.78 ns

The top's ports are assumed to be driven by ``sg13g2_buf_4`` and loaded with
10 fF on the west and east edges and 20 fF on the north edge and the scan
pins. Scan ports are timed in ``shift`` only, at 50 ns.

Each partition port gets half the period on each side of the partition pin,
8.695 / 2 = 4.35 ns, counted from the mean clock arrival. Since every
partition port is registered inside the partition, the inside half holds
one buffer and a short wire. The outside half covers the top's register,
its clock-to-output and the wire in the strip.

.. list-table::
   :header-rows: 1

   * - Partition ports
     - Top end
     - Wire (est.)
     - Outside use of 4.35 ns (est.)
   * - ``bc_*`` in, west
     - register bank in the west strip beside the partition
     - under 100 um
     - 0.4 ns
   * - ``rd_*`` in, east
     - select register at the rate controller
     - up to 900 um
     - 0.7 ns
   * - ``bits_*``, ``lvl_*`` out, east
     - receive register in the east strip beside the partition
     - under 100 um
     - 0.4 ns plus setup

The long wires of the design lie inside the top, one register hop each:
the broadcast from the weighting at the north-west corner to the bank beside
``u_trial0`` is about 1.7 mm (about 0.5 ns buffered, est.), and the bit
totals travel from the receive registers to the rate controller over up to
900 um (est.). The flat timing of both levels together is the check that decides.

Word widths
-----------

The VBV arithmetic is fixed point with 16 fraction bits. The fullness must
hold the largest VBV of the profiles and levels we encode, MP\@HL's 9,781,248
bits (ISO/IEC 13818-2, clause 8). That lies between 2\ :sup:`23` and
2\ :sup:`24`, so the fullness has 24 integer bits, 24.16 in all, and the
target is a 24-bit integer compared with target x 2\ :sup:`16`.

The drain per macroblock is 16.16. Its integer part would hold 65,535 bits a
macroblock, far above the largest real drain (80 Mbit/s over an SD channel's
40,500 macroblocks a second is 1,975), and it lines up with the 16-bit bit
count. The fraction is what matters. At 4 Mbit/s an SD channel drains
4,000,000 / 40,500 = 98.765 bits a macroblock, and an integer drain of 98
loses 0.765 x 40,500 = 31,000 bits a second, a whole MP\@ML VBV of 1,835,008
bits in 59 s. With 16 fraction bits the truncation is below 2\ :sup:`-16`
bits a macroblock:

.. list-table::
   :header-rows: 1

   * - Channel
     - Macroblocks a second
     - Worst drift
     - Time to drift one VBV
   * - SD 720x576, 25 Hz
     - 40,500
     - 0.62 bit/s
     - 34 days (MP\@ML VBV)
   * - HD 1920x1088, 25 Hz
     - 204,000
     - 3.1 bit/s
     - 36 days (MP\@HL VBV)

The bit rate itself is only defined in units of 400 bit/s (ISO/IEC 13818-2,
clause 6.3.3), which is 0.0099 bits a macroblock for SD, so 16 fraction
bits resolve it about 650 times more finely. The truncation always leaves
the modelled buffer slightly fuller than the real one, which errs toward
coarser scales. Our example drain of 4 Mbit/s is written as 0x0062C3F3
(98.76543 bits) and loses 0.22 bit/s.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Width
     - Reason
   * - Fullness
     - 40 (24.16)
     - MP\@HL VBV below 2\ :sup:`24`, fraction as the drain
   * - Target
     - 24
     - same integer range as the fullness
   * - Drain
     - 32 (16.16)
     - drift above, one link word
   * - Projection P(n)
     - 42, signed
     - fullness below 2\ :sup:`40`, plus b x 2\ :sup:`16` below
       2\ :sup:`32`, minus a drain below 2\ :sup:`32`
   * - Macroblock bit count b
     - 16
     - largest possible count is 9,228 (six non-intra blocks of 64 escapes
       at 24 bits, with end of block), which needs 14
   * - Picture bit count
     - 28, saturating
     - an HD picture of 8,160 macroblocks at 9,228 bits is 75,300,480,
       below 2\ :sup:`27`
   * - Picture complexity
     - 32, saturating
     - a picture that fits the MP\@HL VBV, at the largest quantiser_scale of
       112, gives at most 9,781,248 x 112 = 1,095,499,776, below
       2\ :sup:`32`
   * - DC bits per block
     - 5
     - 9 + 11 (luma) or 10 + 11 (chroma), at most 21

Complexity can saturate only for a picture that no legal stream carries, and
the picture bit count only when picture starts stop coming for a channel.

Throughput
----------

A 4:2:0 macroblock is six blocks of 64 coefficients, 192 pairs, so it takes
192 cycles at two coefficients a cycle. At 115 MHz that is 115,000,000 / 192
= 598,958 macroblocks a second.

.. list-table::
   :header-rows: 1

   * - Load
     - Macroblocks a picture
     - Macroblocks a second
     - Share of capacity
   * - 12 SD programs, 720x576 at 25 frames/s
     - 45 x 36 = 1,620
     - 12 x 1,620 x 25 = 486,000
     - 81%
   * - 2 HD programs, 1920x1088 at 25 frames/s
     - 120 x 68 = 8,160
     - 2 x 8,160 x 25 = 408,000
     - 68%

The remaining cycles carry configuration words, which also use the west port,
and the gaps of the transform block. The capacity is 14.8 SD or 2.9 HD
programs. The north link carries 12 x 25 = 300 complexity messages a second
and about as many allocations, far below what a four-phase handshake at
27 MHz can pass.

Latency schedule
----------------

Edge 0 samples a macroblock's first pair at the west pins and edge 191 its
last. The first level pair leaves the east output register at edge 224 for
every macroblock, which gives 33 register hops from the last pair to the
first level. The path needs 25 of them. The read-out timer counts from the
first pair, so the 8 spare hops are held in the decision register and never
move the port timing. They are the reserve for crossings that placement
shows to be long, and are spent only with a run record.

.. list-table:: Planned edges, from the hop table. The RTL's edges replace
   them once it is written.
   :header-rows: 1

   * - Step
     - Hops
     - Planned edge
   * - West input register takes the last pair
     - 0
     - 191
   * - Reciprocal SRAM address
     - 1
     - 192
   * - Reciprocal read, data registered at the macro pins
     - 1
     - 193
   * - Weighting multiply
     - 2
     - 195
   * - Broadcast root, register bank beside the partition
     - 2
     - 197
   * - Partition input register
     - 1
     - 198
   * - Quantizer (scale multiply, rounding, clip)
     - 3
     - 201
   * - Run, VLC length, bit total with end of block
     - 3
     - 204
   * - ``bits_*`` output register, top receive register
     - 2
     - 206
   * - Decision (eight projections, priority pick)
     - 2
     - 208
   * - Spare, held in the decision register
     - 8
     - 216
   * - Select register at the top, receive register in the partition
     - 2
     - 218
   * - Level buffer read, data registered at the macro pins
     - 2
     - 220
   * - Lane select, ``lvl_*`` output register
     - 1
     - 221
   * - Top receive, east mux with header, output register
     - 3
     - 224

From the select register on, the edge is that of the macroblock's first
level pair. The partition's own figures in the interface specification
agree with the table. The totals leave seven edges after the last pair
reaches the partition input register (198 + 7 = 205), and the first level
three edges after ``rd_valid`` reaches it (218 + 3 = 221).

Memory slots
------------

Two facts carry every proof below. A taken macroblock holds the west port
for 192 consecutive edges, because a start, a gap or a configuration word
inside it drops it, so taken macroblocks start at least 192 edges apart. A
configuration word taken at edge c lies outside every taken macroblock, so
each taken macroblock started either at or before c - 192 or at or after
c + 1. Dropped macroblocks own no slot, and whether a macroblock is dropped
is known by its 192nd pair at edge s + 191, before its first slot.

The VBV record of a macroblock that starts at edge s is accessed at fixed
offsets:

.. list-table:: Planned VBV slots. The RTL's offsets replace them.
   :header-rows: 1

   * - Access
     - Planned edge
   * - Read word 2c (fullness, target)
     - s + 204
   * - Read word 2c + 1 (drain)
     - s + 205
   * - Decision
     - s + 207, s + 208
   * - Write back the fullness bytes of word 2c
     - s + 210

Both words are registered by edge s + 206, when the totals arrive.

A channel's write-back precedes its next read. The next taken macroblock of
any channel starts at s' >= s + 192 and reads at s' + 204 >= s + 396, long
after the write-back at s + 210. In general the proof needs only that the
span from the first read to the write-back, 6 edges, is shorter than 192.
The same figure shows that the slot spans of two macroblocks (7 edges each)
never overlap, so a macroblock owns the single-port SRAM in its three slots
without arbitration.

The east configuration queue writes where no macroblock can. For a TARGET,
FULLNESS or DRAIN word taken at edge c, every earlier macroblock started at
or before c - 192 and wrote back at or before c - 192 + 210 = c + 18. Every
later macroblock started at or after c + 1 and reads at or after
c + 1 + 204 = c + 205. A queue write in edges c + 19 to c + 204 therefore
lands after every earlier write-back and before every later read, and no
macroblock slot falls in that window of 186 edges. Any release rule that
writes each word inside its own window is correct. Words arrive at most one
an edge, so a queue of 19 words, served ahead of allocations, never
overflows whatever firmware sends. A smaller queue needs a stated limit on
VBV words sent back to back after a macroblock. In DR-3's case, a FULLNESS
word at c = 192 after a macroblock that started at 0, the window starts at
edge 211.

Allocations write only the drain bytes of word 2c + 1, on any edge that no
macroblock slot and no queue write owns. An allocation counts from the first
decision whose record read follows its write. A macroblock's write-back
touches word 2c only, so an allocation that lands between a macroblock's
reads and its write-back is neither lost nor overwritten.

The complexity SRAM follows the same pattern after the decision. A taken
macroblock reads its channel's open accumulator word (c x 8 + t x 2) at a
fixed offset after edge s + 208 and writes it back at a later fixed offset.
A macroblock with ``in_picture_start`` also writes the closed word
(c x 8 + t x 2 + 1) and the new open word in its span. As long as that span
is shorter than 192 edges, the argument above holds unchanged. The core side
of the link reads a closed word for a message on any edge outside the
macroblock spans, and a message slot turns pending only once its closed word
is written, so the read always follows the write.

In each level buffer a word is read about 208 edges after it was written
(first pair written about edge 11, read at edge 219) and about 304 edges
before it is written again (512 - 208). No cycle reads and writes one
address, which the two-port macro does not resolve. Assertions in the RTL
check the slot ownership of the VBV SRAM and the absence of a read and a
write to one level buffer address in one cycle.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - ``func``
     - ``shift``
   * - core
     - ``clk_core``, south
     - 8.695 ns (115 MHz)
     - 50 ns (20 MHz)
   * - link
     - ``clk_mux``, north
     - 37.037 ns (27 MHz), asynchronous to ``clk_core``
     - 50 ns (20 MHz)

No clock is generated, divided or selected inside the block. The core tree
starts at the south pin and feeds the top's registers, the three top SRAMs
(0.8 ns early) and the four partitions' ``clk_core`` pins. Each partition
has its own tree, with its level buffers 0.8 ns early. The top delivers the
clock to each partition pin earlier by that tree's insertion delay, as the
partition's timing views give it, so that registers on both sides of every
partition port see the same mean arrival. Port registers stay on the
balanced part of the tree, since their skew to the mean arrival is held by
sign-off. The link tree is small and stays in the north strip. Register
banks written by configuration, and each lane's datapath while no
macroblock is in flight, are gated by ``qte_clock_gate``, whose test enable
is ``scan_en``.

Resets are sequenced as the interface specification gives them (section
Clocks and resets). With ``rst_core_n`` changing just after edge k:

.. list-table::
   :header-rows: 1

   * - Event
     - Core
     - Link
   * - ``rst_core_n`` falls
     - takes pairs up to edge k + 36, cleared from edge k + 37
     - drops ``mux_alloc_ready`` and ``mux_cplx_valid`` within 3 ``clk_mux``
       edges
   * - ``rst_core_n`` rises
     - first pair taken at edge k + 6
     - offers and accepts again once it sees the core out of reset
   * - ``rst_mux_n`` falls
     - clears its half of both crossings after it has seen the link reset
     - in reset 6 to 8 ``clk_mux`` edges later
   * - ``rst_mux_n`` rises
     - unchanged
     - out of reset 3 to 4 ``clk_mux`` edges later

Each pin is held low for at least 40 ``clk_core`` and 8 ``clk_mux`` cycles
with both clocks running, and both are low at power-up.

The core enters reset late because the link must stop taking allocations
first. The link sees ``rst_core_n`` fall within 3 ``clk_mux`` edges
(111 ns). An allocation taken on the last of them reaches the core through
the request synchronizer within 3 core edges (26 ns) and is written within
12 core cycles (104 ns), 241 ns in all, while the core keeps running for at
least 36 cycles (313 ns) after the fall. The allocation is therefore written
before the core stops, and none is taken after.

Each crossing is a four-phase handshake on synchronized request and
acknowledge levels, with the data held still while the request is up. Each
half of a crossing is cleared by its own domain's reset, and also,
synchronously, by a synchronized copy of the other domain's reset. A reset
of one domain thus leaves no half-finished handshake in the other, and the
running domain is cleared on its own clock edge, with no asynchronous reset
from the other domain reaching its flops. A message that was in flight when
the link was reset goes back to its slot and is sent again.

The core reset pin passes through ``qte_reset_sync`` and a delay at the
top, and reaches the partitions as a timed, synchronously released signal
on their ``rst_core_n`` pins, registered once more inside. All five regions
therefore leave reset on the same edge. The link has its own
``qte_reset_sync``.

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` and
``scan_mode`` are 1, both clocks run at 20 MHz and every flop is on a
chain. Each chain holds one clock domain: four in each partition, four on
the top's core logic and one on its link logic, 21 in all. In scan mode
every reset path is forced to its raw pin after its last flop, because a
flop that shifts a 0 into a reset register would otherwise clear the whole
partition or crossing behind it during shift. This covers both root
synchronizers, the crossing synchronizers, the top's distribution registers
and each partition's own reset register, which is why ``scan_mode`` is also
a partition pin.

Power grid and IR drop
----------------------

The requirements allow 3% of static IR drop per rail. The drops of the two
levels add, so each gets half: 1.5% for the top, from its TopMetal2 pins to
its own cells and to the partitions' supply pins, and 1.5% for a
partition, from its pins to its cells. At the nominal 1.2 V that is 18 mV
per rail at each level. Each level is signed off against its own half, so
a partition's figure holds wherever the top places it, and the top's
figure includes the current that it carries to the partitions.

Layers and grid
---------------

.. list-table::
   :header-rows: 1

   * - Level
     - Signals
     - Grid
     - Supply pins
   * - ``qte_trial``
     - Metal1 to Metal5
     - Metal5 horizontal (also across the SRAMs' Metal4 supply pins),
       TopMetal1 vertical
     - TopMetal1 straps
   * - ``qte_top``
     - Metal1 to TopMetal1
     - its own straps up to TopMetal1, joined to TopMetal2
     - TopMetal2, which is the chip grid

The chip grid on TopMetal2 joins the partitions' TopMetal1 straps through
TopVia2. Over a partition the top can route TopMetal1 only between the
partition's straps, so its long wires run in the strips and channels.
Over an SRAM only Metal5 and above are free, and in a partition Metal5
carries the straps there.

Not yet measured
----------------

Every figure above that is marked (est.) stands until it is measured as
follows:

.. list-table::
   :header-rows: 1

   * - Figure
     - Planned
     - Measured at
   * - Cells per partition and at the top
     - 16,500 and 13,000
     - first synthesis, again after placement
   * - Partition utilization
     - 53% with a 1.29 mm2 core
     - final partition, own script beside the sign-off figure
   * - Die outline
     - 3,400 x 2,130 um
     - frozen at RTL freeze
   * - SRAM clock advance and its hold slack
     - 0.8 ns, +0.05 ns at the slow corner
     - clock tree of each level, sign-off hold at both corners
   * - Read path slack of the level buffers
     - 1.85 ns
     - sign-off setup at the slow corner
   * - Broadcast and bit-total wires
     - 0.5 ns for 1.7 mm
     - flat timing of both levels
   * - Latency edges and memory slots
     - the tables above
     - RTL, and ``FIGURE latency_cycles`` from the sustained workload
   * - Throughput
     - 192 cycles a macroblock
     - ``FIGURE cycles_per_mb`` from the sustained workload
   * - Static IR drop
     - 1.5% per level
     - sign-off of each level
   * - Strap widths and pitches, pin order
     - not yet chosen
     - layout scripts
