Release 1.1's ECO: new cells kept out of crowded tiles
======================================================

Release 1.1's ECO on the mended release 1.0 top passed every check of the
sign-off command in its run of commit 3fecb9e but missed its own goal on
nets routed again: 2,152 against at most 2,000
(``runs/2026-12-24-eco-aim.rst``). This record finds the cause of the
nets that the ECO moved without touching them, gives the change that
keeps them in place, and the whole sign-off run on it.

Cause
-----

The router's log of the stage of 3fecb9e says that the incremental global
route took off parts of the wires of 389 nets (``DRT-9862``). Compared with
the released DEF (``build/qte_top/final.def``), 391 nets that the netlist
change does not touch had other wiring after the ECO. Of these, 337 had
Metal2 or Metal3 wire over a cell that the ECO added, resized or moved,
and 54 had none. The new cells sat in free sites under dense signal
wiring, and reaching their pins through Metal2 and Metal3 moved the wires
above them. The overflow that the changed nets left in the east strip
(284 tracks) adds the rest.

With the route alone changed, the count does not fall: earlier trials
left the route's capacity alone, accepted overflow, routed the changed
nets without capacity limits or took away the overflow rounds, and moved
391 to 604 nets. Two more trials held the wired nets
with the router's do-not-touch mark (the incremental global route takes
their wires off all the same: 393), and two gave the changed nets only
the upper layers (618 and 853, with more overflow and setup down to
+0.44 ns).

So the placement has to change. Measured on the released DEF in tiles of
10 um, the new cells of 3fecb9e (in the trial that repeats its stage)
stood where Metal2's tracks were 32% taken at the median and 46% at the
upper quartile.

Change (980764a, with the hook of efc10d1)
------------------------------------------

``flow/eco_wiring_map.py`` measures on the released DEF the share of each
10 um tile's Metal2 and Metal3 tracks that signal wires take, and writes
the tiles over 25% on Metal2 or 30% on Metal3 as rectangles (4,093 tiles
in 828 rectangles). The ECO stage puts a partial placement blockage at a
density of 0.5 over each, below what the locked cells already take there,
while it places and repairs the new cells, and takes them away again
before the placement is checked. Nothing else in the stage changed.

Trials
------

Each trial is the stage script of 3fecb9e with one change, at 3 threads
on the same database, not committed. The nets are counted against the
released DEF: new nets, nets whose pins changed, untouched nets whose
wiring changed, and removed nets; sign-off's count was 3 less than the
sum for the stage of 3fecb9e and 6 less for the stage taken. Setup is the worst slack at the slow corner
on the stage's own SPEF.

.. list-table::
   :header-rows: 1

   * - Trial
     - New, pins, moved, removed
     - Sum
     - Setup, slow
   * - Stage of 3fecb9e
     - 1,054, 513, 391, 197
     - 2,155
     - +0.799 ns
   * - Wired nets marked do-not-touch through routing and repair
     - 1,043, 505, 393, 193
     - 2,134
     - +0.798 ns
   * - The same, through routing only
     - 1,054, 512, 393, 197
     - 2,156
     - +0.798 ns
   * - Changed nets given Metal4 to TopMetal1
     - 1,055, 517, 853, 197
     - 2,622
     - +0.437 ns
   * - Changed nets given Metal3 to TopMetal1
     - 1,054, 514, 618, 197
     - 2,383
     - +0.560 ns
   * - The top's own layer adjustments set before the incremental route
     - 1,054, 513, 391, 197
     - 2,155
     - +0.799 ns
   * - Routability-driven placement, target 0.7
     - 1,035, 515, 410, 197
     - 2,157
     - +0.947 ns
   * - Placement with two sites of padding
     - 1,056, 512, 449, 197
     - 2,214
     - +0.922 ns
   * - Routability-driven placement, target 0.5, one site of padding
     - 1,065, 519, 239, 198
     - 2,021
     - +1.183 ns
   * - The same, target 0.3
     - 1,117, 515, 254, 198
     - 2,084
     - +0.940 ns
   * - Target 0.5, one site of padding, stronger swelling
     - 1,068, 512, 222, 197
     - 1,999
     - +0.970 ns
   * - Target 0.5, no padding
     - 1,067, 514, 215, 197
     - 1,993
     - +1.021 ns
   * - Target 0.5, no padding, netlist kept by the placer
     - 1,056, 509, 256, 197
     - 2,018
     - +1.134 ns
   * - Stronger swelling, netlist kept by the placer
     - 1,051, 519, 190, 197
     - 1,957 (the same at 8 threads)
     - +0.920 ns
   * - Target 0.5, one site of padding, netlist kept by the placer
     - 1,055, 509, 214, 198
     - 1,976 (the same at 8 threads)
     - +1.200 ns
   * - Stronger swelling, netlist kept, blockages over 25% and 30%
     - 995, 507, 125, 199
     - 1,826
     - +1.090 ns
   * - The same, blockages over 35% and 40%
     - 1,009, 510, 198, 197
     - 1,914
     - +0.991 ns
   * - Target 0.5, netlist kept, blockages over 25% and 30%
     - 1,007, 514, 121, 199
     - 1,841
     - +0.890 ns
   * - Blockages over 25% and 30% alone, placement as in 3fecb9e (taken)
     - 1,009, 513, 100, 197
     - 1,819
     - +0.891 ns

The routability-driven trials moved fewer nets but varied by about 60
between close settings and stayed within 50 of the goal. The blockages
alone, with the placement command as before, gave the lowest count and
the fewest settings; the new cells then stood where Metal2 was 0% taken
at the median and 17% at the upper quartile. The stage at 8 threads
(``make eco``, 85 s with extraction) gave the same figures as the trial
at 3.

Whole run
---------

``make signoff-qte_top_eco`` on the build of commit 980764a, 4,725 s,
with ``--record`` (``2026-12-25-eco-wiring/qte_top_eco.txt``); the run
ended at 6d75d23, which changes only the hand-off checks'
prerequisites::

    PASS  drc          3 of 3 items passed, 4715 s
    PASS  goals        14 of 14 items passed, 0 s
    SIGNOFF PASS qte_top_eco: 31 passed; not applicable: rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run of 3fecb9e
     - Run of 980764a
   * - Nets routed again
     - 2,152
     - 1,813 (goal at most 2,000)
   * - Cells added, removed
     - 1,066, 209
     - 1,021, 209
   * - Setup slack, slow corner
     - +0.799 ns
     - +0.891 ns (goal at least +0.65)
   * - Hold slack, fast corner
     - +0.093 ns
     - +0.093 ns (goal at least +0.025)
   * - Cell area
     - 370,722 um2
     - 370,339 um2
   * - Wire length
     - 1,715,730 um
     - 1,730,570 um
   * - Power, typical corner
     - 89.954 mW
     - 89.949 mW (static drop 0.123%)
   * - Mutants caught, all and control
     - 93.3%, 85%
     - 93.3%, 85% (the same survivors 2, 23, 94, 101, 109)

``eco.png`` marks the cells that the ECO added, resized or moved: the rate
decision's cone beside ``u_trial2`` in the east strip, and cells spread
along the east and west strips.

Release bars
------------

``signoff run signoff/qte_top_eco.toml -j 8 --release`` with its own
output folder, on the same build right after the whole run, 3,569 s
(``2026-12-25-eco-wiring/qte_top_eco-release.txt``)::

    PASS  goals        14 of 14 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS qte_top_eco: 32 passed; not applicable: rebuilt, faults

The mutant survivors are the five in ``tb/pending`` (2, 23, 94, 101, 109).
This is the first run of the release bars on release 1.1's top since the
reset mend.

Own checks
----------

``make eco-checks THREADS=4`` at commit 980764a (2,761 s) passed on the
same build: the patched bench on release 1.1's RTL and on release 1.0's,
RTL identity, port traces of the sky130, IHP, RTL and layout builds in
every run, four-state simulation, scan shift, flat timing (func slow setup
+0.891 ns, func fast hold +0.080 ns) and the stricter antenna check of
both levels.

The hand-off checks in that target read the hand-off folder as it stood,
which still held views of an earlier ECO database: its timing check read
setup +0.132 ns, that database's figure. The same held for ``make
eco-checks`` in the run of 3fecb9e (``runs/2026-12-24-eco-aim.rst``), so
its hand-off pin and timing checks did not judge that ECO's views. Commit
6d75d23 has both checks build the views first, and ``make
check-eco-handoff-pins check-eco-handoff-timing THREADS=4`` (557 s) then
passed on the present ECO: the pins and outline equal release 1.0's, and
the views time at +0.891 ns of setup at the slow corner and +0.093 ns of
hold at the fast one, within 0.5 ps of the project's own timing
(``2026-12-25-eco-wiring/handoff.txt``).

``make eco-power-slow THREADS=4`` at commit 6d75d23 (sign-off's power and
drop checks alone at the slow corner, 300 s) passed: 85.078 mW for the top
with each partition at its typical 15.95 mW, so 85.078 - 4 x 15.95 + 4 x
13.17 = 73.96 mW for the block with the partitions at their slow figure
(73.96 mW on the ECO of 3fecb9e too), and static drop 0.124%.

Release 4.0's top: decks check tried again
-------------------------------------------

``signoff run signoff/qte_top_sp.toml -j 4 --only decks`` with its own
output folder, sign-off 1.6d, on the mended top of release 4.0 (the same
GDS as in ``runs/2026-12-24-mended-signoffs.rst``), started beside the
ECO's trials and whole run. Its first step, which holds the GDS to the
database, ran on one core for 116 minutes and grew to 29.5 GB without
ending; earlier runs on this top took 43 to 44 minutes for it. It was
stopped to keep memory for the release bars of release 1.1's top. No
verdict; the ``tool:`` row in ``tb/pending`` stays.
