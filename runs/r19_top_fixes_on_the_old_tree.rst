====================================================
r19: the r18 fixes on the old tree, and why it fails
====================================================

The top was built again by ``make views LEVEL=chest THREADS=8`` from its floorplan, against
the r17 views of the lane and the denoiser, with commits 8bdfb68 and 06c42bc. Those moved
``scan_en`` to the north centre, gave each ``scan_in`` pin a port buffer, made the closure's
port-register taps weigh the SS and FF offsets together, added a third ECO round and let the
closure repair hold with the partitions' arcs derated to 0.85. The third ECO round stopped
with ODB-0359 and was run again by hand with the fix of commit 052e760 and the Makefile's
own commands. The final, timing and GDS stages were then run with the Makefile's commands
through ``flow/lib/stage.sh``. ``signoff`` ran from commit cfd9b08. Slack rests on the SRAMs'
typical-only views, so every slack figure is an estimate.

The partitions were signed off again from commit 1d85dc3 on their r17 databases:
``SIGNOFF PASS`` for the lane (28 passed), the denoiser (28 passed) and the rounded lane (29
passed), each with the figures of r17 to the last digit.

Closure and ECO rounds
======================

==================================  ===============  ===============  ===============
figure                              r18              r19              r20 (closure)
==================================  ===============  ===============  ===============
routed, setup SS / hold FF (ps)     +54.0 / -129.4   +49.6 / -132.5   +19.4 / -45.4
closure hold buffers                3,181            1,038            483
closure cells added                 5,782            2,212            593
closure estimate, setup / hold      +1.7 / +8.0      -50.7 / +8.0     +21.5 / +8.0
==================================  ===============  ===============  ===============

The closure read the mean clock arrival at 549.5 ps at SS and 340.5 ps at FF (0.620 of SS).
No tap moved and no tap was delayed, since the shared passes left every group within 30 ps
at both corners, and 11 early ingress leaves got two or three BUFx2 each. The derate of the
partitions' arcs took effect (``closure: partition arcs derated to 0.85 for hold``).

==================================  =====================  =====================  =====================
ECO round                           1                      2                      3
==================================  =====================  =====================  =====================
read, setup SS (TNS) / hold FF      -21.1 (-206.5) / -9.5  -27.9 (-27.9) / -91.8  -205.4 (-1,771) / +2.5
clock nets                          1 split                1 driver sized         1 driver moved
hold buffers                        46                     205                    1
cells added                         52                     216                    2
estimate, setup / hold              +1.0 / +3.0            +1.0 / +3.1            -22.7 / -10.8
==================================  =====================  =====================  =====================

Round 1 split ``clknet_3_2__leaf_clk_regs`` at its far sinks. The split buffer went to the
centre of five leaf buffers at x = 376 um and one register, ``u_channel0/lane_grant``,
placed at (189.2, 119.2) um beside the ring node, far from the rest of its channel. That
register's clock pin then read 333 ps of slew at SS after round 2, where the buffer had been
sized to BUFx24. Round 3 tried to move the buffer and stopped::

   eco: clock net eco_clock_split7914_net0, driver eco_clock_split7914 (BUFx24_ASAP7_75t_L), 1 sinks over 70 ps at SS
   [ERROR ODB-0359] Attempt to change the origin of LOCKED instance eco_clock_split7914

The 205 hold buffers of round 2 also took setup from -27.9 to -205.4 ps on the ``eg_tready``
paths once routed, and round 3 only sized cells back to -22.7 ps (estimate).

Sign-off
========

=================================  ======================================  ======================================
figure                             r18                                     r19
=================================  ======================================  ======================================
setup SS                           -65.6 ps (103 endpoints, -3.031 ns)     -68.3 ps (87 endpoints, -2.716 ns)
hold FF                            +3.6 ps                                 -20.3 ps (81 endpoints, -0.944 ns)
port skew SS / TT / FF             41.9 / 54.3 / 62.6 ps                   75.1 / 80.6 / 82.0 ps (9 of 389 over)
clock-pin slew at TT               46.5 ps                                 358.5 ps (``u_channel0/lane_grant``)
slew pins over 320 ps              1                                       4 at SS
port buffers                       scan_in[0..2] missing                   pass
=================================  ======================================  ======================================

The hold misses run from ``u_channel1/bus_data`` to ``u_switch/est_data``, both top
registers. The worst setup path is ``eg_tready`` to ``u_egress/eg_tuser[0]``. The nine late
port registers are ``u_egress/ports_sent``, 75 ps after the mean at SS and 82 ps at FF, so
the corner spread of the egress group is gone, but the group itself is late.

Cause
=====

Reading the r18 database register by register showed that the top's own register tree,
not the data paths, drives most of this. After routing the registers spread from 432 to
725 ps at SS: egress 432 to 621 ps, the channel registers about 700 ps, the core reset
synchronizer 583 ps. At FF the reset synchronizer was clocked at 354 ps and the
``u_channel0`` registers it resets at 547 ps, so every short path between them needed hold
buffers, whose detours then cost setup. The tree stage's upper nodes, moved to the centre of
their loads, landed on the denoiser and were legalized north or south of it as they came, so
a path to a register crossed the strip up to three times, and one node kept four leaves 312
um away (355 ps of wire at SS). r19 only treated symptoms of that tree. doc/closure.rst
gives the whole analysis. The tree stage of commit 6ca6f6b rebuilds the upper levels round
the partitions and balances them, and r20 builds the top with it.

Flat timing and the partitions' views were also read again on the r18 databases. The flat
script had left every net that crosses a partition pin without parasitics (fixed in commit
1d85dc3), and the views read clock-to-output 21 to 26 ps late at FF, which the r19 closure
covers by its derate (doc/closure.rst).

What was not checked
====================

The ``rtl`` row stays a tool fault. scripts/rtl_registers.sh stands in for it and matches
2,363 of 2,363 of the top's RTL register bits with the flops of synth.v and final.v.
