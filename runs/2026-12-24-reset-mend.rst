Reset sequencing mend: new layouts of the delivered releases
============================================================

The reset and link units, which every release shares, took a reset pin
that fell again soon after it rose too early (the design review, section
Reset sequencing after a short high time, RS-1 to RS-3):

* ``rst_core_n`` falling 4 to 31 ``clk_core`` edges after its rise reset
  the core at k+5 instead of k+37, because the timed reset looked at the
  one history sample taken 32 edges earlier, which still held the last
  reset's low level.
* ``rst_mux_n`` falling two ``clk_mux`` edges after its rise put the link
  in reset on the 3rd edge, the edge that took an allocation, for the same
  reason in the link's three-sample history.
* A core reset that cut the allocation handshake left the link waiting for
  an acknowledge with its request high, while the rate controller arms
  only after it sees the request low, so ``mux_alloc_ready`` stayed 0 until
  a link reset. With the first fault mended, the rated clocks keep this
  case away by about 50 ns of margin alone.

Commit d62c666 mends all three in the RTL: both timed resets are taken
from the synchronizer and every history sample, and the link's allocation
half returns to idle on the first ``clk_mux`` edge that sees ``rst_core_n``
high again. ``mux_alloc_ready`` still rises on the 3rd or 4th edge after
the pin rises. The partition's RTL does not change.

Tests before and after
----------------------

The reset sequencing bench (``tests/reset_tb.sv``, ``make reset-bench``)
drives ``qte_top`` at its pins with the three cases, and the cut case again
with ``clk_core`` at 3.5 ns, where the core's reset at k+37 comes less than
a ``clk_mux`` period after the link's last allocation. ``make
reset-bench-rtl RESET_RTL_DIR=...`` ran the same tests on the RTL of
30a28ff and on a copy with the reset timing mended but the old link:

.. list-table::
   :header-rows: 1

   * - Test
     - RTL of 30a28ff
     - Reset timing alone
     - Mended, releases 1.1, 2.2 and 4.0
   * - ``core_fall_after_rise``, d = 4 to 64
     - FAIL, flags cleared at k+5 for d = 4 to 31
     - PASS
     - PASS
   * - ``link_fall_after_rise``, gaps 0 to 24
     - FAIL, gap 2 leaves with scale code 25
     - PASS
     - PASS
   * - ``alloc_restart``, rated clocks
     - FAIL, 11 of 31 runs hang
     - PASS
     - PASS
   * - ``alloc_restart_cut``, ``clk_core`` 3.5 ns
     - FAIL, 28 of 43 runs hang
     - FAIL, d = 4 to 8 hang
     - PASS

A few lines of the logs::

    ERROR edge 71 (clk_mux edge 17): out_error_flags 00, expected 10 (d 4, edge k+5)
    ERROR edge 1511 (clk_mux edge 355): gap 2: macroblock of channel 11 with scale code 25 at edge start+224, expected channel 11 with code 4 at start+224
    ERROR edge 562 (clk_mux edge 53): d 4: mux_alloc_ready still 0 9 clk_mux edges after rst_core_n rose
    d 4: first allocation taken 103.9 ns after the fall, on edge k+30, 23.9 ns before edge k+37

On the mended RTL the four tests also passed at eight ``clk_mux`` phases,
and the cut test on the reset-timing-only copy failed at all eight. At a
``clk_core`` of 3.0 ns or less, outside the rated clocks, the link can take
an allocation after edge k+37, because 37 core periods are then no longer
than the three ``clk_mux`` edges that the link may take to see the fall.
Whether the first allocation of ``alloc_restart`` is written before k+37 is
not visible at release 1.1's pins and was not checked.

Layouts
-------

Every level was laid out again in an empty build folder (``/var/cache``,
``THREADS=4`` for the make steps, the layout pinned at 8 threads). The
partitions' RTL is unchanged, and their layouts equal the sums recorded
earlier byte for byte: the DEF and GDS of release 1.0's and 2.0's
partitions, and the DEF, GDS, netlists and views of release 2.2's and 4.0's
(``2026-12-24-reset-mend/partitions.txt``). Every top differs, since its reset and
link units changed.

Two layout runs started side by side both built release 1.0's top and
release 1.1's ECO at once, since release 2.2's floorplan reads release
1.1's routed DEF for its pins. Both outputs were moved aside and built again
alone; the DEF, GDS and database of each equal the first ones byte for
byte.

Release 1.1's ECO on the mended release 1.0 top adds 1,057 cells, moves 15,
removes 205 and resizes 15 (1,003, 21, 135 and 21 before), so its frozen
table was written again from the ECO's list of changed cells (4ff9982).

Release 4.0's top stopped in the clock trim stage. The routed VBV SRAM
clock came out 0.822 ns ahead, below the trim window of 0.83 to 0.96 ns,
so the stage took a trim buffer out of its chain for the first time, and
then unlocked the destroyed buffer::

    trim: clock_sram1_trim6 taken out for u_rate.u_vbv.u_macro/A_CLK
    Error: clock_trim.tcl, 158 dbInst_setPlacementStatus: the object was destroyed.

575c5c3 drops the buffer from the stage's list of locked cells first. The
stage then ends with the three SRAMs at 0.867, 0.922 and 0.844 ns.

Release 2.1's metal ECO stops at its first tap on release 2.0's mended
top, since its taps are drawn against the wiring built at 30a28ff::

    Error: route_changed.tcl, 172 tap of _00658_ at Metal3 2244000 1701840 spare_10_mux2/S lies on 0 of its horizontal wires, not one

Release 2.1 has been replaced by release 2.2, so 182a769 leaves its layout
stages out of ``make signoff`` and the release bars. They run at 30a28ff.
Release 2.2's pin check now compares with release 2.0's hand-off, whose
pins release 2.1 kept, and its power and clock breakdowns cover its own
levels.

Sign-off
--------

Whole runs, one at a time, with ``--record`` (``make signoff-LEVEL
THREADS=8``), while the project's own checks and CI ran beside them, so
their times are long. Excerpts, the routed tops' pictures and the stage
lists are in ``2026-12-24-reset-mend/``. Each stage list's header names
the commit at the start of the list, and each line the commit checked out
when that stage ended: the partitions ran at 4ff9982 to 45e7b9d, release
2.2's top at 45e7b9d to e9d8cdb, release 3.0's at e9d8cdb to 97f368f and
release 1.1's second run at 97f368f to 7ba5f3d. No commit inside a run
changed RTL, constraints, a sign-off configuration or a layout that it
read (the antenna repair and release 1.1's frozen table came before its
second run).

.. image:: 2026-12-24-reset-mend/qte_top_sp.png
   :alt: Routed top of release 4.0 with the mended reset units
   :width: 480

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Time
     - Setup, slow
     - Hold, fast
     - Power, typical
   * - ``qte_trial``
     - PASS, 29 passed
     - 1,280 s
     - +1.613 ns
     - +0.080 ns
     - 15.95 mW
   * - ``qte_trial_lp``
     - PASS, 29 passed
     - 1,476 s
     - +0.695 ns
     - +0.057 ns
     - 17.655 mW
   * - ``qte_trial_sp``
     - PASS, 29 passed
     - 1,433 s
     - +1.055 ns
     - +0.096 ns
     - 13.900 mW
   * - ``qte_top_lp``
     - PASS, 30 passed
     - 4,555 s
     - +0.778 ns (+0.766 before)
     - +0.097 ns (+0.090)
     - 89.509 mW (89.871)
   * - ``qte_top_compact``
     - PASS, 30 passed
     - 4,195 s
     - +0.719 ns (+0.810)
     - +0.039 ns (+0.062)
     - 90.587 mW (90.417)
   * - ``qte_top_eco``, second run
     - FAIL, goals only (30 checks passed)
     - 4,534 s
     - +0.132 ns (+0.745)
     - +0.093 ns (+0.033)
     - 89.954 mW (89.731)
   * - ``qte_top_sp``, drc and lvs left out
     - 28 passed
     - about 20 minutes
     - +1.086 ns
     - +0.049 ns
     - 75.341 mW, goal 79.5 mW

Release 1.1's second whole run, on the repaired top, took 4,534 s. Every
check of the sign-off command passed (30), and the ECO's own goals failed::

    FAIL  goals        12 of 14 items passed, 0 s
            fail nets_rerouted: 2142 (at most 2000)
            fail setup_slack_ns: 0.13213 (at least 0.65)

Hold is +0.093 ns and power 89.954 mW. The worst paths were not read
before this record was written, and both goals stand in ``tb/pending``.

The partitions' figures equal their earlier records, as their layouts do.

Release 1.1's first whole run on the mended top failed its antenna check::

    FAIL  antenna      0 of 1 items passed, 169 s
            fail nets: 4 nets break an antenna rule: net1892 on Metal4 at u_trial3/scan_in[2] (ratio 757.20, at most 200.00), net4385 on Metal4 at u_trial1/scan_in[2] (ratio 483.50, at most 200.00), u_broadcast.bc_mag1[14] on Metal4 at u_trial0/bc_mag1[14] (ratio 242.44, at most 200.00) and 1 more

OpenROAD's check found the same four on release 1.0's mended top, before
the ECO. Release 1.0's route stage had no antenna repair, which the later
flows added after the same finding at release 2.0's top, and its first
layout happened to have no violation. 60aecdb gives release 1.0's top the
later flows' repair: a diode beside each of the four pins, those nets
routed again, and OpenROAD's check then reads 0, also on release 1.1's ECO
top. The run was stopped after 21 checks and started again on the
repaired top.

Release 4.0's top has no whole run. Its whole run at 62a381d spent over
four hours in the decks check without a verdict. On the mended top, a run
of the drc check alone (``--only drc``, its own output folder) spent 44
minutes holding the GDS to the database and then an hour in the step
over the kit's black boxes on one core, while its memory grew; a watchdog
stopped it at 08:19 UTC when 6 GB of the machine's 47 were left, with a
whole run of another level beside it. Every other check then ran with
``--record`` (28 passed, the 79.5 mW goal among them). The item stands in
``tb/pending`` with a reason starting ``tool:``. The kit's DRC deck, run on
the top's GDS outside sign-off (deep mode, 6 threads), was killed by the
kernel at 18.5 GB after 37 minutes, so nothing stands in for DRC or LVS
yet.

Mutants: release 2.2's top, and releases 3.0's and 4.0's on the same RTL,
keep release 2.2's survivors under the same or near numbers and add the
picture type comparison (5); release 4.0's top adds two in the level
buffer (98, 103), which the block bench alone does not reach. Release
1.1's top adds 23 and 109 in CI's draw (``tb/pending``).

CI and own checks
-----------------

CI, now with release 4.0's partition through global placement, its
checks and equivalence, the early checks on all eleven levels and the
reset sequencing bench, passed 53 of 53 steps in 792 s from a fresh clone
of 45e7b9d with an empty HOME (``.ci/run``), beside the sign-off runs.
Coverage and mutants are drawn in CI only on the delivered releases' RTL.

The project's own checks of releases 2.2, 3.0 and 4.0 passed on the
mended build (``make`` stages of ``make signoff``), after
``check-compact-partition`` was given sums of release 2.2's mended
netlists (6e15b45), since the check held release 2.2's top netlist to
its first record. Release 1.1's own checks ran once on its top before
the antenna repair, all passing; after it, its port traces, pins and own
checks (``check-eco-own``) passed again. Releases 2.2's and 3.0's power stages and clock reports
ran again on their whole runs' activity: the block at the slow corner
73.45 and 74.34 mW, and 90.14 and 91.19 mW typical with each partition
instance's own activity. Not run again on the mended build: release 1.0's
and 2.0's sign-off and own checks, the release bars, release 1.1's power
at the slow corner, release 4.0's power and clock breakdowns.

The duplicate finder lists only the new bench's port connections against
the other benches' (six lines of instance ports).
