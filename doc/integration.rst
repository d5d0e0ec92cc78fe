Armure-CDU integration notes
============================

The CDU is one flat hard block, ``cdu``, in ASAP7: a die of 195.534 x
110.430 um with its signal pins on M4 (west edge) and M5 (south and north
edges), signals routed on M1 to M7 and its supply on M8 and M9. These notes
tell the chip's integration team what the block expects at its pins and what
it hands over. The pins and their places are listed in doc/pins.rst, their
function in doc/interface.rst.

The figures are those of release 2.0, the layout of commit ded1050
(runs/clock-gates-1.rst, runs/power-1.rst), where they were measured again:
the insertion delays, the supply, the power and the spare cells. Figures
marked [release-1.2] come from release 1.2's layout (commit a4f4c38,
runs/release-1.2.rst) and were not measured again on release 2.0. The record
or measurement that made a figure is given in brackets (runs/NAME.rst) or
named in the table.

Clocks
------

The block has four clock inputs and two forwarded clock outputs. Shift mode
adds scan_clk.

======== ========= =========== ================================================================
Clock    Pin       Period (ps) Relation
======== ========= =========== ================================================================
core_clk input, NE 941.176     chip PLL, 1062.5 MHz
cfg_clk  input, NE 1882.353    same PLL as core_clk, divided by 2, rising edges aligned with it
rx0_clk  input, S  1882.353    forwarded with RX0, asynchronous to the core and to rx1_clk
rx1_clk  input, S  1882.353    forwarded with RX1, asynchronous to the core and to rx0_clk
tx0_clk  output, S 1882.353    core_clk / 2, made in the block, forwarded with TX0
tx1_clk  output, S 1882.353    core_clk / 2, made in the block, forwarded with TX1
scan_clk input, N  10000       shift mode only, selected at the root of every tree
======== ========= =========== ================================================================

The block's constraints (constraints/func.sdc) declare cfg_clk at exactly
twice the core period with both clocks starting at zero, so every path
between core_clk and cfg_clk is timed as a synchronous path on aligned edges.
The chip must therefore deliver the two clocks to the block pins from one PLL
with their rising edges aligned. Any phase offset between the two pins comes
out of the uncertainty below. The RX FIFOs are the only crossings from
rx0_clk and rx1_clk, so those clocks need no phase relation to anything.

The block's timing assumed the following, which the chip's clocks must not
exceed at the block pins:

========================================= ============ ===========
Clock                                     Setup (ps)   Hold (ps)
========================================= ============ ===========
core_clk                                  30           8
cfg_clk, rx0_clk, rx1_clk, tx0/tx1_clk    50           8
scan_clk (shift)                          50           8
========================================= ============ ===========

On top of that, every cell and net delay was derated by 5% early and late,
and the register-file macros by 10%. Inputs were driven by a
BUFx4_ASAP7_75t_L and every output carried 10 fF. The limits were a
transition of 250 ps and a fanout of 40.

Insertion delay
---------------

The insertion delay inside the block is what the chip must allow for at each
clock pin. The chip's own tree ends at the pin. Figures are at the slow corner
(SS, 0.63 V, 100 C) and the fast corner (FF), measured from the pin on the
extracted layout.

================================ ================== ================== ====================
Clock pin, sinks                 SS insertion, skew FF insertion, skew Source
================================ ================== ================== ====================
core_clk, 4,866 sinks (40 macro) 333.7, 59.1        205.0, 35.5        make clocks
cfg_clk, 843 sinks               250.2, 4.4         158.2, 5.5         make clocks
rx0_clk, 68 capture flops        134.8, 3.1         76.0, 3.3          make clocks
rx1_clk, 68 capture flops        134.7, 2.0         75.8, 2.2          make clocks
tx0_clk at its pin               392.8              233.4              make clocks
tx1_clk at its pin               390.4              230.9              make clocks
================================ ================== ================== ====================

Insertion is the latest arrival at a sink, in ps, and skew the spread over the
sinks. ``make clocks`` times one corner a session on the extracted layout,
because with both corners loaded a generated clock's latency mixes them. The
forwarded clocks' figures count from the core_clk pin. The core_clk tree meets
its targets of 350 ps of insertion and 80 ps of skew, and the forwarded clocks
meet 420 ps.

The timing models hold each corner's latencies as ``min_clock_tree_path``
and ``max_clock_tree_path`` of each clock pin, as tables over the transition
at the pin. They were written without a driving cell on the clock pins, so
they read lower than the table above (runs/views-1.rst gives both), and the
chip's own last buffer adds its delay on top.

Resets
------

Each clock domain has its own active-low reset pin (core_rst_n, cfg_rst_n,
rx0_rst_n, rx1_rst_n). The pins are asynchronous. Each reaches only the
reset synchronizer of its domain and is bounded to one core period from the
pin in both modes, with its hold and removal checks cut.

* Assertion reaches the logic of a domain at the third rising edge of that
  domain's clock after the pin falls, and release at the fourth rising edge
  after the pin rises. The clock of a domain must therefore run while its
  reset is asserted and for four edges after release.
* No order between the four resets is required. Each can be asserted and
  released alone, and doc/interface.rst (Resets) lists what each stops.
* After core_rst_n is released, the block clears its token banks for 128 core
  cycles. STATUS.core_ready reads 0 until then, the RX ports drop and count
  every cell, and the TX ports send idles, with their forwarded clocks
  running from the release.
* While cfg_rst_n is low the AXI-Lite slave accepts no transfer, and its
  ready and valid outputs are low from the fall of the pin.

For power-up we suggest asserting all four resets with all clocks running,
releasing them in any order, polling STATUS.core_ready over AXI-Lite, and
starting traffic on the links once it reads 1. A cell that arrives after its
port's reset is released but before core_ready rises is dropped and counted
in RX0_DROPS or RX1_DROPS. A cell that arrives while the port's own reset is
asserted is lost without a count.

Link ports
----------

The two RX and two TX ports face the link-layer cluster on the south edge, in
the order RX0, TX0, RX1, TX1 from west to east. Each port's forwarded clock
pin sits in the middle of its 34 lanes. At the pins:

* RX is center-aligned DDR. Every lane must be valid from 200 ps before to
  200 ps after each edge of its forwarded clock.
* TX is edge-aligned DDR. Every lane changes within 80 ps of each edge of its
  forwarded clock. The lanes and the divider that makes the forwarded clock
  are launched by one core_clk edge from one leaf of the tree.

The lane table of the final database (runs/lanes-final.rst) gives the skew and
slack of every lane at both corners. Its summary [lanes-final]:

==== ================= ================= ================ ===============
Port SS skew (ps)      FF skew (ps)      Worst setup (ps) Worst hold (ps)
==== ================= ================= ================ ===============
rx0  -56.8 to -27.8    -31.9 to -17.4    144.9            108.6
rx1  -58.0 to -26.5    -32.7 to -17.1    143.3            107.4
tx0  -6.3 to 0.0       -2.7 to 0.2       12.6             48.3
tx1  -7.5 to -0.5      -3.4 to -0.1      12.9             47.1
==== ================= ================= ================ ===============

RX skew is the data path minus the clock path from the pins to the capture
flop. Every RX lane is inside the block's design window of -110 to +80 ps and
so inside the requirement of +/-120 ps. Both windows hold at the block's
pins, so the skew of the chip's wiring between the link cluster and the block
belongs to the cluster's budget.

In the timing models the RX lanes have setup and hold arcs against their own
rx clock on both edges. The TX lanes and tx0_clk or tx1_clk all have
clock-to-output arcs from core_clk, because one core_clk edge launches both.
The chip must declare each forwarded clock as a generated clock on the
block's output pin (core_clk divided by 2) and time the TX lanes against it,
as constraints/func.sdc does at the block's own pins.

AXI4-Lite and interrupt
-----------------------

The AXI4-Lite slave and irq run on cfg_clk, with their pins on the west edge
(irq on the north edge). The block was closed with an input delay of 850 ps
and an output delay of 940 ps (0 ps for hold) against cfg_clk, counted from
the mean arrival of cfg_clk at the block's registers, which is 229.1 ps from
the pin at SS [release-1.2]. The timing models relate every AXI-Lite pin to
cfg_clk alone. The inputs that the register map ignores (address bits 1:0,
wdata[31:24], wstrb[3]) and the constant responses bresp and rresp have no
arcs.

Test
----

The block has full scan in 32 chains with their own ports (scan_in[31:0],
scan_out[31:0]), shifted by scan_clk at 100 MHz.

================================ ================================================
Item                             Value
================================ ================================================
Chains                           32: 27 of 196 and 5 of 195 flops
Scan flops                       6,267; the 8 flops of the reset synchronizers
                                 are left out
Lockup latches                   6, where a chain passes to another tree on the
                                 same edge, or to a later leaf of its tree
Shift clock                      scan_clk, 10 ns, selected at the root mux of
                                 core_clk, cfg_clk, rx0_clk and rx1_clk
Tester timing                    inputs valid 5 ns after the scan_clk edge,
                                 outputs sampled 5 ns before the next one
================================ ================================================

* test_mode = 1 selects scan_clk at every clock root and holds the
  synchronized resets inactive. scan_en = 1 selects the scan inputs of every
  scan flop and enables every clock gate. Both are static and must be held
  for the whole shift.
* In functional use test_mode and scan_en must be 0 and scan_clk low.
  scan_out is then held low.
* Only shift is timed. Capture at the functional clock rates is not part of
  the block's constraints.
* The order of the flops in each chain is set by the chain reorder of the
  clock tree stage and written to build/pnr/scan_chains.rpt, which the test
  patterns must follow (runs/scan-order-1.rst). The
  project's scan shift simulation flushes every chain of the final netlist.

Supply and IR drop
------------------

VDD and VSS are the block's supply pins, each 18 straps of 1.6 um on M9
running from south to north over the core. M8 straps lie under them inside
the block. The block was signed off with a static drop of at most 2% of the
supply on each rail, measured from its M9 pins with every strap fed along its
whole length. It reached 0.98% (6.88 mV, on VDD) at a workload power of
73.44 mW (release 1.2: 1.62% at 177.0 mW). Both figures are estimates,
because they rest on the register files' typical-only views and the stated
macro powers.

The drops of the two levels add. The chip must deliver the supply to the
block's M9 straps within its own budget less the block's 2%, and must connect
to every strap, since the block's figure assumes all of them are fed.

Power
-----

Sign-off's power on the workload run at TT is 73.44 mW (an estimate, on
the register files' typical-only views). The chip's supply budget should
allow for how the register files are used, because since release 2.0 each
of their 40 clock pins is gated by its port's enable:

=========================== ========= ================================================
Part                        mW        Note
=========================== ========= ================================================
register files, dynamic     11.7      each clock pin 2.86 mW when it runs every cycle
stated register file power  46.0      2.5 mW a bank, 1.5 mW a queue, as the limits state
standard cells, dynamic     13.1      clock 3.0, sequential 5.8, combinational 4.4
leakage                     2.6       register files 2.58, cells 0.07
total                       73.44     release 1.2 and 1.3: 176.99
=========================== ========= ================================================

Under the workload each cycle reads about 1.9 banks and writes about 2.0,
and the queues are nearly idle (runs/power-1.rst). Traffic that opens every
port in every cycle would bring the register files back to 114.3 mW, the
figure of release 1.3, so the block never draws more than release 1.3 did.
In shift every gate is held open, and the 40 clock pins take about 10.8 mW
at 100 MHz of scan_clk. The macros' ren_in and wen_in are still driven by
the same enables, so the gates change no behaviour at the pins.

Hand-off views
--------------

``make views`` writes the views into build/views from the final database of
the flow, building the flow first when it is out of date. ``make
views-check`` reads each view back, and ``make views-check-bad`` shows each
check refusing a damaged copy. No view is committed.

================== ===================== ================================================================
View               File                  Contents and how it is built
================== ===================== ================================================================
Layout             cdu.gds               The streamed layout of the final DEF (build/pnr/final.gds), as
                                         sign-off reads it: top cell cdu, every cell's layout from the
                                         kit, pins as shapes and labels on their layer. The register
                                         files are empty cells at their places.
Abstract           cdu.lef               Size, every pin on its layer and edge, VDD and VSS on M9. M1 to
                                         M7 are obstructed over the whole block except a notch at each
                                         pin, and M8 where the block's straps run (flow/views.tcl).
Timing models      cdu_SS.lib,           The block as one cell in func mode, each corner written in a
                   cdu_FF.lib            session of its own from the routed database and its extracted
                                         parasitics, with that corner's hand-off constraints less their
                                         driving cell (flow/views_model.tcl).
Shift models       cdu_shift_SS.lib,     The same cell in shift mode, written the same way from the
                   cdu_shift_FF.lib      shift constraints of each corner. scan_clk is the only clock.
Netlist            cdu.v                 The netlist of the final database without taps and fill, the
                                         one the layout and LVS hold (flow/views.tcl).
Parasitics         cdu_SS.spef,          The extraction of the final DEF with the sign-off settings (the
                   cdu_FF.spef           kit's rules and the platform's via resistances). The kit has one
                                         set of rules, so both files are the same (flow/views_spef.tcl).
Constraints        cdu_func_SS.sdc,      The constraints of one mode as read on the routed layout with
                   cdu_func_FF.sdc,      one corner loaded, so that the reference register of every port
                   cdu_shift_SS.sdc,     budget is the one of that corner (flow/views_sdc.tcl).
                   cdu_shift_FF.sdc
================== ===================== ================================================================

The port budgets count from the register whose clock arrival is nearest the
mean arrival of the port's clock, and that register is not the same at SS and
FF. An SDC file holds one reference per port delay and is read once per mode,
so a single file cannot carry both corners' references. We therefore hand
over one file per mode and corner, and each must be read with its own corner
alone: in a session per corner, or in a timer with modes and scenes as a mode
of its own (func_SS, say) whose only scene is that corner. Applied at the
other corner, a file moves the port delays by the difference between the two
registers' clock paths. The release 1.1 files named one register for both
corners, and scan_in hold at SS read 19 ps better on them than at sign-off
(runs/views-3.rst).

The files are written in OpenROAD from the final DEF. The router's timer
puts the mean arrival of scan_clk at SS 8.6 ps later, nearest the clock pin
of a register file, which sign-off does not choose.

The kit's clock gate (ICGx2_ASAP7_75t_L, 16 of them in front of the pacer's
pending flags) must be read with a changed Liberty in OpenSTA and OpenROAD.
Its only rising arc from CLK to GCLK has no condition, and the timer disables
such a default arc whenever one of the cell's conditional arcs is enabled. In
shift mode scan_en holds SE high, so scan_clk's rising edge stops at every
gate and the 2,048 pending flags are left untimed. The views' sessions read
copies of the sequential libraries in which the falling arc with the
condition ``(ENA) + (!ENA * SE)`` has none (flow/views_libs.tcl), as the
libraries that sign-off times with do. A chip session that reads the shift
views must do the same, or its shift references and slacks will differ from
the block's (runs/views-4.rst). The functional mode is not affected, because
there neither condition of the gate is known to hold.

The checks are these:

* The layout is read with KLayout and compared with the abstract and the
  final DEF (scripts/views_gds.py). It must have one top cell, cdu, whose
  bounding box is the die within the 1 nm manufacturing grid. Every master
  that the DEF places must be a cell with layout and a boundary of its LEF
  size. The register files are the only empty cells. Every component of the
  DEF, taps and fill included, must be an instance of the top of the same
  name and master at its DEF place and orientation, with no other instance
  but the vias of the routing. Every pin of the abstract must carry a label
  of its name on its layer inside its shape, and a pin shape that covers it.
* The abstract and each timing model of both modes are linked as a macro in
  an empty top whose ports carry the block's own port constraints. The check
  compares the size with the die, the pins of both views, the layers and
  obstructions, and the clock of every pin. In func mode it times paths
  through RX, TX and AXI-Lite pins at each corner. In shift mode every arc
  must start at scan_clk, scan_in and scan_out must take its rising edge,
  and paths through the first and last chain's ends are timed
  (scripts/views_check_macro.tcl).
* The netlist is proved equal to the RTL by the same job as the placed
  netlist in continuous integration (``make global-equiv``).
* The parasitics are read with the netlist and the constraints of each mode
  and corner, one session each, and the worst setup and hold slack of every
  session must come within 5 ps of sign-off's figure for that mode and corner
  (scripts/views_check_parasitics.tcl, scripts/views_slack_compare.tcl).
  The figures are in runs/signoff-modes.csv, which ``make signoff-modes``
  writes from the report of the sign-off run (scripts/signoff_modes.py). Its
  worst setup and hold must equal those of runs/signoff.csv, so that both
  come from the same run.

In shift mode the block counts the tester's delays from the mean arrival of
scan_clk at its registers, which is 407.7 ps from the pin at SS and 236.9 ps
at FF [release-1.2]. The shift models relate scan_in to the scan_clk pin, so
their hold time at a scan_in pin includes the tree. By the models, a scan
input must stay valid for up to 325.8 ps at SS (185.9 ps at FF) after the
scan_clk edge at the block's pin [release-1.2]. A tester that changes the inputs 5 ns
after the edge meets this by a wide margin.

For flat timing at the chip, read cdu.v, link the chip, and read each
corner's SPEF with ``-path`` set to the block's instance. The exceptions of
cdu_func_SS.sdc and cdu_func_FF.sdc (the FIFO crossings, the reset bounds
and the register-file derates) name the block's cells and must be applied
under the same instance path.

Spare cells
-----------

The base layers hold 48 groups of spare cells for metal-only fixes, each
group two rows of 19 cells (doc/plan.rst, Spare cells). The groups stand in
every region of the floorplan in proportion to its logic, and so that every
function cell has a group within 36 um of it. runs/spares-final.csv lists
each group's region and outline, written by ``make spare-list`` from the
final layout.

====== ========================================================= ======
Region Where                                                     Groups
====== ========================================================= ======
rx0    south strip, first quarter, beside the RX0 capture area   4
tx0    south strip, second quarter, beside the TX0 queue pair    3
rx1    south strip, third quarter, beside the RX1 capture area   5
tx1    south strip, fourth quarter, beside the TX1 queue pair    4
axi    west flank, west of the bank array                        7
column central column of the bank array                          15
pacer  north band and east flank                                 10
====== ========================================================= ======

A cell is named ``spare_REGION_NN_ROLE_N``, for example
``spare_column_07_aoi22_1``. Each group holds two DFFHQNx1 (dff_0, dff_1),
two AOI22x1, one OAI22x1, two NAND2x1, two NOR2x1, one AND2x2, one OR2x2, one
XOR2x1, two BUFx2, two INVx1, two TIELOx1 and one TIEHIx1, all LVT. Every
input is on the net ``spare_REGION_NN_tielo_0_net`` or ``..._tielo_1_net``,
and every output is open, the tie-high cell's too. The clock pins of the
flops are tied low, and the flops are in no scan chain. Gates, tie cells and
tie nets are dont_touch, and every spare cell is fixed in place.

A metal-only fix on this block keeps the base layers: the same cells in the
same places and orientations, fill included, and with them everything drawn
inside the cells (the active, gate and local interconnect layers, V0 and
M1). These are what the sign-off command compares under ``[frozen]`` with
``keep = ["base_layers"]`` against the release's final database as its start.
The fix may change the signal wiring on M2 to M7 and the vias V1 to V6,
which reach the cells' M1 pins. The supply grid (the M1 and M2 rails, the
straps on M5 to M9, the register files' straps and their vias) stays as it
is. To use a spare, the fix takes its inputs off the tie net, wires its
inputs and output to the function's nets, and routes the changed nets
again. A bit kept in a spare flop is not scanned.

Revision 2
----------

Revision 2 adds one register bit to release 1.2. It was first released in
release 1.3 as a metal-only change built from release 1.2's spare cells,
and since release 2.0 it is part of the RTL. At the registers it differs
from release 1.2 as follows, and doc/interface.rst (Emission hold) gives
the exact cycles:

=============== ================================================================
Register        Change in revision 2
=============== ================================================================
ID              reads 0x43445502 (0x43445501 in release 1.2)
CTRL[12]        EMIT_HOLD, read-write, reset 0 by cfg_rst_n, written with byte
                lane 1; while 1 the pacer emits nothing and arrivals are still
                accepted and counted
=============== ================================================================

In release 2.0 the EMIT_HOLD bit is an ordinary scan flop of the register
block, u_regs.emission_hold, on cfg_clk, and every one of the 912 spare
cells is free again. Release 1.3 kept the bit in the spare flop
spare_axi_02_dff_1 behind a scan mux of spare gates (runs/eco-3.rst,
runs/release-1.3.rst). The pins, their order and the outline are the same
in every release, so doc/pins.rst and the abstract's size hold for all of
them; release 2.0's cells and placement are its own.

Known limits
------------

* The register files (fakeregfile_128x64 and fakeregfile_64x64) have a
  typical-only timing view, which the block derates by 10%. Every figure that
  rests on them (their paths, power and IR drop) is an estimate, and so are
  the stated macro powers of 2.5 mW and 1.5 mW.
* The register files are black boxes in DRC and LVS. The GDS holds empty
  cells for them, and the chip must merge their real layouts.
* The sign-off DRC deck ran on 48 of the die's 240 windows, as the sign-off
  command draws them.
* The timing models leave out path exceptions given with -through or -to,
  which can make them tighter than the block. In the shift models this gives
  the RX lanes and 52 AXI-Lite inputs setup and hold arcs against scan_clk,
  although the block cuts the paths into its scan flops' D pins in that
  mode. Only the ends of the chains and the outputs are timed as the block
  times them. The models' area is the block's cell area, and the die size is
  the abstract's.
* Every constraint file names the same reference register as sign-off,
  and the views read the same worst setup and hold as sign-off at each mode
  and corner (runs/views-4.rst). The runner-up register lies 5 fs further
  from the mean at SS and 2 fs at FF, so a later layout can swap them, which
  moves the port delays by a few femtoseconds.
* The open-item list, signoff/pending until release 1.3 and tb/pending
  since, is empty at releases 1.2, 1.3 and 2.0. What the block still leaves
  open is listed in the README.
