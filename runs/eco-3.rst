eco-3: revision 2's equivalence item
====================================

Revision 2's one open sign-off item, ``cdu_eco:equiv:registers`` in
signoff/pending, was tried again on the layout of the first candidate of
release 1.3 (commit 7ba085b, eco-2) with the sign-off command at version
1.6d. Three tries left it open; the fourth found its cause in the form of
the RTL patch. Each run below names how it was made.

The item
--------

Sign-off's equivalence check proves the final netlist register by register
against ``files.synth``, which for revision 2 is the patched copy's
synthesis (``build/eco/synth/cdu.v``). It leaves 33 bits of
``u_pacing_lane.level_s4`` undecided: their next state is the refill
multiply-add (37 bits, a sum of a 20 x 16 product in radix-4 digits), which
the layout keeps as release 1.2's synthesis built it (area 87.9 um2,
outputs at 1096.0 ps by synthesis's estimate) and which the patched
synthesis built anew (92.1 um2, 1060.1 ps). The proof stops at its conflict
limit on these cones. The pacing lane's text is the same in both revisions;
the RTL comparison proves 6,245 of 6,277 registers against the patched RTL
and leaves the same 32 multiply-add bits to its 64 random runs of 20,000
cycles, which find no difference (eco-2, sign-off run 3).

Tries
-----

1. More patience. A scratch copy of signoff/cdu_eco.toml with
   ``patience = 32``, run with ``--only equiv``: 29 of 6,277 registers
   undecided in 839 s, the same 29 as with patience 4 (831 s) and against
   33 with patience 1 (874 s). The proof's command line in the check's
   folder keeps its conflict limit of 50,000 at every patience, so more
   patience only lengthens its time-outs.

2. Synthesis guided by release 1.2's record of its operators
   (``make eco-synth-like``, build/eco/like/summary.txt). Release 1.2's
   synthesis, run again, gave its netlist byte for byte and a record of 34
   operators. The patched copy built with that record followed it for 29
   of the 34 (the summary's lines are in tools/README.rst, Log excerpts):

   ========================== ========== ============== ===============
   Multiply-add               Area (um2) Inputs at (ps) Outputs at (ps)
   ========================== ========== ============== ===============
   release 1.2                87.9       85.4           1096.0
   guided patched run         92.1       85.4           1060.1
   first candidate (7ba085b)  92.1       85.4           1060.1
   ========================== ========== ============== ===============

   The multiply-add is among the five operators that did not follow, and
   the guided netlist equals the revision's synthesis, so the sign-off
   proof would see the same pair of netlists. Two scratch runs, not kept in
   make, looked for the cause. With only the register change of the patch
   (CTRL[12] and the ID, without the gate ahead of the pacer), 30 of 34
   operators followed and the multiply-add came out as release 1.2's (87.9,
   1096.0 ps). With the record's entry for the multiply-add given the key
   that the patched run computed for it, it followed (30 of 34) and was
   still built at 92.1 and 1060.1 ps. The gate ahead of the pacer changes
   the synthesis's planning figures of the lane's arithmetic, though the
   lane's text is unchanged, and the build then takes the faster form.

3. The project's own proof of the hand-off netlist against the patched RTL
   (the job of ``make eco-views-check``, in a scratch folder), guided by
   both syntheses' stages and netlists, once in the job's own mode and once
   from a named reset of all four resets held 8 cycles: both ended without
   an answer, with 775 registers without a partner, the second when its
   search for a relation between the registers ran out of time at 959 s of
   its 1,200.

Release bars
------------

``signoff run signoff/cdu_eco.toml --release`` had not been run on revision
2, since a release run allows nothing open. It was run now on the working
copy's layout (final.def 9878f7f4..., the layout of 7ba085b) at commit
2a159b9, in its own output folder, in 17 minutes:

::

  ERROR equiv        5 of 6 items passed, 1021 s
          error registers: 33 of 6277 registers' next states are undecided: u_pacing_lane.level_s4[10], ...
  SIGNOFF FAIL cdu_eco (not signed off): 29 passed; failed: equiv; not applicable: antenna, rebuilt, levels, faults

Every release bar but equivalence passes; the equivalence item is the only
thing between revision 2 and a release that passes.

Cause and fix
-------------

4. Scratch syntheses of two partial forms of the patch, by the release's
   own script (not kept in make):

   ====================================================== ============ ===============
   Patched text                                           Multiply-add Outputs at (ps)
   ====================================================== ============ ===============
   register change only (CTRL[12] and the ID, no gate)    87.9 um2     1096.0
   gate on the pacer's four queue_space inputs (7ba085b)  92.1 um2     1060.1
   gate in the slot reservation product, in the pacer     87.9 um2     1096.0
   ====================================================== ============ ===============

   The pacing lane's text is the same in all three. Only the first form of
   the gate, at the pacer's inputs in the top level, made synthesis plan
   the lane's arithmetic anew. The layout gates the reservation products
   (doc/plan.rst, Revision 2, Logic), so the RTL patch now puts the gate
   there too: ``slot_reserved`` takes the inverted hold as one more factor.
   It computes the same, since queue_space has no other reader in the
   pacer. The synthesis of this form has 38,094 cells and meets its clock
   by its estimate, and ``signoff run`` on a scratch copy of the
   configuration that named it, ``--only equiv``, passed all 6 items in
   56 s against the layout of 7ba085b.

5. The revision rebuilt from the new patch (``make eco-src eco-synth
   eco-layout``): the stage reads only the patched synthesis's register
   record, which is unchanged, and final.def came out byte for byte the
   same (9878f7f4..., 20 minutes at eight threads).

6. Sign-off of the rebuilt revision (``signoff run signoff/cdu_eco.toml
   --record`` in the working copy at 91823b7, 16 minutes)::

     PASS  equiv        6 of 6 items passed, 383 s
     PASS  rtl          7 of 7 items passed, 627 s
     PASS  mutants      2 of 2 items passed, 568 s
     PASS  coverage     3 of 3 items passed, 245 s
     SIGNOFF PASS cdu_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

   Equivalence proved the next state of all 6,277 registers against the
   patched synthesis. The RTL comparison proved 6,245 and left the 32 bits
   of the multiply-add to its 64 random runs of 20,000 cycles, which found
   no difference, as in release 1.2's sign-off. Mutants: 30 of 30 and 20 of
   20 caught; coverage: 577 of 577 lines and 253 of 260 branches. The layout
   is unchanged, so slack, clocks, frozen and goals read as in eco-2, and
   of the recorded figures only synth_cells moved (38,069 to 38,074);
   runs/eco-signoff-modes.csv, written again from this report, is
   unchanged. signoff/pending is empty.

7. The revision's own checks (``make eco-own-checks``, 20 minutes): all
   passed, and each refused its damaged inputs: scan shift of all 32 chains
   (410 cycles), the four-state reset simulation of the patched RTL and of
   the layout netlist, the lane table (equal to the committed
   runs/lanes-eco.csv), the clock targets with the joined leaf, the cell
   targets, the spare check and the layout comparison. ``make
   eco-cone-check``, which stood in for the undecided registers, is
   retired with the item, since no register is left undecided for it.

8. The hand-off views' read-back (``make eco-views-check``). With the new
   synthesis as hints the proof of the hand-off netlist against the
   patched RTL still ended without an answer, with 775 registers without a
   partner: the multiply-add had not been its obstacle. The spare flop
   that holds the bit carries a spare's name, and the proof pairs
   registers by name or by behaviour; in a scratch copy of the netlist
   with that flop named as the register of the patched synthesis, the
   proof passed. The views check now makes that copy itself
   (eco/rename_instances.py, with the names taken from the stage report
   and the register record), and ``make eco-views-check`` passed in 7
   minutes: GDS, the abstract and the timing models of both modes at SS
   and FF, the netlist proof (equivalent, exit 0), and the parasitics and
   constraints, which gave sign-off's worst slack in each mode and corner.
   ``make eco-views-check-netlist-bad`` runs the same renamed proof on a
   copy whose irq port buffer is an inverter, and it found the difference
   at irq (exit 1).
