Revision 2 bench: mutants of the new logic on the patch's present form
=======================================================================

Commit 7654057. runs/eco-bench-1.rst ran seven mutants of the new logic by
hand, on a local copy of the first form of the RTL patch, which gated the
pacer's queue_space inputs in the top level. The patch now puts the hold
into the slot reservation product inside the pacer (runs/eco-3.rst), and
those runs were not repeated until this record.

The check
---------

``make eco-hand-mutants`` runs ``eco/hand_mutants.py`` on the patched copy
in build/eco/src. Each mutant is a copy of the patched RTL with one or two
exact text edits; the script builds each copy's bench (``make
eco-bench-verilate``, two builds side by side at four threads), runs 13 of
the bench's runs on it, and requires each mutant to fail at least one run.
The unchanged copy runs first and must pass all 13. An edit whose text is
not found exactly once, a failed build, a run without exactly one verdict
line or a run over ten minutes ends the check undecided (exit 2), never a
pass. The wrap run is left out: it takes about 150 s a mutant and does not
reach the new logic.

Results
-------

``make eco-hand-mutants ECO_BENCH_THREADS=4``: HAND MUTANTS PASS, 10 of 10
killed, 20 minutes.

============== ============================================ ================================================
Mutant         Runs that fail                               First failure
============== ============================================ ================================================
reset_lost     hold                                         hold: TX1 cell 1519 differs from the model's
byte_lane0     registers                                    registers: CTRL byte 0 write reads 000010bc
wrong_bit      hold, registers, reset_core, reset_rx0,      hold: CTRL before the hold reads 00001913
               reset_rx1
readback_lost  hold, registers, reset_core                  hold: CTRL with EMIT_HOLD reads 00000913
old_id         hold, registers, reset_cfg                   hold: ID reads 43445501
cfg_late       hold                                         hold: TX1 cell 754 differs from the model's
not_applied    hold, reset_core                             hold: TX0 cell 758 differs from the model's
inverted       all 13                                       hold: TX0 cell 0 differs from the model's
port0_only     hold, reset_core                             hold: TX1 cell 754 differs from the model's
core_late      hold                                         hold: TX1 cell 754 differs from the model's
============== ============================================ ================================================

The mutants: the bit not reset by the cfg reset; written on byte lane 0;
taken from wdata[11]; left out of CTRL's read-back; the ID left at
revision 1's value; the hold delayed by one cfg_clk register before it
leaves the register block; not applied at the slot reservation; inverted
there; applied to TX0's slots only; delayed by one core_clk register in the
pacer. The seven of runs/eco-bench-1.rst are among them, with "hold on the
TX0 request queue only" now "TX0's slots only", since the gate sits in the
product of both queues of a port. Each fails at the same first line as on
the first form, and only the cell comparison of the hold run catches the
two delayed forms, as before.

The failing case: ``make eco-hand-mutants-bad`` adds a mutant that writes
the hold with brackets, ``~(emit_hold)``, which changes no behaviour. It
survives all 13 runs, the check ends HAND MUTANTS FAIL (exit 1), and the
target passes only on that exit. A first try of that target ran the bench
builds of two copies side by side through ``eco-bench-build``, whose
rebuild of the patched copy raced; the check ended undecided (exit 2), and
the builds now go through ``eco-bench-verilate``, which builds from the
copy as it stands.

Not run
-------

* The wrap run, on any mutant.
* The check is not part of ``make check`` or ``make signoff``: its 11
  bench builds take about 20 minutes, which the CI bound of 20 minutes does
  not leave room for. Sign-off's own mutants and coverage of the patched
  design run in ``signoff run signoff/cdu_eco.toml`` (runs/eco-3.rst).
