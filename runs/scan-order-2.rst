Shared scan chain code
======================

The stitch after the first global placement (``flow/scan_stitch.tcl``) and
the reorder after the clock trees (``flow/scan_reorder.tcl``) each held a
copy of the same chain code. The shared procedures now stand in
``flow/scan_chains.tcl``, which both scripts source first:

* cell classes, the walks up and down through buffers and inverters, and the
  lists of scan and kept flops
* synchronizer pairing, with the stage's own grouping passed in (clock group
  for the stitch, tree for the reorder)
* the cut into 32 chains whose lengths differ by one at most
* scan_in and SI wiring, lockup latch choice and insertion, and the lines and
  file of the chain report

Each script keeps what belongs to its stage. The stitch keeps its clock
groups, the serpentine order by location, the loop that moves falling runs
off the chain ends, the new scan_out gates, the scan_en tree and its dead
logic sweep. The reorder keeps the trees and arrivals, the order by tree and
leaf, its repairs at a cut, the 10 ps skew rule and the leaf fanout limit for
latches, the removal of old latches and buffers, and the moved scan_out
gates. Each stage defines ``legal_cut``, ``mend_cut``, ``needs_lockup``,
``lockup_clock`` and ``flop_note``, which the shared cut and link procedures
call.

The search for a free flop to move behind a synchronizer had different
bounds in the two copies. The stitch could move the first flop of a chain,
and the reorder could not. The shared procedure takes the lowest position as
an argument, so both keep their own bound.

The Makefile lists ``flow/scan_chains.tcl`` among the inputs of the global
placement and clock tree stages, so a change to it redoes both.

Line counts
-----------

========================= ====== =====
File                      Before After
========================= ====== =====
``flow/scan_stitch.tcl``  574    368
``flow/scan_reorder.tcl`` 553    341
``flow/scan_chains.tcl``  \-     292
Total                     1,127  1,001
========================= ====== =====

The ``duplicates`` tool on ``flow/`` found before::

    D1 scan_reorder.tcl:72-85 ~ scan_stitch.tcl:117-130 (+5 more runs)

After the change it lists no pair of the scan scripts at its default of 6
lines. At 4 lines it found 14 shared runs between the two stage scripts
before and 2 after, the longest being the loop heading over the chains.

Same layout
-----------

Both builds ran from an empty layout folder with ``make gds
LAYOUT_THREADS=4 SYNTH_THREADS=4``, on commit a6e6f14 and on a6e6f14 with
this change. The second build reused the synthesized netlist of the first,
whose inputs had not changed. Every DEF and the chain report came out byte
for byte the same:

===================================== ================ ================
File (SHA-256)                        Before           After
===================================== ================ ================
``2_global.def``                      b7236b0da3d9c4bc b7236b0da3d9c4bc
``5_cts.def``                         fe3482e4121d1328 fe3482e4121d1328
``final.def``                         f796513a1405bc4a f796513a1405bc4a
``scan_chains.rpt`` (reorder)         494080fe4fbb6729 494080fe4fbb6729
``scan_chains.rpt`` (stitch)          1d45a0dfdcb0bed7 1d45a0dfdcb0bed7
===================================== ================ ================

The stitch's own report is overwritten by the clock tree stage, so it was
taken after ``make global`` in each tree. ``final.def`` is the layout of
runs/repeat-1.rst and of release 1.0. ``final.gds`` differs from run to run
even for one DEF, because its library and structure records carry the time
they were written. Two merges of the same ``final.def`` differed in 660 bytes.

An intermediate version that gave the stitch the reorder's bound already
gave the same layout, so no chain of this design has its first flop as the
only free one. Both cut
procedures were also run against the old code outside the flow, on 20,000
random orders of 20 to 60 flops in 4 chains for each stage, with synchronizer
pairs and falling runs. All results and error messages were equal.

Checks
------

* ``make scan-sim SCAN_DB=build/pnr/final.odb`` passes with 32 chains and
  410 cycles. The chain table it writes reads ``scan flops 6267, on chains
  6267, lockups 6, kept 8`` and ``chains 32, lengths 195 to 196``.
* ``python3 tests/scan/chain_table.py`` on the same netlist and report gives
  the same table and no fault.
* ``make scan-sim-broken SCAN_DB=build/pnr/final.odb`` rewires chain 5 and
  fails with 101 wrong bits, as it must.

Not checked
-----------

* No part of sign-off was run, because the layout is unchanged.
* Whether this layout reaches the repair paths of either cut is not known.
  Only the random comparison covers them.
