Whole sign-off of both levels
=============================

After RTL freeze (commit 5e4f68e) and the partition bench, we ran the whole
sign-off on the partition and then on the top, one at a time, each with
``--record`` so that ``runs/signoff.csv`` holds their main figures:
``signoff run signoff/qte_trial.toml -j 8 --record``, then the same for
``signoff/qte_top.toml``. The layouts are those of the records of both
levels' layout, unchanged since (resynthesis of the frozen RTL gave the same
netlists, so no layout stage was redone). The report lines are in
``2026-12-21-signoff/``.

Why these runs
--------------

The earlier whole runs had left three items open at the partition and four
at the top:

* gatesim, in every run and from every start: the RTL's slot and collision
  assertions fired in the first edges of a random or all-ones start, before
  the internal reset had acted, for example
  ``%Error: qte_rate.sv:332: Assertion failed in qte_tb.dut.u_rate``. The
  assertions now wait for 24 edges of reset (``qte_check_enable``), and the
  partition's gatesim passed all 20 items after it.
* mutants, control draw of the partition: 12 of 20 caught (``60 % (at least
  70)``). The top's bench rarely let a lane other than the finest decide,
  and never sent a partition a pause, an early start or a stray pair. The
  bench now aims macroblocks at every candidate, and a partition bench of
  its own drives those cases: 29 of 30 and 19 of 20.
* levels, at the top, which needs the partition's whole run to pass on the
  same RTL.
* record, at both levels: no row in ``runs/signoff.csv`` yet.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - qte_trial
     - qte_top
   * - Verdict
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 30 passed
   * - Setup slack, slow / typical / fast (ns)
     - +1.711 / +2.892 / +3.365
     - +1.492 / +2.817 / +3.218
   * - Hold slack, slow / typical / fast (ns)
     - +0.306 / +0.174 / +0.073
     - +0.326 / +0.186 / +0.086
   * - Clock latency / skew (ns)
     - 1.731 / 0.108
     - 2.450 / 0.339
   * - Power, static IR drop
     - 15.94 mW, 0.041%
     - 89.73 mW (66.96 mW in macros), 0.073%
   * - Placed cells, cell area
     - 11,257, 190,314 um2
     - 18,581 own, 366,028 um2 (49,016 all levels)
   * - Utilization
     - 52.1%
     - 79.6%, partitions as macros
   * - Router violations, DRC
     - 0, 0
     - 0, 0
   * - Mutants, all / control
     - 29 of 30 / 19 of 20
     - 29 of 30 / 18 of 20
   * - Coverage, lines / branches
     - 100% / 99.4%
     - 99.6% / 97.4%

What these runs leave out
-------------------------

The DRC deck ran without its extra rules, and metal density was not checked
(``note: density was not checked``). The SRAMs are black boxes to DRC and
LVS, as the kit ships them. Parasitics were extracted with the kit's nominal
rules, scaled by 1.12 and 0.88 for the slow and fast corners. The partitions'
timing views that the top reads rest on one nominal extraction. The
stricter antenna deck of the kit was not run on the top's GDS. Gate-level
activity for power comes from runs without cell delays, so glitch power is
left out. The partition's control mutants reach 70% by the top bench alone,
which is what a release counts, since the partition bench is an extra bench.

Both runs end in SIGNOFF PASS, the partition in 10 minutes and the top in
47 minutes on 8 cores::

    SIGNOFF PASS qte_trial: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS qte_top: 30 passed; not applicable: frozen, rebuilt, faults, record

