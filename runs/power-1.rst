Power of release 2.0
====================

Release 1.3's sign-off gave 176.99 mW on the workload run at TT, of which
114.3 mW was the internal power of the 40 register file clock pins, which
toggled in every cycle. Release 2.0 gates each pin by its port's enable
(doc/plan.rst, Gated register file clocks). All figures here are estimates:
the register files have typical-only views, and the limits add a stated
2.5 mW for each bank and 1.5 mW for each queue macro.

Runs
----

- Release 2.0: ``signoff run signoff/cdu.toml --record`` on the layout of
  commit ded1050 (final.def 382f64af...), power check::

      PASS  power        6 of 6 items passed
      total: 73.44 mW on the run test=workload, mode func, corner TT
      annotated: 100 % (at least 95), of 213328 pins

- Release 1.2: the layout rebuilt from the tag v1.3 (``make gds``, final.def
  d6c37f1c..., as runs/release-1.3.rst), and ``signoff run
  signoff/cdu.toml --only power`` in that tree::

      figures: power_mw=176.99

- ``scripts/power_breakdown.py`` split each run's power/instances.tsv by
  part into runs/power-2.0.csv and required the parts to add up to
  sign-off's total. Given 170.0 mW as release 1.2's total, it refused with
  ``FAIL release-1.2: the parts add up to 176.990 mW, sign-off gives
  170.000 mW`` (exit 1).
- ``make edge-check`` counted the edges at each macro clock pin in the
  twelve sign-off runs on the RTL (runs/clock-edges-2.0.txt).

Breakdown
---------

In mW, from runs/power-2.0.csv. Dynamic power (internal and switching) is
split by part, and the leakage of every instance, macros included, forms
its own row. Clock cells are the tree buffers, the hand-placed leaves and
every clock gate.

======================== =========== =========== ========
Part                     Release 1.2 Release 2.0 Change
======================== =========== =========== ========
bank macros              91.568      11.304      -80.264
queue macros             22.868      0.374       -22.494
stated macro power       46.000      46.000      0
clock cells              3.722       3.004       -0.718
sequential cells         5.745       5.753       +0.008
combinational cells      4.441       4.359       -0.082
leakage                  2.646       2.646       0
total                    176.990     73.440      -103.550
======================== =========== =========== ========

The register files' own dynamic power fell from 114.4 to 11.7 mW, close to
the 11.56 mW that the edge counts give at 2.858 mW for a pin that runs in
every cycle. The clock cells lost 0.72 mW: the 40 gated nets below the
gates toggle only with their enables, which outweighs the gates' own clock
pins. The goal of 95 mW (signoff/cdu.toml) passes with 21.6 mW to spare.

Activity
--------

Active fraction is edges over core cycles in the workload run (14,028
cycles); runs/clock-edges-2.0.txt lists every pin with its totals over all
twelve runs. No pin missed an edge on an enabled access or had an edge
without an enable in any run.

=================== ================= ============== =====================
Pins                Active fraction   Active pins a  Pins
                                      cycle
=================== ================= ============== =====================
bank read (16)      0.1176 to 0.1180  1.884          every bank
bank write (16)     0.1268 to 0.1272  2.031          every bank
queue read          0.0346 / 0.0302   0.065          queue 0 / queue 1
                    / 0 / 0                          / 2 / 3
queue write         0.0346 / 0.0302   0.065          queue 0 / queue 1
                    / 0 / 0                          / 2 / 3
=================== ================= ============== =====================

Queues 2 and 3, TX1's, are never written under the workload, and queues 0
and 1 about one cycle in thirty, where the plan assumed one in four. The
bank write pins include the 128-cycle bank clear after reset.

Not checked
-----------

- The edge counts come from the RTL; sign-off's power counts the activity
  of the final netlist in its own gate-level run without cell delays, so
  glitch power is left out.
- Release 1.2's breakdown comes from a rebuild of its layout, whose final
  DEF matched the recorded one, and from a sign-off run of the power check
  alone in that tree.
