Release 2.0 on the mended reset units: sign-off and own checks
==============================================================

Release 2.0's levels, ``qte_trial_135`` and ``qte_top_135``, were laid out
again from the mended RTL in the reset mend's build
(``runs/2026-12-24-reset-mend.rst``) but not signed off again. These runs
judge that build as it stands; no layout stage ran again. Release 2.2
replaces releases 2.0 and 2.1 in production (the README's opening), and
release 2.1's metal ECO, drawn against release 2.0's first wiring, still
runs at commit 30a28ff alone.

Partition
---------

``make signoff-qte_trial_135`` at commit 693e370, 1,189 s, with
``--record`` (``2026-12-25-release-2.0-mended/qte_trial_135.txt``)::

    SIGNOFF PASS qte_trial_135: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every recorded figure equals the first release 2.0 run's (setup +0.690 ns,
hold +0.067 ns, 18.673 mW, 193,098 um2), so ``runs/signoff.csv`` did not
change: the partition's RTL and layout are unchanged.

Top
---

``make signoff-qte_top_135`` on the same build, at commit 0bf01cb, 4,878 s,
with ``--record`` (``2026-12-25-release-2.0-mended/qte_top_135.txt``)::

    FAIL  electrical   17 of 19 items passed, 233 s
    PASS  drc          3 of 3 items passed, 4858 s
    SIGNOFF FAIL qte_top_135 (not signed off): 29 passed; failed: electrical; not applicable: frozen, rebuilt, faults, record

Every other check passed. ``qte_top_135.png`` in the same folder is the
routed top as judged (the build's picture of its final stage). The
recorded figures, against the first release 2.0 run's:

.. list-table::
   :header-rows: 1

   * - Figure
     - First run (129d600)
     - Mended top
   * - Setup slack, slow corner
     - +0.182 ns
     - +0.481 ns
   * - Hold slack, fast corner
     - +0.078 ns
     - +0.061 ns
   * - Power, typical corner
     - 105.452 mW
     - 105.399 mW
   * - Cell area
     - 372,739 um2
     - 372,741 um2
   * - Synthesized cells
     - 14,113
     - 14,137
   * - Wire length
     - 1,770,990 um
     - 1,736,270 um
   * - Mutants caught, all and control
     - as listed in ``tb/pending``
     - 93.3%, 85% (survivors 2, 23, 94, 101 and 109; 109 is new with
       the mended link, as on release 1.1's top)

The run wrote these figures into ``runs/signoff.csv`` as ``--record``
does; they are the mended top's.

The electrical check fails on one pin at the slow corner, in both modes::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_rate.u_vbv.u_macro/A_DOUT[31] 64.37 fF (at most 64)

Cause, read from the routed database: the VBV SRAM's data output bit 31
(net ``_00552_``) drives one buffer, ``max_cap6018``, that the design
repair put in for this load, but the buffer stands 214 um east of the SRAM
pin (pin at x = 2,581.9 um, buffer at 2,796.5 um), so the output drives
234 um of wire. The other output bits of the same SRAM drive 25 to 236 um
(27 of the 64 more than 100 um), and bit 31's track beside the SRAM's
output wires makes its load the largest (``runs/2026-12-25-sram-loads.rst``).
At the slow corner, whose wire capacitance is 1.12 times the extracted
one, the pin's load is 0.37 fF over the SRAM's limit. The first release
2.0 layout, from the RTL before the mend, passed this check.

The fix, a stage after routing that moves the buffer beside the SRAM pin,
and the whole run that passed on it are in ``runs/2026-12-25-sram-loads.rst``.

Own checks
----------

``make grade-handoff grade-checks THREADS=4`` (2,846 s) passed on the same
build: the constraint check and its self-test (which fails on a changed
input delay and on another period, as it must), RTL identity, port traces
of the sky130, IHP, RTL and layout builds, the hand-off pins against
release 1.1's present hand-off (only antenna figures differ) and the
hand-off timing (top setup +0.481 ns slow, hold +0.061 ns fast), four-state
simulation, scan shift, flat timing (func slow setup +0.480 ns, func fast
hold +0.061 ns), the stricter antenna check of both levels, the layout
check and the path table of the plan (rate decision +1.129 ns, SRAM clock
advance at least 0.841 ns at the top).
