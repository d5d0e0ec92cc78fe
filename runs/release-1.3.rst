Release 1.3
===========

Release 1.3 is commit 9281d40, tagged ``v1.3``. It carries release 1.2
unchanged and revision 2, the emission hold made as a metal-only change on
release 1.2's routed database (runs/eco-2.rst, runs/eco-3.rst). Commits
after it change documents and records only.

Its first candidate, 7ba085b (tagged ``v1.3-rc1``), was signed off as OPEN:
sign-off's equivalence proof left 33 register bits of the pacing lane
undecided, and the proof of the revision's hand-off netlist ended without
an answer. 91823b7 moved the hold's gate in the RTL patch into the slot
reservation product, where the layout gates it, and 9281d40 lets the
netlist proof name the hold flop as its register (runs/eco-3.rst). The
layouts of both revisions are the same, byte for byte, as the first
candidate's.

Runs
----

A clean clone of 9281d40, on a machine set up anew and with ../build as its
build folder, ran every step below in one script at eight threads, one
after the other, and kept each step's exit status. Continuous integration
and the bench builds of runs/eco-bench-2.rst ran beside the first two
steps, which is why they took longer than before.

============================================== ======== ====== ======================================
Run                                            Minutes  Exit   Verdict
============================================== ======== ====== ======================================
``make gds`` (release 1.2, synthesis to GDS)   14       0      built, final.def SHA-256 d6c37f1c...,
                                                               as release 1.2
``make eco-layout`` (revision 2)               41       0      built, final.def SHA-256 9878f7f4...,
                                                               as the first candidate
``make signoff``: both sign-off runs and       117      0      release 1.2 SIGNOFF PASS (29 checks);
both configurations' own checks                                revision 2 SIGNOFF PASS (30 checks);
                                                               every own check passed and refused
                                                               its damaged inputs
``signoff run signoff/cdu.toml --release``     29       0      SIGNOFF PASS, 29 checks, release bars
``signoff run signoff/cdu_eco.toml --release`` 27       0      SIGNOFF PASS, 30 checks, release bars
``make eco-views`` and its checks: views       34       0      views built and read back, netlist
check, netlist-bad, gds-compare, pins                          proved, damaged netlist refused, GDS
                                                               compared by layer, pin table equal
============================================== ======== ====== ======================================

The clone's git status was clean after the last step: the lane and spare
tables that the own checks write equal the committed ones. The sign-off
runs of ``make signoff`` ended::

    SIGNOFF PASS cdu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS cdu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

An earlier clean clone of 91823b7, on the machine before, gave the same
verdicts and final.def files (``make signoff`` in 62 minutes, its exit
status not kept, since the script that ran it was stopped to move the
clone to 9281d40), and the two release runs passed there at 9281d40 too.

Equivalence proved all 6,277 registers of revision 2 against its
synthesis, the RTL comparison proved 6,245 and left the 32 bits of
the pacing lane's multiply-add to its random runs, as for release 1.2, and
frozen, goals and record passed. The revision's own checks read::

    SCAN SHIFT PASS: 32 chains, 410 cycles
    RESET PASS: no control output unknown after reset     (patched RTL and layout netlist)
    spares: 22 used by the change, 890 unused
    cells: 0 added, 0 removed, 0 moved, 0 resized
    nets: 22 new, 192 existing with new wires, 214 in all
    clock and lane nets with new wires: none (the joined leaf clknet_leaf_9_cfg_clock included)

and the lane tables that they regenerated equal the committed ones.
signoff/pending is empty.

Continuous integration ran ``bash .ci/run`` with an empty HOME in a fresh
clone of 9281d40 on the machine before: 9 steps passed, none failed, in 12
minutes, the revision's bench under its own configuration included (and in
a fresh clone of 91823b7: 9 passed, 13 minutes). On the new machine, a
fresh clone of 8152e6a (records and the mutant script of
runs/eco-bench-2.rst after 9281d40) passed 9 of 9 in 23 minutes with
nothing else running (the bench 359 s, the early sign-off 438 s, the model
comparison 194 s, the rest 393 s). That is about twice the time of the same
run on the machine before, as the sign-off runs above took about twice as
long as there (release 1.2's release run 29 minutes against 16). The CI
bound of 20 minutes was met on the machine before and is not met on this
one; ``make check`` runs its nine steps one after the other.

Views
-----

Release 1.2's views are those of runs/release-1.2.rst, from the same
final.def, and were not built again. Revision 2's views were built in the
clone from its layout (``make eco-views``) and read back with the
committed mode table (runs/eco-signoff-modes.csv). The GDS, the abstract
and the timing models of both modes at SS and FF passed, and the proof's
copy of the hand-off netlist, with the hold flop named as its register,
was proved equal to the patched RTL (exit status 0; the line is in
tools/README.rst, Log excerpts)::

    proof's copy: spare_axi_02_dff_1 named u_regs.emission_hold$_DFFE_PP_
    VIEWS CHECK PASS: GDS
    VIEWS CHECK PASS: abstract and timing models

The same renamed proof found the difference in a copy whose irq port
buffer is an inverter (exit status 1). The parasitics and constraints gave
sign-off's worst slack in each mode and corner::

    measured func at SS: worst setup 12.6 ps, worst hold 20.5 ps
    measured func at FF: worst setup 21.2 ps, worst hold 4.1 ps
    measured shift at SS: worst setup 733.0 ps, worst hold 14.8 ps
    measured shift at FF: worst setup 831.1 ps, worst hold 7.3 ps
    VIEWS CHECK PASS: parasitics and constraints of 4 modes and corners

``make eco-gds-compare`` XORed the two GDS files layer by layer, and the
revision's pin table equals doc/pins.rst::

    GDS COMPARE PASS: 43 layers, 13 differ, all of them on M1 to M7 (19/0, 20/0, 21/0, 25/0,
    30/0, 35/0, 40/0, 45/0, 50/0, 55/0, 60/0, 65/0, 70/0)
    pin table of revision 2 equal to doc/pins.rst
