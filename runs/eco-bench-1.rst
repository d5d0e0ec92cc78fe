Revision 2 bench: the emission hold, its stop and resume cycles, and the resets
===============================================================================

Revision 2 adds CTRL[12] EMIT_HOLD and ID 0x43445502 (eco/rtl.patch). The
bench, the reference model, its tests and the model comparison learn the hold
in eco/bench.patch, which make applies after the RTL patch to the copy in
build/eco/src (``make eco-src``). The frozen tree is unchanged. The base is
commit c3219e8.

Runs
----

The sign-off command takes at most twelve bench runs. With a thirteenth,
``--only design`` failed with ``fail bench/runs: 13 runs (at most 12)``. The
new run hold therefore contains the whole of reset_cfg and takes its place in
the revision's list, and reset_core and registers are extended.

========== ================================================================ =====================================
Run        What it does with the hold                                       Covers
========== ================================================================ =====================================
hold       full traffic, EMIT_HOLD set, queues drained, 800 held cycles,    stop and resume cycles, arrivals
           cleared by a write, set again, then the reset_cfg sequence       counted, no credit lost, E2 (cfg
           (cfg_rst_n alone in mid-traffic, a write and a read in the first reset alone while the bit is 1,
           cfg cycle after it); every TX cell held to tb/hold_cells.hex     cell by cell against the model)
reset_core EMIT_HOLD set 100 cycles before a mid-traffic core reset; it     core reset alone while the bit is
           must read 1 after, nothing leaves for 800 cycles after the bank  1, STATUS read in the first cycle
           clear while arrivals are counted, then a clearing write          after it
registers  ID 0x43445502, CTRL under mask 0x1FFF, bit 12 ignored on byte    register map of revision 2
           lane 0, set and cleared on byte lane 1
========== ================================================================ =====================================

E1 (scan of the hold flop) and E3 (the route of the hold net) are layout
findings that no RTL bench can reach.

The bound
---------

doc/interface.rst (Emission hold) derives the cycles from the pipeline. The
bit changes at the cfg_clk edge at which bvalid rises, cycle 0, and the slot
reservation at S1 reads it directly. The last operation that emits was
picked in cycle -2 and writes its cell at S5 in cycle 3. After a clearing
write the first emission is at S5 in cycle 4.

The model applies each change at exactly these cycles, and the hold run's
6,173 TX cells then equal the bench's in order and cycle. Moving the changes
one cycle in the model breaks both the comparison and the bench::

  hold -1 cycle: COMPARE FAIL 6173 cells in 1 runs
  hold 1 cycle: COMPARE FAIL 6173 cells in 1 runs
  ERROR 1704.470 ns: TX0 cell 758 is 437644d5000000c2, the model sends 9cc644c2c00000e6
  ERROR 1704.470 ns: TX1 cell 754 is 599e44c980000028, the model sends 923a44c840000083

At the pins, the first cell after each clear (the write, the cfg reset, and
the write after the core reset) left 7.0 cycles after cycle 0's edge.

The first comparison of the hold run failed at the cfg reset, because the
model gave a new SRC_ID to an operation at S4, and the RTL builds the cell
from SRC_ID at S5. The model's profile and SRC_ID changes now take the same
convention as the hold (seen from the cycle that the write's edge starts, at
S2 and S5). The seven runs of bench-compare give the same cells as before.

Mutants and coverage
--------------------

``signoff run signoff/cdu_eco.toml --only lock,design,bench,mutants,coverage
-j 4`` gave SIGNOFF PARTIAL in 2 min 49 s::

  PASS  bench        19 of 19 items passed, 66 s
  PASS  coverage     3 of 3 items passed, 67 s
  PASS  mutants      2 of 2 items passed, 167 s

=================== ========================= ========================= ====================
Design              Mutants, all modules      Mutants, control logic    Lines, branches
=================== ========================= ========================= ====================
release 1.2         30 of 30                  20 of 20                  575 of 575, 253 of 260
revision 2 (this)   30 of 30                  20 of 20                  577 of 577, 253 of 260
=================== ========================= ========================= ====================

The release 1.2 figures are those of runs/verif-2.rst. signoff/pending is
empty and there is no tb/pending, so release 1.2 had no survivor, and
revision 2 has none. Seven branches are not taken, as in release 1.2: the
else arms of two AXI handshakes, the scan clock select and four saturation
arms.

The draw held one mutant of the new logic, the inverted hold in cdu.v
(mutant 8), which hot_queue caught. Seven mutants of the new logic were
therefore also run by hand, on a copy of the patched RTL that selects each
one by a plusarg (a local copy, not committed):

============================================= ========================================= ================
Mutant                                        First failure                             Runs that fail
============================================= ========================================= ================
bit not reset by the cfg reset                hold: TX1 cell 1519 differs from model    hold
bit written on byte lane 0                    registers: CTRL byte 0 reads 000010bc     registers
read-back of bit 12 lost                      hold: CTRL with EMIT_HOLD reads 00000913  all three
hold not applied to the pacer                 hold: TX0 cell 758 differs from model     hold, reset_core
hold on the TX0 request queue only            hold: TX1 cell 754 differs from model     hold, reset_core
hold one core cycle late (core-side register) hold: TX1 cell 754 differs from model     hold
bit taken from wdata[11]                      hold: CTRL before the hold reads 00001913 all three
============================================= ========================================= ================

Only the cell comparison catches the late hold, which is why the expected
cells of the hold run are part of the sign-off bench.

These runs were made on the first form of the RTL patch, which gated the
pacer's four queue_space inputs in the top level. The patch now puts the
hold into the slot reservation product inside the pacer, where the layout
gates it (runs/eco-3.rst); the function is the same, and the sign-off runs
of runs/eco-3.rst repeat the bench, mutants and coverage on the new form.
The mutants by hand above were run again on the present form by a
script (runs/eco-bench-2.rst).

Other checks
------------

* ``make eco-bench-compare``: COMPARE PASS, 43,227 cells in eight runs (the
  seven of bench-compare and hold). It fails with ``--scan-every-cycle``, on
  the one_bank log without its first TX1 cell, and on hold with every change
  of the bit one cycle early or late.
* ``make eco-bench-cells-check``: fresh files for hold and one_bank equal the
  copy's, hold passes with its file (6,173 cells), and fails with cell 3,000
  two cycles late and with the files of the shifted model.
* ``python3 -m pytest tests/model`` in the copy: 90 passed, 2 expected
  failures. Six of the eight new hold tests fail on a model that ignores the
  hold, and two on one that applies it a cycle late.
* ``make ci-eco``: PARTIAL in about one minute, and FAIL (exit 2) with the
  bench patch left out, where registers and reset_cfg read the new ID.

Not run
-------

* Gate-level simulation of revision 2, mutants with another draw, and the
  wrap run.
* A whole ``make check``. Only its new step ci-eco was run.
* Cells of reset_core are checked by class, as in release 1.2, since the
  model has no core reset.
