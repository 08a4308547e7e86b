Release 1.1: clean build, whole sign-off of both releases, release bars
========================================================================

We cloned the repository at commit 4d445c3 into a new folder, linked its
``build/`` to an empty folder, and ran ``make signoff THREADS=8`` and then
``make release THREADS=8``. ``make signoff`` built release 1.0 from the
RTL to GDS with its hand-off views, ran the whole sign-off of the partition
and of release 1.0's top with ``--record``, then applied the patch in
``eco/``, synthesized the patched top and its sky130 reference, ran the ECO
stage on the top's final database, wrote release 1.1's hand-off views and
ran the whole sign-off of ``qte_top_eco`` with ``--record``, and ended with
the project's own checks of both releases. ``make release`` then applied
the release bars to all three, and every one of the six sign-offs ended in
SIGNOFF PASS. The recorded runs::

    SIGNOFF PASS qte_trial: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS qte_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS qte_top_eco: 31 passed; not applicable: rebuilt, faults, record

Release 1.0's databases, GDS and figures came out the same as in its own
release run (its rows of ``runs/signoff.csv`` did not change), and the
ECO's DEF and GDS were byte for byte those of the development build in
which the ECO was tried (runs/2026-12-21-eco.rst). The run added the 18
rows of ``qte_top_eco`` to ``runs/signoff.csv``. Short excerpts of the
three reports are in ``2026-12-22-release-1.1/``, with a picture of the
routed top and one of the cells that the ECO added, resized or moved,
drawn alone among the blocks.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Result
   * - synthesis of both levels
     - 4 s
     - pass
   * - sky130 reference synthesis
     - 10 s
     - pass
   * - release 1.0's layout of both levels to GDS, extraction, partition views
     - 53 s
     - pass
   * - release 1.0's hand-off views
     - 72 s
     - pass
   * - their timing check
     - 173 s
     - pass
   * - equivalence of the placed partition
     - 4 s
     - pass
   * - whole sign-off of qte_trial
     - 552 s
     - pass
   * - whole sign-off of qte_top (release 1.0)
     - 2,229 s
     - pass
   * - patched sources, their synthesis and sky130 reference
     - 13 s
     - pass
   * - ECO stage, extraction and pictures
     - 34 s
     - pass
   * - release 1.1's hand-off views
     - 82 s
     - pass
   * - their timing check
     - 185 s
     - pass
   * - whole sign-off of qte_top_eco
     - 2,273 s
     - pass
   * - own checks of release 1.0
     - 963 s
     - pass
   * - patched bench on release 1.1's RTL
     - 24 s
     - pass
   * - patched bench on release 1.0's RTL
     - 21 s
     - pass
   * - RTL identity of the patched copy
     - 1 s
     - pass
   * - port traces of release 1.1
     - 96 s
     - pass
   * - pins and outline of release 1.1 against 1.0
     - 0 s
     - pass

``make signoff`` took 6,790 s in all (113 minutes) on 8 threads.

What the ECO changed
--------------------

Sign-off's frozen check compares the ECO's DEF with release 1.0's routed
top and passes on ports, pins, pin order, outline, clock tree and
placement, with the 156 removed, resized or moved cells that the
configuration lists as exceptions::

    PASS  frozen       7 of 7 items passed, 125 s
            note: placement: frozen.except allows 156 changes

.. list-table::
   :header-rows: 1

   * - Figure
     - Count
   * - Cells added
     - 1,003 (the new cones and their repair buffers)
   * - Cells removed
     - 135
   * - Cells resized and moved
     - 21, the same 21 cells: names of removed gates that the netlist
       update gave to new gates elsewhere
   * - Other cells moved or resized
     - none; decap cells untouched (14,109), fill laid again everywhere
   * - Nets rerouted
     - 1,920 of 19,183
   * - Clock tree
     - unchanged

``scripts/eco_layers.py`` compares the signal wires of both DEFs by layer.
Wires changed on every routing layer from Metal1 (pin access only) to
TopMetal1. The supply grid and TopMetal2 did not change.

.. list-table::
   :header-rows: 1

   * - Layer
     - Wire, release 1.0 (um)
     - Wire, release 1.1 (um)
     - Nets changed
   * - Metal1
     - 0
     - 0
     - 1,554 (vias and pin access)
   * - Metal2
     - 341,171
     - 352,127
     - 1,885
   * - Metal3
     - 454,683
     - 474,748
     - 1,769
   * - Metal4
     - 500,405
     - 514,696
     - 904
   * - Metal5
     - 341,875
     - 354,901
     - 445
   * - TopMetal1
     - 15,477
     - 15,843
     - 12
   * - TopMetal2
     - 0
     - 0
     - 0

Before and after
----------------

The first macroblock of ``+test=workload +seed=1`` leaves the east port as
below in both releases (``scripts/sample_macroblock.py`` on the port traces
of the RTL runs). It is an intra macroblock of channel 0 (linear scale, Y0
weight 16 at position 1). Release 1.1 chose code 3 (q = 6) where release
1.0 chose code 2 (q = 4), because its larger levels cost more bits. At
position 1 (F = 139) release 1.0's level 17 rebuilds as 68 and release
1.1's 23 as 138.

.. list-table::
   :header-rows: 1

   * - Pair
     - Coefficients
     - Levels, release 1.0
     - Levels, release 1.1
   * - header
     - channel 0
     - code 2, 660 bits, cbp 63
     - code 3, 792 bits, cbp 63
   * - 0
     - 270, 139
     - -94 (DC difference), 17
     - -94, 23
   * - 3
     - -74, 0
     - -7, 0
     - -9, 0
   * - 5
     - 0, -40
     - 0, -4
     - 0, -5
   * - 7
     - -25, 0
     - -2, 0
     - -2, 0
   * - 10
     - -31, 0
     - -2, 0
     - -3, 0

Decisions of the workload run over its 240 macroblocks, by candidate
(candidate 0 the finest, the bench writes the scales in order):

.. list-table::
   :header-rows: 1

   * - Release
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - 1.0
     - 48
     - 53
     - 58
     - 71
     - 9
     - 1
     - 0
     - 0
   * - 1.1
     - 9
     - 18
     - 21
     - 52
     - 73
     - 59
     - 8
     - 0

.. list-table::
   :header-rows: 1

   * - Figure (top level)
     - Release 1.0
     - Release 1.1
   * - Cells at synthesis
     - 13,444
     - 13,985
   * - Placed cells without fill and decap
     - 17,635
     - 18,503
   * - Cell area
     - 359,039 um2
     - 366,930 um2
   * - Utilization, partitions as macros
     - 79.5%
     - 79.7%
   * - Wire length
     - 1,653,610 um
     - 1,712,316 um
   * - Setup slack, slow corner
     - +1.2469 ns
     - +0.7448 ns
   * - Hold slack, fast corner
     - +0.0300 ns
     - +0.0332 ns
   * - Power on the workload, typical corner
     - 89.71 mW
     - 89.73 mW
   * - Static IR drop
     - 0.086%
     - 0.087%
   * - Mutants caught, all and control
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
   * - Line and branch coverage
     - 99.6%, 97.4%
     - 99.6%, 97.5%

The ECO's goals in ``signoff/qte_top_eco.toml`` all passed: cells added
1,003 (at most 1,200), nets rerouted 1,920 (at most 2,000), setup +0.745 ns
(at least 0.65) and hold +0.033 ns (at least 0.025).

Own checks of release 1.1
-------------------------

The own checks of release 1.0 passed as in its release run: RTL identity,
four-state on four builds, scan shift through all 25 chains, port traces
in all ten runs of its bench, flat timing (setup +1.248 ns, hold +0.049 ns
fast), the stricter antenna check of both GDS files and the cells by
class. Those of release 1.1::

    PASS +test=workload +seed=1          (and the ten other runs of the patched bench on release 1.1's RTL)
    +test=workload +seed=1: 200 bounds lines, 40 choice lines on release 1.0's RTL
    +test=scale_order +seed=11: 200 bounds lines, 40 choice lines on release 1.0's RTL
    BOUNDS ch 0 mb 801 block 0 pos 1 intra F 139 w 16 q 4 L 17 D 2272 bound -88..120
    CHOICE ch 0 mb 762: chose code 31, expected candidate 7 code 2 q 4; holding 11111111, q 62 48 32 24 16 12 8 4
    RTL identity PASS: 20 common files identical, 6 kit wrappers paired, 6 modules in each kit folder
    PORTS PASS
    PINS note: the antenna figures of out_scale_code[1] differ
    PINS note: the antenna figures of scan_in[19] differ
    PINS PASS: 264 pins, outline FOREIGN qte_top 0 0 ; CLASS BLOCK ; SIZE 3017.28 BY 1886.22 ;
    HANDOFF qte_top func slow_1p08V_125C against the project's constraints: setup 0.745 and 0.745, hold 0.115 and 0.115 ns, largest difference 0.5 ps (setup scan_in[11])
    HANDOFF qte_top func fast_1p32V_m40C against the project's constraints: setup 3.364 and 3.363, hold 0.032 and 0.032 ns, largest difference 0.3 ps (hold scan_out[11])

The bench prints at most 200 bounds lines and 40 choice lines a run, so the
counts above are capped. The patched bench failed every run on release
1.0's RTL, and the bounds check missed in all eleven, as
``eco-bench-release-1.0`` requires. The port check ran the eleven runs on
the sky130 reference from the patched RTL, the synthesized and the routed
IHP netlists of release 1.1 and the patched RTL, and found every trace
equal (``scan_out`` left out, since the routed netlists drive it from the
chains).

Release bars
------------

``make release`` ran on the same build right after ``make signoff``, the
three configurations in turn with the release bars, and all three passed
(71 minutes in all)::

    SIGNOFF PASS qte_trial: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS qte_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS qte_top_eco: 32 passed; not applicable: rebuilt, faults

Each compared its figures with the rows that the recorded runs had just
written (the check ``record``: 16, 18 and 20 figures) and counted only the
top-level testbench for mutants.

.. list-table::
   :header-rows: 1

   * - Mutants caught, all and control
     - qte_trial
     - qte_top
     - qte_top_eco
   * - recorded run
     - 29 of 30, 19 of 20
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
   * - release bars
     - 28 of 30, 14 of 20
     - 29 of 30, 18 of 20
     - 28 of 30, 18 of 20

At the ECO's release bars mutant 23 (a bit of the picture type comparison
in ``qte_complexity.sv``) survives, which the recorded run had proved
equivalent and drawn again. Release 1.0's own release run had the same
survivor at the top. The excerpts of the release runs are the
``*.release.txt`` files in ``2026-12-22-release-1.1/``.

Not run or not checked
----------------------

* ``make check-eco-own`` (four-state simulation of the patched RTL and
  netlists, scan shift through the ECO's chains, flat timing of the ECO's
  top with the partitions, the stricter antenna check of its GDS) came in
  commit 0276e95, after the commit of this run. It ran in the development
  build on the same ECO database, GDS, netlist and parasitics (the files
  compared equal, apart from the date line of the SPEF files) and passed:
  four-state on the RTL, IHP, sky130 and routed netlists, every chain
  shifted, flat setup +0.744 ns and hold +0.052 ns (fast) in the
  functional mode with no violation in either mode, and no antenna finding.
  It is a stage of ``make signoff`` from the commit after 1fc4998 on.
* The slow-corner power was not measured again for release 1.1.
* Metal density is not checked, and the SRAMs are black boxes to DRC and
  LVS, as in release 1.0.
* In the development build the first whole sign-off of the ECO failed LVS
  (``nothing shows that this macro is clean``) and its DRC ran the
  partition's inside at full depth for over an hour, because that build's
  sign-off of the partition was older than its GDS. It was stopped. The
  clean run signs the partition off first, and there both passed.
