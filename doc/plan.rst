Armure-CDU specification
========================

The CDU is the credit distributor of the fabric element. It receives 64-bit
control cells on two forwarded-clock RX link ports, keeps one 64-bit token
entry per destination in a bank of two-port SRAMs, paces the credits out of
each destination through a lazily refilled token bucket, and sends merged
cells on two forwarded-clock TX link ports. Rate profiles, counters and the
interrupt sit behind an AXI4-Lite slave.

The block is one flat level, ``cdu``, in ASAP7 at a core clock of 1062.5 MHz
(941.176 ps). Ports and registers are tabulated in the interface
specification (doc/interface.rst). This document fixes the behaviour, the
formats, the pipeline, the floorplan and the clocking.

.. contents::
   :local:
   :depth: 1

Units
-----

=================== ================== ============================================================
Module              Clock              Function
=================== ================== ============================================================
cdu_rx_port (x2)    rxN_clk            DDR capture, cell assembly, framing, CRC-8 check, FIFO write
cdu_async_fifo (x2) rxN_clk / core_clk 8 entries in flops, Gray pointers, reset handshake
cdu_merge           core_clk           2:1 round robin, decode, checks, bank mapping, combine
cdu_bank_array      core_clk           NUM_BANKS cdu_bank_ram, steering, read fan-in, clear
cdu_arrival_lane    core_clk           read-modify-write of the counts of an arriving cell
cdu_pacing_lane     core_clk           refill multiply, emission decision, whole-entry write
cdu_forward         core_clk           destination compare against in-flight writes
cdu_pacer           core_clk           pending flags, find-first, bank choice, refresh, slots
cdu_out_queue (x4)  core_clk           request and grant queue of each TX port (cdu_queue_ram)
cdu_tx_port (x2)    core_clk           queue arbitration, CRC-8, serializer, divider, launch flops
cdu_axi_regs        cfg_clk, core_clk  AXI4-Lite slave, profiles, counters, interrupt
cdu_clock_mux                          scan clock select at each clock root
cdu_clock_gate                         integrated clock gate, test enable on scan_en
cdu_sync                               two-flop synchronizer
cdu_reset_sync                         reset synchronizer
=================== ================== ============================================================

NUM_BANKS is the sizing parameter of ``cdu``. It is 16 as planned and may be
set from 12 to 20 after trial synthesis. Each bank holds 128 destinations, so
the block serves NUM_BANKS x 128 destinations (2,048 at 16 banks).

Cells
-----

A cell is 64 bits: a 56-bit body and a CRC-8 over the body. The same format is
used on RX and TX.

===== ====== =========================================================
Bits  Field  Meaning
===== ====== =========================================================
63:62 kind   2'b01 request, 2'b10 grant; 2'b00 and 2'b11 are malformed
61:50 dest   destination index
49:38 source source identifier; on TX, the SRC_ID register
37:30 count  credits carried, 1 to 255; 0 is malformed
29:8  rsvd   zero when sent, ignored on receive
7:0   crc    CRC-8 of bits 63:8
===== ====== =========================================================

The CRC-8 uses the polynomial x^8 + x^2 + x + 1 (0x07), an initial value of
0x00, no reflection and no final XOR. Bit 63 is shifted in first. A body of
all zeros therefore has a CRC of 0x00.

Link framing
------------

Each link port has 32 data lanes, 2 framing lanes and a forwarded clock at
531.25 MHz. One forwarded cycle carries one cell or one idle. The forwarded
cycle starts at the rising clock edge. The lanes carry bits 63:32 of the cell
(data[31:0]) at the rising edge and bits 31:0 at the falling edge.

The framing lanes mark the cycle. A cell has frame = 2'b10 at the rising edge
and frame = 2'b01 at the falling edge. An idle has frame = 2'b00 at both edges
and zero on the data lanes. Any other framing pair is a framing error. The
receiver decides from the framing lanes alone and ignores the data lanes of an
idle.

RX is center-aligned: every lane is valid from 200 ps before to 200 ps after
each edge of its forwarded clock at the pins. TX is edge-aligned: every lane
changes within 80 ps of the edge of its forwarded clock at the pins. A TX port
sends idles when both of its queues are empty, and while the core is in reset.

Receive path
------------

The capture flops of an RX port take the lanes on both edges of rxN_clk. The
assembly stage joins the two halves, checks the framing and computes the CRC.
A cell with a framing error is dropped. A cell whose CRC is wrong is written to
the FIFO with its error bit set, so that the core counts it. A FIFO entry is
the 64-bit cell, the CRC error bit and a 4-bit drop count: the number of cells
this port dropped (framing errors, FIFO full, not ready) since the previous
entry was written, saturating at 15.

The port writes no cell while the FIFO is full, while its own reset or the
core reset is asserted, or while the core is not ready (core_ready,
synchronized into the rx domain). Cells dropped while the port's logic is
out of reset are counted in the next entry's drop count. The port's logic enters
reset at the third rising rx clock edge after the pin falls, since the
assertion also passes through the two plain flops of its reset synchronizer.
A cell whose forwarded cycle ends at one of the two edges before that may
still be accepted. Cells sent after that while the pin is low are lost
without a count, since the port's logic is held in reset. Cells sent after
the pin rises and before the logic leaves reset (the release takes four rx
clock edges) are dropped and counted.

The FIFO has 8 entries in flops, with Gray-coded 4-bit pointers and two-flop
synchronizers in each direction. Its reset is described under Resets.

Merge and classify
------------------

The merge stage reads one FIFO entry per core cycle. When both FIFOs hold an
entry it reads the one that it did not read last, RX0 first after reset. It
then drops, and counts, an entry that is:

* a CRC error (RX_CRC_ERR of its port),
* malformed: kind 2'b00 or 2'b11, or count zero (MALFORMED),
* out of range: dest at or above NUM_BANKS x 128 (RANGE_DROP).

An entry that fits more than one is counted in the first that applies.

Every accepted cell counts in RX_CELLS of its port, and every drop count adds
to RX_DROPS of its port, accepted or not. An accepted cell becomes an arrival:
its destination, a request increment (its count, if a request) and a grant
increment (its count, if a grant). The bank is dest mod NUM_BANKS and the row
is dest / NUM_BANKS, computed by a divide by a constant. Neighbouring
destinations therefore never share a bank, and any bank count works.

An arrival waits in the merge register while the pacer holds its bank (see
Bank stealing). While it waits, the merge stage keeps reading: an accepted
cell for the same destination is added into the waiting arrival (both kinds,
each saturating as in the entry), and a cell for another destination stops
the merge stage until the waiting arrival has issued. So a stream of cells to
one destination loses no throughput to a steal. A waiting arrival followed by
a cell for another destination costs one read cycle, which the RX FIFOs
absorb. A steal is therefore taken only while both FIFOs have room (see Bank
stealing), so no cell is ever dropped for one.

The merge stage reads no FIFO until the core is ready, nor a FIFO whose core
side is in reset.

Token entries
-------------

One 64-bit entry per destination, at row dest / NUM_BANKS of bank
dest mod NUM_BANKS.

===== =========== ===================================================
Bits  Field       Meaning
===== =========== ===================================================
63:54 req_count   request credits waiting, 0 to 1023, saturating
53:44 grant_count grant credits waiting, 0 to 1023, saturating
43    last_kind   kind of the last emission: 0 request, 1 grant
42:23 bucket      tokens, unsigned 8.12 fixed point (0 to 255.999756)
22:0  last_time   core time of the last pacing operation, modulo 2^23
===== =========== ===================================================

The bucket keeps the 12 fraction bits of the rate, so a refill is exact. With
fewer fraction bits a destination that is picked every few cycles loses the
remainder of every refill, and below some rate it never gains a token. The
granted total of the plan does not fit beside an exact bucket and a 23-bit
time, so it is not kept per destination. The EMITTED counter gives the block's
total.

The arrival lane owns req_count and grant_count and writes only bits 63:44
through the write mask. The pacing lane writes the whole entry. A count that
would pass 1023 is held at 1023, the credits beyond it are lost, and the
event is counted in SATURATED.

After every core reset the bank array writes zeros to every row of every bank
in parallel, one row per cycle (128 cycles). core_ready rises when the clear
ends. A zero entry has no credits, an empty bucket and last_time 0.

Pending flags and the pacer
---------------------------

The pacer keeps one pending flag per destination in flops (NUM_BANKS x 128).
The flags follow one rule: a destination with a non-zero count has its flag
set whenever no pacing operation on it is in flight. Concretely:

* A pick clears the flag of the picked destination. A destination whose flag
  is clear is never picked, so no destination has two pacing operations in
  flight.
* An arrival sets the flag at S0 when no pacing operation on its destination
  is in flight, so that the pacer can pick it before the arrival's write.
* A write-back of either lane at S5 sets the flag when the counts written are
  non-zero and no other pacing operation on that destination is in flight (a
  pacing write-back does not count itself).

A pacing operation is in flight from its S0 cycle through its S5 cycle, both
included. A pick therefore never reads an entry whose pacing write is still
pending, and no set meets a clear on one flag in one cycle: a set in the
pick's own cycle finds the destination in flight.

Each bank has a candidate register: a row of the bank whose flag is set. A
bank keeps its candidate until that row is picked, by any rule, and then
searches for the first flagged row after it. A bank without a candidate
searches from its round-robin pointer, which moves to the row after a
candidate when the candidate is picked. A flag set between the pointer and a
waiting candidate is therefore served after that candidate. The pick's flag
clear takes effect at S1, so a search result that is the row picked in this
cycle or the last one is not offered, and that bank offers no candidate for
one cycle (two after a fusion on its first flagged row).

The bank choice takes, in round-robin order over the banks, the first bank
with a candidate. The arrival's bank counts as having a candidate whenever the
arrival's destination is not in flight. The arrival at S0 reads one bank, and
the pacer never starts a separate operation in that bank in the same cycle.
Instead:

* Fusion. When the round robin falls on the arrival's bank, the pacer takes
  the arrival's destination, whether or not the bank's candidate is that
  destination. The pacing lane reads and writes the entry and adds the
  arrival's increments at S4. The arrival lane idles. The arrival's flag set
  is judged before the pick, as for any arrival, so the flag is set at S0 and
  the pick's clear removes it at S1.
* Otherwise the pacer takes the next bank in round-robin order.

The bank pointer moves past the chosen bank on a round-robin pick or a fusion,
and stays on a steal or a refresh. The first bank with a candidate is read in
every cycle, even when another pick wins, so a bank may see a read whose data
nobody uses.

Bank stealing. Fusion serves only the arriving destination, so a steady
stream of arrivals to one bank could keep the other pending destinations of
that bank waiting. Each bank has a 5-bit starvation counter. It counts the
cycles in which the arrival issues or fuses in the bank, the bank has a
candidate, and the candidate is not taken. It holds at 31 and returns to zero
whenever the candidate is taken. At 31 the pacer takes the bank's candidate in
the next such cycle in which neither RX FIFO holds more than 4 entries, and
the arrival stays in the merge register for one cycle (see Merge and
classify). When the starved candidate is the arrival's own destination, the
pacer fuses at once instead, without the FIFO condition, since that costs the
merge stage nothing.

Each bank has one read per cycle, so under full-rate traffic to many
destinations of one bank every read is taken by an arrival, and a steal costs
an arrival's read. The FIFO condition lets steals use only the link's spare
cycles (idles and a slower forwarded clock), so a steal never overruns a
FIFO. Such a read is never given back by a link without spare cycles, so the
interface specification requires at least one idle in every 1,024 forwarded
cycles on each RX link. At core_clk / 2 each link then leaves the merge stage
at least one spare read in every 2,048 core cycles, and the FIFO that a steal
or a forced refresh left above 4 entries comes back within 2,048 cycles and
the few cycles of its synchronizers. A forced refresh goes ahead of a steal
(see Refresh), so a starved candidate is taken within two such periods, about
4,200 cycles. A candidate whose destination gets no arrivals waits for the
flagged rows ahead of it in its bank, each taken by its own next arrival or by
a steal in a spare cycle, so its wait grows with them. With the least share of
idles on each port and arrivals on every other row of its bank, it waits up to
two periods of the spare reads between services, about 4,100 cycles, and each
service sends at most its ceiling. A stream to one destination loses nothing
to a steal, since the waiting arrival absorbs its next cell, so a pending
destination beside it is served within about 32 cycles whatever the link's
idles. At 16 banks, where each bank's rows split evenly between the TX ports,
one-bank traffic over random rows reaches about 0.97 emissions per cycle,
because an arrival whose destination is in flight cannot fuse. No credit is
lost.

Refresh. last_time is 23 bits and wraps every 2^23 core cycles (7.9 ms). The
difference of two times is correct only while an entry is serviced more often
than that, so the pacer refreshes every destination in turn. A refresh counter
walks the destinations 0 to NUM_BANKS x 128 - 1. From core_ready on, one
refresh becomes due every 2,048 core cycles. It is taken as the pick of a
cycle in which no bank has a candidate and the arrival cannot fuse (never in
the arrival's bank), or forced 2,048 cycles after it fell due. A forced
refresh in the arrival's bank holds the arrival as a steal does, under the
same FIFO condition, and other picks go on while it waits. The order of
priority is a forced fusion, then a forced refresh, then a steal, then the
round robin, then an idle refresh, so that a bank whose candidate is always
starved cannot keep the spare reads from the refresh. A 2-bit count keeps the
refreshes that are due and not yet taken, and a refresh is forced while the
count is 2 or more, so one that falls due while a forced one waits is kept
and the walk loses no slot. A refresh is an ordinary pacing operation on that
destination (it refills, and emits if it has credits). When the destination
is in flight, the refresh is already served and the counter moves on. Under
the interface's rule on idles a forced refresh waits at most 2,048 + 64
cycles for FIFO room (see Bank stealing), so each refresh is taken within
4,159 cycles after it fell due. Every entry is therefore serviced at least
every 2,048 x 2,048 + 4,159 cycles (2,560 x 2,048 + 4,159 at 20 banks), well
inside the wrap of 8,388,608, and elapsed time never wraps. A forced refresh
costs at most one pick in 2,048 cycles.

Slot reservation. The TX port of a destination is the parity of its index
(the XOR of all 12 bits of dest): 0 means TX0, 1 means TX1. At S1 of a pick,
the pacer reserves one slot in both the request queue and the grant queue of
that port, because the kind is decided later. A queue's free count is its
free entries less its reservations, so at most 64 entries are stored or
reserved. If either queue has no free slot, the operation goes ahead without
an emission: it refills and writes back, and its write-back sets the flag
again. At S5 the slot of the kind that is emitted is filled and the other is
released. No merged cell is ever dropped. Note that the two queues of a port
are coupled by this rule: while one of them is full, neither kind is emitted
to that port.

A cleared entry has last_kind 0, so a destination that holds both kinds at its
first pick sends a grant first.

Pacing operation
----------------

The core time is a 23-bit count of core cycles that starts at zero when the
core reset is released and wraps. The time of a pacing operation (now) is the
core time in its S0 cycle.

At S2 the pacing lane computes the elapsed time, (now - last_time) mod 2^23,
saturated to 2^20 - 1, and selects the profile, dest[10:6] (32 groups of 64
neighbouring destinations). Each profile has a rate, unsigned 4.12 fixed point
tokens per core cycle, and a ceiling, 0 to 255 whole tokens.

At S3 it multiplies the elapsed time by the rate (20 x 16 bits). At S4 it adds
the product (8.12 after saturation at 256 tokens) to the bucket, and clamps the
result at the ceiling. The emission kind is:

* grant if req_count is zero, request if grant_count is zero,
* otherwise the kind other than last_kind.

The amount is the lesser of that kind's count and the whole tokens of the
bucket. A merged cell is emitted when the amount is non-zero and the slots are
reserved. Its count is the amount, its source is SRC_ID, and it goes to the
queue of its kind on the destination's port. The amount is taken from the
count and from the bucket (whole tokens), and last_kind is set to the kind
emitted. Every pacing operation, emitting or not, writes
last_time = now.

The saturation at 2^20 - 1 cycles loses nothing, since at the slowest rate
(1/4096 token per cycle) it still gives 255.99 tokens, above every ceiling.

Pipeline
--------

Both lanes have the same depth from read to write, so their writes never meet
in one bank in one cycle. Each bank sees at most one read and one write per
cycle.

===== =========================================== ===============================================
Stage Arrival lane                                Pacing lane
===== =========================================== ===============================================
S0    merge register, bank read address, flag set bank choice or fusion, flag clear, read address
S1    SRAM read (218 ps), fan-in, register        same
S2    hold                                        elapsed time, profile select
S3    hold                                        refill multiply
S4    forward select, add, saturate               forward select, refill, clamp, emission, slots
S5    masked SRAM write, flag set                 SRAM write, flag set
===== =========================================== ===============================================

An operation reads at S0 and writes at S5, so any operation that reads the
same entry in the following cycles reads a stale entry. At S4 each operation
takes, in place of the SRAM data, the entry written by the youngest
operation on the same destination that wrote after its read or is at S5 now.
Since only one pacing operation per destination is in flight, only the counts
and last_kind pass between the lanes. The one-cycle loop is S4 to S5 and back
to S4: select, add, saturate, register.

Output queues and TX
--------------------

Each TX port has a request queue and a grant queue, each a 64 x 64 two-port
SRAM with pointers. An emitted cell is written at S5. An empty queue passes a
cell written in one cycle to the TX port in the next. The TX port takes one
cell per forwarded cycle (two core cycles). When both queues hold cells it
takes the kind that it did not send last, request first after reset. It
appends the
CRC-8, and the serializer sends bits 63:32 with the forwarded clock's rising
edge and bits 31:0 with its falling edge.

The forwarded clock txN_clk is core_clk divided by 2 by a divider flop in the
port. The 34 lane flops, the divider and its twin phase register all sit on
one leaf of the core_clk tree, so the lanes are aligned to the forwarded clock
by local skew and matched output buffers alone. While the core is in reset the
divider is held, txN_clk is low and the lanes send zeros.

Each port drains one cell per two core cycles, so the block emits one cell per
core cycle only while both ports are loaded equally. With traffic for one port
only, the emission rate is one cell per two cycles and the queues fill. The
pacer then stops emitting to that port until a slot frees, and no credit is
lost.

Latency
-------

The bound is 24 core cycles from the first RX pin edge of a cell to the first
TX pin edge of its merged cell, for a destination with tokens and no
contention. The plan is 20.

================================================= ===========
Segment                                           Core cycles
================================================= ===========
RX capture and assembly, CRC check, FIFO write    3
Gray pointer synchronizer, worst phase, FIFO read 4
Merge and arrival S0 (pending flag set)           1
Pacer find-first register to emit (S0 to S4)      6
Output queue write and read, bypass when empty    3
CRC-8 register, serializer, TX phase wait         3
Total                                             20
================================================= ===========

The testbench measures the figure (latency_cycles). A pipeline stage added
on this path is taken from the four spare cycles.

Clocks, modes and resets
------------------------

======== ====================================== =========== ====================================
Clock    Source                                 Period (ps) Loads
======== ====================================== =========== ====================================
core_clk input pin, northeast corner            941.176     core, banks, queues, TX launch flops
cfg_clk  input pin, northeast corner, 2:1       1882.353    AXI slave and registers
rx0_clk  forwarded clock of RX0, south edge     1882.353    RX0 capture, assembly, FIFO write
rx1_clk  forwarded clock of RX1, south edge     1882.353    RX1 capture, assembly, FIFO write
tx0_clk  core_clk / 2, generated on the TX0 pin 1882.353    TX0 port only
tx1_clk  core_clk / 2, generated on the TX1 pin 1882.353    TX1 port only
scan_clk input pin, north edge                  10000       every register in shift mode
======== ====================================== =========== ====================================

cfg_clk is synchronous 2:1 with core_clk, with aligned rising edges, and paths
between them are timed as synchronous paths. rx0_clk and rx1_clk are
asynchronous to the core and to each other, and each RX FIFO is the only
crossing from its clock.

Two modes are timed. In ``func``, test_mode and scan_en are 0. In ``shift``,
both are 1, and a cdu_clock_mux at the root of each of core_clk, cfg_clk,
rx0_clk and rx1_clk selects scan_clk. One tree below each mux serves both
modes.

Each clock domain has its own active-low reset pin: core_rst_n, cfg_rst_n,
rx0_rst_n and rx1_rst_n. A cdu_reset_sync asserts its output asynchronously
and releases it after two clock edges. Two plain flops follow it in the same
domain, so the logic sees both the assertion and the release on a clock edge,
and no register takes a reset that arrives just before an edge while its
neighbour misses it. Apart from the reset synchronizers, registers have
synchronous resets, since no ASAP7 scan flop has an asynchronous reset.
test_mode forces every synchronized reset inactive.

What a reset of one domain alone does:

* core_rst_n: the whole core stops and is cleared: merge, lanes, pacer, flags,
  queues, TX ports and the counters. Both RX FIFOs are reset. After the
  release the banks are cleared for 128 cycles and core_ready then rises.
  Until then the RX ports drop every cell (counted in their drop count), the
  TX ports send idles, with the forwarded clock running from the release, and
  counters read zero.
* cfg_rst_n: the AXI slave holds every ready and valid output low, and takes
  no transfer, from the fall of the pin until its registers leave reset. The
  synchronizer's asynchronously cleared stage gives this term (in_reset) ahead
  of the plain stages, and it falls with the second plain stage. A response
  or read data that was waiting is dropped. The registers return to their
  reset values (see the interface specification), so the core paces with the
  default profiles from then on. The core and the links run on.
* rx0_rst_n (rx1_rst_n alike): port 0 drops every cell and FIFO 0 is reset as
  a unit. Cells in FIFO 0 are lost. Port 1, the core and the TX ports run on.

Each RX FIFO is reset from the OR of its rx reset and the core reset, each
synchronized into both sides. Neither side resumes until it has seen the other
side leave reset, so the pointers never disagree. While its core side is in
reset, the merge stage does not read it.

Test
----

Full scan with 32 chains, balanced to within one flop. scan_in[31:0] and
scan_out[31:0] are ports of the RTL, and scan_out is held low outside test
mode. Flops are swapped to scan flops after the floorplan and stitched by
location after a first global placement. Chains are ordered by clock tree,
with a lockup latch (DLLx1) wherever a chain passes from one tree to another.
No chain ends on the first stage of a synchronizer. Clock gates are ICG cells
with the test enable on scan_en.

RTL freeze
----------

The RTL is frozen at commit 2ea2b76. From there on an RTL change needs a reason
from a report, a review or a failing test. Release 2.0 made two: the register
file clock gates, with release 1.3's power report as reason (Gated register
file clocks), and revision 2, released first as a metal-only change, moved
into the RTL. At the 53% starting utilization
the floorplan gives a die of 195.534 x 110.430 um (21,593 um2) and a core of
191.214 x 106.110 um (20,290 um2), with 5,431 um2 of macros (the first full
sign-off run, runs/signoff-1.rst).

Floorplan
---------

The core is a rectangle of about 1.8:1 with the long edge south, sized for 53%
starting utilization (standard cells, taps and macros over the core area).
The plan's first estimate was 5,430 um2 of macros and about 6,000 um2 of
cells, a core of about 200 x 111 um. The first synthesis replaces the cell
estimate, and the run records give the outline in use.

* South strip: RX0, TX0, RX1, TX1 from west to east, each a quarter of the
  width. Each RX port's capture flops sit within a few um of its pins, with
  its FIFO behind them. Each TX port holds its two queue macros, its CRC and
  serializer logic and its launch flops at its pins.
* Bank array above the strip: two halves of NUM_BANKS / 2 macros in column
  pairs. The macros of a pair face each other (R0 and MY) across a 14 um pin
  channel. The backs of neighbouring pairs abut.
* Central column between the halves: both lanes, forwarding, the refill
  multiplier and the last stage of the read fan-in. Merge sits at its south
  end, between the RX FIFOs.
* North band and east flank: the pacer's flags, find-first and bank choice.
* West flank: the AXI slave and register file, at their pins.

Macros are placed by a script that queries the instances, in orientations R0
and MY only, so that their M4 pins keep running horizontally. Halos and
blockages keep logic out of the channel mouths. Every region is sized from
the synthesized area of its units at no more than about 65% local density.

============== ===============================================================================
Edge           Ports
============== ===============================================================================
South (W to E) rx0_clk, rx0_data, rx0_frame, rx0_rst_n; tx0_clk, tx0_data, tx0_frame; rx1; tx1
West           s_axi_* (AXI4-Lite, 12-bit address, 32-bit data), cfg_rst_n
North          scan_clk, scan_en, test_mode, scan_in, scan_out, irq, core_rst_n
Northeast      core_clk, cfg_clk
============== ===============================================================================

Each link port's forwarded clock pin sits at the middle of its 34 lanes.
Signals route on M1 to M7. M8 and M9 carry only power.

Spare cells
~~~~~~~~~~~

The base layers carry groups of spare cells, so that a late functional fix
can be made in metal alone. We expect such a fix on this block to be a
register bit or two with an enable and a synchronous clear, a few gates of
control logic, or an inverted or buffered copy of a signal. One group holds
one such fix:

========= =========== ===== ===============================================================
Role      Cell (LVT)  Count Use in a fix
========= =========== ===== ===============================================================
dff       DFFHQNx1    2     register bits, the plain flop that synthesis maps to
aoi22     AOI22x1     2     enable of each bit: D = AOI22(en, new, en_n, QN), so QN is the bit
oai22     OAI22x1     1     enable or clear of the other polarity
nand2     NAND2x1     2     inverting two-input logic
nor2      NOR2x1      2     inverting two-input logic
and2      AND2x2      1     non-inverting two-input logic, clear of a bit
or2       OR2x2       1     non-inverting two-input logic
xor2      XOR2x1      1     compare or parity
buf       BUFx2       2     buffered copy, a longer net
inv       INVx1       2     inverted copy, the complement of an enable
tielo     TIELOx1     2     hold every input of the group low
tiehi     TIEHIx1     1     a constant one for a fix, output open
========= =========== ===== ===============================================================

A group is 19 cells and 2.085 um2, two rows of 4.05 um. Every input is tied
through one of the group's tie-low cells and every output is left open. The
spare flops are not scan flops, so a bit that a fix adds is not in a chain.

A fix wires a spare into a path with two new nets, and each is driven by an
X1 gate. At SS such a gate gives about 5.1 ps per fF (the NAND2x1 and INVx1
tables at 20 ps input slew), and the kit's average signal wire has 0.173
fF/um and 32.3 ohm/um. A net of length L to one X1 input (0.6 fF) then takes

    t = 5.1 (0.173 L + 0.6) + 0.38 x 0.0323 x 0.173 L^2 ps.

We allow each of the two nets 40 ps, about 4% of the 941 ps period, so a fix
through one spare gate costs that gate and about 80 ps of wire. The equation
gives 38 um for 40 ps. Routes are longer than the Manhattan distance, so the
reach is 36 um from the centre of any function cell to the outline of the
nearest group.

The pin channels set how many groups the reach needs. A channel's cells lie
17 to 25 um across a bank from the flank or the column beside them, so
groups must stand every 15 um or so along the outer edges of the banks. A
greedy cover of the placed logic, at 90% of the reach so that legalization
and repair can move cells a little, takes 29 groups. We place 48. The other
19 go to the regions in proportion to their placed logic, so that a fix of
several groups' size still finds its spares within reach of most cells. The
48 groups are 912 cells, about 2% of the function's instances and 1.6% of
its cell area, and they raise the starting utilization from 53.1% to 53.6%.
The run records give the measured shares.

Groups are placed after global placement by a script that finds the logic
by query. The regions are the four port quarters of the south strip (rx0,
tx0, rx1, tx1), the AXI flank west of the bank array (axi), the central
column between the two halves of the array (column) and the pacer band,
which is the north band and the east flank (pacer). A cell in the array
beside the column, such as one in a pin channel, counts with the nearer of
the column and the flank on its side. Every region with logic gets at least
two groups. Groups stay out of the macro halos, the pin channels with 3 um
mouths at their open ends, and the lane areas of the four link ports (the
capture flops, delay and port buffers and pins of an RX port, the launch
flops, port buffers and pins of a TX port, with 1 um round them), so that
the matched lane delays are not disturbed.

The gates and tie cells are dont_touch, as are the tie nets, so no repair
sizes, buffers or removes them. The spare flops are left free, because the
tree builder stops on a dont_touch flop. Their clock pins are tied low, so
neither the trees nor the scan stitch and reorder take them, and no repair
sees a path through them. All spare cells are fixed in place once created.
A group's cells are named ``spare_REGION_NN_ROLE_N`` (``spare_pacer_03_aoi22_1``),
numbered in each region from south to north.

Clock tree
----------

The core_clk tree starts at its root mux in the northeast corner and runs as
a placed trunk on M6 and M7, at double width and spacing, to the centre of
the bank array and the south strip, then branches to leaf clusters. The
budget is 350 ps of insertion from the pin and 80 ps of skew over every sink,
the 40 macro clock pins included, which are balanced with the registers from
the start.

The trunk's rule on ASAP7 is 0.16 um wide on M6 and M7 with double spacing,
because the kit's width table has no width between the least (0.032 um) and
five times it. It holds from the root buffer to the first branch of the
tree. The branches route with the default rule, since the wide rule on every
upper net made the router take the branch nets two to three times their
length round the supply straps. Sign-off reads the layout from its DEF,
whose reader drops the rule's width, so it times the trunk at the least
width, and the flow extracts the routed layout the same way.

The TX leaf of each port is one buffer driving the 34 lane flops, the phase
register and the divider. The forwarded clock leaves at that leaf's insertion
plus the divider's clock-to-output and the output buffer (about 90 ps in LVT
at SS), so the TX leaves are tapped early, with a 300 ps target, to stay under
420 ps at the port. The other leaves end between 300 and 350 ps.

Each rx clock has a short local tree. The 68 capture flops sit on the first
buffer level after the root mux, within 80 ps of each other. The lane window
is a data-minus-clock skew within +/-120 ps, and the design window is -110 to
+80 ps at both corners, reached by padding the data lanes where the clock
path is longer.

Timing budgets
--------------

The core period is 941 ps. Less 30 ps of setup uncertainty and 5% OCV on the
clock paths, about 880 ps remain for logic and setup.

================================ ====================================================== ==========
Path                             Budget                                                 Total (ps)
================================ ====================================================== ==========
Bank read (S0 address to S1 reg) access 218 ps + 10% derate, 16:1 AND-OR, 65 um of wire about 450
Forwarding loop (S5 to S5)       compare (precomputed), 4:1 select, 10-bit add, clamp   about 450
Refill multiply (S3)             20 x 16 multiply, registered                           about 650
Pacing S4                        forward select, 31-bit refill add, clamp, min, slots   about 750
================================ ====================================================== ==========

The SRAM views are typical only, so sign-off derates them by 10% and the access
is 240 ps. Every figure that rests on those views is an estimate.

Power
-----

M8 (horizontal) and M9 (vertical) straps form the top of the grid, with the
block's supply pins on M9, down through M7 and M6 and M5 and M4 to the M1 and
M2 rails. The static drop limit is 2% of the supply on each rail at the
workload's power, with 2.5 mW for each 128 x 64 macro and 1.5 mW for each
64 x 64 macro, which are estimates.

Gated register file clocks
--------------------------

Release 2.0 gates the clock of each register file port by the port's own
enable. The reason is the power report of release 1.3: of 176.99 mW on the
workload at TT (sign-off's figure, an estimate), 114.3 mW were the internal
power of the 40 macro clock pins, which toggled in every cycle whether or not
the port was used. The RTL change was made after the freeze with that report
as its reason. Nothing else in the RTL changed for it.

Each bank and queue wrapper holds two cdu_clock_gate cells, with scan_en as
their test enable: rclk is gated by the read enable and wclk by the write
enable, 40 gates for the 20 macros. The enables are the exact nets that
already drive ren_in and wen_in, which stay connected, so a gate that opened
too often would cost power and nothing else.

=========== ========== ================================================
Macro       Port       Gate enable
=========== ========== ================================================
bank        read       arrival_onehot | first_candidate | refresh_read
bank        write      clearing | arrival_here | pacing_here
queue       read       read_now
queue       write      write_now
=========== ========== ================================================

Read data is used only in the cycle after its read, so a read clock that
stops holds nothing that is still needed. In shift, scan_en holds every gate
open and the macros see scan_clk as before.

Energy and activity
~~~~~~~~~~~~~~~~~~~

Both register file views give 1.345 pJ of internal energy on each rising and
each falling edge of rclk and wclk, and 128.9 uW of leakage. A clock pin
that runs in every cycle therefore takes 2.69 pJ x 1.0625 GHz = 2.858 mW,
and the 40 pins 114.3 mW. Gated, a pin takes 2.858 mW times its active
fraction, the share of cycles in which its gate opens.

The edge check beside the bench (tests/edges/README.rst) counts the edges at
every macro clock pin in the twelve sign-off runs. Under the workload, over
14,028 core cycles:

=================== ================= =================== ============
Pins                Active fraction   Active pins a cycle Power (mW)
=================== ================= =================== ============
16 bank read        0.1176 to 0.1180  1.884               5.39
16 bank write       0.1268 to 0.1272  2.031               5.81
4 queue read        0 to 0.0346       0.065               0.19
4 queue write       0 to 0.0346       0.065               0.19
all 40                                4.045               11.56
=================== ================= =================== ============

Each cycle reads about two banks and writes about two, as planned. The
queues are quieter than the plan's one cycle in four, since the workload
keeps them nearly empty and TX1's queues are never written. With 2.58 mW of
leakage the macros' own power falls from 117 mW to about 14.1 mW. Sign-off
adds the 46 mW that the limits state for the macros, and the standard cells
take about 13 mW, so the total should fall to about 73 mW, under the goal of
95 mW. Sign-off gave 73.44 mW on release 2.0's layout (runs/power-1.rst).
The figures rest on the typical-only views and are estimates.

Enable timing
~~~~~~~~~~~~~

A gate's latch closes at the gate's own clock edge, which comes earlier than
the macro pin by the gate, the tree buffer after it and the stub (57 to 62 ps
at SS), so every enable loses that against its setup at ren_in or wen_in.
The tree also brings the macro pins in a little ahead of the registers that
launch the enables. The bank read enable is the latest: first_candidate is a
bank decode and a 16-bit masked find-first over the registered candidates,
and refresh_read passes the steal decision and the in-flight compare. We
budget it at SS against one core period, as the other paths:

============================================= ========== ===========
Item                                          Budget     Run
============================================= ========== ===========
core period                                   941        941.2
setup uncertainty                             30         30.0
gate clock ahead of the launching register    100        97.2
gate enable setup (ICGx2)                     60         56.4
shared clock path credited back               0          23.9
left for clock-to-output, logic and wire      about 750  781.5
worst bank read enable, register clock to ENA \-         723.0
============================================= ========== ===========

Run is the worst bank read enable (bank 10, from an RX FIFO pointer
synchronizer through the arrival decode) on release 2.0's layout with
sign-off's extraction (``make gate-enables``, runs/clock-gates-1.rst). It
keeps 58.5 ps of setup at its gate, against 110.1 ps at the macro's
ren_in, so every gate takes its exact enable. The plan's fallback for the
bank read gates, ``arrival_onehot | candidate_valid | (refresh_onehot &
refresh_due)``, which would open a bank clock beyond its reads at 2.86 mW a
pin, is not needed. A registered candidate of the cycle before is never a
fallback, since the round-robin mask moves after every pick (finding F1,
doc/design_review.rst).

Layout of the gates
~~~~~~~~~~~~~~~~~~~

Each gate is placed by query beside its macro's clock pin, in the pin
channel that the macro faces, just outside the halo and past the row's end
cap, the read gate on the row of rclk and the write gate on the row below.
The gates stay fixed through placement, so the spare groups and the logic
settle round them. The tree builder puts one buffer behind each gate and
balances the macro pins through the gates with the register tree. The
project's clock targets count the macro pins themselves, never the gate
inputs.

With the gates in the tree, the TX leaves tapped as in release 1.2 came
17 ps later, and the forwarded clock of TX1 left at 425.5 ps. Each TX leaf is
now tapped three levels above its cluster's own leaf buffer, through a small
buffer at the cluster, and keeps its BUFx12f, which puts the forwarded
clocks at 392.8 and 390.4 ps at SS (runs/clock-gates-1.rst). The scan enable
tree is built with 48 loads a buffer instead of 16, since scan_en is
constant in both modes, which keeps the function cells within 1% of
release 1.2's count plus the gates.

Revision 2
----------

Revision 2 adds CTRL[12] EMIT_HOLD and changes the ID to 0x43445502
(doc/interface.rst, Emission hold). It was first released in release 1.3 as
a metal-only change on the routed database of release 1.2, from that
release's spare groups alone, as the rest of this section describes. The
RTL change stood as a patch that make applied to a copy of the tree, and the
layout change was a stage script on the final database. Since release 2.0
the revision is part of the RTL, with the EMIT_HOLD flop an ordinary scan
flop of the west flank, and the patch, the copy and the stage script
rebuild only from the tag v1.3.

Logic
~~~~~

The bit is one register with the enable and synchronous clear of SRC_ID[11:8].
The flop is a spare DFFHQNx1, which stores the bit, so its QN is the inverted
hold that the gates need. With en the CTRL byte-1 write enable (cfg reset
included) and rst_n the inverted cfg reset, both taken from the D logic of
SRC_ID[8]:

* next = OAI22(en_n, NAND2(wdata[12], rst_n), en, QN), which is
  en ? wdata[12] & rst_n : hold.
* D = INV(AOI22(scan_en, scan input, scan_en_n, next)), a scan mux, so the
  flop shifts like a scan flop (finding E1).
* value[12] of the read data gets OR2(value[12], NOR2(INV(word1), QN)), and
  the D inputs of read_data[0] and read_data[1] get XOR2 and OR2 with
  AND2(read_fire, word0), which turns ID bits 1:0 from 01 into 10.
* At the slot reservation each port's reservation is the product of its two
  queues' space. Synthesis made that product in one gate for port 0 (an
  AO21) and in two for port 1 (an AO21 and the AND4 that feeds the queue
  counters). The first queue's space of each port is gated once, with NAND2
  and INV by the inverted hold, and every product gate of the port takes the
  gated net. That clears every product, as the RTL's gate on the slot
  reservation does (slot_reserved takes the inverted hold as one more
  factor, in the pacer). The other loads of the four nets are the queue
  counters' own adders, which keep the true value.
* The RTL puts the gate where the layout puts it, in the reservation
  product. A first patch gated the pacer's four queue_space inputs in the
  top level instead, which computes the same; synthesis then built the
  pacing lane's refill multiply-add anew, in a form that the layout, which
  keeps release 1.2's cells, does not share, and sign-off's equivalence
  proof could not decide those 33 register bits (runs/eco-3.rst). With the
  gate in the product, synthesis builds the lane as release 1.2 did.

The stage finds every net by its function in the routed netlist (the
stage's net finder, in the tree of v1.3): word 0 and word 1 of the read address, read_fire, the
buffered wdata[12], and the product gates of the queue space, which are the
gates that hold both queues of a port in one product term. It fails if a
queue space net has any other load than those gates, the counters' adders
and the scan chain, and it requires the patched synthesis to add exactly one
register.

Spares
~~~~~~

Each cell is the nearest free spare of its kind to the point that it
serves. The flop is the one nearest the CTRL write decode, 1.4 um from it,
and its clock is the nearest cfg_clk leaf net.

============ ================================================ =====
Group        Cells used                                       Count
============ ================================================ =====
axi_02       flop, NAND2 and OAI22 of the next state, AOI22   8
             and two INV of the scan mux, both buffers (hold
             repeater and the wdata[12] hold pad)
axi_01       ID bits: AND2, XOR2, NOR2, INV                   4
rx0_00       bit 12 read value: INV, NOR2, OR2                3
pacer_00     hold repeater                                    1
column_04    hold repeater                                    1
column_11    hold repeater                                    1
rx1_03       gates at the slot reservation: two NAND2, two    4
             INV
============ ================================================ =====

That is 22 of the 912 spare cells, in 7 of the 48 groups. rx0_00 lies
beside the read data logic of bit 12 in the west flank, though its group
belongs to the rx0 region. runs/spares-eco.csv lists every cell that
revision 2 uses, and runs/spares-final.csv the groups of release 1.2.

Hold net
~~~~~~~~

The slot reservation sits in the south strip at x = 129 um, next to the
queues' committed counters, and the CTRL decode in the west flank, 164 um
apart in a Manhattan line. The straight way crosses four bank columns on
M6, the only horizontal layer above the macros' M1 to M4 obstructions, and
M6 there is full: the router left shorts on it in three tries. The net
therefore goes up the west flank, along the north band and down the central
column, repeated by spare buffers of the pacer band and the column only.
Each repeater is the free buffer nearest the gates within 90 um of the last
driver that an L-shaped path reaches without crossing a macro. The net is
261 um from the flop to the gates, with four BUFx2.

A BUFx2 drives about 2.6 ps per fF at SS, half an X1 gate, so with the
wire figures of the spare reach a 90 um segment takes about
2.6 x (0.173 x 90 + 1) + 0.38 x 0.0323 x 0.173 x 90^2, or 60 ps, with its
own delay. The path from the flop's clock to a queue's committed counter is
then budgeted as follows, at SS against one core period:

=========================================== ========== ============
Segment                                     Budget     Run eco-2
=========================================== ========== ============
cfg_clk leaf to the flop, less core_clk's   0 to 15    10.9
flop clock to QN, four loads                100        117.1
four repeaters and 261 um of wire           250        285.9
NAND2 and INV at the slot reservation       40         62.0
reservation product to the queue counter    370        365.8
setup and uncertainty                       50         46.4
total of 941 ps                             about 825  888.1
=========================================== ========== ============

The worst such path, into the committed counter of queue 2 through the
AND4, has 53.1 ps of slack at SS in the stage's own extraction, and the one
of port 0 through the AO21 has 75.1 ps. The queue space paths into the
product gates had 438.0 to 736.7 ps before the change, so the gates' own
40 to 60 ps were taken from paths with room for them. The flop's clock to
QN is over budget because its X1 output drives four loads with a 130 ps
slew. At FF the hold path from the flop to the reservation has 185.6 ps,
since the net is long.

The flop's own input is a cfg_clk path of 1882 ps from the AXI ports, with
544.4 ps of slack at SS. Its hold path from s_axi_wdata[12] has a 0 ps
input budget and passes only the pin buffer and three spare gates, which
missed hold by 7.4 ps at FF in the first run. A spare buffer pads it to
+2.7 ps.

Routing
~~~~~~~

No cell is added, removed, moved or resized, and only wires and vias on M1
to M7 change. The nets whose pins change lose their wires and are routed in
an OpenROAD session in which every other net is held as special wiring with
its own shapes, so the router can move none of them. A held net that a
router marker names is moved aside in a further round. The router does not
apply its end-of-line and corner rules against special wiring, so the
changed nets are then routed once more with every net regular, where those
markers are repaired. Clock nets, the 136 link-lane nets and the forwarded
clocks are never moved aside, and the stage fails if one of them changes,
except the cfg_clk leaf that the flop joins.

The change gives 116 nets whose pins change: 22 new nets (the spares'
outputs), 69 nets at the 23 moved chain boundaries and the input net of one
scan output gate (E1), 12 tie nets of the groups used and 12 function nets
that gain or lose a pin. The held routing moves one more aside, and the
repair of the 82 spacing markers moves the nets that share a marker's
window with a changed net. A marker names two nets, so we bound
nets_rerouted at 116 plus two for each marker, 280. Runs of the same stage
moved 11 and 97 nets in the repair (runs/eco-2.rst), since the repair is
sensitive to the exact wires of the first routing. The bound is a count
only: release 1.3's ``make eco-compare`` fails on any clock, lane or forwarded clock net
with new wires but the joined leaf.

Scan
~~~~

Every chain was 195 or 196 flops long, and the five chains of 195 hold only
core_clk flops, so no chain that is one flop short has two flops of a
cfg_clk leaf. The hold flop is spliced into chain 4 between two flops of its
own leaf, and each chain boundary from chain 4 up to chain 27, the next
chain of 195, moves back by one flop: the last flop of a chain becomes the
first of the next. Every chain between keeps its length, chain 27 gains one,
and the chains stay at 195 to 196 flops. The boundaries' flops are
neighbours in the stitch order, so each moved link is a few microns long.
