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
   * - ``out_error_flags``, ``out_drop_count``
     - Every observed value must be one the model held within the last 256
       edges, in the model's order, and the final value must match. The
       specification gives no edge for status updates, so this is the
       tightest check that does not assume one.
   * - Complexity messages
     - Content and order of every message taken, and the data held while
       ``mux_cplx_valid`` waits. After a link reset the last message taken
       may be seen once more.
   * - ``mux_alloc_ready``, ``mux_cplx_valid``
     - Low from the third ``clk_mux`` edge after ``rst_core_n`` falls until
       edge k+6 after it rises, and from the eighth ``clk_mux`` edge after
       ``rst_mux_n`` falls until the second edge after it rises. Never two
       allocations on consecutive edges.
   * - Stimulus
     - The model flags a macroblock that would read a matrix entry or a VBV
       record that was never written, and an allocation taken between 140
       and 250 edges after a start of its channel, where the decision would
       depend on the crossing delay. Either ends the run as failed.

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
absent) and has a watchdog. ``clk_mux`` runs at 37.037 ns with a phase that
depends on the seed.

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
       reconfiguration.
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
       macroblock, predictors left by an interrupted intra macroblock,
       unconfigured channels 4 and 13, reserved opcodes, weight 0, scale code
       0, per-channel words to channels 12 and 15, CLEAR, a channel lacking
       only DRAIN, drop count saturation at 255.
     - DR-8

DR-6 (scan), DR-10 (utilization) and DR-11 (SRAM hold) are covered by the
scan simulation and the sign-off runs, not by this bench.

Readings taken
--------------

Where the specification leaves a choice, the bench takes these readings and
keeps its stimulus away from the others:

* Pairs discarded after an interruption do not set ``out_error_flags[3]``.
  The protocol run sets that flag before it sends such pairs.
* The next intra macroblock after an interrupted non-intra one is never
  sent without ``in_slice_start``, since "previous taken macroblock" could
  include or exclude the interrupted one.
* One complexity message is in flight at a time, and a message returns to
  its slot on a link reset only when the slot is free.
* East configuration words never queue deeper than a few words, because the
  queue depth is not given.
* Saturation of the complexity (2^32 - 1) and the picture bit count
  (2^28 - 1) is modelled but not reached in any run.
