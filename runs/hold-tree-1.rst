Hold padding of the clock tree stage
====================================

The clock tree stage added about 850 hold buffers, and each scan_in port and
each AXI read data bit carried six to ten of them, although sign-off read 75
to 150 ps of hold slack on those ports at FF. Both layouts were built with
``make gds`` at eight threads, the first from commit a6e6f14 and the second
with the change below. Hold buffers were counted by
``scripts/hold_buffers.tcl`` on each stage database. The port slacks come
from the router at one corner per session, on the final DEF with the
extraction of ``make lanes``, as sign-off times them.

Cause
-----

In func mode the constraints hold scan_clk, scan_en, test_mode and scan_in
by case analysis, and the placement stage's repair passes over nets that
carry no slew in the timer. The net from the scan_clk port buffer to the
four root muxes therefore reached the clock tree stage unbuffered. In shift
mode the flow saw the scan clock reach the cfg_clk root mux 126 ps and the
core_clk root mux 211 ps after its port at the fast corner, on the tree
stage database::

    15.44   16.68 ^ port_in_scan_clk8717/Y (BUFx6f_ASAP7_75t_L)
   126.01  142.69 ^ _45279_/Y (OA222x2_ASAP7_75t_L)        cfg_clk root
   211.13  229.90 ^ _39762_/Y (OA222x2_ASAP7_75t_L)        core_clk root

The port budgets count from the mean clock arrival at the registers, which
the core_clk tree sets. Every shift path that starts or ends on another
tree, above all the cfg_clk flops behind the AXI outputs and the first
flop of each chain, then looked 85 ps short of hold, and the hold repair of
the tree stage padded it. The routing stage frees these pins before its
electrical repair and buffered the net (``load_slew*``), which brought the
two roots to within about 30 ps of each other. The padding stayed.

Fix
---

``flow/cts.tcl`` frees the test pins and repairs slew and load on their nets
after the chain reorder, ahead of the stage's timing repair, as the routing
stage does. The hold repair of the tree stage now sees the scan clock
distribution that the layout keeps.

Results
-------

Hold buffers by what each one ends on:

================================ ======== ======== ======== ========
Ends on                          Tree     Tree     Final    Final
                                 before   after    before   after
================================ ======== ======== ======== ========
SI pins                          3        3        4        4
D pins                           43       38       82       77
scan_in paths                    209      111      209      114
Output port buffers and ports    296      164      296      174
Register file pins               229      118      231      123
Logic gates                      72       80       86       93
scan_out gates                   35       3        49       9
Total                            887      517      957      594
================================ ======== ======== ======== ========

Worst hold slack of the ports in shift mode, over the 32 scan_in ports and
over the AXI outputs and irq, with the hold buffers on those paths:

========================= ============ ============ ============ ============
Ports                     Buffers      Slack at FF  Buffers      Slack at FF
                          before       before (ps)  after        after (ps)
========================= ============ ============ ============ ============
scan_in[31:0]             209          +74.3        114          +12.4
AXI outputs and irq       288          +75.2        157          +21.8
========================= ============ ============ ============ ============

A partial sign-off run on the new layout (``--only
slack,clocks,electrical,sdc,constrained,exceptions,parasitics``) passed every
item. Its worst slacks, in ps:

===== ====== ====== =====
Mode  Corner Setup  Hold
===== ====== ====== =====
func  SS     +13.3  +34.6
func  TT     +19.7  +18.2
func  FF     +21.9  +7.7
shift SS     +779.6 +14.6
shift TT     +827.2 +15.4
shift FF     +854.5 +7.7
===== ====== ====== =====

The worst func setup is a tx1 lane against its forwarded clock. Between
registers the worst core_clk setup at SS is +26.0 ps (+30.9 before). The
project's own checks (``make own-checks``) pass on the new layout: the scan
shift simulation, the reset simulations, the lane table (tx0 +16.1 ps, tx1
+13.3 ps of setup at SS), the clock targets and the cell targets, with
47,491 placed instances (47,717 before).

Not fixed
---------

Some register file inputs keep more padding than either corner needs. We
probed four write data pins of the queues in a copy of the tree stage,
before its setup repair, before its hold repair and after it, in the flow's
own view with both modes and corners loaded:

* ``queues[1]...wdata_in[30]`` missed shift hold at the fast corner by
  0.4 ps before the setup repair. The hold pass inside the setup repair
  (34 buffers in all) gave it five BUFx2, and it left the stage at +43 ps.
* ``queues[1]...wdata_in[32]`` missed by 2.3 ps before the hold repair and
  left it at +119 ps behind eleven buffers. Seven of them pad a branch of
  ``u_regs.source_id[2]`` that also feeds ``queues[0]...wdata_in[32]``,
  ``queues[2]...wdata_in[32]`` and two gates into the queues' second_body
  flops. The tightest end behind that branch leaves the repair at +35 ps
  (``queues[0]...wdata_in[32]``, shift mode), so no end asked for all
  seven.

Giving the setup call of the tree stage the hold margin and
``-hold_missed_only`` as well changed nothing. We have not found why the
repair pads these nets past its 10 ps margin.
