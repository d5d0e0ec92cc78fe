Armure-CDU interface
====================

This is what the CDU shows at its ports and registers, with the outcome
wherever two requests meet on one address or resource. Formats, rules and the
pipeline are fixed in the CDU specification (doc/plan.rst). All times are at
the block's pins.

Ports
-----

============= === ===== ======== =======================================================
Port          Dir Width Clock    Function
============= === ===== ======== =======================================================
core_clk      in  1              core clock, 1062.5 MHz
cfg_clk       in  1              configuration clock, core_clk / 2, rising edges aligned
core_rst_n    in  1     async    core reset, active low
cfg_rst_n     in  1     async    configuration reset, active low
rx0_clk       in  1              RX0 forwarded clock, 531.25 MHz nominal
rx0_data      in  32    rx0_clk  RX0 data lanes, DDR
rx0_frame     in  2     rx0_clk  RX0 framing lanes, DDR
rx0_rst_n     in  1     async    RX0 reset, active low
rx1_clk       in  1              RX1 forwarded clock
rx1_data      in  32    rx1_clk  RX1 data lanes, DDR
rx1_frame     in  2     rx1_clk  RX1 framing lanes, DDR
rx1_rst_n     in  1     async    RX1 reset, active low
tx0_clk       out 1              TX0 forwarded clock, core_clk / 2
tx0_data      out 32    tx0_clk  TX0 data lanes, DDR, edge-aligned
tx0_frame     out 2     tx0_clk  TX0 framing lanes, DDR, edge-aligned
tx1_clk       out 1              TX1 forwarded clock
tx1_data      out 32    tx1_clk  TX1 data lanes
tx1_frame     out 2     tx1_clk  TX1 framing lanes
s_axi_awaddr  in  12    cfg_clk  write address (byte address)
s_axi_awvalid in  1     cfg_clk
s_axi_awready out 1     cfg_clk
s_axi_wdata   in  32    cfg_clk
s_axi_wstrb   in  4     cfg_clk  byte enables
s_axi_wvalid  in  1     cfg_clk
s_axi_wready  out 1     cfg_clk
s_axi_bresp   out 2     cfg_clk  always OKAY (2'b00)
s_axi_bvalid  out 1     cfg_clk
s_axi_bready  in  1     cfg_clk
s_axi_araddr  in  12    cfg_clk  read address (byte address)
s_axi_arvalid in  1     cfg_clk
s_axi_arready out 1     cfg_clk
s_axi_rdata   out 32    cfg_clk
s_axi_rresp   out 2     cfg_clk  always OKAY (2'b00)
s_axi_rvalid  out 1     cfg_clk
s_axi_rready  in  1     cfg_clk
irq           out 1     cfg_clk  interrupt, active high, level
scan_clk      in  1              scan shift clock, 100 MHz
scan_en       in  1     static   scan shift enable
test_mode     in  1     static   test mode: scan clock at each root, resets held off
scan_in       in  32    scan_clk scan chain inputs
scan_out      out 32    scan_clk scan chain outputs, low while test_mode is 0
============= === ===== ======== =======================================================

In functional use test_mode and scan_en are 0 and scan_clk may be left low.

Link ports
----------

A forwarded cycle starts at the rising edge of the port's clock. The rising
edge carries cell bits 63:32 on data[31:0] and frame = 2'b10; the falling edge
carries bits 31:0 and frame = 2'b01. An idle carries frame = 2'b00 at both
edges and zeros on the data lanes. The cell format and the CRC-8 are in the
specification.

RX lanes must be valid from 200 ps before to 200 ps after each edge of their
forwarded clock. The sender may send cells back to back or with idles, but
each RX link must carry at least one idle in every 1,024 forwarded cycles.
That share keeps the arrival rate at 0.999 cells per core cycle with both
links at core_clk / 2, and gives the block the spare cycles that it needs to
serve a bank whose every read is taken by arrivals (see the specification,
Bank stealing and Refresh). A forwarded clock slower than core_clk / 2 adds
spare cycles of its own. The forwarded clock may stop after the rising edge
that ends a forwarded cycle, since a cell is taken at that edge. Cells are
not acknowledged, and the link has no flow control: a cell that the port
can't take is dropped and counted.

TX lanes change within 80 ps of each edge of their forwarded clock. The port
sends a cell or an idle in every forwarded cycle. The forwarded clock runs
whenever the core is out of reset.

AXI4-Lite slave
---------------

The slave takes one write when s_axi_awvalid and s_axi_wvalid are both high
and no write response is waiting. s_axi_awready and s_axi_wready rise
together at the first cfg_clk edge that finds both valids high and no write
response waiting, and fall at the next; s_axi_arready does the same for
s_axi_arvalid and read data. The response follows in the next cycle and is
held until s_axi_bready. A read is taken when s_axi_arvalid is high and no read
data is waiting; s_axi_rvalid follows in the next cycle and is held until
s_axi_rready. Reads and writes run independently. A read taken in the same
cycle as a write to the same register returns the value from before the
write. Byte enables apply to every writable register. Addresses that are not
listed read as zero and ignore writes, with an OKAY response. Bits 1:0 of an
address are ignored.

While cfg_rst_n is low, every ready and valid output of the slave is low and
no transfer is accepted. The outputs fall within 941 ps of the pin, not at a
clock edge, and stay low until the slave leaves reset at the fourth rising cfg_clk edge
after the pin rises. A write response or read data that was waiting when the
pin fell is dropped.

Registers
---------

====== ============= ====== ========== ========================================================================
Offset Name          Access Reset      Fields
====== ============= ====== ========== ========================================================================
0x000  ID            RO     0x43445501 block identifier and version; 0x43445502 in revision 2
0x004  CTRL          RW     0x00000000 [11:0] SRC_ID, the source field of every emitted cell; [12] EMIT_HOLD (revision 2)
0x008  STATUS        RO     \-         [0] core_ready
0x00C  IRQ_STATUS    RW1C   0x00000000 [0] CRC error, [1] RX drop, [2] malformed or out of range, [3] saturated
0x010  IRQ_ENABLE    RW     0x00000000 [3:0] enables of the IRQ_STATUS bits
0x014  COUNTER_CLEAR WO     \-         writing 1 to bit N clears counter N; reads 0
0x020  RX0_CELLS     RO     0          counter 0: cells accepted from RX0
0x024  RX1_CELLS     RO     0          counter 1: cells accepted from RX1
0x028  RX0_CRC_ERR   RO     0          counter 2: RX0 cells with a CRC error
0x02C  RX1_CRC_ERR   RO     0          counter 3: RX1 cells with a CRC error
0x030  RX0_DROPS     RO     0          counter 4: RX0 cells dropped at the port (framing, FIFO full, not ready)
0x034  RX1_DROPS     RO     0          counter 5: RX1 cells dropped at the port
0x038  MALFORMED     RO     0          counter 6: cells with a bad kind or a zero count
0x03C  RANGE_DROP    RO     0          counter 7: cells with dest at or above NUM_BANKS x 128
0x040  SATURATED     RO     0          counter 8: arrivals that held a count at 1023; a waiting arrival into which
                                        later cells were added counts once
0x044  EMITTED       RO     0          counter 9: merged cells emitted by the pacer
0x048  TX0_CELLS     RO     0          counter 10: cells sent on TX0
0x04C  TX1_CELLS     RO     0          counter 11: cells sent on TX1
0x100  PROFILE0      RW     0x00FF1000 [15:0] rate, 4.12 tokens per core cycle; [23:16] ceiling, whole tokens
...    PROFILEn      RW     0x00FF1000 at 0x100 + 4 x n, n = 0 to 31
0x17C  PROFILE31     RW     0x00FF1000
====== ============= ====== ========== ========================================================================

The profiles' ceilings are the register slice's thresholds.

Counters are 32 bits, count core-clock events, wrap at 2^32, and are cleared
by the core reset, not by cfg_rst_n. Each IRQ_STATUS bit is set by the event
that counts in its counter, and irq is high while any IRQ_STATUS bit and its
enable are both set. IRQ_STATUS is cleared by the core reset and by writing 1.

CTRL[12] exists from revision 2 on. In revision 1 it reads 0 and ignores
writes. It is written with byte lane 1, together with SRC_ID[11:8].
Revision 2 was first released in release 1.3 as a metal-only change. From
release 2.0 on it is part of the RTL, and every release reads ID 0x43445502.
The register file clock gates of release 2.0 change no behaviour at the
ports or registers: every cell leaves the TX pins in the same core cycle as
in release 1.3.

Profile n applies to destinations with dest[10:6] = n. A cell's drop count
(see the specification) adds to RXn_DROPS when the cell reaches the merge
stage, so drops that no later cell follows are counted only when the next
cell arrives.

Where requests meet
-------------------

================================================ ==============================================================
Case                                             Outcome
================================================ ==============================================================
Counter clear and core increment, one cycle      the counter reads 1 afterwards (the clear, then the increment)
Counter read and core increment, one cycle       the read returns the value before the increment
IRQ_STATUS write of 1 and a new event, one cycle the bit stays set
Counter read and clear, one cfg_clk edge         both see the counter at the core edge that coincides with
                                                 that cfg_clk edge, so every increment is in the value read
                                                 or in the counter afterwards; an IRQ_STATUS write of 1
                                                 keeps the events counted at that edge
Profile write while operations are in flight     an operation that is past S2 uses the old value; order free
Arrival and pacing operation on one entry        applied in the order of their S0 cycles, with forwarding
Fused operation                                  the arrival's increments are added before the emission,
                                                 so the merged cell may carry them
Arrival while a steal holds its bank             the arrival issues one cycle later; later cells for its
                                                 destination are added into it
Both RX FIFOs hold a cell, one cycle             the one not read last is read, RX0 first after core reset
Queue full (or no slot in the other queue)       no emission; the counts stay, the bucket is refilled,
                                                 and the flag is set again
Request and grant both waiting                   one kind per pick, alternating (last_kind); grant only
                                                 when no request waits and the other way round
Count would pass 1023                            held at 1023, SATURATED counts, the excess is lost
Both TX queues hold a cell                       the kind not sent last, request first after core reset
EMIT_HOLD write while operations are in flight   operations picked up to cycle -2 keep their slots and emit
(revision 2)                                     up to cycle 3; later ones emit nothing (Emission hold)
EMIT_HOLD set while a queue is full              nothing more is emitted to any port; the full queue drains
(revision 2)                                     and its port sends idles once both its queues are empty
EMIT_HOLD cleared while a queue is full          the other port resumes from cycle 4; the full queue's port
(revision 2)                                     resumes once a slot is free in both its queues
Fused operation while EMIT_HOLD is 1             the arrival's increments are added and written back, the
(revision 2)                                     flag is set again, and nothing is emitted
CTRL write of byte lane 1 while traffic runs     SRC_ID[11:8] and EMIT_HOLD change at the same edge; a cell
(revision 2)                                     written to its queue in cycle 0 or later carries the new
                                                 SRC_ID
Core reset or cfg reset while EMIT_HOLD is 1     core reset: the bit stays and nothing is emitted after the
(revision 2)                                     bank clear; cfg reset: the bit clears and emissions resume
================================================ ==============================================================

Emission hold (revision 2)
--------------------------

While CTRL.EMIT_HOLD is 1, the slot reservation of the pacer sees no free
slot in any queue, so every pacing operation behaves as it does with a full
queue. It emits nothing, keeps the counts, refills the bucket, writes
last_time, and its write-back sets the flag again. Picks, fusions, steals and
refreshes go on as usual. Arrivals are still accepted, counted in RXn_CELLS
and added to the counts, and a count that would pass 1023 is held there and
counted in SATURATED. Cells already in the output queues still leave, so
each TX port sends idles once its queues are empty.

The bit is a cfg_clk register that the pacer reads directly at S1, since
cfg_clk and core_clk are synchronous with aligned rising edges. A write
changes it at the cfg_clk edge at which s_axi_bvalid rises. We count core
cycles from that edge: cycle 0 is the core cycle that it starts. A pacing
operation sees the new value when its S1 is in cycle 0 or later, that is,
when it was picked (S0) in cycle -1 or later. Its emission, the write of the
merged cell into its queue, is at S5, five cycles after S0.

================================================ ===================== =============
Event                                            Operation picked (S0) Emission (S5)
================================================ ===================== =============
Last operation that emits after a write of 1     cycle -2              cycle 3
First operation held after a write of 1          cycle -1              none
First operation that can emit after a write of 0 cycle -1              cycle 4
================================================ ===================== =============

So no merged cell enters a queue later than 3 cycles after the response of
the write that sets the bit, and none earlier than 4 cycles after the
response of the write that clears it. These are exact. The testbench checks
them by holding every TX cell of its hold run to the reference model, in
order and cycle, with the model told the bit at these cycles. A model that
takes either change one cycle early or late gives different cells and fails
the run. At the pins the first cell after a clearing write left in cycle 7
in the testbench's runs, with the queues empty. The testbench requires no cell
at the pins before cycle 5 and the first one within the latency bound of 24
cycles.

Buckets keep refilling during a hold, so when the bit is cleared each
destination may emit up to its profile's ceiling at once. The TX ports still
drain one cell per two core cycles each, and the queues then fill and hold
the pacer back as usual.

What a reset of one domain alone does while the bit is 1:

* core_rst_n: the bit stays 1, since CTRL runs on through a core reset. The
  banks are cleared, the credits they held are lost as in any core reset, and
  the block then accepts and accumulates arrivals but emits nothing until the
  bit is written 0.
* cfg_rst_n: the bit returns to 0 at the third rising cfg_clk edge after the
  pin falls, where the reset reaches the registers, and emissions resume as
  after a clearing write whose response rose at that edge. The same edge
  returns SRC_ID and the profiles to their reset values. A cell written to
  its queue in cycle 0 or later carries SRC_ID 0, and an operation whose S2
  is in cycle 0 or later refills at the reset profile. The reset's assertion
  passes through the plain stages of the reset synchronizer, so the bit
  changes only on a cfg_clk edge.
* rx0_rst_n and rx1_rst_n: no effect on the bit.

Resets
------

=========== ====================================================== ========================================
Reset alone Stops and clears                                       Runs on
=========== ====================================================== ========================================
core_rst_n  core, banks (cleared for 128 cycles after release),    AXI slave; profile and control registers
            flags, queues, TX ports, counters, IRQ_STATUS, both RX (EMIT_HOLD included in revision 2)
            FIFOs
cfg_rst_n   AXI slave (no transfer accepted), CTRL (EMIT_HOLD      core, links, counters
            included, revision 2), IRQ_ENABLE, profiles (back to
            reset values)
rx0_rst_n   RX0 port and FIFO 0 (cells in it are lost)             RX1, core, TX ports
rx1_rst_n   RX1 port and FIFO 1                                    RX0, core, TX ports
=========== ====================================================== ========================================

No port accepts a transfer while the logic behind it is in reset: an RX port
drops cells while its own reset or the core reset is asserted and until
core_ready rises, and the AXI slave accepts nothing while cfg_rst_n is low.
A reset's assertion reaches the logic of its domain at the third rising edge
of that domain's clock after the pin falls (two plain stages), and its release
at the fourth rising edge after the pin rises (two synchronizer stages and two
plain stages). A transfer completed before the assertion reaches the logic is
taken as usual. An access in the first cycle after a reset ends is handled
normally: an AXI transfer offered then is held by the master, as AXI
requires, and is accepted once the slave has left reset; a cell sent in the
first forwarded cycle after an rx reset's release is dropped and counted if
the port has not yet left reset, and accepted otherwise. STATUS.core_ready
reads 0 until the bank clear ends.
