Release 3.0: compact derivative of the 135 MHz part, clean build and sign-off
==============================================================================

Release 3.0 is release 2.2 in the new chip's slot of at most 2,880 x
1,800 um: release 2.2's synthesized top laid out again in a die of
2,880.00 x 1,799.28 um, on release 2.2's partition as built. We cloned the
repository at commit 472ee5c into a new folder, linked its ``build/`` to an
empty folder and ran ``make signoff-3.0 THREADS=8``, which builds every
earlier release's layout that release 2.2 needs on the way. The same
checkout was fast-forwarded twice while the floorplan was still being
fixed (below), and the run that this record describes is ``make
signoff-3.0 THREADS=8`` at commit 9314aa8, on the same build. Its 20 stages
all passed (``stages-9314aa8.txt``), and the whole runs with ``--record``
gave::

    SIGNOFF PASS qte_trial_lp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS qte_top_compact: 30 passed; not applicable: frozen, rebuilt, faults, record

The goals on ``die_width_um`` (2,880 at most), ``die_height_um`` (1,800 at
most), ``die_aspect`` (1.595 to 1.605) and ``power_mw`` (94.9 at most) are
among those passed: 2,880.00 um, 1,799.28 um, 1.6006 and 90.417 mW. Then
``make compact-release THREADS=8`` ran the release bars on the same build
(``qte_top_compact.release.txt``)::

    SIGNOFF PASS qte_top_compact: 31 passed; not applicable: frozen, rebuilt, faults

As in the earlier releases' release runs, the release run's DRC left out
the kit's extra rules, as sign-off does in a release run of over 10,000
cells (the whole run above ran them), and no density was checked. The
release bars took 1,697 s.

The partition's views in the build equal the sums of release 2.2's clean
build (``make check-compact-partition``, ``partition.sha256``), and the
DEF and GDS of releases 1.0, 1.1, 2.0, 2.1 and 2.2, rebuilt in the same
build (``make grade-layout eco-135`` after the run), equal release 2.2's
record (``earlier-layouts.txt``).

Two earlier attempts on this build did not finish. At 472ee5c the run was
stopped during the top's sign-off, after its first six stages had passed,
because the development build had just shown the reciprocal SRAM's clock
advance at 0.759 ns, under the plan's 0.82 ns. At e74b947 the top's
sign-off failed electrical on two pins at 3.01 ns of slew (limit 2.507 ns)
and the run was stopped after its next six stages (``stages-e74b947.txt``);
the cause and fix are below.

The floorplan
-------------

The outline, the sides and the cut lines are those of the plan, section
Compact derivative of the 135 MHz part. Each side's sites and cells
without fill and decap, from ``make compact-sides`` (north is split at the
die's middle; release 2.2's south margin had rows, the compact's has
none):

.. list-table::
   :header-rows: 1

   * - Side
     - Sites, 2.2 (um2)
     - Placed, 2.2
     - Routed, 2.2
     - Sites, 3.0 (um2)
     - Placed, 3.0
     - Routed, 3.0
   * - West strip
     - 299,710
     - 39.3%
     - 42.7%
     - 161,890
     - 50.6%
     - 56.4%
   * - East strip
     - 399,284
     - 24.5%
     - 27.9%
     - 283,119
     - 44.6%
     - 51.5%
   * - North, west half
     - 226,945
     - 33.6%
     - 36.7%
     - 197,624
     - 49.8%
     - 55.4%
   * - North, east half
     - 94,385
     - 58.7%
     - 70.6%
     - 83,833
     - 53.4%
     - 65.4%
   * - South margin
     - 48,263
     - 8.9%
     - 10.1%
     - none
     - none
     - none

Routing demand across the cut lines (``make check-compact-cuts``): release
2.2's global route against the compact tracks, and the compact top's own
global route.

.. list-table::
   :header-rows: 1

   * - Cut line
     - Demand 2.2
     - Usable tracks 2.2
     - Usable tracks 3.0
     - Demand 3.0
     - Share 3.0
   * - East strip beside ``u_trial0`` to ``u_trial3``
     - 121, 231, 379, 291
     - 1,050
     - 808
     - 137, 338, 628, 451
     - 17%, 42%, 78%, 56%
   * - West strip beside ``u_trial0`` to ``u_trial3``
     - 323, 193, 235, 180
     - 808
     - 496
     - 128, 231, 324, 176
     - 26%, 47%, 65%, 35%
   * - Channels
     - 0 to 1
     - 166
     - 83
     - 0
     - 0%
   * - South margin
     - 2
     - 183
     - 67
     - 1
     - 2%
   * - North band under the SRAMs
     - 274
     - 409
     - 393
     - 235
     - 60%
   * - North strip, mid-column
     - 270
     - 966
     - 949
     - 210
     - 22%

The compact top's demand moved from the west strip's south end to its
middle and grew beside ``u_trial2`` in the east strip, where the queue's
fence and the rate controller sit, but no line comes near its tracks.
Global routing ended with 8 tracks of overflow on 8 routing-cell edges,
the tightest near x = 2,000 um at the foot of the band under the SRAMs,
and detailed routing left no violation. The congestion pictures below are the
viewer's routing heat map of each top's global route (``make
compact-congestion``, OpenROAD routing the groute DEF again with the same
layers and adjustments): no routing cell is over 100% in either, and
1,341 of the compact top's 19,924 cells outside the macros are at 90 to
100%, mostly in the band under the SRAMs.

.. image:: 2026-12-23-release-3.0/qte_top_compact_congestion.png
   :alt: Routing congestion of the compact top at global route, grey under 50% to orange at 90 to 100% of each routing cell's capacity
   :width: 480

.. image:: 2026-12-23-release-3.0/qte_top_lp_congestion.png
   :alt: Routing congestion of release 2.2's top at global route, same colours
   :width: 480

What the trials showed
~~~~~~~~~~~~~~~~~~~~~~

Every trial was judged at placement and global route before any detailed
route (``runs/README.rst``, rows of release 3.0). Without a fence the
placer already put the queue in the east strip. Fences as wide as the
strip overflowed global routing by 1,227 to 4,522 tracks at the fence's
edge, since the placer keeps other cells out of a fence and every wire from
below had to cross it. A fence 110 um wide with a 75 um corridor beside it
routed with 8 tracks of overflow. Raising it from 900 to 1,500 um to 1,050
to 1,650 um, beside the SRAM data registers, took the decoder's write into
the queue from +0.34 to +1.83 ns at the route stage (+1.73 ns on the final
layout). On the routed top the queue's read into
the rate controller's SRAM data registers, the worst path of releases 2.0
to 2.2 at +0.766 ns, is +1.07 ns (a timing query of those paths at the slow
corner on the development build, whose DEF and GDS equal the clean
build's). The top's worst path is now the
complexity SRAM's read into its sums, +0.810 ns.

The electrical failure at e74b947
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis tied the reset pins of 3,001 flops without a reset to one tie
cell, and the tree stage's setup repair had buffered that constant across
the die. A 2.3 mm branch of it, a buf_2 in the east strip driving two
buf_1 in the north band, came out at 3.01 ns of slew at the slow corner in
sign-off's timing. The flow's own timer takes the net as a constant and
reported 1.72 ns at that pin and no violation, so no repair saw it. The
floorplan now gives every tied pin its own tie cell before placement
(``repair_tie_fanout``). The routed top has 873 tie cells of at most eight
pins each, and no buffer or inverter takes a constant except the spare
cells' tied inputs. Sign-off's electrical check passes (19 of 19), and
setup slack rose from +0.539 to +0.810 ns.

Before and after
----------------

Release 2.2's figures are from its clean run (``runs/2026-12-23-release-2.2.rst``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.2
     - Release 3.0
   * - Die
     - 3,017.28 x 1,886.22 um, 5.691 mm2
     - 2,880.00 x 1,799.28 um, 5.182 mm2 (-8.9%)
   * - Power, block, typical corner (sign-off)
     - 89.871 mW
     - 90.417 mW
   * - Power, block, slow corner (project's script)
     - 73.76 mW
     - 74.21 mW
   * - Block with each instance's own activity, typical and slow
     - 90.50 and 74.33 mW
     - 91.02 and 74.78 mW
   * - Top's own cells by class, typical: registers, clock, combinational
       and physical, SRAMs
     - 9.257, 4.873, 1.348, 3.772 mW (19.250)
     - 9.261, 4.862, 1.898, 3.775 mW (19.796)
   * - Setup slack, slow, typical, fast (top)
     - +0.766, +1.825, +2.370 ns
     - +0.810, +1.931, +2.429 ns
   * - Hold slack, slow, typical, fast (top)
     - +0.359, +0.227, +0.090 ns
     - +0.266, +0.151, +0.062 ns
   * - Flat timing with the partitions, func, setup slow and hold fast
     - +0.621 and +0.072 ns
     - +0.697 and +0.059 ns
   * - Clock skew at the top's registers (sign-off)
     - 0.342 ns
     - 0.226 ns
   * - ``clk_core`` insertion delay at the top's registers, slow, typical, fast
     - 2.909, 1.822, 1.213 ns
     - 3.067, 1.913, 1.270 ns
   * - SRAM clock advance, routed, slow (``u_complexity``, ``u_rate``, ``u_weight``)
     - 0.918, 0.856, 0.877 ns
     - 0.873, 0.928, 0.914 ns
   * - Hold buffers at placement (estimate: margin alone, skew target added)
     - not estimated
     - 13 (94 um2) to 3,770 (58,894 um2)
   * - Hold buffers after the tree, and routed (release 2.1: 316, 3,438 um2)
     - 739, and 1,051 (10,210 um2)
     - 237 (2,660 um2), and 302 (3,246 um2)
   * - Decap cells
     - 13,385 (165,025 um2)
     - 6,491 (77,395 um2), about 215 pF
   * - Standard cells without fill and decap
     - 20,916 (394,331 um2)
     - 20,488 (401,465 um2)
   * - Clock tree buffers, tie cells, slew and fanout buffers
     - 842, 428, 1,907
     - 906, 873, 2,194
   * - Static IR drop at the top (sign-off, worse rail)
     - 0.059%
     - 0.136%
   * - Mutants caught, top (all, control)
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20, the same draw

The power rose 0.55 mW, mostly in the top's combinational cells (+0.55 mW):
the strips are narrower, so more repeaters drive the same nets between
them at the 0.5 ns slew limit. Clock power fell slightly although the tree
is balanced to 0.226 ns of skew instead of 0.342 ns. The insertion delay
grew 0.16 ns at the slow corner, because the tighter balance delays the
earlier branches. By unit (``power.txt``) the largest moves are
``u_config`` (0.604 to 0.718 mW) and ``u_output``, ``u_input``,
``u_east_config``, ``u_link``, ``u_reset`` and the spare cells together
(3.626 to 3.977 mW).

.. image:: 2026-12-23-release-3.0/qte_top_compact.png
   :alt: Release 3.0's routed top with its four partitions
   :width: 480

.. image:: 2026-12-23-release-3.0/qte_top_compact_clock.png
   :alt: Release 3.0's top, clock tree cells and wires alone
   :width: 480

The pictures are ``make compact-layout``'s and ``make
compact-congestion``'s, reduced to 800 pixels across and 64 colours with
ImageMagick's ``convert`` for this record.

Tests and checks
----------------

``make signoff-3.0`` ran release 2.1's bench with the bench part of
release 2.1's patch on release 2.2's patched RTL (12 runs, ``make
lp-bench``), the hand-off views and their timing check (0.5 ps at most
between the hand-off constraints and the project's), port traces of the
sky130 reference, the synthesized netlists and the compact top's routed
netlist against release 2.2's patched RTL in the 12 runs of the design
file and the 12 misaddressed-allocation runs, the partition's sums, the
pins against release 2.2's hand-off, four-state simulation, scan shift
through all 25 chains, flat timing at the slow and fast corners in both
modes, the stricter antenna check of both GDS (0 violations), the placed
cells by class, the floorplan, scan, outline, grid, pin and fence targets
at placement and routed, the plan's path table, the cut lines, the sides,
the congestion maps and the power at both corners with each instance's
activity. The verdict lines are in ``checks.txt``. The hold estimate at
placement is ``make compact-place``'s.

CI (``.ci/run``) from a fresh clone of 9314aa8 with an unset HOME passed
26 steps of 26 in 1,057 s, with the clean run's sign-off sharing the cores,
and again from a fresh clone of 5720376, after the documents' commits, with
an empty HOME: 26 of 26 in 870 s.

What was not checked or failed
------------------------------

* ``make signoff`` of every configuration in one run was not done, and the
  whole sign-off runs and own checks of releases 1.0 to 2.2 were not
  repeated for release 3.0. Their layouts were rebuilt in this build and
  equal their records, and none of their inputs changed; release 2.2's
  partition had its whole run in this build (29 passed).
* The first two clean attempts failed or were stopped, as described
  above; only the third is the release's.
* The SRAM clock advance is set by the tree stage's aim, which routing
  moves by 0.07 to 0.18 ns per SRAM in this outline. The routed values sit
  inside 0.82 to 0.97 ns, but by 0.05 ns at the low end; a routed trim
  stage was not built.
* The hold estimate at placement brackets the routed count widely (13 to
  3,770 against 302), because the skew target is added to every register
  pair there.
* The top's worst hold slack is +0.062 ns at the fast corner (+0.059 ns
  flat), into the complexity SRAM's inputs, below release 2.2's +0.090 ns.
* Static IR drop at the top is 0.136%, more than release 2.2's 0.059%,
  with half the decap; both are far under the 1.5% limit.
* The congestion pictures come from OpenROAD's global route of the groute
  DEF, not from the router's own run, whose database OpenROAD cannot read.
* The duplicate finder lists the compact floorplan's opening steps
  (outline, tracks, partitions, SRAMs) as repeats of the released
  floorplans, which stay as they are because earlier releases build from
  them, five boilerplate make rules, the set-up lines of the congestion
  map (as in the layout check) and the report loop of the pin order check
  (as in the hand-off pin check), which has a different comparison.
* Metal density was not checked, and the SRAMs are black boxes to
  sign-off, as in every release.
