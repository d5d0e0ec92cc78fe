Revision 2: the project's own checks on the metal-only layout
=============================================================

Revision 2 holds CTRL.EMIT_HOLD in the spare flop spare_axi_02_dff_1 on
clknet_leaf_9_cfg_clock. Its D comes through a scan mux of spare gates (AOI22
and INV, scan_en select), and it is spliced into chain 4 between two flops of
that leaf. The layout checked here is the one that ``make eco-layout`` built
at commit 46b8bcb, with no router marker and with a spare buffer padding the
wdata[12] hold path. Its eco.rpt says::

  hold flop spare_axi_02_dff_1, 1.4 um from the CTRL write decode _50706_
  splice into chain 4 (196 flops) between u_regs.profile[12].rate[2]$_DFFE_PP_ and u_regs.profile[16].rate[1]$_DFFE_PP_, 0.6 um away
  chain boundaries moved by one flop: chains 4 to 27 (23 boundaries)
  hold net repeated by 4 spare buffers (spare_axi_02_buf_1, spare_pacer_00_buf_1, spare_column_04_buf_1, spare_column_11_buf_1), 261 um from the flop to the gates
  spare cells used: 22

The checks are the ones that ``make own-checks`` runs on release 1.2, now
``make eco-own-checks`` (mk/eco_checks.mk). They use the tests and scripts of
the patched copy in build/eco/src, to which eco/checks.patch is applied after
the RTL and bench patches. The frozen tree is unchanged.

Why the checks changed
----------------------

The release's checks refuse the revision 2 layout, because they take every
spare as unused. The chain table of release 1.2 on the revision's netlist::

  scan flops 6267, on chains 6268, lockups 6, kept 8, spare flops off the chains 96
  FAULT chain 4: spare_axi_02_dff_1 is no scan flop of the netlist

and the floorplan check of release 1.2 on its final.def::

  CHECK FAIL: chain 4 ends at '' after 75 flops
  CHECK FAIL: chains differ by 121 flops
  CHECK FAIL: 37 spare inputs not tied
  CHECK FAIL: 22 spare outputs connected
  CHECK FAIL: 1 spare flops on a clock or a chain

The chain trace stops at the scan mux, since an AOI22 is not a buffer. In the
copy we made these changes:

* tests/scan/chain_table.py accepts a spare flop on a chain only where the
  netlist shows its scan mux. The cone of D, looked at through buffers for
  three gates, must depend on exactly one scan enable net and on the previous
  element's output. For every value of the other nets it reaches, D must
  follow that output while scan_en is 1 and must not read it while scan_en
  is 0. Unused spare flops are still counted apart.
* scripts/check_floorplan.tcl reads the change's spares_used.csv. The chain
  trace passes an AOI22 in use whose paired input is on a scan enable net and
  whose inverter drives the D of a spare flop in use. A used spare must have
  every input off the ties, its output loaded, and, for a flop, a clock net
  and a place on a traced chain. Every other spare is checked as before.
* scripts/clock_targets.tcl checks each used spare flop as a sink of its
  clock, on a leaf net with other sinks of that clock, and prints its arrival
  against theirs. The cfg_clk row of the clock report counts it.
* scripts/lane_merge.tcl takes the table's name from LANE_TABLE, so the
  revision's table is runs/lanes-eco.csv and release 1.2's stays
  runs/lanes-final.csv.
* tests/reset/reset_tb.sv now also requires known read data while
  s_axi_rvalid is high, and reads CTRL first after every reset. The hold bit
  reaches no port but the read data, so a hold flop that never settles
  passed the release's test (RESET PASS on the damaged netlist) and now fails
  it with ``unknown s_axi_rdata`` after every reset.

Results
-------

All ten targets of ``make eco-own-checks LAYOUT_THREADS=4`` passed, in 15
minutes.

===================== ==================================================== ======
Target                What it shows                                         Result
===================== ==================================================== ======
eco-scan-sim          all 32 chains flushed on the netlist of final.odb     PASS
eco-scan-sim-broken   chain 4 cut (100 wrong bits), and the chain table     PASS
                      refuses a mux that is bypassed or left open
eco-reset-sim         patched RTL and the netlist of final.odb              PASS
eco-reset-sim-broken  TX divider (1338 samples) and hold flop (10 samples)  PASS
                      that never settle are refused
eco-lanes             136 lanes at SS and FF, both modes                    PASS
eco-clocks            clock targets at SS and FF, hold flop on its leaf     PASS
eco-clocks-bad        the group's other flop, on no clock, is refused       PASS
eco-targets           utilization, SLVT share, cells                        PASS
eco-check-spares      138 checks of the floorplan, chains and spares        PASS
eco-check-spares-bad  release's two damaged copies, an unclocked hold      PASS
                      flop, and the release 1.2 layout are refused
===================== ==================================================== ======

Lines from the run::

  scan flops 6267, on chains 6268, lockups 6, kept 8, spare flops on the chains 1, spare flops off the chains 95
    spare flop spare_axi_02_dff_1 on chain 4 through its scan mux
  SCAN SHIFT PASS: 32 chains, 410 cycles
  FAULT chain 4: spare flop spare_axi_02_dff_1 D depends on 0 scan enable nets, not one
  FAULT chain 4: spare flop spare_axi_02_dff_1 D does not follow the scan input while scan_en is 1
  PASS used spare flop spare_axi_02_dff_1 is a cfg_clk sink at SS on clknet_leaf_9_cfg_clock: 252.2 ps, the leaf's 38 other sinks 248.8 to 252.4 ps
  spares: 22 used by the change, 890 unused
  CHECK FAIL: 1 used spare flops off a clock or a chain
  CHECK FAIL: 37 used spare inputs still tied or undriven

The two space gates and their inverters are spares of group rx1_03, so the
copy without the RX1 strip's groups also loses four used spares and is
refused for that too (``4 spares listed as used are not in the layout``).

Release 1.2 against revision 2:

=============================== ======================= =======================
Figure                          Release 1.2             Revision 2
=============================== ======================= =======================
Chains, lengths                 32, 195 to 196          32, 195 to 196
Spare flops on / off the chains 0 / 96                  1 / 95
cfg_clk sinks, SS               842, 246.9 to 251.3 ps  843, 246.8 to 252.4 ps
cfg_clk skew, SS / FF           4.5 / 4.5 ps            5.5 / 5.5 ps
core_clk insertion, SS / FF     322.2 / 198.7 ps        322.2 / 198.7 ps
core_clk skew, SS / FF          56.0 / 34.2 ps          56.0 / 34.2 ps
tx0_clk, tx1_clk insertion, SS  392.5, 386.8 ps         392.5, 386.8 ps
RX capture skew, SS             2.3, 2.6 ps             2.3, 2.6 ps
Lane table                      every lane in budget    every lane in budget
SLVT share                      0.7% of 48,708          0.7% of 48,708
Spares used / unused            0 / 912                 22 / 890
=============================== ======================= =======================

The release 1.2 figures are those of runs/release-1.2.rst, runs/lanes-final.csv
and the clock and cell sessions on its final.def. The revision's lane table is
runs/lanes-eco.csv, with runs/lanes-eco.rst. The cfg_clk maximum rose by
1.1 ps, at the hold flop's leaf, and cfg_clk has no target of its own. The lane
summaries are equal. 12 of the 272 rows differ, each by 0.1 ps, in the
early skew or the shift-mode slack.

What was not checked
--------------------

* The layout before the marker repair of commit 46b8bcb (82 corner spacing
  markers, 21 spares used) passed the same ten targets with the same lane
  summaries. The layout recorded here has no marker (final_route.rpt).
* The revision has no sign-off run yet, so the measurements extracted the
  routed wires themselves (build/eco/measure/final.spef). Release 1.2's
  tables used sign-off's parasitics. The sessions take the revision's
  sign-off parasitics once they are newer than its DEF.
* Shift hold on the new scan links and setup and hold of the hold path are
  sign-off's, and are not covered here.
* The reset test's new read-data check runs on the patched copy only. Release
  1.2 keeps its own test.
