====================================================
r15: partitions of one height, the strip at 5.9:1
====================================================

Every level was floorplanned again for a strip of about 6:1 (review row DR-19). The lane
and the denoiser were built from synthesis at commits 32c4f58 to 7429665 with 6 threads
each. The top was run as a trial against early views of the partitions, written from
their clock tree stage by scripts/early_views.tcl into build/early, at 3 threads. Slack
rests on the SRAMs' typical-only views, so every slack figure is an estimate.

Outline
=======

All five partitions are now 130.14 um tall (480 rows of core). The lane and the
denoiser are as wide as their routed cell area needs at their targets, with the cell
area taken from synthesis and grown by what r14 added up to the routed stage (13% and
8%). The top then comes to 5.92:1 in the trial, against 7.5:1 in r14:

=========  ========================  ========================
level      r14                       r15
=========  ========================  ========================
lane       210.816 x 104.490 um      179.712 x 130.140 um
denoiser   146.448 x 119.610 um      130.464 x 130.140 um
chest      1040.580 x 138.780 um     896.724 x 151.470 um (trial, denoiser 127.008 um)
=========  ========================  ========================

The floorplan check now reports the outline and fails outside 5.5:1 to 6.5:1. On the
r14 top it fails as it must::

   FAIL    outline: die 1040.580 x 138.780 um, 144412 um2, aspect ratio 7.50:1, outside 5.5:1 to 6.5:1

and on the trial it passes::

   PASS    outline: die 896.724 x 151.470 um, 135827 um2, aspect ratio 5.92:1

The first denoiser floorplan (127.008 um, outer strips with 4 um of rows) overflowed
global routing by 53, where the data of the four banks of each outer strip turns into
the bands (22 demand on 21 vertical tracks). The outer strips now keep 6 um of rows,
and the denoiser routed globally with no overflow at 130.464 um.

Spare cells
===========

Spare clusters are added after scan stitching and fixed after legalization: 192 gates
and flops in three clusters in the lane (rounding point, phase update, ring node) and
34 in the denoiser and the top. The first placement left their supply pins
unconnected, since ``global_connect`` skips dont_touch cells (412 of 412 pins in the
lane). The supplies are now joined before the cells are marked, and the partitions were
run again from placement.

Top trial
=========

The trial showed three things that the r14 top had hidden:

- The partitions' ``scan_en`` pins now hang on the port net (``5 partition pins on the
  root``), and all four chains trace through the five partitions.
- One clock tree over the top's registers spread them over 411 ps, and 353 of the 389
  port registers lay more than 47 ps from the mean. With the skid buffers on trees of
  their own, hung on the trunk beside their lanes, 40 remain, all in the egress, up to
  124 ps late (placement parasitics, before the closure).
- The drop with the bump sources was 2.93% on VSS and 2.38% on VDD under the denoiser,
  where the switch, egress and clock root draw 4 mW of the top's 8.8 mW. M5 straps of
  0.216 um and M9 straps of 2.8 um gave 2.18% and 1.81% by the same analysis. These
  figures take the placement's default activity (661 mW in all against 304 mW with the
  workload in r14), so they are pessimistic.

The remaining setup miss of the trial at global route is the scan enable into lane 3,
-15 to -67 ps. The top bounds it to one fast period, of which the lane's own tree of
the scan enable takes 265 ps, and the pin is on the west edge, 850 um away. A spine of
BUFx6f buffers every 80 um, as for the resets, made it worse (-400 ps at placement,
since repair cannot size a dont_touch spine) and was taken out again.

The top itself was then built from synthesis against the r15 partition views (6
threads): 900.180 x 151.470 um, global route with no overflow, setup -96.3 ps (TNS
-1570.7 ps) and hold -121.1 ps at global route. Detailed routing ended with 0
violations in 66 minutes. Extracted (the closure's extraction step) and timed on its
own with the r15 views, before any closure:

::

   routed SS: setup 6.4 ps tns 0.0 ps hold -55.0 ps
   routed FF: setup 223.3 ps tns 0.0 ps hold -80.1 ps
   port registers 389, 105 beyond 47.1 ps of the mean 566.8 ps, worst 197.7 ps (SS)

The scan enable into lane 3 now meets its bound by 6.4 ps. The hold misses lie at the
egress (``ports_sent``, ``eg_tvalid``) and the channel registers, and the late port
registers are the egress registers, which the closure's gate rule is meant for. The
closure, the views and ``signoff`` of the top were not run in this session.

Partitions
==========

Both partitions were routed, closed and signed off in full (``signoff run``, 6
threads). The closure now repairs setup with 5 ps of margin in the partitions, for the
flat timing.

=================================  ======================  ======================
figure                             lane                    denoiser
=================================  ======================  ======================
die                                179.712 x 130.140 um    130.464 x 130.140 um
utilization, routed (target)       45.6% (45%)             45.9% (47%)
utilization with macros            58.8%                   55.8%
setup, func SS                     +4.7 ps                 +18.8 ps
hold, FF                           -0.47 ps, 1 endpoint    +7.6 ps
port skew, clk SS (47.1 ps)        46.8 ps, 0 over         21.3 ps, 0 over
clock-pin slew at TT (60 ps)       47.0 ps                 96.2 ps, 1 pin
static drop (0.6%)                 0.23%                   0.29%
power (memory powers of limits)    54.7 mW                 80.4 mW
placed / logic cells               50,348 / 43,164         39,193 / 34,249
SLVT share                         0.5%                    1.1%
rtl check                          pass                    pass
verdict                            FAIL, 22 passed         FAIL, 25 passed
=================================  ======================  ======================

The ``rtl`` check now passes on both, after synthesis kept the register arrays' names.
The lane's port skew and clock-pin slew pass, with three port registers and gates fed
from higher up by the closure.

The lane fails on one fault that r14 did not have. ``signoff`` reads 12 shorts of VSS
to the estimate bus pins on M4 at the east edge, and the DRC deck marks M4 there::

   fail shorts: 12 shorts: VSS to est_data[5] on M4 at 179.554 27.807 um, VSS to
   est_data[18] on M4 at 179.554 35.913 um, ...
   fail rule/M4.AUX.3: 2 of 'M4 may not bend' at (179.53, 79.10) in lane
   fail rule/M4.S.1: 6 of 'Min. vertical spacing between M4 : 24nm' at (179.58, 82.88)

Each such pin's route drops from M4 through M2 to the output buffer that stands beside
the row-end tap cell. The cause has not been found yet. The one hold miss (-0.47 ps) is
on a scan path in the correlator.

The denoiser fails on slew at the 121 loads of one BUFx10 (27 pins, 0.338 ns against
0.32 ns), one load pin 0.17 fF over its limit, and one clock pin at 96.2 ps at TT. The
closure repairs on the extracted parasitics of the route before its own reroute, and
these nets came out longer after it.

The layout pictures:

.. image:: pictures/lane_route.png

.. image:: pictures/denoiser_route.png

The denoiser's closure was then run again (r15b, commit 54499bc) with 20 ps of slew
and 10% of load margin in its repair, and the level signed off again:

::

   SIGNOFF OPEN denoiser (not signed off): 27 passed; open: clocks, electrical
   fail slew/func/SS: 1 pins over; worst u_datapath/peak_terms[9]$_SDFF_PP0_/D 0.3229 ns (at most 0.32)
   fail slew/func/TT: 96.753 ps (at most 60), u_datapath/u_twiddle/g_table[0].u_sine_table/index[5]$_SDFFCE_PP0P_/CLK

Setup is +23.2 ps and hold +6.3 ps at FF. The clock pin is 40 um from its BUFx16f leaf
driver. The closure now splits a leaf that is already at the largest size, but only
when its extracted slew before the reroute is over 70 ps, and this one was not.

Not run: the flat timing and the top's scan shift on r15, and ``signoff`` on the top.
