First placement of both levels
==============================

We placed both levels at full size on the designed floorplan, from the
netlists of ``make synth`` on the RTL of commit 93d56af, with ideal clocks,
the functional SDC and 5% derates at the slow corner. Scan flops were
swapped in after the floorplan and the chains stitched by location after a
first global placement. Command: ``make synth place-trial place-top
layout-checks`` (about 25 s for both levels on 8 threads).

.. list-table::
   :header-rows: 1

   * - Figure
     - qte_trial
     - qte_top
   * - Worst slack (ns)
     - +1.08
     - -0.26
   * - TNS (ns)
     - 0
     - -0.28
   * - Utilization, (cells + macros) over core
     - 51.1%
     - 79.3% (partitions as macros)
   * - Global route estimate
     - 465 tracks over at first routes, none at the end
     - 6,017 at first routes, 1 at the end
   * - Chains
     - 4 of 382, 382, 382 and 380 flops
     - 876, 876, 879, 873 and 124 flops

The partition met the period with a margin, so no RTL change was needed for
its long paths (the worst runs through the second quantizer stage,
``u_quantizer0.operand_q2`` to ``level_magnitude``, at 6.87 ns). Both levels
were within the 5% bound of 0.43 ns. The top's two failing endpoints were
scan outputs::

    scan_out[15] (output)                   4.09    4.35   -0.26 (VIOLATED)
    scan_out[11] (output)                   4.09    4.10   -0.02 (VIOLATED)
    u_rate.chosen_quant_scale[6]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)    8.07    7.73    0.35 (MET)

Each is a partition's last scan flop wired straight to a top port on the
south edge. In functional mode nothing samples a scan output, so the
functional SDC later dropped their setup check with that reason written
beside it (see the record of the top's layout). The layout check passed on
both levels. A copy of the placed partition with one level buffer turned to
MX failed it on orientation, the north-edge rule, keep-outs and pin places.
The placed-level sanity step of CI failed as intended on an SDC without
output delays.
