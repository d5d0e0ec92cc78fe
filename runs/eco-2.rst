eco-2: revision 2 as a metal-only change
========================================

Revision 2 (CTRL.EMIT_HOLD and ID 0x43445502) was built on the final
database of release 1.2 by ``make eco-layout`` (eco/revision2.tcl and the
routing, repair and finish stages beside it) and signed off with
``signoff run signoff/cdu_eco.toml``. The runs below are in the order they
were made, each from the committed scripts of its time, at eight threads.

Runs
----

1. Routing in the edit session. The changed nets lost their wires and the
   router ran incrementally on the whole database. It left no marker, but
   379 nets had new wires, 269 of them neighbours that the router had moved,
   among them four core_clk tree nets (clknet_leaf_1_core_clock,
   clknet_4_8__f_core_clock, clknet_4_12__f_core_clock and a gated leaf).
   That breaks the rule that clock and lane nets stay as they are, so the
   changed nets are now routed in a session of their own in which every
   other net is special wiring with its own shapes.

2. Held routing, hold net across the banks. The first repeater of the hold
   net sat in the central column 86 um east of the flop, so the net had to
   cross four bank columns on M6, the only horizontal layer over the
   macros' M1 to M4 obstructions. Three rounds left 3, 4 and 8 shorts on M6
   over bank 6 and 7, with a different held net each time, and moving those
   aside only moved the shorts. The repeaters are now picked on L-shaped
   paths that cross no macro, which takes the net up the west flank, along
   the north band and down the central column (261 um, four BUFx2).

3. Held routing, new path. One marker in the first round (a scan input net
   against a held M2 wire at a moved chain boundary), none after that net
   was moved aside. The spliced layout then had 82 end-of-line, corner and
   end-of-line keep-out markers between new wires and held ones, which the
   router does not check against special wiring. A repair session with
   every net regular routes the changed nets that a marker names once more;
   one round cleared all 82. func hold at FF missed by 7.4 ps on
   s_axi_wdata[12] to the new flop, a pin path with a 0 ps budget and only
   three spare gates, so a spare buffer now pads it (+2.7 ps).

4. Sign-off, run 1. Routing, DRC, LVS, frozen, slack, electrical and
   clocks passed; equivalence found 509 registers and 121 macro inputs
   different, and the gate-level bench failed in six runs:

   ::

     FAIL  equiv        4 of 6 items passed
       fail registers: 509 of 6277 registers' next states differ from the synthesised netlist:
         queues[2].u_queue.committed[0], ...
     FAIL  gatesim      18 of 24 items passed
       fail final/test=hot_queue: ... dest 715 emitted 64 grant credits, 75 owed

   Synthesis had made port 1's reservation product twice, in the AO21 of
   the slot reservation and in an AND4 that feeds the queue counters, and
   only the AO21 was gated. The net finder now takes every gate that holds
   both queues of a port in one product term and fails on any other load
   but the counters' adders and the chain.

5. Sign-off, run 2. The committed counters now agreed, but 495 registers
   and the same six bench runs still failed, with the same first errors.
   At chain 15 the last flop's output reached the scan output gate through
   a buffer that also drove function loads, and the boundary move had
   rewired that buffer's input. The stage now moves the data pin of the
   scan output gate itself and checks that only buffers lie between it and
   the chain's last flop.

6. Layout of the release. The stage changed 116 nets, one more aside in the
   held routing, and the repair of its 82 markers moved 97 neighbours, where
   the layout of run 4 had needed 11; 214 nets have new wires in all. The
   first bound of 140 on nets_rerouted counted on the smaller figure, so the
   plan now bounds it by the markers (280), and ``make eco-compare`` shows
   that no clock, lane or forwarded clock net but the joined leaf changed.

7. Sign-off, run 3, with ``--record``. Every check passed but equivalence,
   which left 33 register bits of the pacing lane undecided:

   ::

     ERROR equiv        5 of 6 items passed
       error registers: 33 of 6277 registers' next states are undecided:
         u_pacing_lane.level_s4[10], u_pacing_lane.level_s4[11], ... and 28 more
     PASS  rtl          7 of 7 items passed
     PASS  gatesim      24 of 24 items passed
     PASS  frozen       4 of 4 items passed
     PASS  goals        9 of 9 items passed

   These bits are the pacing lane's refill multiply-add, which the patched
   synthesis built anew (its SLVT share went from 7.3% to 8.6%), while the
   layout keeps release 1.2's. A run with patience 4 left 29 undecided, and
   the project's own proof with release 1.2's synthesis as hints found no
   register pairing. The cones of the 33 registers in the revision's netlist
   equal release 1.2's cell for cell (``make eco-cone-check``, which refuses
   a copy with two gate inputs swapped), and release 1.2's sign-off proved
   them. The item stays in signoff/pending with a 'tool:' reason, so the
   revision is signed off as OPEN, not PASS.

What changed against release 1.2
--------------------------------

========================================= ==================== ====================
Figure                                    Release 1.2          Revision 2
========================================= ==================== ====================
Cells added, removed, moved, resized      \-                   0, 0, 0, 0
Nets with new wires (frozen check)        \-                   214, 22 of them new
Spare cells used, free                    0, 912               22, 890
Chain lengths                             195 to 196           195 to 196
func setup SS, TT, FF (ps)                12.6, 19.1, 21.2     12.6, 19.1, 21.2
func hold SS, TT, FF (ps)                 32.9, 17.6, 7.3      20.5, 10.1, 4.1
shift setup SS, TT, FF (ps)               735.5, 797.6, 832.5  733.0, 795.8, 831.1
shift hold SS, TT, FF (ps)                18.8, 18.2, 7.3      14.8, 13.9, 7.3
Power, IR drop (estimates)                177.0 mW, 1.62%      177.0 mW, 1.62%
========================================= ==================== ====================

The clock and lane figures of the revision come from ``make eco-clocks``
and ``make eco-lanes`` (runs/eco-checks-1.rst, runs/lanes-eco.rst): the
cfg_clk tree gains one sink on clknet_leaf_9_cfg_clock, and the 136 lanes
keep their budgets at both corners.

Not checked
-----------

The routing session's marker count covers only what the router checks
against special wiring; the repair session and sign-off's routing and DRC
checks cover the rest. Sign-off's DRC ran on its 48 windows, as for release
1.2, and power and IR drop rest on the typical-only register-file views.
