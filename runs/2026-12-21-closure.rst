Closure of the layout: parasitics by corner, decap, antennas, cell growth
=========================================================================

Before the clean release run we changed four things in the layout flow and
judged each on layouts in a scratch build folder (``-D build=`` of the
sign-off configurations), with sign-off's layout, timing and decks groups
run on their own. The last of these layouts, from the flow of commit
7e518c5, is the one that the clean run rebuilt bit for bit (its netlists
are identical), so its figures below are also the release's.

Parasitics by corner
--------------------

The flow extracted once with the kit's rules and timed both corners on
those nominal values, while sign-off scales the capacitance by 1.12 at the
slow corner and 0.88 at the fast one. We gave every stage's wire estimates
the same spread, wrote one SPEF a corner, wrote each of the partition's
timing views from its own corner's SPEF, and made flat timing read them.

That alone did not close the gap to sign-off. Two more causes showed up in
the reports:

* The flat check read the kit's Liberty of the cells (revision 0.1.4),
  while layout and sign-off read the flow platform's copy (revision
  0.1.3). Their pin capacitances differ, and the clock tree's arrivals with
  them, by 24 to 46 ps. The check now reads the platform's copy.
* The router's extractor gives 4 to 6% more wire capacitance than OpenRCX
  with the same rules (median net ratio 0.94 on the partition, 0.95 on the
  top). The final parasitics now come from OpenRCX, in OpenROAD, on the
  final DEF, as sign-off extracts them.

Flat timing of the top with its partitions' netlists, ``func`` mode, on
the layout of 12:19 that the earlier sign-off judged (flow of a048cc5,
runs/2026-12-21-signoff.rst) and then on the
release layout:

.. list-table::
   :header-rows: 1

   * - Parasitics and Liberty
     - Setup, slow (ns)
     - Hold, fast (ns)
   * - 12:19 layout, nominal SPEF for both corners, kit's Liberty
     - +1.385
     - +0.072
   * - same, per-corner SPEF from the router's extractor, kit's Liberty
     - +1.283
     - +0.044
   * - same, per-corner SPEF, platform Liberty
     - +1.509
     - +0.069
   * - sign-off of the 12:19 layout (top, partition)
     - +1.492, +1.711
     - +0.086, +0.073
   * - layout of 3e1bded's flow (no pin diodes, hold padded only where
       short), sign-off's timing group, top
     - +1.137
     - +0.053
   * - release layout, per-corner SPEF from OpenRCX, platform Liberty
     - +1.248
     - +0.049
   * - sign-off of the release layout (top, partition)
     - +1.2469, +1.6133
     - +0.0300, +0.0796

On the release layout the flow's extraction stage reads the top at +1.247
and +0.027 ns and the partition at +1.613 and +0.080 ns, and a session from
the hand-off folder alone reads the top at +1.247 and +0.029 ns, so the
flow and sign-off now agree to 3 ps. Flat timing still differs in hold
(+0.049 against +0.030 ns). Its worst hold path is a scan input
(``scan_in[19]`` to ``u_rate.quant_q[34]``), whose budget counts from the
mean clock arrival at the registers. Flat, that mean also takes in the
partitions' 6,104 registers behind their own clock trees, while sign-off
times the top on the partitions' views and takes the mean over the top's
registers alone, so the two count the budget from different points.

Hold at the fast corner is thin at the top (+0.030 ns) and comes from the
scan inputs. The router repairs hold to 0.1 ns with its own extraction and
its own choice of the reference register for port budgets, and on this
path both differ from sign-off's. The slack is positive in both modes at
all three corners.

Decap cells
-----------

The route stage now fills the free rows with ``sg13g2_decap_8`` and
``sg13g2_decap_4`` before detailed routing and keeps one in four along
each row (the plan, section Decap cells). Fill cells go in after routing as
before.

.. list-table::
   :header-rows: 1

   * - Level
     - Decap cells
     - Area (um2)
     - Capacitance, typical corner
   * - partition
     - 8,272 (7,779 of 8 sites, 493 of 4)
     - 102,378
     - 285 pF
   * - top, own
     - 14,109 (13,281 of 8 sites, 828 of 4)
     - 174,689
     - 486 pF

The capacitance is the cell count times 35.5 fF and 17.9 fF, as
``checks/decap_capacitance.py`` measures the two cells. The partition's
sign-off of the layout, timing and decks groups passed with them in place
(DRC and LVS clean, IR drop 0.031%, 15.95 mW). Its DRC deck finished
897 s into that run, against 608 s into the earlier whole run without
decap.

Antennas across the partition edge
----------------------------------

The top placed 832 diodes beside the partitions' pins because its flow
took the partition's abstract to have no antenna figures. It has them: the
router's abstract gives each input the gate area behind it and the largest
cumulative ratio already built up inside, each output its driver's
diffusion area, and both the partial metal and cut areas per layer. The
figures were summed again from the partition's database and agree on 208
of 210 pins; the other two (``clk_core`` and ``scan_en``) list a running
total per layer whose last entry agrees. The router reads them without
warning, so its own antenna repair at global route now covers the nets
across the partitions' edges, and the 832 diodes are gone.

The stricter antenna check (``make check-antenna``, doc/verification.rst)
finds no violation in the partition's GDS or in the merged top's, before
and after the change. To see how close the nets come to the limit, its
deck was run once more with the limits halved: the worst metal ratio is
199.7 at the top (in the top's cells west of the partition column) and
196.6 inside a partition, under the limit of 200, and no via ratio reaches
10.

.. list-table::
   :header-rows: 1

   * - Top layout
     - Antenna diodes
     - Stricter check
   * - 12:19, with diodes at the partitions' pins
     - 834 (832 at the pins)
     - 0 violations
   * - release, router's repair only
     - 9
     - 0 violations

Cell growth by class
--------------------

``make cell-classes`` sorts every placed cell of a level's final database
by where it came from. The top grew 38% over synthesis on the 12:19
layout. Two classes had a local cause, the 832 diodes above and the hold
buffers: hold repair also padded ends that already met its 0.1 ns margin,
which put about 300 buffers on partition outputs with 0.34 ns of hold in
hand. Hold repair now pads only ends short of the margin.

.. list-table::
   :header-rows: 1

   * - Class
     - Top, 12:19
     - Top, release
     - Partition, 12:19
     - Partition, release
   * - logic from synthesis, resized logic, clock gates
     - 12,605
     - 12,667
     - 8,730
     - 8,904
   * - clock tree buffers
     - 693
     - 697
     - 299
     - 290
   * - placement and setup buffers, rebuilt logic
     - 2,842
     - 2,899
     - 1,304
     - 1,159
   * - slew, load and fanout buffers
     - 296
     - 415
     - 152
     - 171
   * - hold buffers
     - 629
     - 269
     - 6
     - 81
   * - port buffers
     - 254
     - 251
     - 207
     - 205
   * - tie cells
     - 428
     - 428
     - 530
     - 530
   * - antenna diodes
     - 834
     - 9
     - 29
     - 29
   * - placed, without fill and decap
     - 18,581
     - 17,635
     - 11,257
     - 11,369
   * - synthesis
     - 13,444
     - 13,444
     - 9,107
     - 9,107

The release top places 17,635 cells of its own (+31% over synthesis) and
each partition 11,369 (+25%), 63,111 in the block. About half the area
growth is scan flops, which the floorplan budgets for. Buffer counts swing
by about 200 cells at the top between placements that differ only in the
placer's seed, so single differences smaller than that mean little.

Two more causes were found and left alone:

* Placement repair gives every constant SRAM pin its own tie cell, 528 in
  the partition and 426 at the top, each about 25 um below its pin (at the
  top 349 of them in the north-east corner, under the rate SRAMs). Sharing one tie among up to eight neighbouring
  pins saved 436 per partition and 305 at the top in a trial, but the
  shared nets must then be kept from later repair, and that layout was not
  signed off.
* The fanout limit of 8, which sign-off applies to every net, puts trees
  of buffers on ``scan_en`` (298 in the partition, 696 at the top) and on
  the tie-high that holds the reset pin of every flop without a reset
  (273 and 579). These can only be trimmed, not avoided.

The broadcast from the west strip to the four partitions has no added
repeaters: synthesis registers one copy for each partition, and the wire
from the west strip to each partition's pins meets timing unbuffered.

Not checked here
----------------

The tie sharing above was not signed off. The hold padding change was tried
on three placer seeds at the top, but the release uses one. The clean run's
own record gives the whole sign-offs (runs/2026-12-21-release.rst).
