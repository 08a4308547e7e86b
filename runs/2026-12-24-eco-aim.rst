Release 1.1's ECO on the mended top: repair aimed past the setup goal
=====================================================================

Release 1.1's ECO on the mended release 1.0 top passed every check of the
sign-off command but missed two of its own goals (``runs/2026-12-24-reset-mend.rst``):
setup slack +0.132 ns against at least +0.65 ns, and 2,142 nets routed
again against at most 2,000.

Setup
-----

The worst paths run from the rate decision's limit registers through the
new comparison chain to the chosen registers (``u_rate.chosen_cbp``,
``chosen_scale_code``, ``chosen_bits``), eleven endpoints under +0.32 ns::

    Startpoint: u_rate.limit_low_q[3]$_DFFE_PP_
    Endpoint: u_rate.chosen_cbp[3]$_DFFE_PP_
         6   81.7367    0.5164    0.4331    8.4484 ^ eco7212/Y (sg13g2_inv_1)
         1   86.1909    1.1473    0.9625    9.6748 ^ _17350_/Y (sg13g2_a22oi_1)
                                             0.1321   slack (MET)

Weak cells drive long wires in the crowded east strip (an inverter of the
smallest size into 82 fF, an AOI gate into 86 fF). The ECO stage's last
report read +0.495 ns on the same database. The stage's own SPEF, read in
one session at the slow corner, gives sign-off's +0.132 ns to the
picosecond. The router's extraction inside the stage took the same wires
at +0.51 ns. It is nominal, while the slow corner carries 1.12 times the
extracted capacitance (the factor that the flow's SPEF writer and
sign-off apply), and the routed repair aimed at a setup slack of zero on
it. At placement the estimate had read +1.277 ns on these paths, against
the margin of 0.3 ns that placed repair aimed at.

Fix (3fecb9e, with the router's hook in 6d7b6df): placed repair aims at
1.0 ns, and routed repair at 1.1 ns, which is the goal of 0.65 ns plus the
0.45 ns that the nominal extraction leaves out on these paths. Trials on
the stage script of 03af6c5 at 4 threads, not committed, read on the
stage's own SPEF at the slow corner: with only the placed margin raised,
+0.35 ns; with both, +0.80 ns. A routed repair on an extraction that
carried the slow corner's capacitance could not run in the router's
repair, so the margin carries it instead.

Nets routed again
-----------------

The netlist change itself is larger on the mended top than on the first
one: 1,066 cells added and 209 removed, against 1,003 and 135, and 1,348
nets with other pins. On top of those, the incremental global route moves
about 390 nets that the change does not touch, to remove the overflow of
about 280 tracks that the changed nets leave in the east strip (counted by
the router's log and by comparing the nets' wiring in both DEFs).

Five trials, each a change to the stage script of 3fecb9e run at 3
threads and not committed, aimed at those moved nets. The first four
changed the incremental route. The fifth placed the new cells with
congestion-driven spreading as well as timing, to keep them out of the
overflowing gcells of the east strip; the placer's congestion estimate
stayed under its threshold for spreading, so the placement, and every net,
came out the same. None lowered the count, so the goal stays missed.

.. list-table::
   :header-rows: 1

   * - Trial
     - Untouched nets moved
     - Setup, slow (stage's SPEF)
   * - Stage as committed (3fecb9e)
     - 391
     - +0.799 ns
   * - Global route capacity of every layer not reduced
     - 391 (same wiring)
     - +0.799 ns
   * - The same, and overflow accepted at the end of the incremental route
     - 391 (same wiring)
     - +0.799 ns
   * - Changed nets routed as if gcells had no capacity limit
     - 604 (the detailed router moves more)
     - +0.849 ns
   * - No rounds to remove overflow
     - 525
     - +0.834 ns
   * - New cells placed for congestion as well as timing
     - 391 (same placement and wiring)
     - +0.799 ns

Whole run
---------

``make signoff-qte_top_eco`` on the build of 3fecb9e, 4,989 s, with
``--record`` (``2026-12-24-eco-aim/qte_top_eco.txt``)::

    PASS  drc          3 of 3 items passed, 4978 s
    FAIL  goals        13 of 14 items passed, 0 s
            fail nets_rerouted: 2152 (at most 2000)
    SIGNOFF FAIL qte_top_eco (not signed off): 30 passed; failed: goals; not applicable: rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (reset mend run)
     - After
   * - Setup slack, slow corner
     - +0.132 ns
     - +0.799 ns (goal at least +0.65)
   * - Hold slack, fast corner
     - +0.093 ns
     - +0.093 ns
   * - Cells added, removed
     - 1,060, 209
     - 1,066, 209
   * - Nets routed again
     - 2,142
     - 2,152 (goal at most 2,000)
   * - Cell area
     - 370,549 um2
     - 370,722 um2
   * - Power, typical corner
     - 89.954 mW
     - 89.954 mW
   * - Mutants caught, all and control
     - 93.3%, 85%
     - 93.3%, 85% (the same survivors 2, 23, 94, 101, 109)

``make eco-checks`` (4 threads, 2,788 s) passed on the same build: the
patched bench on release 1.1's RTL and on release 1.0's, RTL identity,
port traces of the sky130, IHP, RTL and layout builds in every run, the
hand-off pins and timing, four-state simulation, scan shift, flat timing
(func slow setup +0.798 ns, func fast hold +0.080 ns) and the stricter
antenna check of both levels.

``eco.png`` marks the cells that the ECO added, resized or moved: the
rate decision's cone beside ``u_trial2`` in the east strip.

``make eco-power-slow`` (sign-off's power and drop checks alone at the
slow corner, 261 s) passed: 85.083 mW for the top with each partition at
its typical 15.95 mW, so 85.083 - 4 x 15.95 + 4 x 13.17 = 73.96 mW for the
block with the partitions at their slow figure (73.78 mW before the mend;
the partition's layout is unchanged), and static drop 0.124%.

The nets routed again stand in ``tb/pending`` with this figure and
cause, so release 1.1 is not signed off.
