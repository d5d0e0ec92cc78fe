Release 2.0
===========

Release 2.0 is commit 0dcd6db, tagged ``v2.0``. It gates each register file
port clock by its own enable and carries revision 2 in the RTL
(doc/plan.rst, Gated register file clocks; runs/clock-gates-1.rst,
runs/power-1.rst). Commits after it change documents and records, and the
damage script of one view check (195b13e).

Its layout was built from a clean clone of that commit at eight threads,
with the limits and locked testbench copied beside it, and the same clone
ran ``make signoff``, the hand-off views and their read-back, the pin list
and the release bars, in one script that kept every exit status. The
clone's final.def equals the working copy's, and its git status at the end
showed only the damage script of the view checks that was replaced there
for the second run of ``make views-check-bad`` (committed as 195b13e).

Runs
----

=============================================== ======== ====== ========================================
Run                                             Minutes  Exit   Verdict
=============================================== ======== ====== ========================================
``make signoff``: synthesis to GDS, sign-off    68       0      final.def SHA-256 382f64af..., as the
and the project's own checks                                    working copy; SIGNOFF PASS, 29 checks,
                                                                record compared; every own check passed
                                                                and refused its damaged inputs
``make views views-check views-check-bad``      17       2      views built; every read-back passed
                                                                (netlist EQUIVALENT, slacks equal to
                                                                sign-off's); the bad cases stopped at
                                                                the damaged netlist, whose script named
                                                                release 1.2's irq buffer
``make pins pins-check-bad``                    0        0      doc/pins.rst written again, unchanged;
                                                                the damaged pin order refused
``make views-check-bad`` again, with the irq    9        2      every damaged view refused up to the
case of 195b13e                                                 shift constraints written with both
                                                                corners loaded, which the check passed
                                                                (hold 17.1 against 13.2 ps, tolerance
                                                                5 ps)
the last bad case (a register without a clock)  3        0      the constraint writer refused it
by its commands
``signoff run signoff/cdu.toml --release``      31       0      SIGNOFF PASS, 29 checks, release bars
=============================================== ======== ====== ========================================

The release run ended::

    SIGNOFF PASS cdu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.3 rebuilt from its tag
--------------------------------

A worktree of the tag v1.3 with an empty build folder, on this machine at
eight threads:

=============================================== ======== ====== ========================================
Run                                             Minutes  Exit   Verdict
=============================================== ======== ====== ========================================
``make gds`` (release 1.2)                      8        0      final.def SHA-256 d6c37f1c..., as
                                                                runs/release-1.3.rst
``make eco-layout`` (revision 2)                44       0      final.def SHA-256 9878f7f4..., as
                                                                runs/release-1.3.rst
``signoff run signoff/cdu.toml --only power``   \-       0      power_mw 176.99, as recorded
=============================================== ======== ====== ========================================

Sign-off of the older tags was not run again: ``signoff run`` compares
today's lock, whose testbench is revision 2's, so the trees of v1.0 to v1.3
fail its lock check by design. Their own release records stand.

Continuous integration
----------------------

A fresh clone of commit 1bb7601 (the same design as 0dcd6db) ran ``bash
.ci/run`` with an empty HOME and a bare PATH::

    PASS model 15
    PASS flow 211
    PASS reset 12
    PASS equivalence 42
    PASS compare 312
    PASS floorplan 201
    PASS function 446
    PASS early 476
    all steps ended after 687 s
    8 passed, 0 failed

All steps ended after 687 s (11.5 minutes), with the flow of the clean clone above
running on the same machine at eight threads beside it. A second fresh
clone, of a3fcd7d (the same design and CI), ran alone on the machine and
passed 8 of 8 in 702 s: model 16, flow 169, reset 5, equivalence 23,
compare 295, floorplan 191, function 419 and early 533 s. The critical path
is the flow to global placement and the early sign-off after it, most of
which is one timing session. The slower machine of runs/release-1.3.rst,
where every run took about twice as long, was not available, so the
20-minute bound there is not shown, and at twice 702 s it would be missed.

Not checked
-----------

- ``make views-check-bad`` did not pass: on this layout its copy of the
  shift constraints written at SS with both corners loaded reads 17.1 ps
  of shift hold against sign-off's 13.2 ps, within the check's 5 ps
  tolerance, so the check passed that damaged copy. It stays in as a
  listed miss; a stronger damage for this case is open.

- DRC ran on 48 of the die's 240 windows, as the sign-off command draws
  them, and the register files are black boxes in DRC and LVS.
- Power and IR drop rest on the register files' typical-only views and the
  stated macro powers, and are estimates.
