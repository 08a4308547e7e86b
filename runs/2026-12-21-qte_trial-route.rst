Partition from placement to GDS
===============================

The partition (``qte_trial``) was taken from its placed database through
the clock tree, global and detailed routing, fill and GDS, and its views
for the top (abstract, one timing view a corner, netlist and parasitics)
were written from the routed database. Every stage ran on 8 threads and
saved its database and DEF. Sign-off ran in part after each layout and
then whole.

Clock tree
----------

The router's tree builder gave the 1,526 registers a tree of depth 7 to 8
from ``clk_core``, with clusters of 8 for the kit's fanout limit, a mean
latency of 1.32 ns and a skew of 62 ps. No tap inside it lies early enough
near the level buffers: the earliest upright net near them arrived at
0.51 ns, and a branch from it reached the SRAM clock pins at 0.65 to
0.78 ns, against the 0.53 ns that the planned advance of 0.8 ns asked.
The SRAM clock pins were therefore taken off the clock net before the tree
was built, and each SRAM got its own chain from the clock pin, a strong
buffer every 500 um and a last buffer under its pins. The chains reach the
pins at 0.74 and 0.88 ns, so the registers' tree was put behind three
buffers at its root until the later SRAM was 0.8 ns ahead.

::

    clock: registers at 1.315 ns on average, latest SRAM clock pin at 1.028 ns, 0 root delay buffers
    clock: registers at 1.744 ns on average, latest SRAM clock pin at 0.884 ns, 3 root delay buffers
    clock: u_level_buffer.g_lane\[0\].u_sram.u_macro/A_CLK at 0.739 ns, 0.967 ns ahead of the registers
    clock: u_level_buffer.g_lane\[1\].u_sram.u_macro/A_CLK at 0.884 ns, 0.822 ns ahead of the registers

A chain of buffers at 250 um spacing was tried first. It reached the far
SRAM at 1.32 ns and needed seven root buffers (registers at 2.15 ns), so
the spacing went to 500 um with the strongest buffer.

Grid
----

Metal5 straps over the logic now lie at mid-row, 1 um wide every eight
rows, between the rails, so that no strap covers the via stacks from the
rails to the TopMetal1 straps. pdngen reported no PDN-0179, the rails kept
all 3,267 of their via stacks, and grid, routing, drc and lvs passed with
them.

Sign-off findings and fixes
---------------------------

* The first partial run could not read the DEF (``cannot file VIA
  GENERATE rule viaTop1Array``): the flow read the kit's technology LEF,
  and sign-off reads the platform's, whose via rules have other names. The
  flow now reads the platform's LEF, Liberty and GDS of the cells.
* ``electrical: port_buffers: 62 ports meet logic with no buffer or pad
  between``. Placement now puts a buffer on every port.
* The first whole run stopped in rtl, structure, equiv, crossings, power
  and parasitics on ``Cannot add cell \clock_delay_0 because a signal with
  the same name was already created``: the clock script gave its new buffers
  and their nets one name. The nets now end in ``_clock``.

Results
-------

The partial run was made on the layout before the nets were renamed, and
the whole run on the layout rebuilt from the clock tree after it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed, before this run
     - Partial sign-off 3
     - Whole sign-off 4
   * - Setup WNS, slow / typ / fast (ns)
     - +1.08 (placed, ideal clock)
     - +1.711 / +2.892 / +3.365
     - +1.711 / +2.892 / +3.365
   * - Hold, slow / typ / fast (ns)
     - not timed
     - +0.225 / +0.148 / +0.084
     - +0.306 / +0.174 / +0.073
   * - TNS (ns)
     - 0
     - 0
     - 0
   * - Global route overflow
     - 465 tracks at first routes
     - 0
     - 0
   * - Router violations
     - not routed
     - 0
     - 0 (drc: 0 markers)
   * - Cells (placed, no fill)
     - 9,109
     - 11,257
     - 11,257
   * - Cell area (um2)
     - 181,044
     - 190,314
     - 190,314
   * - Utilization
     - 51.1%
     - 52.1%
     - 52.1%
   * - Clock latency / skew (ns)
     - ideal
     - 1.470 / 0.108
     - 1.731 / 0.108

Whole sign-off
--------------

The third whole run (``signoff run signoff/qte_trial.toml -j 8``) passed 26
checks, every layout check among them. It failed gatesim, at the RTL's
assertion ``qte_rate.sv:332`` on the synthesized netlist as on the routed
one, and mutants, with 12 of 20 control mutants caught (60%, at least 70).
Both were taken up in the RTL and the bench, and the partition's netlist
came out of synthesis unchanged, so no stage was redone. The fourth whole
run, on the same layout, passed everything but record, which wants a row in
``runs/signoff.csv``::

    PASS  gatesim      20 of 20 items passed, 313 s
    PASS  mutants      2 of 2 items passed, 359 s
    PASS  drc          3 of 3 items passed, 651 s
    figures: ... power_mw=15.937 period_ns=8.695 setup_slack_ns=1.7114 hold_slack_ns=0.073206
    SIGNOFF FAIL qte_trial (not signed off): 28 passed; failed: record

The static drop was 0.49 mV (0.04%) against the partition's 1.5%.

Not checked
-----------

No decap cells were placed. The partition's timing views rest on one
extraction with the kit's nominal rules. Metal density was not checked.
