Release 1.1
===========

Release 1.1 is commit 954c086, tagged ``v1.1``. Its layout was built from a
clean clone of that commit at eight threads, and the same clone ran the
sign-off with the project's own checks, the release bars and the hand-off
views. Commits after it change documents, records, the pictures and the lane
table that the own checks regenerated from the same layout. Both sign-off
runs ended::

    SIGNOFF PASS cdu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Runs
----

=========================================== ======== ===================================
Run                                         Minutes  Verdict
=========================================== ======== ===================================
``make gds`` (synthesis to GDS)             5        built, final.def SHA-256 7b8b19dd...,
                                                     as in runs/signoff-4.rst
``signoff run signoff/cdu.toml``            12       SIGNOFF PASS, 29 checks, record too
own checks: scan-sim, reset-sim, lanes,     8        every one passed
clocks, targets
``signoff run signoff/cdu.toml --release``  17       SIGNOFF PASS, 29 checks, release bars
``make views views-check views-check-bad``  12       views built, every read-back passed,
``make pins pins-check-bad``                         every damaged view refused
=========================================== ======== ===================================

The view checks read each view back:

* The GDS against the abstract and the DEF: 134 masters, 132 of them
  standard cells with layout and the two register files empty, 297,210
  components at their places (244,660 fill, 47,471 other cells, 20 register
  files, 5,059 taps), 320 signal and 2 supply pins labelled on their layers.
* The abstract with each timing model of both modes in an empty top, the
  netlist proved equal to the RTL, and the parasitics with the netlist and
  each mode's constraints. Their worst slacks, in ps::

      measured func at SS: worst setup 13.3 ps, worst hold 34.6 ps
      measured func at FF: worst setup 21.9 ps, worst hold 7.7 ps
      measured shift at SS: worst setup 779.6 ps, worst hold 33.6 ps
      measured shift at FF: worst setup 854.5 ps, worst hold 7.7 ps

  The worst setup and hold over all modes and corners equal the sign-off
  record, which is all that the check compares. Shift hold at SS reads
  33.6 ps on the views against sign-off's 14.6 ps. Both paths start at a
  scan_in port, whose delays count from a reference register. The hand-off
  shift constraints name one register for both corners
  (``u_banks.banks[12].u_bank.u_macro/rclk``), and sign-off took
  ``u_tx1.lane_data[3]$_DFF_P_/CLK`` at SS, so the views read that input hold
  about 19 ps better than sign-off does.
* In the shift models, a scan input must stay valid for up to 316.2 ps at
  SS (188.2 ps at FF) after the scan_clk edge at the block's pin, measured
  on scan_in[0] and scan_in[31]. Release 1.0 needed 262.6 ps, because its
  scan_in paths carried more hold padding than the block's constraints need
  (runs/hold-tree-1.rst).

Targets
-------

The README's targets table gives every figure of this layout. In short:
core_clk setup +26.0 ps at SS between registers and +13.3 ps at a TX pin,
hold +7.7 ps at FF in both modes, core_clk insertion 322.5 ps with 51.8 ps of
skew, tx0_clk and tx1_clk 399.8 and 396.8 ps, IR drop 1.39%, power 177.0 mW
(both estimates), 47,471 placed instances with 20 register files, 594 of
them hold buffers, and a die of 21,593 um2.

Lanes
-----

From runs/lanes-final.rst:

==== ====== ============== ========== ========= =========== ==========
Port Corner Skew (ps)      Setup (ps) Hold (ps) Shift setup Shift hold
==== ====== ============== ========== ========= =========== ==========
rx0  SS     -59.3 to -29.5 146.3      106.4     \-          \-
rx0  FF     -33.0 to -18.4 149.2      145.5     \-          \-
rx1  SS     -59.4 to -28.9 145.5      106.4     \-          \-
rx1  FF     -32.9 to -18.5 149.2      145.4     \-          \-
tx0  SS     -11.2 to -3.6  16.1       43.4      4836.9      84.2
tx0  FF     -4.9 to -1.1   22.5       58.7      4889.5      41.5
tx1  SS     -7.3 to -0.8   13.3       47.5      4836.7      84.7
tx1  FF     -3.3 to -0.4   21.9       60.4      4891.1      40.7
==== ====== ============== ========== ========= =========== ==========

Every RX lane lies inside the design window of -110 to +80 ps with setup and
hold within 42.5 ps of each other at SS, and every TX lane inside +/-80 ps
with at least 13 ps of setup and 40 ps of hold in both modes.

Not run
-------

``make bench-wrap`` passed on the new bench in the working copy, outside
this clone. Continuous integration (``bash .ci/run`` in a fresh clone with
an empty HOME) passed all 8 steps on commit e7ed329, whose code equals
954c086's, in 10 minutes.
