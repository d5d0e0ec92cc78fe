Rules mended after release 2.0
==============================

Release 2.0 broke four rules. Three needed RTL changes and one a flow
change, and all four went into one new layout, signed off again. This note
gives each cause, its mend and the testbench run or check that fails on
release 2.0 and passes now, then the layout work that the new netlist
needed.

Counter and IRQ_STATUS clears
-----------------------------

A COUNTER_CLEAR write and a read taken at one cfg_clk edge E saw the
counter at different core edges: the read took the value before core edge
E, and the clear strobe, a cfg_clk register loaded at E, acted at core edge
E + 1. An increment landing at E was in neither. A W1C of IRQ_STATUS lost
an event at E the same way.

Each counter and IRQ_STATUS bit now keeps, through the clear at E + 1, what
it took at E (22 flops hold the events of the last core edge), which equals
a clear at E. No path from cfg_clk to core_clk was added.

The run clear_edge sweeps the handshake across the event's arrival for all
twelve counters and IRQ_STATUS bits 0 to 3. On release 2.0 it fails (80
errors), for example::

    RX0_CELLS: 32 of 100 events lost, with the handshake 5.5 to 6.5 cycles after the event's cell
    IRQ_STATUS[0] with RX0_CRC_ERR: write of 1 and read taken 5.7 cycles after the event's cell;
      the read lacks the event (0 of 1), yet IRQ_STATUS reads 0 and irq is 0

It passes on the mended RTL.

AXI outputs in a cfg reset
--------------------------

The slave drove its ready and valid outputs straight from registers that
the synchronous reset reaches at the third cfg_clk edge after the pin
falls. The reset synchronizer now also gives in_reset, asserted with its
asynchronously cleared stage and released with its second plain stage, and
the slave ANDs every ready and valid output and every internal handshake
with its inverse. The reset pins' max delay of one core period covers the
path from cfg_rst_n to the outputs; sign-off's crossing and timing checks
pass.

The run reset_outputs checks the five outputs at every change from 100 ps
after the fall until the fourth cfg_clk edge after the rise, with a
response and read data waiting and in back-to-back traffic, at six phases
of the fall. On release 2.0 it fails (28 errors)::

    cfg reset 0 (response and read data waiting, fall at 0.10 of the cfg_clk period):
      s_axi_bvalid high 0.100 ns after cfg_rst_n fell, until 1698.352 ns (rising cfg_clk edge 3 after the fall)

It passes on the mended RTL.

Streams without spare cycles
----------------------------

A one-bank stream with no idles takes every read of its bank, so neither a
steal nor a forced refresh there ever finds FIFO room, and the refresh walk
waits. No design can serve such a bank without a read, so the interface now
requires at least one idle in every 1,024 forwarded cycles on each RX link
(0.999 cells per core cycle at core_clk / 2, within the throughput target),
and the plan derives its steal and refresh bounds from that share. The
pacer takes a forced refresh ahead of a steal (release 2.0 took steals
first, so a bank with a starved candidate kept the spare reads from the
refresh), and counts due refreshes in two bits, so that a due falling while
a forced refresh waits is kept.

At the least share, stream_bank and stream_wrap pass on release 2.0 as well
as on the mended RTL: in them the walk meets a row without arrivals only
after some 400,000 cycles. With no idles they fail on release 2.0 (D sends
one cell in 250,000 cycles, and E finds 3 tokens after the wrap). The run
stream_refresh streams bank 0 at the least share, with a starved
candidate, so that the first refreshes fall on rows without arrivals, and
holds every TX cell to the model in order and cycle. On release 2.0::

    ERROR 4343.527 ns: TX0 cell 2110 is 80c0000040000096, the model sends 5580000040000056

There release 2.0 steals D where the model takes the forced refresh of
destination 0 (core time 4,568). The model's refresh list of the run shows
both forced refreshes in bank 0 held for FIFO room beside a starved
candidate, and the kept due served 12 cycles after the first. The run
passes on the mended RTL. In stream_bank and stream_wrap the destination
without arrivals waited up to 2,584 cycles between services.

Shift scenes of the flow
------------------------

The flow's shift scenes, the hand-off views and sign-off now read the same
corrected sequential libraries, and the endpoint check after the tree,
routing and ECO stages runs in both modes, with a rule that fails on a
clock pin that a clock reaches with one edge only. In the router the kit's
libraries already gave the gated flops both edges: with either library the
tree stage's slacks, per-pin hold slacks on the 4,920 pins behind the 56
gates and its DEF were the same, and its hold repair already listed a
pending-flag SI pin. Only OpenROAD's timer, which writes the hand-off
constraints, drops the arc. ``make shift-libs-bad`` therefore runs the
check in OpenROAD with the kit's libraries, where it fails on 2,089 clock
pins (2,048 pending flags, the 40 register file clock pins, one lockup
latch); ``make shift-endpoints`` passes in both timers with the corrected
ones. The check has not been seen to fail in the router, where the old
libraries pass.

Layout of the new netlist
-------------------------

The new netlist needed five changes before it closed:

============================================== ==============================================
Symptom                                        Change
============================================== ==============================================
two logic bins in the corner east of the last  the cover offers the easternmost site of each
TX1 queue macro beyond every spare group's     row within 2 um of the core edge (406 sites)
reach; the global stage failed
a buffer on tx0_data[28] between the lane      TX output nets dont_touch during the first,
inverter and its port; the tree stage failed   timing-driven placement
core_clk -45.4 ps at global route, from the    the steal waits only for a forced refresh that
pacer's candidate rows to the bank addresses   is ready, the same function without the compare
routing stage's hold figure -7.5 ps, on the    endpoints matched to the lane ports by name, the
TX lane ports it meant to skip                 forwarded clock ports added
TX0 lanes 60.8 ps, TX1 48.5 ps ahead of the    each TX leaf delayed at its cluster until its
register mean at SS (limit 47.1 ps)            lead is under 42 ps, forwarded clock under 414 ps
============================================== ==============================================

The figures of the signed-off layout are in the README and runs/signoff.csv.
