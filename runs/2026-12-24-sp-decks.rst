Release 4.0's top: the decks check again, and the kit's DRC deck
================================================================

Sign-off's decks check has never ended on release 4.0's top
(``runs/2026-12-24-reset-mend.rst``), so its DRC and LVS are not judged.

Sign-off again
---------------

``signoff run signoff/qte_top_sp.toml -j 4 --only drc`` with its own
output folder, sign-off 1.6d, on the mended top of the build of commit
d62c666 and later (the layout that the reset mend record gives), from
14:49 UTC. For its first hour only ECO trials of a few minutes shared the
machine, then release 1.1's whole sign-off run.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Memory
   * - Holding the GDS to the database
     - 43 minutes (44 before)
     - under 1 GB
   * - Step over the kit's black boxes, ahead of the deck
     - 53 minutes, then stopped by hand with no verdict
     - 3.3 GB, growing

The run was stopped at 16:25 UTC (``2026-12-24-sp-decks/kit_drc.txt``) to free the machine for the kit's deck.
The step behaves as it did in both earlier runs, one of which ran for over
4 h 23 min and reached 35.8 GB. The row in ``tb/pending`` keeps its reason
starting ``tool:``.

Another attempt
---------------

``signoff run signoff/qte_top_sp.toml -j 4 --only decks`` with its own
output folder, sign-off 1.6d, on the same top, from 05:38 UTC on
2026-12-25. Release 2.0's whole run and release bars, its own checks, a
CI run and short simulations shared the machine, and the release run of
release 2.0's top was stopped and run again later so that the decks run
kept its memory (``runs/2026-12-25-sram-loads.rst``). The script that
writes the database table (``decks/database.log``) ended within its first
minute. Sign-off's own
work on that table then ran on one core for 4 h 50 min, growing to
14.6 GB after 92 minutes, 30.8 GB after 102 and 33.9 GB at the end,
without writing anything more or reaching the black-box step. It was
stopped at 10:28 UTC to land the day's work. So this attempt also has no
verdict, and the row in ``tb/pending`` keeps its reason starting
``tool:``.

The kit's DRC deck
------------------

``make check-kit-drc-sp-top`` (``checks/kit_drc.py``) runs the kit's
``run_drc.py`` on the top's GDS with its main rules and without density,
as sign-off's release runs of large levels do, split into tables that run
side by side, and fails on any marker. ``make check-kit-drc-selftest``
writes a GDS with a 0.10 um Metal1 wire and passes only because the check
fails on it (one M1.a marker).

A first run with two tables at a time was restarted after seven minutes
with six, to finish sooner. The six ran out of memory after 19 minutes
(17 GB and 13 GB for two of the filler tables) and the watchdog stopped
the check, but the deck's workers of both runs went on. The check now
stops the deck's whole process group. A third run with three tables at a
time (commit 70920e2), from 17:13 UTC, finished two tables (Activ and the
Schottky diode rules) with no marker, and the watchdog stopped it at
17:26 with 1 GB of the machine's memory left, while the Activ and GatPoly
filler tables ran. The check's own stop then ended every worker.

So the kit's deck has no verdict on this top: two of its tables ran clean
and the rest did not run. The filler tables alone need well over 10 GB
each here, so the next run must take them one at a time, which at the
tables' pace seen here (4 to 15 minutes each) takes some hours. Nothing
stands in for LVS.
