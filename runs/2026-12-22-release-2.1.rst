Release 2.1: metal-only ECO on release 2.0's top, clean build and sign-off
===========================================================================

Release 2.1 sets ``out_error_flags[4]`` for an allocation for channel 12 to
15 on the north link. It was first built in the development build, then
rebuilt from a clean checkout in two steps on one build folder. We cloned
the repository at commit 4efcd2d into a new folder, linked its ``build/``
to an empty folder and ran ``make signoff THREADS=8``, which built and
signed off releases 2.0, 1.0 and 1.1 (five configurations) in 12,920 s,
every one of its 37 stages passing::

    SIGNOFF PASS qte_trial_135: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS qte_top_135: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS qte_trial: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS qte_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS qte_top_eco: 31 passed; not applicable: rebuilt, faults, record

Their rows of ``runs/signoff.csv`` came out unchanged, and the DEF and GDS
of all five routed layouts equal the sums in release 2.0's record. The
commits from 4efcd2d to 269c299 add release 2.1's files, include them from
the Makefile and append its stages. No input of the earlier stages'
content digests changed, and in the development build ``make
grade-layout`` rebuilt nothing after these edits; ``make -n`` gave the
same commands for ``signoff-2.0`` and fifteen other targets of releases
1.0 to 2.0, though not for every earlier stage. We then fast-forwarded the same checkout to 269c299 and
ran ``make signoff-2.1 THREADS=8``, release 2.1's stages of ``make
signoff``, on the same build. The whole run of the ECO's top with
``--record`` gave::

    SIGNOFF PASS qte_top_135_eco: 31 passed; not applicable: rebuilt, faults, record

Then ``make eco-135-release THREADS=8`` ran the release bars on the same
build, compared with the rows just recorded::

    SIGNOFF PASS qte_top_135_eco: 32 passed; not applicable: rebuilt, faults

As in release 2.0's release runs, its DRC left out the kit's extra rules,
which sign-off does in a release run of over 10,000 cells (the whole run
ran them), and no density was checked (``qte_top_135_eco.release.txt``).
``make signoff`` from a clean checkout of 269c299 in one go, with all six
configurations, was not run: it takes about 4.6 hours on this machine.

The change
----------

Four spare cells of the top carry the change, and no cell was added,
removed, moved or resized (sign-off's figures ``cells_added`` to
``cells_moved`` are 0, ``nets_rerouted`` is 11).

.. list-table::
   :header-rows: 1

   * - Spare cell
     - Type
     - Use
   * - ``spare_10_mux2``
     - MUX2
     - ``alloc_go`` when the channel is 12 to 15, beside the rate controller
   * - ``spare_03_buf_1``, ``spare_09_buf_1``
     - BUF
     - repeaters along the north band
   * - ``spare_08_mux2``
     - MUX2
     - 1 into flag 4's register when the event is high, else the old next
       state

The new nets run on Metal3 along the north band with Metal2 jogs, routed
in a scratch session that held every other net as special wiring and kept
new wires 1 um from clock wires (design review, finding ER-1). Five masks
change: Metal1, Via1, Metal2, Via2 and Metal3. Metal1 and Via1 change only
at the reconnected pins, since every cell pin is on Metal1. Metal2 is the
lowest layer that carries a wire over the rows, and it runs north to south,
so Metal3 and Via2 are needed for the 1.5 mm along the band. Sign-off's
frozen check keeps base layers, placement, clock tree, ports, pins, pin
order and outline, and its ``layers`` list names Cont, Via3, Metal4, Via4,
Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2, with no exception. It
passed 16 of 16 at the end of ``make eco-135`` and in the whole run.
``eco_cells.txt``, ``eco_nets.txt`` and ``eco_layers.txt`` in
``2026-12-22-release-2.1/`` list the cells, nets and layers.

Release 2.0 against release 2.1
-------------------------------

Slack is sign-off's, from the whole runs of 4efcd2d (release 2.0) and
269c299 (release 2.1), except the new path, flag 4's input and the tapped
nets, which ``make eco-135-timing`` gives (OpenSTA, one corner a session,
``timing.txt``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1
   * - Spare cells used
     - none
     - 4 of 182: 2 MUX2, 2 BUF
   * - Nets rerouted
     - none
     - 11 (4 new, 5 rerouted, 2 tapped)
   * - Layers and masks changed
     - none
     - Metal1, Via1, Metal2, Via2, Metal3 (5 masks)
   * - Setup, slow corner, worst (u_east_config to u_rate.ram_data)
     - +0.1825 ns
     - +0.1824 ns
   * - Setup, fast corner
     - +2.625 ns
     - +2.625 ns
   * - Hold, fast corner
     - +0.0778 ns
     - +0.0778 ns
   * - Hold, slow corner
     - +0.314 ns
     - +0.314 ns
   * - New path, setup at the slow corner
     - none
     - +1.355 ns
   * - New path, hold at the slow and fast corners
     - none
     - +3.822 and +1.344 ns
   * - Flag 4's input, hold at the slow and fast corners
     - +0.982 and +0.357 ns
     - +1.458 and +0.522 ns
   * - ``clk_core`` insertion delay at the top's registers, slow, typical,
       fast
     - 2.457, 1.571, 1.075 ns
     - 2.457, 1.571, 1.075 ns
   * - Power, block, typical corner
     - 105.45 mW
     - 105.45 mW
   * - Power, block, slow corner (partitions at their own slow figure)
     - 86.71 mW
     - 86.71 mW
   * - Static IR drop, top, typical corner
     - 0.076%
     - 0.076%

The worst setup path keeps its weak cells on long wires, which a metal
change cannot resize. The tapped ``alloc_go`` net lost 15 ps of setup at
its old loads (2.747 ns left) and the channel test 169 ps (3.147 ns left).
Without the 1 um spacing from clock wires, an earlier trial of the stage
moved 713 register clock arrivals by up to 24 ps at the slow corner through
coupling; with it the largest move was 0.8 ps, and sign-off's insertion
delay is unchanged to the picosecond.

.. image:: 2026-12-22-release-2.1/qte_top_135_eco.png
   :alt: Release 2.1's top with the changed nets and the four used spare cells marked
   :width: 480

Tests and checks
----------------

``make signoff-2.1`` ran the bench's twelve runs and the twelve focused
misaddressed runs on the patched RTL, the patched bench on release 2.0's
RTL (all thirteen new runs fail in their window check, the eleven locked
ones pass), six planted faults (each fails the runs named for it), RTL
identity of the patched copy, port traces of the sky130 reference and the
synthesized and routed IHP netlists against the patched RTL in all 24 runs,
the routed netlist against release 2.0's RTL in the eleven runs that offer
no allocation for channel 12 to 15, four-state simulation, scan shift
through all 25 chains with release 2.0's chain lengths, flat timing at the
slow and fast corners in both modes, the stricter antenna check, pins and
outline against release 2.0's hand-off, and the hand-off timing check.
All 18 stages passed in 4,235 s (``stages-269c299.txt``, verdict lines in
``checks.txt``). Flat timing of the top with release 2.0's partitions gave
+0.183 ns of setup and +0.032 ns of hold in ``func``, as for release 2.0.

Sign-off's mutant draw over the patched top caught 29 of 30 and 18 of 20,
with the grade's survivors 2, 94 and 101 and no new one, in the whole run
and with the release bars alike. They stand in ``tb/pending``.

What was not checked or failed
------------------------------

* The first clean run of this session, of af5ffd7, failed its partition's
  lock check, since the new limits file was not yet copied, and was
  stopped; the run above started after the copy was committed.
* In the development build a scratch copy was a link to release 2.0's
  top GDS, and a trial GDS was written through it. The file was rebuilt by
  the released final stage and its sum checked against release 2.0's
  record before any run of this record read it. The clean build was not
  touched.
* The bench cannot tell a flag one edge late in every case from a
  synchronizer that takes three edges, since a simulation without delays
  always takes two (the verification notes, section Release 2.1).
* Metal density is not checked, and the SRAMs are black boxes to DRC and
  LVS, as in every release.
