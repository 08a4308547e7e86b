Top from placement to GDS
=========================

The top (``qte_top``) was placed on the routed partition's abstract and
timing views, given its clock trees, routed, filled and streamed to GDS
with the partition's GDS and the SRAMs merged in. Every stage ran on 8
threads and saved its database and DEF.

Constraints
-----------

The first placement missed setup by 0.26 ns at ``scan_out[15]``, which
``u_trial3`` drives straight from its last scan flop. In functional mode
nothing samples the chains' outputs, so the functional SDC now drops their
setup check (``set_false_path -setup`` to the 21 ``scan_out`` ports, with
its reason written beside it). Their hold check and their budgets stay,
and shift mode times them as before. sdc, constrained and exceptions pass
with it.

Clock trees
-----------

The partitions' clock pins are sinks of the top's tree, and the tree
builder balances them with the latency that the partition's timing views
give (1.59 to 1.73 ns at the slow corner). The partition pins are reached
at 0.92 ns and the top's registers at 2.51 ns on average, so the
partitions' registers land within about 0.15 ns of the top's. The three
SRAMs get their own chains from the south clock pin, up the nearer strip
beside the column. ``clk_mux`` has its own tree of 23 buffers in the north
strip (0.41 ns, 10 ps of skew).

::

    clock: u_complexity.u_history.u_macro/A_CLK at 1.590 ns, 0.922 ns ahead of the registers
    clock: u_rate.u_vbv.u_macro/A_CLK at 1.567 ns, 0.945 ns ahead of the registers
    clock: u_weight.u_reciprocal.u_macro/A_CLK at 1.650 ns, 0.862 ns ahead of the registers
    clock: u_trial0/clk_core at 0.924 ns, registers at 2.512 ns

Congestion
----------

The logic gathers in the strips, and most in the north-east corner, where
the rate controller, the complexity memory and the east configuration
queue meet the east strip. Global routing was judged before any detailed
route:

.. list-table::
   :header-rows: 1

   * - Placement density
     - Routability
     - Capacity kept back, Metal2 / Metal3 / above
     - Overflow at the end (tracks)
     - Setup at global route (ns)
   * - 0.55
     - no
     - 0.65 / 0.5 / 0.15 (as the partition)
     - 544
     - +1.42
   * - 0.55
     - no
     - 0.3 / 0.2 / 0.1
     - 14
     - +1.37
   * - 0.55
     - yes
     - 0.3 / 0.2 / 0.1
     - 56
     - +1.12
   * - 0.45
     - yes
     - 0.3 / 0.2 / 0.1
     - 378 (265 edges short of tracks under the SRAM row)
     - +1.04
   * - 0.45
     - no
     - 0.3 / 0.2 / 0.1
     - 376
     - +0.53
   * - 0.55
     - yes
     - 0.2 / 0.1 / 0.05
     - 1
     - +1.48
   * - 0.65
     - yes
     - 0.3 / 0.2 / 0.1
     - 4
     - +1.28
   * - 0.65
     - yes
     - 0.2 / 0.1 / 0.05
     - 4
     - +1.30

The last row was kept. Its 4 tracks over lie on 4 gcell edges at the
north-east corner of ``u_trial3``, all with free tracks, and the detailed
route cleared them: 406 violations after the first pass, 0 after the
sixth. A spread placement (0.45) lengthened the wires under the SRAM row
and was worse.

Antennas
--------

832 ``sg13g2_antennanp`` diodes stand beside the partitions' inputs and
beside the gates that their outputs drive, because the partition's
abstract has no antenna values. check_antennas and sign-off's antenna
check pass.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed, before this run
     - Whole sign-off
   * - Setup WNS, slow / typ / fast (ns)
     - -0.26 (placed, ideal clock)
     - +1.492 / +2.817 / +3.218
   * - Hold, slow / typ / fast (ns)
     - not timed
     - +0.326 / +0.186 / +0.086
   * - TNS (ns)
     - not recorded
     - 0
   * - Global route overflow
     - overflow at first routes
     - 4 tracks
   * - Router violations, drc markers
     - not routed
     - 0, 0
   * - Cells (placed, own, no fill)
     - 13,440
     - 18,581
   * - Cell area (um2)
     - 343,863
     - 366,028
   * - Clock latency / skew (ns)
     - ideal
     - 2.450 / 0.339
   * - Static IR drop
     - not measured
     - 0.88 mV (0.07%)

The top is timed there by the partition's timing views. Flat timing of both
levels together (a flow script of this run, since folded into the
project's flat timing check, on both routed netlists with their own
parasitics) gave +1.69 ns of setup and +0.09 ns of hold. The paths across
the partitions' edges keep at least +2.21 ns of setup at the slow corner
and +0.23 ns of hold at the fast corner.

Whole sign-off
--------------

The first whole run (``signoff run signoff/qte_top.toml -j 8``) passed 28
checks, every layout check among them. It failed gatesim from an all-ones
start, at ``qte_level_buffer.sv:97`` (``no_read_write_collision``), on the
synthesized netlist as on the routed one, and levels, because the
partition's run had failed and its RTL had changed since. The RTL change
left both netlists as they were, so no stage was redone. The second whole
run, on the same layout and after the partition's fourth run, passed 29::

    PASS  gatesim      20 of 20 items passed, 1856 s
    PASS  ir           2 of 2 items passed, 2275 s
    PASS  lvs          12 of 12 items passed, 2419 s
    PASS  drc          3 of 3 items passed, 3131 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail qte_trial: build/signoff/qte_trial/report.json says FAIL
    SIGNOFF FAIL qte_top (not signed off): 29 passed; failed: levels, record

Both failures come from record. The partition's run fails on it alone, so
levels fails here, and the top wants its own row in ``runs/signoff.csv``.

Not checked
-----------

No decap cells were placed. Metal density was not checked. The last 1 to 4
tracks of global-route overflow at the corner of ``u_trial3`` were not
removed: a denser placement (0.70) left 3, and keeping back no capacity
above Metal3 left 1, both at that corner.
