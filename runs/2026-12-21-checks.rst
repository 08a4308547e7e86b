Project checks on the frozen design
===================================

We ran the project's own checks (``make ref``, then ``make -k checks``,
about two minutes) on the RTL of commit 5e4f68e, its synthesized netlists
and the routed databases of both levels, after the ten-run bench of commit
6a83c06. Each check had been seen to fail once on a broken input, as
doc/verification.rst says. All passed::

    RTL identity PASS: 20 common files identical, 6 kit wrappers paired, 6 modules in each kit folder
    rtl: XCHECK PASS
    ihp: XCHECK PASS
    sky130: XCHECK PASS
    layout: XCHECK PASS
    qte_trial: all 1526 flops on its 4 chains
    qte_top: all 3628 flops on its 21 chains
    SCAN PASS
    PASS ihp equals sky130: 71454 port changes up to 415973.779 ns
    PORTS PASS
    FLAT func slow setup WNS 1.385 TNS 0.000 hold WNS 0.108 TNS 0.000 ns
    FLAT func fast setup WNS 3.248 TNS 0.000 hold WNS 0.072 TNS 0.000 ns
    FLAT shift slow setup WNS 21.654 TNS 0.000 hold WNS 0.108 TNS 0.000 ns
    FLAT shift fast setup WNS 23.457 TNS 0.000 hold WNS 0.072 TNS 0.000 ns

The port traces of the sky130 reference netlist, the IHP netlists and the
RTL were identical in all ten bench runs (30 comparisons), the first line
above being the workload's. The check first failed here on a sky130
reference that was older than the RTL, which ``make ref`` rebuilt.

Flat timing reads each level's routed netlist and its single nominal
extraction for both corners, where sign-off extracts each corner with its
own rules, so its figures differ from sign-off's by some tens of
picoseconds.
