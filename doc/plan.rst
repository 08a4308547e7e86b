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

The RTL is frozen (section RTL freeze), and the sizes, edges and margins on
this page are those of the design as built. Figures still marked (est.) are
the plan's own estimates, kept beside the measured ones as history.

Levels and memories
-------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Instances
     - Contents
     - Cells at synthesis (registers)
     - Placed cells
   * - ``qte_trial``
     - ``u_trial0`` (south) to ``u_trial3`` (north)
     - two trial lanes, two level buffers, scale tables, read-out select
     - 9,107 (1,526)
     - 11,257
   * - ``qte_top``
     - 1
     - input and configuration decode, weighting, intra DC, broadcast, rate
       controller, complexity history, east configuration queue, level
       gather, north link, reset control
     - 13,444 of its own (3,628)
     - 18,581 of its own

Cell counts leave out fill, the SRAMs and the partitions. The counts at
synthesis are those of the frozen RTL, and the placed counts come from the
whole sign-off of each level (runs/2026-12-21-qte_trial-route.rst and
runs/2026-12-21-qte_top-route.rst). Sign-off counts 49,016 cells over all
levels (its figure ``all_levels_cells``). The sky130 reference, synthesized
flat from the same RTL, has 41,233 cells (9,739 registers).

The requirements estimated 79,000 placed cells, as 4 x 16,500 + 13,000.
The specification's ``cells`` figure of each level (33,000 a partition and
26,000 at the top) is a ceiling set at twice the estimate on purpose,
because synthesis settings alone move the count by half, so it is no
misstatement and nothing is pending on it.
The block as built places about 4 x 11,257 + 18,581 = 63,600. The partition
has 55% of its planned 16,500 cells. No function is missing from it, since
every unit of the specification is built and tested, so the planned size
was corrected and the logic left as it is. The lane count ``TRIAL_LANES``
is 2, because only two lanes per partition give the eight candidate scales
and the eleven SRAMs that the function fixes.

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

RTL freeze
----------

The RTL is frozen at commit 5e4f68e, which holds its last change. The
outline of each level was derived from the frozen RTL's measured cell area
as below, and it is now a goal of the specification. The sign-off
configurations hold it: the partition's ``core_width_um``,
``core_height_um``, ``die_width_um`` and ``die_height_um`` within a fraction
of a micrometre of the figures below and ``utilisation_pct`` between 50 and
53, and the top's ``die_width_um``, ``die_height_um`` and their ratio.

.. list-table::
   :header-rows: 1

   * - Level
     - Core (um)
     - Core (um2)
     - Die (um)
     - Die (um2)
   * - ``qte_trial``
     - 2,547.36 x 370.44
     - 943,644
     - 2,556.96 x 378.00
     - 966,531
   * - ``qte_top``
     - 2,998.08 x 1,871.10
     - 5,609,707
     - 3,017.28 x 1,886.22 (1.600:1)
     - 5,691,254

The partition's floorplan script sizes its core from the synthesized
netlist. Every flop is later swapped for its scan twin, and the clock tree
and repair add about 15%:

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - Standard cells at synthesis
     - 147,317
   * - Scan twins
     - +22,150
   * - After clock tree and repair, x 1.15
     - 194,887
   * - Level buffers, 2 x 150,650
     - +301,300
   * - Core at 53% utilization
     - 496,187 / 0.53 = 936,202

The shape is chosen so that four partitions in a column, with the channels
and strips of section Die outline, make a 1.6:1 die. With core width w and
height h, core margins of 4.8 um (west and east) and 3.78 um (south and
north), strips of 200 + 260 um across and 220 + 40 um up, and three channels
of 37.8 um:

* W = (w + 9.6) + 460 = w + 469.6
* H = 4 (h + 7.56) + 3 x 37.8 + 260 = 4h + 403.64
* W = 1.6 H, so w = 6.4h + 176.22
* w h = 936,202 um2, so 6.4 h\ :sup:`2` + 176.22 h - 936,202 = 0

This gives h = 368.95 um. The script rounds h up to whole rows
(98 x 3.78 = 370.44 um) and then w = 2,547.04 um up to whole sites
(0.48 um), 2,547.36 um.

The top's floorplan script takes the partition's outline from its abstract.
The column gives H = 4 x 378.00 + 3 x 37.8 + 220 + 40 = 1,885.40 um and
W = 2,556.96 + 460 = 3,016.96 um. W is already a little over 1.6 H, so the
height follows the width, 3,016.96 / 1.6 = 1,885.60 um, and the die is
rounded up to 3,017.28 x 1,886.22 um on the site and row grid. Its core is
9.6 um in from the west and east edges and 7.56 um in from the south and
north.

Partition size
--------------

Utilization is counted as (standard cells + macros) over the core area, the
convention of OpenROAD's ``report_design_area`` and of the sign-off figure.
The partition has no power ring, so its core is its outline less the
margins above.

.. list-table::
   :header-rows: 1

   * - Item
     - Planned (est.)
     - Whole sign-off
   * - Standard cells
     - 16,500, 380,000 um2 after repair
     - 11,257, 190,314 um2
   * - Level buffers
     - 301,300 um2
     - 301,300 um2
   * - Core
     - 1,285,500 um2
     - 943,644 um2
   * - Utilization
     - 53%
     - 52.1%
   * - Standard cells in the area beside the SRAMs
     - 39%
     - 30%

The placed figures are those of the whole sign-off of the partition
(runs/2026-12-21-qte_trial-route.rst). The placed cell area came in 2%
under the floorplan script's 194,887 um2, so the partition sits at 52.1%
(sign-off's ``utilisation_pct``, and the project's layout check reads the
same) against the 53% it was sized for. The plan had counted 16,500 cells
at 20 um2 each, and the synthesized partition has 9,107 cells at 16.2 um2
on average.

The low density beside the SRAMs is deliberate, because the lanes' levels
converge on the SRAMs' pin edges and the halos around them need routing
room.

Die outline
-----------

The four partitions stand in one column, all in orientation R0, separated
by channels of 37.8 um (ten rows) that the top closes to its cells, so they
carry only wires. Around the column the top has a west strip of 200 um
(input and broadcast registers), an east strip of 260 um (rate controller
and level gather), a north strip of 220 um (a row of its three SRAMs,
119 um high, with a logic band beneath) and a 40 um margin on the south.
On the site and row grid the partitions sit at x = 200.16 um and at
y = 41.58, 457.38, 873.18 and 1,288.98 um (south-west corners), so the
column ends at y = 1,666.98 um, under a north strip of 219.24 um, and the
east strip is 260.16 um wide.

.. list-table::
   :header-rows: 1

   * - Figure
     - Planned (est.)
     - Whole sign-off
   * - Partition die (um)
     - 2,943 x 437
     - 2,556.96 x 378.00
   * - Top die (um)
     - 3,403 x 2,128 (7.24 mm2)
     - 3,017.28 x 1,886.22 (5.69 mm2)
   * - Channels (um)
     - 40
     - 37.8
   * - Top utilization, partitions counted as macros
     - not estimated
     - 79.6%

The top's figures come from its whole sign-off
(runs/2026-12-21-qte_top-route.rst). Its core holds 1.74 mm2 outside the
partitions. Its own cells (366,028 um2 placed) and SRAMs (235,850 um2) fill
35% of it, and the rest is mostly channel and strip length that the long
wires need anyway.

Floorplan
---------

::

                      north: mux_*, clk_mux, rst_mux_n
   +--------------------------------------------------------------------+
   | [reciprocal 417x119]            [complexity 784x119] [VBV 784x119] |
   |  input decode, config,           link, complexity, rate access     |
   |  weighting                                                         |
   +-------+----------------------------------------------------+-------+
   |       | u_trial3         lanes        [level 0] [level 1]  |       |
   |       |                                 rd_, bits_, lvl_ > |       |
   |       +------------------ 37.8 um channel -----------------+       |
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
     200 um       partitions 2,556.96 x 378.00 um, R0            260 um
                 south: scan_*, clk_core, rst_core_n        (not to scale)

Inside a partition the two level buffers sit side by side at the east end
of the north edge, pins facing south, with a logic band of about 150 um
under them. The lanes fill the west part and the band under the SRAMs. The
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
north-east corner beside the rate controller and the link, the VBV SRAM
at the corner itself. The broadcast root drives one register bank in the
west strip beside each partition's west pins, so each partition gets its
own load. The bit totals are received in the east strip beside each
partition, and the rate controller is placed at the north-east corner,
where it meets the east strip, the complexity history and the east
configuration queue.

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
(est.). Every SRAM clock pin is therefore advanced by at least 0.8 ns, at
both levels. No tap of the registers' tree lies early enough near the
SRAMs, so the clock tree script takes the SRAM clock pins off the tree and
gives each SRAM its own buffer chain from the clock pin, with a strong
buffer every 500 um and the last one under the SRAM's pins. The registers'
tree is then delayed at its root until the later SRAM is 0.8 ns ahead. The
last buffer keeps the clock slew at the pins low, because each extra 0.1 ns
of clock slew adds about 0.03 ns of hold. An input that still misses hold
at its real slews gets a hold buffer in repair.

As built, the SRAM clocks are 0.82 to 0.97 ns ahead of the registers in
the partition and 0.86 to 0.95 ns ahead at the top. The worst hold of
either level is at the fast corner, +0.073 ns in the partition and
+0.086 ns at the top, and at the slow corner it is +0.306 ns and +0.326 ns
(whole sign-off of each level, runs/2026-12-21-qte_trial-route.rst and
runs/2026-12-21-qte_top-route.rst).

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
path comes near. Each level buffer output goes straight into a register
placed within about 100 um of its DOUT pin, with no logic between, because
6.6 ns of the 8.695 ns period is spent inside the two-port macro. The DOUT
pins spread over the whole width of a macro (from 19 to 666 um on the
two-port one), so these registers are spread along the pin edge too.

The top's single-port SRAMs give their data 5.2 ns after the clock, and
no constraint holds their registers at the pins, so placement pulls some
of them toward their loads. We read the final DEFs of every release in the
development build at commit 4286c73 by hand, summing the wire of each DOUT
net, and no kept check measures it. In every top up to 40 of the VBV
SRAM's 64 outputs drive more than 100 um of wire, up to 238 um, often
through a buffer that repair added for the load, while the partitions'
level buffers drive at most 84 um. Sign-off's timing and electrical checks
judge these paths, and they pass. The 135 MHz grade's top needs the routed
repair described in its section for one of them.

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
pins. Scan ports are timed in ``shift`` only, at 50 ns. Driver and load are
our own assumption about the neighbours, so the specification's port
entries leave them out and each configuration adds them.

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
     - register in the east strip beside the partition, fed by the select
       root
     - under 100 um
     - 0.4 ns
   * - ``bits_*``, ``lvl_*`` out, east
     - receive register in the east strip beside the partition
     - under 100 um
     - 0.4 ns plus setup

The long wires of the design lie inside the top, one register hop each:
the broadcast from the weighting at the north-west corner to the bank beside
``u_trial0`` is about 1.7 mm (about 0.5 ns buffered, est.), and the bit
totals from the receive registers and the read-out select from the select
root each cross up to 900 um of the east strip to and from the rate
controller (est.). The flat timing of both levels together is the check
that decides, and it passed (section Not yet measured).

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

Edge 0 takes a macroblock's first pair into the west input register, and
edge i its pair i, so the last pair is there at edge 191. The first level
pair leaves the east output register at edge 224 for every macroblock,
which gives 33 register hops from the last pair to the first level. The
path uses 26 of them. The read-out timer counts from the first pair, so the
7 spare hops are held in the decision register and never move the port
timing. They are the reserve for crossings that placement shows to be
long, and are spent only with a run record.

Each pair runs through the top's front end on fixed edges after it enters:

.. list-table::
   :header-rows: 1

   * - Edge
     - Register or access
   * - i + 1
     - framing register, macroblock context, PICTURE, STAGE, the written
       masks and the configured flags take effect, reciprocal request
       register (address matrix x 32 + pair index k, or a WEIGHT write
       with R(w)), SCALE register with q and S(q)
   * - i + 2
     - reciprocal SRAM control register at the macro
   * - i + 3
     - the macro samples (read or write)
   * - i + 4
     - R in the wrapper register
   * - i + 5
     - partial products, DC result register
   * - i + 6
     - rounding and DC merge
   * - i + 7
     - broadcast root
   * - i + 8
     - register beside each partition (``bc_*`` pins)
   * - i + 9
     - partition input register

Inside a partition, with the pair in its input register at edge t:

.. list-table::
   :header-rows: 1

   * - Edge
     - Register or access
   * - t + 1
     - quantizer operand (X, X + (3q + 2) >> 2, or 2X for DC) and sign. The
       scale latch loads at the first pair's t + 1.
   * - t + 2
     - (A x S[8:0]) >> 9, a copy of A, S[17:9]
   * - t + 3
     - sign-magnitude level pair, the SRAM write data
   * - t + 4
     - SRAM write, run and 6-bit saturated levels, zero-run count, coded
       flag
   * - t + 5
     - pair length (DC bits, both codes, end of block). The coded block
       pattern shifts at each block's last pair.
   * - t + 6
     - bit total accumulator
   * - t + 7
     - ``bits_*`` output register
   * - r + 1, r + 2, r + 3
     - for ``rd_*`` in the input register at edge r: the SRAM samples
       ``rd_base`` (then base + 1 and on), wrapper register, ``lvl_*``
       output register

From the last pair on, the macroblock's edges are these. The right column
gives the plan's hop budget for comparison (its planned edges ran from 191
to 224 in the same way).

.. list-table::
   :header-rows: 1

   * - Step
     - Edge
     - Hops
     - Planned hops
   * - West input register takes the last pair
     - 191
     - 0
     - 0
   * - Reciprocal request register, SRAM control register, macro, wrapper
       register
     - 192 to 195
     - 4
     - 2
   * - Weighting, rounding and DC merge
     - 196, 197
     - 2
     - 2
   * - Broadcast root, register beside the partition
     - 198, 199
     - 2
     - 2
   * - Partition input register
     - 200
     - 1
     - 1
   * - Quantizer
     - 201 to 203
     - 3
     - 3
   * - Run and levels, pair length, bit total
     - 204 to 206
     - 3
     - 3
   * - ``bits_*`` output register, top receive register
     - 207, 208
     - 2
     - 2
   * - Decision register
     - 209
     - 1
     - 2
   * - Spare, held in the decision register, then the select root
     - 210 to 216
     - 7
     - 8
   * - Register beside the chosen partition, partition ``rd_*`` input
       register
     - 217, 218
     - 2
     - 2
   * - Level buffer read, wrapper register
     - 219, 220
     - 2
     - 2
   * - ``lvl_*`` output register
     - 221
     - 1
     - 1
   * - Level receive register (east select latched), east mux with header,
       output register
     - 222 to 224
     - 3
     - 3

The path uses 26 hops against the plan's 25. The reciprocal request
register is one extra hop, which isolates the table and the crossing from
the west pins to the north-west SRAM. The SRAM control register at the
macro is a register that the plan did not list, and the decision takes one
hop instead of two. The select root, the other register the plan did not
list, takes the decision at the last spare edge, 216.

The rate controller and the complexity history run a slot timer from
``mb_done``, which the framing register raises with the last pair at
edge 192, and act on these edges of the macroblock:

.. list-table::
   :header-rows: 1

   * - Edge
     - Rate controller
     - Complexity history
   * - 201
     - VBV control, read the drain (word 2c + 1)
     -
   * - 202
     - VBV control, read the fullness and target (word 2c)
     - read the open picture's word
   * - 204
     - drain captured
     -
   * - 205, 206
     - fullness less drain (low half, then high half) plus target
     - close control at 205, write at 206
   * - 207
     - limit, while the partitions' ``bits_*`` output registers load
     -
   * - 208
     - top receive registers beside each partition
     -
   * - 209
     - decision register
     -
   * - 210
     - write-back control, the macro writes at 211
     - partial products
   * - 211, 212
     -
     - totals, then update control, the macro writes at 213
   * - 216
     - select root
     -

The partition's own edges agree with the interface specification (section
Partition ports). The totals leave seven edges after the last pair reaches
the partition input register (200 + 7 = 207), and the first level three
edges after ``rd_valid`` reaches it (218 + 3 = 221).

Memory slots
------------

Two facts carry every proof below. A taken macroblock holds the west port
for 192 consecutive edges, because a start, a gap or a configuration word
inside it drops it, so taken macroblocks start at least 192 edges apart. A
configuration word taken at edge c lies outside every taken macroblock, so
each taken macroblock started either at or before c - 192 or at or after
c + 1. Dropped macroblocks own no slot, and whether a macroblock is dropped
is known by its 192nd pair at edge s + 191, before its first slot.

The VBV record of a macroblock that starts at edge s is accessed in three
slots. The control edge loads the SRAM control register, and the macro acts
one edge later:

.. list-table::
   :header-rows: 1

   * - Access
     - Control edge
     - Macro edge
   * - Read word 2c + 1 (drain)
     - s + 201
     - s + 202
   * - Read word 2c (fullness, target)
     - s + 202
     - s + 203
   * - Write back the fullness bytes of word 2c
     - s + 210
     - s + 211

A channel's write-back precedes its next read. The next taken macroblock of
any channel starts at s' >= s + 192 and reads from control edge
s' + 201 >= s + 393, long after the write at s + 211. In general the proof
needs only that the span from the first read to the write-back, 11 edges,
is shorter than 192. The same figure shows that the slot spans of two
macroblocks never overlap, so a macroblock owns the single-port SRAM in its
three slots without arbitration.

The east configuration queue (eight words) writes where no macroblock can.
It loads no SRAM control from the edge after ``mb_done`` (s + 193) through
the write-back control edge (s + 210), so its first write after a
macroblock reaches the macro at s + 212. A TARGET, FULLNESS or DRAIN word
taken at edge c reaches the queue at c + 1 or later. Every earlier
macroblock started at or before c - 192, so the word either waits out that
macroblock's blocked span or arrives after it, and lands after its
write-back. Every later macroblock starts at s' >= c + 1, and the queue is
blocked again from s' + 193, before that macroblock's reads at s' + 201 and
s' + 202. Queue writes therefore fall in the window from macro edge
s + 212 to the next macroblock's reads, at least 181 edges long. In DR-3's
case, a FULLNESS word at c = 192 after a macroblock that started at 0, the
word is written at edge 212.

Allocations write only the drain bytes of word 2c + 1. They go ahead of
queued words, and only the macroblock's three VBV slots (control edges
s + 201, s + 202 and s + 210) go ahead of them, so the core writes an
allocation within three cycles of copying it, which it does on the edge it
sees the request. An allocation counts from the first decision whose
record read follows its write. A macroblock's write-back touches word 2c
only, so an allocation that lands between a macroblock's reads and its
write-back is neither lost nor overwritten.

The complexity SRAM follows the same pattern. A taken macroblock reads its
channel's open word (c x 8 + t x 2) at control edge s + 202 and writes it
back at s + 213. A macroblock with ``in_picture_start`` also closes the
open picture into the closed word (c x 8 + t x 2 + 1), with the close
control at s + 205 and the write at s + 206. That span of 12 edges is far
shorter than 192, so the argument above holds unchanged. The core side of
the link reads a closed word for a message on any edge outside the
macroblock spans (message reads are blocked from s + 193 through s + 212),
and a message slot turns pending only once its closed word is written, so
the read always follows the write.

In each level buffer a word is read 206 edges after it was written (the
first pair is written at edge 13 and read at edge 219) and at least 306
edges before it is written again (512 - 206). No cycle reads and writes one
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
(at least 0.8 ns early, each by its own buffer chain) and the four
partitions' ``clk_core`` pins. Each partition has its own tree, with its
level buffers at least 0.8 ns early in the same way. The top delivers the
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
     - takes pairs up to edge k + 36 and configuration words up to
       k + 34, cleared from edge k + 37
     - drops ``mux_alloc_ready`` and ``mux_cplx_valid`` on the third or
       fourth ``clk_mux`` edge
   * - ``rst_core_n`` rises
     - first pair or configuration word taken at edge k + 6
     - returns its allocation half to idle and raises ``mux_alloc_ready``
       again on the third or fourth ``clk_mux`` edge
   * - ``rst_mux_n`` falls
     - clears its half of both crossings after it has seen the link reset
     - drops ``mux_alloc_ready`` one ``clk_mux`` edge after the sampler
       sees the pin low, in reset from the sixth to eighth ``clk_mux`` edge
   * - ``rst_mux_n`` rises
     - unchanged
     - out of reset on the third or fourth ``clk_mux`` edge

Each pin is held low for at least 40 ``clk_core`` and 8 ``clk_mux`` cycles
with both clocks running, and both are low at power-up.

The core enters reset late because the link must stop taking allocations
first. The link samples ``rst_core_n`` through a plain two-flop sampler and
registers ``mux_alloc_ready`` and ``mux_cplx_valid`` from it, so it drops
both within 4 ``clk_mux`` edges (148 ns). The fourth edge is needed when the
first one falls too close to the pin's change for the sampler to take the
new level. An allocation taken on the last of these edges reaches the core
through the request synchronizer within 3 core edges (26 ns). The core
copies it on the edge it sees the request and writes it within three more
cycles (26 ns), about 200 ns in all at 115 MHz, while the core keeps running
for at least 36 cycles (313 ns) after the fall. The allocation is therefore
written before the core stops, and none is taken after.

Each crossing is a four-phase handshake on synchronized request and
acknowledge levels, with the data held still while the request is up. Each
half of a crossing is cleared by its own domain's reset. The core's halves
and the link's message half are also cleared, synchronously, while a
synchronized copy of the other domain's reset is low. The link's allocation
half is the exception, because an allocation taken before
``mux_alloc_ready`` dropped must still reach the core. It keeps running
while the core pin is low and returns to idle, with its request low, on the
first ``clk_mux`` edge that sees ``rst_core_n`` high again. The pin is low
for at least 40 core cycles, so by then the core has written that
allocation and has itself been reset, and the core takes a new request
only after it has seen the request low. A reset of one domain thus leaves
no half-finished handshake in the other, and the running domain is cleared
on its own clock edge, with no asynchronous reset from the other domain
reaching its flops. A message that was in flight when the link was reset
goes back to its slot and is sent again.

The core reset pin passes through ``qte_reset_sync`` and a 32-flop shift
register at the top that keeps the synchronizer's last 32 samples. The
timed reset register ORs the synchronizer with all 32 of them, so it
asserts only once the synchronizer has been low for 33 samples in a row,
and it releases on the edge after the synchronizer goes high. A pin that
falls again soon after it rose therefore still clears the core from edge
k + 37 and no earlier, even though the shift register still holds low
samples from the last reset. Distribution registers beside each region
carry the timed reset to the local reset registers, the top's own and one
inside each partition behind its ``rst_core_n`` pin. With the pin changing
just after edge k:

.. list-table::
   :header-rows: 1

   * - Register
     - Pin falls
     - Pin rises
   * - Synchronizer output
     - k + 2
     - k + 2
   * - Timed reset
     - k + 35
     - k + 3
   * - Distribution registers
     - k + 36
     - k + 4
   * - Local registers, top and partitions
     - k + 37
     - k + 5

All five regions therefore enter reset on edge k + 37 and leave it on edge
k + 5, and the first pair or configuration word is taken at edge k + 6. The
link has its own ``qte_reset_sync``, which samples ``rst_mux_n`` in
``clk_mux``, and a 3-flop history in the same form. The link's reset
asserts once its synchronizer has been low for four samples in a row,
which puts the link in reset from the sixth to eighth ``clk_mux`` edge after
the pin falls, whatever the time since its last rise.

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

Decap cells
-----------

Each level carries decap cells, placed in the free rows after detailed
placement and before detailed routing, because the kit's decap cells break
Metal1 spacing (M1.b) when they go in after the wires. The amount follows
from the charge that each level switches in a cycle. The partition's
whole sign-off measured 15.9 mW at 115 MHz on the workload, which at 1.2 V
is a switched capacitance of 15.9 mW / (1.2 V)^2 / 115 MHz, about 96 pF a
cycle. The top's own logic and SRAMs take the rest of the block's
89.7 mW, about 26 mW or 157 pF a cycle. An ``sg13g2_decap_8`` gives
35.5 fF at the typical corner (33.8 fF slow, 36.9 fF fast), as
``checks/decap_capacitance.py`` measures
in a small-signal simulation of the cell's transistors with the kit's
models, and an ``sg13g2_decap_4`` gives half of that.

The layout fills every free gap with decap cells and then keeps one in four
along each row, which leaves three quarters of the free sites spread over
every row for the buffers that repair on the routed wires adds near its
loads, and for the fill cells after routing. In the layouts of the freeze
outline that is about 8,300 cells (0.10 mm2) in a partition and 13,900
(0.17 mm2) at the top, roughly 290 pF and 480 pF, three times the
capacitance that each level switches in a cycle. The figures of the
release run are in runs/.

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

The plan's estimates have been measured as follows, in the release run
(runs/2026-12-21-release.rst) unless the row says otherwise.

.. list-table::
   :header-rows: 1

   * - Figure
     - Planned
     - Measured
     - Measured at
   * - Cells per partition and at the top
     - 16,500 and 13,000
     - 9,107 and 13,444 at synthesis, 11,369 and 17,635 placed without
       fill and decap
     - synthesis of the frozen RTL, whole sign-off of each level
   * - Partition utilization
     - 53% with a 1.29 mm2 core
     - 52.3% with a 0.94 mm2 core
     - whole sign-off, and the project's layout check
   * - Die outline
     - 3,400 x 2,130 um
     - 3,017.28 x 1,886.22 um
     - frozen at RTL freeze
   * - SRAM clock advance
     - 0.8 ns
     - 0.82 to 0.97 ns (partition), 0.86 to 0.95 ns (top)
     - clock tree of each level, in the layouts of the freeze
   * - Hold, worst
     - +0.05 ns at the slow corner (est.)
     - +0.080 ns (partition) and +0.030 ns (top), both at the fast corner
     - whole sign-off of each level
   * - Setup, worst at the slow corner
     - 1.85 ns on the level buffer read path
     - +1.613 ns (partition), +1.247 ns (top)
     - whole sign-off of each level
   * - Broadcast and bit-total wires
     - 0.5 ns for 1.7 mm
     - passed at the slow and fast corners. In ``func`` mode setup is
       +1.248 ns (slow) and +3.342 ns (fast), hold +0.115 ns and
       +0.049 ns.
     - the project's flat timing check on the routed netlists
   * - Static IR drop
     - 1.5% per level
     - 0.031% (partition), 0.086% (top)
     - whole sign-off of each level
   * - Power, typical corner
     - not estimated
     - 15.95 mW (partition), 89.71 mW (top, 67.01 mW of it in macros with
       the partitions' own run power)
     - whole sign-off of each level
   * - Clock skew
     - not estimated
     - 0.096 ns (partition), 0.209 ns (top, port skew 0.057 ns)
     - whole sign-off of each level
   * - Decap
     - not estimated
     - 8,272 cells, 285 pF (partition), 14,109 cells, 486 pF (top)
     - layout, section Decap cells above
   * - Strap widths and pitches
     - not yet chosen
     - Metal5 straps 1 um wide every eight rows in the partition
     - layout scripts

The whole sign-off runs found no DRC violation at either level and a
clean LVS, and the router left no violation. The top's own clock latency
is 2.28 ns at the slow corner. The workload prints 192 cycles a macroblock
and a latency of 224 cycles, and sign-off records both as figures of the
bench.

These are still not measured:

* The read path slack of the level buffers is not reported on its own.
  The partition's worst setup path of all is +1.613 ns.
* Metal density is not checked (sign-off notes that it was not checked).

Speed grade at 135 MHz
----------------------

Release 2.0 adds a second speed grade of release 1.1 with the core clock
at 7.407 ns (135 MHz). It carries three HD programs at 25 frames/s: 3 x
8,160 x 25 = 612,000 macroblocks a second against 135,000,000 / 192 =
703,125, or 87% of the block's capacity, which leaves 13% of the cycles for
configuration words and the gaps of the transform block. The 115 MHz part
stays as released. The grade is a new layout of both levels, and a drop-in
for the chip: its die, pins and pin order are release 1.1's.

The function is release 1.1's, cycle for cycle at the ports, because the
firmware and the neighbouring blocks are shared. The grade's sources are
release 1.1's patched copy plus the grade's own changes, kept in
``grade/release-2.0.patch``, which make applies to a copy in
``build/135/src``. The patch is empty: every path closed by layout, so no
RTL change was needed (below). The partition's RTL stays release 1.1's on
purpose, since its control mutants are caught at exactly the release bar
by the locked bench (the design review, finding GR-3).

Constraints
~~~~~~~~~~~

Only the core period changes. ``constraints/qte_trial_135.func.sdc`` and
``constraints/qte_top_135.func.sdc`` set it and source the released common
files, and the shift mode uses the released files. The neighbours are the
same blocks, so the absolute budgets stay: 3.5 ns of west input delay,
3.9 ns of east output delay, 20 ns on the north link, 260 ps of setup and
50 ps of hold uncertainty, and 5% OCV. The partition's ports keep half the
period on each side, 3.70 ns. ``make check-grade-constraints`` expands both
sets of files and fails on any difference but the period.

Where the period goes
~~~~~~~~~~~~~~~~~~~~~

The table gives the estimate from release 1.0's and 1.1's sign-off, and
the grade's figure at the slow corner (``make check-grade-paths`` and the
whole sign-off of each level, in the development build of the grade).

.. list-table::
   :header-rows: 1

   * - Path
     - 115 MHz
     - 135 MHz, estimate
     - 135 MHz, measured
   * - Level buffer read, 2P clock to DOUT 6.62 ns, into its capture
       register at the pins
     - +1.85 ns (est.)
     - +0.56 ns
     - +0.690 ns, no cell between DOUT and the register
   * - Into the SRAMs, which lose the clock advance and 0.45 ns of setup
     - about 6.9 ns of logic and wire
     - about 5.5 ns
     - +1.667 ns (partition), +4.466 ns (top)
   * - SRAM clock advance, kept for the hold of the SRAM inputs
     - at least 0.8 ns
     - at least 0.8 ns
     - at least 0.969 ns (partition), 0.880 ns (top)
   * - Partition, worst
     - +1.613 ns
     - +0.33 ns
     - +0.690 ns (the level buffer read)
   * - Rate decision by value, at the top
     - +0.745 ns (release 1.1's ECO placement)
     - -0.54 ns
     - +1.053 ns
   * - Top, worst
     - +0.745 ns
     - -0.54 ns
     - +0.18 ns (configuration read into the VBV write data)

The rate decision was the expected miss. Release 1.1's ECO placed the new
decision logic among locked cells, and its receive registers and cone
spread over 900 um. A fresh placement puts the receive registers, the
projections and the pick beside each other in the east strip, which was
the plan's first remedy, and the path closed with 1 ns to spare. The
second remedy, comparing each total with the limit ahead of the receive
registers, was not needed, and the decision keeps its step, so the VBV
write-back and the complexity partials keep theirs (the design review,
finding GR-1).

Floorplan
~~~~~~~~~

The grade uses the released layout scripts, with these changes:

* The partition keeps the 115 MHz partition's outline (2,556.96 x
  378.00 um) instead of deriving it from the synthesized area.
* The top copies every signal pin, shape for shape, from the PINS section
  of release 1.1's routed DEF, instead of placing its pins.
* Both levels carry spare cells (below), put in at the end of the
  floorplan.
* After routing, the top checks the load of every SRAM output on its
  extracted wires. An output above 90% of its 64 fF limit at the slow
  corner gets its buffer moved beside the pin, and only the two nets of
  that buffer are routed again (``flow/sram_output_loads.tcl``). On the
  top laid out from the mended reset units, repair before routing had
  left the VBV SRAM's bit 31 driving 234 um of Metal3 beside the SRAM's
  output bus, 64.2 fF, and the stage brought it to 6.1 fF.

Everything else, from the SRAM places and the power grid to the clock
tree, repair and routing settings, is the released levels'. At the first
placement the partition sits at 51.5% and at 52.4% when routed, within the
53% that the requirements set (the design review, finding GR-2).

Spare cells
~~~~~~~~~~~

Each level carries groups of spare cells for later metal-only ECOs. A
group is one row of 14 cells, 48 um wide and 181.4 um2: two inverters,
two buffers, NAND2, NOR2, AOI21, OAI21, XOR2, MUX2 and a scan flop, with
one high and two low tie cells. Every input but the flop's clock and scan
pins is tied, no tie drives more than eight pins, and the outputs are
open. The flops are clocked by ``clk_core`` and stitched into the chains
like any other flop, so every flop of both levels is on a chain.

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Cells
     - Area
     - Where
   * - Partition
     - 11
     - 154
     - 1,996 um2
     - 3 beside the quantizers, 2 beside the VLC length registers, 1
       beside the bit totals, 5 spread over the core
   * - Top
     - 13
     - 182
     - 2,359 um2
     - 3 beside the weighting, 3 beside the rate decision, 7 spread over
       the strips

The places come from a throw-away placement in the floorplan stage. The
cells of each named group of logic are clustered, a spare group goes into
the nearest free row beside each cluster centre, and the other groups are
spread evenly over the free rows. The spare cells are placed fixed and
marked do-not-touch, except the flops, which the chain stitcher and the
clock tree must still connect. A spare list of each level, with every
cell's master and place, is part of the hand-off.

Metal-only ECO on the 135 MHz grade
-----------------------------------

Release 2.1 is a new mask revision of the 135 MHz part that changes one
thing at its ports: an allocation for channel 12 to 15 now sets
``out_error_flags[4]`` (the specification, section Misaddressed
allocations). It replaces release 2.0 in production. The 115 MHz part
keeps release 1.1's function, because it has no spare cells and would take
this change only by a full-layer ECO.

The change is made on release 2.0's routed top from its spare cells and new
wiring alone. Every base layer, every placed cell, the clock tree, the pins
and the outline stay release 2.0's, and so do the partitions. The RTL,
model and bench changes are one patch, ``eco/release-2.1.patch``, which
make applies to a copy of release 2.0's sources in ``build/135eco/src``.
The sky130 reference is synthesized from the patched copy too.

Function in the netlist
~~~~~~~~~~~~~~~~~~~~~~~

In the RTL the rate controller flags the slot of an allocation for channel
12 to 15 (``alloc_misaddressed = alloc_go && alloc_channel_q >= 12``), and
the input unit ORs that into bit 4 of its sticky flags, also on the edge of
a CLEAR word. In release 2.0's netlist both terms already exist as nets
beside the rate controller: ``alloc_go`` drives the VBV write-data select,
and the inverted test of the channel's two upper bits feeds the SRAM
enable. The flag register's next state is one net on the west side. The
queue's overflow term is no help here, because synthesis formed it on the
west side from the queue's ``full`` level, so the long east-to-west net
carries ``full`` and cannot carry a second event.

The path therefore runs about 1.5 mm along the north band, from the rate
controller's corner (x = 2,100 um) to the input unit (x = 640 um). A MUX2
of the spare group beside the rate controller forms the event, two spare
buffers of the groups on the way repeat it, and a MUX2 of the group beside
the input unit selects 1 for the flag's next state when the event is high.
That is four spare cells, and no tie cell takes a new load.

Layers
~~~~~~

Each changed layer is a mask. Every cell pin is on Metal1, so a spare pin
that is reconnected needs Via1 and its Metal1 enclosure, and Metal2 is the
first layer that can carry a wire without crossing the pins of the rows.
Metal2 runs north to south, so a wire along the band also needs Metal3 and
Via2. The change is therefore routed on Metal2 and Metal3 alone, with the
router held to them, and changes five masks: Metal1, Via1, Metal2, Via2
and Metal3. Metal4 and above, with their vias, stay release 2.0's, and
sign-off's frozen check names each of them.

Power recovery on the 135 MHz grade
-----------------------------------

Release 2.2 is a full-layer revision of the 135 MHz part with release
2.1's function, cycle for cycle at every port, that draws at most 94.9 mW
for the block at the typical corner on the sustained workload, 10% below
release 2.1's 105.45 mW. It replaces release 2.1 in production. The levels
are ``qte_trial_lp`` and ``qte_top_lp``, built in ``build/lp`` by
``flow/release_2.2.mk``. The RTL changes are one patch,
``eco/release-2.2.patch``, applied by make to a copy of release 2.1's
sources. The clocks, modes, ports, budgets, die, pins and pin order are
release 2.1's, and so is the partition's RTL (the design review, finding
PR-1).

Where the power goes
~~~~~~~~~~~~~~~~~~~~

The workload sends macroblocks back to back and is valid in about 97% of
its cycles, so it is the card's worst case. Sign-off's figures of release
2.1 by class are below, from the whole runs of release 2.1's clean run
(the partition at 4efcd2d, the top at 269c299,
runs/2026-12-22-release-2.1.rst). The top's figure counts each partition with the
partition's own 18.67 mW.

.. list-table::
   :header-rows: 1

   * - Class (mW)
     - Partition
     - Four partitions
     - Top's own cells
     - Block
   * - SRAMs
     - 10.68
     - 42.72
     - 3.77
     - 46.49
   * - Registers
     - 4.59
     - 18.36
     - 17.64
     - 36.00
   * - Clock network
     - 2.83
     - 11.33
     - 8.16
     - 19.50
   * - Combinational and leakage
     - 0.58
     - 2.31
     - 1.20
     - 3.51
   * - Total
     - 18.67
     - 74.69
     - 30.76
     - 105.45

The SRAM power is the level buffers written on every pair and the
reciprocal table read on every pair, which the function fixes (finding
PR-2). The 10.55 mW must come from the 59 mW of registers, clock and
logic, and most of that is clock power. A register of the kit costs about
5 uW on its clock pin alone at 135 MHz, whether its data moves or not, and
its share of the tree's last stage about 1.4 uW more. Behind a closed clock
gate it costs about 0.65 uW. At the top, by the activity of that run, 2,054 of the 3,641 registers
changed in fewer than 1% of the cycles, and only the configuration banks
and the east queue were behind gates. In the partition the lanes and the
scale table are already gated between macroblocks, and the registers that
remain move with the pairs.

Measures
~~~~~~~~

Each measure was estimated from the breakdown before it was built, and
tried and accepted on sign-off's extracted figure (finding PR-3). The
estimates add up to about 12.4 mW, before the partitions' share of the
second.

.. list-table::
   :header-rows: 1

   * - Measure
     - Estimate (mW)
   * - Clock gates on the top's registers that hold in most cycles
     - 8.1
   * - Scale entries of the broadcast held between scale writes
     - 1.1 at the top, and less switching in the partitions
   * - Clock trees built for power, both levels
     - 1.6 in four partitions, 1.5 at the top
   * - Downsizing after routing
     - 0.1
   * - Broadcast pair data held in idle cycles
     - under 0.1, not built

Twenty-five gates of the kit's cell are added in the top's units, each
with its test enable on ``scan_en`` as the existing gates have, so every
flop still shifts. Where the registers behind a gate already had a load
condition, the gate's enable is that condition or a wider one, so they load
in the same cycles as before. Three groups loaded on every edge before:
the rate decision's receive registers, which now load in step 15 alone,
the one step whose value the decision reads; the written masks, which now
load only on a word that sets a bit, since any other word leaves them as
they are; and the broadcast's scale entries, which now load on a scale
write, since the partitions read an entry only with its valid. The
assertions of the rate controller and the port traces against release
2.1's RTL hold these three to the function.

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers behind gates
     - Clock enable
   * - ``u_intra_dc``
     - 396, twelve banks of predictors
     - a DC write of the bank's channel
   * - ``u_rate``
     - 308 receive registers of the partitions' totals
     - step 15, where the totals arrive (read in step 16 alone)
   * - ``u_rate``
     - 172 schedule registers
     - steps 11 to 16
   * - ``u_rate``
     - 80 SRAM address and data registers
     - a record slot, an allocation or a queued word
   * - ``u_rate``
     - 36 allocation registers
     - the allocation take
   * - ``u_complexity``
     - 99 sums, 72 SRAM registers, 67 message registers
     - steps 17 and 18; a record access; the pick or the capture
   * - ``u_config``
     - 144 written masks
     - a word that sets a mask bit
   * - ``u_broadcast``
     - 37 scale entry registers, and 36 for each partition
     - a scale write; a scale write to that partition

The partitions read a scale entry only with its valid, so holding the
entry buses also stops them from toggling into the partitions' input
registers and their scale table's write logic.

Clock trees
~~~~~~~~~~~

The released tree takes leaves of eight registers, because the tree builder
aims at the libraries' own slew (about 84 ps at the slow corner), and
drives each SRAM by a chain of buf_16 cells of its own. The revision's tree
(``flow/lp/cts.tcl``) takes up to 20 registers within 150 um at a leaf slew
of 150 ps, and the SRAMs share one trunk that the others branch off at the
nearest trunk buffer. At the top the trunk climbs the strip that gives the
shorter trunk, since the partitions' column is closed to cells.

The SRAM clock advance stays within release 2.0's 0.82 to 0.97 ns on the
routed layout (finding PR-4). Routing takes about 0.05 ns off the figure
that the tree stage sees, so the tree delays the registers until every
SRAM is 0.88 ns ahead and trims a branch that is more than 1.02 ns ahead.
No cell goes in front of a level buffer's capture register.

The top's worst path
~~~~~~~~~~~~~~~~~~~~

The worst path of releases 2.0 and 2.1 (+0.18 ns) ran from the east queue's
read pointer, through the entry select in the middle of the north strip,
back east to the rate controller's SRAM data registers. Repair at the
libraries' slew limit (2.5 ns) had left single-drive cells on wires of a
millimetre and more, at up to 1.8 ns of slew. The revision's tree stage
holds every net to 0.5 ns of slew, so those wires get drivers and
repeaters of their size. That also repairs the scan enable tree to the
clock gates' test pins, which the functional constraints make constant to
the timer: its case analysis is lifted for that repair alone. The faster
data edges leave the SRAM inputs less hold in hand, so the top repairs hold
to 0.15 ns before routing.

Mutants
~~~~~~~

A clock gate whose enable is stuck at 1 loads its registers in cycles whose
value nothing reads, so sign-off proves most such mutants equivalent and
draws again. The top's bars are 26 of 30 and 14 of 20, against 29 and 18
before the change, and the new enables are a few dozen of the top's
thousands of mutant sites, so the expected new survivors were well under
one. One appeared: the partition compare of ``bc_cfg_valid``, stuck at 1,
now rewrites an unchanged entry in the other partitions (the verification
notes, section Release 2.2).

Compact derivative of the 135 MHz part
--------------------------------------

Release 3.0 puts release 2.2 into the new chip's slot of at most 2,880 x
1,800 um, 8.9% less area than release 2.2's 3,017.28 x 1,886.22 um. It keeps
release 2.2's function, speed and power bound, reuses release 2.2's
hardened partition as built and lays out only the top again. The level is
``qte_top_compact`` (module ``qte_top``), built in ``build/compact`` by
``flow/release_3.0.mk`` from release 2.2's synthesized top and release
2.2's partition views in ``build/lp``. Release 2.2 stays in production for
the current card, and release 3.0 is not a drop-in for its slot.

Outline
~~~~~~~

On the site and row grid the slot gives a die of 2,880.00 x 1,799.28 um,
476 rows of 3.78 um with the 7.56 um core margins, at 1.6006:1. The four
partitions take 4 x 378 um of height and the three channels 3 x 18.9 um
(five rows each, so the upper partitions stay on the row grid and their
Metal3 pins on the top's tracks). The south margin is 15.12 um and has no
rows, since only the scan, clock and reset pins use it. That leaves a north
strip of 215.46 um, and below the 118.78 um SRAMs and their 15 um halo a
band of 18 rows above the column. Across, the partition's 2,556.96 um leave
323.04 um for the two strips with their margins: 122.88 um on the west and
200.16 um on the east.

.. list-table::
   :header-rows: 1

   * - Side
     - Holds
     - Release 2.2
     - Release 3.0
   * - East strip
     - rate controller, complexity, east queue, output, link
     - 260.16 um
     - 200.16 um
   * - West strip
     - input, configuration, weighting, intra DC, broadcast banks
     - 200.16 um
     - 122.88 um
   * - North band under the SRAMs
     - logic between the SRAM pins and the column
     - 19 rows
     - 18 rows
   * - Channels
     - wires only
     - 37.8 um (10 rows)
     - 18.9 um (5 rows)
   * - South margin
     - scan, clock and reset pins, no rows
     - 41.58 um, 13 rows
     - 15.12 um, no rows

Each side was sized from its own cells first. The west side is the west
strip with the north strip's west half, where the input, configuration and
weighting logic meet the reciprocal SRAM, and the east side the east strip
with the north strip's east half. At release 2.2's placement the west side
held 194,100 um2 of cells and the east side 153,100 um2, and the tree,
repair and hold buffers added about a tenth by the routed layout. In the
compact outline the west side has 359,500 um2 of sites and the east side
366,900 um2, 54% and 42% full with release 2.2's cells, so both stay
under the placer's density of 0.65 with room for the hold estimate below.

Routing across the cut lines
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition's abstract blocks every layer that it uses over its whole
outline, TopMetal1 included, so every top net runs in the strips, the
channels, the north strip and the south margin. We took the demand across
each cut line from release 2.2's global route (``make check-compact-cuts``,
``checks/cut_lines.py`` on the guides of release 2.2's routed top) and set
it against the tracks that the compact widths give. A crossing is one
guide that runs across the line on a layer of the line's crossing
direction. Usable tracks are the layers' tracks (0.48 um on Metal2 and
Metal4, 0.42 um on Metal3 and Metal5, 2.28 um on TopMetal1) less the share
that global routing keeps back and the TopMetal1 straps. A horizontal line
through the middle of each partition cuts the strips beside it, and
vertical lines through the middle of the column cut the channels and the
south margin, and 400 um west of the column's east edge the band under
the SRAMs.

.. list-table::
   :header-rows: 1

   * - Cut line
     - Demand in release 2.2
     - Usable tracks, release 2.2
     - Usable tracks, release 3.0
     - Demand over usable, release 3.0
   * - East strip beside ``u_trial0``
     - 121
     - 1,050
     - 808
     - 15%
   * - East strip beside ``u_trial1``
     - 231
     - 1,050
     - 808
     - 29%
   * - East strip beside ``u_trial2``
     - 379
     - 1,050
     - 808
     - 47%
   * - East strip beside ``u_trial3``
     - 291
     - 1,050
     - 808
     - 36%
   * - West strip beside ``u_trial0``
     - 323
     - 808
     - 496
     - 65%
   * - West strip beside ``u_trial1``
     - 193
     - 808
     - 496
     - 39%
   * - West strip beside ``u_trial2``
     - 235
     - 808
     - 496
     - 47%
   * - West strip beside ``u_trial3``
     - 180
     - 808
     - 496
     - 36%
   * - Each channel
     - 0 to 1
     - 166
     - 83
     - 1%
   * - South margin
     - 2
     - 183
     - 67
     - 3%
   * - North band under the SRAMs
     - 274
     - 409
     - 393
     - 70%
   * - North strip, whole height, mid-column
     - 270
     - 966
     - 949
     - 28%

No line exceeds its tracks at the compact widths, and the band under the
SRAMs is the tightest, so it keeps its 18 rows. The west strip beside
``u_trial0`` carries the broadcast and intra DC nets at 65%, which is why
the west strip cannot shrink below about 120 um. The record gives the
same lines from the compact top's own global route.

The east configuration queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's worst path of releases 2.0 to 2.2 (+0.766 ns in release 2.2) ran
from the queue's read pointer through its entry select, which the placer
had put in the middle of the north strip between the configuration decoder
in the west and the rate controller in the east, back to the rate
controller's SRAM data registers, about 1.2 mm of wire each way. In the
compact top the queue's entries, pointers and clock gates, and three levels
of logic behind the entries (the entry select), stand in a fence in the
east strip beside the rate controller (``flow/compact/fence.tcl``), so only
the decoder's registered write crosses the die. The fence is 110 um wide
and runs from 1,050 um up to the band under the SRAMs, beside the rate
controller's SRAM data registers, so the write comes down the strip only
a short way. The placer keeps other cells out of a fence, so it leaves a
corridor of 75 um on its west side for the strip's other cells and wires.
A fence the width of the strip made the wires of every cell below it cross
it and overflowed global routing there.

Hold repair
~~~~~~~~~~~

Release 2.2 took 1,051 hold buffers at the top, 739 of them before routing
at 0.15 ns of margin, and routed repair could not find sites between the
decap cells of its crowded east strip (the design review, finding CR-4).
The compact top repairs to 0.1 ns of margin as release 2.1 did, keeps the
0.5 ns slew limit of release 2.2, and aims its tree at 0.25 ns of skew
across the gated branches. Routing and the gates add about 0.1 ns to the
spread that the tree builder sees, so its bound is 0.08 ns. The deeper
register tree gains more from its routed wires than the SRAMs' chains do,
so routing takes 0.07 to 0.18 ns off the SRAM clock advance here, against
about 0.11 ns in release 2.2, and the tree aims the advance at 1.02 to
1.06 ns to land within 0.82 to 0.97 ns.

The repair is estimated at placement on a copy of the placed top
(``flow/compact/hold_estimate.tcl``). The clocks are ideal there, with the
SRAM clock pins the advance ahead of the registers, and two figures bound
the estimate: repair at the margin alone, and repair with the whole skew
target added to every register pair. The second is far above what a tree
needs, since neighbouring registers share their branches, and it is the
figure that the east side's area is checked against: the east strip
stays at about 52% of its sites even then.

Decap follows the charge that the top switches in a cycle. The top's own
registers, clock and logic draw 15.5 mW in release 2.2, a switched
capacitance of 15.5 mW / (1.2 V)^2 / 135 MHz, about 80 pF a cycle. The
layout keeps one decap of every four that the free rows take, as in
earlier releases, which in the compact top gives about 6,700 cells and
215 pF, 2.7 times the switched capacitance, against 13,400 cells and
440 pF in release 2.2. Three quarters of the free sites stay open for the
routed repair.

Tie cells
~~~~~~~~~

Synthesis ties the reset pin of every flop without a reset, 3,001 of them
at the top, to one tie cell, and repair then buffers that constant across
the die. In the compact top one routed branch of it reached 3.01 ns of slew
at the slow corner, over the library's 2.507 ns, which sign-off's electrical
check failed while the flow's timer, which takes the net as a constant,
saw none. The floorplan now gives each tied pin a tie cell of its own
(``repair_tie_fanout``, about 3,500 cells), which the placer puts beside
the pin. Later repair shares them among neighbouring pins again, and the
routed top has 873 tie cells (6,336 um2) of at most eight pins each, and
no buffer or inverter takes a constant but the spare cells' tied inputs.

Pins
~~~~

Every pin keeps release 2.2's edge, layer, shape and order along its edge
(``flow/compact/floorplan.tcl``). West and east pins are moved with the
die's height and south pins with its width, each onto the nearest track
of its layer and at least its edge's old spacing from the one before. North
pins keep their distance from the complexity SRAM, so that they stay in the
gap between the SRAMs. The integration notes list the positions.

Single-port level buffers
-------------------------

Release 4.0 is the derivative of release 3.0 for the new chip's second
revision: release 2.2's function at 135 MHz in a slot of at most 2,600 x
1,625 um at 1.6:1 and at most 79.5 mW at the typical corner. Each lane's
level buffer becomes one single-port RM_IHPSG13_1P_256x48 in place of the
two-port 512x32 (53% less macro area, and about half the energy a pair).
The levels are ``qte_trial_sp`` and ``qte_top_sp`` (modules ``qte_trial``
and ``qte_top``), built in ``build/sp`` by ``flow/release_4.0.mk``. The
sources are release 2.2's patched sources plus ``eco/release-4.0.patch``
(the level buffer, the wrapper ``qte_sram_1p_256x48`` of both kits, the
partition's hook-up and the new bench cases), applied by make to its own
copy. The top's RTL is release 2.2's. Releases 1.0 to 3.0 stay as built.

Level buffer operation
~~~~~~~~~~~~~~~~~~~~~~

Edges are counted as in the interface notes, section Partition ports: a
pair that enters the partition's input register at edge t reaches the
level buffer at edge t+4, and a read-out whose ``rd_valid`` the input
register holds at edge r reads its pair j at edge r+1+j and puts it in the
``lvl_`` register at edge r+3+j, as in every earlier release.

* Words. Pair addresses stay nine bits, a ring of 512 pairs. Pair p sits
  in word p/2 of its lane's SRAM, the even pair in bits 23:0 and the odd
  pair in bits 47:24. ``bits_base`` and ``rd_base`` keep their values.
* One port a lane. A lane's SRAM is read only by that lane's read-outs, so
  a read-out on one lane leaves the other lane's port free for writes.
* Reads keep their timing and the port. A read-out reads its base word at
  edge r+1 and then, at edge r+1+j, the word of each even pair base+j. A
  read at an even pair brings its odd partner too, which the odd half
  register keeps for the next edge. A read-out from an even base reads 96
  words, one from an odd base 97 (192 pairs), unless it reuses the held
  half (below). Reads always have the port.
* Capture register. The 48-bit register at the SRAM's data pins loads on
  every edge with nothing before it (the sky130 wrapper loads it on the
  edge after a read, since that macro does not hold its output). The half
  select and the forwarding mux come after it.
* Joined writes. An even pair waits in the join register. When its odd
  partner arrives on the next pair, the two go to the SRAM as one word. An
  odd pair whose partner is not in the join register is written alone with
  the mask of the high half. An even pair whose partner has not come is
  written alone with the mask of the low half, on an edge where its lane's
  port and write buffer are both free; until then it waits in the join
  register, and if its partner comes first the two are joined. A word
  request is thus made by each odd pair and by nothing else.
* Write buffer. Each lane has a buffer of two entries (word address, 48
  bits of data and the two half enables, 58 bits). On each edge a lane's
  port does the first of: a read; the oldest buffered write; the word
  request of this edge; the lone even pair of the join register. A request
  that does not get the port joins the buffer.
* Forwarding. On the edge after each read, the lane's forwarding register
  takes every half of the word read that is still pending, from the join
  register and from the lane's buffer (the newest entry wins), as they
  stand after the read's edge. The pair put out is the forwarded half where
  there is one and the SRAM's half otherwise. A read-out may put out a pair
  12 edges after it entered, so it may read the pair's word 6 edges after
  the pair reached the level buffer, and the forwarding register gives the
  pair from wherever it waits.
* Held half and reuse. After a read-out at an odd base, whose last pair
  base+191 is even, the odd half register holds pair base+192. The lanes
  share the odd half and forwarding registers, since one lane is read at a
  time, so the held half belongs to the lane last read. It is valid if the last write of pair base+192 reached the
  level buffer no later than the read of that word (edge r+192), that is
  entered the partition no later than edge r+188, and no write of that pair
  has come since. A read-out on the same lane whose base is the held pair
  takes its first pair from the odd half register and reads 96 words.
  Any other read-out reads its base word again. An address match alone is
  not enough (design review, finding MR-1): a lane read again 512 pairs
  later, after a pause, or a different lane would take a stale or wrong
  pair.
* Core reset. A core reset drops the pairs that wait in the join register
  and the write buffers, with the held half, as it drops a running
  read-out. The partition's reset rule already lets the write pointer
  restart at 0 and leaves the level buffer's contents unknown, so nothing
  written before the reset is read after it.
* Clock gates. The new registers load only when used, each group behind a
  clock gate with the scan enable as its test enable, like the lanes'
  banks: the join register on even pairs, a buffer entry when a write joins
  it, the forwarding register on the edge after a read, the odd half
  register after a read at an even pair.
* Assertions. The RTL asserts that no write joins a full buffer, and, in
  simulation only, that every pair read out equals the last pair written
  at its address on its lane. At the end of each run it reports each lane's
  peak buffer occupancy and how many read-outs broke the read-out rule of
  the interface notes.

Read-out rule and buffer depth
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At the partition's own ports one port cannot serve every pattern that
release 2.2's partition accepts (design review, finding MR-2): read-outs
192 edges apart on one lane at odd bases that do not continue each other,
with a pair on every edge, need 97 reads and 96 writes in 192 edges. The
interface notes, section Partition ports, therefore state a read-out rule
for release 4.0, a narrowing of release 2.2's partition contract: a lane
has a credit of one after a core reset, which grows by one half on each
edge more than 192 edges after the lane's last read-out started and never
exceeds one; a read-out at an odd base that does not continue the last
read-out spends one and must find it.

Depth. Take one lane and any run of n edges. Each word request comes from
an odd pair, and pair addresses follow each other, so the run holds at most
n/2 + 1/2 requests (lone even pairs take only free edges and never wait in
the buffer). A read-out takes one read on every second edge of its 192,
plus one at an odd base that it does not reuse, so the reads in the run
are at most half the edges inside read-outs, plus one for the two read-outs
cut by the run's ends, plus the extra reads. The edges outside read-outs
(the idle edges i) earn credit at one half each, and the credit is at most
one at the run's start, so the extra reads are at most 1 + i/2. Requests
plus reads are then at most n/2 + 1/2 + (n - i)/2 + 1 + 1 + i/2 = n + 2.5.
The buffer holds what came and did not get a free edge, at most the excess
over any run, so two entries never overflow under the rule.

The top keeps the rule. It reads each complete macroblock once, from one
lane of one partition, and its read-out reaches the partition's input
register at edge 218 of the macroblock, while its pair i reaches it at edge
i + 9 (section Latency schedule); its pairs come on consecutive edges. Take two read-outs in a row on one lane,
of complete macroblocks m1 and m2. With c complete macroblocks from m1 up
to m2, k pairs of cut-short macroblocks between them and g idle edges, the
starts lie 192c + k + g edges apart and the bases 192c + k pairs, so the
lane earns (192(c - 1) + k + g)/2 of credit between them. For c of 2 or
more that fills it. For c = 1 with k = 0 the bases follow each other: m2
continues m1 if its first pair came no later than 188 edges after m1's
read-out started, that is 192 + g + 9 <= 218 + 188, which holds whenever g
is at most 205, and otherwise g/2 fills the credit. For k of 2 or more,
k/2 fills it. For k = 1 the base's
parity turns, so m2 is odd only if m1 was even. An even read-out spends
nothing, and after it the lane holds at least one half: after a spending
read-out it holds at least nothing, and the next read-out that can be even
either comes after k = 1 (one half more) or keeps the parity of an even
one (k = 0 or 2). So m2 finds one half plus one half, and the rule holds
on every lane by construction.

The locked partition bench draws read-outs at any base and lane 192 edges
apart, so its runs may break the rule. Every locked run reports its breaks
and each lane's peak occupancy, and a run that would overflow the buffer is
answered in the design, never in the bench.

Partition size
~~~~~~~~~~~~~~

The partition is sized in whole core rows at the top's column width from
its own synthesized cells (``make sp-synth``, which also writes the table
below), with two write buffer entries a lane:

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 2.2 cells
     - Registers
     - Area (um2)
     - Release 4.0 cells
     - Registers
     - Area (um2)
   * - Lane 0
     - 3,644
     - 198
     - 41,997
     - 3,648
     - 198
     - 42,167
   * - Lane 1
     - 3,587
     - 198
     - 41,622
     - 3,594
     - 198
     - 41,862
   * - Level buffer
     - 216
     - 88
     - 5,457
     - 2,017
     - 529
     - 39,057
   * - Scale table
     - 1,316
     - 780
     - 44,118
     - 1,290
     - 780
     - 43,936
   * - Partition's own registers and glue
     - 401
     - 262
     - 14,224
     - 616
     - 262
     - 16,151
   * - Level buffer SRAMs
     - 2
     -
     - 301,300
     - 2
     -
     - 141,700

The level buffer gains 441 registers: per lane a 24-bit join half, two
58-bit buffer entries and 16 more capture bits, and once for both lanes
the 50-bit forwarding register, the 24-bit odd half and the held pair.
That is 33,600 um2 more than release 2.2's level buffer at synthesis, more
than the review's 22,000 to 30,000 um2 (design review, finding MR-3),
because the forwarding register and the second buffer entry were not in
that count. With scan flops the standard cells come to 211,800 um2, and
release 2.2's partition grew by 1.122 from that figure to its routed cells
without spares. Spares (1,996 um2) and hold buffers at the SRAM inputs,
which the estimate at placement puts at none, come on top:

* cells 211,800 x 1.122 + 2,000 = 239,600 um2, SRAMs 141,700 um2;
* core at 53%: 719,500 um2, which at the column's 2,228.16 um is 85.4
  rows, so 86 rows (325.08 um);
* core 2,228.16 x 325.08 um, die 2,237.76 x 332.64 um.

The two SRAMs stand side by side along the north edge at the east end,
unrotated with their pins facing south, and the lanes fill the west part
and the band beneath them. Pins keep release 2.2's partition's edges,
layers and order at positions scaled to the new height.

Level buffer timing
~~~~~~~~~~~~~~~~~~~

The 256x48 gives its data 5.32 ns after its clock at the slow corner,
against 6.62 ns for the two-port macro, so the read into the capture
register gains about 1.3 ns, and the half select and forwarding mux after
the capture register use part of it. The capture registers stand beside
the data pins with no cell between, and the write buffer's data reach the
SRAM inputs through one mux.

The advance of the level buffers' clock is derived again for the 256x48
(design review, finding MR-4). Its data and mask pins want 1.070 ns of
hold at the slow corner (0.1 ns clock edge, 0.05 ns data edge), 0.045 ns
more than the two-port's, and the mask pins are live now. A launch flop
beside the pins gives 0.347 ns (0.365 ns derated by 0.95), and with the
0.05 ns hold uncertainty and 0.05 ns of margin the SRAM clock must lead by
at least 1.070 + 0.05 + 0.05 - 0.347 = 0.823 ns. The path into the SRAMs
has about 2.7 ns to spare at no advance, which bounds it from above. The
tree therefore delays the registers until each level buffer SRAM is 0.93
ns ahead and trims a branch more than 1.07 ns ahead. The top's SRAMs keep
release 3.0's window of 0.82 to 0.97 ns.

The paths that bound the period, at the slow corner on release 4.0's
routed levels, from the committed checks on the clean build of 62a381d
(``make check-sp-paths`` and ``make check-sp-top-paths``,
``runs/2026-12-23-release-4.0.rst``):

.. list-table::
   :header-rows: 1

   * - Path
     - Release 4.0, measured
   * - Level buffer read, 1P clock to DOUT 5.32 ns, into its capture
       register
     - +2.110 ns, no cell between DOUT and the register, at most 89.3 um
       from its pin
   * - Level buffer captures through the half select and forwarding
     - +2.294 ns (10 cells)
   * - Into the level buffer SRAMs' inputs, setup and hold (slow corner)
     - +1.711 ns and +0.507 ns
   * - Top: rate controller's SRAM read into its data registers
     - +0.896 ns (4 cells)
   * - Top: east queue's read into the rate controller's SRAM data
     - +1.010 ns
   * - Top: decoder's write into the east queue
     - +1.658 ns
   * - Top: the rate decision
     - +1.292 ns (31 cells)
   * - Top: the partitions' bit totals into the rate controller
     - +3.131 ns (4 cells)

Top outline
~~~~~~~~~~~

On the site and row grid the slot gives a die of 2,599.68 x 1,621.62 um,
5,416 sites by 429 rows, at 1.6031:1. The four partitions stand in one
column in orientation R0, 4 x 332.64 um with three channels of 18.9 um
(five rows each) and a south margin of 15.12 um without rows, which leaves
a north strip of 219.24 um with a band of 19 rows under the three SRAMs.
That strip is 4.7 um taller than release 3.0's, not the 60 um that the
review expected (design review, findings MR-3 and MR-5), because the
partition came out 332.64 um high rather than about 318 um.

The sides were sized from release 3.0's placed and routed cells, with the
hold repair estimated for this outline, against the new sites and tracks
before the widths were fixed (``make sp-top-sizing``). With the plan's
east strip of 235.20 um the west strip would be 126.72 um, and the west
side with the north strip's west half would sit at 59.3% at placement
against release 3.0's densest side of 53.4%. A trial at those widths
(development trial A in the run table, ``runs/README.rst``) put the band
under the SRAMs at 445 of its 409 tracks at global route. The
strips are therefore 151.20 um west and 210.72 um east:

.. list-table::
   :header-rows: 1

   * - Side
     - Sites, release 3.0 (um2)
     - Sites, release 4.0 (um2)
     - Release 3.0's placed cells and hold repair
     - The same, routed
   * - West strip
     - 161,890
     - 182,452
     - 44.9%
     - 50.0%
   * - East strip
     - 283,119
     - 265,022
     - 48.5%
     - 55.0%
   * - North strip, west half
     - 197,624
     - 156,895
     - 63.1%
     - 69.8%
   * - North strip, east half
     - 83,833
     - 80,864
     - 55.9%
     - 67.8%
   * - West side
     - 359,514
     - 339,347
     - 53.3%
     - 59.2%
   * - East side
     - 366,952
     - 345,886
     - 50.2%
     - 58.0%

The cut lines take release 3.0's global-route demand against the new
usable tracks. The strips gain tracks and lose length, and the highest is
the east strip beside ``u_trial2`` at 74%:

.. list-table::
   :header-rows: 1

   * - Cut line
     - Demand, release 3.0
     - Usable, release 4.0
     - Share
   * - East strip beside ``u_trial0`` to ``u_trial3``
     - 137, 338, 628, 451
     - 850
     - 16 to 74%
   * - West strip beside ``u_trial0`` to ``u_trial3``
     - 128, 231, 324, 176
     - 610
     - 21 to 53%
   * - Channels
     - 0
     - 83
     - 0%
   * - South margin
     - 1
     - 67
     - 2%
   * - Band under the SRAMs
     - 235
     - 409
     - 57%
   * - North strip, whole height
     - 210
     - 966
     - 22%

Release 3.0's fixes stay: the east configuration queue in its fence beside
the rate controller (2,479.68 to 2,590.08 um by 880 to 1,480 um), a tie cell
per tied pin, decap from the switched charge and the tree built for power
and balanced to 0.25 ns. Pins keep release 3.0's edges, layers and order
at new positions, so release 4.0 is not a drop-in for release 3.0's slot.

Hold estimate and SRAM clock trim
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 3.0's estimate at placement added the whole skew target to every
register pair and bracketed 13 to 3,770 buffers against 302 routed. The
estimate now gives each clock pin the arrival that release 3.0's tree
gave it and adds, on each worst hold path, only the derate of the branches
that the two registers do not share (``flow/sp_top/clock_arrivals.tcl``,
``flow/sp_top/hold_estimate.tcl``). On release 3.0's own placement it
gives 302 buffers, the number that release 3.0 routed.

Routing moved release 3.0's SRAM clock advance by 0.07 to 0.18 ns, and
this outline's trials by -0.08 to +0.05 ns, too wide to aim the tree at.
The tree therefore aims at 1.02 to 1.06 ns as before, and a scripted stage
on the routed top (``flow/sp_top/clock_trim.tcl``) measures each SRAM's
advance on the extracted layout and adds or removes one buffer in its
clock branch until it lies within 0.83 to 0.96 ns, then routes only those
nets again. One buffer moves an SRAM by about 0.125 ns at the slow corner,
so the window is kept that wide, 0.01 ns inside the SRAMs' 0.82 to 0.97 ns.
