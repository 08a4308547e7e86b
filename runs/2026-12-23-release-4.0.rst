Release 4.0: single-port level buffers in the second revision's slot, clean build and sign-off
==============================================================================================

Release 4.0 is release 3.0 with each lane's level buffer on one
single-port 256x48 SRAM (the plan, section Single-port level buffers), for
the new chip's second revision: a slot of at most 2,600 x 1,625 um at 1.6:1
and at most 79.5 mW at the typical corner, at 135 MHz with release 2.2's
function. Both levels are laid out afresh: the partition ``qte_trial_sp``
and the top ``qte_top_sp``.

The build machine of the development runs was replaced before this run,
so nothing of them was at hand. The repository was cloned at commit
62a381d into a new folder, its ``build/`` linked to an empty folder, and
``make signoff-4.0 THREADS=8 SIGNOFF_FLAGS=--record`` run, which builds every earlier
release's layout that release 3.0's top needs on the way, then release
3.0's top and hand-off, then release 4.0's stages.

Its first eight stages passed (``stages-62a381d.txt``), among them the
partition's whole run with ``--record``::

    SIGNOFF PASS qte_trial_sp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The top's whole run with ``--record`` started at 15:52 UTC. By 4,653 s it
had passed 20 of its checks (lock, size, design, placement, structure,
grid, antenna, parasitics, bench, electrical, corners, slack, crossings,
equiv, clocks, exceptions, constrained, sdc, macros and coverage, in that
order), and it was still running when this record was written, so its
verdict, the stages that follow it and the release bars of both levels
are not in this record. Most of that time went to three long steps of
sign-off's decks check, which compares the GDS with the database: each ran
on one core inside the sign-off process and held its other checks until
it ended, 37 minutes, then 36 minutes, then a third step that had run
for 4 hours 23 minutes at 21:35 UTC, when the process held 35.8 GB of
memory and the whole run had taken 5 hours 42 minutes without a verdict. (The process was read with a debugger to see
where it spent the time; nothing of it was changed.) Release
3.0's top, of about the same size, took 2,111 s for its whole run. The
partition's own run took 1,234 s, against 580 to 660 s for release 2.2's
partition.

The layouts of releases 1.0 to 3.0, rebuilt in the same build (``make
grade-layout eco-135`` in the same checkout while the top's sign-off ran,
which builds releases 2.0 and 2.1; the rest came with ``make signoff-4.0``),
equal the sums of release 2.2's and release 3.0's records byte for byte, 18
files of 18 (``earlier-layouts.txt``).

Commit 39ec2b6, after the run, lays out the top with release 3.0's
floorplan script itself in place of a copy of it that differed only in
comments and messages. In the development build the top's floorplan, DEF
and GDS from that commit equal the clean build's byte for byte.

The partition
-------------

The partition is sized from its own cells as the plan says (86 rows, core
2,228.16 x 325.08 um, die 2,237.76 x 332.64 um, against release 2.2's
2,556.96 x 378.00 um). Its two SRAMs stand side by side along the north
edge at the east end, unrotated, pins facing south. ``make
check-sp-layout``: 50.8% at the first placement and 52.2% routed (cells
236,351 um2 and SRAMs 141,700 um2 in a core of 724,330 um2), both under
53%; 1,978 flops on four chains, signals on Metal2 to Metal5.

``make check-sp-paths`` reports the level buffer's read and the path into
its SRAMs on their own at the slow corner:

.. list-table::
   :header-rows: 1

   * - Path
     - Slack or figure
   * - Read into the 96 capture registers, no cell between
     - +2.110 ns, each capture at most 89.3 um from its data pin (limit
       100 um)
   * - Read from the captures through the half select and forwarding
     - +2.294 ns (10 cells)
   * - Into the SRAMs' inputs, setup, lanes 0 and 1
     - +1.711 and +1.762 ns
   * - Into the SRAMs' inputs, hold at the slow corner, lanes 0 and 1
     - +0.507 and +0.551 ns
   * - SRAM clock advance, lanes 0 and 1, against the registers' mean
       arrival of 1.860 ns
     - 1.059 and 1.118 ns

The clock report (``flow/lp/clock_report.tcl``, the measure of release
2.2's record, whose registers' mean at the slow corner is 1.770 ns) puts
the two SRAMs' clocks 0.969 and 1.029 ns ahead, more than the 0.823 ns
that the 256x48's hold tables ask for and less than the 1.07 ns at which
the tree stage trims (the plan, section Level buffer timing). The path
check's mean is 0.09 ns later and puts lane 1 at 1.118 ns, above that
point; the path into that SRAM still has +1.762 ns of setup, which is
what bounds the advance from above. All 96 captures take D straight from
an SRAM.

The hold estimate at placement put no buffer at the SRAM inputs (21 in
the whole partition, 152 um2); routing left 55 (465 um2).

The top's floorplan
-------------------

The outline, strips and cut lines are the plan's (section Top outline):
die 2,599.68 x 1,621.62 um (1.6031:1, 5,416 sites by 429 rows), partitions
in one column in R0 at x = 151.20 um, channels of 18.90 um (five rows),
west strip 151.20 um and east strip 210.72 um. The floorplan checks below
ran in the development build of 39ec2b6, whose layouts equal the clean
build's (Tests and checks). ``make check-sp-top-layout`` passed every
target (slot, grid, channels, 840
partition pin shapes on the top's tracks, 440 queue cells in their fence,
3,641 flops on five chains, signals up to TopMetal1).

Each side's sites and cells without fill and decap (``make
sp-top-sides``), release 3.0's beside release 4.0's:

.. list-table::
   :header-rows: 1

   * - Side
     - Sites, 3.0 (um2)
     - Placed, 3.0
     - Routed, 3.0
     - Sites, 4.0 (um2)
     - Placed, 4.0
     - Routed, 4.0
   * - West strip
     - 161,890
     - 50.6%
     - 56.4%
     - 182,452
     - 54.3%
     - 59.9%
   * - East strip
     - 283,119
     - 44.6%
     - 51.5%
     - 265,022
     - 47.6%
     - 54.3%
   * - North, west half
     - 197,624
     - 49.8%
     - 55.4%
     - 156,895
     - 52.7%
     - 58.6%
   * - North, east half
     - 83,833
     - 53.4%
     - 65.4%
     - 80,864
     - 52.8%
     - 63.4%
   * - West side (west strip and north west half)
     - 359,514
     - 50.2%
     - 55.9%
     - 339,347
     - 53.6%
     - 59.3%
   * - East side (east strip and north east half)
     - 366,952
     - 46.6%
     - 54.7%
     - 345,886
     - 48.8%
     - 56.4%

Routing demand across the cut lines at global route (``make
check-sp-top-cuts``), release 3.0's against its own and release 4.0's
usable tracks, and release 4.0's own:

.. list-table::
   :header-rows: 1

   * - Cut line
     - Demand 3.0
     - Usable 3.0
     - Usable 4.0
     - Demand 4.0
     - Share 4.0
   * - East strip beside ``u_trial0`` to ``u_trial3``
     - 137, 338, 628, 451
     - 808
     - 850
     - 138, 547, 440, 417
     - 16%, 64%, 52%, 49%
   * - West strip beside ``u_trial0`` to ``u_trial3``
     - 128, 231, 324, 176
     - 496
     - 610
     - 142, 556, 203, 194
     - 23%, 91%, 33%, 32%
   * - Channels
     - 0
     - 83
     - 83
     - 0
     - 0%
   * - South margin
     - 1
     - 67
     - 67
     - 0
     - 0%
   * - North band under the SRAMs
     - 235
     - 393
     - 409
     - 273
     - 67%
   * - North strip, whole height
     - 210
     - 949
     - 966
     - 226
     - 23%

No cut line is over its tracks, but the demand moved: the west strip
beside ``u_trial1`` carries 556 of its 610 tracks (91%), where release
3.0's top carried 231, and the east strip beside ``u_trial2`` fell from
628 to 440; which nets moved was not traced. Global routing's final report shows no overflow
on any layer; the reroute after the repair at global route left 2 routing
cell edges 2 tracks over their adjusted capacity, with free tracks on
them, and the tightest area, at 116% of what detailed routing can fill,
lies at (2,376, 1,354) um, by the north-east corner of ``u_trial3``
where it meets the east strip.
Detailed routing left no violation.

.. image:: 2026-12-23-release-4.0/qte_top_sp_congestion.png
   :alt: Routing congestion of release 4.0's top at global route, grey under 50% to orange at 90 to 100% of each routing cell's capacity
   :width: 480

The picture is the viewer's routing heat map of the top's global route
(``make sp-top-congestion``, OpenROAD routing the groute DEF again with
the same layers and adjustments): no routing cell is over 100%, and 1,787
of its 19,585 cells are at 90 to 100%. It was made in the development
build of 39ec2b6, whose groute and routed layouts are those of the clean
build (above).

Before and after
----------------

Release 3.0's figures are from its clean run
(``runs/2026-12-23-release-3.0.rst``); its partition is release 2.2's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.0
     - Release 4.0
   * - Die
     - 2,880.00 x 1,799.28 um, 5.182 mm2
     - 2,599.68 x 1,621.62 um, 4.216 mm2 (-18.6%)
   * - Partition outline and utilization (sign-off)
     - 2,556.96 x 378.00 um, 52.35%
     - 2,237.76 x 332.64 um, 52.19%
   * - Partition SRAMs
     - two 2P 512x32, 301,300 um2
     - two 1P 256x48, 141,700 um2
   * - Power, partition alone, typical corner (sign-off)
     - 17.655 mW
     - 13.900 mW
   * - Power, block, typical corner (sign-off)
     - 90.417 mW
     - not measured yet (the top's sign-off run gives it)
   * - Setup slack, slow corner, partition (sign-off)
     - +0.695 ns
     - +1.055 ns
   * - Hold slack, fast corner, partition (sign-off)
     - +0.057 ns
     - +0.096 ns
   * - Setup and hold slack at the top, slow and fast corner, layout flow's
       timing on extracted parasitics (sign-off pending)
     - +0.810 and +0.062 ns (sign-off: the same)
     - +0.789 and +0.090 ns
   * - Flat timing with the partitions, func, setup slow and hold fast
     - +0.697 and +0.059 ns
     - +0.789 and +0.071 ns, development build
   * - SRAM clock advance, routed, slow (``u_complexity``, ``u_rate``, ``u_weight``)
     - 0.873, 0.928, 0.914 ns
     - 0.948, 0.897, 0.932 ns, no trim needed
   * - Level buffer SRAMs' clock advance, routed, slow (clock report)
     - 0.939, 0.903 ns
     - 0.969, 1.029 ns
   * - Hold buffers at the top: estimate at placement, and routed
     - 13 to 3,770 (the skew target on every pair), 302 (3,246 um2)
     - 151 (1,210 um2) at the expected skew, 3,732 at the whole target;
       249 routed (2,426 um2)
   * - Hold buffers in the partition
     - 46 cells, 334 um2
     - 55 cells, 465 um2
   * - Decap cells at the top
     - 6,491 (77,395 um2)
     - 5,759 (68,229 um2)
   * - Standard cells without fill and decap, partition and top
     - 11,495 (192,671 um2) and 20,488 (401,465 um2)
     - 13,561 (236,351 um2) and 20,611 (396,341 um2)
   * - Clock tree buffers, tie cells, slew and fanout buffers at the top
     - 906, 873, 2,194
     - 840, 883, 1,563
   * - Static IR drop, partition
     - 0.035%
     - 0.034%
   * - Mutants caught, partition (all, control)
     - 29 of 30, 19 of 20 (release 2.2's draw)
     - 30 of 30, 20 of 20, drawn again


.. image:: 2026-12-23-release-4.0/qte_top_sp.png
   :alt: Release 4.0's routed top with its four partitions
   :width: 480

.. image:: 2026-12-23-release-4.0/qte_top_sp_clock.png
   :alt: Release 4.0's top, clock tree cells and wires alone
   :width: 480

.. image:: 2026-12-23-release-4.0/qte_trial_sp.png
   :alt: Release 4.0's routed partition, the two 256x48 SRAMs at the north-east
   :width: 480

.. image:: 2026-12-23-release-4.0/qte_trial_sp_clock.png
   :alt: Release 4.0's partition, clock tree cells and wires alone
   :width: 480

The pictures are ``make sp-top-layout``'s, ``make sp-partition``'s and
``make sp-top-congestion``'s, reduced to 800 pixels across and 64 colours
with ImageMagick's ``convert`` for this record.

The level buffers in the locked runs
------------------------------------

Every run prints each level buffer's peak occupancy per lane (of two
entries), its read-outs, the odd bases read again, the held halves reused,
the read-out rule's breaks at the ``rd_`` pins and stale pairs. These
runs are the development build's of 39ec2b6 (Tests and checks). In the
twelve runs of the block's bench (``make sp-bench``) no partition broke
the rule, the peak was 1 of 2, and no pair was stale. In the locked
partition bench's seven runs on the RTL (``make sp-partition-bench``) the
protocol run, which draws read-outs at any base and lane 192 edges apart,
broke the rule twice and reached 2 of 2 entries on lane 1, and every run
passed with no stale pair and no overflow; the other runs peaked at 1. The
synthesized and routed netlists pass the same seven runs; they hold no
counts. The patch's cases (``make sp-cases``) passed all nine runs, and
the breaks that a counter at the pins found equal the level buffer's own
(4 of 4 in ``sp_rule``, 0 elsewhere).

Tests and checks
----------------

In the clean run, before the top's sign-off: the partition's whole
recorded run (``qte_trial_sp.txt``), with its bench (13 items) and
gate-level (20 items) checks on the benches that its configuration names,
equivalence of the netlist with release 4.0's RTL, 30 of 30 mutants of a
new draw caught (20 of 20 control), lines 99.1% and branches 98.2% by all
benches; the partition's layout check and path table (above); and
release 3.0's hand-off, whose pins release 4.0's are held to.

The rest of release 4.0's own checks come after the top's sign-off in
``make signoff-4.0``. They were run in the development build of 39ec2b6,
whose partition and top (floorplan, placement, tree, global route, route,
DEF and GDS) equal the clean build's byte for byte, while the clean run's
top sign-off went on; each passed (``checks.txt``), the pin check at its second run:

* ``make check-sp-top-layout``, ``check-sp-top-paths``,
  ``check-sp-top-cuts``, ``sp-top-sides`` and ``sp-top-congestion``: the
  floorplan targets, the path table, the cut lines, the sides and the
  congestion map above;
* ``make sp-handoff`` and ``make check-sp-handoff-timing``: the hand-off
  views, and their timing against the project's constraints;
* ``make check-sp-top-pins`` failed there first, because the development
  build had no release 3.0 hand-off to compare with (``PINS missing``), as
  it must; after ``make compact-handoff`` in that build it passed: all 262
  pins keep release 3.0's edges, layers, order and shapes, moved by up to
  147.84 um on the west and east edges, 280.32 um on the north and 270.72
  um on the south;
* ``make sp-bench`` (12 of 12 runs), ``make sp-partition-bench`` (21 of
  21: seven runs on each of the RTL and both netlists) and ``make
  sp-cases`` (9 of 9), with the counts above;
* ``make check-sp-rtl-identity`` and ``make check-sp-top-rtl``: the IHP
  and sky130 builds read the same RTL, and the top's files equal release
  2.2's byte for byte;
* ``make check-sp-ports``: port traces of the sky130 reference, the
  synthesized netlists and both routed netlists equal release 2.2's
  patched RTL in all 24 runs;
* ``make check-sp-own``: four-state runs of the RTL, both IHP netlists,
  the sky130 reference and the layout; scan shift through all 25 chains
  (1,978 flops in the partition, 3,641 at the top); flat timing of the top
  with its partitions at the slow and fast corners in both modes (func
  setup +0.789 ns slow, hold +0.071 ns fast; shift +21.339 and +0.071 ns);
  the stricter antenna check of both GDS (0 violations); the cell classes
  of both levels (above);
* ``make sp-cells`` and ``make sp-selftests``: cells by unit beside
  releases 2.2 and 3.0 (below), and the tables' self-tests.

``make sp-power``, ``make sp-power-units`` and ``make sp-clock-report``
need the top's sign-off activity and have not run. The partition's half
of the clock report was run by hand in the clean build on the partition's
sign-off activity (above).

Cells by unit (``make sp-cells``, development build): the level buffer grows from 216 cells
and 88 registers to 2,017 and 529 at synthesis (5,457 to 39,057 um2), and
to 2,527 cells placed; the lanes and the scale table are within 0.5% of
release 2.2's. At the top every unit is within 2% of release 3.0's placed
cells, and the whole top's placed logic is 17,196 cells against 17,341.

CI (``.ci/run``) from a fresh clone of 62a381d with an empty HOME passed
33 steps of 33 in 2,070 s with the partition's sign-off sharing the cores,
and from a fresh clone of 39ec2b6 in 1,896 s with the top's sign-off
sharing them, over the 20 minutes that CI may take. CI now copies the
sources first and then runs four lanes of sign-off runs and one of make
steps side by side: from a fresh clone of ea808dc with an empty HOME it
passed 33 of 33 in 1,017 s, with the top's sign-off on one core. A first
version with three lanes of sign-off runs (f371c86) took 1,215 s. From a
fresh clone of 468e4b7, after the documents' commits, with an empty HOME:
33 of 33 in 996 s, the top's sign-off again on one core.


What was not checked or failed
------------------------------

* The top's whole recorded run had not ended when this record was
  written; SIGNOFF PASS on ``qte_top_sp``, the slot and power goals, and
  the top's DRC, LVS, IR drop, power and mutants are not judged here.
  The stages of ``make signoff-4.0`` after it (hand-off, pins, benches,
  port traces, own checks, power, clock report) have not run in the clean
  build; all but the pins and the power ran in the development build, as
  said above. ``make sp-release`` has not run.
* ``make check-sp-top-pins`` passed only in the development build.

* ``make signoff`` of every configuration in one run was not done, and the
  whole sign-off runs and own checks of releases 1.0 to 3.0 were not
  repeated for release 4.0. Their layouts were rebuilt in this build and
  equal their records, and none of their inputs changed.
* The top's hold estimate at placement, 151 buffers at the skew that the
  tree is expected to leave, is under the 249 that routing took.
* The west strip beside ``u_trial1`` carries 91% of its usable tracks at
  global route, the highest share of any cut line in releases 3.0 and
  4.0, where the plan's estimate from release 3.0's demand was 38%.
* The partition's level buffer SRAM on lane 1 leads the registers' mean
  by 1.118 ns in the path check's measure, above the 1.07 ns at which the
  tree stage trims; the clock report's measure gives 1.029 ns. The path
  check's own floor is 0.8 ns, under the 0.823 ns that the plan derives;
  both SRAMs lead by more than either.
* The partition takes 86 rows, against the 80 to 82 of the design review's
  estimate (finding MR-3), because the level buffer's forwarding register
  and second buffer entry add flops; it is still at 52.2% routed.
* The east strip is 210.72 um, not the plan's estimate of 235 um, because
  the west side would have been at 59.3% at placement with it
  (development trial A).
* Two behaviours of the level buffer that the plan asks for, forwarding
  from the join register and dropping pending state at a core reset, are
  not told apart from faulty copies by any bench within the partition
  contract; both stand in ``tb/pending``.
* The project's older flat timing script reads no view of the 256x48 and
  leaves such SRAMs untimed without a message; release 4.0's flat timing
  uses its own script, which fails a corner where an SRAM has no view.
* The duplicate finder lists release 4.0's side report, outline check and
  the partition floorplan's opening steps as extended copies of release
  3.0's and release 1.0's scripts, which stay unedited because those
  releases build from them, and a few lines that release 4.0's table
  scripts share among themselves (``checks/unit_cells.py``,
  ``checks/sram_power.py``, ``flow/trial_sp/synth_units.py``).
* Metal density was not checked, and the SRAMs are black boxes to
  sign-off, as in every release.

