Views of revision 2, layer comparison and the untimed-endpoint case
====================================================================

Revision 2 is handed over with the same views as release 1.2, made by the
same rules. We built release 1.2 with ``make gds LAYOUT_THREADS=4
SYNTH_THREADS=4`` from a clean clone of commit c3219e8. Its final DEF has the
release SHA-256 (d6c37f1c...). The metal-only stage was not yet in that
commit, so a copy of the release 1.2 layout and of its synthesis stood in for
revision 2 in build/eco/pnr and build/eco/synth. The clone was later brought
to e881666, which adds the stage, without rebuilding release 1.2.

Views of revision 2
-------------------

The view scripts read their layout from build/pnr (flow/settings.tcl) and the
netlist proof reads its reference RTL from rtl/. Neither may change for
revision 2, so ``make eco-views`` and ``make eco-views-check``
(mk/eco_views.mk) run the rules of mk/views.mk in a tree of links,
build/eco/views_tree. Its build/pnr is the revision 2 layout, and its copied
folders (rtl, tests, scripts, constraints and the rest) are the patched
copy's. mk/views.mk now takes the layout folder, the synthesis netlist and
the sign-off tables as variables, and their defaults give release 1.2's
files. The revision 2 layout is named to the tree by its full path, for
which neither the flow nor the ECO stage has a rule, so make never rebuilds
it there. The netlist is proved against the patched RTL, guided by the
stages of the patched synthesis.

``make -n views views-check views-check-bad pins pins-check-bad
signoff-modes`` prints the same commands before and after the change, but
for the new step of views-check-bad below. ``make views views-check`` then
passed on release 1.2 with its release figures:

.. code-block:: text

    PASS func SS setup slack 12.6 ps on the hand-off views, 12.6 ps at sign-off, tolerance 5 ps
    PASS shift SS hold slack 18.8 ps on the hand-off views, 18.8 ps at sign-off, tolerance 5 ps
    VIEWS CHECK PASS: parasitics and constraints of 4 modes and corners
    every view read back

On the stand-in, ``make eco-views`` wrote the 13 views into build/eco/views.
The layout, abstract, netlist and the four timing models equal release 1.2's
byte for byte. The two SPEF and four SDC files differ only in the date line.
``make eco-views-check`` read back the layout and all four models (``VIEWS
CHECK PASS``), and the proof refused the stand-in's netlist, as it must,
since that netlist lacks the hold bit and the new ID: the proof ended with
exit status 1 and a difference at the output s_axi_rdata[0] (its lines are
in tools/README.rst, Log excerpts).

These two runs were made before e881666, when the revision 2 layout had no
rule of its own and the tree named it by its relative path. Once the stage
gave build/eco/pnr/final.def a rule, the tree's make would have run that rule
against its own build/pnr, so the layout is now brought up to date outside
the tree and named inside it by its full path. ``make -n`` in the tree then
lists the view and check commands alone, with no stage of the flow or of the
ECO.

The parasitics of revision 2 are held to its own sign-off figures in
runs/eco-signoff-modes.csv and runs/eco-signoff.csv. ``make
eco-signoff-modes`` writes the first from the report of the revision's
sign-off run, and the second is that run's record. Neither exists yet, so
that part of eco-views-check stops (``No rule to make target
'runs/eco-signoff-modes.csv'``, seen with ``make -n``).

``make eco-pins`` writes the pin list of revision 2 into build/eco/views and
fails unless its table equals doc/pins.rst. It passed on the stand-in and
refused a copy of the DEF with irq moved 0.576 um west:

.. code-block:: text

    < irq                output 1    north M5    (185.436, 110.388)   ...
    > irq                output 1    north M5    (184.860, 110.388)   ...
    the pin table of revision 2 differs from doc/pins.rst

Layer comparison
----------------

eco/gds_compare.py XORs every layer of the two GDS files through all levels of
cells and prints, for each layer, whether it differs, the polygons and area
of the XOR and the labels found in one file only. M1 to M7 and V1 to V6, as
the kit's layer map numbers them, may differ. Every other layer fails the
comparison: V0 and the layers that the cells draw below it (well, fin, gate,
gate cut, active, implants, local interconnect, threshold and boundary
layers), V7 to M9, the DEF's placement blockages (31/0) and the die area. A
file that can't be read fails as well.

``make eco-gds-compare`` wrote build/eco/views/layers.txt. On the stand-in it
reported 43 layers and no difference. ``make eco-gds-compare-bad`` builds
three copies of release 1.2 (tests/cases/eco_gds_moved.py) and passes only
when the first two are refused and the third accepted:

===================================== ====== =================================================
Copy                                  Result Lines
===================================== ====== =================================================
spare_axi_00_dff_0 moved by one site  FAIL   15 layers outside M1 to M7 differ: 1/0, 1/251,
                                             2/0, 3/251, 7/0, 10/0, 11/0, 12/0, 13/0, 16/0,
                                             17/0, 18/0, 88/0, 98/0, 100/0
first 4,096 bytes only                FAIL   can't read ... Unexpected end-of-file
one 0.024 x 2 um wire added on M3     PASS   43 layers, 1 differ, all of them on M1 to M7
                                             (30/0), 0.048 um2
===================================== ====== =================================================

Each comparison takes two to three minutes on one core.

Untimed endpoint of the constraint writer
-----------------------------------------

flow/views_sdc.tcl refuses constraints that leave an endpoint or register
untimed (check_endpoints_after_tree), but views-check-bad had no case for it.
We first stopped cfg_clk at the clock pin of ``u_regs.source_id[0]``, once
with ``set_sense -stop_propagation`` and once with ``set_case_analysis 0``.
The writer failed both times, but only on five endpoints behind the
register (bit 30 of the four queue write-data buses and the SI pin of
``u_regs.counter_clear[4]``, its successor in the chain). The timer still
counts the register's own pins as clocked, so its name never appeared, and a
case that named those endpoints would break with the next chain order.

The case kept is a netlist fault: tests/cases/views_def_unclocked.sed takes
the same clock pin off its cfg_clk leaf net in a copy of the final DEF. The
writer then runs in a folder whose build/pnr holds that copy, and it must
fail naming the register and write no file:

.. code-block:: text

    Warning: There are 97 unclocked register/latch pins.
      u_regs.source_id[0]$_DFFE_PP_/CLK
    FLOW FAIL: constraints leave 8 endpoints or registers untimed: u_regs.source_id[0]$_DFFE_PP_/CLK, ...

The check's own logic was not changed. ``make views-check-bad`` refused every
damaged view, the new one included.

Not run
-------

* The views and the layer comparison of the real revision 2 layout were not
  made. ``make eco-layout LAYOUT_THREADS=4 SYNTH_THREADS=4`` at e881666
  synthesized the patched copy and edited the layout (19 spare cells, 110
  nets), but its routing rounds left 4 and then 8 router markers, and we
  stopped it before the third round. Only the stand-in went through
  eco-views, eco-views-check, eco-pins and eco-gds-compare, and the
  parasitics part of eco-views-check was not run on it.
* eco-views-check-bad does not exist. The damaged cases run on release 1.2
  only.
* No sign-off was run for either revision.
