Sign-off record of the repaired test nets
=========================================

The layout of commit e7ed329 differs from release 1.0 by the repair of the
test nets ahead of the tree stage's hold repair (runs/hold-tree-1.rst). Its
bench differs by the new one_bank, one_dest and registers phases and its own
random generator (runs/verif-2.rst). The shared chain code
(runs/scan-order-2.rst) changes no cell. ``make gds`` on a clean clone of
e7ed329 at eight threads gave final.def 7b8b19dd..., the same file as the
incremental build of the working copy, and ``signoff run signoff/cdu.toml
--record`` on that build wrote the 17 figures of runs/signoff.csv. It ended::

    SIGNOFF PASS cdu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures
-------

=============================== ================= =================
Figure                          signoff-3         signoff-4
=============================== ================= =================
Verdict                         PASS              PASS
Functional setup, SS (ns)       +0.0309           +0.0260
(at a TX pin)                   +0.0116           +0.0133
Functional hold, FF (ns)        +0.0058           +0.0077
Shift setup, SS (ns)            +0.782            +0.780
Shift hold, FF (ns)             +0.0087           +0.0077
Placed cells                    47,717            47,471
Cell area (um2)                 6,510             6,439
Wire length (um)                539,139           541,202
Power (mW, estimate)            176.7             177.0
Static IR drop (estimate)       1.39%             1.39% (9.71 mV)
Router and DRC markers          0                 0
Mutants, all / control          28/30, 17/20      30/30, 20/20
Latency (cycles)                14.37             14.51
=============================== ================= =================

Report lines of the record run::

    setup/func/SS | 0.026037 ns (at least 0), u_pacer.pending[3].flags[118]$_DFF_P_/QN to u_pacer.candidate_valid[3]$_DFF_P_/D
    output_setup/func/SS | 0.013264 ns (at least 0), u_tx1.lane_data[5]$_DFF_P_/QN to tx1_data[5]
    hold/func/FF | 0.007658 ns (at least 0), u_pacing_lane.counts_s3[18]$_DFF_P_/QN to u_pacing_lane.counts_s4[18]$_DFF_P_/D
    hold/shift/FF | 0.007715 ns (at least 0), queues[2].u_queue.write_pointer[3]$_DFFE_PP_/QN to queues[2].u_queue.u_storage.u_macro/waddr_in[3]
    fanout/func/SS | 0 pins over; worst _40811_/Y 40 (at most 40)
    drop/VDD | 1.3876 % (at most 2), 9.71 mV at u_banks.banks[12].u_bank.u_macro (148.728, 49.344)
    all | 100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
    control | 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

The latency figure moved because the bench's stimulus now comes from its own
generator, so the latency run's phases differ. The DRC deck ran on 48 of the
die's 240 windows, as the command draws them, and power and IR drop rest on
the register files' typical-only views and the stated macro powers, so they
are estimates.
