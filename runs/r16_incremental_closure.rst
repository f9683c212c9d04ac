=====================================================
r16: incremental closure, ECO stage, denoiser signed off
=====================================================

Every level was built again with ``make`` from the committed flow: the lane from its
floorplan (the pins kept off via landings), the denoiser from its closure, the top from
its floorplan against the r16 partition views. The partitions ran at 6 threads, the top
at 12. Slack rests on the SRAMs' typical-only views, so every slack figure is an
estimate.

Closure and ECO
===============

The r15 closure routed the whole level again after its repairs. On the denoiser that
meant about 50 minutes of detailed routing for 24 new cells, and the rerouted nets came
out longer than the repair had assumed, which left the slow clock pin and the slew pin
of r15b. The closure now routes only the nets whose pins changed or moved. When the
router stops on a pin without an access point (DRT-1231), the pin's net is added and
the route is tried again; the third attempt routes everything from the guides::

   closure: 24 cells added, 1 resized, 1 changed or moved in all, 49 nets to route again
   closure: route 1162 s                                   (denoiser)
   [ERROR DRT-1231] Pin u_switch\/est_data[68]$_SDFF_PP0_/SE does not have access point
   closure: route attempt 2 of 3, 5066 nets listed, 1 wires taken out   (top)

A new ECO stage follows, in two rounds, each on the extraction of the database before
it. It sizes or splits the drivers of clock pins over 70 ps at SS, sizes or buffers nets
within 5% of the slew limit or over the load limit, and repairs hold at 3 ps of margin.
Two rounds are needed because a clock split sits on an estimated wire: on the lane the
first round's split behind capture port 0's clock gate came out later once routed, and
hold on that port's write-data scan inputs went from +3.3 ps (estimated) to -7.8 ps.

Both stages now rename nets apart from instances before extraction, and read the SPEF
for every corner. With the names alike, OpenSTA reads a SPEF node ``net:N`` as a pin of
the instance ``net`` and leaves the net without parasitics (1,000 clock nets of the r14
top, 164 nets of the r16 top).

Denoiser
========

``signoff`` on the denoiser after the ECO stage's first round::

   SIGNOFF PASS denoiser: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

=================================  ======================  ======================
figure                             r15b                    r16
=================================  ======================  ======================
setup, func SS                     +23.2 ps                +23.3 ps
hold, func FF                      +6.3 ps                 +4.8 ps
port skew, clk SS (47.1 ps)        21.9 ps                 23.6 ps
clock-pin slew at TT (60 ps)       96.8 ps, 1 pin over     17.9 ps
worst data slew at SS (320 ps)     322.9 ps                300.3 ps
worst load at SS (23.04 fF)        22.71 fF                21.10 fF
static drop VDD / VSS              0.29% / \-              0.29% / 0.17%
utilization routed (47%)           45.9%                   45.9%
placed / logic cells               39,205 / 34,249         39,202 / 34,249
SLVT share                         1.1%                    1.1%
verdict                            OPEN, 27 passed         PASS, 29 passed
=================================  ======================  ======================

The ECO's first round added one clock buffer (the sine-table register 40 um from its
BUFx16f leaf, 106 ps at SS before), two load buffers and two driver sizes. The denoiser
was signed off from commit 77f8075, before the ECO stage had its second round. Built
again at c4639de, the second round finds nothing (0 cells, 0 nets) and the final
netlist, DEF and the four views are byte-identical to the signed-off ones.

Lane
====

The lane was built again from its floorplan, with 38 pins moved off the via landings of
the edge straps. ``signoff`` from commit c4639de::

   SIGNOFF FAIL lane (not signed off): 28 passed; failed: clocks
   fail port_skew/func/SS/clk: 0.076993 ns (at most 0.04705), u_estimate_control/est_valid$_SDFF_PP0_/CLK
        at 0.3863, mean 0.3093; 130 of 174 port registers over

=================================  ======================  ======================
figure                             r15                     r16
=================================  ======================  ======================
setup, func SS                     +4.7 ps                 +7.6 ps
hold, func FF                      -0.47 ps, 1 endpoint    +3.6 ps
port skew, clk SS (47.1 ps)        46.8 ps                 77.0 ps, 130 over
clock-pin slew at TT (60 ps)       47.0 ps                 56.4 ps
router, DRC, LVS                   12 VSS shorts           pass
static drop VDD / VSS              0.23% / \-              0.34% / 0.30%
utilization routed (45%)           45.6%                   46.0%
placed / logic cells               50,348 / 43,164         51,123 / 43,164
SLVT share                         0.5%                    0.6%
=================================  ======================  ======================

The shorts are gone with the pins off the landings. Hold and the clock pins went
through several hands. The closure fed 15 late clock gates and port registers from
higher up through tap buffers placed halfway, on estimated wires. Once routed, hold
read -33.3 ps and four clock pins were over 70 ps at SS, among them the estimate port's
gate at 113 ps. The ECO's first round sized three drivers and split one net, which
left hold at -7.8 ps on capture port 0's write-data scan inputs; its second round split
two more nets, among them the estimate port gate's tap net (98.7 ps), routed again
after one DRT-1231 stop, and closed hold at +3.6 ps. The estimate port's 130 port
registers then lie 77 ps after the mean. The likely cause is the second split, which
put a buffer in series ahead of that gate; it has not been measured apart from the
first round's sizing. The gate must instead be tapped with a driver that reaches it
without a split, or its registers balanced again after the split.

Top
===

The top was built from its floorplan against the partition views of the lane's first
ECO round and the denoiser's r16 views, at 12 threads. The bump sites written from the
new floorplan equal the committed signoff/chest.bumps.toml. Its own timing before and
after the closure, extracted, with the final partition views (the ECO stage's reading
of the closed database):

=================================  ======================  ======================
figure                             routed                  after the closure
=================================  ======================  ======================
setup, SS                          +19.1 ps                -257.3 ps (TNS -82.1 ns)
hold, FF                           -151.1 ps               -194.4 ps
load pins over the slew limit      \-                      89
=================================  ======================  ======================

The tree stage read hold +11.1 ps on its estimated wires, global route -158.9 ps. The
closure found 726 hold endpoints and put in 1,391 hold buffers, and it moved 70 late
port registers and clock gates one level up the tree. The egress registers behind no
gate each got a BUFx4 of their own on the same upper tree node, a BUFx16f in the west
channel at (381, 71) um, which then drove 71 loads up to 60 um away in the south band.
Once routed that node slowed every leaf below it, up to 341 ps for one leaf, and the
mean register arrival, which the port budgets count from, moved from 578 ps to about
880 ps. The setup misses are the egress (``eg_tready`` into ``ports_sent``, ``eg_tdata``
and the egress FIFO) and the skid buffers' port registers.

The closure's rule for late port registers must move a whole leaf, not each register,
and must not hang more than a few taps on one node. It is shared with the partitions,
whose r16 databases rest on it, so the change and a new top run are left to the next
session. The top's ECO stage, final stage and ``signoff`` were not run in r16.

Two weaknesses of the top's tree are listed as well. The tree builder legalizes its
upper nodes into the west channel, since the denoiser covers the ideal places, so the
east channel's leaves hang on 140 um wires across the denoiser (the channel registers
there were 127 ps later than the top's mean in the r15 database). And the top's
placement and closure ran against the lane's views from the first ECO round, while the
lane's final views come from the second, which changes its timing model by up to 0.4 ps,
so ``make`` builds the top again from its placement.

Runs and times
==============

======================================  ==========================  =========
stage                                   level                       minutes
======================================  ==========================  =========
detailed route                          lane (6 threads)            62
closure, incremental route              lane / denoiser / top       25 / 19 / 47 (2 attempts)
ECO, two rounds                         lane / denoiser             55 / 22
detailed route                          top (12 threads)            32
``signoff``                             lane / denoiser             58 / 25
``.ci/run`` on a clean clone            c4639de, 3 threads          34
======================================  ==========================  =========

The machine was loaded beyond its 15 cores for part of the time, so the times are
upper figures.
