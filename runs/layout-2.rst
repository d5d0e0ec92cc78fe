Layout of the two-build netlist
===============================

Commit 944ca12 keeps the better of two synthesis builds (38,199 cells,
10,549.9 um2). Its layout, built with ``make gds`` at 8 threads, was not
signed off: the ECO stage reported 37 hold misses at the TX0 lane ports, and
the routed core tree missed its insertion budget. This note gives what was
read on that layout, the causes and the changes up to commit 961ec24, whose
layout is signed off.

The layout of 944ca12
---------------------

================================ ================ ======================================
Figure                           Read             Where
================================ ================ ======================================
core_clk insertion, SS           352.9 ps         ``make clocks`` (limit 350 ps)
TX0 lanes, setup at SS           9.3 ps           ECO report, ``make lanes`` (floor 10)
TX0 lanes, shift hold at FF      -3.0 ps          ECO report, both corners in one session
TX0 lanes, shift hold at FF      19.1 ps          ``make lanes``, one corner a session
scan chain trace                 32 chains traced ``make check-spares``
================================ ================ ======================================

Shift hold at the TX ports
~~~~~~~~~~~~~~~~~~~~~~~~~~

In shift mode the tester samples every output at the scan clock's arrival
at the register nearest the mean (the constraints' reference pin). The ECO
and routing stages time all four scenes in one session. There the
reference pin's latency at FF came out at 293.4 ps, with the root mux taking
62.6 ps, where the launching lane saw the same mux at 38.9 ps and the
register mean at FF is about 206 ps: the reference took the slow corner's
latency. With one corner a session, as sign-off times, tx0_data[21] keeps
19.1 ps. The ECO's 37 misses were therefore the session's, not the
layout's, and its hold repair could not touch them, since the lanes' paths
are held from the flop to the pin.

The measurement sessions, for their part, read the kit's sequential
libraries, in whose clock gate model OpenROAD drops the rising arc once
scan_en holds SE. Their mean scan clock arrival then left out the flops
behind the gates, and the same lanes read 41.9 ps of shift hold on the
layout of 4daeda9. Commit fdd4b56 has them read the flow's corrected copies.

Core tree insertion
~~~~~~~~~~~~~~~~~~~

The tree stage's own estimate (placement parasitics, clock wires at M5's
resistance) did not rank the routed trees. Each row is one placement, the
one of 944ca12, with the tree stage changed; the routed figure is the final
stage's clock report (both corners loaded, about 2 ps above ``make
clocks``).

========================================== ============ =====================================
Tree builder                               Tree stage   Routed
========================================== ============ =====================================
skew bound 50 ps, BUFx4 to BUFx16f         339.0 ps     355.0 ps
skew bound 50 ps, no BUFx4                 321.7 ps     stopped at global route, setup -56.9
skew bound 30 ps, no BUFx4                 330.9 ps     366.7 ps
skew bound 40 ps, no BUFx4 (4 threads)     330.3 ps     363.4 ps
skew bound 40 ps, BUFx4 to BUFx16f         333.7 ps     349.7 ps
========================================== ============ =====================================

The maximum is the tree stage's and the final stage's core_clk maximum at
SS. The rows without BUFx4 also ran earlier versions of the TX leaf
timing below (a lead nearest 20 ps, forwarded clock under 414 ps). The
stop at global route was on the pacer's candidate rows to the bank
addresses, after three repair rounds. Commit 64e191e bounds the skew at
40 ps and keeps BUFx4; its 8 thread build gave the same tree as the 4
thread one.

TX leaf
~~~~~~~

The TX leaf of each port took one step at a time along four cells and
stopped at the first lead under 42 ps. Commit 8d171bb tries twenty-three
delay chains of one to three buffers and keeps the one nearest 30 ps ahead
of the register mean with the forwarded clock under 410 ps at SS. On this
placement a second buffer after the BUFx2 adds 14 to 19 ps to the forwarded
clock, so both ports keep the one BUFx2: TX0 33.5 ps ahead with its clock
at 403.6 ps, TX1 38.1 ps and 403.3 ps, at the tree stage.

TX0 setup
~~~~~~~~~

The TX0 lanes kept 9.3 ps of setup at SS against the lane table's 10 ps
floor, as on 4daeda9 (9.6 ps). A smaller port buffer for the forwarded
clock than for its lanes delays the clock edge and not the lanes. Made in
the tree stage, it gained TX0 11 ps at global route, but that build's
global-route repair then missed core_clk setup by 29.0 ps after three
rounds (bank addresses again), so the change went to the ECO stage instead
(commit 961ec24): on the routed layout TX0 went from 9.3 to 12.2 ps of
setup at SS and its hold there from 47.0 to 43.5 ps. TX1 kept 13.6 ps and
its BUFx6f.

Scan chain trace
~~~~~~~~~~~~~~~~

On the layout of 4daeda9 ``make check-spares`` lost chain 17 after 26 flops,
while the scan shift simulation shifted it. Repair had put a CKINVDCx20 on
that scan net, which the trace did not follow. Commit 69729a9 follows
clock inverters too; on that layout the check then traces all 32 chains of
196 to 197 flops.

The layout of 961ec24
---------------------

``signoff run signoff/cdu.toml -j 8 --record`` on the layout of 961ec24
(``make gds`` at 8 threads) gives SIGNOFF PASS, 28 checks, in 14.6 minutes.
Its worst setup is +12.1 ps at SS (tx0_data[1] against its forwarded
clock), its worst hold +8.1 ps in shift mode at FF (scan_in[10] to an SI
pin), power 73.69 mW and IR drop 0.88%, both estimates. ``make own-checks``
on the same layout passes all 13 checks, among them:

================================ =========================================
Check                            Result
================================ =========================================
``make clocks``                  core_clk 347.6 ps and skew 59.1 ps at SS,
                                 tx0_clk 414.0 ps, tx1_clk 410.9 ps
``make lanes``                   TX setup 12.1 ps (TX0, SS), shift hold
                                 27.2 ps (TX1, FF)
``make targets``                 utilization 53.27%, SLVT 0.9%
``make check-spares``            48 groups, 32.6 um reach, 32 chains of
                                 196 to 197 flops
================================ =========================================

Sign-off's mutant 25 (bit 8 of the last core edge's events held at 1)
survives its twelve runs, as on 4daeda9.

A fresh clone of commit f587d23 (the records of this layout) rebuilt it
with ``make signoff`` to a final DEF equal, line for line, to the recorded
one, and passed in 49.5 minutes: SIGNOFF PASS, 29 checks, the record check
comparing the figures of runs/signoff.csv, and all 13 own checks.
