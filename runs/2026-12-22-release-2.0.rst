Release 2.0: the 135 MHz grade, clean build and sign-off of all five configurations
====================================================================================

The grade was first built and closed in the development build, then
rebuilt from a clean checkout. We cloned the repository at commit 129d600
into a new folder, linked its ``build/`` to an empty folder, and ran
``make signoff THREADS=8`` and then ``make grade-release THREADS=8``.
``make signoff`` built the grade first (its sources, both levels from
synthesis at 7.407 ns to GDS, its hand-off views), ran the whole sign-off
of ``qte_trial_135`` and ``qte_top_135`` with ``--record`` and the grade's
own checks, and then rebuilt and signed off releases 1.0 and 1.1 as their
own release runs did. The recorded runs of the grade::

    SIGNOFF PASS qte_trial_135: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS qte_top_135: 30 passed; not applicable: frozen, rebuilt, faults, record

Releases 1.0 and 1.1 then passed as in their own release runs::

    SIGNOFF PASS qte_trial: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS qte_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS qte_top_eco: 31 passed; not applicable: rebuilt, faults, record

Every stage passed, the project's own checks of all three releases among
them, and the rows of releases 1.0 and 1.1 in ``runs/signoff.csv`` came
out unchanged. The run added the 34 rows of the grade's two levels.
``make grade-release`` then gave SIGNOFF PASS on ``qte_trial_135`` (30
passed) and ``qte_top_135`` (31 passed) with the release bars.

The build machine was then replaced, and that run's build folder and logs
went with it before this record landed. We therefore ran the same two
commands again on the new machine, from a clean checkout of commit dd16778
(the commits after 129d600 change documents, the proposed better tests,
CI steps, the grade's settings file, which now takes the released levels'
settings and adds only what differs, and comments in the grade's
floorplans). Every stage of ``make signoff`` passed again, in 12,721 s,
with the same five SIGNOFF PASS lines, and the recorded figures of all
five configurations in ``runs/signoff.csv`` came out exactly as in the run
of 129d600. ``make grade-release`` gave::

    SIGNOFF PASS qte_trial_135: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS qte_top_135: 31 passed; not applicable: frozen, rebuilt, faults

In these release bars the top's mutant survivors were 2, 94 and 101;
mutant 23, which the first run's release bars had counted as a survivor
(it is proved equivalent in the whole runs), was not among them. The
partition's release run met its bar with survivors 2 and 29 of the 30
mutants and 96, 97, 103, 105, 108 and 109 of the 20 control mutants (28 of
30 and 14 of 20, the 93.3% and 70.0% that the whole runs give for the
design's own bench alone). With the top's bench as well, only 29 and 108
survive; they stand in ``tb/pending`` (``doc/verification.rst``, section
Release 2.0). The DRC
of both release runs left out the kit's extra rules, as sign-off does in
a release run of over 10,000 cells (the whole recorded runs ran them), and
checked no density.

The release bars' excerpts (``qte_trial_135.release.txt`` and
``qte_top_135.release.txt``) are from this second run; the whole runs'
excerpts and the stage table below are from the first.

In the first run the grade's DEF and GDS of both levels were byte for
byte those of the development build. Their SHA-256 sums from the second
run, and those of releases 1.0 and 1.1, stand in
``2026-12-22-release-2.0/layout.sha256`` for later runs to compare with;
the first run's sums were not kept, so the two clean runs are compared by
their recorded figures alone. Short excerpts of the reports are in
``2026-12-22-release-2.0/`` with pictures of both routed levels and of
their spare cells, drawn alone among the blocks and SRAMs; the pictures
and the excerpts of the whole runs and own checks are from the run of
129d600, and ``checks.txt``'s lines all recur in the log of dd16778.

Development
-----------

The first layout, before spare cells, met timing at both levels with no
RTL change: sign-off's timing gave +0.615 ns setup and +0.041 ns hold in
the partition and +0.472 ns and +0.038 ns at the top. The plan had feared
-0.54 ns on the rate decision, which release 1.1's ECO had placed among
locked cells with its receive registers 900 um apart. The fresh placement
put them beside the decision's cone, and the path met with +1.053 ns, so
the grade's patch stayed empty (the design review, finding GR-1).

With the spare cells in, the partition passed its whole sign-off in the
development build. The top failed, on two things::

    FAIL  antenna      0 of 1 items passed, 67 s
            fail nets: 2 nets break an antenna rule: _00608_ on Metal4 at u_trial0/rst_core_n (ratio 235.25, at most 200.00),
            u_output.rd_base[6] on Metal4 at u_trial0/rd_base[6] (ratio 210.41, at most 200.00)
    ERROR lvs          2 of 3 items passed, 1405 s
            error run: macro.report: build/signoff/qte_trial_135 is empty or is not a file

The second was our configuration: the top's ``[[macro]]`` named the
partition's report folder where sign-off wants its ``report.json``, and
DRC, LVS, power, drop and levels stopped on it. The first was a miss of
the router's own antenna check, which read no violation on the same
database; on these nets it sees the long wire on Metal5 with a ratio of
about 129, where sign-off's OpenROAD check sees 223 on Metal4. Release 1.0
and 1.1 have no such net, so they never showed the difference. The fix is
a scripted repair inside the grade's route stage (``flow/grade.mk``):
the routed DEF is checked in OpenROAD as sign-off checks it
(``flow/antenna_check.tcl``), the router puts a diode beside each
reported pin with every other cell locked and routes those nets again
(``flow/antenna_repair.tcl``), and the stage fails unless the check then
finds nothing::

    antenna: diode ANTENNA_ECO_0 on _00608_ beside u_trial0/rst_core_n at 191.92 223.02 um
    antenna: diode ANTENNA_ECO_1 on u_output.rd_base[6] beside u_trial0/rd_base[6] at 2763.92 165.90 um
    [INFO ANT-0002] Found 2 net violations.     (before)
    [INFO ANT-0002] Found 0 net violations.     (after)

Timing did not move. Sign-off's antenna, DRC, LVS, power, drop and levels
checks then passed on the repaired top in the development build, and the
clean run passed whole.

Release 1.1 against the grade
-----------------------------

Release 1.1's figures are from its own clean run (4d445c3), except its
slow-corner power, which ``make eco-power-slow`` measured in this run. The
grade's are from this run. Slack is at the slow corner for setup and at
the fast corner for hold. Cells are the placed standard cells of the level
without fill and decap, spare cells included. At the slow corner the
block's power counts each partition at its own slow figure.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1, partition
     - Release 2.0, partition
     - Release 1.1, top
     - Release 2.0, top
   * - Core period
     - 8.695 ns
     - 7.407 ns
     - 8.695 ns
     - 7.407 ns
   * - Setup slack
     - +1.613 ns
     - +0.690 ns
     - +0.745 ns
     - +0.182 ns
   * - Hold slack
     - +0.080 ns
     - +0.067 ns
     - +0.033 ns
     - +0.078 ns
   * - Placed cells
     - 11,369
     - 11,411 (154 spare)
     - 18,503
     - 19,136 (182 spare, 2 diodes of the repair)
   * - Cell area
     - 191,838 um2
     - 193,098 um2
     - 366,930 um2
     - 372,739 um2
   * - Utilization
     - 52.3%
     - 52.4%
     - 79.6%
     - 79.8%
   * - Wire length
     - 644,955 um
     - 642,974 um
     - 1,712,320 um
     - 1,770,985 um
   * - Power, typical corner
     - 15.95 mW
     - 18.67 mW
     - 89.73 mW, block
     - 105.45 mW, block
   * - Power, slow corner
     - 13.17 mW
     - 15.41 mW
     - 73.79 mW, block
     - 86.71 mW, block
   * - Static IR drop, typical
     - 0.031%
     - 0.038%
     - 0.087%
     - 0.076%
   * - Clock insertion delay, slow, typical, fast
     - 1.673, 1.060, 0.712 ns
     - 1.748, 1.111, 0.747 ns
     - 2.281, 1.453, 0.992 ns
     - 2.457, 1.571, 1.075 ns

Release 1.1's top run at the slow corner read 84.91 mW with each partition
at its typical 15.95 mW, so its block is 84.91 - 4 x 15.95 + 4 x 13.17 =
73.79 mW, the figure release 1.0's own run gave (73.78 mW). The grade's top
run at the slow corner read 99.75 mW with each partition at its typical
18.67 mW, so the block is 99.75 - 4 x 18.67 + 4 x 15.41 = 86.71 mW.

Paths of the plan's table
-------------------------

``make check-grade-paths`` at the slow corner, on the routed levels::

    qte_trial:
    PATHS sram_clock_advance: met least 0.969 ns ahead of the flops' mean arrival 1.836 ns (1537 flops)
    PATHS sram_read: met slack 0.690 ns, u_level_buffer.g_lane[0].u_sram.u_macro/B_DOUT[23] to u_level_buffer.g_lane[0].u_sram.read_data[23]$_DFF_P_/D, 0 cells
    PATHS sram_inputs: met slack 1.667 ns, u_level_buffer.reads_left[0]$_DFFE_PP0P_/Q to u_level_buffer.g_lane[0].u_sram.u_macro/B_MEN, 12 cells
    qte_top:
    PATHS sram_clock_advance: met least 0.880 ns ahead of the flops' mean arrival 2.501 ns (3645 flops)
    PATHS sram_read: met slack 1.625 ns, u_weight.u_reciprocal.u_macro/A_DOUT[13] to u_weight.u_reciprocal.read_data[13]$_DFF_P_/D, 1 cells
    PATHS sram_inputs: met slack 4.466 ns, u_rate.ram_mask[4]$_DFFE_PP_/Q to u_rate.u_vbv.u_macro/A_BM[32], 4 cells
    PATHS rate_decision: met slack 1.053 ns, u_rate.limit_low_q[0]$_DFFE_PP_/Q to u_rate.chosen_cbp[1]$_DFFE_PP_/D, 29 cells
    PATHS bit_totals: met slack 3.963 ns, u_trial0/bits_quant_scale0[1] to u_rate.quant_q[1]$_DFF_P_/D, 0 cells

RTL changes
-----------

None. ``grade/release-2.0.patch`` is empty, because no report called for
one: every path of the plan's table met with the RTL of release 1.1, the
rate decision first among them. The top's worst path is now the
configuration read into the VBV write data, +0.182 ns::

    u_east_config.read_q[0]$_DFFE_PP0P_/Q -> ... _19862_/Y (sg13g2_nand4_1) 1.548 ns ... -> u_rate.ram_data[13]$_DFFE_PP_/D

Its delay is in two weak cells on long wires, which repair left as they
were because the path met timing. It is listed as open in the README.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Result
   * - grade: sources, synthesis of both levels and the sky130 reference
     - 20 s
     - pass
   * - grade: both levels to GDS with spare cells and antenna repair, extraction, views, pictures, spare lists
     - 134 s
     - pass
   * - release 1.1's hand-off views (built on the way: release 1.0's layout and the ECO)
     - 114 s
     - pass
   * - grade: hand-off views
     - 91 s
     - pass
   * - grade: hand-off timing check
     - 197 s
     - pass
   * - whole sign-off of qte_trial_135
     - 636 s
     - pass
   * - whole sign-off of qte_top_135
     - 2,440 s
     - pass
   * - grade: power and drop at the slow corner
     - 257 s
     - pass
   * - grade: constraint difference
     - 1 s
     - pass
   * - grade: its self-test
     - 1 s
     - pass
   * - grade: RTL identity of its copy
     - 1 s
     - pass
   * - grade: port traces against release 1.1's RTL
     - 118 s
     - pass
   * - grade: pins and outline against release 1.1
     - 1 s
     - pass
   * - grade: four-state, scan, flat timing, antenna, cells by class
     - 1,020 s
     - pass
   * - grade: layout check, placed and routed
     - 2 s
     - pass
   * - grade: path table
     - 2 s
     - pass
   * - release 1.0: synthesis of both levels
     - 1 s
     - pass
   * - release 1.0: sky130 reference
     - 14 s
     - pass
   * - release 1.0: layout of both levels
     - 23 s
     - pass
   * - release 1.0: hand-off views
     - 83 s
     - pass
   * - release 1.0: their timing check
     - 183 s
     - pass
   * - release 1.0: equivalence of the placed partition
     - 3 s
     - pass
   * - whole sign-off of qte_trial
     - 494 s
     - pass
   * - whole sign-off of qte_top (release 1.0)
     - 2,351 s
     - pass
   * - release 1.1: patched sources and synthesis
     - 1 s
     - pass
   * - release 1.1: ECO stage
     - 2 s
     - pass
   * - release 1.1: hand-off views, built already
     - 4 s
     - pass
   * - release 1.1: hand-off timing check
     - 200 s
     - pass
   * - whole sign-off of qte_top_eco
     - 2,557 s
     - pass
   * - own checks of release 1.0
     - 1,078 s
     - pass
   * - release 1.1: patched bench on its RTL
     - 19 s
     - pass
   * - release 1.1: patched bench on release 1.0's RTL
     - 24 s
     - pass
   * - release 1.1: RTL identity
     - 1 s
     - pass
   * - release 1.1: port traces
     - 92 s
     - pass
   * - release 1.1: pins and outline against 1.0
     - 1 s
     - pass
   * - release 1.1: four-state, scan, flat timing, antenna
     - 831 s
     - pass
   * - release 1.1: power and drop at the slow corner
     - 127 s
     - pass

``make signoff`` took 13,124 s in all (218 minutes) on 8 threads. The
second clean run's stage times, 12,721 s in all, are in
``2026-12-22-release-2.0/stages-dd16778.txt``, as ``make signoff`` wrote
them.

Not run or not checked
----------------------

* Metal density is not checked, and the SRAMs are black boxes to DRC and
  LVS, as for the released levels.
* The spare flops are not do-not-touch in the database (the stitcher and
  the clock tree connect them); every spare cell came out with its master
  and place in this run, as the spare lists show.
* The DRC of both grade levels' release runs left out the kit's extra
  rules, which sign-off skips in a release run of over 10,000 cells; the
  whole recorded runs ran them.
* The grade ran on the project's build machine and on the one that replaced it,
  and on no other host.
