Pacer mutants against the model's cells, the refresh walk and a bank gap
========================================================================

Five pacer mutants had survived the sign-off bench: one in the round-robin
mask and four in the refresh logic. Each is now caught, by a bank-share turn
with an empty bank, by a check of the bucket across the refresh walk, and by
comparing every TX cell of the one_bank run with the reference model in order
and cycle. The RTL is unchanged (base commit a6e6f14). The bench, the model's
record of its refreshes, a model test, a generator and its make targets
changed.

Mutants
-------

========= ==================================================== ============
Mutant    Change                                               Caught in
========= ==================================================== ============
26 (all)  the round-robin mask after a candidate pick keeps    one_dest
          bank 15 only after a pick in bank 14
27 (all)  a refresh is forced 2,039 cycles after it falls due  one_bank
          instead of 2,047
100       a forced refresh in the arrival's bank is taken      one_bank
(control) while a FIFO holds more than four entries
101       a refresh pick in bank 14 selects no bank, so the    registers
(control) refresh reads no entry
105       an idle refresh ignores the arrival and is taken     one_bank
(control) beside its fusion
========= ==================================================== ============

The first failing line of each, from the sign-off mutant runs::

  26   ERROR 9767.054 ns: bank 12 got 89 emissions against a mean of 95.7 for its group
  27   ERROR 7880.467 ns: TX0 cell 2255 is 964c000380000039, the model sends 8a0c00034000008e
  100  ERROR 9804.230 ns: TX1 cell 3414 is 480c000100000052, the model sends 81cc00030000001e
  101  ERROR 29120.927 ns: dest 14 emitted 24 credits in 172.0 cycles, bucket bound 17.38
  105  ERROR 7882.349 ns: TX0 cell 2256 is 580c0003800000a6, the model sends 51cc000180000025

Mutant 26 does not touch bit 14 of the mask, as the last record assumed. The
mutated term is the running OR after bank 14, so bit 15 of the mask after a
candidate pick is set only when the pick was in bank 14. Four neighbouring
banks that all hold candidates never show it, since the round robin reaches
bank 15 from bank 14. The one_dest run now gives each group of four banks a
second turn with its third bank empty, and requires every bank within 5% of
the group's mean (it was 20%). Without the mutant the banks get 83 to 85
emissions with four banks waiting and 96 or 97 with three. The mutant gives
banks 12, 13 and 15 from 89 to 107.

Mutants 27, 100 and 105 change only when a refresh is taken. A refresh of a
destination without credits emits nothing, so the pins show it only through
the pick slot that it takes, and only where no idle cycle or flight serves it
first. The one_bank run now ends with two phases of full-rate traffic:

* Phase 2 spreads cells over destinations above row 7 and below profile 31,
  from 60 cycles before the third refresh falls due. Every arrival fuses and
  no bank holds a candidate, so the refresh is forced 2,047 cycles later,
  outside the arrival's bank. Mutant 105 takes it as an idle refresh beside
  a fusion when it falls due, and mutant 27 forces it eight cycles early.
* Phase 3 streams one bank, the bank of the fourth refresh, above its row.
  The links run 2% fast for 380 cycles before the refresh is forced, so the
  RX FIFOs hold six entries, and 2% slow from 150 cycles after. The design
  holds the forced refresh for 211 cycles until the FIFOs hold four, while
  the arrivals go on. Mutant 100 takes it at once.

The first version of phase 3 streamed counts of up to 255 with no slack on the
TX ports. Queues filled, counts passed 1023, and the run failed on its own
(SATURATED 572, 161 destinations short of their credits). Counts of 1 to 15
keep every destination's backlog in one cell.

Mutant 101 shows only when a refresh falls in bank 14, which the walk reaches
at its 15th refresh, 30,720 cycles after core_ready. The registers run now
waits for it. Destinations 6 to 14 each get 12 credits 120 cycles before
their refresh falls due, on a ceiling of 12 and 1/32 token per cycle, and 12
more 40 cycles after. The design emits 12, then 5 in a cell 160 cycles
later, then one credit every 32 cycles. The mutant's refresh reads a zero
entry, whose last_time of 0 refills the bucket to its ceiling, and it emits 12
twice.

Expected cells
--------------

``tb/one_bank_cells.hex`` holds the model's 7,202 TX cells of the one_bank run
(3,535 on TX0, 3,667 on TX1) with their TX take in core time. The bench
compares every cell and requires the same offset from the model for all of
them (7 core cycles from the reset release, which is the comparison's 3
cycles from core time 0). ``scripts/expected_cells.py`` writes the file from a
trace of the run. It fails unless the model's run holds a refresh forced
outside the arrival's bank and one held for FIFO room, and it was seen to
fail on the former one_bank trace (``no refresh forced in the run;
refreshes were idle``). The model's refreshes in the run:

============= ========== =============================
Core cycle    Dest       Served
============= ========== =============================
2,262         0          idle
4,224         1          idle
8,319         2          forced
10,578        3          held for FIFO room (from 10,367)
============= ========== =============================

The bench must read the same stimulus from a netlist that reseeds
``$urandom``, so every random choice of the bench now comes from its own
generator. This changed the stimulus of every run, and latency_cycles moved
from 14.37 to 14.51 with the new phases.

``make bench-cells-check`` rewrote the file and found it equal, passed the run
with it, and failed the run on a copy in which cell 3,000 leaves two cycles
late::

  ERROR 6329.409 ns: TX1 cell 1568 (4da0000740000036) left 5 cycles after the model's take at 6687, not 7

A missing file, one with a cell line removed and one with a line added each
failed the run (``no expected cells read``, ``entry 7202 of 7202
unreadable``, ``holds more than its 7202 cells``).

Results
-------

========================= ============================ ===========================
Run                       All modules                  Control logic
========================= ============================ ===========================
before (a6e6f14)          28 of 30 (26, 27 left)       17 of 20 (100, 101, 105 left)
after (this change)       30 of 30                     20 of 20
========================= ============================ ===========================

Both rows come from ``signoff run signoff/cdu.toml --only mutants -j 4``
(219 s before, 126 s after). While the tests were written, each of the five
was also run by hand with the new bench built on the sign-off command's
mutated design. With no mutant selected, one_bank passed there from random
starts too (``+verilator+rand+reset+2``, seeds 3, 7 and 11).

* ``--only design,bench``: 14 of 14 and 19 of 19 items pass (43 s). The twelve
  runs take 2.3 s of processor time, one_bank 11,507 core cycles and
  registers 31,685. The change was then moved onto 0e953bf, which changes no
  RTL, bench or model file, and the same items passed there again (40 s).
* ``--only coverage``: pass, 575 of 575 lines and 253 of 260 branches
  (97.3%), the figures of the last sign-off records.
* ``make bench-compare``: 37,054 cells in seven runs equal to the model, with
  the forced refreshes of one_bank among them. It fails with
  ``--scan-every-cycle`` and on the one_bank log without its first TX1 cell.
* ``python3 -m pytest -q tests/model``: 82 passed, 2 expected failures. The
  new ``test_forced_refresh_in_arrival_bank_waits_for_fifo_room`` failed with
  the model's FIFO condition forced true.

Not run or not covered
----------------------

* Gate-level simulation of the new runs on the synthesized netlist. The
  expected cells assume that it repeats the RTL's cycles, which holds for a
  netlist with zero delay if the crossing and TX phase do not move.
* The wrap run (``make bench-wrap``).
* The expected cells compare one_bank only, against a model that the
  comparison also relies on. Other runs are held to the model by
  ``make bench-compare`` alone.
* The FIFO levels of phase 3 follow from the link speeds and from the merge
  stage's reads, which steals also take, so a change of the pacer's timing
  can move them. The generator then fails, rather than writing cells for a
  run without the held refresh.
