First synthesis of both levels
==============================

We synthesized the partition and the top on IHP SG13G2 at the slow corner
(1.08 V, 125 C) against the functional constraints, clk_core at 8.695 ns, with
4 threads. The partition was built first and the top then took ``qte_trial``
as a black box. The sky130 reference was built flat from the same RTL with the
sky130 wrappers, at sky130_fd_sc_hd ss_100C_1v60. The partition RTL was that
of commit 5c4a8cf. The top RTL and the testbench were still being written and
had not been committed, so the top's figures are a first look and will move.

Commands: ``make lint synth ref``, then ``signoff run signoff/LEVEL.toml --early
build/LEVEL/synth.v`` for both levels.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Registers
     - Estimate
     - Area (um2)
     - Synthesis WNS / TNS (ns)
     - Layout estimate
   * - qte_trial
     - 9,109 (2 SRAMs)
     - 1,526
     - 16,500
     - 448,574
     - -0.650 / -14.50
     - met, 0.04 ns to spare
   * - qte_top, own cells
     - 13,999 (3 SRAMs, 4 partitions)
     - 3,722
     - 13,000
     - 512,844
     - -0.739 / -15.79
     - met, 0.07 ns to spare
   * - sky130 reference, flat
     - 42,666 (13 SRAMs)
     - 9,833
     -
     - 3,672,226
     - -4.610 / -1,407.03
     - missed by 0.31 ns

The slack columns come from two views of the same netlist. The report's
slack (``synth_results.txt``) uses ideal clocks and fan-out wires, and the
layout estimate in the synthesis log adds the tree, port buffers and the
technology LEF's wires with repair sizing. Hold is not timed in synthesis.

The partition holds 55% of its planned 16,500 cells, while the top is 8% over
its 13,000. Per the plan we first look for missing function in the partition
before the planned size is corrected. Flat, the block holds
4 x 9,107 + 13,992 = 50,420 standard cells before scan, tree and repair.

Long paths
----------

These are the worst endpoints of the synthesis report, grouped by register.
Each one is a place for the RTL to split logic or move a register.

.. list-table::
   :header-rows: 1

   * - Level
     - From
     - To
     - Worst slack (ns)
     - Endpoints
   * - qte_trial
     - ``u_scale_table.current_q[0]``
     - ``g_lane[0].u_lane.u_quantizer0.partial_q2``, ``u_quantizer1.partial_q2``
     - -0.650
     - 6
   * - qte_trial
     - ``g_lane[0].u_lane.reciprocal_high_q2``
     - ``g_lane[0].u_lane.u_quantizer0.level_magnitude``, ``u_quantizer1.level_magnitude``
     - -0.503
     - 22
   * - qte_trial
     - ``channel_q``
     - ``g_lane[0].u_lane.u_quantizer0.operand_q1``
     - -0.255
     - 6
   * - qte_top
     - ``u_config.divide_q2``
     - ``u_config.divide_q3``
     - -0.739
     - 11
   * - qte_top
     - ``u_config.divide_q1``
     - ``u_config.divide_q2``
     - -0.678
     - 11
   * - qte_top
     - ``u_config.divide_q3``
     - ``u_broadcast.cfg_reciprocal_q``, ``u_weight.ram_data``
     - -0.652
     - 3
   * - qte_top
     - ``u_weight.u_reciprocal.read_data``
     - ``u_weight.partial0_low_q7``, ``partial1_low_q7``
     - -0.362
     - 5
   * - sky130
     - ``u_rate.step``
     - ``u_rate.drain_q``, ``u_rate.chosen_*``, ``u_complexity.ram_address``
     - -4.610
     - 95

The worst top path, from the report::

    Endpoint u_config.divide_q3[23]$_DFF_P_/D, slack -0.7388
    Startpoint u_config.divide_q2[22]$_DFF_P_/CLK, rising edge of clk_core
        0.3362     0.3362 ^  u_config.divide_q2[22]$_DFF_P_/CLK -> Q (sg13g2_dfrbpq_1)
        0.4885     2.1299 ^  _14281_/B -> X (sg13g2_xor2_1)
        ...

Each stage of the configuration divider (``u_config.divide_q*``) misses the
period by up to 0.74 ns, and in the lanes the quantizer stages behind the
scale table and the reciprocal register miss by up to 0.65 ns. The sky130
reference misses most on paths from ``u_rate.step``, which meet on IHP.

Synthesis warnings for the RTL
------------------------------

- Reads of 12-entry per-channel tables with a 4-bit index can pass the
  end (in ``qte_scale_table``, ``qte_config``, ``qte_intra_dc`` and
  ``qte_complexity``). Simulation gives x for channels 12 to 15 and the
  netlist any value.
- ``u_config.g_picture[*].bank_q`` has no reset, so the weight SRAM
  inputs are x in gate runs from power-up where the RTL has a value.
- The scan-mode reset selects in front of the clears are
  built of gates, and a change of ``scan_mode`` can pulse a clear. That is
  harmless while ``scan_mode`` is static, which both modes assume.

Constraint checks
-----------------

``signoff run --early`` on both synthesized netlists gave SIGNOFF PARTIAL with
lock, sdc, constrained and exceptions passing. At the top the partitions have
no Liberty yet, so paths into and out of them were not judged.

Not run
-------

Layout, hold and the full sign-off have not run. The equivalence checker
proved the partition's synthesized netlist equal to its RTL in functional mode
(``scan_en`` and ``scan_mode`` held at 0), but the netlist after global
placement, which the Makefile's ``equiv`` target takes, does not exist yet.
The testbench did not finish building under sign-off (``tb/pending``).
