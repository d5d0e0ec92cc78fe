Release 1.3
===========

Release 1.3 is commit 7ba085b, tagged ``v1.3``. It carries release 1.2
unchanged and revision 2, the emission hold made as a metal-only change on
release 1.2's routed database (runs/eco-2.rst). A clean clone of that
commit, at eight threads, rebuilt both layouts and ran ``make signoff``,
which signs off each configuration and runs its own checks. Commits after
it change documents, records and the lane table that the own checks
regenerated from the same layout.

Runs
----

============================================== ======== ======================================
Run                                            Minutes  Verdict
============================================== ======== ======================================
``make gds`` (release 1.2, synthesis to GDS)   7        built, final.def SHA-256 d6c37f1c...,
                                                        as release 1.2
``make eco-layout`` (revision 2)               20       built, final.def SHA-256 9878f7f4...,
                                                        the layout of the record run
``make signoff``: both sign-off runs and       59       release 1.2 SIGNOFF PASS (29 checks,
both configurations' own checks                         record too); revision 2 SIGNOFF OPEN
                                                        (29 passed, equiv open); every own
                                                        check passed and refused its damaged
                                                        inputs
``signoff run signoff/cdu.toml --release``     16       SIGNOFF PASS, 29 checks, release bars
``signoff run signoff/cdu_eco.toml --release`` \-       not run in the clean clone: the
                                                        revision has one open item, and the
                                                        release bars allow none; run later
                                                        on the same layout (runs/eco-3.rst):
                                                        SIGNOFF FAIL, 29 passed, equivalence
                                                        the only failure
============================================== ======== ======================================

Release 1.2's sign-off ended::

    SIGNOFF PASS cdu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and revision 2's::

    SIGNOFF OPEN cdu_eco (not signed off): 29 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults

The one open item of revision 2 is the equivalence proof, which leaves 33
register bits of the pacing lane undecided (signoff/pending, 'tool:'); the
cone check that stands in passed::

    CONE CHECK PASS: 33 registers, cones of 70 to 828 cells, equal in both netlists

The revision's other own checks read::

    SCAN SHIFT PASS: 32 chains, 410 cycles
    RESET PASS: no control output unknown after reset     (patched RTL and layout netlist)
    spares: 22 used by the change, 890 unused
    cells: 0 added, 0 removed, 0 moved, 0 resized
    nets: 22 new, 192 existing with new wires, 214 in all
    clock and lane nets with new wires: none (the joined leaf clknet_leaf_9_cfg_clock included)

and the lane table that they regenerated equals the committed
runs/lanes-eco.csv.

Continuous integration ran ``bash .ci/run`` with an empty HOME in a fresh
clone of the same commit: 9 steps passed, none failed, in 17 minutes, the
revision's bench under its own configuration included.

Views
-----

Release 1.2's views are those of runs/release-1.2.rst, from the same
final.def, and were not built again in the clone. Revision 2's views were
built from its layout in the working tree (``make eco-views``, the same
final.def as the clone's) and read back with the mode table of the clone's
sign-off run (runs/eco-signoff-modes.csv). The GDS and the abstract and
timing models of both modes at SS and FF passed::

    VIEWS CHECK PASS: GDS
    VIEWS CHECK PASS: abstract and timing models

The proof of the revision's hand-off netlist against the patched RTL, with
the patched synthesis as hints, ended without an answer (exit status 2, no
relation between the registers found; its line is in tools/README.rst, Log
excerpts), because the layout keeps release 1.2's synthesis, which the patched
synthesis does not resemble closely enough to guide the search; it is
listed as open in the README, beside the sign-off equivalence item.

``make eco-gds-compare`` XORed the two GDS files layer by layer::

    GDS COMPARE PASS: 43 layers, 13 differ, all of them on M1 to M7 (19/0, 20/0, 21/0, 25/0,
    30/0, 35/0, 40/0, 45/0, 50/0, 55/0, 60/0, 65/0, 70/0)

The parasitics and constraints of the revision's views, timed in each mode
at SS and FF, gave sign-off's worst slacks (``make -k eco-views-check``,
which went on past the open netlist proof)::

    measured func at SS: worst setup 12.6 ps, worst hold 20.5 ps
    measured func at FF: worst setup 21.2 ps, worst hold 4.1 ps
    measured shift at SS: worst setup 733.0 ps, worst hold 14.8 ps
    VIEWS CHECK PASS: parasitics and constraints of 4 modes and corners
