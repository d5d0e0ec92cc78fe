GDS read-back and shift-mode timing models
==========================================

We built the layout with ``make gds LAYOUT_THREADS=4 SYNTH_THREADS=4`` from a
clean clone of commit a6e6f14, whose flow and RTL are those of release 1.0
(85cc3fc), and ran ``make views views-check views-check-bad`` on it. The
layout is not byte for byte the release's, since its signal wire is 540,005
um against 539,139 um at sign-off, but the parasitics check read the same
worst slacks as runs/signoff.csv to 0.1 ps (setup +11.6 ps, hold +5.8 ps).
The final stage's report, with both corners loaded, gives core_clk setup
+24.6 ps at SS and hold +8.4 ps at FF, and the router left no DRC marker.
Writing the views took about 3 minutes and the checks 7, most of them in the
two netlist proofs.

Two views were added: a read-back of the GDS, and timing models of shift
mode at SS and FF.

GDS read-back
-------------

scripts/views_gds.py reads build/views/cdu.gds with KLayout's Python module
and compares it with the abstract (cdu.lef) and the final DEF. The layer
numbers of pins, labels and cell boundaries come from the platform's
technology file, which the stream was written with. It counts the top's
instances by name: the stream keeps each DEF component's name on its
instance, so every component, fill and taps included, must be an instance of
the same name and master at its DEF place and orientation. Any other instance
must be a via of the routing (a cell named after a via of the DEF or the
technology LEF), and those are counted apart. The register files have no
layout in the kit. They must be the only empty cells and must still be
referenced at their places.

On the final layout::

    PASS one top cell cdu (cdu)
    PASS bounding box (0,0;195.534,110.43) um, die (0,0;195.534,110.43) um, within 0.001 um
    PASS 140 masters placed in the DEF, each a cell of the stream
    PASS 138 standard cells with layout, each bounded by its LEF size
    PASS empty cells fakeregfile_128x64, fakeregfile_64x64, the register files without layout (expected ...)
    PASS every instance of the top a component or a via
    PASS 294851 named instances in the top, 294851 components in the DEF (242055 fill, 47717 other cells,
         20 register files, 5059 taps), 674627 via instances apart
    PASS every component at its DEF place and orientation
    PASS 20 register files referenced at their places
    PASS 320 signal and 2 supply pins of the abstract labelled on their layer inside their shape
    PASS every pin shape of the abstract covered by a pin shape of the stream
    PASS no label that is not a pin of the abstract

The kit's layout of OR5x2 carries two overlapping boundary boxes, so a cell's
outline is taken as the bounding box of its boundary layer. The check reads
the 97 MB stream in about 9 s.

Shift-mode timing models
------------------------

flow/views_model.tcl now takes the mode as well as the corner. The shift
models (cdu_shift_SS.lib and cdu_shift_FF.lib, libraries cdu_shift_SS and
cdu_shift_FF) are written one corner a session from the shift constraints
without set_driving_cell, as the functional ones are. The functional
models keep their names, and their files came out byte for byte the same as
before the change.

scan_clk is the only clock of the shift models. Of the 320 signal pins, 293
are related to it: the 32 scan_in pins by setup and hold on its rising edge,
the 32 scan_out pins and the other outputs by clock-to-output from its
rising edge, and the RX lanes (on both edges) and 52 AXI-Lite inputs by setup
and hold. The 27 others have no arcs: the idle functional clocks, the
resets, test_mode, scan_en, the 13 AXI-Lite input bits that the register map
ignores and the 4 bits of the constant responses. The clock latency
that the models carry at a transition of 0 ps:

======== ============================ ============================
Clock    SS min / max (ps)            FF min / max (ps)
======== ============================ ============================
scan_clk 177.3 / 482.5                96.8 / 281.1
======== ============================ ============================

The spread is the shift tree's skew, which runs through all four functional
trees. The RX lanes and AXI-Lite inputs have arcs that the block does not
time: shift.sdc cuts every path into a scan flop's D pin, which the model
writer leaves out as an exception given with -to. In a session of
the block with the shift constraints at SS, rx0_data[7], s_axi_wdata[3] and
s_axi_awvalid start no timed path, and scan_in[0] starts a setup and a hold
path. The shift models
are therefore tighter than the block at those pins.

The macro check (scripts/views_check_macro.tcl) now takes the mode. In shift
mode it requires the 64 chain ends on the rising edge of scan_clk, every arc
from scan_clk alone, and times paths through the first and last chains'
ends with the tester's 5 ns delays on the empty top's ports:

==================== ============= ============ ============= ============
Path                 SS setup (ps) SS hold (ps) FF setup (ps) FF hold (ps)
==================== ============= ============ ============= ============
to scan_in[0]        5080.7        -176.8       5049.5        -103.5
to scan_in[31]       5098.4        -262.6       5065.6        -149.2
through scan_out[0]  4229.9        676.7        4576.8        388.6
through scan_out[31] 4324.4        619.4        4609.7        354.3
==================== ============= ============ ============= ============

The check asks only that each path is timed. The hold at scan_in reads
negative because the empty top counts the tester's minimum of 0 ps from the
scan_clk pin, while shift.sdc counts it from the mean arrival of scan_clk at
the block's registers. In a session of the block with the hand-off netlist
and parasitics, that arrival is 414.1 ps from the pin at SS and 240.3 ps at
FF. doc/integration.rst gives the chip's hold requirement at scan_in.

Checks
------

=============================== ==================================================== =========================================
Check                           Result                                               Damaged copy
=============================== ==================================================== =========================================
GDS against abstract and DEF    12 checks pass                                       tx1_data[7]'s label moved 2 um east:
                                                                                     refused (label off its pin)
Same check                      as above                                             SDFHx1's layout taken out: refused
                                                                                     (cell without layout, unexpected empty
                                                                                     cell)
Abstract and models, func and   all pass, four sessions                              tx1_data[7] taken out of the abstract:
shift, SS and FF                                                                     refused (pin only in the model)
Same check, func models         as above                                             RX0 lanes of the func SS model related
                                                                                     to core_clk: refused
Same check, shift models        as above                                             scan_in[5] of the shift FF model related
                                                                                     to core_clk: refused
Netlist against the RTL         EQUIVALENT                                           irq port buffer made an inverter:
                                                                                     NOT-EQUIVALENT (exit 1)
Parasitics, worst slack         setup 11.6 ps, hold 5.8 ps; sign-off 11.6 and 5.8    R_UNIT read as kilohms: setup
                                ps, tolerance 5 ps                                   -132,409 ps, refused
=============================== ==================================================== =========================================

The damaged GDS copies are written by tests/cases/views_gds_label.py and
views_gds_cell.py, each of which fails when it finds nothing to damage. The
refusals, as the checks printed them::

    FAIL 320 signal and 2 supply pins of the abstract labelled on their layer inside their shape:
         tx1_data[7] (M5 168.524,0.042)
    FAIL 138 standard cells with layout, each bounded by its LEF size: SDFHx1_ASAP7_75t_L ();
         SDFHx1_ASAP7_75t_L empty
    FAIL empty cells SDFHx1_ASAP7_75t_L, fakeregfile_128x64, fakeregfile_64x64, the register files
         without layout (expected fakeregfile_128x64, fakeregfile_64x64)
    FAIL 64 scan_in and scan_out pins related to the rising edge of scan_clk: scan_in[5]: core_clk hold
         rise, core_clk setup rise
    FAIL 293 pins related to scan_clk alone: scan_in[5]: core_clk

A check that cannot run fails as well: a missing stream stops the GDS check
with KLayout's error (exit 1), an empty PYTHON_EXE stops make before the
check, and an unknown mode stops the macro check.

Not read back
-------------

* The GDS check compares the stream with the DEF's components and pins only.
  It does not compare the routing or the vias shape by shape with the DEF,
  and it does not look into a cell's layout beyond its boundary. Sign-off's
  DRC and LVS read the same file.
* The register files' layouts are not in the stream, so nothing of them is
  read back but their names and places.
* The models were compared with the block only at the paths of the check,
  not arc by arc with flat timing. The shift models' arcs at the RX lanes
  and AXI-Lite inputs have no counterpart in the block.
* No whole sign-off run was made on this layout, and the views were not
  used at a real chip top.
