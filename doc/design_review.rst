Design review
=============

The plan was reviewed before any design work. The reviewers had no part in
writing it and were given only the requirements and the plan. They worked
concrete cases through it step by step (ordinary operation, limits, errors
and mode changes, and the budgets), recomputed its figures and reported
only faults that they could show with a failing case. The plan was fixed as
below. A second reading of the fixed plan found two more cases (R2-1 and
R2-2). Later work that changes the architecture is reviewed the same way
and adds its rows here.

Entries of the form ``+test=NAME`` are runs of the top-level testbench,
which compares the ports with the reference model (the verification page,
section Runs). Layout figures come from the whole sign-off of each level,
runs/2026-12-21-qte_trial-route.rst and runs/2026-12-21-qte_top-route.rst.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run that covers it
   * - DR-1
     - A SCALE word for channel 2 arrives between two macroblocks A and B of
       that channel. It reaches the lanes before A's decision, and the top
       keeps no copy of the scale A was quantized with, so A's header and
       complexity can carry the new code.
     - high
     - Each lane latches its scale code and quantiser_scale when a
       macroblock starts and returns them with the bit totals on
       ``bits_*``. The header and the complexity take them from there.
     - ``+test=tables +seed=3``, new scale codes between two macroblocks
       of one channel with the picture's complexity checked, and the
       partition's ``+test=basic +seed=1``, scale codes rewritten during a
       macroblock and on the edge before the next one
   * - DR-2
     - A slice starts at macroblock 45 of an SD I-picture. With no slice tag
       the Y DC predictor still holds 60 from the previous block instead of
       128, so a DC difference of 2 (4 bits) is counted as 70 (13 bits).
       intra_vlc_format has no carrier either, so end of block costs 2 bits
       instead of 4.
     - high
     - ``in_slice_start`` added, and predictors reset as ISO/IEC 13818-2
       clause 7.2.1 requires. intra_dc_precision, intra_vlc_format and
       q_scale_type come per channel in the PICTURE word, in stream order.
     - ``+test=tables +seed=3`` and ``+test=workload +seed=1``, every DC
       precision and both VLC formats with several slices per picture,
       ``+test=extremes +seed=4``, DC clipping at every precision, and the
       partition's ``+test=extremes +seed=2``, DC bits from 0 to 31
   * - DR-3
     - A FULLNESS word for channel 5 is taken at edge 192, right after
       macroblock m of channel 5. Released after m's decision (208), it is
       written at 209 and then overwritten by m's write-back at 210, so
       m + 1 reads the old fullness.
     - high
     - East-side words wait in a queue until every earlier macroblock has
       written back, and land before any later record read. Each byte of
       the VBV record has one owner in each slot. The plan, section Memory
       slots, gives the edge arithmetic.
     - ``+test=rate +seed=5``, a FULLNESS word between two macroblocks of
       one channel, and the RTL's assertions on VBV slot ownership
   * - DR-4
     - 4 Mbit/s over 40,500 macroblocks a second is 98.765 bits a
       macroblock. A 16-bit integer drain of 98 loses 31,000 bits a second
       and drifts by a whole MP\@ML VBV in 59 s.
     - medium
     - Fullness 24.16 and drain 16.16 in fixed point, two words a channel.
       The worst drift is 3.1 bit/s, 36 days to one VBV (the plan, section
       Word widths).
     - ``+test=rate +seed=5``, the SD drain of 98.765 bits over 24
       macroblocks, and ``+test=hd +seed=2``, fractional drains over 80 HD
       macroblocks, each followed by decisions probed at the limit
   * - DR-5
     - Choosing the lane count by cell count can keep 1 lane (4 candidates,
       7 SRAMs) or 3 (12 candidates, 15 SRAMs), while the function fixes 8
       candidates and 11 SRAMs.
     - high
     - ``TRIAL_LANES`` is 2. Cell counts are compared with the estimate at
       synthesis and after placement, and a gap corrects the estimate, not
       the logic.
     - first synthesis (runs/2026-12-21-synth.rst), synthesis of the
       frozen RTL and the whole sign-off runs. A partition has 9,107 cells
       at synthesis and 11,257 placed, 55% of the estimate with every unit
       of the specification built and tested, and the top 13,444 and 18,581
       of its own. The estimate was corrected (the plan, section Levels and
       memories).
   * - DR-6
     - In shift, a 0 shifted into a partition's reset register clears every
       flop of that partition, and the crossing synchronizers do the same
       at the top, so the chains read back zeros.
     - high
     - In scan mode every reset path is forced to its pin after its last
       flop, and ``scan_mode`` is a partition pin.
     - the project's scan check (``make check-scan``), which traces every
       chain of both levels and shifts alternating and random patterns
       through the four partition chains and the 21 chains of the top, with
       the partition's netlist inside it
   * - DR-7
     - Channel 0 is configured and starts before any allocation arrives.
       Its decisions read drain bytes that nothing has written, and gate-level
       runs that start with random or all-ones memories disagree with RTL.
     - medium
     - Configuring a channel writes its whole VBV record, an initial drain
       included, and the channel counts as configured only then.
     - ``+test=rate +seed=5``, macroblocks before the first allocation,
       and sign-off's gate-level runs from random and all-ones starts,
       which pass on the partition. The top's recorded run failed at a level
       buffer assertion from an all-ones start, and its run on the frozen
       RTL is not yet recorded.
   * - DR-8
     - A WEIGHT word inside intra macroblock n changes Y3, Cb and Cr but not
       Y0 to Y2. A gap of 9 cycles inside a macroblock makes the decision
       use incomplete totals.
     - medium
     - A macroblock is 192 pairs on consecutive cycles. A gap, a
       configuration word or an early start inside it is a protocol error
       with a defined outcome and a sticky flag.
     - ``+test=protocol +seed=9``, each violation with its stated outcome,
       and the partition's ``+test=protocol +seed=3`` and
       ``+test=stray +seed=5``, early starts, pauses and stray pairs at the
       partition's ports
   * - DR-9
     - A core reset in mid-picture clears the scale tables while the
       transform block keeps sending, so the next macroblock is quantized
       with scale code 0 and a forbidden code reaches the VLC packer.
     - medium
     - Each channel has a configured flag that a core reset clears.
       Macroblocks of an unconfigured channel are dropped and counted. The
       interface specification lists what each reset clears.
     - ``+test=core_reset +seed=6``, a reset in mid-traffic with pairs sent
       across the release and macroblocks before and after
       reconfiguration, and the partition's ``+test=reset +seed=4``, scale
       tables kept across resets
   * - DR-10
     - With utilization counted as cells over the core less the macros, the
       partition reads 53% where the sign-off figure reads 67%, and the
       halos are not counted at all.
     - medium
     - Utilization is (cells + macros) over the core. The partition is
       sized for 53% from its measured cell area (the plan, section RTL
       freeze).
     - whole sign-off of the partition, 52.1%, the same as the project's
       layout check reads
   * - DR-11
     - The SRAM inputs need up to 1.0 ns of hold at the slow corner
       (0.35 ns fast) against 0.3 to 0.4 ns of flop clock-to-output, so
       hold fails unless the SRAM clocks come early.
     - medium
     - Every SRAM clock pin is advanced by at least 0.8 ns, derived in the
       plan, section SRAM clocking. Each SRAM clock comes from its own
       buffer chain, 0.82 to 0.97 ns ahead of the registers in the
       partition and 0.86 to 0.95 ns at the top.
     - whole sign-off runs, hold at the slow and fast corners: worst
       +0.073 ns in the partition and +0.086 ns at the top, both fast
   * - R2-1
     - A reset of one domain alone either loses allocations that the link
       has already accepted, or disturbs the domain that keeps running.
     - high
     - The reset sequencing of the interface specification: the core enters
       reset 36 edges late, the link drops ``mux_alloc_ready`` before that,
       each half of a crossing is cleared synchronously from a synchronized
       copy of the other domain's reset, and both crossings are four-phase
       handshakes.
     - ``+test=core_reset +seed=6`` and ``+test=link_reset +seed=7``, each
       reset alone in mid-traffic with allocations and messages in flight,
       and ``+test=rate +seed=10 +period_ns=16``, an allocation held by the
       link until a slower core sees it
   * - R2-2
     - Nothing selects which of the eight stored weight matrices a
       macroblock uses.
     - high
     - The PICTURE word carries an intra and a non-intra matrix number per
       channel. Any channel can name any of the eight matrices, which are
       stored in the scan order of the channels that use them.
     - ``+test=tables +seed=3``, all eight matrices with two channels
       alternating, and ``+test=workload +seed=1``, twelve channels, each
       with exact levels against the model

The reviewers also worked these parts of the plan and found them sound:
the latency table (25 of 33 hops), the level buffer distances (reads about
208 edges after the write and 304 before the overwrite), the SRAM outlines
and pin edges from the kit's LEF views, the two-port read path with its
register at the pins, a 1.7 mm broadcast hop of about 0.5 ns, the pin
counts per edge, the 21 scan chains, the IR-drop split and the layers, and
the throughput for 12 SD or 2 HD programs. As built, the path uses 26 of
the 33 hops, and a level buffer word is read 206 edges after its write and
at least 306 before its overwrite (the plan, sections Latency schedule and
Memory slots).

Review of release 1.0 against ISO/IEC 13818-2
---------------------------------------------

After release 1.0 the RTL, the reference model and the specification were
read against the standard's quantization and coding rules, looking for
faults that the RTL and the model share and that a comparison of the two
can't show. Two were found. Both are fixed in release 1.1 by a functional
ECO on the released top (the integration notes, section Release 1.1), and
the runs named below are those of the patched testbench.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run that covers it
   * - RR-1
     - Intra AC F = 100, w = 16, quantiser_scale_code 1 linear (q = 2)
       gives level 25, which a decoder rebuilds (clause 7.4.2.3) as 50.
       Non-intra F = 200, w = 16, q = 4 gives 25, rebuilt as 102, where 50
       would rebuild 202. X was about 16 \|F\| / w, where Test Model 5 has
       32 \|F\| / w, so every AC level was half size. The intra DC path was
       right.
     - high
     - X = min((\|F\| * R + 512) >> 10, 65535) in the top's weighting. The
       only X past 16 bits, F = -2048 on a weight of 1, saturates, which
       the specification states with the levels that it changes. The
       partition and its ports are unchanged.
     - The testbench's bounds check, which rebuilds every AC level at the
       east port with the standard's inverse quantizer and needs none of
       the model's arithmetic, in every run. It failed in all eleven runs
       on release 1.0's RTL (10,280 misses in ``+test=workload +seed=1``)
       and passes on release 1.1's. The model's self-test takes its values
       from the standard's quantizer.
   * - RR-2
     - Candidate 0 at code 8 and candidate 1 at code 4, both holding: the
       block picked q = 16, where the requirements ask for the finest scale
       that holds (q = 8). The specification left the order to firmware,
       which is shared with the production part.
     - medium
     - The candidate with the smallest quantiser_scale among those that
       hold, the lowest on a tie, or the one with the largest when none
       holds. The order of the scales is worked out beside the projections
       in the same decision step, so latency and throughput are unchanged.
     - ``+test=scale_order +seed=11``, scales written descending, shuffled,
       with equal quantiser_scale under different codes and with none
       holding, checked by value against the bench's own pick. It failed on
       release 1.0's RTL (first miss: all eight holding, code 31 chosen
       where code 2 is the finest) and passes on release 1.1's.

Review of the 135 MHz grade
---------------------------

The plan's section Speed grade at 135 MHz was reviewed before the grade's
layout began, against the requirements, release 1.1's documents and its
measured figures, looking for cases where the grade fails in operation, at
mode changes or against its budgets. Four faults were found and the plan
was fixed as below. The runs named are those of the grade's development
build and of its clean run (``runs/2026-12-22-release-2.0.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run that covers it
   * - GR-1
     - Splitting the rate decision over two steps moves the VBV write-back
       and the complexity partials one edge later, since the step after the
       decision already uses the chosen bits. ``slots_busy`` then ends
       7.4 ns later, and about one complexity message in five leaves on the
       next ``clk_mux`` edge, so the north port traces differ from release
       1.1's.
     - high
     - The decision keeps its step. The fresh placement keeps the receive
       registers and the decision's cone together, and the decision path
       closed with +1.053 ns at the slow corner, so no RTL change was made
       and the comparison ahead of the receive registers was not needed.
       The grade's patch is empty.
     - ``make check-grade-ports``: port traces of the grade's sky130
       reference and of its synthesized and routed IHP netlists against
       release 1.1's RTL in every run of the locked bench at 7.407 ns, the
       north link included. ``make check-grade-paths`` gives the decision
       path.
   * - GR-2
     - In the kept outline, 53% of the partition core leaves about
       6,600 um2 over release 1.0's cells. Spare cells at 1% take about
       2,000 um2, and repair at 8.695 ns already added 12%, so the grade
       could pass its timing at 55% and miss the requirements' 53%.
     - medium
     - Partition utilization at most 53% is a goal of
       ``signoff/qte_trial_135.toml``, judged first at the first placement.
       Spare cells are held to 1,996 um2 a partition (11 groups).
     - ``make check-grade-layout``: 51.5% at the first placement and 52.4%
       on the routed partition. Sign-off's figure is 52.39%.
   * - GR-3
     - The top bench alone catches 14 of 20 of the partition's control
       mutants, exactly the release bar, and the bench is locked. A grade
       edit to the partition's control logic redraws its mutants, and one
       more survivor fails the release with no way to add a test.
     - medium
     - The partition's RTL stays release 1.1's and closes by layout alone,
       at +0.690 ns.
     - ``make check-grade-rtl-identity`` (the partition's files are release
       1.1's), and sign-off's mutants on both grade levels with the release
       bars (``make grade-release``).
   * - GR-4
     - A fresh clock tree moves the insertion delay that the port budgets
       count from (two trees of the same RTL gave 2.450 and 2.28 ns at the
       slow corner), which is more than the top's fast-corner hold margin of
       +0.030 ns on the scan inputs if the chip's tree is kept.
     - medium
     - The drop-in covers outline, pins and pin order only. The integration
       notes give the grade's insertion delay at each corner beside release
       1.1's.
     - The integration notes, section Release 2.0, and ``make
       check-grade-handoff-timing`` on the grade's hand-off views.

Review of the metal-only ECO
----------------------------

The plan's section Metal-only ECO on the 135 MHz grade was reviewed before
the change was made, looking for ways in which a metal-only revision of
release 2.0 could change more than the plan says, or hide the new flag.
Five faults were found and fixed as below. The runs named are those of the
development build of release 2.1 and of its clean run
(``runs/2026-12-22-release-2.1.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - ER-1
     - The router, let loose on the routed top, also moves neighbouring
       nets and clock trunks. Sign-off's frozen check compares no wires
       unless it is given ``layers``, so it passes while extra masks
       change, the clock arrival beside the rate controller moves, and
       hold (+0.078 ns at the fast corner) fails with no hold buffer
       allowed.
     - high
     - The ECO stage routes the changed nets alone in a scratch session
       in which every other net, clock nets included, is special wiring,
       and splices only their wiring into release 2.0's DEF. New wires keep
       1 um from clock wires: without that spacing, coupling moved 713
       register clock arrivals by up to 24 ps at the slow corner, and with
       it by 0.8 ps at most. ``[frozen] layers`` names every layer that the
       change leaves alone.
     - Sign-off's frozen check with ``layers`` at the end of ``make
       eco-135`` and in the whole run; ``make eco-135-timing`` (the
       record's table of hold, worst setup and insertion delay beside
       release 2.0's).
   * - ER-2
     - An allocation event on the edge of a CLEAR word is cleared with it,
       since in the input unit the clear wins over the cycle's events, so
       the misaddressed allocation is invisible again. Firmware cannot
       avoid it, because the core edge comes from the synchronizer.
     - high
     - The allocation's event sets the flag also on a CLEAR edge, in the
       specification, the model and the RTL patch.
     - ``+test=misaddressed_clear`` (three runs) and
       ``+test=misaddressed_all``, which put a CLEAR word before, on and
       after the slot's edge, on the patched RTL, the sky130 reference and
       the synthesized and routed netlists (``make
       check-eco-135-ports-misaddressed``, ``make check-eco-135-ports``);
       the planted fault that clears the flag on that edge fails them
       (``make eco-135-bench-faults``).
   * - ER-3
     - The core edge that takes an allocation moves by two or three edges
       with the clock phase, and by up to two more with the rate
       controller's slots, so a bench that expects the flag on one edge
       fails on correct RTL and netlists.
     - medium
     - The specification gives a window of ``clk_core`` edges counted from
       the ``clk_mux`` edge that takes the allocation (5 to 8), and the
       bench checks every misaddressed allocation against it, with other
       status events kept out of the window or ordered by the CLEAR rule.
     - ``+test=misaddressed_phase`` at three ``clk_mux`` phases and
       periods, and slot waits of 0, 1 and 2 edges in
       ``+test=misaddressed``; the same runs on the netlists.
   * - ER-4
     - Release 2.0 is a sold 135 MHz part with the same pins and no version
       register. Firmware written for 2.1 reads a low bit 4 on a 2.0 card
       as no misaddressed allocation.
     - medium
     - Release 2.1 replaces 2.0 in production as a new mask revision. The
       integration notes say that firmware learns part and revision from
       the card, and that a low bit 4 on release 2.0 or the 115 MHz part
       says nothing about allocations.
     - The integration notes, section Release 2.1.
   * - ER-5
     - The ECO stage was to prove the frozen items with a script of its
       own, a copy of sign-off's frozen check that could disagree with it.
     - medium
     - The stage ends with ``signoff run signoff/qte_top_135_eco.toml
       --only frozen`` in its own output folder and fails when that fails.
     - ``make eco-135``.

Review of the low-power revision
--------------------------------

The plan's section Power recovery on the 135 MHz grade was reviewed before
release 2.2 was built, looking for ways in which the revision could miss
its power bound, lose function or margins, or report a saving that is not
there. Five faults were found and fixed as below. The runs named are those
of release 2.2's record (``runs/2026-12-23-release-2.2.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - PR-1
     - A clock gate or hold enable added in ``qte_trial`` gives a mutant
       that changes only power, as the top's survivor 94 does. The locked
       top-level bench catches the partition's control mutants at exactly
       the release bar (14 of 20), so one more survivor fails
       ``qte_trial_lp``'s release bar, and no test may answer it.
     - high
     - The partition keeps release 2.1's RTL and is saved by its layout
       alone. RTL changes go into the top's own units, and their expected
       survivors are counted against the top's bars (29 of 30 and 18 of
       20 before the change, bars 26 and 14) before a change is taken.
     - ``make check-lp-partition-rtl`` (the partition's sources equal
       release 2.1's, byte for byte); sign-off's mutant draw at both
       levels in the whole runs and with the release bars (``make
       lp-release``).
   * - PR-2
     - On the workload, valid in about 97% of cycles, the level buffer
       writes and the reciprocal reads are fixed by the function and
       already enabled only when used, so the 10.55 mW must come from
       logic, clock and wire. A plan that ranks idle gating and memory
       enables first cannot show its saving on this workload.
     - high
     - The plan states the split, and that the workload is the worst
       case. The breakdown and each measure's estimate come first, and a
       shortfall against 10.55 mW would be recorded at once.
     - The breakdown tables of releases 2.1 and 2.2 in the record (``make
       lp-power-units``), and its table of measures with their estimates.
   * - PR-3
     - A placed netlist has an ideal clock and estimated wires, so its
       power reads below release 2.1's routed 105.45 mW with no measure
       applied, and every measure looks like a gain. Clock and sizing
       measures cannot be seen at placement at all.
     - medium
     - Each measure is tried against release 2.1's own database at the
       same stage and with the same activity, clock measures after the
       tree, and is taken only on sign-off's extracted figure.
     - The record's table of measures, each with its trial and its
       extracted figure.
   * - PR-4
     - The partition's worst setup path (+0.690 ns) is the level buffer
       read with no cell before its capture register, at an SRAM clock
       advance of 0.969 ns. A shallower tree with the SRAM chains kept
       shrinks the advance, and at 0.8 ns the path falls to about
       +0.52 ns. An enable in front of the capture register adds a cell
       to it.
     - medium
     - The SRAM clock advance stays within 0.82 to 0.97 ns on the routed
       layout (the tree aims at 0.88 to 1.02 ns, since routing takes
       about 0.05 ns off), and no cell goes in front of a level buffer's
       capture register.
     - Sign-off's slack at every corner; ``make lp-clock-report``, which
       gives the advance per SRAM beside release 2.1's and counts the
       capture registers fed straight from their SRAM.
   * - PR-5
     - Synthesis flattens the design and keeps only register names, so
       summing the per-instance power by hierarchy gives each unit only
       its flops and macros, and the datapath and clock tree power falls
       into no unit.
     - medium
     - ``checks/power_units.py`` assigns every other cell to the unit of
       the registers that it drives, and tree and repair buffers to the
       clock tree or to their net's unit. It fails on a cell that no rule
       assigns.
     - The breakdown tables; ``make power-units-selftest``, which must
       fail on a netlist with a cell that reaches no register.

Review of the compact derivative
--------------------------------

The plan's section Compact derivative of the 135 MHz part was reviewed
before release 3.0 was built, against the requirements, the floorplan,
release 2.2's record, its layout settings and the partition's abstract,
looking for faults at the limits of the new outline and in normal
operation. Five faults were found and the plan was corrected for each. The
runs named are those of release 3.0's record
(``runs/2026-12-23-release-3.0.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CR-1
     - The first slot, 2,900 x 1,800 um, is 1.611:1, and the requirements
       fix a 1.6:1 rectangle. A floorplan that keeps 1.6:1 at 2,900 um
       wide is 1,812.5 um high, 12.5 um over the slot.
     - high
     - The slot is 2,880 x 1,800 um, a die of 2,880.00 x 1,799.28 um on
       the row grid (1.6006:1). The specification's limits bound the
       width, the height and the aspect.
     - Sign-off's goals on ``die_width_um``, ``die_height_um`` and
       ``die_aspect`` in the whole run of ``qte_top_compact``; the slot
       and grid targets of ``make check-compact-layout``.
   * - CR-2
     - An average density over the strips hides the sides. The east side
       shrunk in release 2.2's proportions sits at about 59% of its
       sites against about 40% before, the band under the SRAMs falls to
       about 10 rows, and moving east cells into the north strip remakes
       release 2.2's worst path.
     - high
     - Each side is sized from its own cells, hold repair and spares at
       the placer's density: an east strip of 200.16 um, a west strip of
       122.88 um, a band of 18 rows, channels of 5 rows and a south
       margin without rows. Moving a unit away from its side is ruled
       out as a fix.
     - The record's table of each side's sites and density at placement
       and routed (``make compact-sides``).
   * - CR-3
     - The partition's abstract blocks every layer that it uses over its
       whole outline, TopMetal1 included, so no top net crosses the
       column, and the lower partitions' nets pass the upper ones in an
       east strip with about a quarter fewer vertical tracks.
     - high
     - The demand across each cut line is taken from release 2.2's
       global route and set against the tracks of the new widths before
       the widths are fixed, and the floorplan is judged at global route
       with the congestion map.
     - The plan's table of demand and capacity per cut line and the
       record's, with the compact top's own demand (``make
       check-compact-cuts``); global route overflow of every trial
       before any detailed route.
   * - CR-4
     - Release 2.2's 1,051 hold buffers came mostly from repair before
       routing at 0.15 ns of margin, kept because routed repair could not
       fit buffers between the decap cells of the crowded east strip, and
       from the faster data edges of the 0.5 ns slew limit. A denser east
       side leaves routed repair even fewer sites.
     - medium
     - Hold repair is estimated at placement with the compact's own
       margin, slew limit and skew target and counted in the east side's
       area, decap follows the charge switched in a cycle, and the tree
       is balanced to 0.25 ns.
     - The record's hold buffers and area at placement, after the tree
       and routed beside releases 2.1 and 2.2, its skew figure, and hold
       slack at the fast corner, flat and per level.
   * - CR-5
     - Channels of 20 um are 5.29 rows, which puts the upper partitions
       off the row grid and their Metal3 pins 0.10 to 0.36 um off the
       top's tracks.
     - medium
     - Channels are whole rows, 18.9 um (5 rows).
     - The channel, grid and pin targets of ``make check-compact-layout``;
       sign-off's DRC and LVS.

Review of the single-port level buffers
---------------------------------------

The plan's section Single-port level buffers was reviewed before release
4.0 was built, against the requirements, the specification, release 2.2's
and 3.0's records, the level buffer's RTL, the locked partition and block
benches and the 256x48 macro's datasheet, LEF and Liberty, looking for
faults in normal operation, at errors and limits, and against the budgets.
Five faults were found and the plan was corrected for each. The slot grew
from 2,560 x 1,600 um to 2,600 x 1,625 um because the first area estimate
was wrong (MR-3). The runs named are those of release 4.0's record
(``runs/2026-12-23-release-4.0.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - MR-1
     - Reuse of the last read-out's odd half keyed on the address alone.
       After a macroblock cut short to one pair every base stays odd, so
       a lane read again 512 pairs later, or after a pause longer than
       the read delay, would take a stale first pair, and another lane
       would take the other scale's levels. Reuse limited to back-to-back
       read-outs instead lets macroblocks one idle edge apart cost 97
       reads and 97 writes in 193 edges, and the buffer grows by a word
       a macroblock.
     - high
     - The odd half is reused only on the lane last read, when the base
       is the held pair and no write of that pair came after its word was
       read. Otherwise the word is read again.
     - The new bench cases of the patch (odd bases with 0, 1, 2 and 207
       or more idle edges, the 188-edge boundary, a lane read again 512
       pairs later, lane changes between back-to-back read-outs) and the
       RTL's check that each reuse matches the rule's "continues", in
       every run.
   * - MR-2
     - At the partition's own ports, read-outs 192 edges apart at odd
       bases that do not continue each other, with a pair on every edge,
       need 97 + 96 accesses in 192 edges, so no buffer depth holds. The
       locked partition bench reads a pair 12 edges after it entered,
       while it may still wait in the buffer.
     - high
     - A read-out that reaches a pair still in the join register or the
       buffer takes it from there. The specification states a read-out
       rule as a narrowing of release 2.2's partition contract, the plan
       proves two entries a lane enough under it and shows that the top
       keeps it. The RTL asserts no overflow and no stale pair.
     - The proof in the plan, section Single-port level buffers; the
       assertions in every bench run on RTL; each locked run's peak
       occupancy and rule breaks in the record.
   * - MR-3
     - The first estimate put 15,000 um2 on flops that need about
       16,500 um2 before muxes and growth, and its core disagreed with
       its own sum, so the partition would land over 53%.
     - medium
     - The added cells are counted from their flops and the partition is
       sized in core rows from its own synthesized cells. The plan states
       the buffer depth that its area assumes, and the slot is 2,600 x
       1,625 um.
     - The project's utilization check at placement and routed; sign-off's
       goals on the outline, die width, height and aspect.
   * - MR-4
     - Hold at the 256x48's data and mask inputs is 25 to 50 ps more than
       at the two-port's, and its mask pins are live, so a launch flop
       beside the pins with the advance at 0.82 ns misses hold by about
       0.01 ns at the slow corner.
     - low
     - The level buffers' clock advance is derived again from the 256x48
       tables with the mask pins counted, and hold repair at their inputs
       is estimated at placement.
     - Hold at the slow and fast corners in sign-off; the SRAM advance per
       SRAM in the clock report.
   * - MR-5
     - The strips are about 240 um shorter than release 3.0's while the
       top's cells stay the same, so at release 3.0's widths the east
       strip loses about 15% of its area.
     - low
     - Each side is sized from its own cells and from the cut lines'
       demand before the widths are fixed, with the east strip at about
       235 um and the west side taken with the north band's west part.
     - The record's tables of each side's density and of demand and
       capacity per cut line.

Reset sequencing after a short high time
----------------------------------------

After release 4.0's layout, the reset sequencing was worked again at the
pins with a reset pin that falls soon after it rose, which the
specification allows since it sets no least time high. Three faults were
found, present in every release because every release shares the reset
and link units. They were mended in the RTL, and the plan's section
Clocks, resets and modes describes the mended design. The bench named is
the reset sequencing bench (the verification page, section Reset
sequencing).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RS-1
     - ``rst_core_n`` falls 4 to 31 ``clk_core`` edges after it rose. The
       timed reset looks at the one sample taken 32 edges earlier, which
       still holds the last reset's low level, so the core is reset at
       k+5 instead of k+37 and an allocation that the link takes in its
       last edges is never written.
     - high
     - The timed reset is taken from the synchronizer and all 32 samples
       of the history, so it asserts only after 33 low samples in a row.
     - ``reset_tb +test=core_fall_after_rise``, d from 4 to 64
   * - RS-2
     - ``rst_mux_n`` falls two ``clk_mux`` edges after it rose, with an
       allocation offered. The link enters reset on the 3rd edge after
       the fall, the edge on which it takes the allocation, so the
       allocation is lost and the next macroblock keeps the old drain.
     - high
     - The link's reset is taken from its synchronizer and the three
       history samples, so it asserts from the 6th to 8th edge after any
       fall.
     - ``reset_tb +test=link_fall_after_rise``, gaps of 0 to 24 edges
   * - RS-3
     - A core reset cuts the allocation handshake after the link has
       raised its request. The core's half is cleared and arms again only
       after it sees the request low, while the link waits for an
       acknowledge with the request high, so ``mux_alloc_ready`` stays 0
       until a link reset. With RS-1 mended this needs the acknowledge
       to come less than about 50 ns before edge k+37, so the rated
       clocks keep it away by margin alone.
     - high
     - The link's allocation half returns to idle on the first
       ``clk_mux`` edge that sees ``rst_core_n`` high again, by which
       time the core has written the allocation taken before
       ``mux_alloc_ready`` dropped and has been reset.
     - ``reset_tb +test=alloc_restart`` at the rated clocks and
       ``+test=alloc_restart_cut`` with ``clk_core`` at 3.5 ns, where the
       core's reset cuts the handshake
