Register file clock gates
=========================

Release 2.0 gates each register file port clock by its own enable
(doc/plan.rst, Gated register file clocks). This record covers the layouts
from the first one with the gates to the one that met every target. All
runs are at eight threads on the flow of the commit named; figures are at
SS unless marked, from the flow's own reports at the tree stage (5_cts) and
on the final database, and from ``make clocks``, ``make lanes`` and ``make
targets`` on the final layout with sign-off's extraction.

First layout
------------

The gates were placed beside their macro pins and left to the tree builder,
which put one BUFx16f behind each gate and balanced the macro pins with the
registers. Every gate enable met its setup at SS with its exact enable; the
worst bank read enable kept 52.9 ps at the tree stage (``make
gate-enables``). Sign-off passed every check but its record, whose power
moved from 176.99 to 73.38 mW as intended. Three own targets were missed or
only just met::

    FAIL tx1_clk insertion at its port at SS: 425.5 ps, limit 420 ps
    PASS core_clk insertion at SS: 349.4 ps over 4864 sinks, limit 350 ps
    cells as placed: 49473 instances, ... 48561 function cells and 912 spares

The function cells were 1.5% over release 1.2's 47,796 plus the 40 gates.
At the tree stage the layout had 728 buffers more than release 1.2 built
from the same flow (v1.3, rebuilt here to the tree stage): 40 behind the
gates, 138 hold buffers, and 435 of the scan enable tree, which release
1.2's setup repair had thinned from 546 to 111 and which this layout's
repair left whole. The tree itself reached its registers about 15 ps later
than release 1.2's (297 against 311 ps in the builder's estimate), and the
routing added 17 ps more at the top where release 1.2's added 5. The TX
leaves, tapped two levels above their cluster's leaf buffer as in release
1.2, arrived at 291.5 and 294.0 ps at the tree stage where release 1.2's
did at 275 and 271 ps.

Tries
-----

Each try was judged at the tree stage, on a copy of the build.

============================================= ========= ========= ======= ========= =======
Change from the first layout                  core max  TX ports  skew    TX lane   cells
                                                                          setup
============================================= ========= ========= ======= ========= =======
none (first layout)                           332.1     413.9 /   41.8    15.4 /    47,153
                                                        411.8             12.2
ICGx2 driving the pin, no buffer behind it    323.8     409.7 /   39.3    \-        \-
                                                        404.0
ICGx8DC driving the pin, no buffer behind it  340.0     418.2 /   48.4    12.6 /    \-
                                                        416.3             12.8
scan enable clusters of 48, TX leaf three     327.7     376.8 /   74.0    14.0 /    46,453
levels up (BUFx12f)                                     372.8             7.9
the same with a BUFx6f leaf                   326.7     388.8 /   65.3    13.6 /    \-
                                                        383.2             7.8
the same with a BUFx4 leaf                    326.4     410.8 /   46.2    10.0 /    \-
                                                        411.2             10.5
the same with a BUFx4f leaf                   326.6     400.5 /   55.6    11.6 /    46,822
                                                        398.5             8.5
BUFx4f delay, then the BUFx12f leaf (kept)    326.6     393.3 /   52.6    12.6 /    \-
                                                        391.7             11.5
============================================= ========= ========= ======= ========= =======

Cells are function cells at the tree stage (release 1.2: 46,429). Without
the buffer behind the gate, the ICGx2 gave the macro pins 120 ps of clock
slew, over the 60 ps that sign-off allows at TT, and a gate strong enough
for the pin (ICGx8DC) let the builder take the gate inputs as plain sinks,
so the macro pins came late and the tree with them. The buffer stays.

The BUFx4f leaf was routed to the end. It met the insertion budgets, but
its 71 ps of clock slew at the launch flops slowed their clock-to-output,
and with the derate on that delay tx1's lanes kept 6.4 ps of setup against
their forwarded clock, under the 10 ps floor::

    71.4   70.0  270.9 ^ tx1_launch_leaf/Y (BUFx4f_ASAP7_75t_L)
    38.1   80.3  355.5 v u_tx1.lane_data[4]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
                   6.4   slack (MET)

Fix
---

Two changes went into the layout (commit ded1050):

- The scan enable tree is built with clusters of 48 loads instead of 16.
  scan_en is constant in both modes, so the tree is never timed, and
  release 1.2's repair had left it at about 56 loads a buffer.
- Each TX leaf is tapped three levels above its cluster's leaf buffer,
  through a BUFx4f at the cluster, and keeps its BUFx12f leaf. The small
  buffer delays the leaf in the part of the path that the lanes and the
  forwarded clock share, so the derate does not split them, and the leaf's
  sharp edge keeps the lanes matched.

Result
------

On the final layout (final.def 382f64af...), with sign-off's extraction
(``make clocks``, ``make lanes``, ``make targets``, ``make gate-enables``).
Sign-off gave SIGNOFF PASS on it (runs/power-1.rst, runs/signoff.csv).

================================== ========= ============= =============
Figure                             Limit     First layout  Release 2.0
================================== ========= ============= =============
core_clk insertion at SS           < 350 ps  349.4         333.7
core_clk skew at SS                < 80 ps   53.3          59.1
tx0_clk / tx1_clk insertion at SS  < 420 ps  417.6 / 425.5 392.8 / 390.4
TX lane setup at SS, tx0 / tx1     >= 10 ps  15.1 / 12.0   11.8 / 10.7
function cells as placed           47,358 to 48,561        47,418
                                   48,314
worst bank read enable at its gate >= 0      63.6 (own     58.5
                                             extraction)
================================== ========= ============= =============

Not checked here: the tries were judged at the tree stage only, except the
BUFx4f leaf, and their figures come from the flow's estimate, not from
sign-off's extraction.
