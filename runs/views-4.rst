Reference registers of the shift constraints
============================================

We built the layout with ``make gds LAYOUT_THREADS=4 SYNTH_THREADS=4`` from a
clean clone of commit a94a020. The final DEF has the release 1.1 SHA-256
(7b8b19dd...), the final stage's report gives core_clk setup +18.5 ps at SS
and hold +8.9 ps at FF, and the router left no DRC marker. On that layout
``signoff run signoff/cdu.toml --only timing`` passed all eight of its timing
checks and named the same reference registers as the release run. We then
ran ``make views views-check views-check-bad`` with the change below, in
15 minutes.

Cause
-----

The hand-off shift files named ``u_tx0.lane_data[19]`` at SS and
``u_tx1.lane_data[18]`` at FF, where sign-off names ``u_tx1.lane_data[3]`` and
``u_tx0.lane_data[2]``. This is not a near tie. The writer's session counted
4,233 registers into the mean arrival of scan_clk, and sign-off's counted
6,281. The 2,048 missing ones are the pacer's pending flags, which sit behind
the 16 clock gates (``u_pacer.pending[*].u_flag_gate``). In the writer's
session, in shift mode, the gate's arcs read::

    CLK -> GCLK combinational
      Disabled by constant
      ^ -> ^ 20.33:22.51
      v -> v 20.08:22.01
    CLK -> GCLK combinational
      Disabled by constant
      Condition: !ENA*!SE
      v -> v 20.28:22.22
    CLK -> GCLK combinational
      Condition: ENA+(!ENA*SE)
      v -> v 20.08:22.01

The kit's ICGx2_ASAP7_75t_L has its only rising arc without a condition,
beside two falling arcs with conditions. OpenROAD's timer treats the
unconditional arc as the default one and disables it whenever one of the
conditions holds. scan_en holds SE high in shift mode, so
``ENA + (!ENA * SE)`` holds, and only the falling edge of scan_clk passes a
gate. The pending flags then have no rising clock arrival. They drop out of
the mean, and their scan paths have no check at all. With the kit's Liberty
the shift session reports 2,048 unconstrained endpoints. They are scan
inputs on the flags' chains and the ten scan_out ports whose chains end on a
flag.

The libraries of the sign-off run's own folder differ from the kit's in
exactly this: the condition ``(ENA) + (!ENA * SE)`` is removed from the
falling arc of each of the ten clock-gate cells of every sequential library.
The default arc then stays on in shift mode, because its other condition
(``!ENA * !SE``) does not hold. In functional mode SE is 0 and ENA is not
constant, so neither condition is known to hold and the functional choices
always agreed.

Mean arrival of scan_clk and the registers counted, in ps:

====== ================== ================== ==================
Corner Before             After              Sign-off
====== ================== ================== ==================
SS     402.06 (4,233)     412.29 (6,281)     412.29 (6,281)
FF     236.86 (4,233)     242.53 (6,281)     242.53 (6,281)
====== ================== ================== ==================

Fix
---

* flow/views_libs.tcl reads one corner's libraries for every session of the
  views: the constraint writer, the timing models and the parasitics
  read-back. It reads the sequential libraries from copies in
  build/views/liberty, in which the one condition above is removed, and
  fails unless exactly one arc of every clock-gate cell was changed. The six
  SS and FF copies equal the sign-off run's files but for white space.
* flow/views_sdc.tcl now runs the flow's check of untimed endpoints on the
  constraints it has read (check_endpoints_after_tree), because sign-off
  times every register in both modes. It was seen to fail once, on a copy of
  the tree that reads the kit's own Liberty::

      FLOW FAIL: constraints leave 2048 endpoints or registers untimed: scan_out[18], scan_out[19], ...

The constraints and sign-off's at_mean_arrival are unchanged, so sign-off's
own sessions and choices stay as they were.

Before and after
----------------

Reference register of the port delays and worst slack on the hand-off
netlist, parasitics and constraints, one session each, in ps. Before is the
release 1.1 views of runs/views-3.rst. Sign-off is the ``--only timing`` run
on this layout, which gave the release's figures. Setup was the same before,
after and at sign-off, and hold after equals sign-off's.

===== ====== ================================= ================================= ===== ====== =====
Mode  Corner Register before                   Register after and at sign-off    Setup Hold   Hold
                                                                                       before after
===== ====== ================================= ================================= ===== ====== =====
func  SS     ``u_regs.profile[13].ceiling[1]`` ``u_regs.profile[13].ceiling[1]`` 13.3  34.6   34.6
func  FF     ``u_regs.profile[20].rate[1]``    ``u_regs.profile[20].rate[1]``    21.9  7.7    7.7
shift SS     ``u_tx0.lane_data[19]``           ``u_tx1.lane_data[3]``            779.6 13.2   14.6
shift FF     ``u_tx1.lane_data[18]``           ``u_tx0.lane_data[2]``            854.5 6.3    7.7
===== ====== ================================= ================================= ===== ====== =====

The views now read sign-off's slacks to the femtosecond (shift SS hold
14.633128 ps against sign-off's 0.014633 ns, shift FF 7.714940 ps against
0.007715 ns)::

    PASS shift SS hold slack 14.6 ps on the hand-off views, 14.6 ps at sign-off, tolerance 5 ps
    PASS shift FF hold slack 7.7 ps on the hand-off views, 7.7 ps at sign-off, tolerance 5 ps
    VIEWS CHECK PASS: parasitics and constraints of 4 modes and corners

The functional files equal the release's but for the date and the order of
three derate lines at FF. The shift files differ from the release's in the
reference pin of their 618 port delays, the date and, at FF, the same three
derate lines. The four timing models are the release's byte for byte,
because they are written in the router, whose timer keeps the gates'
rising arc with either Liberty (6,227 rising-edge registers and a mean of
420.87 ps at SS with both). The macro check still
times scan_in[31] at -316.2 ps at SS and -188.2 ps at FF. Every damaged view
of ``make views-check-bad`` was refused as before, and the router's shift
file with both corners loaded still names the register file's clock pin and
reads 33.6 ps.

Near ties and the order of objects
----------------------------------

Sign-off's at_mean_arrival sorts the candidates by name and then, keeping
that order, by their distance from the mean, so that equal distances go to
the first name and never to the session's order of objects. Only the sum
behind the mean depends on that order, and its rounding stays below 1e-6 fs.
The nearest registers lie close together (distance from the mean in ps):

====== ========================== ========= ========================== =========
Corner Chosen                     Distance  Runner-up                  Distance
====== ========================== ========= ========================== =========
SS     ``u_tx1.lane_data[3]``     8.52278   ``u_tx1.lane_data[4]``     8.52785
FF     ``u_tx0.lane_data[2]``     1.10503   ``scan_lockup_3``          1.10738
====== ========================== ========= ========================== =========

Two sessions that differ in the order of the libraries (LVT or RVT first),
in the layout's source (DEF or odb), in a named or default corner and in
their thread count (4 or 1) gave the same mean and distances to every
printed digit. At both corners the runner-up lies on the same side of the
mean, so a swap would move the port delays by 5 fs at SS and 2 fs at FF. In
general a swap between two registers at nearly the same distance moves them
by at most twice that distance (17 ps at SS, 2.2 ps at FF).

Not run
-------

* No full sign-off was run, only ``--only timing``. TT has no hand-off view
  and was not compared.
* The check of untimed endpoints was seen to fail by hand on a copy of the
  tree. views-check-bad has no case for it.
* No chip session read the views. One in OpenSTA or OpenROAD needs the
  changed clock-gate Liberty too, as doc/integration.rst says.
