=============================
r24: the top on a shorter die
=============================

The r23 top missed its die-area goal by 200.9 um2 (905.796 x 151.470 um against at most
137,000 um2). Commit 387d17e keeps the core as it was and takes the margin between the core
and the long edges from four rows (1.08 um) to two (0.54 um). The die is 905.796 x 150.390
um, or 136,222.7 um2, at 6.02:1. The partitions and both lane revisions are r23's, and
only the top and the tops of the two revisions are laid out and signed off again, in the
clean clone with build/ outside the checkout, at 12 threads.

The bump feed points come from the new floorplan (``make bump-sources``, ef0550a): the same
81 VDD and 77 VSS bumps, 0.54 um lower. The pins on the west edge moved 0.576 um down with
the partitions, and the pins on the long edges kept their x positions.

Scan enable to the partitions
=============================

The partitions' ``scan_en`` pins are bounded at 640 ps from the port less the pin's setup arc
(308.9 ps in the lane's view), so the wire from the south centre to lanes 0 and 3, 360 um
away, has 331.1 ps. Up to r23 that path was whatever repair built from the port's net,
shared with the top's own scan enable tree, and it met by 31.0 ps in r23. Three trials on
the new floorplan, at 12 threads:

1. The floorplan alone (387d17e). Global routing took two 110 um nets of lane 0's path along
   M2 and M3, and the path came out of the detailed route 74.6 ps over its bound::

       wire2813/Y (BUFx16f_ASAP7_75t_SL)     36.7    74.0
       wire2809/Y (BUFx24_ASAP7_75t_SL)     105.0   179.0
       wire2807/Y (BUFx16f_ASAP7_75t_SL)    109.2   288.2
       ...
       u_lane0/scan_en (lane)                33.9   405.7   (required 331.1, slack -74.6)

   The closure's setup repair inserted two buffers and reached -69.9 ps, and the trial was
   stopped in the closure's route.

2. The path's nets marked as clock nets in the tree stage, so that global routing kept
   them to M4 to M7, and marked back at the closure (4addca5). Global routing laid net2809
   along 115 um of M4, and the routed path to lane 0 met by 9.0 ps. The closure's clock-net
   passes run before its own hook, though, so they read the nets as clock nets and split
   three of them at their far sinks, which put the path at -66.3 ps before the setup repair
   recovered it. The nets that the closure touched were routed again on the signal layers,
   and after the first ECO round the path read -20.5 ps (u_egress -6.5 ps besides). The
   second round's setup repair then stopped on that path::

       [ERROR RSZ-0074] Failed to build tree from global routes for pin 'wire2809/Y' and net
       'net2809' at grid (382185, 13395): found route to 1 pins, expected 2

   The r23 lane's fix stage stopped on the same error on another net. The marks were taken
   out again (237dce4).

3. A spine of the partitions' own from the port, a BUFx12f every 60 um along the south band
   (974b44b to 7ccbaef), beside the reset spines. Made dont_touch as those are, it stopped
   repair on the port net, whose other loads form the top's tree (RSZ-3006), and a buffer
   between them was then taken out onto the spine by the placement's setup repair
   (ODB-0373) or, held as well, left the top's tree unrepaired (-1,550 ps at a scan flop's
   SE pin). The spine is now left open to repair, and the top's tree stays on the port net.

Figures of the third trial from the stages' own reports, worst setup at SS (hold where
given), against the same stages of r23:

=====================================  ==================  ==================
figure                                 r23                 r24
=====================================  ==================  ==================
placement, after repair                -99.7 ps            -28.0 ps
tree stage                             -56.2 ps            -29.6 ps
global route, after repair             -35.8 / -6.5 ps     -28.9 / -18.7 ps
routed, at the closure                 -41.3 / -17.9 ps    -53.8 / -14.7 ps
closure session, after its repairs     +0.4 / +8.0 ps      -6.6 / +8.0 ps
closed database (closure rerouted)     +3.8 / +7.2 ps      -25.7 / -0.0 ps
=====================================  ==================  ==================

On the routed database the spine brings ``scan_en`` to lane 0's pin at 306.4 ps (+24.7 ps),
to lane 3's at 303.7 ps (+27.4 ps) and to lanes 1 and 2 with 65 ps to spare (OpenSTA at SS on
the closure's extraction). The worst routed paths are now those from ``eg_tready`` into the
egress registers (``u_egress/ports_sent[6]``, -63.5 ps in that session, -17.2 ps in the
closure's own after its clock and port-register passes), which the r23 closure repaired.
Here its repair left -6.6 ps on three of them, for the ECO rounds and the fix stage.

The closure added 555 cells and routed its 1,053 nets again at the first attempt (1,923 s),
with no router violation left. On its routed database the spine holds (lane 3 +14.3 ps, lane
0 +23.2 ps), and the misses are the egress paths from ``eg_tready``, as after r23's closure
but larger (``u_egress/eg_tdata[31]`` -33.9 ps, ``ports_sent[6]`` -30.2 ps in OpenSTA at SS on
the first ECO round's extraction; -25.7 ps, 272.2 ps in all, in the ECO's own report).

ECO rounds, fix stage and swaps
===============================

The third trial went on from its closure in the same clean clone (d167b24 for the last
stages), each repair judged on new nets estimated from placement and each route taking
about 36 minutes, however few its nets:

===========  =================================  ==============================  =====
stage        repair (cells, nets routed again)  estimate, then routed (SS)      hold
===========  =================================  ==============================  =====
closure      555 cells, 1,053 nets              -6.6 ps, then -25.7 ps          -0.0
ECO round 1  27 added, 17 resized, 93 nets      -10.5 ps, then -37.2 ps         3.8
ECO round 2  4 added, 9 resized, 34 nets        +0.5 ps, then -18.2 ps          3.8
ECO round 3  3 added, 4 resized, 22 nets        +2.5 ps, then -10.4 ps          3.8
fix stage    11 added, 3 resized, 36 nets       -4.0 ps, then -9.3 ps           6.1
===========  =================================  ==============================  =====

Every miss was a path from ``eg_tready``, which enters 115 um east of its first buffer and
runs another 200 um west to the ``ports_sent`` counter, into egress registers clocked 80 to
90 ps before the register that the port budgets count from::

    470.0 1114.5 ^ input external delay            (reference u_ingress0/out_data[9], 644.5)
     51.9 1166.4 ^ eg_tready (in)
    ...
    137.3 1464.0 v u_egress/_3852_/Y (OA211x2_ASAP7_75t_SL)
          1495.5 ^ u_egress/eg_tvalid$_SDFFE_PP0P_/CLK    (554.5 after the edge)
          -17.4   slack (VIOLATED)

That reading, -17.4 ps, is of the fix stage's database in a session with SS alone, as
sign-off times it. The flow's repair sessions load SS, TT and FF together, and there the
register nearest the mean arrival is another one, which is why they read -9.3 ps.

A stage of threshold-voltage swaps follows the fix stage (f1a6d4b, d167b24). Its first version
judged setup and hold in one session with SS and FF loaded, reached -0.7 ps with three swaps,
and the final timing read -6.3 ps, the reference register 5.6 ps later at SS. It now works in
sessions of one corner, setup at SS and hold at FF, in three passes. It swapped
``clkbuf_regs_0_clk`` and ``clock_balance3093`` of the top's register tree from LVT to RVT
(10.7 ps later at SS on the first), which moves the egress capture clock later and leaves
the ingress tree and the partitions' clocks as they were. The stage's own reading is +4.8 ps
at SS and 3.6 ps of hold at FF, and the flow's final timing:

==========  ==========  ===========
mode        corner      setup / hold
==========  ==========  ===========
func        SS          +2.8 / +18.4 ps
func        TT          +96.5 / +10.6 ps
func        FF          +144.4 / +3.6 ps
shift       SS, FF      +3,881.2 / +18.4 ps, +4,033.3 / +3.6 ps
==========  ==========  ===========

Shift-mode timing in the flow
=============================

The flow's own shift-mode timing of the r23 top read -10.0 ps of hold at SS on 18 ingress
D pins, where ``signoff`` read +14.0 ps. The kit's clock gates condition their open-gate arc
on ``(ENA) + (!ENA * SE)``, and with ``scan_en`` held at 1 and ENA unknown, OpenSTA carried no
clock through them. In the flow's session at SS only 1,152 of the top's 2,304 register clock
pins had an arrival, since the 1,152 egress registers behind the 16 gates had none, and the
mean clock arrival was 553.5 ps against 578.0 ps with every register counted. The port
budgets then took ``u_ingress2/spare[21]`` as their reference register, 24.5 ps earlier than
sign-off's. Sign-off reads copies of the sequential libraries without that condition.
Commit 3211efe does the same in the flow's shift-mode sessions. Shift-mode hold on the r23
databases, before and after:

==========  ==============  ==============  ==============  ==============
level       SS hold before  SS hold after   FF hold before  FF hold after
==========  ==============  ==============  ==============  ==============
top         -10.0 ps        +12.8 ps        +2.2 ps         +7.1 ps
lane        +35.1 ps        +20.8 ps        +10.6 ps        +3.0 ps
denoiser    +30.1 ps        +9.9 ps         +8.8 ps         +6.2 ps
==========  ==============  ==============  ==============  ==============

The partitions' shift-mode figures fall to their functional ones, since their gated
registers are now timed as well. The 1.2 ps left at the top come from the port driving
cells, which the flow sets after reading the constraints. The partitions' timing stages
and the revised lanes' ran again with the new script and wrote the same timing views, byte
for byte.

CI
==

Commit 0808c2c runs the CI checks in four groups side by side, each with its own log. On a
clean clone of that commit, beside the top's detailed route at 12 threads, ``.ci/run``
took 934 s (22 checks passed), against 1,215 s for the landing of ffde44c. A group that
stops before its last check fails the run: a copy in which one group exits after its first
check ended ``4 passed, 1 failed`` with ``failed: model_and_rtl, stopped before its end``.

Sign-off
========

``signoff run --release`` on the three tops, side by side at 4 jobs each in the clean clone
at d167b24 (about 100 minutes, most of it in drc):

===========================  ==========================================  ================================
configuration                verdict                                     not applicable
===========================  ==========================================  ================================
signoff/chest.toml           ``SIGNOFF PASS chest: 30 passed``           frozen, antenna, rebuilt, faults
signoff/chest_rounding.toml  ``SIGNOFF PASS chest_rounding: 31 passed``  antenna, rebuilt, faults
signoff/chest_flag.toml      ``SIGNOFF PASS chest_flag: 31 passed``      antenna, rebuilt, faults
===========================  ==========================================  ================================

The release compares the main figures with the r23 tops' rows of runs/signoff.csv, and all
lie within 2% (setup 0.002896 against 0.002995 ns, hold 0.003613 against 0.007084 ns, die
area 136,220 against 137,200 um2, wire length 245,330 against 240,780 um, cell area 1,936
against 1,909.2 um2). Items of the base top's run::

    slack        setup +2.9 ps at SS, hold +3.6 ps at FF
    clocks       port_skew/func/SS/clk 0.043507 ns (at most 0.04705)
                 slew/func/TT 54.583 ps (at most 60)
    ir           drop/VSS 1.7131 % (at most 2.4), drop/VDD 1.469 %
    goals        die_area_um2 1.3622e+05 (at most 1.37e+05)
    rtl          2364 of 2364 registers' next states proved equal to the RTL

The swaps moved the port registers' mean arrival, so the top's port skew rose from 39.2 ps
(r23) to 43.5 ps and its clock-pin slew at TT from 48.2 to 54.6 ps, both within their
limits. The project's own checks on the r24 top: scripts/scan_shift.sh chest passed (7,361,
7,360, 7,356 and 1,339 stages), scripts/rtl_registers.sh matched 2,364 of 2,364 register
bits, and scripts/check_floorplan.tcl passed on the placed and the final database (outline
6.02:1, SLVT 1.6%). scripts/flat_timing.sh on the release runs' folders of the r23
partitions and the r24 top met both modes at SS and FF (setup +2.9 ps, hold +3.3 ps in
lane 2 at FF, the reference register the same as sign-off's). ``make handoff`` wrote the base, rounding and flag views from d167b24
(runs/handoff).

Not done in this run
====================

* The record runs of the three tops (``--only`` bench, size, placement, routing, power,
  slack, sdc, exceptions and constrained, with ``--record``) wrote all 14 of each top's
  figures to runs/signoff.csv. Whole record runs were not made.
* The ``ports_sent`` counter and the egress logic that feeds it lie 200 um apart, so
  ``eg_tready`` crosses 315 um of the south band. A placement that keeps the counter by the
  egress formatter was not tried.
* OpenROAD's setup repair can still stop with RSZ-0074 in the top's ECO rounds and fix
  stage, which buffer. It did not in this run.
* The revised lanes' routed utilization (46.63% and 46.8%) is still over the 46.5% allowed.
