Spare cells in the base layout
==============================

We added 48 spare groups to the layout (doc/plan.rst, Spare cells) and closed
it again at the outline, utilization and targets of release 1.1. Every
layout here was built with ``make gds`` at eight threads from the commits
named below. Clock figures come from ``make clocks`` (one corner a session,
in OpenROAD from the final DEF), spare figures from the spare stage's report
(build/pnr/spares.rpt) and from ``make check-spares``.

Spares as placed
----------------

The stage runs at the end of global placement. A greedy cover of the placed
logic at 90% of the 36 um reach took 29 groups, and the other 19 went to the
regions by their share of the placed logic. A cell in the bank array counts
with the nearer of the column and the flank beside it.

====== ============ ========== ======
Region Logic (um2)  Share      Groups
====== ============ ========== ======
rx0    565.8        9.2%       4
tx0    436.7        7.1%       3
rx1    624.6        10.1%      5
tx1    235.7        3.8%       4
axi    941.1        15.3%      7
column 1,995.4      32.3%      15
pacer  1,369.2      22.2%      10
====== ============ ========== ======

::

    groups 48 of 19 cells, 2.085 um2 each
    spare_cells 912, 2.07% of 44130 function cells
    spare_area_um2 100.1, 1.62% of 6168.5 um2 of function cells
    groups_within_reach 1 least, 6 median
    reach_um 32.36 worst (scan_out_gate_18), limit 36.0

On the final layout of release 1.2 the check reads the farthest function
cell 31.81 um from a group (``rebuffer3706``), and ``make check-spares-bad``
sees the check refuse a copy without the RX1 strip's groups (43 groups, none
in rx1, ``rx_delay_rx1_data_0__38958`` 50.60 um from a group) and a copy
with one input of ``spare_pacer_00_nand2_1`` floating. The starting
utilization is 53.10% without the spares and 53.60% with them (``make
targets``). The placed layout holds 48,708 instances: 47,796 function
cells, of them 20 macros, and 912 spares.

Equivalence, structure, crossings, the RTL comparison and LVS passed in
sign-off with the spares in and no entry for them. The flow's endpoint
checks list the 96 spare flop clock pins as untimed and pass them by name.

Sign-off's extraction
---------------------

The first layout with spares (the spare stage of commit 857bb32 on the
flow of release 1.1) failed sign-off on hold and on the core_clk port skew:

::

    fail hold/func/FF: -0.021074 ns (at least 0), u_pacing_lane.entry_s2[61]$_DFF_P_/QN
         to u_pacing_lane.counts_s3[17]$_DFF_P_/D; 47 of 8444 endpoints miss
    fail port_skew/func/SS/core_clk: 0.050859 ns (at most 0.047059),
         u_tx0.lane_data[21]$_DFF_P_/CLK at 0.2654, mean 0.3163

The flow's ECO stage had seen no hold miss on the same layout. Its
extraction ran on the router's database, which keeps the 0.16 um width of
the core trunk's non-default rule. Sign-off reads the DEF in OpenROAD, and
that reader drops the rule's width, so the trunk is extracted at the least
width. On the root net of the core tree:

================ ============ ================
Extraction       Cap (fF)     Resistance (ohm)
================ ============ ================
router database  39.2         642
DEF in OpenROAD  19.8         2,137
sign-off         19.8         2,137
================ ============ ================

The ECO stage and the final reports now extract the routed DEF in an
OpenROAD session of their own with the platform's via resistances, as
sign-off does (flow/extraction.tcl). On the same layout the ECO stage then
found 65 hold misses and repaired them with 183 cells.

The clock tree
--------------

The sign-off view also showed the core tree far off the tree stage's
estimate: 401.5 ps of insertion and 121.9 ps of skew at SS, and tx1_clk
458.4 ps at its port, against 316.9 ps and 48.7 ps at the tree stage. The
late branches hung on nets that the router had laid two to three times
their span (``clknet_2_0__f_core_clock``: 207 um on M7 and 122 um on M6 for
a span of 161 um) round the M6 and M7 supply straps, under the wide rule
that every net above the leaves took.

We tried, each from the same placed database, routed and measured as
above:

================================================ ======= ====== ======= ================================
Tree stage change                                Insert. Skew   tx0/tx1 Result
================================================ ======= ====== ======= ================================
none                                             401.5   121.9  405/458 fails skew, insertion, tx1
-distance_between_buffers 40 (tools/)            \-      \-     \-      hold -49.8 ps at global route
-distance_between_buffers 60 (tools/)            371.6   39.6   452/458 fails insertion, tx0, tx1
wide rule on the trunk to its first branch only  328.9   54.5   401/396 passes
================================================ ======= ====== ======= ================================

Insertion and skew are core_clk at SS, the TX figures the forwarded clocks
at their ports, all in ps. Two more tries were judged on global-route
parasitics of the tree stage's database, where the unchanged tree read
361.6 ps and 68.3 ps. The router's clock tree repair, run there with the
skew as its judge, undid every round because setup and hold got worse.
Taking the spares out before the tree stage gave another topology that read
397.1 ps and 93.3 ps, so the spares were not the cause.

The last row is the change that was kept
(flow/cts.tcl): the wide rule now holds from the root buffer to the first
branch, and the branches route with the default rule.

With the hold trim of runs/hold-tree-2.rst on top (commit 97dcf40), the
layout was recorded by ``signoff run signoff/cdu.toml --record`` and became
release 1.2 (runs/release-1.2.rst).

Against release 1.1
-------------------

Sign-off, ``make clocks``, ``make lanes``, ``make targets`` and
``scripts/hold_buffers.tcl`` on the final layouts of release 1.1 (954c086)
and release 1.2 (a4f4c38, the layout of 97dcf40):

==================================== ============== ==============
Figure                               Release 1.1    Release 1.2
==================================== ============== ==============
Setup at SS, between registers       +26.0 ps       +31.4 ps
Setup at SS, TX pins                 +13.3 ps       +12.6 ps
Hold at FF, both modes               +7.7 ps        +7.3 ps
core_clk insertion, skew at SS       322.5, 51.8 ps 322.2, 56.0 ps
core_clk insertion, skew at FF       197.3, 34.3 ps 198.7, 34.2 ps
tx0_clk / tx1_clk at SS              399.8 / 396.8  392.5 / 386.8
RX lane skew, SS and FF              -59.4 to -18.4 -58.0 to -17.1
RX setup less hold at SS, worst      42.5 ps        40.2 ps
TX lane skew, SS and FF              -11.2 to -0.4  -7.5 to 0.2
TX lanes, least setup / hold         13.3 / 40.7    12.6 / 31.0
Hold buffers, final layout           594            567
Cell area (sign-off)                 6,439 um2      6,574 um2
Instances as placed                  47,491         47,796 + 912
Power, workload at TT (estimate)     177.0 mW       177.0 mW
IR drop, worst rail (estimate)       1.39%          1.62%
==================================== ============== ==============

Why they moved:

* The spares add 100 um2 and 912 instances. The function itself gained 305
  instances and 35 um2 through the repairs of a new placement and tree. We
  did not break that down further.
* The clock tree is a new one, because the tree builder clusters the moved
  sinks differently. With the wide rule on the trunk alone, its insertion is
  that of release 1.1 and its skew 4 ps more. The TX leaves hang earlier on
  it, and the forwarded clocks leave their pins 7 to 10 ps earlier.
* Hold at FF moved 0.4 ps. The ECO stage now reads sign-off's parasitics
  and repairs what sign-off would see, and the tree stage keeps fewer hold
  buffers (runs/hold-tree-2.rst). The least TX hold fell from 40.7 to
  31.0 ps (tx1 in shift mode at FF). The lane paths are kept out of hold
  repair, so that figure follows the new tree; we did not trace it further.
* The worst IR drop rose 0.23 points and moved to a clock leaf buffer of
  the east array (clkbuf_leaf_128_core_clock), which we did not look into
  further. Power is unchanged because the register files' stated powers
  dominate it.
