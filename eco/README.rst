Revision 2 as a metal-only change
=================================

Release 1.3 built revision 2 (CTRL[12] EMIT_HOLD and ID 0x43445502) as a
metal-only change of the routed database of release 1.2. These are its
patches to a copy of the tree, its layout edit, its checks and its sign-off
configuration. Since release 2.0 the revision is part of the RTL and the
block is laid out from it, so nothing here is built, checked or called by
make or CI in this tree.

The files run at commit 9281d40 (tag v1.3), where they stand at other
paths: ``mk/`` held the four make includes of ``eco/mk/``, ``signoff/`` held
``cdu_eco.toml`` and ``scripts/`` held ``eco_design.py``. There,
``make eco-layout`` builds the changed database and ``signoff run
signoff/cdu_eco.toml`` signs it off. The run records are runs/eco-1.rst to
runs/eco-3.rst and runs/release-1.3.rst.
