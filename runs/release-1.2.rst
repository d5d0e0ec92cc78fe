Release 1.2
===========

Release 1.2 is commit a4f4c38, tagged ``v1.2``. It adds 48 groups of spare
cells to the layout of release 1.1 for metal-only fixes (runs/spares-1.rst),
at the same outline, utilization and targets. Its layout was built from a
clean clone of that commit at eight threads, and the same clone ran the
sign-off with the project's own checks, the release bars and the hand-off
views. Commits after it change documents, records and the lane table that
the own checks regenerated from the same layout. Both sign-off runs ended::

    SIGNOFF PASS cdu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Runs
----

=========================================== ======== ===================================
Run                                         Minutes  Verdict
=========================================== ======== ===================================
``make gds`` (synthesis to GDS)             7        built, final.def SHA-256 d6c37f1c...,
                                                     the record run's layout
``signoff run signoff/cdu.toml``            15       SIGNOFF PASS, 29 checks, record too
own checks: scan-sim, reset-sim, lanes,     9        every one passed
clocks, targets, check-spares,
check-spares-bad
``signoff run signoff/cdu.toml --release``  13       SIGNOFF PASS, 29 checks, release bars
``make views views-check views-check-bad``  14       views built, every read-back passed,
``make pins pins-check-bad``                         every damaged view refused
=========================================== ======== ===================================

An earlier clean clone, of commit 63a19a4, passed the sign-off run but not
the scan shift simulation: its chain table took the 96 spare flops for flops
that the scan swap had missed. Commit a4f4c38 counts them apart (a flop on
a chain that is no scan flop still fails) and changes nothing that the
layout is built from, so both clones built the same final.def.

The own check of the spares read::

    spares: 48 groups, farthest function cell 31.81 um from a group (rebuffer3706)
    134 passed, 0 failed

and refused both damaged copies::

    CHECK FAIL: 43 spare groups, not 48
    CHECK FAIL: 0 spare groups in the rx1 region, under 2
    CHECK FAIL: rx_delay_rx1_data_0__38958 is 50.60 um from the nearest spare group, over 36.0 um
    CHECK FAIL: 1 spare inputs not tied

The scan shift simulation flushed all 32 chains::

    scan flops 6267, on chains 6267, lockups 6, kept 8, spare flops off the chains 96
    SCAN SHIFT PASS: 32 chains, 410 cycles

The view checks read each view back. The GDS matched the abstract and the
DEF, the netlist was proved equal to the RTL, and the views' worst slack in
each mode and corner equalled sign-off's::

    measured func at SS: worst setup 12.6 ps, worst hold 32.9 ps
    measured func at FF: worst setup 21.2 ps, worst hold 7.3 ps
    measured shift at SS: worst setup 735.5 ps, worst hold 18.8 ps
    measured shift at FF: worst setup 832.5 ps, worst hold 7.3 ps

In the shift models a scan input must stay valid for up to 325.8 ps at SS
(scan_in[0]) and 185.9 ps at FF (scan_in[31]) after the scan_clk edge at the
block's pin, against 316.2 and 188.2 ps in release 1.1.

The README's targets table gives every figure of this layout. In short:
core_clk setup +31.4 ps at SS between registers and +12.6 ps at a TX pin,
hold +7.3 ps at FF in both modes, core_clk insertion 322.2 ps with 56.0 ps of
skew, tx0_clk and tx1_clk 392.5 and 386.8 ps, IR drop 1.62%, power 177.0 mW
(both estimates), 48,708 instances with 20 register files and 912 spares,
567 hold buffers, and a die of 21,593 um2.

Lanes
-----

From runs/lanes-final.rst:

==== ====== ============== ========== ========= =========== ==========
Port Corner Skew (ps)      Setup (ps) Hold (ps) Shift setup Shift hold
==== ====== ============== ========== ========= =========== ==========
rx0  SS     -56.8 to -27.8 144.9      108.6     \-          \-
rx0  FF     -31.9 to -17.4 148.3      146.7     \-          \-
rx1  SS     -58.0 to -26.5 143.3      107.4     \-          \-
rx1  FF     -32.7 to -17.1 147.8      145.6     \-          \-
tx0  SS     -6.3 to 0.0    12.6       48.3      4848.8      74.0
tx0  FF     -2.7 to 0.2    21.2       60.9      4897.1      34.9
tx1  SS     -7.5 to -0.5   12.9       47.1      4855.0      69.2
tx1  FF     -3.4 to -0.1   21.5       60.2      4902.1      31.0
==== ====== ============== ========== ========= =========== ==========

Every RX lane lies inside the design window of -110 to +80 ps with setup and
hold within 40.2 ps of each other at SS, and every TX lane inside +/-80 ps
with at least 12.6 ps of setup and 31.0 ps of hold in both modes.

Continuous integration (``bash .ci/run`` in a fresh clone with an empty
HOME) passed all 8 steps on commit 6d88a70, whose code equals a4f4c38's, in
12 minutes. Release 1.1 still builds from its tag: ``make gds`` at eight
threads in a clone of ``v1.1`` gave its final.def (SHA-256 7b8b19dd...).

Not run
-------

No metal-only fix has yet been made from the spares, so their use is
planned (doc/integration.rst, Spare cells) but not shown. ``make
bench-wrap`` was not run for this release, since the RTL and bench are
those of release 1.1.
