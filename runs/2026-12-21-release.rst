Release 1.0: clean build, whole sign-off and release bars
==========================================================

We cloned the repository at commit 7e518c5 into a new folder, linked its
``build/`` to an empty folder, and ran ``make signoff THREADS=8``. The run
built both levels from the RTL to GDS, the hand-off views and their timing
check, proved the placed partition equal to its RTL, ran the whole
sign-off of the partition and then of the top with ``--record``, and ran
the project's own checks. Both sign-offs ended in SIGNOFF PASS and every
own check passed. We then ran both levels again with the release bars,
with the same commands that ``make release`` holds (the target came in
a9bf8b4, after the run's commit), and both passed again::

    SIGNOFF PASS qte_trial: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS qte_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS qte_trial: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS qte_top: 31 passed; not applicable: frozen, rebuilt, faults

The first two lines are the recorded runs, which wrote
``runs/signoff.csv``, and the last two the release runs, which compared
their figures with it (the check ``record``, 18 figures at the top) and
counted the top-level testbench alone for the partition's mutants: 28 of
30 and 14 of 20, where the recorded run with both testbenches had 29 and
19. The second call of ``make signoff`` took 82.7 minutes and the release
bars 49.6, on 8 threads. Short excerpts of the recorded and the release
runs' reports are in ``2026-12-21-release/`` (``*.release.txt`` for the
release bars), with pictures of both routed levels.

Stages
------

The first call of ``make signoff`` was given ``SIGNOFF_FLAGS="--release
--record"``. Sign-off refuses that pair ("CI and releases compare figures
with the record; write it in a run of your own"), so both sign-off stages
failed at once, and we stopped that call during the own checks. The second
call, in the same build folder, found synthesis, layout, the hand-off and
the equivalence proof up to date by the digests of their inputs and redid
only the hand-off timing check, the sign-offs and the checks. The Makefile
now records with ``make signoff`` and leaves the release bars to
``make release``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Result
   * - synthesis of both levels
     - 6 s
     - pass
   * - sky130 reference synthesis
     - 15 s
     - pass
   * - layout of both levels to GDS, with extraction and the partition's
       views
     - 76 s
     - pass
   * - hand-off views
     - 116 s
     - pass
   * - hand-off timing check (second call)
     - 202 s
     - pass
   * - equivalence of the placed partition
     - 5 s
     - pass
   * - whole sign-off of the partition, ``--record``
     - 602 s
     - SIGNOFF PASS
   * - whole sign-off of the top, ``--record``
     - 2,759 s
     - SIGNOFF PASS
   * - the project's own checks
     - 1,388 s
     - pass
   * - release bars, partition
     - 428 s
     - SIGNOFF PASS
   * - release bars, top
     - 2,543 s
     - SIGNOFF PASS

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - Setup, slow corner
     - +1.6133 ns
     - +1.2469 ns
   * - Hold, fast corner
     - +0.0796 ns
     - +0.0300 ns
   * - Placed cells without fill and decap
     - 11,369
     - 17,635
   * - Decap cells
     - 8,272
     - 14,109
   * - Utilization
     - 52.3%
     - 79.5% (partitions as macros)
   * - Static IR drop
     - 0.031%
     - 0.086%
   * - Power, typical corner
     - 15.95 mW
     - 89.71 mW
   * - Mutants caught, all and control (recorded run)
     - 29 of 30, 19 of 20
     - 29 of 30, 18 of 20
   * - Mutants caught, all and control (release bars)
     - 28 of 30, 14 of 20
     - 28 of 30, 18 of 20

The own checks on the same build::

    RTL identity PASS: 20 common files identical, 6 kit wrappers paired, 6 modules in each kit folder
    rtl: XCHECK PASS
    ihp: XCHECK PASS
    sky130: XCHECK PASS
    layout: XCHECK PASS
    SCAN PASS
    PORTS PASS
    FLAT func slow setup WNS 1.248 TNS 0.000 hold WNS 0.115 TNS 0.000 ns
    FLAT func fast setup WNS 3.342 TNS 0.000 hold WNS 0.049 TNS 0.000 ns
    FLAT shift slow setup WNS 18.484 TNS 0.000 hold WNS 0.115 TNS 0.000 ns
    FLAT shift fast setup WNS 22.619 TNS 0.000 hold WNS 0.049 TNS 0.000 ns
    PASS stricter antenna check of qte_trial
    PASS stricter antenna check of qte_top
    CELLS PASS qte_trial
    CELLS PASS qte_top

The port check ran every one of the ten bench runs on the sky130
reference, the synthesized IHP netlists, the routed IHP netlists and the
RTL, and all four traces were identical at every clock edge in every run
(the first line of the workload's: 71,454 port changes up to
415,973.779 ns). Every file outside the two kit folders is the same in the
sky130 and the IHP build, as the sums that each synthesis recorded show.

The hand-off timing check read only the hand-off folder and the installed
libraries, and gave the top +1.247 ns setup at the slow corner and
+0.029 ns hold at the fast corner, against sign-off's +1.2469 and
+0.0300 ns.

The power check alone, run once more at the slow corner on this build
(``-D power_corner=slow_1p08V_125C``), gave 13.17 mW for the partition and
84.90 mW for the top, which counts each partition at its typical
15.95 mW, so 73.78 mW for the block with the partitions at their slow
figure.

Rebuild of the release commit
-----------------------------

To show that the release commit itself builds and signs off, we cloned
a957b8a (the commit that first carried the tag, whose build inputs differ
from 7e518c5 only in comments of the hand-off scripts and the ``release``
make target) into another new folder with an empty ``build/`` and ran
``make signoff THREADS=8`` in one call, then ``make release THREADS=8``.
Every stage passed, the recorded runs wrote the same figures to
``runs/signoff.csv`` as the first run, to the last digit, and flat timing
gave the same slacks, so the layout is the same::

    # stage seconds result (a957b8a, 2026-12-21T19:52:17Z)
    synth 5 pass
    ref 14 pass
    layout 79 pass
    handoff 100 pass
    check-handoff-timing 229 pass
    equiv 5 pass
    signoff-qte_trial 719 pass
    signoff-qte_top 2658 pass
    checks 817 pass

    SIGNOFF PASS qte_trial: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS qte_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS qte_trial: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS qte_top: 31 passed; not applicable: frozen, rebuilt, faults

The release runs began while the own checks were still running, in the
same build folder.

Open points
-----------

* Hold at the top's fast corner is +0.030 ns, on the scan inputs' first
  flops (runs/2026-12-21-closure.rst, section Parasitics by corner).
* The partition's control mutants are caught 14 of 20 by the top-level
  testbench alone, exactly the bar that a release counts. The survivors
  change nothing at the top's pins (doc/verification.rst, section
  Mutants). With the partition testbench the score is 19 of 20.
* Sign-off notes that metal density was not checked, and the SRAMs are
  black boxes to its DRC and LVS.
* The tie-cell sharing of runs/2026-12-21-closure.rst was left out.
