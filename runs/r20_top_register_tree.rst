=======================================
r20: the top with a rebuilt clock tree
=======================================

The top was built from synthesis to its closure stage by ``make closure LEVEL=chest
THREADS=4`` with the tree stage of commit 6ca6f6b (the rest of the flow as in r19), against
the r17 views of the lane and the denoiser, in a build folder of its own beside r19. The ECO
stage and ``signoff`` have not run yet. Slack rests on the SRAMs' typical-only views, so
every slack figure is an estimate.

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

The ECO stage's first round was then started by hand on the closed database, with the
Makefile's commands, for its read of the routed result by its own extraction::

   eco: closed database, setup 29.3 ps (tns 0.0), hold 3.5 ps, slew violations 4, load violations 0

r19 read -21.1 ps and -9.5 ps at the same point. The round's repair and route, and the
rounds after it, were not run.

Not done
========

The ECO stage as a stage of the flow, the final views and ``signoff`` of r20, and a flat
timing run on it.
