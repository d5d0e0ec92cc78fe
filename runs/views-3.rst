Hand-off constraints for each corner
====================================

We built the layout with ``make gds LAYOUT_THREADS=4 SYNTH_THREADS=4`` from a
clean clone of commit 2bc2b73, whose flow and RTL are those of release 1.1.
The final DEF has the release's SHA-256 (7b8b19dd...), and our extraction of
it equals sign-off's SS.spef of the release run but for the date line. The
final stage's report gives core_clk setup +18.5 ps at SS and hold +8.9 ps at
FF, with both corners loaded, and the router left no DRC marker. We then ran
``make views views-check views-check-bad`` with the changes below. Writing
the four constraint files took about a minute each, and the checks with
their damaged cases 21 minutes.

Cause
-----

On release 1.1 the views read shift hold at SS as 33.6 ps against sign-off's
14.6 ps. The worst path starts at a scan_in port, whose delays count from the
register nearest the mean arrival of scan_clk. The hand-off shift
constraints (one file for both corners) named
``u_banks.banks[12].u_bank.u_macro/rclk``, and sign-off's own session at SS
named ``u_tx1.lane_data[3]$_DFF_P_/CLK``. The read-back check did not see the
difference, because it compared only the worst setup and hold over every mode
and corner with runs/signoff.csv, and those come from func mode.

Writing the files one corner a session was not enough on its own. In the
router the SS session still chose the register file's clock pin, alone or
with FF loaded. The helper that the constraints source gives the mean arrival
of scan_clk at SS as 420.9 ps in the router and 402.1 ps in OpenROAD, on the
same DEF, parasitics and constraints, and the router's session took the
register file's clock pin as the nearest to its figure. The registers (clock
pins) that each session chose:

====== ====== ================================== ==================================== ==================================
Mode   Corner Sign-off                           Router, one corner                   OpenROAD, one corner (now)
====== ====== ================================== ==================================== ==================================
func   SS     ``u_regs.profile[13].ceiling[1]``  ``u_regs.profile[5].ceiling[3]``     ``u_regs.profile[13].ceiling[1]``
func   FF     ``u_regs.profile[20].rate[1]``     ``u_regs.read_data[3]``              ``u_regs.profile[20].rate[1]``
shift  SS     ``u_tx1.lane_data[3]``             ``u_banks.banks[12]`` register file  ``u_tx0.lane_data[19]``
shift  FF     ``u_tx0.lane_data[2]``             ``u_tx0.lane_data[2]``               ``u_tx1.lane_data[18]``
====== ====== ================================== ==================================== ==================================

The functional files now name sign-off's registers. Reading the layout from
the odb in the router, or loading RVT first without named corners on one
thread in OpenROAD, did not change the shift SS choice. We did not find why the shift
choices among the TX lane registers differ from sign-off's.

Fix
---

* flow/views_sdc.tcl writes one file per mode and corner
  (cdu_func_SS.sdc, cdu_func_FF.sdc, cdu_shift_SS.sdc, cdu_shift_FF.sdc) in
  an OpenROAD session from the final DEF with that corner's libraries and
  parasitics alone. With one corner loaded the writer names no library in
  set_driving_cell. A file without a driving cell or without any
  ``-reference_pin`` fails.
* flow/views_model.tcl writes each model from the matching file, less its
  driving cell, instead of from the committed constraints.
* scripts/views_slack_compare.tcl compares every session's worst setup and
  hold with sign-off's figure for that mode and corner in
  runs/signoff-modes.csv, within the 5 ps as before. It fails on a session
  without a row, an unreadable row, or a table whose worst setup and hold are
  not exactly those of runs/signoff.csv.
* scripts/signoff_modes.py writes runs/signoff-modes.csv from a sign-off
  report (``make signoff-modes``, SIGNOFF_REPORT naming the report). It fails
  on a report that did not pass or lacks a setup or hold figure of a mode and
  corner. The committed table was written from the report of the release 1.1
  sign-off run.

Before and after
----------------

Worst slack on the hand-off netlist, parasitics and constraints, one session
each, in ps. The release 1.1 figures are the measured lines of
runs/release-1.1.rst, on the same DEF.

===== ====== ============ ============ ============ ============ ============ ============
Mode  Corner Setup 1.1    Hold 1.1     Setup now    Hold now     Setup        Hold
                                                                 sign-off     sign-off
===== ====== ============ ============ ============ ============ ============ ============
func  SS     13.3         34.6         13.3         34.6         13.3         34.6
func  FF     21.9         7.7          21.9         7.7          21.9         7.7
shift SS     779.6        33.6 (FAIL)  779.6        13.2         779.6        14.6
shift FF     854.5        7.7          854.5        6.3          854.5        7.7
===== ====== ============ ============ ============ ============ ============ ============

The check on the new files::

    PASS shift SS hold slack 13.2 ps on the hand-off views, 14.6 ps at sign-off, tolerance 5 ps
    PASS shift FF hold slack 6.3 ps on the hand-off views, 7.7 ps at sign-off, tolerance 5 ps
    VIEWS CHECK PASS: parasitics and constraints of 4 modes and corners

Shift hold now reads 1.4 ps below sign-off at both corners, so the views are
slightly pessimistic there. The overall worst hold of the views (6.3 ps) is
below runs/signoff.csv's 7.7 ps, which the old check would also have
accepted within its tolerance.

The models do not depend on the reference registers, since they relate
every port to its clock pin. We wrote the four models once more the release
1.1 way, from the committed constraints, and compared the files. The shift
models are the same but for the date, and the functional ones differ in 8
and 6 table values by less than 0.001 ps. The macro check still times
scan_in[31] at -316.2 ps at SS and -188.2 ps at FF, so the scan_in hold
requirement in doc/integration.rst stands.

Damaged cases
-------------

``make views-check-bad`` keeps its earlier cases and adds one:

=================================================== ================================================
Damaged view                                        Result
=================================================== ================================================
SS parasitics with R_UNIT read as kilohms           func SS setup -126,133.3 ps, refused
Shift constraints at SS written as release 1.1's    shift SS hold 33.6 ps against 14.6 ps, refused
were, in the router with both corners loaded
=================================================== ================================================

The second case is the old single-register form of the constraints, so it
shows that the comparison by mode and corner fails on the release 1.1 flow.
It is written by flow/views_sdc.tcl in the router with CORNERS="SS FF", and
the case fails if the file reads the same as the hand-off one. The table and
the generator were also fed damaged inputs by hand: a table without the func
SS row, with a changed FF hold figure, and with a broken row, a slack file of
a mode without a row, an empty folder, a report with its verdict set to FAIL
and one without a hold figure. Each was refused.

Not run
-------

* No sign-off run was made here. runs/signoff-modes.csv was written from the
  report of the release 1.1 sign-off run, on the same DEF.
* The views were not used at a real chip top, and no chip session applied the
  per-corner files as modes with one scene each.

The same change was run again in the clone of release 1.1 after its sign-off,
on the release layout: ``make views views-check views-check-bad`` on commit
9801708 passed in 12.5 minutes with the four slack lines above, and every
damaged view, the old single-register shift file among them, was refused.
