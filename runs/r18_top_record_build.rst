========================================================
r18: the top built for the record and signed off in full
========================================================

The top was built by ``make views LEVEL=chest THREADS=12`` from its placement, against the
r17 views of the lane and the denoiser, with the top's closure hook (commits 9e75ff7 to
d166a3f) and the ECO fix of commit b4c6546. The partitions' stages were kept as they were
built in r17. ``signoff`` ran on the top from commit 7e4a9d7, the first full run at the top
since r14. Slack rests on the SRAMs' typical-only views, so every slack figure is an
estimate.

Closure at the top
==================

The shared port-register pass fed ten late groups from higher up the tree, four of them
from the root net of the register tree. The top's hook then read each new tap's arrival at
the existing load of its net nearest to it. Read at the driver, as a new pin without
parasitics is, the four root-net taps looked 148 ps early, and a first attempt put seven
delay buffers ahead of each. That attempt was stopped before its route. With the nearest
load the same taps read 513 and 459 ps against the mean of 579.1 ps and got two to five
BUFx2 each, and the tap wires were assumed in the session with ``set_assigned_delay``. A
trial of the hook before that, without the assumed wires, read -31.8 ps of setup from
``eg_tready``, since the repair saw the egress registers 90 ps early.

The hook also put delay buffers ahead of 16 early ingress leaves, sized the three scan-out
port buffers from BUFx2 to BUFx12f, and buffered 25 ring, scan and estimate nets beside the
partition pin that drives them.

============================================  =====================================
closure, own extraction                       r18
============================================  =====================================
routed, setup SS / hold FF                    +54.0 / -129.4 ps
slew violations, buffers                      81, 54
hold endpoints, buffers                       928, 3,181
cells added                                   5,782
after the repair (estimate)                   +1.7 / +8.0 ps
route                                         one attempt, 40 minutes, 0 violations
============================================  =====================================

ECO rounds
==========

The first ECO attempt stopped on a port in its slew list (STA-2204), as the trial had.
The shared script now finds a port's net in the database (b4c6546), so the partitions'
ECO stage runs again at their next build.

==================================  ========================  ========================
figure                              round 1                   round 2
==================================  ========================  ========================
read, setup SS (TNS) / hold FF      -221.1 (-5,117) / -50.0   -117.1 (-4,817) / +2.6
slew pins                           22                        1
drivers sized, hold buffers         12, 1,332                 \-, \-
cells added, resized                1,356, 81                 18, 94
after the repair (estimate)         +0.1 / -2.2 ps            0.0 / +3.7 ps
route                               40 minutes                35 minutes
==================================  ========================  ========================

The estimates missed the routed result by 117 and 66 ps. Both rounds repaired on
placement estimates of the new nets, and the router took the hold buffers' nets along
detours (``hold8676``, a BUFx2, drives 17.1 fF on the worst path). After round 1 the port
registers were all within the limit at SS (worst -42.7 ps at ``u_egress/ports_sent[2]``,
mean 581.9 ps).

Sign-off
========

``signoff run -j 12 signoff/chest.toml`` from 7e4a9d7 on the final database::

   OPEN  electrical   10 of 13 items passed
         fail slew/func/SS: 1 pins over; worst hold6536/A 0.3425 ns (at most 0.32)
         fail port_buffers: 3 ports meet logic with no buffer or pad between: scan_in[0], scan_in[1], scan_in[2]
   OPEN  slack        29 of 30 items passed
         fail setup/func/SS: -0.065598 ns (at least 0), u_core_reset/late$_DFF_P_/QN to u_channel0/bus_data[82]$_SDFF_PP0_/D; 103 of 7465 endpoints miss, by 3.031 ns in all
   OPEN  clocks       14 of 16 items passed
         fail port_skew/func/TT/clk: 0.054257 ns (at most 0.04705), u_egress/ret_credit$_SDFF_PP0_/CLK at 0.4998, mean 0.4456; 32 of 389 port registers over
         fail port_skew/func/FF/clk: 0.062626 ns (at most 0.04705), u_egress/u_fifo/read_select[6]$_SDFFE_PP0P_/CLK at 0.4305, mean 0.3679; 35 of 389 port registers over
   ERROR rtl          read_slang: Design elaboration failed

The run ended::

   SIGNOFF FAIL chest (not signed off): 25 passed; failed: rtl, record; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

=================================  ======================================
figure                             r18 top, ``signoff``
=================================  ======================================
setup SS / hold FF                 -65.6 ps (103 endpoints) / +3.6 ps
port skew SS / TT / FF             41.9 / 54.3 / 62.6 ps (0 / 32 / 35 over)
clock-pin slew at TT               46.5 ps
drop VDD / VSS                     1.52% / 1.70% (at most 2.4%)
DRC / LVS                          0 (292 of 1,456 windows) / pass
die                                900.180 x 151.470 um (5.94:1)
placed / logic cells               18,431 / 6,703, SLVT 1.0%
power                              303.4 mW, 299.0 mW of it in the partitions
=================================  ======================================

The ``rtl`` row was then put into signoff/pending as a ``tool:`` row with the small case,
and ``signoff run -j 8 signoff/chest.toml --record`` from commit 1879a72 wrote the top's
figures into runs/signoff.csv::

   SIGNOFF OPEN chest (not signed off): 25 passed; open: rtl, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Structure, equivalence, crossings, constrained, gatesim, IR, LVS and routing pass at the top
for the first time. r14 had failed them on the partitions' undriven ``scan_en``, the
reset crossings and the grid.

What is left
============

* Setup: the worst paths run from the core reset synchronizer's last stage
  (``u_core_reset/late``) to the synchronous resets of the channel registers at both ends
  of the strip, and from ``eg_tready`` to the egress registers. Each carries three to six
  hold buffers and two long wires. The hold buffers come from the FF corner, where the
  channel registers are clocked 60 ps or more after the reset register.
* Port skew at TT and FF: the egress taps hang on the register tree's root net with long
  wires and BUFx2 delay chains. Wire delay does not scale with the corner as cell delay
  does, so the registers that sit at the mean at SS are 54 and 63 ps late at TT and FF.
  A tap must be fed through cells of the same kind as the rest of the tree.
* ``scan_in[0]`` to ``scan_in[2]`` meet the lanes' pins with no buffer. The scan stitching
  gives the chains an output buffer but no input buffer.
* One hold buffer's input at 342 ps of slew.
* ``rtl``: yosys-slang stops on the lane's ``parameter real LANE_RATE`` once the lane is
  black-boxed, as the check does at the top. The case in tests/tool/real_parameter shows
  it on a two-module design. The lane's own ``rtl`` check passes.

A third ECO round, run as a trial on a copy of the final database at 4 threads (not a
stage of the flow), read -65.6 ps and repaired 5 cells added and 30 resized to an estimate
of +0.9 ps. Routed (66 minutes) and read by the ECO's own extraction, it gave setup
-22.2 ps at SS (TNS -62.7 ps), hold +3.6 ps at FF and two slew pins. A further round
helps, but the paths need fewer hold buffers in the first place.

Scan shift and flat timing
==========================

``scripts/scan_shift.sh chest`` on the final netlists passed on every chain: lengths 7,357,
7,356, 7,356 and 1,333 (ring clock), through all five partitions.

``scripts/flat_timing.sh`` read both netlists of every level with each level's own
parasitics, from the sign-off folders of the lane and the denoiser (r17) and of the top
(r18). In picoseconds:

=====================  ==============  ==============  ==============  ==============
level                  setup SS        own setup       hold FF         own hold
=====================  ==============  ==============  ==============  ==============
chest                  -65.6           -65.6           -44.8           +3.6
lane 0 to 2            +3.0            +5.0            +3.4            +3.4
lane 3                 -114.9          +5.0            +3.4            +3.4
denoiser               +9.2            +23.3           +1.0            +5.0
=====================  ==============  ==============  ==============  ==============

Lane 3's miss runs from the top's ``scan_en`` port to the lane's capture memories in the
functional mode, where ``scan_en`` is timed in one period. It reaches lane 3's pin at 475
ps (a BUFx2 at the end of the top's chain drives 23.5 fF at 120 ps of slew), and the
lane's own buffers take another 526 ps to the memory's enable. The top's own run reads the
same pin through the lane's view at +141 ps. The top's hold miss runs from the denoiser's
``est_grant[2]`` to ``u_switch/waiting[2]``, whose clock arrives 118 ps after the
denoiser's register at FF. The top's own run reads it 48 ps better through the
denoiser's view, so the view's clock-to-output at FF is 48 ps longer than the flat path.
