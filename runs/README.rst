Runs
====

One row per run that decided something. Slack is core_clk at the slow corner
(SS, 0.63 V, 100 C) for setup and the fast corner for hold, in ps; a dash
means the stage did not produce the figure. Area is standard-cell area without
the 5,320 um2 of macros. The records beside this file give the paths, the
causes and the fixes.

================ =================== =============== ===== ====== ===== ======== === ========== =======
Record           Netlist             Stage reached   WNS   TNS    Hold  Overflow DRC Area (um2) Commit
================ =================== =============== ===== ====== ===== ======== === ========== =======
synth-01         first full RTL      synthesis       met   0      \-    \-       \-  5,204      cdd93ce
place-1          first full RTL      placement       -6.2  \-     \-    \-       \-  5,928      0ee6c87
floorplan-1      first full RTL      floorplan       \-    \-     \-    \-       \-  \-         0ee6c87
size-1           16, 20 and 12 banks synthesis       \-    \-     \-    \-       \-  \-         7215803
cts-1            first full RTL      clock tree      +30.0 0      +11.4 \-       \-  \-         e38d878
route-1, route-2 first full RTL      GDS             +32.9 0      +13.9 0        0   \-         e38d878
route-3          8.12 bucket RTL     global route    -76.5 -871.0 +10.2 102      \-  \-         e38d878
route-5          port buffers        GDS             +30.7 0      +11.4 0        0   6,605      1f897da
signoff-1        picked-row copy     sign-off (FAIL) met   0      +11.3 0        0   6,440      37b72d0
signoff-2        port buffers        sign-off (PASS) met   0      +11.3 0        0   6,605      1f897da
reset-sim-1      FIFO ack reset      global route    -45.6 -408.6 +11.2 \-       \-  \-         94c5e21
verif-1          RTL, no netlist     bench, mutants  \-    \-     \-    \-       \-  \-         aaa3cc6
eco-1            port buffers        ECO, no change  +30.7 0      +11.4 \-       0   6,574      aaa3cc6
scan-order-1     chains by tree      GDS             +5.9  0      +15.1 0        1   6,516      aaa3cc6
rx-lanes-1       FIFO ack reset      GDS, lanes      +30.9 0      +5.8  0        0   6,510      85cc3fc
tx-lanes-1       FIFO ack reset      GDS, lanes      +30.9 0      +5.8  0        0   6,510      85cc3fc
views-1          port buffers        views           +30.7 0      +11.3 0        0   \-         aaa3cc6
layout-checks-1  FIFO ack reset      sign-off (PASS) +30.9 0      +5.8  0        0   6,510      85cc3fc
repeat-1         FIFO ack reset      GDS, twice      \-    \-     \-    \-       0   6,510      85cc3fc
signoff-3        FIFO ack reset      sign-off (PASS) +30.9 0      +5.8  0        0   6,510      85cc3fc
release-1.0      FIFO ack reset      release         +30.9 0      +5.8  0        0   6,510      85cc3fc
hold-tree-1      test nets repaired  sign-off slack  +26.0 0      +7.7  0        0   6,438      a6e6f14
scan-order-2     FIFO ack reset      GDS, twice      \-    \-     \-    \-       0   6,510      a6e6f14
views-2          FIFO ack reset      views           +24.6 0      +8.4  \-       0   \-         a6e6f14
verif-2          RTL, no netlist     bench, mutants  \-    \-     \-    \-       \-  \-         a6e6f14
signoff-4        test nets repaired  sign-off (PASS) +26.0 0      +7.7  0        0   6,439      e7ed329
release-1.1      test nets repaired  release         +26.0 0      +7.7  0        0   6,439      954c086
views-3          test nets repaired  views           +18.5 0      +8.9  \-       0   \-         2bc2b73
views-4          test nets repaired  views           +18.5 0      +8.9  \-       0   \-         a94a020
hold-tree-2      test nets repaired  ECO             +30.8 0      +7.2  0        0   6,722      31b2a01
spares-1         48 spare groups     sign-off (PASS) +31.4 0      +7.3  0        0   6,574      97dcf40
release-1.2      48 spare groups     release         +31.4 0      +7.3  0        0   6,574      a4f4c38
eco-bench-1      revision 2 RTL      bench, mutants  \-    \-     \-    \-       \-  \-         c3219e8
views-5          48 spare groups     views           +31.4 0      +7.3  \-       0   \-         e881666
eco-checks-1     revision 2 layout   own checks      \-    \-     \-    \-       0   \-         46b8bcb
eco-2            revision 2 layout   sign-off (OPEN) +31.4 0      +4.1  0        0   6,574      7ba085b
eco-3            reservation gate    sign-off (PASS) +31.4 0      +4.1  0        0   6,574      91823b7
release-1.3      reservation gate    release         +31.4 0      +4.1  0        0   6,574      9281d40
eco-bench-2      reservation gate    bench, mutants  \-    \-     \-    \-       \-  \-         7654057
clock-gates-1    gated macro clocks  sign-off (PASS) +23.3 0      +8.2  0        0   6,572      ded1050
power-1          gated macro clocks  sign-off power  +23.3 0      +8.2  0        0   6,572      ded1050
release-2.0      gated macro clocks  release         +23.3 0      +8.2  0        0   6,572      0dcd6db
rules-1          four rules mended   sign-off (PASS) +27.6 0      +7.4  0        0   6,648      4daeda9
layout-2         two-build netlist   sign-off (PASS) +44.3 0      +10.4 0        0   6,705      961ec24
================ =================== =============== ===== ====== ===== ======== === ========== =======
