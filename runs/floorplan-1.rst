Floorplan of the first full netlist
===================================

This run sized and laid out the floorplan from the first full-size netlist
(NUM_BANKS = 16): 37,954 instances, 6,287 registers, 5,071.4 um2 of cells
before scan and 5,430.7 um2 of macros. ``make floorplan`` built it, and
``make check-floorplan`` held it to the targets (85 passed, 0 failed).

Sizing
------

The core is sized for the specification's 53% starting utilization, counting
cells, taps and macros over the core. Taps and end caps were measured at 0.75%
of the core, so the core area is (5,071.4 + 5,430.7) / (0.53 - 0.0075) =
20,100 um2. At 1.8:1 that gives 190.19 x 105.57 um after snapping to sites and
rows, and the die is 194.51 x 109.89 um with a 2.16 um margin, the step at which
the row grid and the M4 tracks meet.

The heights follow from the macros. The south strip holds the queue macros
(28.0 um) between two 1.08 um halos, 30.24 um on the 2.16 um grid. The bank
array is two banks high (67.2 um). The north band gets the remaining 7.05 um.

The widths follow from the units. A column pair is 32.92 um (two banks of
8.36 um, two halos and the 14.04 um of channel rows), so the two halves take
131.69 um. The central column keeps 24 um of rows between its halos, which is
more than its units need at 65% (18.8 um), and is 26.19 um wide. The west
flank is sized for the register slice at 65% (17.33 um), and the east flank
takes the remaining 14.92 um.

======================= ================================================ =========
Part                    Units                                            Density
======================= ================================================ =========
South strip             RX ports, RX FIFOs, TX ports, queue logic         27.2%
Central column          merge, arrival and pacing lanes, forwarding       50.8%
Pin channels (4)        bank steering and read fan-in                      4.1%
North band, east flank  pacer, with 59.18 um of the south strip           65.0%
West flank              register slice and cfg clock root                 64.9%
======================= ================================================ =========

Densities are the synthesized cell area of the units (logic cells are given the
unit of the nearest register that they feed) over the free area of the part.

Cause and fix
-------------

The first attempt stopped with ``bank array does not fit``. The pacer is
2,597 um2, half of all the cells, against the plan's estimate of 380 to
520 um2 for each 512 flags (about 2,000 um2). At 65% it needs 3,997 um2, while
the north band and the east flank hold about 2,270 um2, and the array leaves
only 32.3 um for both flanks. We now size the west flank for the register slice
alone, give the rest to the east flank, and count the pacer's shortfall into
the south strip, east of the column's west edge, where RX1 leaves most of its
quarter free.

Macros
------

The 16 banks are placed by a query of their master, banks 0 to 7 in the west
half and 8 to 15 in the east, each column pair MY then R0 from the bottom up.
All origins lie on the 48 nm M4 pitch, so the macros' pins are on track. The
TX0 and TX1 queue pairs stand flush with the south edge. Centred in their
quarters they would have stood under bank columns, so that a wall of macros
ran from the south edge to the north band, with M6 as the only horizontal
layer across it. Each pair now slides within its quarter to where its macros
overlap the bank columns least (TX0 at 61.94 to 94.87 um, TX1 at 154.01 to
186.94 um).

Keep-outs are a 1.08 um halo round every macro, cut from the rows by the tap
step and covered by hard blockages for global placement. Soft blockages 3 um
deep sit at both ends of each bank channel and at the north end of each queue
channel.

Pins and grid
-------------

Pins follow the specification's table. The RX ports spread over their quarters
at 1.35 um, each forwarded clock between lanes 16 and 17. The TX pins sit at
0.40 um inside the mouth of their queue channel, where the launch flops are.
The AXI pins spread over the west edge, the scan and interrupt pins over the
north edge, and core_clk and cfg_clk take the last 6 um of the north edge at
the northeast corner. Signal pins are on M4 (west) and M5 (north and south).

====== ========= ========== ========== ==========================================
Layer  Direction Width (um) Pitch (um) Use
====== ========= ========== ========== ==========================================
M1, M2 H         0.018      0.54       rails
M4     H         (macro)    0.768      the macros' own supply rails
M5     V         0.12       5.4        core straps; 1.35 over every macro
M6     H         0.288      5.4        straps
M7     V         0.544      10.8       straps, cut pitch 0.08 on V6
M8     H         1.6        10.8       mesh, cut pitch 0.114 on V8
M9     V         1.6        10.8       mesh and supply pins
====== ========= ========== ========== ==========================================

The tap step placed 318 taps and 4,730 end caps at a 25 um distance. Both
supply nets trace as connected.

Not checked
-----------

* The committed constraints leave the outputs tx0_clk and tx1_clk without an
  output delay, and the flow stops on them as unconstrained endpoints. The run
  used a local copy of the constraints with an output delay on those two
  ports. The constraints need a decision for these ports.
* Static IR drop has not been run, so the grid's pitches are unproven against
  the 2% limit. The cut pitches on V6 and V8 have not seen the deck.
* The sign-off command's early check was not run on this floorplan.
