Release 1.1: the functional ECO on the routed top
===================================================

Release 1.1 changes two things in the top (the design review, findings
RR-1 and RR-2): the weighting forms X at twice its old size with one
saturating case, and the rate decision picks by quantiser_scale. Both are
made as an ECO on release 1.0's routed top: ``make eco`` synthesizes the
patched RTL, gives the new netlist the released top's scan chains, and
runs ``flow/eco.tcl`` on the top's final database that make built from the
frozen scripts. That database was byte for byte the one of release 1.0's
second clean build. This record follows the trials that led to the stage
as committed, and the whole sign-off of the ECO.

Netlist with the released scan chains
-------------------------------------

The router's netlist update pairs registers, blocks and ports by name. Fed
the synthesized netlist as it comes, it counted 3,628 registers that
"change their kind", since the netlist has plain flops where the database
has their scan twins, and would have taken 4,630 cells out::

    [INFO ECO-0022] Registers, blocks and cells that pair by name: 2 come, 0 go, 3628 change their kind
    [INFO ECO-0023] Of 94122 cells 4630 go and 4350 come; 143 pins of cells that stay change nets

``flow/eco_scan_netlist.py`` now gives every flop of the new netlist the
scan twin and size that its namesake has in the routed netlist, shift
enable from ``scan_en``, and the scan data of the same place in the same
chain, traced through the buffers and the inverter pairs of repair. The
top's five scan outputs are driven from the last flop of their chains.
The two registers that came were the partial products' sign bits
(``partial0_q5[63]``), which the first saturation test (``sum[27:26]``)
needed. |F| * R stays below 2^27, so the RTL now tests ``sum[26]`` alone
and no register comes or goes.

Placement of the new cells
--------------------------

The first complete trial had the decision as a tree of pairwise picks (7
comparisons of 8-bit keys, 389 cells more than release 1.0 at
synthesis). The netlist update puts a new cell beside the first pin it
meets, and detailed placement, with every other cell locked, moved them
at most 26 um. The routed result missed by 7.7 ns on OpenROAD's
extraction::

    corner slow_1p08V_125C: setup -7.744 ns, hold 0.117 ns
    u_rate.chosen_scale_code[4]$_DFFE_PP_/D   10.365   18.109   -7.744 (VIOLATED)

The path ran from ``limit_low_q`` through the projections' comparator, the
three rounds of picks and the output select to ``chosen_scale_code``. Its
nets were long: a net of the old comparator went from 6 um to 245 um of
wire, and the select's enable, on an ``inv_1``, drove 35 pins over 643 um.
The cone spans the receive registers beside all four partitions (y from
367 to 1,263 um), so a place beside one pin is wrong for most of it.

The stage now places the new cells with timing-driven global placement,
every unchanged cell locked, then legalizes and repairs them on estimated
wires with 0.3 ns of setup margin. With the same tree the routed setup
came to -1.375 ns (the router's figure); the repair had the path at -0.688
ns before routing and no more room with the other cells locked::

    [INFO LPN-0116] The worst path runs from u_rate.limit_low_q\[1\]$_DFFE_PP_/CLK to u_rate.chosen_bits\[2\]$_DFFE_PP_/D, with slack -0.688.

Logic depth
-----------

The three rounds of picks came after the projections' 16-bit comparisons.
The order of the candidates by quantiser_scale does not depend on the
bit totals, so the RTL now forms both orders (finer and coarser, with the
lower candidate first on a tie) from the received scales beside the
projections, and only an AND of eight terms, a choice between the two
orders and a one-hot select follow them. That is 548 cells more than
release 1.0 at synthesis, 159 more than the tree, and the same registers.

.. list-table::
   :header-rows: 1

   * - Trial
     - Cells at synthesis
     - Placement of new cells
     - Setup, slow (ns)
     - Hold, fast (ns)
   * - release 1.0
     - 13,444
     -
     - +1.247
     - +0.027
   * - tree of picks
     - 13,833
     - beside the first pin
     - -7.744
     - not read
   * - tree of picks
     - 13,833
     - by timing, others locked
     - -1.375 (router)
     - +0.104 (router)
   * - orders beside the projections
     - 13,992
     - by timing, others locked
     - +0.745
     - +0.031

Setup and hold on OpenROAD's extraction at each corner's own capacitance,
as the flow's extraction stage reads them, except where the router's
figure is named.

The ECO as committed
--------------------

::

    eco: 1153 nets with other pins
    eco: 62371 fill cells taken out
    eco: 31588 cells locked
    [INFO RCX-0910] Routed: setup slack 0.979, total 0.000, hold slack 0.104, pins at or over limits 0.
    [INFO DRT-9905] check_wiring: 0 faults.
    [INFO DRT-9903] check_drc: 0 violations.
    eco cells: 1003 added, 135 removed, 21 resized, 21 moved (fill cells aside)

Antennas are cured as the router routes: the changed nets got metal
jumpers on two nets, and its check then found none (``ANT-0002``: 0 net
violations). Sign-off's antenna check and the project's stricter
check of the GDS pass on the result.

The 21 resized cells are also the 21 moved ones: the netlist update gave
names of removed gates to new gates elsewhere. No other cell moved or
changed size, and no decap cell was touched, so the decap count stays
14,109. The new cells took the sites of fill cells, and fill was laid
again everywhere. A second run of the stage gave the same DEF and GDS
byte for byte.
