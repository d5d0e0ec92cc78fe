Release 1.0
===========

Release 1.0 is commit 85cc3fc, tagged ``v1.0``. Its layout was built from a
clean clone of that commit at eight threads, and the same clone ran the
sign-off, the project's own checks, the release bars and the hand-off views.
Commits after it change documents, records, the pin list that ``make pins``
regenerated from the same layout, and the CI script's way of installing the
test runner. Both sign-off runs ended::

    SIGNOFF PASS cdu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Runs
----

=========================================== ======== ===================================
Run                                         Minutes  Verdict
=========================================== ======== ===================================
``make gds`` (synthesis to GDS)             6.5      built, final.def SHA-256 f796513a...
``signoff run signoff/cdu.toml``            16.5     SIGNOFF PASS, 29 checks, record too
own checks: scan-sim, reset-sim, lanes,     8        every one passed
clocks, targets
``signoff run signoff/cdu.toml --release``  17.3     SIGNOFF PASS, 29 checks, release bars
``make views views-check views-check-bad``  10.1     views built, every read-back passed,
``make pins pins-check-bad``                         every damaged view refused
=========================================== ======== ===================================

The view checks ran in the release clone beside the release run, and took
10 minutes together:

* The abstract and each timing model, linked as a macro in an empty top:
  322 pins, obstructions on M1 to M8, every link pin related to its own
  clock, paths through RX, TX and AXI-Lite pins timed at SS and FF.
* The netlist proved equal to the RTL (the proof's exit status 0; its line is in
  tools/README.rst, Log excerpts).
* The parasitics read with the netlist, one corner and mode a session: worst
  setup 11.6 ps and hold 5.8 ps, as sign-off records them, within the 5 ps
  tolerance.
* Each damaged copy was refused: a pin dropped from the LEF, RX lanes related
  to core_clk in a model, the irq buffer turned into an inverter in the
  netlist (``NOT-EQUIVALENT (exit 1)``), the SPEF's resistance unit changed,
  and two damaged DEFs for the pin order.

Targets
-------

The README's targets table gives every figure of this layout. In short:
core_clk setup +30.9 ps at SS between registers and +11.6 ps at a TX pin,
hold +5.8 ps at FF, core_clk insertion 319.7 ps with 47.0 ps of skew, tx0_clk
and tx1_clk 398.6 and 400.0 ps, IR drop 1.39%, power 176.7 mW (both
estimates), 47,717 placed instances with 20 register files, and a die of
21,593 um2.

Lanes
-----

From runs/lanes-final.rst:

==== ====== ============== ========== ========= =========== ==========
Port Corner Skew (ps)      Setup (ps) Hold (ps) Shift setup Shift hold
==== ====== ============== ========== ========= =========== ==========
rx0  SS     -59.7 to -30.2 146.8      106.2     \-          \-
rx0  FF     -33.1 to -18.8 149.6      145.5     \-          \-
rx1  SS     -58.6 to -25.5 141.4      107.0     \-          \-
rx1  FF     -32.8 to -16.5 146.9      145.7     \-          \-
tx0  SS     -7.3 to 0.6    11.6       47.4      4836.2      84.4
tx0  FF     -3.9 to -0.0   21.2       59.5      4888.9      41.9
tx1  SS     -7.8 to -1.3   13.7       46.8      4836.7      84.8
tx1  FF     -3.3 to -0.7   22.1       60.4      4891.2      40.9
==== ====== ============== ========== ========= =========== ==========

Every RX lane lies inside the design window of -110 to +80 ps with setup and
hold within 42.8 ps of each other at SS, and every TX lane inside +/-80 ps
with at least 10 ps of setup and hold in both modes.

Not run
-------

The GDS view has no read-back of its own, beyond sign-off's reading of the
same file, and there is no timing model of shift mode. Continuous integration
(``bash .ci/run`` in a fresh clone with an empty HOME) passed all 8 steps on
commit c129c41, in 13 minutes.
