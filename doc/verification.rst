Verification
============

The top-level testbench (``qte_tb``) drives ``qte_top`` at its pins and
compares every output with a reference model written from the
specification. The model (``qte_model_pkg``) computes the weighting, the
eight candidate quantizers, intra DC prediction, the exact coded bits of
tables B-12 to B-15 of ISO/IEC 13818-2, the rate decision in 24.16 and 16.16
fixed point, complexity accumulation and messages, configuration,
protocol errors and both resets. The stimulus (``qte_stimulus_pkg``) builds
the west stream as a queue of cycles, and one driver process takes a word
from it every ``clk_core`` cycle, so the model sees each edge exactly once.

Checks
------

.. list-table::
   :header-rows: 1

   * - Output
     - Check
   * - East levels and header
     - Cycle by cycle. The first pair of a taken macroblock is expected on
       edge 224 after its first pair in, the other 191 on the following
       edges, and zeros on every other edge, from edge 40 of the run on.
       Apart from the model, every east output must be 0 from edge k+37 of
       a core reset until edge 224 after the first edge that takes a pair
       again.
   * - ``out_error_flags``, ``out_drop_count``
     - Every observed value must be one the model held within the last 256
       edges, in the model's order, and the final value must match. The
       specification shows each event after edge s+2 (section Protocol
       errors), but the locked bench keeps its 256-edge window and does
       not check that edge. Each run prints the longest delay it saw.
   * - Complexity messages
     - Content and order of every message taken, and the data held while
       ``mux_cplx_valid`` waits. A message taken twice fails, except that
       after a link reset the last message taken may be seen once more.
   * - ``mux_alloc_ready``, ``mux_cplx_valid``
     - Low from the third ``clk_mux`` edge after ``rst_core_n`` falls until
       edge k+6 after it rises, and from the eighth ``clk_mux`` edge after
       ``rst_mux_n`` falls until the second edge after it rises. Never two
       allocations on consecutive edges. The specification allows the
       drop after ``rst_core_n`` falls to come on the fourth edge, so this
       check is one edge stricter. It holds in a simulation without
       delays, where the pin passes the synchronizer in two edges.
   * - Stimulus
     - The model flags a macroblock that would read a matrix entry or a VBV
       record that was never written, and an allocation taken between 140
       and 250 edges after a start of its channel, where the decision would
       depend on the crossing delay. Either ends the run as failed.

The stimulus can aim a macroblock at any candidate. It asks the model for
the bits of every candidate under the current configuration and predictors,
and writes the fullness that puts that candidate exactly at the target.

The model checks itself at the start of every run on hand-worked cases: the
reciprocals, table 7-6, weighting and levels, the DC sizes of tables B-12
and B-13, the lengths at the edges of tables B-14 and B-15, and whole blocks
(for example a non-intra block with levels 2, -1 and 25 at positions 0, 3
and 10 costs 5 + 5 + 24 + 2 = 36 bits). The table lengths were compared
entry by entry with a public decoder's copy of the tables.

Coefficients are sparse DCT-like blocks: an intra DC near eight times a
slowly varying mean, AC amplitudes falling with scan position, and empty
non-intra blocks, plus targeted extremes. Pins that the specification
leaves undefined (tags on pairs that are not first, everything while
``in_valid`` is low, ``mux_alloc_*`` while idle) carry random values. All
random numbers come from the bench's own generators, seeded by ``+seed``.

Runs
----

Every run takes ``+period_ns`` as the ``clk_core`` period (8.695 ns when
absent, and the first one given wins) and has a watchdog. ``clk_mux`` runs at 37.037 ns. Its phase was
meant to follow the seed, but the bench sets it only after the clock
process has read it, so every run starts ``clk_mux`` with its first rising
edge at 18.519 ns. The locked bench keeps this, because a fix would change
every run's port traces. Release 2.1's bench part adds ``+mux_period_ns``
and ``+mux_phase_ns`` for its own runs (section Release 2.1).

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
     - Design review
   * - ``+test=workload +seed=1``
     - Twelve SD channels, 240 macroblocks back to back, pictures of eight
       macroblocks with slices, all four DC precisions, both formats and
       scale types, allocations during traffic. Prints
       ``FIGURE cycles_per_mb`` and ``FIGURE latency_cycles``, and is the
       activity for power.
     - DR-2
   * - ``+test=hd +seed=2``
     - Two HD channels back to back, VBV near the MP@HL size, fractional
       drains over 80 macroblocks, then decisions probed within one bit of
       the limit from both sides.
     - DR-4
   * - ``+test=tables +seed=3``
     - All eight matrices (an alternate-scan copy among them), two channels
       with different intra matrices alternating, every precision, both
       formats, both q_scale_types, scale codes kept across a q_scale_type
       change, several slices a picture, matrix and picture parameter
       changes between macroblocks, a scale-table change between two
       macroblocks of one channel with the picture's complexity checked.
       Then every scale code from 1 to 31 under both q_scale_types on
       channels 8 to 11, in four tables a channel, with intra and non-intra
       macroblocks aimed at every candidate in turn and pictures of three
       macroblocks, so every lane decides and complexity messages of all
       three picture types come from these channels.
     - DR-1, DR-2
   * - ``+test=extremes +seed=4``
     - Coefficients of -2048 and 2047 everywhere, levels clipped at 2047,
       table edges ((0,40), (0,41), (1,18), (1,19), (31,1), the first "1s"),
       runs of 62 and 63, empty blocks and an empty macroblock, DC clipping
       at every precision, escapes at high activity. Each macroblock is
       aimed at a rotating candidate, so coarse quantizers reach the port
       too (where clipping leaves candidates equal, the finest wins).
     - DR-2
   * - ``+test=rate +seed=5``
     - Macroblocks before any allocation, exactly at the target, no
       candidate holding, fullness limited at 0 and at 2^40 - 1 (each then
       probed), a fullness write between two macroblocks of one channel,
       the SD drain of 98.765 bits over 24 macroblocks, an allocation, then
       probes.
     - DR-3, DR-4, DR-7
   * - ``+test=core_reset +seed=6``
     - Core reset in the middle of a macroblock while another leaves the east
       port, traffic during reset, an allocation held back, an ignored start
       at edge k+5 and a counted one at k+6, a channel missing one scale
       word, the predictor restart after reset, macroblocks before and after
       reconfiguration. A second reset makes edge k+37 the header edge of an
       intra macroblock, which must then never appear.
     - DR-9
   * - ``+test=link_reset +seed=7``
     - Link reset while messages wait behind a held link, a picture closing
       during the reset, the message in flight sent again, an allocation
       offered from the first cycle after the reset.
     - DR-9
   * - ``+test=north_hold +seed=8``
     - ``mux_cplx_ready`` low while pictures close, messages replaced with
       ``mux_cplx_overrun``, lowest channel first, allocations taken while
       messages wait, then a ready that drops at random.
     -
   * - ``+test=protocol +seed=9``
     - Stray pair, gap, configuration word and early start inside a
       macroblock, predictors left by an interrupted intra macroblock.
       Heads of 1 to 64 pairs cut off by an early start, a gap of one to
       four cycles or a NOP word, each just before a macroblock aimed at
       candidate 0 or 1, so the first partition gets short bursts with idle
       edges right before a macroblock that it must total. Unconfigured
       channels 4 and 13. Each bad word comes alone after a CLEAR, so its
       own flag must show: reserved opcodes, weight 0, scale
       code 0 on candidates 0 and 2 of a configured channel (whose old codes
       must stay), and PICTURE, SCALE, TARGET, FULLNESS and DRAIN to channels
       12 to 15. New codes for the even candidates only, written after the
       odd ones, with macroblocks aimed at each odd candidate. Then a
       channel lacking only DRAIN, one whose missing scale word comes with
       code 0 and stays unconfigured, drop count saturation at 255.
     - DR-8
   * - ``+test=rate +seed=10 +period_ns=16``
     - The rate run with ``clk_core`` at 16 ns. The core then sees an
       allocation's request only after the next ``clk_mux`` edge, so the
       link must hold the allocation while the multiplexer drives other
       values on the idle port.
     -

DR-6 (scan), DR-10 (utilization) and DR-11 (SRAM hold) are covered by the
scan simulation and the sign-off runs, not by this bench.

Readings taken
--------------

Where the specification leaves a choice, the bench takes these readings and
keeps its stimulus away from the others:

* One complexity message is in flight at a time, and a message returns to
  its slot on a link reset only when the slot is free.
* East configuration words never queue deeper than a few words, because the
  queue depth is not given.
* Saturation of the complexity (2^32 - 1) and the picture bit count
  (2^28 - 1) is modelled but not reached in any run.
* The specification gives ``clk_core`` only at 115 MHz, but both link
  crossings are asynchronous and counted in edges, so one run takes the core
  at 62.5 MHz and expects the same behaviour.

Pairs discarded after an interruption set no flag (the specification,
section Protocol errors), and the model follows this rule. The protocol
run, the only one that sends such pairs, sends them after a stray pair has
set ``out_error_flags[3]``, so no run shows the flag staying low.

The intra DC predictors look back only at macroblocks that were not
dropped (the specification, section Quantization). The model also counts
an interrupted macroblock as its channel's last one. That makes a
difference only when the interrupted macroblock differs in being intra from
the channel's last macroblock that was not dropped, or is intra with no
such macroblock before it since a core reset. No run follows such an
interrupted macroblock with an intra macroblock of its channel that carries
neither ``in_slice_start`` nor ``in_picture_start``.

Reset sequencing
----------------

The reset sequencing bench (``tests/reset_tb.sv``, ``make reset-bench``)
drives the top with resets that fall again soon after they rose. A core
reset falls 4 to 31 edges after its rise and must still clear the core from
edge k+37 and no earlier. A link reset falls two ``clk_mux`` edges after
its rise while an allocation is offered, which must still reach the core. A
core reset cuts an allocation handshake, after which the link must take a
new allocation and the core must use it. This last case runs once more at a
``clk_core`` period short enough that the core enters reset before the link
can see the acknowledge.

A fourth case holds ``mux_cplx_ready`` low while three pictures of a
channel close, so the third one's message replaces the second's and
carries ``mux_cplx_overrun``. The first message is taken, and the link is
reset while the overrun message is offered. In every case, at power-up
too, each ``mux_*`` output must be 0 from the 8th ``clk_mux`` edge after
``rst_mux_n`` falls until the 2nd after it rises, as the specification's
section Clocks and resets clears them. After the reset the message outputs
must stay 0 until ``mux_cplx_valid`` rises again. The specification does
not say what they show between messages, so this part is stricter than it;
the RTL loads them only with a new message. The case fails if no edge was
checked while the link was in reset at power-up, if no edge was checked in
that reset or none between it and the next message, or if no message is
offered within 40 ``clk_mux`` edges after the reset. It does not compare
that message with the one offered before the reset. The locked bench reads the message outputs only while
``mux_cplx_valid`` is high, so it cannot see a wrong reset value on them.
A copy of the RTL whose link resets ``mux_cplx_overrun`` to 1 fails all
five runs of ``make reset-bench-rtl RESET_RTL_DIR=<copy>/rtl``, each from
the 8th ``clk_mux`` edge of power-up. So does a copy that resets
``mux_cplx_channel`` to 15. A copy that never loads ``mux_cplx_overrun``
from the core fails the fourth case alone, because no overrun message is
offered before the link reset. All three copies were run on the commit
that added this case.

Partition testbench
-------------------

Through the top, a partition only ever sees clean macroblock streams, and
the rate decision hides the bits and levels of most lanes. The partition
testbench (``qte_trial_tb``) therefore drives one ``qte_trial`` at its own
ports, as the specification's section Partition ports defines them, and
checks both lanes on every edge. Sign-off runs it as an extra bench of the
partition. Its model and stimulus (``qte_trial_bench_pkg``) reuse the
quantizer, DC and coded-bit functions of ``qte_model_pkg``. The whole run
is generated before the first edge as a queue of cycles, and one driver
process changes the inputs just after each rising edge, as the register
beside the partition does in the top.

.. list-table::
   :header-rows: 1

   * - Output
     - Check
   * - ``bits_valid``
     - High exactly on edge t+7 for the last pair of every complete
       macroblock at edge t, low on every other edge.
   * - ``bits_*``
     - On that edge: both totals, both coded block patterns, both scale
       codes and quantiser_scales latched at the start, and ``bits_base``.
       The write pointer starts at 0 after reset and advances once per
       pair, wrapping at 512.
   * - ``lvl_valid``
     - High on edges r+3 to r+194 for ``rd_valid`` at edge r, low otherwise.
   * - ``lvl_level0``, ``lvl_level1``
     - Each pair against the model's copy of the named lane's buffer at
       (``rd_base`` + i) mod 512.

A read-out is only issued when every word it covers was written since the
last reset, at least 12 edges before it leaves, and will not be written
again before it is read. The bench thus assumes neither the write latency
nor the outcome of a read and a write of one address in one cycle, and a
gate-level run never reads a word from its random start. The stimulus
fails the run if it breaks this rule. Outputs are judged from edge 3 on,
after the reset held from time 0 has acted.

Scale codes are drawn per lane so that the two lanes of a channel never
share a quantiser_scale, with S = floor((262144 + q) / (2q)) on
``bc_cfg_reciprocal``. The weighted magnitudes X are picked so that lane 0
sees a chosen level, and lane 1 gets whatever its own scale makes of them.
Tags on pairs other than the first, and every field of an idle port, carry
random values.

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
   * - ``+test=basic +seed=1``
     - All 12 channels of both lanes written, lane 1 first for half of them,
       and then words for lanes 2 and 3 that must write nothing. 48
       macroblocks, intra with both VLC formats and non-intra, back to back
       and with gaps, a channel rewritten during its own macroblock and
       again on the edge before its next first pair. Every macroblock read
       back from one lane at its base, mostly back to back.
   * - ``+test=extremes +seed=2``
     - q of 1 on one lane and 112 or 62 on the other, X of 32768 (levels
       clipped at 2047, escapes everywhere), empty and all-zero
       macroblocks (non-intra totals 0, coded block pattern 0), table edges
       ((0,40), (0,41), (1,18), (1,19), the first "1s", runs of 62 and 63,
       the last level of every run and the one after), DC differentials of
       0, 1, -1 and plus or minus 2047, DC bits from 0 to 31.
   * - ``+test=protocol +seed=3``
     - Early ``bc_mb_start`` after 1, 2, 31, 32, 100 and 191 pairs, pauses
       inside macroblocks (see below), and read-outs of either lane at
       random bases across macroblocks and across the wrap.
   * - ``+test=reset +seed=4``
     - Resets of 1 to 5 edges in mid-macroblock while a read-out runs, in
       mid-read-out alone, after a first pair, in a pause and with a
       macroblock's totals on their way. Each is followed by a first pair
       and a scale write in the first cycle after it, and by macroblocks of
       channels whose scale tables were written before the reset.
   * - ``+test=stray +seed=5``
     - 512 pairs without ``bc_mb_start`` after a complete macroblock, then a
       reset and normal traffic.
   * - ``+test=random +seed=6``, ``+seed=7``
     - Random mix of the above: scale writes at any time, early starts,
       pauses, resets, gaps and read-outs at any base.

Each run takes well under a second of simulation.

Where the specification gives no outcome, the bench takes these readings:

* A cycle without ``bc_valid`` inside a macroblock pauses it. The pair
  count and the write pointer hold, and the totals leave seven edges after
  the last pair, wherever that falls.
* The partition's reset register delays the pin by one edge. With the pin
  falling just after edge k, no output is judged at edge k+1, and from edge
  k+2 both valid outputs are low and a running read-out is abandoned. With
  the pin rising just after edge m, edge m+2 is the first that takes an
  access. Scale tables keep their contents, as at the top.
* A scale write applies to a macroblock whose first pair is in the input
  register on a later edge, including the very next one. The bench never
  writes a channel on the edge of that channel's first pair, and never
  writes within three edges before a reset reaches the partition.
* Pairs without ``bc_mb_start`` outside a macroblock bring no totals, since
  the partition takes only complete macroblocks. Their words and the write
  pointer are left open, so a reset follows them.
* Read-outs start at least 192 edges apart.

Mutants
-------

Sign-off draws 30 mutants over all of the partition's RTL and 20 more in
its control logic, and requires 26 and 14 of them to be caught. At a release
only the bench named in the partition's design file counts, which is the
top-level testbench with the partition as ``dut.u_trial0``. The partition
testbench is an extra bench and does not count there.

.. list-table::
   :header-rows: 1

   * - Benches
     - All
     - Control
   * - Top-level testbench alone
     - 28 of 30
     - 14 of 20
   * - Both testbenches
     - 29 of 30
     - 19 of 20

The partition's control score by the top-level testbench alone is therefore
exactly at the bar. No stimulus at the top's pins can raise it, because each
survivor changes only traffic that the top never sends a partition, or the
write pointer, which the top uses only to address the same buffer again.
The table gives each survivor of the top-level testbench alone by its
number in the draw, where 2 and 29 come from the draw over all logic.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Place
     - Change
     - Why the top-level testbench cannot see it
     - Partition testbench
   * - 2
     - ``qte_lane.sv`` line 173
     - A lane clock edge without a pair at the length stage adds 2 to the
       total instead of 0
     - Such an edge only falls inside a macroblock when the macroblock
       pauses. The top drops a macroblock at its first gap, so a partition
       never sees a pause.
     - caught
   * - 29
     - ``qte_trial.sv`` line 171
     - ``valid_v1`` loses its reset
     - It clears on the first edge of the reset, from ``valid_q3``. Until
       then the lane clocks are closed and ``lane_busy`` is held in reset,
       so nothing that it drives can load.
     - survives
   * - 96
     - ``qte_trial.sv`` line 147
     - ``mb_active`` stays set after the last pair
     - Pairs without ``bc_mb_start`` after a complete macroblock are counted
       on towards a false one. The top drops and flags stray pairs at its
       input, so a partition never receives one.
     - caught
   * - 97
     - ``qte_trial.sv`` line 145
     - ``pair_count`` and ``mb_active`` also load on idle edges
     - A pause ends the macroblock. As for mutant 2, the top never pauses
       one.
     - caught
   * - 103
     - ``qte_trial.sv`` line 203
     - The first three terms of ``lane_busy`` inverted
     - The lane clocks run while idle, and stop in the first three edges of
       a burst when the input register holds no pair. At the top such a
       burst is always a head that is being dropped. The next macroblock's
       first pair opens the clocks again, with its own pairs in step, and
       the dropped pairs reach no total.
     - caught
   * - 105
     - ``qte_trial.sv`` line 171
     - ``valid_q3`` stuck at 1
     - The write pointer advances on every edge, so ``bits_base`` differs,
       and the lanes never stop their clocks. A macroblock has been read out
       before its last pair leaves the east port, 415 edges after its first
       pair came in, so even one write per edge cannot come round the
       512-word ring first. The totals are taken before anything from the
       idle edges reaches them and restart at the next first pair.
     - caught
   * - 108
     - ``qte_trial.sv`` line 171
     - ``valid_q1`` loses its reset
     - As for mutant 29. It clears on the first edge of the reset, while
       ``valid_q2`` and ``lane_busy``, which it drives, are held in reset.
     - survives
   * - 109
     - ``qte_trial.sv`` line 203
     - ``valid_q2`` left out of ``lane_busy``
     - A lone pair between idle edges misses one lane clock edge. At the
       top that pair belongs to a dropped head, as for mutant 103.
     - caught

The protocol run sends such heads right before macroblocks aimed at the
first partition, so the top-level testbench does drive what mutants 103 and
109 change, and no output of the top differs. Mutants 29 and 108 survive
both benches, because with ``scan_mode`` low the partition's reset register
asserts the reset just after an edge and holds it for at least one whole
cycle.

Project checks
--------------

Five checks of our own cover what the sign-off command leaves out. Each is a
make target of ``checks/checks.mk`` and writes under ``build/checks``. They
read the netlists and databases that synthesis and layout leave behind and
never rebuild them, so a missing input fails the check. ``make checks`` runs
all five in a few minutes.

.. list-table::
   :header-rows: 1

   * - Target
     - Inputs
     - Passes when
   * - ``check-rtl-identity``
     - file lists of both kits, input sums recorded by each synthesis
     - common files are the same, kit folders match
   * - ``check-xcheck``
     - RTL, IHP and sky130 netlists, netlists of the layout
     - no control output is unknown after the resets have acted
   * - ``check-scan``
     - placed (or, with ``LAYOUT_STAGE=final``, routed) databases
     - every flop is on a chain, every chain shifts both patterns
   * - ``check-ports``
     - sky130 reference, IHP netlists, RTL, every run of the testbench
     - port traces are identical at every clock edge
   * - ``check-flat-timing``
     - final netlists and SPEF of the top and the partition
     - no setup or hold violation in either mode at either corner
   * - ``check-antenna``
     - GDS of the partition and of the merged top
     - no antenna ratio reaches 220 (metal) or 22 (vias) when a diode
       counts only from the layer where it joins the net
   * - ``cell-classes``
     - final databases and synthesized netlists of both levels
     - every placed cell falls in exactly one class, and the classes add
       up to the database's count
   * - ``check-handoff-timing``
     - the hand-off folder and the installed libraries
     - each level, mode and corner times within 5 ps of the project's
       constraints at every port, with no warning and nothing
       unconstrained

RTL identity pairs the IHP and sky130 file lists of the top entry by entry.
Outside ``rtl/ihp`` and ``rtl/sky130`` both lists must name the same file,
and the sums that the IHP top, the IHP partition and the sky130 reference
recorded for it when they were synthesized must agree, so a reference built
from an older checkout fails. The two kit folders must hold the same files,
each declaring one module of its own name with the same ports, and no file
outside them may instantiate a cell or SRAM of either kit.

The four-state check runs a bench of its own (``tests/xcheck_tb.sv``) in the
simulator on the RTL, the synthesized IHP levels, the sky130 reference and
the netlists written from the layout. Every input is unknown while the reset
pins are first held low, and every field that is not sampled stays unknown
afterwards. The bench configures channel 3, sends intra and non-intra
macroblocks, one of an unconfigured channel, an interrupted one, an
allocation and complexity messages under a random ready, then resets the
core and later the link in mid-traffic and works on. Once both pins have
been low for 40 ``clk_core`` and 8 ``clk_mux`` edges, no one-bit output,
``out_error_flags`` or ``out_drop_count`` may be unknown at any edge of
either clock. Note that a four-state run cannot show a lost reset on a
register that took a known value before the reset acted. The mutants of the
sign-off command cover that case.

The scan check writes the netlist of each level from its database, traces
every chain from ``scan_in`` to ``scan_out`` through buffers, delay cells
and, at the top, through the partitions, and requires every flop to be on a
chain. It then shifts both levels in one simulation (``tests/scan_tb.sv``)
with ``scan_mode`` and ``scan_en`` high and both clocks at 20 MHz: one chain
length of an alternating pattern, then two of random bits, through the 4
partition chains and the 21 top chains, with the partition's netlist inside
the top. Each chain must return exactly the bits it was given, delayed by its
traced length. The kit's flop models get 100 ps on Q in a run-time copy,
because without a delay some simulators let a flop behind a clock gate or a
tree buffer take its neighbour's new value.

The port check runs every ``+test`` run of the testbench on the sky130
reference (OpenRAM models, read data after the falling edge), on the IHP
netlists (top and partition, with the PDK's behavioural SRAM models) and on
the RTL. A separate top (``tests/port_trace.sv``) instantiates the bench and
samples every top-level port 1 ps after each edge of either clock, once both
reset pins have been low for their minimum time, and writes a line whenever a
port changed. A script compares the sky130 trace with the other two and the
IHP trace with the RTL, edge by edge, four-state values included. All builds
run from one copy of the bench and the RTL, taken at the start. With
``PORT_BUILDS="sky130 ihp rtl layout"`` the netlists of the layout join in,
with ``scan_out`` left out, since they drive it from the chains.

Flat timing reads the final netlists of the top and the partition, the
top's SPEF and the partition's SPEF once for each of the four instances
(``read_spef -path``), and the top's constraints of each mode with the clocks
propagated, in one session for each mode and corner. It reports the worst
paths and fails on negative setup or hold slack. Each corner reads the
parasitics that the extraction stage wrote for it (OpenROAD's extractor on
the final DEF with the kit's rules, the capacitance times 1.12 at the slow
corner and 0.88 at the fast one, as sign-off takes them), and the cells' Liberty is the flow platform's, which
layout and sign-off read too. ``FLAT_SPEF_<level>_<corner>`` can name other
parasitics.
The stricter antenna check derives a copy of the kit's KLayout antenna deck
at run time (``checks/antenna_strict.py``). The kit's deck marks a net as
protected when a diode is anywhere on it, and then judges it against the
ratio with a diode, so a gate whose diode joins only on a higher metal
passes, although its lower metals charge it before the diode is
connected. The copy clears that flag, judges every net against the ratio
without a diode, and counts each layer's metal or vias only while no diode
of more than 0.16 um2 is connected at that layer's stage of the stack. It
runs on the GDS of the partition and of the merged top, where the nets
cross the partitions' edges. A ratio under 220 against the limit of 200
(22 against 20 for vias) may stand and is listed. ``make
check-antenna-selftest`` builds a small GDS (``tests/cases/antenna_late_diode.py``)
of an inverter with 100 um2 of Metal1 on its input and a diode that joins
only through Via1 and Metal2. The kit's deck finds nothing there, and the
stricter check fails it at a ratio of 274.

``make cell-classes`` sorts every placed cell of a level's final database
by its origin: the synthesized netlist by instance name, then the prefix
that each layout stage gives the cells it adds, then the master (decap,
fill, tie, diode). It fails when a cell falls in no class or the totals
differ from the database, and did so when the partition's netlist was read
against the top's database (4,050 cells in no class).

``make check-handoff-timing`` times each level in both modes at the slow
and fast corners twice in OpenROAD's timer, on the same netlist, SPEF and
Liberty: once with the project's constraints and once from the hand-off
folder alone. It fails on any warning while reading, an unconstrained end,
a missing file or more than 5 ps between the two at any port, and it did
fail on a misnamed port, on a budget 7 ps off, on missing output delays
and on a missing SPEF.

``check-flat-timing-placed`` runs the same script on the placed levels with
parasitics estimated from placement and ideal clocks, which is a trial of
the script only, since hold is not yet repaired there.

Release 1.1
-----------

Release 1.1 changes the weighting and the rate decision of the top (the
specification, sections Quantization and Rate decision). Its RTL, model and
bench are release 1.0's with the patch in ``eco/`` applied, which make
builds under ``build/eco/src``, and ``designs/qte_top_eco.json`` names that
copy. The model and the RTL were wrong together in release 1.0, so a
comparison of the two could not show either fault. The patched bench
therefore adds two checks that rest on the standard and on the bench's own
record of what it sent, not on the model's arithmetic.

The bench keeps a record of the west stream apart from the model: every
WEIGHT, PICTURE and SCALE word and every coefficient of every taken
macroblock, with the matrix in force and each candidate's scale code and
quantiser_scale (its own copy of table 7-6), following the core's resets.

.. list-table::
   :header-rows: 1

   * - Check
     - What it does
   * - Bounds
     - Every AC level at the east port is rebuilt with the inverse
       quantizer of clause 7.4.2.3, N = (2L + k) w q, at the quantiser_scale
       of the header's ``out_scale_code`` and the weight of its position,
       and D = 32 \|F\| - N must lie within the specification's bounds. A
       non-zero level must have the sign of its coefficient. Each miss
       prints a ``BOUNDS`` line. A run fails when it checks no level, or
       when a macroblock at the port has no record.
   * - Choice
     - For every decision, the candidates that hold are taken from the
       model's projections and limit, and the bench picks by its own
       quantiser_scales. The header's code must be that candidate's. A miss
       prints a ``CHOICE`` line.

Each run prints ``FIGURE bounds_checked`` and ``FIGURE choices_checked``.
A scale code that two candidates hold under different q_scale_types stands
for both quantiser_scales, and such a macroblock passes if either fits
every level. That happened twice in the tables run.

The run ``+test=scale_order +seed=11`` writes the scales out of order on
four channels: descending, shuffled, every quantiser_scale twice under
different codes and q_scale_types (8 as codes 8 and 4, 56 as 24 and 28),
and repeated codes. It runs stretches where all candidates hold, where the
targets let none hold, and where macroblocks are aimed at random
candidates, rewrites the tables partway, and ends with F = -2048 on weights
of 1 at q = 32, where X saturates. It fails unless it saw a decision with
none holding, one with several holding out of order and a tie between
different codes.

The model's self-test takes its values from the standard's quantizer,
worked by hand: non-intra F = 8, w = 16, q = 2 gives 4, intra F = 40 gives
20, intra F = 100 gives 50, non-intra F = 200 at q = 4 gives 50, and
X(-2048, R(1)) is 65,535. Thirteen cases check the decision by value.

.. list-table::
   :header-rows: 1

   * - Run
     - Levels checked
     - Decisions checked
   * - ``+test=workload +seed=1``
     - 91,464
     - 240
   * - ``+test=hd +seed=2``
     - 34,074
     - 90
   * - ``+test=tables +seed=3``
     - 69,666
     - 183, 8 with several holding out of order
   * - ``+test=extremes +seed=4``
     - 11,784
     - 31
   * - ``+test=rate +seed=5``
     - 28,578
     - 75, about 40 with none holding
   * - ``+test=core_reset +seed=6``
     - 15,360
     - 41
   * - ``+test=link_reset +seed=7``
     - 13,716
     - 36
   * - ``+test=north_hold +seed=8``
     - 15,246
     - 40
   * - ``+test=protocol +seed=9``
     - 10,278
     - 27, 4 out of order
   * - ``+test=rate +seed=10 +period_ns=16``
     - 28,620
     - 75, about 43 with none holding
   * - ``+test=scale_order +seed=11``
     - 23,238
     - 61: 16 with none holding, 39 out of order, 30 ties (16 between
       different codes)

The counts are the simulator's and Verilator's alike, except that the two
rate runs see one decision more or less with none holding, because the
allocations cross at other edges.

``make eco-bench`` runs the eleven runs on release 1.1's RTL, where all
pass. ``make eco-bench-release-1.0`` runs them on release 1.0's RTL and
passes only if the bounds check misses in every run and the choice check
in ``scale_order``. It does, with 10,280 misses in the workload run alone
and these first lines::

    BOUNDS ch 0 mb 801 block 0 pos 1 intra F 139 w 16 q 4 L 17 D 2272 bound -88..120
    CHOICE ch 0 mb 762: chose code 31, expected candidate 7 code 2 q 4; holding 11111111, q 62 48 32 24 16 12 8 4

Two more copies separate the faults: release 1.1's RTL with release 1.0's
rate decision passes the bounds check and fails the choice check in
``scale_order``, ``tables`` and ``protocol``, and release 1.1's RTL without
the saturation fails the bounds check where X wraps to 0 (F = -2048, w = 1,
q = 32, L = 0). The self-test fails with either old rule put back into a
copy of the model.

Sign-off's draw over the top's RTL is the same for release 1.1 as for
release 1.0, since the patch leaves the drawn lines in place, and so are
its verdicts: 29 of 30 caught (one more was proved equivalent and two were
set aside by rule, and each was drawn again) and 18 of 20 in control logic,
against bars of 26 and 14. Line coverage is
99.6% and branch coverage 97.5%. No mutant fell in the changed weighting
or decision. The three survivors, with what was found for each:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Finding
   * - 2
     - ``qte_link.sv`` line 109: the link loads a message on any
       ``message_seen``, not only when idle and armed
     - A second request while a message is held needs a core reset shorter
       than the specification allows, so no legal stimulus reaches it.
   * - 94
     - ``qte_trial.sv`` line 205 in ``u_trial2``: the lane clocks never
       close
     - Every lane register is qualified by its valid bits, so the lanes
       only run idle. With the change in all four partitions, the workload,
       protocol and core reset runs still pass in the simulator. Only power
       differs, and no port check can see it.
   * - 101
     - ``qte_trial.sv`` line 171 in ``u_trial1``: ``mb_last_q3`` stuck at 1
     - The partition's output register then loads every edge and
       ``bits_valid`` stays high. The top reads the totals only in its
       decision step, where they are right, so no port differs. The rate
       controller's assertion that totals arrive only in that step fails at
       once in the project's simulator (with the change in all four
       partitions, workload run), but sign-off's mutant runs do not count
       it.

With the release bars the draw counts the equivalent mutant 23 (a bit of
the picture type comparison in ``qte_complexity.sv``, which the recorded
runs prove equivalent and draw again) as a survivor, so release 1.1's top
scores 28 of 30 there, as release 1.0's top did in its own release run.

Release 2.0
-----------

The 135 MHz grade takes release 1.1's testbench as it is, since both the
bench and the patch that forms it are locked. Its RTL is release 1.1's
(the grade's patch is empty), so sign-off draws the same mutants over both
grade levels as over release 1.1's and finds the same survivors. The
partition's bench and the top's bench together catch 29 of 30 and 19 of 20
of the partition's mutants, and the top's bench alone 28 of 30 and 14 of
20, the release bar. Mutants 29 and 108 survive both benches, as in
release 1.0 (section Mutants), and stand in ``tb/pending``. At the top,
29 of 30 and 18 of 20 are caught, with survivors 2, 94 and 101. With the release bars mutant 23, which the
recorded runs prove equivalent, counted as a survivor too in the release
bars of the clean run of 129d600, so the top scored 28 of 30 there; in
those of the second clean run, of dd16778, the survivors were 2, 94 and
101 alone (``runs/2026-12-22-release-2.0.rst``).

Each survivor of the top stands in ``tb/pending`` with its reason. For 94
and 101 a better test is proposed in ``grade/review/partition-internals.patch``,
which the locked bench does not take: the bench checks that each
partition holds ``bits_valid`` for one edge a macroblock and closes its
lane clocks after eight idle edges. ``make grade-review-bench`` applies it
to a copy of the grade's sources, where all eleven runs pass on the RTL as
it is and every run fails with either survivor put in by hand. The checks
read RTL names inside the partitions, so they would have to be kept out of
gate-level runs. Survivor 2 needs a core reset shorter than the
specification allows, so no legal test reaches it.

The grade's port traces are compared with release 1.1's RTL, not with the
grade's own: ``make check-grade-ports`` runs every run of the locked bench
at 7.407 ns on the grade's sky130 reference, its synthesized and routed IHP
netlists and release 1.1's patched RTL, and all four give the same traces
at every pin, the north link included (the design review, finding GR-1).

Release 2.1
-----------

From release 2.1 an allocation for channel 12 to 15 sets
``out_error_flags[4]``. The bench judges the flag at the ports, apart from
the model. Every ``clk_mux`` edge on which ``mux_alloc_valid`` and
``mux_alloc_ready`` are both high with such a channel opens a window. The
window counts the ``clk_core`` rising edges that come strictly later in
time, so a core edge at the same instant as the take is not edge 1. The run
fails if bit 4 is first high after edge 1 to 4, is still low after edge 8,
or is unknown. A window whose flag was already set at the take closes
unjudged, and each run states how many of those it plans. A window that a
core reset cuts short is not judged either. The specification allows that
case only for a slot after edge k+37, which no run reaches.

The window does not say which of its edges the slot takes, so the model
cannot place the flag by itself. Once the flag shows at the port, the bench
hands that edge to the model, which mends its status history behind it. A
CLEAR word taken at the pins on the same edge keeps bit 4 and clears the
rest, and the first CLEAR word or core reset after it clears bit 4 again.
The bench reads a CLEAR word's edge at the port as well, on the edge where
every other flag and the drop count fall to 0. Every run that sends such
allocations starts with a CLEAR word that has a stray pair to clear, and
fails if two CLEAR words ever show after different numbers of edges. In the
RTL that number is 2, so a CLEAR word taken at the pins one edge before the
slot shares the slot's edge.

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
   * - ``misaddressed``
     - 16 lone allocations, four on each channel of 12 to 15, with drains of
       0, all ones and two others. Then 65 allocations on the cycles 186 to
       210 after a macroblock's first pair, each trial starting just after a
       ``clk_mux`` edge with 2 to 6 idle cycles before the macroblock. The
       slot then waits 0, 1 or 2 edges for steps 8, 9 and 17, and the run
       fails unless the flags show on at least three different edges of the
       window. Last come allocations for channels 12 to 15, each followed
       by a rate probe of channel 0 to 3, whose decision would change if
       the allocation wrote the record that shares its low channel bits.
   * - ``misaddressed_clear``
     - A CLEAR word 0 to 9 cycles after each allocation is seen taken, with
       a stray pair before it so its edge shows. This is done 40 times
       without traffic, and 80 times with the allocation 1 or 3 cycles after
       a macroblock and the CLEAR word 0 to 7 cycles after the take. The run
       counts CLEAR words that show before the flag,
       on its edge and after it. It fails unless each kind occurs and one
       CLEAR word meets a slot that waited.
   * - ``misaddressed_pairs``
     - Two to four allocations offered together, so each is taken as soon
       as the link is ready again (7 ``clk_mux`` edges apart). A CLEAR word
       goes out as soon as each flag shows, so every allocation is judged
       in its own window. The pairs mix channels 12 to 15 with channels 0 to
       3, whose drains must be written, as rate probes show. One pair has no
       CLEAR word between its allocations, and its second window is the one
       planned to close unjudged.
   * - ``misaddressed_resets``
     - An allocation taken on the ``clk_mux`` edge after ``rst_core_n``
       falls. Its flag shows in its window, and the core reset clears it at
       edge k+37. Another allocation is offered during the core reset and
       taken after it. Then 11 link resets, with the allocation offered 0
       to 20 cycles after ``rst_mux_n`` falls. Early ones are taken before
       ``mux_alloc_ready`` drops, and late ones after the link returns. The
       run fails unless at least one allocation is taken after each pin
       falls.
   * - ``misaddressed_phase``
     - 64 lone allocations. The run fails unless the first ``clk_core``
       edge after the take falls in each eighth of the ``clk_core`` period
       at least once.
   * - ``misaddressed_all``
     - All of the above in one run, the resets last, with every coverage
       rule of the others.

Runs with these tests are given ``+period_ns`` (7.407, 8.695 and 16 ns), so
they run the same under ``make bench`` and under the release's bench rule.
At 7.407 ns ``clk_mux`` is nearly five periods of ``clk_core``, so the phase
between them hardly moves within a short run. The phase runs at that period
therefore take ``+mux_period_ns`` (37.0 or 37.1 ns) and may take
``+mux_phase_ns``. Without these ``clk_mux`` keeps its old start.

Readings taken for the flag:

* In a simulation without delays the request always passes the
  synchronizer in two edges, so the flag is first high after edge 5, 6 or
  7 and never after edge 8. A flag set one edge late in every case stays
  inside the window, and no port check can tell it from a synchronizer
  that takes three edges.
* The bench takes a CLEAR word's edge from the port as above, which the
  specification's rule (a CLEAR word sampled on edge s shows after edge
  s+2) matches.

Sign-off takes twelve runs at most from a design file, so
``designs/qte_top_135_eco.json`` holds the locked eleven and
``+test=misaddressed_all +seed=12``, and the twelve focused runs stand in
``designs/qte_top_135_eco_misaddressed.json``. The make targets run them
as follows.

.. list-table::
   :header-rows: 1

   * - Target
     - What must hold
   * - ``make eco-135-bench``
     - The twelve runs of the design file pass on the patched RTL.
   * - ``make eco-135-bench-misaddressed``
     - The twelve focused runs pass on the patched RTL.
   * - ``make eco-135-bench-release-2.0``
     - On release 2.0's RTL the locked eleven pass and all thirteen new
       runs fail in the window check.
   * - ``make eco-135-bench-faults``
     - Six faults planted in copies of the patched RTL (the CLEAR edge not
       exempt, the CLEAR keeping the other flags, the flag two edges late,
       the flag on the copy edge, channel 12 not flagged, and channels 12
       to 15 writing channels 0 to 3) each fail the runs named for them.
   * - ``make check-eco-135-ports``
     - Port traces of the sky130 reference, the synthesized and routed IHP
       netlists and the patched RTL are equal in all twelve runs, and the
       routed netlist equals release 2.0's RTL in the locked eleven, none
       of which offers an allocation for channel 12 to 15
       (``checks/alloc_channels.py`` fails on any such offer).
   * - ``make check-eco-135-ports-misaddressed``
     - The same four builds are equal in the twelve focused runs.

A fault that sets the flag one edge late in every case survives every run,
as the readings above explain. It is listed as a weakness of the bench, not
as a pending row, since it is no mutant of sign-off's draw.

Release 2.2
-----------

Release 2.2 keeps release 2.1's function, so its bench is release 2.1's:
the locked bench files with the bench part of release 2.1's patch, run
unchanged. What the revision adds is clock gates in the top's own units,
whose enables only decide when registers take a value that they would
otherwise take again or that nothing reads. The checks therefore aim at two
things: that every port shows exactly release 2.1's behaviour, and that
every gated register still shifts.

.. list-table::
   :header-rows: 1

   * - Check
     - What it shows
   * - ``make lp-bench``
     - The twelve runs of the design file pass on the patched RTL in the
       simulator, at the grade's period.
   * - Sign-off's bench and gate-level runs
     - The same runs pass on the synthesized and the routed netlist of each
       level, from random starts and from all ones.
   * - ``make check-lp-ports``
     - Port traces of the sky130 reference and the synthesized and routed
       IHP netlists equal those of release 2.1's RTL, in the twelve runs of
       the design file and the twelve misaddressed-allocation runs.
   * - ``make check-lp-partition-rtl``
     - The partition's ten source files are release 2.1's, byte for byte.
   * - ``make check-lp-own``
     - Scan shift through every chain of both levels, so every flop behind
       a new gate shifts with ``scan_en`` high; four-state runs; flat
       timing of the top with its partitions; the stricter antenna check.
   * - ``make lp-review-bench``
     - The better test for the top's new survivor 17 (below).

A gate that stays open more often than it should costs power and nothing
else, so the bench cannot see it. Most such mutants are proved equivalent
by sign-off and drawn again, because the registers behind the gate load a
value that nothing reads. Survivor 17 is the exception. With the partition
compare of ``bc_cfg_valid`` stuck at 1, every partition sees a scale
write, but since release 2.2 only the addressed partition's entry registers
have loaded, so the others write their previous entry again unchanged and
no port differs. Before release 2.2 the entry followed the inputs on every
edge and the same mutant corrupted the other tables. The check in
``eco/review/release-2.2-survivors.patch`` requires that each scale write
raises ``bc_cfg_valid`` at the addressed partition alone. It names signals
inside the top, so it cannot run on the netlists, and it stays out of the
locked bench. ``make lp-review-bench`` runs it on a copy of the bench: all
twelve runs pass on the RTL and fail from edge 617, the first scale write,
with the survivor put in by hand. The grade's review patch for the
partition's survivors 94 and 102 still applies beside it.

The power figures at the slow corner and with each partition instance's
activity come from ``checks/power_corner.tcl``, which must reproduce
sign-off's typical figure of release 2.1 first: in release 2.2's clean run
(``make lp-power-2.1``, runs/2026-12-23-release-2.2.rst) it gives
18.674 mW for the partition (sign-off 18.673) and 105.26 mW for the block
(105.45). The block
reads 0.19% low because the partition's timing view gives its outputs
clock arcs with nothing behind them, so the timer drops the annotated
activity on those nets and on the top's registers that they feed. The
script fails when more than 5% of the pins have no activity, when a file
is missing, and when a report line cannot be read.

Release 3.0
-----------

Release 3.0 has no RTL change: its top is release 2.2's synthesized
netlist laid out again in the new outline, on release 2.2's partition. The
checks therefore show that the new layout keeps release 2.2's function and
that the partition is the one that release 2.2 built.

.. list-table::
   :header-rows: 1

   * - Check
     - What it shows
   * - ``make lp-bench``
     - The twelve runs of the design file pass on release 2.2's patched
       RTL, release 2.1's bench with the bench part of release 2.1's patch.
   * - Sign-off's bench and gate-level runs of ``qte_top_compact``
     - The same runs pass on the top's synthesized and routed netlists.
   * - ``make check-compact-ports``
     - Port traces of the sky130 reference, the synthesized netlists and
       the compact top's routed netlist equal release 2.2's patched RTL in
       the twelve runs of the design file and the twelve misaddressed
       runs.
   * - ``make check-compact-partition``
     - The partition's netlists, DEF, GDS, abstract and three timing views
       in the build, with the top's synthesized netlist and the sky130
       reference, equal the sums of release 2.2's clean build.
   * - ``make check-compact-own``
     - Scan shift through every chain, four-state runs, flat timing of the
       top with its partitions in both modes at the slow and fast corners,
       the stricter antenna check and the cell classes.
   * - ``make check-compact-layout``
     - The floorplan, scan and pin targets, and the outline's own: the
       slot, whole-row channels, the partitions on the row and site grid
       with every pin on the top's tracks, no rows in the south margin and
       every queue cell inside its fence.
   * - ``make check-compact-pins``
     - Edges, layers, order and shapes of the signal pins equal release
       2.2's hand-off.
   * - ``make check-compact-cuts``, ``make compact-sides``
     - The routing demand across each cut line against the compact tracks,
       and each side's density, placed and routed.

The sign-off draw of mutants is the same as release 2.2's top, since the
RTL is the same, and its survivors are release 2.2's. The project's own
floorplan checks were seen to fail on bad input: ``flow/checks/compact_check.tcl``
on release 2.2's routed top fails the slot, the south margin and the
fence; ``checks/cut_lines.py --selftest`` fails a crowded strip and an
unparsed line; ``checks/pin_order.py --selftest`` fails two swapped pins.

Release 4.0
-----------

Release 4.0 changes the partition's RTL: each lane's level buffer is one
single-port SRAM with a join register, a write buffer, forwarding and a
held odd half (the plan, section Single-port level buffers). The block's
function and every port's timing stay release 2.2's, so the checks show
that the new partition is cycle for cycle release 2.2's at both levels,
that the level buffer's new states are reached, and that the read-out rule
holds where the top drives the partition.

.. list-table::
   :header-rows: 1

   * - Check
     - What it shows
   * - Sign-off's bench and gate-level runs of ``qte_trial_sp`` and
       ``qte_top_sp``
     - Release 2.1's bench, with the bench part of release 2.1's patch,
       passes on the RTL and on both levels' synthesized and routed
       netlists, and the locked partition bench and the new cases pass on
       the partition's RTL and netlists.
   * - ``make sp-bench``
     - The twelve runs of the design file pass on release 4.0's RTL. The
       level buffers' counts show no read-out rule break at any partition
       and no stale pair.
   * - ``make sp-partition-bench``
     - The locked partition bench's seven runs pass on the RTL and on the
       synthesized and routed partition netlists. The RTL runs list each
       lane's peak buffer occupancy and the rule breaks; the netlists hold
       no such counts.
   * - ``make sp-cases``
     - The patch's seven cases (below) pass, and the breaks that a counter
       at the pins finds equal the level buffer's own count in every run.
   * - ``make sp-review-bench``
     - The better test for the top's survivors 98 and 103 (below).
   * - ``make sp-held-search``
     - The level buffer model's self-test, then its search for the RTL and
       survivor 103 over the gaps and heads below, with no write buffer
       overflow (about 9 minutes).
   * - ``make check-sp-ports``
     - Port traces of the sky130 reference, the synthesized netlists and
       both routed netlists equal release 2.2's patched RTL in the twelve
       runs of the design file and the twelve misaddressed runs.
   * - ``make check-sp-top-rtl``, ``make check-sp-rtl-identity``
     - The top's files in release 4.0's copy equal release 2.2's byte for
       byte, and the IHP and sky130 builds read the same RTL.
   * - Sign-off's equivalence of each level
     - Each synthesized netlist is equivalent to release 4.0's RTL.
   * - ``make check-sp-own``
     - Scan shift through every chain, four-state runs, flat timing of the
       top with its partitions in both modes at the slow and fast corners
       with every SRAM timed, the stricter antenna check and the cell
       classes.

The cases of the patch run through ``tb/qte_trial_sp_tb.sv``, which builds
a class that extends the locked partition bench's, so every level read out
is still checked by the locked model. Each case also asserts its own goal
(reuses, refusals, held halves taken from the buffer, resets with pairs
waiting), so that a case that misses its intent fails:

.. list-table::
   :header-rows: 1

   * - Case
     - What it drives
   * - ``sp_gaps``
     - A one-pair macroblock makes the bases odd, then back-to-back
       read-outs at the top's schedule with 0, 1, 2, 204, 205, 206, 207
       and 260 idle edges between macroblocks. A gap of 205 puts the next
       first pair in at r+188, so the held half is reused and comes from
       the write buffer; 206 puts it in at r+189 and must be refused.
   * - ``sp_wrap``
     - A lane read again at its held address after eight macroblocks on
       the other lane or not read, and once exactly 512 pairs later.
   * - ``sp_lanes``
     - Back-to-back read-outs that change lanes at odd and even bases.
   * - ``sp_early``
     - Pairs put out exactly 12 edges after they entered while the write
       buffer holds two words, and held halves taken from the buffer.
   * - ``sp_reset``
     - Core resets with two words in the buffer and an even pair waiting,
       and with a held half whose address is read right after.
   * - ``sp_pressure``
     - A pair on every edge and read-outs that spend their credit on the
       edge it returns.
   * - ``sp_rule``
     - Four placed rule breaks, continuing chains and the credit after a
       reset, with no pairs during the read-outs.

Each case was seen to fail on a faulty copy of the level buffer: reuse on
the address alone, the lane or the written-since check dropped, forwarding
off, the odd base's word never read, a read-out kept over a reset, and a
one-entry buffer (caught by the overflow assertion, which also fails the
locked protocol run).

The level buffer's own checks start at the first reset rather than after
the 24 edges that ``qte_check_enable`` waits for, since the locked
partition bench holds its reset for only six edges; before that change
they never ran in the locked runs. Two weaknesses remain. Forwarding from
the join register never changes an output within the partition contract,
since a word that the contract lets a read-out reach has its odd pair's
request at least five edges earlier, so a copy without it passes every
case. Keeping the buffer, the join register or the held half over a core
reset is not seen at the pins either, since pending writes drain before
any new pair arrives and a new write of the held pair cancels it. Both
are kept in the design because the plan's operation asks for them, and
both are listed in ``tb/pending``.

Sign-off's draw over release 4.0's top keeps two survivors at line 99 of
``qte_level_buffer.sv``, where the final read of a read-out at an odd base
sets the held half's lane and pair. The block bench never reads a held
pair: its only read-outs at odd bases, three in the protocol run, each
follow a cut-short head. Survivor 98 (``held_lane`` loads 1, in
``u_trial0``) gives lane 0's held half to lane 1: when the first partition
reads a macroblock at an odd base on lane 0 and the next one, whose first
pair is the held one, on lane 1, it puts out lane 0's pair first and the
east port shows the wrong levels. On lane 0 it reads each held pair's word
again, and three such read-outs back to back overflow the write buffer.
Survivor 103 (``held_pair`` loads on every edge, in ``u_trial3``) moves the
held pair to an even address on the first idle edge after the final read,
so a read-out that continues the last one after an idle edge reads its base
word again. That word holds the same pair, since a continuing read-out
needs that no write of the pair came since, so only a write buffer overflow
could show at the ports. ``checks/held_half_search.py`` runs a model of the
level buffer's port logic through every state that the top's schedule
reaches from blocks of a gap, a cut-short head and a macroblock read on
lane 0 or by another partition. With gaps of 0 to 8, 13 to 15, 100 and 203
to 208 edges and heads of 0 to 5, 13 to 15, 97, 190 and 191 pairs, the peak
occupancy is 1 with and without survivor 103 (412 and 405 states, ``make
sp-held-search`` on the script of commit 87dff33, 9 min 20 s), so the
survivor is equivalent at the block's ports, by an argument that is
complete only for the schedules searched.

``eco/review/release-4.0-survivors.patch`` adds a check and two cases to a
copy of the bench. At every read-out start of each partition the level
buffer must take the held half exactly when the read-out rule of the
interface notes says that the read-out continues the last one, as the
locked cases' rule counter finds it from the partition's pins. The case
``held_half`` reads the held pair on the other lane of the first partition
and continues a read-out on the last after the aim's two words;
``held_chain`` makes five read-outs back to back at odd bases on lane 0 of
each. The check names signals inside the top, so it stays out of the
locked bench. ``make sp-review-bench`` runs the three cases and the design
file's twelve runs on the unchanged RTL, where all pass (1, 1 and 8 reuses
judged in the cases, none in the twelve), and the cases on copies with each
survivor put in by sed in its own level buffer alone. Survivor 98 fails all
three at the east port: from edge 1057 in ``held_half``, where the check
fires at 1051, and from edge 1465 in ``held_chain``, after the overflow
assertion. Survivor 103 fails both runs of ``held_half`` from edge 1439,
through the check alone, and passes ``held_chain``, whose read-outs start
on the edge after each final read, as the model says. The target takes
74 s at commit 87dff33 with three threads, most of it for the unchanged
RTL's fifteen runs. The patch
applies beside release 2.2's review patch in either order.

The project's older flat timing script reads no view of the 256x48 and
leaves such SRAMs untimed without a message. Release 4.0's flat timing
(``checks/flat_timing_macros.tcl``) reads every SRAM's view and fails a
corner where an instance has none.
