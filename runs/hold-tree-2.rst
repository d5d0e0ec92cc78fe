Hold padding of the register files at the tree stage
====================================================

The tree stage left some register file inputs 25 to 100 ps past its 10 ps
hold margin (runs/hold-tree-1.rst, "Not fixed"). The cause is the way the
hold repair sizes each fix, and the stage now takes the unneeded buffers out
again after the repair. We traced the cause on commit a94a020 and measured
the change there and on 31b2a01, which gives the wide trunk rule to the core
trunk alone. Every layout was built at four threads. Hold buffers were
counted by ``scripts/hold_buffers.tcl`` on each stage database, and the
slacks up to global route were read in the flow's own view, with both modes
and both corners loaded.

Cause
-----

Each hold fix adds a chain of buffers whose delay comes to about the Liberty
hold time of the pin that it pads, or to the miss and the margin where these
are larger. A flop has a hold time of a few ps, so its chains stay short. The
register files have a flat 50 ps hold check on every input against their own
write or read clock pin, so each fix there adds about 50 ps, however small
the miss. We showed this on a copy of the tree stage of a94a020, like every
figure of this section, with one mode at FF alone (shift, and func for the
flop) and the hold checks of every other end cut, so that the repair saw one
end:

=================================== ======== ============ ======= ===========
Padded pin                          Miss     Hold margin  Buffers Slack after
                                    (ps)     (ps)                 (ps)
=================================== ======== ============ ======= ===========
queues[1] wdata_in[32]              -2.5     0, 10, 20    5       +50.2
queues[0] wdata_in[32]              -30.3    0 to 30      5       +38.9
queues[0] wdata_in[32]              -30.3    60           7       +66.0
same, Liberty hold time 20 ps       -0.3     0 and 30     3       +28.8, +33.0
same, Liberty hold time 100 ps      -80.3    0 and 10     8       +30.8
same, Liberty hold time 100 ps      -80.3    -20          7       +16.0
u_regs.irq_status[0] D (a flop)     -24.8    0 and 10     3       +16.3
=================================== ======== ============ ======= ===========

The 20 and 100 ps rows used a run-time copy of the queue macro's Liberty
with only the hold tables changed. The margin moves the chain only once the
miss and the margin pass the hold time.

In the stage itself a second fix on a shared branch comes on top of the
first. Stepping the hold repair one pass at a time showed it for the source
ID bits, which feed all four queues through one branch::

    pass 1: queues[1] wdata_in[32]  -2.5 -> +51.6   five BUFx2 at its own pin
    pass 2: queues[0] wdata_in[32] -30.2 -> +34.6   seven BUFx2 on the branch
            queues[1] wdata_in[32]        -> +116.3 behind both chains
            queues[2] wdata_in[32] +43.4  -> +101.5 behind the branch chain

The setup repair's own hold pass follows the same rule. It gave
``queues[1] wdata_in[30]`` five BUFx2 for its 0.4 ps miss (+52.0 after it).

We ruled out the other suspects:

* Modes and corners loaded together. Shift mode at FF alone padded the same
  pins as far (``wdata_in[30]`` -0.4 to +101.9 ps, ``wdata_in[32]`` -2.5 to
  +42.6 ps).
* The choice of buffer. With the HB delay cells freed for the repair it used
  251 cells in place of 522, but the queue inputs ended as far past the margin
  (median +35.0 ps, 18 of the 35 pins under the margin before the repair at
  +35 ps or more, against +34.6 ps and 17 with BUFx2).
* The margin. Margins from 0 to 30 ps gave the same chain (table above).
* The Liberty check itself. The hold tables are flat (0.050 ns at every slew)
  and are timed as such (``library hold time 50.0`` in the paths), so slower
  edges behind the buffers do not raise the requirement.
* The cap on hold buffers. The 517 hold buffers of the tree stage are about
  1% of the instances, far under the repair's cap of 20%.

Fix
---

``flow/hold_trim.tcl`` holds a trim of the hold buffers, and
``flow/cts.tcl`` calls it right after the hold repair. Every hold buffer is
visited once. Buffers whose own delay at the fastest scene would take their
ends under the trim margin are skipped. The others are taken out where every
pin that the buffer drove keeps the trim margin in all four scenes (func and
shift at SS and FF), the driver's setup slack does not fall below the lesser
of its old value and 100 ps, and the driver's slew stays under 200 ps. A
removal that fails is put back at once. The trim takes about a second.

The trim margin is the hold margin plus 10 ps. On a94a020, trimmed down to
the 10 ps margin itself, the tree stage kept 352 hold buffers, but 181 ends
fell under 10 ps on the global routes before the route stage's repair (123 D
pins, 40 output ports, 30 of them s_axi_rdata, 11 SI pins and 7 register file
pins). That repair padded them again by the same rule, which left 598 hold
buffers at global route against 594 before. For the ends between 10 and 30 ps
at the tree stage, the step to global routes moved hold slack by a median of
0 ps, 5% of them lost more than 3.9 ps and the worst lost 49 ps.

Results
-------

Tree stage and global route, before and after the change. The global route
figures are read at the route stage's gate after its repair rounds (their
number in brackets):

================================== ========= ========= ========= =========
Figure                             a94a020   a94a020   31b2a01   31b2a01
                                   before    after     before    after
================================== ========= ========= ========= =========
Hold buffers, tree stage           517       454       589       510
Hold buffers, global route         594       550       648       567
core_clk setup at SS, tree stage   +17.6     +17.6     +22.9     +22.9
core_clk setup at SS, global route +13.2 (3) +1.8 (1)  +19.3 (2) +14.7 (2)
Same, before its repair            -121.1    -115.8    -204.4    -127.1
Worst hold, tree stage             +10.1     +10.0     +10.2     +10.2
Worst hold, global route           +10.3     +9.8      +10.1     +10.3
Cell area at global route (um2)    6,586     6,611     6,755     6,722
================================== ========= ========= ========= =========

The trim at the tree stage reports::

    a94a020: hold trim: 63 of 517 hold buffers taken out, 0 put back
    31b2a01: hold trim: 79 of 589 hold buffers taken out, 0 put back

Hold buffers at the tree stage by what each one ends on:

================================ ======= ======= ======= =======
Ends on                          a94a020 a94a020 31b2a01 31b2a01
                                 before  after   before  after
================================ ======= ======= ======= =======
SI pins                          3       3       3       3
D pins                           38      38      29      29
scan_in paths                    111     96      112     95
Output port buffers and ports    164     157     138     135
Register file pins               118     83      234     179
Logic gates                      80      75      71      68
scan_out gates                   3       2       2       1
Total                            517     454     589     510
================================ ======= ======= ======= =======

At global route the register file pins hold 123 and 88 buffers on a94a020,
241 and 186 on 31b2a01. Hold slack of the probed pins at the tree stage in
ps (shift mode at FF binds all four):

=========================== ======= ======= ======= ======= =======
Pin                         Commit  Before  Before  After   After
                                    func FF shift   func FF shift
                                            FF              FF
=========================== ======= ======= ======= ======= =======
queues[1] wdata_in[30]      a94a020 +65.1   +43.3   +45.7   +23.9
queues[1] wdata_in[32]      a94a020 +140.8  +119.0  +75.3   +53.5
queues[0] wdata_in[32]      a94a020 +56.7   +34.9   +47.8   +26.0
queues[2] wdata_in[32]      a94a020 +123.8  +102.0  +121.3  +99.5
queues[1] wdata_in[30]      31b2a01 +141.7  +119.6  +79.2   +57.1
queues[1] wdata_in[32]      31b2a01 +144.3  +122.2  +78.0   +56.0
queues[0] wdata_in[32]      31b2a01 +57.3   +35.2   +43.9   +21.9
queues[2] wdata_in[32]      31b2a01 +122.3  +100.2  +115.5  +93.5
=========================== ======= ======= ======= ======= =======

On a94a020, over the 35 queue inputs under the margin before the repair, the
median end slack went from +34.9 to +25.3 ps and the largest from +119.0 to
+60.8 ps.

The route stage stops repairing at the first round whose setup is met, so its
final setup follows the rounds more than the layout. Before its repair, setup
on the global routes is no worse with the change. On a94a020 the route
stage's setup repair rebuilt more logic in the run with the change (1,538
cells of rebuilt logic against 828), which put its cell area 25 um2 higher
although it holds 44 fewer hold buffers.

Trim margin and the route stage
-------------------------------

On a94a020 we also ran the route stage's script on tree databases trimmed to
the margin itself, and with the trim called after each hold repair of the
route stage, which this change does not do. Global route figures:

=============== ========== ======== ========= ============= =====
Trim at the     Trim at    Hold     Register  core_clk      Hold
tree stage      global     buffers  file pins setup (ps),   (ps)
                route                         rounds
=============== ========== ======== ========= ============= =====
none (before)   none       594      123       +13.2, 3      +10.3
margin + 10     none       550      88        +1.8, 1       +9.8
margin          none       598      88        +0.2, 2       +10.2
margin + 10     margin     462      67        +11.5, 2      +9.8
margin          margin     455      64        +2.0, 2       +10.0
=============== ========== ======== ========= ============= =====

Routed and extracted
--------------------

Every layout was then routed in full and taken through the ECO stage, whose
report times the extracted layout in all four scenes. On 31b2a01 the ECO
found nothing to repair in either layout. Figures before the ECO's own
changes, which moved none of these slacks by more than 0.3 ps on a94a020:

=============================== ======= ======= ======= =======
Figure                          a94a020 a94a020 31b2a01 31b2a01
                                before  after   before  after
=============================== ======= ======= ======= =======
Hold buffers                    594     550     648     567
Register file hold buffers      123     88      241     186
Router markers                  0       0       0       0
core_clk setup at SS (ps)       +18.5   +13.9   +33.6   +30.8
Hold at FF, func mode (ps)      +8.9    +9.6    +5.9    +7.2
Hold at FF, shift mode (ps)     +4.5    +8.8    +5.9    +7.2
Slew violations, before ECO     11      3       0       0
Slew violations, after ECO      0       3       0       0
Cell area (um2)                 6,587   6,611   6,755   6,722
=============================== ======= ======= ======= =======

On a94a020 the routed setup follows the route stage's last repair round
(+13.2 ps after three rounds before the change, +1.8 ps after one round with
it). The slew violations left after the ECO there are on one net that the
route stage's setup repair built, ``rebuffer12960`` driving six AO332 inputs.
The ECO took that inverter from INVx3 to INVx1 and put ``load_slew19253``
behind it, which left three pins 21 to 30 ps over the 250 ps limit::

    load_slew19253/A                      250.00  280.31  -30.31 (VIOLATED)
    _65305_/C2                            250.00  271.27  -21.27 (VIOLATED)
    rebuffer12960/Y                       250.00  271.18  -21.18 (VIOLATED)

No hold buffer stands on that net, and the ECO stage passed the layout
without failing on them. The layouts of 31b2a01 have no slew violation.

Open
----

* On a94a020 the ECO stage left three slew violations, and why its repair
  sized that inverter down is not found. It did not recur on 31b2a01.
* Routed setup at SS came out 2.8 ps lower on 31b2a01 and 4.6 ps lower on
  a94a020, where the route stage stopped after its first repair round. After
  the tree stage it is the same, and before the route stage's repair it is
  no worse with the change.
* The route stage repairs hold by the same rule. Calling the trim after each
  of its hold repairs took the global route of a94a020 to 462 hold buffers
  (table above). ``flow/route.tcl`` was outside this change.
* A chain above a branch is trimmed only as far as the tightest end behind it
  allows. ``queues[2] wdata_in[32]`` keeps +93.5 ps on 31b2a01, because the
  chain for ``queues[0] wdata_in[32]`` (+21.9 ps) stands above their common
  branch. Moving such a chain below the branch is not done.
* No sign-off ran on these layouts. The ECO figures are the flow's own
  extraction, in one session with all four scenes, and rest on the register
  files' typical-only Liberty, so they are estimates.
