=======================================
r20: the top with a rebuilt clock tree
=======================================

The top was built from synthesis to its closure stage by ``make closure LEVEL=chest
THREADS=4`` with the tree stage of commit 6ca6f6b (the rest of the flow as in r19), against
the r17 views of the lane and the denoiser, in a build folder of its own beside r19. The ECO
stage, the final views and GDS followed by ``make views LEVEL=chest THREADS=4`` from commit
9d1319a (the ECO script with the fix of 052e760), and ``signoff`` ran from commit e0fb37e.
Slack rests on the SRAMs' typical-only views, so every slack figure is an estimate.

Cause and fix
=============

r19 showed that the top's register tree spread its registers from 432 to 725 ps at SS after
routing (r18), and that the hold buffers this called for cost setup once routed
(runs/r19_top_fixes_on_the_old_tree.rst). The old tree stage moved the tree builder's upper
nodes to the centre of their loads, which lies on the denoiser, and legalization put each
of them north or south of it. The new stage keeps the builder's bottom nodes, pairs them
upwards by distances that go round the partitions, places each new node top-down beside the
partition it serves, feeds leaves more than 100 um from their node through repeaters from
higher up, and then pads early leaves with delay buffers until every leaf lies within 20 ps
of the mean at SS and FF. The clock wires are estimated on M5 from the tree on: against
global-route parasitics the M7 estimate read the registers 37 ps early with a spread of 21
ps, M5 4 ps and 13 ps.

Trials on the r19 placement, judged with global-route parasitics (registers outside 40 ps
of the mean at SS / FF):

=========================================  ===================  ===================  ===========
tree                                       SS (ps)              FF (ps)              outside
=========================================  ===================  ===================  ===========
r19 stage                                  570 to 1,066         338 to 785           485 / 472
nodes placed top-down                      576 to 998           346 to 718           90 / 23
and far leaves through repeaters           580 to 674           347 to 423           22 / 22
builder's topology, balanced               582 to 625           352 to 388           0 / 0
rebuilt and balanced (6ca6f6b)             596 to 658           363 to 422           0 / 1
=========================================  ===================  ===================  ===========

The builder's topology with the balance alone was cheaper on r19 (25 delay buffers against
45), but on another placement (the exp_ir2 trial) it left 544 registers outside, since the
builder there had nodes that fed both channels from the south band. The rebuilt tree held
on both other placements tried (3 / 0 and 0 / 0 outside). It has 464 clock buffers against
401, 11% less clock wire, a mean latency of 622 ps against 611 ps at SS, and 3.00 mW of
clock power against 2.77 mW at SS.

Results
=======

==================================  ===============  ===============
figure                              r19              r20
==================================  ===============  ===============
tree stage, setup / hold (ps)       -64.9 / -114.0   -37.3 / +9.0
global route, setup / hold (ps)     +1.3 / -269.4    +0.8 / -22.3
routed, setup SS / hold FF (ps)     +49.6 / -132.5   +19.4 / -45.4
closure hold buffers                1,038            483
closure cells added                 2,212            593
closure estimate, setup / hold      -50.7 / +8.0     +21.5 / +8.0
closed, setup SS / hold FF (ps)     -21.1 / -9.5     +29.3 / +3.5
==================================  ===============  ===============

The route took 71 minutes and the closure's own route 55 minutes, both at 4 threads.

ECO stage
=========

The ECO stage ran its three rounds on the closed database. Each round reads the routed
result by its own extraction, repairs, and routes only the nets it touched::

   eco: closed database, setup 29.3 ps (tns 0.0), hold 3.5 ps, slew violations 4, load violations 0
   eco: 4 cells added, 18 resized, 18 changed or moved in all, 44 nets to route again
   eco: closed database, setup 36.4 ps (tns 0.0), hold 3.5 ps, slew violations 0, load violations 0
   eco: 11 cells added, 0 resized, 0 changed or moved in all, 22 nets to route again
   eco: closed database, setup 36.4 ps (tns 0.0), hold 3.5 ps, slew violations 0, load violations 0
   eco: 0 cells added, 8 resized, 8 changed or moved in all, 16 nets to route again

Every repair was on the ring and scan nets into lanes 2 and 3, which run along the south
band from the west end. The second round buffered eleven of them with BUFx4 because they
were near the slew limit, and the third round sized eight of those buffers up to BUFx24.
The incremental routes took 46, 51 and 52 minutes for 44, 22 and 16 nets, because the
detailed router works over the whole die in its first iteration. The stage took 2 h 39 min.

Sign-off
========

``signoff run -j 8 signoff/chest.toml`` passed 25 checks. It failed ``slack``, ``clocks``
and ``electrical`` only because each still had its pending row from r19, under which
nothing failed any more, and ``record`` on the r19 figures in runs/signoff.csv. ``rtl``
stays open on its tool row.

==================================  ===================  ===================
figure                              r19                  r20
==================================  ===================  ===================
setup at SS                         -68.3 ps             +10.9 ps
hold at FF                          -20.3 ps             +6.4 ps
port skew SS / TT / FF              75.1 / 80.6 / 82.0   37.5 / 28.5 / 24.2
port registers over 47.1 ps         9 of 389             0 of 389
clock-pin slew at TT                358.5 ps             46.9 ps
worst data slew at SS (limit 320)   394.3 ps, 4 pins     303.2 ps, 0 pins
drop VDD / VSS                      1.52 / 1.70%         1.52 / 1.70%
top cell area                       2,059.5 um2          1,927.0 um2
power (TT, workload)                303.3 mW             303.5 mW
DRC, LVS, routing                   pass                 pass
==================================  ===================  ===================

The worst setup path is still ``eg_tready`` into the egress data registers, now with 10.9
ps to spare. The worst hold paths are the scan inputs into the lanes, at 11.6 ps. The top's
own final timing through the same views reads +35.6 ps and +6.4 ps.

``scripts/scan_shift.sh chest`` shifted all four chains (7,357, 7,356, 7,356 and 1,333
registers), and ``scripts/rtl_registers.sh`` matched 2,363 of 2,363 register bits in the
synthesized and the final netlist.

The pending rows were removed and the figures recorded (commits 249aba5 and c525b74), and
the sign-off run again from c525b74 gave::

   SIGNOFF OPEN chest (not signed off): 29 passed; open: rtl; not applicable: frozen, antenna, rebuilt, faults

Flat timing
===========

``scripts/flat_timing.sh`` on the r20 top and the partitions' sign-off runs, with the
boundary nets joined from both levels' parasitics:

=============  ==============  ==============
instance       setup at SS     hold at FF
=============  ==============  ==============
chest          +10.9 ps        +6.4 ps
u_lane0        -151.4 ps       +3.4 ps
u_lane1        -139.2 ps       +3.4 ps
u_lane2        +8.1 ps         +3.4 ps
u_lane3        -38.0 ps        +3.4 ps
u_denoiser     -55.6 ps        +5.0 ps
=============  ==============  ==============

Hold now meets flat at both corners (r19 -41.9 ps at FF at the top). Every setup miss is
the top's ``scan_en`` port to the capture memories' enables under the one-period bound.
The top brings ``scan_en`` to lane 0's pin in about 540 ps at SS, but the lane times it
from its own registers' mean clock arrival (364.6 ps), so it only leaves the top that
much. The top has no bound of its own at the partition pins below one period.

Partitions' ECO stages
======================

The lane's and the denoiser's ECO stages ran again with the committed ECO script (``make
views LEVEL=lane THREADS=6`` and ``LEVEL=denoiser``), since the script had changed after
their r17 runs. Both wrote databases identical to r17's, so their final stages were kept.
The lane's two rounds again stopped twice each on pins without access (DRT-1231) and routed
every net at the third attempt, and the stage took 2 h 52 min. The denoiser's took 16
minutes.

Tops with the revised lanes
===========================

``make -f eco/rules.mk eco-chest-rounding ECO_LAYOUT_THREADS=3`` and ``eco-chest-flag``
assembled the r20 top with the rounded and with the flagged lane. ``make handoff`` wrote
the base's views (36 stage records hold) and ``make handoff VARIANT=rounding`` the rounding's
(42 records). The flag's hand-off stops on its synthesized netlist, which has no stage
record (eco/README.rst).

Not done
========

The partitions' timing views still count the SDC's driving cell (doc/closure.rst), so the
top's hold through the views reads better than flat timing does.
