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
  pair 36 edges after the fall and its last configuration word 34 edges
  after it, however soon the pin falls after its previous rise. After the
  rise, the sixth edge is the first that takes a pair or a configuration
  word.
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
release run (runs/2026-12-21-release.rst), the whole sign-off of the block
with each partition's own run counted in.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die, core (um)
     - 3,017.28 x 1,886.22, 2,998.08 x 1,871.10
   * - Utilization, partitions counted as macros
     - 79.5%
   * - Power at 115 MHz, typical corner
     - 89.71 mW, 67.01 mW of it in the SRAMs and partitions
   * - Static IR drop, worst rail
     - 0.086% at the top, 0.031% in a partition
   * - Clock latency and skew of the top's registers, slow corner
     - 2.28 ns, 0.209 ns, port skew 0.057 ns
   * - Setup and hold, worst
     - +1.247 ns (slow corner), +0.030 ns (fast corner)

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

Clock insertion delay
~~~~~~~~~~~~~~~~~~~~~

The block's clock trees start at its clock pins. The table gives the mean
arrival of the rising edge at the top's own registers, from the pin, as
the release run's sign-off of the top measured it. Inside each partition
the partition's own tree adds its latency from the partition's clock pin
(1.673, 1.060 and 0.712 ns at the slow, typical and fast corner, from the
partition's own sign-off), and the top's tree is built to reach the
partitions' clock pins earlier by about that much.

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow (ns)
     - Typical (ns)
     - Fast (ns)
   * - ``clk_core``
     - 2.279
     - 1.452
     - 0.992
   * - ``clk_mux``
     - 0.432
     - 0.274
     - 0.184

Sign-off gives the top's clock skew as 0.209 ns, and its registers on
port paths lie within 0.057 ns of the mean arrival. Every port budget above counts from that mean arrival, not from the
clock pin. A neighbour whose registers are clocked at the same insertion
delay as ours sees exactly the budget. Where the chip's tree reaches the
neighbour's registers earlier or later than ours by some amount, the
budget on the neighbour's side shrinks or grows by that amount. The
hand-off SDC files (below) give the same budgets as plain delays from the
clock edge at the pin.

Scan chains
~~~~~~~~~~~

Scan shift runs at 20 MHz on both clocks with ``scan_mode`` and ``scan_en``
high. Each chain enters at ``scan_in[n]`` and leaves at ``scan_out[n]``,
all on the south edge. The first 16 chains run through the partitions, four
through each, and the top's own flops form the other five. The order of the
flops within a chain follows their placement, and the routed netlists
(``qte_top.v``, ``qte_trial.v``) define it. The lengths below are from the
project's scan check on the release run, which shifted both patterns
through every chain.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops
     - Length of each chain
   * - 0 to 3
     - ``clk_core``
     - chains 0 to 3 of ``u_trial0``
     - 382, 382, 382, 380
   * - 4 to 7, 8 to 11, 12 to 15
     - ``clk_core``
     - chains 0 to 3 of ``u_trial1``, ``u_trial2`` and ``u_trial3``
     - 382, 382, 382, 380 in each
   * - 16 to 19
     - ``clk_core``
     - the top's own ``clk_core`` flops
     - 876, 877, 878, 873
   * - 20
     - ``clk_mux``
     - the link's flops
     - 124

No chain crosses between the clocks, and none ends on the first stage of a
synchronizer. Nothing samples ``scan_out`` in functional mode.

Supply and IR drop
~~~~~~~~~~~~~~~~~~

The block has one supply. Its ``VDD`` and ``VSS`` pins are its TopMetal2
straps, which run east to west from x = 9.6 um to 3,007.68 um. Each is
5.0 um wide, and the straps of one net repeat every 60 um. ``VSS`` straps
are centred at y = 22.56 um and every 60 um after it up to 1,822.56 um (31
straps), and ``VDD`` straps at y = 52.56 um up to 1,852.56 um (31 straps).
One more ``VDD`` shape runs along the south edge at y = 10.0 um, from x =
146.6 um to 2,770.6 um. The chip grid must land on these straps with its
own TopMetal2, at the same positions, or connect them from above.

The requirements allow 3% of static drop per rail, shared between the
levels, so each level has 1.5% (the plan, section Power grid and IR drop).
The release run measured 0.086% at the top, from its TopMetal2 pins to its
cells and to the partitions' supply pins, and 0.031% in a partition, both
at the workload's power. The block therefore uses about 0.12% of the
allowed 3%, and the chip's own drop up to the straps comes on top of it.
Signals inside the block use Metal1 to TopMetal1, and TopMetal2 over the
block belongs to the chip grid.

Power
~~~~~

The power below is sign-off's, on the sustained workload of the testbench
(one macroblock every 192 cycles) at 115 MHz, with the
routed netlist and its parasitics.

.. list-table::
   :header-rows: 1

   * - Corner
     - Block
     - Of it, SRAMs and partitions
   * - Typical (1.20 V, 25 C)
     - 89.71 mW
     - 67.01 mW (a partition 15.95 mW)
   * - Slow (1.08 V, 125 C)
     - 73.78 mW
     - 55.42 mW (a partition 13.17 mW)

Sign-off measures the typical corner. The slow row comes from runs of its
power check alone at the slow corner on the release build
(``-D power_corner=slow_1p08V_125C``), one for the partition and one for
the top. The top's run counts each partition at its typical figure, so the
row takes the partition's own slow figure in its place four times.

Hand-off views
--------------

``make handoff`` builds the hand-off views from the routed databases (``make
layout``, partition first) and collects them in ``build/handoff``, with the
sky130 reference netlist from ``make ref``. ``make signoff`` builds them
too. A file that an earlier hand-off left in the folder and that the table
no longer lists is removed. Views that depend on the corner come for
``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``, written
``<corner>`` below.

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
     - abstracts of the block and of the partition, with their pins, the
       antenna figures of each signal pin and one obstruction on each layer
       (see below)
   * - Liberty
     - ``qte_top_<corner>.lib``, ``qte_trial_<corner>.lib``
     - timing views of the routed levels in the ``func`` mode. Each view is
       written in a session that loads its own corner alone and that
       corner's parasitics. The clock arcs include the level's clock tree,
       so the views are timed with propagated clocks.
   * - Netlist
     - ``qte_top.v``, ``qte_trial.v``, ``qte_top_sky130.v``
     - the IHP gate-level netlists from the layout, and the sky130
       reference netlist built from the same RTL
   * - SPEF
     - ``qte_top_<corner>.spef``, ``qte_trial_<corner>.spef``
     - parasitics of each level at each corner, from one extraction with
       the kit's rules. The capacitance is scaled by 1.12 at the slow corner
       and by 0.88 at the fast corner, as sign-off extracts on IHP.
   * - SDC
     - ``qte_top_<mode>_<corner>.sdc``, ``qte_trial_<mode>_<corner>.sdc``
       for the modes ``func`` and ``shift``
     - self-contained constraints of each level, mode and corner (see
       below)
   * - Pin order
     - ``qte_top_pins_west.txt``, ``_east``, ``_north``, ``_south``
     - every pin of an edge with its layer and centre, in order along the
       edge (west and east from the south end, north and south from the
       west end), read from the routed database

Constraints
~~~~~~~~~~~

The SDC files are written from the project's constraints and read no
other file. In the project's own constraints every port budget counts from
the mean clock arrival at the level's registers, which a script of the
sign-off tool measures in the timing session. The hand-off files give the
same budgets as plain delays from the clock edge at the port, with the
clock arrival at the register nearest the mean folded in. A ``-max`` delay
takes the late arrival and a ``-min`` delay the early one. An input delay
grows by the arrival and an output delay shrinks by it, since the
neighbour's registers sit on a clock tree as late as ours. The arrival
differs by corner, so each file holds for its own corner only, and its
header lists the arrivals that it was written with. For example, at the
slow corner ``clk_core`` arrives 2.162 ns early and 2.390 ns late at the
register nearest the mean, so the west budget of 3.5 ns becomes
``set_input_delay -max 5.890`` and the east budget of 3.9 ns becomes
``set_output_delay -max 1.510``.

Clocks, uncertainty, derates, case analysis, loads and exceptions are
those of the project's constraints, with their comments, and the clocks
are propagated. Each input is driven by an ``sg13g2_buf_4`` unless
``port_driver`` is set to an empty string before the file is read. The
arrivals were measured with that driver on the clock pins. Timed on the
hand-off netlists and SPEF with the cells' Liberty of the flow platform
(``$FLOW_HOME/platforms/ihp-sg13g2/lib``, the revision that layout and
sign-off read, whose pin loads differ from the kit's later revision in
``libs.ref``), the files give the
worst setup and hold slack of each level, overall and at every port, to
within 1 ps of the project's constraints at the slow and the fast corner
(``make check-handoff-timing``). On the release run a session that reads
only the hand-off folder and the installed libraries times the block at
+1.247 ns setup (slow corner) and +0.029 ns hold (fast corner), where
sign-off gave +1.2469 and +0.0300 ns.

Modes
~~~~~

The Liberty views cover the ``func`` mode only. They were written with
``scan_en`` and ``scan_mode`` held at 0, so those pins have no arcs and the
views leave out every path that only shift enables. No ``shift`` view is
written. Scan shift is timed from the netlists instead, flat, with these
files:

* ``qte_top.v``, and ``qte_trial.v`` for the four partitions (``u_trial0``
  to ``u_trial3``)
* ``qte_top_<corner>.spef``, and ``qte_trial_<corner>.spef`` read once for
  each partition instance (``read_spef -path u_trial0`` and so on)
* ``qte_top_shift_<corner>.sdc``

Abstracts
~~~~~~~~~

Each abstract leaves out all geometry inside the outline apart from the
pins. Every layer that the level uses is one obstruction over the whole
outline, Metal1 to TopMetal2 for the block and Metal1 to TopMetal1 for the
partition, so nothing of the chip can be routed across either. The
block's TopMetal2 supply straps are its ``VDD`` and ``VSS`` pins. Each
signal pin is a single rectangle on the edge, on Metal3 at the west and
east edges and Metal2 at the north and south edges.

The abstracts carry antenna figures for every signal pin. An input
gives the gate area that it reaches, the largest cumulative area ratios
that the block's own wiring has already built up (``ANTENNAMAXAREACAR``
and its side and cut forms) and, where the router placed a diode at the
pin, that diode's diffusion area. An output gives the diffusion area of
its driver. Both give the metal and cut area of the block's wiring up to
the pin. Integration's router must count the chip's wire on each pin
against these figures, and the merged GDS must still pass the kit's
antenna check at chip level.

Pin order at the west and east edges
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The west pins face the transform block and the east pins face the VLC
packer. Each edge's file lists its pins from south to north, with the
centre of each pin in y from the south edge of the block. The pin placer
chose each position within the edge's stretch, so neither edge follows
bus order. The transform block should place its outputs in the order of
the west file and the VLC packer its inputs in the order of the east
file, at the same heights where the blocks abut, so that every wire runs
straight across and no two cross. A neighbour that is placed mirrored in
y reverses the order. On both edges the pins are on Metal3, at least
0.84 um apart.

The excerpts below are the first and last lines of each file from the
release run.

West edge, 36 pins from y = 1,074.36 to 1,585.92 um:

.. code-block:: text

   # Pin order of the west edge of qte_top, written by flow/handoff.tcl from build/qte_top/final.odb
   # pin edge layer centre_um (y of the pin centre, from the die origin at the south-west corner)
   in_coef0[11] west Metal3 1074.360
   in_coef0[1] west Metal3 1204.560
   in_coef0[5] west Metal3 1221.360
   in_coef0[2] west Metal3 1399.440
   ...
   in_channel[3] west Metal3 1583.400
   in_channel[2] west Metal3 1584.240
   in_channel[1] west Metal3 1585.080
   in_channel[0] west Metal3 1585.920

East edge, 71 pins from y = 624.12 to 1,585.92 um:

.. code-block:: text

   # Pin order of the east edge of qte_top, written by flow/handoff.tcl from build/qte_top/final.odb
   # pin edge layer centre_um (y of the pin centre, from the die origin at the south-west corner)
   out_level0[0] east Metal3 624.120
   out_level0[2] east Metal3 630.000
   out_level1[3] east Metal3 638.400
   out_level0[8] east Metal3 649.320
   ...
   out_channel[3] east Metal3 1583.400
   out_channel[2] east Metal3 1584.240
   out_channel[1] east Metal3 1585.080
   out_channel[0] east Metal3 1585.920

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
3. Eight SCALE words, in any order from release 1.1 on (release 1.0 needs
   candidate 0 the finest). They must follow the PICTURE word, because each
   takes its quantiser_scale from the q_scale_type in force when it is
   written.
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

Release 1.1
-----------

Release 1.1 is a functional ECO on release 1.0's routed top. Two things
change, both inside the top (the design review, findings RR-1 and RR-2):

* The weighting forms X at the size that the standard's inverse quantizer
  needs, so every AC level is twice what release 1.0 sent, within rounding,
  and a decoder rebuilds each coefficient at its own size. The intra DC
  levels are unchanged.
* The rate decision picks the candidate with the finest quantiser_scale
  that holds the buffer on target, whatever order firmware wrote the
  scales in, and the coarsest when none holds. Firmware that writes
  candidate 0 the finest sees the same decisions as before, but with the
  new level sizes the bit counts, and so the decisions, differ from release
  1.0's.

For integration nothing else changes. The pins, their shapes, layers and
order, the outline and the port budgets are release 1.0's, and
``checks/handoff_pins.py`` holds the abstract and the pin order to them.
Only the antenna figures of ``out_scale_code[1]`` and ``scan_in[19]`` in
the LEF differ, since the ECO routed wires near them. The clock trees are
untouched, so the clock insertion delays above still hold. The partition,
its views and its GDS are release 1.0's.

The whole sign-off of release 1.1's top (runs/2026-12-22-release-1.1.rst)
gives these figures beside release 1.0's:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Setup slack, slow corner
     - +1.247 ns
     - +0.745 ns
   * - Hold slack, fast corner
     - +0.030 ns
     - +0.033 ns
   * - Mean clock arrival of ``clk_core``, slow, typical, fast
     - 2.279, 1.452, 0.992 ns
     - 2.281, 1.453, 0.992 ns
   * - Clock skew, port registers from the mean
     - 0.209, 0.057 ns
     - 0.208, 0.056 ns
   * - Power on the workload, typical corner
     - 89.71 mW
     - 89.73 mW
   * - Static IR drop of the top
     - 0.086%
     - 0.087%

Setup is lower because the new decision has a longer path from the bit
totals to the decision register, inside the top. No port path changed.
The slow-corner power was not measured again for release 1.1.

``make eco-handoff`` writes release 1.1's views into
``build/handoff-1.1``, with the same files as ``build/handoff``: the top's
GDS, LEF, Liberty and SPEF of each corner, SDC of each mode and corner,
netlists (the sky130 reference built from the patched RTL) and pin order
are the ECO's, and the partition's files are copied from release 1.0.
``make check-eco-handoff-timing`` times them as ``make
check-handoff-timing`` does.


Release 2.0: the 135 MHz grade
------------------------------

Release 2.0 is a second speed grade of release 1.1, with the core clock at
7.407 ns (135 MHz), sold beside the 115 MHz part, which stays as released.
Its function is release 1.1's, cycle for cycle at the pins, so the
firmware and the configuration sequence above are unchanged. Both levels
are laid out afresh (the plan, section Speed grade at 135 MHz), and the
grade is a drop-in for the chip's floorplan: the die (3,017.28 x
1,886.22 um), the pins with their shapes and layers, and the pin order are
release 1.1's, and ``make check-grade-handoff-pins`` holds the grade's
abstract and pin order to release 1.1's hand-off. Only the antenna
figures of the pins in the LEF differ, since the wires behind them were
routed again.

Port budgets are the same absolute figures as the 115 MHz part's (3.5 ns
west, 3.9 ns east, 20 ns on the north link), so the neighbours keep their
own budgets. The drop-in does not cover the clock insertion delay, which
the new tree moves (the design review, finding GR-4). A chip that keeps
the clock tree it built for release 1.1 must take the difference below
into its budgets at the west, east and scan pins. The top's figures are
the mean arrival at its own registers, from the pin, as the grade's
sign-off measured them, and each partition's tree adds its own latency
from the partition's clock pin.

.. list-table::
   :header-rows: 1

   * - Clock insertion delay (ns)
     - Release 1.1, slow, typical, fast
     - Release 2.0, slow, typical, fast
   * - ``clk_core`` at the top's registers
     - 2.281, 1.453, 0.992
     - 2.457, 1.571, 1.075
   * - ``clk_mux`` at the top's registers
     - 0.432, 0.274, 0.184
     - 0.350, 0.225, 0.155
   * - ``clk_core`` inside a partition, from its clock pin
     - 1.673, 1.060, 0.712
     - 1.748, 1.111, 0.747

The top's registers on port paths lie within 0.145 ns of the mean arrival
(0.056 ns in release 1.1).

Power on the sustained workload at 135 MHz, with the routed netlists and
their parasitics, is given below (``make signoff``: sign-off's power check
at the typical corner, and ``make grade-power-slow`` at the slow corner).
As for release 1.0, the slow figure of the block counts each partition at
its own slow figure, since the top's run at the slow corner takes the
partitions' power from their typical runs.

.. list-table::
   :header-rows: 1

   * - Corner
     - Release 1.1 at 115 MHz, block (a partition)
     - Release 2.0 at 135 MHz, block (a partition)
   * - Typical (1.20 V, 25 C)
     - 89.73 mW (15.95 mW)
     - 105.45 mW (18.67 mW)
   * - Slow (1.08 V, 125 C)
     - 73.79 mW (13.17 mW)
     - 86.71 mW (15.41 mW)

Power rises with the clock, 17.5% for 17.4% more cycles a second, since
the workload is the same. Static IR drop is 0.076% at the top and 0.038% in
a partition at the typical corner, well within the 1.5% that each level
may take.

The hand-off views of release 2.0 are built by ``make grade-handoff`` into
``build/handoff-2.0``, with the same files as ``build/handoff`` plus the
spare cell lists ``qte_top_spare_cells.txt`` and
``qte_trial_spare_cells.txt``, which give every spare cell's instance,
master, place, orientation and group. The self-contained SDC files carry
the grade's period, and ``make check-grade-handoff-timing`` times the
folder as ``make check-handoff-timing`` does.

Spare cells for a metal-only change are in groups of 14 (the plan, section
Spare cells): 11 groups in each partition and 13 at the top, with their
inputs tied through the group's tie cells. A change disconnects the inputs
that it needs from the ties and routes them, so only metal and via layers
change. The spare flops are on the scan chains; using one as a functional
flop keeps it on its chain, with its data input taken from the new logic.

Release 2.1: metal revision of the 135 MHz part
-----------------------------------------------

Release 2.1 is a new mask revision of the 135 MHz part and replaces
release 2.0 in production. It changes one behaviour at the pins: an
allocation on the north link for channel 12 to 15 is still taken and
still writes nothing, and it now also sets ``out_error_flags[4]``, even on
the edge of a CLEAR word (the specification, section Misaddressed
allocations). Everything else at the pins is release 2.0's, cycle for
cycle. The 115 MHz part keeps release 1.1's function.

The block has no version register, and releases 2.0 and 2.1 have the same
pins. Firmware must therefore learn the part and its revision from the
card, not from the block. On release 2.0 and on the 115 MHz part (releases
1.0 and 1.1) a low bit 4 says nothing about allocations, since those parts
take a misaddressed allocation without any trace. Firmware that reads bit 4
as the multiplexer's health must do so only on release 2.1. The flag is
first high at the east port after the 5th to 8th ``clk_core`` edge from the
``clk_mux`` edge that takes the allocation, so a status read that follows
an allocation should wait at least eight core cycles.

The change is metal only, so for integration nothing else moves. The die,
the pins with their shapes and layers, the pin order, the power pins and
the placed cells are release 2.0's, and ``make
check-eco-135-handoff-pins`` holds the abstract and pin order to release
2.0's hand-off. Five masks change (Metal1, Via1, Metal2, Via2 and Metal3).
The clock tree is release 2.0's, and its insertion delay at the top's
registers is the same at every corner to 1 ps, so the budgets and the
figures of section Release 2.0 apply unchanged.

The hand-off views of release 2.1 are built by ``make eco-135-handoff``
into ``build/handoff-2.1``, with the same files as release 2.0's. In
``qte_top_spare_cells.txt`` a last column marks the four spare cells that
the change uses (``spare_10_mux2``, ``spare_03_buf_1``, ``spare_09_buf_1``
and ``spare_08_mux2``), so a later metal change takes its cells from the
rest. The partition's views are release 2.0's.

Power and drop are release 2.0's to the shown digit, since the new path
switches only on a misaddressed allocation: 105.45 mW at the typical
corner and 86.71 mW at the slow corner for the block, and 0.076% of static
IR drop at the top (the whole sign-off of release 2.1's clean run and
``make eco-135-power-slow``, runs/2026-12-22-release-2.1.rst).

Release 2.2: low-power revision of the 135 MHz part
----------------------------------------------------

Release 2.2 is a full-layer revision of the 135 MHz part and replaces
release 2.1 in production. Its function at the pins is release 2.1's,
cycle for cycle, misaddressed allocations included, so the firmware and
the neighbouring blocks see no difference. What changes is the power: the
top's registers that hold their value in most cycles are clocked through
clock gates, the broadcast holds its scale entries between writes, and
both levels have clock trees built for power (the plan, section Power
recovery on the 135 MHz grade).

It is a drop-in. The die, the pins with their shapes and layers, the pin
order, the power pins and the port budgets are release 2.1's, and ``make
check-lp-handoff-pins`` holds the abstract and pin order to release 2.1's
hand-off. The partitions sit in one column in the 115 MHz partition's
outline, as before. The cells inside are placed afresh, so every mask
changes, and the spare cells are laid out as in release 2.0, 13 groups at
the top and 11 in each partition, listed in the hand-off.

.. list-table::
   :header-rows: 1

   * - Figure, block
     - Release 2.1
     - Release 2.2
   * - Power, typical corner, sustained workload
     - 105.45 mW
     - 89.87 mW
   * - Power, slow corner, same workload (project's script)
     - 86.55 mW
     - 73.76 mW
   * - Static IR drop at the top, typical corner
     - 0.076%
     - 0.059%
   * - Clock insertion delay at the top's registers, slow corner
     - 2.457 ns
     - 2.909 ns
   * - Same, typical corner
     - 1.571 ns
     - 1.822 ns
   * - Same, fast corner
     - 1.075 ns
     - 1.213 ns

The insertion delay is longer because the top's tree now balances its
registers behind 46 clock gates against the partitions' own trees, and
the chip's tree must allow for it. The budgets at the ports are unchanged
and met with it. The hand-off views of release 2.2 are built by ``make
lp-handoff`` into ``build/handoff-2.2``, with the same files as release
2.1's and both levels' spare cell lists. The figures are those of release
2.2's clean run (runs/2026-12-23-release-2.2.rst). Counted with each
partition at its own instance's activity rather than four times
``u_trial0``'s, the block draws 90.50 mW at the typical corner.

Release 3.0: the 135 MHz low-power part in the new chip's slot
---------------------------------------------------------------

Release 3.0 is release 2.2 laid out again for the new headend card's chip,
whose floorplan gives the block a slot of at most 2,880 x 1,800 um. Its
function at the pins is release 2.2's, cycle for cycle, and so are its
clocks, resets, modes, port budgets and power pins. The partition inside is
release 2.2's as built (the plan, section Compact derivative of the 135 MHz
part). Release 2.2 stays in production for the current card.

It is not a drop-in for release 2.2's slot. The outline is new, 2,880.00 x
1,799.28 um (1.6006:1) against 3,017.28 x 1,886.22 um, and every pin moves.
Each pin keeps its edge, its layer, its shape and its place in the order
along its edge, so the neighbours' buses keep their order and only the
channel routing to the block changes. ``make check-compact-pins`` holds
edges, layers, order and shapes to release 2.2's hand-off. The positions
of every pin are in the hand-off's four pin order files
(``qte_top_pins_west.txt`` and so on, the centre of each pin in um from the
south-west corner of the die).

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Release 2.2, from to
     - Release 3.0, from to
   * - West (``in_*``)
     - 36
     - Metal3
     - 1,074.36 to 1,585.92 um
     - 1,024.80 to 1,513.68 um
   * - East (``out_*``)
     - 71
     - Metal3
     - 624.12 to 1,585.92 um
     - 595.56 to 1,513.68 um
   * - North (``mux_*``, ``clk_mux``, ``rst_mux_n``)
     - 109
     - Metal2
     - 948.48 to 1,408.32 um
     - 811.20 to 1,271.04 um
   * - South (``scan_*``, ``clk_core``, ``rst_core_n``)
     - 46
     - Metal2
     - 100.80 to 2,915.52 um
     - 96.00 to 2,783.04 um

The west and east pins moved with the die's height, the south pins with its
width, and the north pins keep their distance from the complexity SRAM, so
they stay in the gap between the SRAMs. The chip grid's TopMetal2 straps
cross the block as before, and the block's own signals stay at or below
TopMetal1.

.. list-table::
   :header-rows: 1

   * - Figure, block
     - Release 2.2
     - Release 3.0
   * - Outline
     - 3,017.28 x 1,886.22 um
     - 2,880.00 x 1,799.28 um
   * - Power, typical corner, sustained workload
     - 89.87 mW
     - 90.42 mW
   * - Power, slow corner, same workload (project's script)
     - 73.76 mW
     - 74.21 mW
   * - Static IR drop at the top, typical corner
     - 0.059%
     - 0.136%
   * - Clock insertion delay at the top's registers, slow corner
     - 2.909 ns
     - 3.067 ns
   * - Same, typical corner
     - 1.822 ns
     - 1.913 ns
   * - Same, fast corner
     - 1.213 ns
     - 1.270 ns

The insertion delay is up to 0.16 ns longer, because the top's tree is
balanced more tightly across its gated branches, and the chip's tree must
allow for it. The port budgets are unchanged and met with it. The figures
are those of release 3.0's clean run (runs/2026-12-23-release-3.0.rst).

The hand-off views of release 3.0 are built by ``make compact-handoff``
into ``build/handoff-3.0``: the GDS, the abstract, timing views at the
three corners, the netlist, the pin order files, the self-contained
constraints and both levels' spare cell lists, with release 2.2's partition
views beside them. The spare cells are laid out as in release 2.0, 13
groups at the top.

Release 4.0: single-port level buffers in the second revision's slot
---------------------------------------------------------------------

Release 4.0 is the derivative of release 3.0 for the new chip's second
revision, which gives the block a slot of at most 2,600 x 1,625 um and a
power bound of 79.5 mW at the typical corner. Its function at the pins is
release 2.2's, cycle for cycle, and so are its clocks, resets, modes, port
budgets and power pins. Inside, each lane's level buffer is one
single-port 256x48 SRAM in place of the two-port 512x32, and both levels
are laid out afresh (the plan, section Single-port level buffers).
Releases 1.0 to 3.0 stay in production as they are.

It is not a drop-in for release 3.0's slot. The outline is new, 2,599.68 x
1,621.62 um (1.6031:1) against 2,880.00 x 1,799.28 um, and every pin moves.
Each pin keeps release 3.0's edge, layer, shape and place in the order
along its edge (``make check-sp-top-pins`` holds them to release 3.0's
hand-off), so the neighbours' buses keep their order and only the channel
routing to the block changes. The positions of every pin are in the
hand-off's four pin order files, the centre of each pin in um from the
south-west corner of the die. The release 4.0 spans below are from the
hand-off built in the development build of 39ec2b6, whose layouts equal
the clean build of 62a381d byte for byte (``runs/2026-12-23-release-4.0.rst``).

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Release 3.0, from to
     - Release 4.0, from to
   * - West (``in_*``)
     - 36
     - Metal3
     - 1,024.80 to 1,513.68 um
     - 923.58 to 1,365.84 um
   * - East (``out_*``)
     - 71
     - Metal3
     - 595.56 to 1,513.68 um
     - 536.76 to 1,365.84 um
   * - North (``mux_*``, ``clk_mux``, ``rst_mux_n``)
     - 109
     - Metal2
     - 811.20 to 1,271.04 um
     - 530.88 to 990.72 um
   * - South (``scan_*``, ``clk_core``, ``rst_core_n``)
     - 46
     - Metal2
     - 96.00 to 2,783.04 um
     - 86.88 to 2,512.32 um

The west and east pins moved with the die's height and the south pins with
its width; the north pins moved 280.32 um west, as far as the die
narrowed. The chip grid's
TopMetal2 straps cross the block as before, and the block's own signals
stay at or below TopMetal1.

Power and clock insertion delay at the top, beside release 3.0's (90.42
mW at the typical corner on the sustained workload; 3.067, 1.913 and
1.270 ns at the slow, typical and fast corners), come from release 4.0's
top sign-off run and clock report, which had not ended when these notes
were last revised (``runs/2026-12-23-release-4.0.rst``). The partition
alone draws 13.90 mW at the typical corner on its own sign-off run's
activity, against 17.66 mW for release 2.2's partition on its own.

The hand-off views of release 4.0 are built by ``make sp-handoff`` into
``build/handoff-4.0``: the GDS, the abstract, timing views at the three
corners (each written with its corner alone loaded), the netlist, the pin
order files, the self-contained constraints and both levels' spare cell
lists, with release 4.0's partition views beside them. The partition is
new: its outline is 2,237.76 x 332.64 um against release 2.2's 2,556.96 x
378.00 um, so a chip that reuses release 3.0's partition views must take
release 4.0's instead. The spare cells are laid out as in release 2.0: 182
in 13 groups at the top and 154 in 11 groups in each partition.

Mended reset units
------------------

Every delivered release's top is built with the mended reset and link
units from commit d62c666 on. At the pins the only change is the one the interface
specification already stated: a reset pin that falls again soon after it
rose takes effect at the specified edge (the core from edge k+37, the link
from the 6th to 8th ``clk_mux`` edge), and a core reset that cuts an
allocation handshake leaves ``mux_alloc_ready`` rising again on the 3rd or
4th ``clk_mux`` edge after ``rst_core_n`` rises. Firmware needs no change.

The tops of the delivered releases 1.1, 2.2, 3.0 and 4.0 are new layouts,
so their GDS, netlists, parasitics and timing views are new and must be
taken again from the hand-off. Their outlines, pins and pin order are each
release's own, which the pin checks hold to the earlier releases'
hand-off in the same build. The partitions are unchanged byte for byte.
Release 1.0's top, on which release 1.1's ECO is made, has four antenna
diodes beside partition pins. The figures measured on the mended
build are in the README's section Targets and results and in
``runs/2026-12-24-reset-mend.rst``.

The new trees move the clock insertion delay. The table gives the mean
arrival of the rising edge at each top's own registers, from the pin, as
the sign-off runs of the mended tops measured it (release 1.1 in its run
of commit 980764a, releases 2.2 and 3.0 in their whole runs, release 4.0
in its run without the decks check). The partitions' own latencies are
unchanged.

.. list-table::
   :header-rows: 1

   * - Clock insertion delay (ns), slow, typical, fast
     - ``clk_core``
     - ``clk_mux``
   * - Release 1.1
     - 2.435, 1.556, 1.071
     - 0.387, 0.246, 0.166
   * - Release 2.2
     - 2.756, 1.732, 1.157
     - 0.699, 0.440, 0.297
   * - Release 3.0
     - 3.580, 2.236, 1.477
     - 0.936, 0.601, 0.414
   * - Release 4.0
     - 3.274, 2.055, 1.368
     - 0.806, 0.506, 0.342
