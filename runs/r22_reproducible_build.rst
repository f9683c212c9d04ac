=====================================
r22: repeatable synthesis and rebuild
=====================================

The flagged lane's hand-off needed its synthesis stage again, because the Makefile that the
stage records had changed. Its earlier reruns had already shown that yosys named the flag
lane's nets differently each time. Before starting ``make signoff`` from a clean checkout we
compared the base lane's synthesis between builds, and it varied as well. This record covers
the cause, the fix in ac6e0ef and the rebuild of every level from a clean clone.

Synthesis from run to run
=========================

Syntheses of the lane from the same sources (``make synth LEVEL=lane``) gave a different
netlist each time, with the same cell counts:

==========================================  ===============================
runs compared                               difference
==========================================  ===============================
the r17 build and a clean clone             163 lines (net names)
two copies of one commit                    289,694 lines (cell names too)
two runs in one copy                        different checksums
==========================================  ===============================

Turning address randomization off (``setarch -R``) changed nothing. Dumping the design
between the passes of flow/lib/synth.tcl found the first difference right after
``splitnets``: the two dumps hold the same lines, sorted, but in another order. ``splitnets``
adds its single-bit wires in an order that changes from run to run, and everything after it
names, picks representatives and feeds ABC in that order, so the mapping itself moves.

Fix
===

Synthesis now runs ``sort`` after each of its two ``splitnets``. With it, two runs in one
tree and one run in another tree wrote the same lane netlist, and two runs each of the
denoiser and the top agreed too. Two placements and clock trees of the lane at 6 threads in
separate trees wrote identical databases, and the clean clone's placement matched them as
well.

The sorted order feeds ABC differently, so the netlists change once:

==========  =================  ================  =======
level       logic cells, r17   logic cells, r22  buffers
==========  =================  ================  =======
lane        43,164             43,486            3,730
denoiser    34,249             34,676            2,831
==========  =================  ================  =======

The floorplan sizes each partition from its cell area, so the lane grows to 180.144 x
130.140 um and the denoiser to 130.896 x 130.140 um (0.432 um wider each). The placed lane
reads 42.3% (56.7% with macros) in the floorplan check, the denoiser 44.0% (54.5%), and
neither has global-route overflow. Placed slack at SS is +9.0 ps in the lane and -4.0 ps in
the denoiser (r17 +1.0 and -3.9 ps). ``signoff --early`` passes on the placed lane.

Early top
=========

Before the partitions were routed we checked that the top still fits them. Early views
(scripts/early_views.tcl) of the r22 lane and denoiser, taken from their tree stages, fed a
trial of the top to global route at 3 threads in a scratch clone. The floorplan check
passes with the die at 902.340 x 151.470 um (5.96:1, 136,677 um2 against the 137,000 um2
goal), and ``make bump-sources`` on that floorplan writes a file identical to
signoff/chest.bumps.toml (81 VDD and 77 VSS bumps on 45 straps each), because the M9 straps
keep their positions from the west edge. At global route the trial read -21.1 ps of setup
and -26.5 ps of hold in the stage's own report, against -61.0 ps and -8.7 ps for r21 with
its routed partitions' views. These are estimates on early views and only show that nothing is out
of the ordinary.

Rebuild
=======

``make signoff`` now runs the steps that do not depend on each other side by side: the
denoiser's sign-off beside the lane's build, the top's build beside the lane's sign-off and
both lane ECOs, and the three tops' sign-offs together. The thread counts stay those of the
runs of record (partitions 6, top 8, rounding 3, flag 2), and the critical path is about
14 hours instead of about 21.

``SIGNOFF_RELEASE=1 make signoff`` started at 10:06 UTC on 2026-12-26 on a clean clone of
7c2d993. Against ac6e0ef this adds the release bars to every sign-off run, leaves clock
buffers on the driver's net when the closure or the ECO stage splits a clock net (the r21
top's closure had put two leaf buffers behind its split, and the r17 lane's ECO a delay
buffer), and keeps synchronizer stages at a level's top off the scan chains. Earlier starts
on ac6e0ef and 9a242bb were stopped within minutes for these changes. The run does not fit
in one working session, so it is resumed in the same clone, and the stage fingerprints keep
what has finished.

Denoiser outer strips
=====================

The first build of the denoiser in r22 missed setup by far more than r17 had left:

======================================  ===============  ===============
stage (SS)                              r17              r22, 7c2d993
======================================  ===============  ===============
placement, after repair                 -3.9 ps          -4.0 ps
global route, before repair             -79.7 ps         -339.1 ps
global route, after repair              +10.3 ps         -185.4 ps
routed, at the closure                  +23.3 ps         -154.3 ps
after the closure, at the ECO stage     \-               -155.4 ps
======================================  ===============  ===============

The synthesized netlists time alike without wires (+91.3 ps for r17, +96.7 ps for r22), so
the loss is physical. Every one of the worst endpoints is in rotator 2
(``g_rotator[2].u_rotator/imag_sine[26]`` at -154.3 ps), and the path has two nets of about
90 ps of wire each::

    place3389/Y (BUFx10_ASAP7_75t_SL)         13.2, 66.4 um, fanout 8, 32.9 fF
    rebuffer5652/A                  slew 271.8 ps, wire 90.2 ps
    u_datapath/_33482_/Y (AND2x4_ASAP7_75t_SL)  fanout 4, 29.5 fF
    u_datapath/_33534_/B            slew 253.6 ps, wire 84.5 ps

The driver sits in the west outer strip, between the two bank columns of set A, and its
sinks at 37 to 43 um in the middle strip. No horizontal layer crosses a bank, so the route
goes round through a band. The placer had moved the whole twiddle generator to the north-west
corner (its magnitude registers at about 20, 117 um against 50, 111 um in r17), and rotator
2's sine registers into the west strip (12.7, 83.5 um against 60.9, 97.4 um). No bank port
register sits in either outer strip in r17 or r22, so nothing there needs the rows.

Commit 5f9d89f puts a soft placement blockage over each outer strip, from the bottom of the
lower banks to the top of the upper ones. A hard blockage failed the placement check on
the taps already in the strips. A trial to global route at 6 threads in a scratch clone
read:

======================================  ===============  ===============
stage (SS)                              r22, 7c2d993     trial
======================================  ===============  ===============
placement, after repair                 -4.0 ps          -3.3 ps
butterfly cells inside their guide      66.5%            71.9%
global route, before repair             -339.1 ps        -49.1 ps
global route, after repair              -185.4 ps        -8.3 ps
hold at global route                    -16.9 ps         +11.9 ps
======================================  ===============  ===============

.. image:: pictures/denoiser_place_r22_open_strips.png

.. image:: pictures/denoiser_place_r22.png

The placed denoiser with the outer strips open (first picture, 7c2d993) and closed (second,
5f9d89f). The butterfly is blue, the rest orange, and the banks are grey. With the strips
closed the butterfly's cells stay in the middle strip and the bands.

The first denoiser build was stopped in its ECO stage, and the denoiser started again from
its floorplan in the same clone at 5f9d89f at 12:16. The lane's stages do not read that
file, so they went on. The rebuilt denoiser repeated the trial exactly through global
route (-3.3 ps placed, -8.3 ps and hold +11.9 ps at global route), routed at +16.8 ps with
hold +7.3 ps, and its closure and ECO rounds found almost nothing to do (16 cells added by
the closure, none by the ECO). r17 had routed at +23.3 ps with hold -7.8 ps.

``signoff`` with the release bars (12 jobs, 11 minutes from 14:06 UTC, clone at 57df3db)
passed 28 checks and failed only ``record``, because the wire length fell by more than 2%
(259,860 um against 274,600 um for r17). A second run with ``--record`` renewed the
denoiser's rows of runs/signoff.csv, and a third with the release bars passed (14:44 UTC)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 24 s
    PASS  grid         7 of 7 items passed, 30 s
    PASS  size         2 of 2 items passed, 31 s
    PASS  structure    7 of 7 items passed, 36 s
    PASS  macros       7 of 7 items passed, 40 s
    PASS  design       14 of 14 items passed, 63 s
    PASS  crossings    5 of 5 items passed, 65 s
    PASS  parasitics   3 of 3 items passed, 80 s
    PASS  electrical   13 of 13 items passed, 81 s
    PASS  slack        36 of 36 items passed, 81 s
    PASS  corners      11 of 11 items passed, 86 s
    PASS  lvs          7 of 7 items passed, 122 s
    PASS  equiv        6 of 6 items passed, 164 s
    PASS  clocks       16 of 16 items passed, 284 s
    PASS  constrained  19 of 19 items passed, 284 s
    PASS  exceptions   3 of 3 items passed, 284 s
    PASS  sdc          21 of 21 items passed, 284 s
    PASS  routing      6 of 6 items passed, 487 s
    PASS  coverage     3 of 3 items passed, 487 s
    PASS  bench        15 of 15 items passed, 488 s
    PASS  drc          3 of 3 items passed, 530 s
    PASS  gatesim      22 of 22 items passed, 546 s
    PASS  power        4 of 4 items passed, 579 s
    PASS  mutants      2 of 2 items passed, 625 s
    PASS  ir           2 of 2 items passed, 631 s
    PASS  rtl          7 of 7 items passed, 696 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS denoiser: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Figures of the first run:

==========================  =====================  =====================
figure                      r17 (244740c)          r22
==========================  =====================  =====================
setup at SS                 +23.3 ps               +16.7 ps
hold at FF                  +5.0 ps                +8.1 ps
port skew                   21.4 ps                12.1 ps
clock-pin slew at TT        17.9 ps                15.7 ps
drop VDD / VSS              0.29 / 0.17%           0.14 / 0.19%
die                         130.464 x 130.140 um   130.896 x 130.140 um
utilization, routed         45.9% (55.8%)          46.5% (56.2%)
cells, placed / logic       39,198 / 34,249        40,217 / 34,676
SLVT share                  1.1%                   0.7%
power (estimate)            80.4 mW                80.4 mW
mutants, all / control      86.7 / 95%             86.7 / 95%
==========================  =====================  =====================

The utilization and SLVT figures are the floorplan check's on the routed database, and the
drop and slack figures rest on the SRAMs' typical-only views, so they are estimates.

Lane
====

The lane went from synthesis to its views at 6 threads in 3 h 13 min (10:06 to 13:19 UTC).
The clock split changed nothing here: neither its closure nor its ECO stage split a net.
Slack at SS and hold at FF from the stages' own reports, against the r17 lane:

======================================  ===============  ===============
stage                                   r17              r22
======================================  ===============  ===============
placement, after repair                 +1.0 ps          +9.0 ps
routed, at the closure                  +2.5 / -7.8 ps   -20.7 / -79.4 ps
ECO round 1, closed database            +7.0 / -21.8 ps  -28.2 / +3.4 ps
ECO round 2, closed database            +5.7 / -7.9 ps   +4.6 / -13.7 ps
final views, setup at SS                +5.0 ps          +3.9 ps
final views, hold at FF                 +3.4 ps          +1.4 ps
======================================  ===============  ===============

The second round added 184 hold buffers and routed 375 nets again. Its first route
attempt stopped on a pin without access (DRT-1231, ``u_cordic/z[12][9]``), and the second
routed every net. The first round split two leaf nets of the capture ports at their far
registers, and neither split took a clock buffer along.

Sign-off of this lane (with the release bars, 13:19 to 14:05 UTC) failed on three checks:

======================  ==============================================================
check                   first miss
======================  ==============================================================
slack                   setup -5.2 ps at SS, ``in_valid`` to ``u_capture/re_last``,
                        3 of 14,169 endpoints (the stage's own report read +3.9 ps)
clocks                  port skew 47.26 ps at TT against 47.05 ps,
                        ``u_estimate_port/data[35]`` at 293 ps against a mean of 245.7 ps,
                        4 of 174 port registers over
record                  cell area 6,815.7 um2 against 6,632.4 um2, wire length 313,780 um
                        against 298,860 um (the r17 figures)
======================  ==============================================================

Hold read +1.4 ps at FF, and 26 checks passed, with ``drc``, ``gatesim``, ``mutants`` and
``rtl`` among them.

The late estimate port and one very slow clock gate share a cause. The closure fed
``u_estimate_port``'s clock gate from ``clknet_leaf_3_clk`` through a tap (``clock_tap10001``
at the east edge), and that leaf also drives ``u_cordic``'s clock gate and a delay buffer.
Its three sinks lie in three directions, and the net runs 205 um on M4 and M5 round the
memories. The ECO stage sizes a driver up before it splits a net, so the leaf went from
BUFx8 to BUFx12 in the first round (90.5 ps at SS at the cordic's gate) and to BUFx16f in
the second (126.3 ps), and OpenSTA reads 114.2 ps at TT at that gate on the final database.
Sign-off's clock-pin check counts 4,489 clock pins (worst 57.5 ps, at a
capture port's ``wdata[97]``) and does not list the gate. The edge is set by the wire, so a
larger driver does not help.

A first attempt (ce3c558) gave a slow clock pin more than 20 um from its driver a buffer
of its own at once, on a net with other sinks. It put a BUFx4 in series ahead of the
cordic's gate, 66 ps later than the sized leaf had been, and after the first round's
reroute the lane read -82.0 ps of setup (tns -3,743 ps) and -18.7 ps of hold. It was
reverted in 57df3db and the run stopped in its ECO stage. The fix belongs in the tree: a
leaf that the closure taps for a port gate must not run 205 um round the memories.

Lane, second build
==================

Two causes stood behind the failed sign-off. The port budgets hang on the register whose
clock arrival is nearest the mean, picked by ``at_mean_arrival`` when the constraints are
read. Sign-off reads the parasitics first, the flow read them afterwards, and so the flow's
reference register at SS arrived 32.6 ps earlier than sign-off's
(``u_datapath/u_removal/early_middle_1[18]`` at 314.7 ps against
``u_datapath/u_correlator/accumulator_q[24]`` at 347.3 ps). Read in sign-off's order, the
same database gives -5.2 ps on the three failing paths in a plain OpenSTA session and
-4.8 ps in the flow's final timing. The closure, ECO, fix and final timing stages and the
ECO reports now read the parasitics first (1820e56, 0147e45).

The estimate gate's tap was the other. The closure's estimate now counts 0.7 ps for each
micron from the tree net's nearest pin to the group, from the 39 ps of wire over 57 um that
the leaf net showed. With it the gate is fed from ``clknet_1_1__leaf_clk`` (estimated
326.4 ps against a mean of 321.2 ps), whose other sinks are tree buffers, as in r17. A
first try also left the tap 10 um from the tree net with the long wire as its own. The ECO
read 96.5 ps of slew at SS at the gate behind it, sized the tap to BUFx16f (98.1 ps) and
then moved it to its sink, and the second round's setup repair crashed OpenROAD (signal 11
in ``Resizer::stitchTrees`` under the buffer-removal move). The tap went back to its sinks
and the ECO's setup repair no longer removes buffers (b291c9a). The lane was built again
from its closure at b291c9a, at 6 threads.

======================================  =================  =================
stage                                   first build        second build
======================================  =================  =================
routed, at the closure                  -20.7 / -79.4 ps   -20.7 / -79.4 ps
closure, cells added / nets rerouted    75 / 225           429 / 930
ECO round 1, closed database            -28.2 / +3.4 ps    -28.8 / -5.9 ps
ECO round 2, closed database            +4.6 / -13.7 ps    -8.0 / -7.0 ps
final views, setup at SS                +3.9 ps            +1.4 ps
final views, hold at FF                 +1.4 ps            +3.1 ps
======================================  =================  =================

The closure's extra cells are hold buffers, 438 in the trial of the same step. The
reference register that a session with SS and FF loaded picks is about 3.5 ps late at both
corners, so the closure saw the output ports' hold that much worse than sign-off does.

Sign-off, first with ``--record`` (the cell area and the wire length had moved more than
2% from r17) and then with the release bars, from the clone at b291c9a (the clone took
7f172a1, which changes only the flag ECO's scripts, during the release run)::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF PASS lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

==========================  =====================  =====================
figure                      r17 (244740c)          r22
==========================  =====================  =====================
setup at SS                 +5.0 ps                +1.4 ps
hold at FF                  +3.4 ps                +3.1 ps
port skew at SS             31.7 ps                42.9 ps
clock-pin slew at TT        30.1 ps                57.5 ps
drop VDD / VSS              0.34 / 0.27%           0.22 / 0.11%
die                         179.712 x 130.140 um   180.144 x 130.140 um
utilization, routed         46.0% (59.1%)          47.2% (59.8%)
cells, placed / logic       51,235 / 43,164        53,809 / 43,486
SLVT share                  0.6%                   0.5%
power (estimate)            54.6 mW                55.0 mW
mutants, all / control      90 / 100%              90 / 100%
==========================  =====================  =====================

Still open on this lane:

* The routed utilization, 47.2% by the floorplan check, is over the 46.5% that the check
  allows around the 45% target (42.3% at the placed stage). The repeatable synthesis added
  3% of cell area, and the closure 429 cells. The outline goal of 23,600 um2 leaves 1.2 um
  of width, which alone brings it to 46.7%, so the cell area has to come down as well.
* The worst port register is now ``u_cordic/x[9][20]``, 42.9 ps after the mean at SS
  against 47.05 ps, and the worst clock pin reads 57.5 ps at TT against 60 ps
  (``g_capture_port[0].u_port/u_memory/wdata[97]``).
* OpenSTA reads 64.1 ps of slew at TT at ``u_cordic``'s clock gate (114 ps in the first
  build), which sign-off's clock-pin check does not count, and 166.7 ps at the input of
  ``clkbuf_leaf_3_clk``, which the tap's wire on ``clknet_1_1__leaf_clk`` slows.

The denoiser went through its closure, ECO and views again at 1820e56 and at b291c9a, since
both commits change those stages' scripts. Its closure took no tap, and both builds wrote
the same final database as the first (the same checksum in sign-off's inputs). It is
``SIGNOFF PASS`` with the release bars at both commits (29 passed, setup +16.7 ps, hold
+8.1 ps).

Rounded lane
============

The first r22 rounded lane (the ECO on the lane above, at 3 threads) failed sign-off on two
checks. Its [frozen] list named the gates of the r17 synthesis, and sign-off found 122
changes unlisted and 125 names matching nothing. Hold missed by 5.8 ps at FF from
``u_datapath/zr_i[12]`` to the scan input of ``u_correlator/buffer[60]``, because the z loads
that move onto the new logic leave the ``zr`` QN nets lighter. The list is now written by
eco/frozen_except.py (8cbefa8), and the ECO puts a BUFx2 in front of each hold endpoint from
``zr`` (cd8af78). Rebuilt at cd8af78:

======================================  ===============  ===============
figure                                  first build      rebuilt
======================================  ===============  ===============
cells added / spares used               223 / 2          237 / 2
nets routed again                       310              329
hold from ``zr`` at FF, estimated       \-               -6.0 to +8.7 ps
setup at SS, flow / ``signoff``         +1.2 ps / \-     +1.4 / +1.4 ps
hold at FF, ``signoff``                 -5.8 ps          +2.8 ps
``frozen`` (run on its own)             fail             8 of 8
======================================  ===============  ===============

A record run and a run with the release bars, both on the rebuilt database, are ``SIGNOFF
PASS`` (29 and 30 checks passed): setup +1.4 ps at SS, hold +2.8 ps at FF, 55.0 mW.

Flagged lane
============

The flag's ECO ran again on the rebuilt rounded lane at 2 threads. It builds the correction
from the CORDIC output flops, since four of its bits have no net in the r22 lane, and maps 59
cells on the ring side and 170 on the core side. It added 274 cells (34 flops, 16 buffers of
its repair) and took 16 spares (nine flops and seven gates). The route stopped once on a pin
without access (``u_cordic/z[12][9]``'s scan enable) and finished on the second attempt with
371 nets, after 72 minutes. The eco stage took 134 minutes at 2 threads in all.

eco/frozen_except.py now lists base cells that are gone from the revised netlist too, which
the flag needs for the nine spare flops renamed to its registers. From the rounded and
flagged netlists it wrote 27 changed cells and 9 gone ones beside the new names: 7 spare
gates, the 8 ``ring_out`` flops of the register read, and 12 chain registers whose scan
input now comes from a new flop.

A ``--record`` run on it is ``SIGNOFF FAIL`` (24 passed), on five checks::

    slack     setup/func/SS: -0.013774 ns, u_datapath/u_cordic/y[13][23]$_DFFE_PP_/QN to
              u_datapath/theta[3][15]$_SDFFCE_PN0P_/D; 9 of 14243 endpoints miss
    clocks    slew/func/TT: 72.218 ps (at most 60), u_threshold_sync/stage1[0]$_DFF_P_/CLK;
              6 of 4514 pins over
    equiv     registers: 57 of 4509 registers' next states differ from the synthesised
              netlist: u_core_settings._1377_ ... (28), u_core_settings.active_header[...] (28),
              u_datapath.convergence_flag
    rtl       registers: 1 of 4584 registers' next states differ from the RTL:
              u_datapath.convergence_flag
    gatesim   test=flag: ring frame 87 came back as 18 3f 01, expected 18 3f 00

The ``rtl`` and bench misses have one cause. The CORDIC's ``out_upper`` is the inverse of
``y[13][23]``, so that flop's QN is ``cordic_upper`` itself, and the rebuilt correction took
it as the inverse. eco/layout_flag.tcl now inverts it (87a6641), which matches the exhaustive
simulation in eco/layout_flag_nets.py. The other three are not fixed. The new logic hangs
on the QN nets of the CORDIC output flops, whose paths into ``theta`` kept 1.4 ps in the
lane, so each of the 18 sources now feeds the new logic through a BUFx2 at its flop
(6ff20f1). The new synchronizer flops
joined a leaf that their load puts over the slew limit. The flag's own synthesis numbers the
unnamed registers of ``u_core_settings`` differently from the base's, so the equivalence
check pairs the wrong registers (this passed in r21, where the numbers happened to agree).
The flagged lane's ECO was started again with both fixes at 4 threads (18 sources buffered,
300 cells added, 16 spares, 393 nets to route) and was still routing when the run was
recorded.

Top
===

The first r22 top did not converge after its closure:

======================================  ===============  ===============
stage (SS)                              first build      second build
======================================  ===============  ===============
routed, at the closure                  -6.5 ps          -6.5 ps
closure session, after its repairs      -0.3 ps          +10.0 ps
closed database (closure rerouted)      -105.8 ps        -7.3 ps
ECO round 1, session                    -19.0 ps         +4.6 ps
ECO round 1, rerouted                   -75.3 ps         -15.2 ps
ECO round 2, session                    -30.6 ps         +2.5 ps
ECO round 2, rerouted                   stopped          +2.5 ps
fix stage, session                      \-               +5.8 ps
======================================  ===============  ===============

The worst path after the closure ran from ``u_core_reset/late`` to
``u_channel0/bus_data[45]``, through three BUFx2 that the closure's repair_design had put on
long nets::

    wire5764/Y (BUFx2_ASAP7_75t_L)     28.6 fF, slew 143.7 ps
    wire5760/Y (BUFx2_ASAP7_75t_L)     24.9 fF, slew 167.1 ps
    wire5748/Y (BUFx2_ASAP7_75t_L)     35.4 fF
    u_channel0/bus_data[45]/D          slew 451.9 ps, slack -105.8 ps

The repairs run on the extraction of the routed database, in which a net that they create
has no parasitics, so the resizer saw no wire behind these buffers. The top's closure and ECO
now estimate every net from placement and read the extraction over it (870c7fd), and the fix
stage does the same (6911693). A trial on the closure's input showed the mechanism first:
the same 43 nets got BUFx4f to BUFx16f instead of 37 BUFx2, and the session read -3.0 ps
after the setup repair instead of -0.3 ps. The partitions keep the shared scripts as they
were signed off.

After the first ECO round the worst path was ``eg_tready`` into ``u_node/held[9]``, -15.2 ps,
captured by a tap whose delay buffer ``port_clock_delay5715`` sits at the end of 72.6 ps of
wire from ``clkbuf_merge_5`` with 241 ps of slew at its input. The round had sized
``clkbuf_merge_5`` up from BUFx16f to BUFx24 for that slew. The tap's register arrives at
506 ps against the mean of 545.6 ps. The second round's repair of the data path closed it.

The top was built again from its closure at 8 threads in the clone (870c7fd), and its fix
stage at 6911693. The fix stage added three buffers at data inputs that reach logic
directly, moved no port register, and read +5.8 ps in its session. ``signoff`` on the final
database is ``SIGNOFF OPEN`` with only ``rtl`` open in a ``--record`` run (28 passed), and
with the release bars, which fail an open item, ``SIGNOFF FAIL`` on ``rtl`` alone (29
passed):

==============================  ===================  ===================
figure                          r21 (c18be09)        r22 (6911693)
==============================  ===================  ===================
setup at SS                     +4.1 ps              +5.5 ps
hold at FF                      +3.0 ps              +5.2 ps
port skew SS / TT / FF          35.0 / 23.6 / 20.9   25.6 / 21.6 / 23.5
clock-pin slew at TT            56.3 ps              47.7 ps
drop VDD / VSS                  1.52 / 1.70%         1.52 / 1.71%
power                           303.6 mW             304.8 mW
cells (``signoff`` size)        6,703                6,714
SLVT share, routed              2.7%                 0.8%
==============================  ===================  ===================

The worst setup path is ``eg_tready`` into ``u_node/held[9]`` and the worst hold path
``ing0_data[3]`` into ``u_ingress0/spare[3]``. The project's own scripts pass on this top:
scripts/scan_shift.sh shifted 7,613 bits through each chain and measured 7,357, 7,356, 7,356
and 1,333 stages, scripts/rtl_registers.sh matched 2,363 of 2,363 register bits in
synth.v and final.v, and scripts/four_state.sh passed in both orders.

Flat timing (scripts/flat_timing.sh, on the lane's and the denoiser's release runs and the
top's record run, 388 s)::

    mode   corner level     instance    setup_wns  hold_wns  own_wns  own_hold
    func   SS     all       -                 1.7      11.5        -         -
    func   SS     lane      u_lane0           1.7      27.6      1.4      26.6
    func   FF     all       -               175.8       3.6        -         -
    func   FF     lane      u_lane2         374.6       3.6    124.0       3.1
    func   FF     chest     chest           175.8       5.2    175.8       5.2
    shift  FF     all       -              4018.0       3.6        -         -

Flat timing meets in both modes at SS and FF, and the reference registers of the port
budgets are those of sign-off at every corner. The flat hold in the lanes is 0.5 ps better
than each lane alone. In r21 the worst flat hold had been +0.6 ps, at the top, from lane 0's
estimate port into ``u_channel0``.

The top with the rounded lane was assembled from this top and the rounded lane's GDS
(``make -f eco/rules.mk eco-chest-rounding``). The top with the flagged lane was assembled
in the same way but not signed off, since its lane fails.
