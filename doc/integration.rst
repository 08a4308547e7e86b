Integration notes
=================

The quantizer trial engine (``qte_top``) sits between the transform block on
its west edge and the VLC packer on its east edge, and talks to the
transport multiplexer over a 27 MHz link on its north edge. It takes two
DCT coefficients a cycle, quantizes each macroblock at eight candidate
scales, and returns the levels of the chosen scale 224 cycles later, with a
macroblock header. Firmware configures it in-band through the same west
stream. This page lists what the chip must supply, what it gets back, and
how firmware sets up a channel. Every port is specified in the interface
specification, and the floorplan and clocking in the plan.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Pin
     - Edge
     - Needs
   * - ``clk_core``
     - south
     - 115 MHz (8.695 ns) in functional mode, 20 MHz in scan shift
   * - ``clk_mux``
     - north
     - 27 MHz (37.037 ns), asynchronous to ``clk_core``, 20 MHz in scan
       shift
   * - ``rst_core_n``
     - south
     - active low, asynchronous, held low for at least 40 ``clk_core``
       cycles with both clocks running
   * - ``rst_mux_n``
     - north
     - active low, asynchronous, held low for at least 8 ``clk_mux`` cycles
       with both clocks running

At power-up both resets are held low with both clocks running, and may then
be released in either order. The block needs no other sequencing from the
chip, because it orders the two domains itself:

* After ``rst_core_n`` falls, the core keeps working for 36 more cycles while
  the link stops accepting allocations, so an allocation that was already
  accepted is written before the core stops. The west port takes its last
  pair 36 edges after the fall and its first pair 6 edges after the rise.
* A core reset marks every channel unconfigured. Macroblocks of a channel
  are dropped and counted until firmware has written its whole
  configuration again (see below). The weight matrices, the scale tables
  and the SRAM contents survive it, and complexity messages not yet sent
  are lost.
* A link reset alone leaves the core running. Complexity messages wait in
  the core until the link is back, and a message that was in flight is sent
  again, so the multiplexer can receive one message twice.

No clock is generated, divided or gated toward the outside, and the block
has one supply.

Outline
-------

The block is a rectangle of 3,017.28 x 1,886.22 um (5.69 mm2, 1.600:1),
frozen at RTL freeze (the plan, section RTL freeze). Its core lies 9.6 um
in from the west and east edges and 7.56 um in from the south and north,
2,998.08 x 1,871.10 um. The four partitions stand in one column in the
middle, the reciprocal SRAM in the north-west corner and the VBV and
complexity SRAMs in the north-east corner. The figures below come from the
whole sign-off of the block (runs/2026-12-21-qte_top-route.rst), with each
partition's own run (runs/2026-12-21-qte_trial-route.rst) counted in.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die, core (um)
     - 3,017.28 x 1,886.22, 2,998.08 x 1,871.10
   * - Utilization, partitions counted as macros
     - 79.6%
   * - Power at 115 MHz
     - 89.7 mW, 66.96 mW of it in the SRAMs and partitions
   * - Static IR drop, worst rail
     - 0.073% at the top, 0.041% in a partition
   * - Clock latency and skew of the top's registers
     - 2.45 ns, 0.339 ns, port skew 0.124 ns
   * - Setup and hold, worst
     - +1.492 ns (slow corner), +0.086 ns (fast corner)

Pins, timing and power
----------------------

The pins were placed by the layout scripts on these stretches of each
edge, counted from the south-west corner. The exact positions are in the
block's DEF.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer, position (um)
     - Neighbour
     - Budget outside the block
   * - west
     - ``in_*`` (36)
     - Metal3, y = 1,074 to 1,586
     - transform block
     - 3.5 ns input delay on ``clk_core``
   * - east
     - ``out_*`` (71)
     - Metal3, y = 624 to 1,586
     - VLC packer
     - 3.9 ns output delay on ``clk_core``
   * - north
     - ``mux_*`` (107), ``clk_mux``, ``rst_mux_n``
     - Metal2, x = 948 to 1,408, between the reciprocal and complexity SRAMs
     - transport multiplexer link
     - 20 ns in and out on ``clk_mux``
   * - south
     - ``scan_*`` (44), ``clk_core``, ``rst_core_n``
     - Metal2, x = 101 to 2,916
     - test access
     - timed in scan shift at 20 MHz

Every top port is registered at its edge. The views assume that each input
is driven by an ``sg13g2_buf_4`` and that each output drives 10 fF on the
west and east edges and 20 fF on the north edge and the scan pins. A
neighbour with a heavier load or a weaker driver must be timed from the
Liberty views, not from these figures. The pin order files of the hand-off
(below) give the transform block and the VLC packer the order of the west
and east pins.

The block takes its supply from the chip grid on TopMetal2, which must
cover the block's TopMetal2 supply straps. Inside the block the static IR
drop is held to 3% per rail from those straps to the deepest cell. It was
measured at 0.073% at the top and 0.041% in a partition. The
chip's own drop up to the straps comes on top of that. Signals inside the
block use Metal1 to TopMetal1, and TopMetal2 over the block belongs to the
chip grid.

Hand-off views
--------------

``make handoff`` builds the hand-off views from the routed databases (``make
layout``, partition first) and collects them in ``build/handoff``, with the
sky130 reference netlist from ``make ref``. ``make signoff`` builds them
too.

.. list-table::
   :header-rows: 1

   * - View
     - Files in ``build/handoff``
     - Content
   * - GDS
     - ``qte_top.gds``
     - the whole block, with the cells', the SRAMs' and the partitions'
       layouts merged
   * - LEF
     - ``qte_top.lef``, ``qte_trial.lef``
     - abstracts of the block and of the partition. Every layer that the
       block uses is blocked over it, TopMetal2 included apart from the
       block's supply straps, which are its supply pins.
   * - Liberty
     - ``qte_top_<corner>.lib``, ``qte_trial_<corner>.lib`` for
       ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``
     - timing views of the routed levels in the ``func`` mode, each written
       with its corner alone. The clock arcs include the block's clock tree,
       so the views are timed with propagated clocks. ``scan_en`` and
       ``scan_mode`` have no arcs, and no ``shift`` view is written.
   * - Netlist
     - ``qte_top.v``, ``qte_trial.v``, ``qte_top_sky130.v``
     - the IHP gate-level netlists from the layout, and the sky130
       reference netlist built from the same RTL
   * - SPEF
     - ``qte_top.spef``, ``qte_trial.spef``
     - parasitics from one extraction with the kit's nominal rules, used
       for every corner. Sign-off extracts each corner on its own.
   * - SDC
     - ``qte_top.sdc``, ``qte_top.func.sdc``, ``qte_top.shift.sdc`` and the
       partition's three files
     - constraints of the ``func`` and ``shift`` modes. They source the
       sign-off command's port budget helper (``/opt/signoff/sdc.tcl``),
       which the chip's own timing must provide or replace.
   * - Pin order
     - ``qte_top_pins_west.txt``, ``_east``, ``_north``, ``_south``
     - every pin of an edge with its layer and centre, in order along the
       edge (west and east from the south end, north and south from the
       west end), read from the routed database

Configuring a channel
---------------------

A configuration word is a cycle with ``in_valid`` and ``in_config`` high.
Its opcode is ``in_coef1[11:8]``, its 20-bit payload P is
{``in_coef1[7:0]``, ``in_coef0[11:0]``}, and per-channel words name the
channel on ``in_channel``. Words must fall between macroblocks, since a word
inside one drops that macroblock. Each word applies to every macroblock
that enters after it and to none before.

Firmware sets up a channel in this order:

1. The weight matrices that the channel will name, 64 WEIGHT words each, in
   the channel's scan order. Any channel can name any matrix, so a matrix
   already written for another channel with the same scan is not written
   again. The block does not track which matrices have been written.
2. One PICTURE word, with the DC precision, q_scale_type, intra_vlc_format
   and the two matrix numbers.
3. Eight SCALE words, candidate 0 the finest. They must follow the PICTURE
   word, because each takes its quantiser_scale from the q_scale_type in
   force when it is written.
4. TARGET, FULLNESS and DRAIN, each right after the STAGE word that carries
   its upper bits. There is one staging register for all channels.

The channel counts as configured once PICTURE, TARGET, FULLNESS, DRAIN and
all eight SCALE words have been written since the last core reset, and its
macroblocks are taken from then on. The example configures channel 3 at
intra_dc_precision 1 (9 bits), linear scale, intra matrix 0 and non-intra
matrix 1, for a 4 Mbit/s SD program.

.. list-table::
   :header-rows: 1

   * - Word
     - ``in_channel``
     - ``in_coef1``
     - ``in_coef0``
     - Meaning
   * - WEIGHT
     - any
     - 0x100
     - 0x008
     - matrix 0, pair 0, position 0, weight 8
   * - WEIGHT
     - any
     - 0x100
     - 0x110
     - matrix 0, pair 0, position 1, weight 16
   * - WEIGHT
     - any
     - 0x101
     - 0x010
     - matrix 0, pair 1, position 2, weight 16
   * - WEIGHT
     - any
     - 0x101
     - 0x113
     - matrix 0, pair 1, position 3, weight 19, and so on to pair 31
   * - WEIGHT
     - any
     - 0x120
     - 0x010
     - matrix 1, pair 0, position 0, weight 16, and so on
   * - PICTURE
     - 3
     - 0x200
     - 0x101
     - DC precision 1, q_scale_type 0, intra_vlc_format 0, intra matrix 0,
       non-intra matrix 1
   * - SCALE
     - 3
     - 0x300
     - 0x002
     - candidate 0, quantiser_scale_code 2
   * - SCALE
     - 3
     - 0x301 to 0x307
     - 0x003, 0x004, 0x006, 0x008, 0x00C, 0x010, 0x01F
     - candidates 1 to 7
   * - STAGE
     - any
     - 0x400
     - 0x001
     - upper bits of the target
   * - TARGET
     - 3
     - 0x555
     - 0xCC0
     - target 0x155CC0 = 1,400,000 bits
   * - STAGE
     - any
     - 0x407
     - 0x000
     - upper bits of the fullness
   * - FULLNESS
     - 3
     - 0x600
     - 0x000
     - fullness 0x07_0000_0000 = 458,752.0 bits
   * - STAGE
     - any
     - 0x400
     - 0x006
     - upper bits of the drain
   * - DRAIN
     - 3
     - 0x72C
     - 0x3F3
     - drain 0x0062_C3F3 = 98.76543 bits a macroblock (4 Mbit/s over
       40,500 macroblocks a second)

Twelve channels with two matrices take about 12 x 15 + 2 x 64 = 308 words,
under 3 us of west port time. In operation the multiplexer replaces the
drain over the north link, and firmware may rewrite any word at any time.
A new q_scale_type takes effect for the scale codes only when the eight
SCALE words are written again.

Status
------

The status outputs are registered levels on the east edge and can be
sampled at any time. A CLEAR word (``in_coef1`` = 0x800) clears both, in
stream order, and a core reset clears them too.

.. list-table::
   :header-rows: 1

   * - Bit of ``out_error_flags``
     - Set by
   * - 0
     - ``in_valid`` low inside a macroblock
   * - 1
     - a configuration word inside a macroblock
   * - 2
     - ``in_mb_start`` inside a macroblock
   * - 3
     - a pair outside a macroblock without ``in_mb_start``
   * - 4
     - a bad configuration word (weight 0, scale code 0, reserved opcode,
       or a per-channel word for channel 12 to 15), or an overflow of the
       east configuration queue
   * - 5
     - a macroblock of a channel that is not configured

``out_drop_count`` counts dropped macroblocks and stops at 255. A dropped
macroblock produces nothing at the east port, no complexity and no change to
the VBV record. On the north link, ``mux_cplx_overrun`` marks a complexity
message that replaced an older one of the same channel that had not been
sent.

What the block does not do
--------------------------

* It never stalls the west port and has no ready on the east port. The
  transform block must send each macroblock as 192 consecutive pairs, and
  the VLC packer must take a pair on every cycle with ``out_valid`` high.
* It counts the bits of the block layer only. Macroblock headers, motion
  vectors and the VLC coding itself are left to the VLC packer.
* It does not reorder coefficients. They arrive in the channel's scan order,
  and the weight matrices are stored in that order.
* It does not check that a channel's matrices were written, nor that its
  target and drain make sense for its level.
* It keeps no readable copy of its configuration. Status comes only from
  the status outputs and the complexity messages.
* It clears no memory at reset. A channel's VBV record is valid only once
  its configuration has been written.
* It does not remove a complexity message that is sent twice after a link
  reset.
* It has no memory test port, and the SRAMs are not on the scan chains.
