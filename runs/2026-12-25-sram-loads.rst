Release 2.0's mended top: SRAM output load repaired after routing
=================================================================

Release 2.0's top, laid out again from the mended reset units, failed
sign-off's electrical check on one output of the VBV SRAM, and every other
check passed (``runs/2026-12-25-release-2.0-mended.rst``). This record
gives the cause as read from the routed database, the stage that mends it,
and the whole sign-off run and own checks on the result.

Cause
-----

Sign-off read 64.37 fF on ``u_rate.u_vbv.u_macro/A_DOUT[31]`` at the slow
corner, against the SRAM's limit of 64 fF. The router's own extraction of
the routed top gives 64.2 fF. The pin drives one buffer, ``max_cap6018``,
which the repair before routing put 214 um east of the pin, and the router
took the net along 214.5 um of Metal3 beside the SRAM's other output
wires, with 19.2 um of Metal2.

The earlier record said that the other outputs of this SRAM drive 25 to
56 um. That is wrong. Summing each DOUT net's wire segments in the
route stage's DEF (a reading by hand, not a kept check) gives 25 to
236 um: 27 of the 64
outputs drive more than 100 um and 16 more than 150 um, many of them
through a buffer of the same repair. Bit 31 is over the limit because of
its track more than its length: routing the same two nets again with the
buffer left in place gave 30.2 fF over a route of the same length, so
most of the 64.2 fF is coupling to the neighbouring wires. A new route
alone would pass by chance, so the stage moves the buffer.

The same reading of the final DEFs of every release in the development
build at 4286c73 shows the same pattern (the plan, section SRAM
clocking): the partitions keep their level buffers' registers at the
pins, the top does not hold the single-port SRAMs' registers there. It is
listed as a weakness in ``tb/pending``.

Stage (4286c73)
---------------

``flow/sram_output_loads.tcl`` runs between the grade top's route and
final stages. It extracts the routed top and takes every SRAM output whose
load at the slow corner is above 90% of 64 fF. Such an output must drive a
single buffer, or the stage stops. The buffer goes outside the SRAM's
keep-out on the side nearest the pin, is legalized with every other cell
locked, and only its two nets are routed again. The stage then extracts
again and fails on any capacitance, slew or fanout violation, on an output
still over the margin, or on negative slack at either corner.
``flow/final.tcl`` reads the stage's database for this level only
(``FINAL_INPUT``). The partition's final database is byte for byte as
before.

On the grade's top::

    sram loads: u_rate.u_vbv.u_macro/A_DOUT[31] carries 0.0642 pF at slow_1p08V_125C, buffer max_cap6018
    sram loads: max_cap6018 moved from 2796.48 1738.80 um toward 2582.07 1739.10 um
    sram loads: max_cap6018 placed at 2589.12 1738.80 um
    wiring faults: 0
    sram loads: u_rate.u_vbv.u_macro/A_DOUT[31] now carries 0.0061 pF
    limits: capacitance, slew and fanout violations 0 0 0
    corner slow_1p08V_125C: setup 0.440 ns, hold 0.278 ns
    corner fast_1p32V_m40C: setup 2.500 ns, hold 0.067 ns

Against the route stage's DEF, only ``_00552_`` and ``net6018`` have other
wiring. The router's DRC report of the stage is empty.

The stage's checks were seen to fail on bad input, in copies of the
script outside the tree: with the move and the wire removal left out it
stops with ``A_DOUT[31] is still over the margin`` (64.2 fF), and with
the margin at 20 fF it stops on the complexity SRAM's ``A_DOUT[32]``,
whose load is not a single buffer.

Sign-off
--------

``make signoff-qte_top_135`` at commit 4286c73, 4,244 s, with
``--record`` (``2026-12-25-sram-loads/qte_top_135.txt``)::

    PASS  electrical   19 of 19 items passed, 217 s
    PASS  drc          3 of 3 items passed, 4235 s
    SIGNOFF PASS qte_top_135: 30 passed; not applicable: frozen, rebuilt, faults, record

Release 2.0's top laid out from the mended RTL is signed off. The heaviest
SRAM output is now ``u_rate.u_vbv.u_macro/A_DOUT[4]`` at 51.63 fF. The
recorded figures against the failed run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Failed run (0bf01cb)
     - With the repair (4286c73)
   * - Worst SRAM output load, slow corner
     - 64.37 fF (``A_DOUT[31]``), over 64
     - 51.63 fF (``A_DOUT[4]``)
   * - Setup slack, slow corner
     - +0.481 ns
     - +0.481 ns
   * - Hold slack, fast corner
     - +0.061 ns
     - +0.061 ns
   * - Power, typical corner
     - 105.399 mW
     - 105.399 mW
   * - Cell area
     - 372,741 um2
     - 372,741 um2
   * - Wire length
     - 1,736,270 um
     - 1,736,280 um
   * - Mutants caught, all and control
     - 93.3%, 85%
     - 93.3% (28 of 30), 85% (17 of 20), survivors 2, 23, 94, 101
       and 109

Of the figures in ``runs/signoff.csv`` only the wire length (by about
10 um) and the setup slack (by 0.000001 ns) changed. ``qte_top_135.png``
in the same folder is the routed top as judged.

Own checks
----------

``make grade-handoff grade-checks THREADS=4`` at 4286c73 (154 s and
2,242 s) passed on the repaired top: the constraint check and its
self-test, RTL identity, port traces of the sky130, IHP, RTL and layout
builds in every run, the hand-off pins against release 1.1's hand-off,
the hand-off timing (top setup +0.481 ns slow, hold +0.061 ns fast, within
0.5 ps of the project's constraints), four-state simulation, scan shift,
flat timing (func slow setup +0.480 ns, func fast hold +0.061 ns), the
stricter antenna check of both levels, cells by class, the layout check
and the path table (rate decision +1.129 ns, SRAM clock advance at least
0.841 ns at the top and 0.969 ns in the partition).

Release bars
------------

``make grade-release`` at 4286c73 passed the partition's release run
(``2026-12-25-sram-loads/qte_trial_135.release.txt``)::

    SIGNOFF PASS qte_trial_135: 30 passed; not applicable: frozen, rebuilt, levels, faults

with the survivors of release 2.0's record (2 and 29 of all, 96, 97, 103,
105, 108 and 109 of the control mutants). Its top run was stopped after
its coverage check, to leave memory for the retry of release 4.0's decks
check, and run again alone with ``signoff run signoff/qte_top_135.toml
-j 8 --release`` at 9840a72, on the same layout, 2,942 s
(``2026-12-25-sram-loads/qte_top_135.release.txt``)::

    SIGNOFF PASS qte_top_135: 31 passed; not applicable: frozen, rebuilt, faults

The top's survivors are those of the whole run: 2, 23, 94, 101 and 109.
