Mended tops: release 1.0's sign-off, release bars, release 4.0's breakdowns
===========================================================================

The reset mend record (``runs/2026-12-24-reset-mend.rst``) left four
things unrun on the mended build: release 1.0's top, which is the start of
release 1.1's ECO, had not been signed off again; no release bars had
run; release 4.0's power and clock breakdowns waited for a whole run's
activity; and the kit's DRC deck on release 4.0's top had no verdict
(``runs/2026-12-24-sp-decks.rst``). These runs used the same build folder
as those records, one whole sign-off at a time at 8 threads, with the
project's scripts at 4 threads beside them. No layout changed.

Release 1.0's top
-----------------

``make signoff-qte_top`` on the build of bc4562a, a whole recorded run of
4,934 s (``2026-12-24-mended-signoffs/qte_top.txt``)::

    PASS  mutants      2 of 2 items passed, 3521 s
    PASS  lvs          12 of 12 items passed, 3634 s
    PASS  drc          3 of 3 items passed, 4925 s
    PASS  goals        10 of 10 items passed, 0 s
    SIGNOFF PASS qte_top: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 as first signed off (7e518c5)
     - Mended, antenna repaired (bc4562a)
   * - Setup slack, slow corner
     - +1.247 ns
     - +1.469 ns
   * - Hold slack, fast corner
     - +0.030 ns
     - +0.057 ns
   * - Power, typical corner
     - 89.715 mW
     - 89.930 mW
   * - Cell area
     - 359,039 um2
     - 363,025 um2
   * - Synthesized cells
     - 13,444
     - 13,408

.. image:: 2026-12-24-mended-signoffs/qte_top.png
   :alt: Routed top of release 1.0 with the mended reset units and the antenna repair
   :width: 480

The mutant draw moved with the mended RTL, as it did for release 1.1's
top, and its survivors are release 1.1's: 2, 23, 94, 101 and 109. They
stand in ``tb/pending`` under ``qte_top``.

Release bars
------------

``signoff run signoff/NAME.toml -j 8 --release``, each in its own output
folder:

.. list-table::
   :header-rows: 1

   * - Level
     - Release
     - Verdict
     - Time
     - Survivors
   * - ``qte_top_lp``
     - 2.2
     - SIGNOFF PASS, 31 passed
     - 3,735 s
     - 27 of 30 and 18 of 20 caught; 3, 5, 17, 94, 102, as in
       ``tb/pending``
   * - ``qte_top_compact``
     - 3.0
     - SIGNOFF PASS, 31 passed
     - 3,565 s
     - 27 of 30 and 18 of 20 caught; 3, 5, 17, 94, 102, as in
       ``tb/pending``
   * - ``qte_trial_lp``
     - 2.2 and 3.0
     - SIGNOFF PASS, 30 passed
     - 541 s
     - 28 of 30 and 14 of 20 caught by the block bench alone, against
       bars of 85% and 70%; 29 and 108 survive the partition bench too
       (``tb/pending``)
   * - ``qte_trial``
     - 1.0 and 1.1
     - SIGNOFF PASS, 30 passed
     - 617 s
     - 28 of 30 and 14 of 20 caught by the block bench alone; 2, 29, 96,
       97, 103, 105, 108, 109, as in ``qte_trial_lp``'s run
   * - ``qte_trial_sp``
     - 4.0
     - SIGNOFF PASS, 30 passed
     - 639 s
     - 28 of 30 and 15 of 20 caught by the block bench alone; 2, 19, 95,
       97, 98, 103, 109, of which 19, 95, 103 and 109 lie in the level
       buffer's reuse and write buffer logic; with the partition bench
       the whole run caught 30 of 30 and 20 of 20

The record check passed in each run, so every main figure lies within 2%
of its recorded value (``runs/signoff.csv``). With
``make lp-release`` and ``make compact-release`` now both run on the
mended build, releases 2.2 and 3.0 are signed off with their release bars
(excerpts in ``2026-12-24-mended-signoffs/``).

This was the first run of the release bars on release 4.0's partition,
since its first clean run never reached them. Release 1.1's top cannot
take the release bars while its goal on nets routed again stays open
(``tb/pending``), and release 4.0's top cannot while sign-off's decks
check does not end on it, so ``make release`` as a whole was not run and
cannot pass. Release 2.0's levels were laid out from
the mended RTL but were not signed off again, because the grade's
partition has no whole run in this build and both runs would not have
ended in the time left.

Release 4.0's power and clock breakdowns
----------------------------------------

``make sp-power``, ``sp-power-units`` and ``sp-clock-report`` with
``SP_TOP_SIGNOFF`` set to the mended top's recorded run (drc and lvs left
out, reset mend record), at commit af8a7e6 and 4 threads, 1,305 s in all
(``2026-12-24-mended-signoffs/sp-power-clock.txt``). Release 3.0's figures
are from its record.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 4.0, mended top
     - Release 3.0
   * - Block, typical corner, sign-off (each partition at ``u_trial0``'s activity)
     - 75.34 mW
     - 90.42 mW
   * - Block, typical corner, each partition at its own activity
     - 76.38 mW
     - 91.02 mW
   * - Block, slow corner, at ``u_trial0``'s activity
     - 61.23 mW
     - 74.17 mW
   * - Level buffer SRAMs, typical corner, all eight at their own activity
     - 24.26 mW
     - not in the record
   * - Top's clock network
     - 5.17 mW
     - 4.86 mW
   * - SRAM clock advance at the top (reciprocal, VBV, complexity)
     - 0.843, 0.922, 0.866 ns
     - 0.873 to 0.928 ns
   * - Level buffer captures that take D straight from an SRAM
     - 96 of 96
     - not applicable

The top's clock network draws more than release 3.0's (5.17 against
4.86 mW) with fewer clock cells (880 against 952). The block stays 4.2 mW
under its bound, and the difference was not analysed further.

The kit's DRC deck on release 4.0's top
---------------------------------------

The last record left the kit's deck without a verdict after the filler
tables ran out of memory. The deck runs its tables over a large die in
tiles of 500 um, one thread a tile, and sets the thread count from the
number of cores, so with 15 threads the Activ filler table alone held
30.8 GB after five minutes, and the watchdog stopped the check. The
check now passes a thread count to the deck (bc4562a), two by default.

With two tables side by side at two threads each, from 20:24 UTC, three
tables finished, all without a marker: Activ (305 s) and the Schottky
diode rules (253 s) again, and NWell (2,010 s, 18 GB) for the first time. The Activ filler table
was still on its first rule after 102 minutes at 11 GB, and the GatPoly
filler table on its first after 78 minutes at 20 GB, when the check was
stopped at 22:20 UTC to keep memory for release 2.2's top, whose release
run had reached its own DRC step (``2026-12-24-mended-signoffs/kit_drc.txt``).
About thirty tables did not run.

So the kit's deck still has no verdict on this top. At two threads its
filler tables had not finished their first rule after 78 and 102
minutes, and with a thread for every core they need more memory than the
machine has beside a sign-off run, so a whole run of the deck needs the
machine to itself for many hours; how many was not measured. The row
``signoff-qte_top_sp-decks`` keeps its ``tool:`` reason, and nothing
stands in for LVS.
