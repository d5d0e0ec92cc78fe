Design review
=============

The plan was reviewed before design work by readers who had no part in it and
were given only the requirements and the plan. Each finding below came with a
failing case worked through the plan. A second reading of the plan, also from
the requirements and the plan alone, added the rows marked S1 to S4. Rows
marked D were found while writing the specification. The fix is in the CDU
specification (doc/plan.rst) unless the row says otherwise, and the last
column names the bench run (``+test=NAME``), model test or flow run that
covers it.

=== ================================================ ========= ============================================== ========================================================
Row Failing case                                     Severity  Fix                                            Covered by
=== ================================================ ========= ============================================== ========================================================
R1  Bank = dest / 128, and the pacer never uses the  high      Interleaved mapping (bank = dest mod           bench one_bank and one_dest; model
    arrival's bank: traffic to destinations 0-127              NUM_BANKS), and the fused operation on the     test of one-bank traffic
    reads bank 0 every cycle, so bank 0 is never               arrival's own destination
    paced. One destination at full rate starves
    itself under any mapping.
R2  A bank picked at t is skipped to t+6, so k banks high      Exclusion per destination: the pick clears the bench workload (emissions_per_kcycle of
    with work give at most k/6 emissions per cycle             flag, and a destination is not picked again    at least 999); model test with several
    (0.62 per cycle for four banks)                            until its write-back                           destinations in one bank
R3  Pick at c, arrival of 3 credits at c+2: the      high      Flag rule: clear at pick, set at either lane's bench distance (0 to 6 cycles, full and
    pacing write at c+5 clears the flag, the                   write-back when the count is non-zero and no   partial emissions, final drain); model
    arrival then writes 3 with the flag clear, and             pacing operation is in flight; set wins        flag-rule test
    the credits are stranded
R4  A full-word arrival write puts back the bucket   high      The arrival lane writes only the counts,       bench distance; model write-mask test
    and time it read before a pacing write (39.75              through the macro's per-bit write mask, which
    tokens where 35.75 are due)                                the project's macro model implements
R5  128 emissions to one queue overflow its 64       high      A slot is reserved before the emission         bench hot_queue; model full-queue test
    entries, and the 129th cell, already taken from            decision; without one nothing changes. TX port
    the entry, is lost                                         is a fixed rule on dest (parity)
R6  An rx reset alone takes wptr to 0 with rptr at   high      Each FIFO resets as a unit from both resets,   bench reset_rx0, reset_rx1, reset_core
    13: the core re-reads three consumed cells                 synchronized into both sides, with a handshake
                                                               before either side resumes
R7  Bank contents are unknown after reset; the first high      128-cycle clear of every bank after each core  bench reset_core (access right after
    request reads X or stale counts                            reset; RX refuses cells until core_ready       core_ready); four-state reset simulation
R8  TX leaves at 350 ps plus 90 ps of divider and    high      TX leaves tapped early off the trunk at a      clock script on the routed database (make
    output buffer give 440 ps at the port, over 420            300 ps target                                  clocks; runs/route-5.rst)
R9  40 macro clock pins joined after the tree move   high      Macro clock pins balanced with the registers   clock script (macro pins among the sinks)
    leaves by 30 to 80 ps                                      from the start                                 and fast-corner hold at sign-off
R10 The north band (12 to 14 um deep) cannot hold    high      Pacer spread over the north band and east      floorplan run's region densities and the
    512 flags and a scan per column pair                       flank, regions sized from synthesized areas    placement congestion map
R11 A symmetric +/-120 ps RX window fails setup on   medium    Design window -110 to +80 ps, capture flops on 136-lane table at SS and FF (make lanes); rx0 still open
    the late side by 9 ps                                      the first buffer level, data lanes padded
S1  Destination 7 takes a request for 5 and a grant  high      Separate request and grant counts in each      bench one_dest (mixed kinds); model
    for 3; one kind field makes it emit one grant              entry; one kind per pick, alternating; slots   mixed-kind test
    for 8                                                      reserved in both queues and the unused one
                                                               released at S4
S2  Destinations 0 and 16 share bank 0; a steady     high      Bank stealing: after 31 blocked cycles the     bench one_bank; model starvation test
    stream to destination 0 keeps 16 waiting for     pacer     takes the bank; the arrival waits one
    ever, because fusion serves only the arrival's             cycle in the merge register and absorbs later
    destination                                                cells for its destination
S3  A 16-bit service time wraps after 65,536 cycles  high      23-bit time and a refresh of every destination model refresh test (with the failure
    and the difference can't saturate: a bucket idle           in turn, one due every 2,048 cycles, so every  shown on a model without refresh); bench
    for 65,540 cycles is refilled for 4                        entry is serviced well inside the wrap         run wrap outside the sign-off bench
S4  An asynchronous reset edge just before a clock   high      Each reset synchronizer is followed by two     crossings check at sign-off (reset scheme);
    edge resets some bits of a synchronous-reset               plain flops, so assertion reaches the logic on bench reset runs at random phases
    register and not others (FIFO pointer, rate                a clock edge; the merge does not read a FIFO
    registers)                                                 whose core side is in reset
D1  Cells dropped at a full FIFO or by framing have  low       The drop count travels with the next FIFO      bench errors
    no core-side event until a later cell arrives              entry; the documents say that drops followed
                                                               by no cell are counted late
D2  A forced refresh that falls on the arrival's     medium    A forced refresh takes the bank as a steal     model refresh test
    bank would wait behind a stream for ever                   does
D3  An 8.4 bucket keeps 4 of the product's 12        high      Bucket kept in 8.12, exact; the per-entry      model refill test (strict expected failure
    fraction bits, and every pacing operation                  granted total dropped to make room, with the   on the 8.4 rule, pass on 8.12)
    restamps the time: a destination with credits              EMITTED counter as the block's total
    picked every 7 cycles at a rate below 37/4096
    never gains a token
D4  A pick in the cycle of the previous pacing       high      In flight counts from S0 through S5, both      model pipeline test with a pick in the S5
    write on the same destination reads the old      included; only counts pass between lanes                 cycle
    bucket and time, which are not forwarded
D5  Fusion only when the arrival's bank has a        medium    The arrival's bank counts as a candidate       model one-bank test (1.0 emissions per
    flagged candidate: one-bank traffic reaches                whenever the arrival's destination is not in   cycle); bench one_bank
    0.89 emissions per cycle                                   flight
=== ================================================ ========= ============================================== ========================================================

Revision 2
----------

The plan of revision 2 (the emission hold as a metal-only change, doc/plan.rst,
Revision 2) was read in the same way, through ordinary operation, resets,
mode changes and the budgets. Ordinary operation showed no fault. The rows
below are its findings.

=== ================================================ ========= ============================================== ========================================================
Row Failing case                                     Severity  Fix                                            Covered by
=== ================================================ ========= ============================================== ========================================================
E1  The spare flop is plain and on no chain, and     medium    A scan mux of spare gates (scan_en select) in  scan shift simulation of all 32 chains on the revision 2
    test mode holds the resets off, so it keeps its            front of the flop, spliced between two flops   netlist; shift hold at FF in sign-off of the revision;
    power-up value: in every capture cycle the                 of its cfg_clk leaf. Every chain was 195 or    the chain table's length check (195 to 196)
    gated queue space reads X and the logic behind             196 flops and the 195 chains hold only
    the gates can't be observed                                core_clk flops, so the chain boundaries from
                                                               the spliced chain up to the next shorter
                                                               chain each move back by one flop
E2  A cfg reset asserted asynchronously at the flop  low       None needed: the cfg reset reaches the flop    bench hold (cfg reset alone in mid-traffic while the bit
    could change the bit off a clock edge, so the              through the synchronizer's plain stages, so    is 1, every TX cell held to the model); sign-off timing
    reservation count and the operation's reserved             the bit changes only on a cfg_clk edge and     of the cfg_clk to core_clk path of the revision
    bit disagree                                               the path is timed
E3  The route from the CTRL decode to the pacer is   low       Gate at the slot reservation, repeat the net   sign-off setup and hold of the revision 2 layout; the
    longer than planned, and gates at the TX queues            only with spare buffers of the central column, 136-lane table at both corners on it; the list of
    would route through the TX launch clusters                 read the queue space slack first, and route    rerouted nets, which holds no clock, lane or forwarded
                                                               the changed nets with every other net held     clock net but the joined leaf
=== ================================================ ========= ============================================== ========================================================

Release 2.0
-----------

The plan of release 2.0 (the gated register file clocks, doc/plan.rst, Gated
register file clocks) was read against the requirements, with the RTL for
facts. It found the enables named in the plan to be exactly the nets on
ren_in and wen_in, the read data used only in the cycle after its read, every
write gate open through the bank clear, every enable known after reset and
every gate open in shift. The row below is its finding.

=== ================================================ ========= ============================================== ========================================================
Row Failing case                                     Severity  Fix                                            Covered by
=== ================================================ ========= ============================================== ========================================================
F1  A bank read gate enabled by the candidate that   medium    The fallback, where one is needed, is          make edge-check (a missed edge at any of the 40 macro
    the pacer registered in the cycle before: at t             arrival_onehot | candidate_valid |             clock pins fails) and make edge-check-bad, whose copy
    banks 2 and 9 hold candidates and bank 2 is                (refresh_onehot & refresh_due), all from       with bank 9's read gate on the first candidate of the
    picked, so the round-robin mask moves above 2;             flops, and the registered candidate is never   cycle before misses 824 of 1,650 reads under the
    at t+1 bank 9 is picked and read, but its gate             used. Release 2.0 needs no fallback: every     workload and must fail; the locked bench's expected
    opened only for bank 2, so bank 9's read data is           gate takes its exact enable, and the worst     cells of one_bank and hold; the power goal
    still an old row and S5 writes that row's counts           bank read enable keeps 58.5 ps of setup at its
    into another destination. candidate_valid alone            gate at SS (make gate-enables)
    leaves refresh_read, which runs through the
    steal decision, on the enable path
=== ================================================ ========= ============================================== ========================================================
