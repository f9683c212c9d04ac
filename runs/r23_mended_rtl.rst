=============================
r23: layout of the mended RTL
=============================

Commit 2798bfd mends three faults at the block's ports (the three-symbol average, a ring
frame cut by the end of a ring reset, and an estimate grant sampled before ``est_avail``
rose) and makes ``LANE_RATE`` an integer. Every level is laid out again from it, in a clean
clone with build/ outside the checkout, with the partitions at 6 threads as in r22.

Three-symbol average
====================

The average of three symbols is ``(Z x 21845) >>> 16``, a multiplication by a constant on the
path from the running sum to the estimate register, with one cycle for it. We synthesized the
lane with four ways of writing the same product. Figures are from ``make synth`` and
``make synth-timing`` (SS, no wire) in scratch trees, against 43,486 logic cells for the lane
at f5a1506:

==============================================  ===========  ===========  ==================
form                                            logic cells  cell area    estimate path
==============================================  ===========  ===========  ==================
``sum * 21845`` (Booth multiplier)              44,448       +125.2 um2   +143.4 ps
three adders, x 5, x 17, x 257                  43,749       +43.5 um2    +66.9 ps
one sum of eight shifted terms                  41,699       -119.9 um2   +20.3 ps
``sum * 85`` and one adder for x 257            42,955       -24.6 um2    +22.3 ps
==============================================  ===========  ===========  ==================

The cell counts move by more than the product alone accounts for, because ABC's choices
elsewhere in the lane shift with any change. The Booth form widened the lane from 180.144
to 182.736 um, beyond the lane's die area goal of 23,600 um2 (181.34 um at its height). The
two forms built from a sum of shifted terms left the estimate path as the lane's worst at
synthesis by far. The three adders keep the lane at 181.008 um (23,556 um2) and leave the
estimate path at +66.9 ps without wires, below the lane's other worst paths (+122.1 ps at
f5a1506) but far from its routed margin, so it is the path to watch in this run.

Lane and denoiser
=================

Both partitions were started at 09:48 UTC from the clean clone at 2798bfd. Slack at SS and
hold at FF from the stages' own reports:

=====================================  ===============  ===============
figure                                 lane             denoiser
=====================================  ===============  ===============
logic cells after synthesis            43,749           34,684
die                                    181.008 x        130.896 x
                                       130.140 um       130.140 um
placement, after repair                -0.9 ps          +0.1 ps
global route, after repair             -0.0 / +12.0 ps  -5.8 / -10.8 ps
routed, at the closure                 -17.7 / -11.9    +14.2 / +0.8
ECO round 1, closed database           -15.3 / -19.9    +14.2 / +6.2
ECO round 2, closed database           -0.8 / -13.9     +14.2 / +6.2
final views after the ECO stage        -0.2 / -1.1      +14.2 / +6.2
fix stage, its own estimate            +6.2 / +3.0      \-
final views after the fix stage        +7.0 / +3.0      \-
=====================================  ===============  ===============

The lane's detailed route needed 59 iterations and left 3 violations, two shorts and one
spacing fault of one net (``net5078``) against the east edge of capture memory 0 on M4. The
closure's reroute, which runs the detailed router over the whole die again, left none. Its
first attempt stopped on two pins without access (DRT-1231, a CORDIC flop's scan enable and
a correlator flop's scan input), and the second attempt routed.

Lane fix stage
==============

The lane's second ECO round estimated +2.8 ps of setup and +3.0 ps of hold, and its
rerouted database read -0.2 ps at SS (3 endpoints into ``u_datapath/theta``) and -1.1 ps of
hold at FF in the stage's own timing::

    func FF 156.4 0.0 -1.1
    func SS -0.2 -0.2 21.2

The top already had a last stage for this, which repairs setup to 5 ps and hold to 3 ps at
every corner on the extracted database and routes only the touched nets. The lane now goes
through it too (6d7b958), without the top's input buffers and with routing up to M5. Its
setup repair stopped twice on the same net::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin
    'u_datapath\/u_cordic\/y\[13\]\[23\]$_DFFE_PP_/QN' and net 'net1767' at grid (100035, 104025):
    found route to 1 pins, expected 10

first with every move and then without buffer removal, so in the lane it sizes and swaps
only (adbd520). It then added 60 cells (hold buffers) and resized 2, and routed 125 nets in
one attempt with no violation. The final stage still read the ECO stage's database, since
it named the fix stage for the top alone, so the first final views were unchanged (-0.2 ps).
Since b0b33fd the Makefile passes the routed stage to it, and the lane's final views read
+7.0 ps of setup at SS and +3.0 ps of hold at FF.

The bench of the first denoiser sign-off run failed on ``short``, because the clone stood at
2798bfd, whose committed short case had not been written again from the mended model. The
clone was brought to dd5c253, which changes no input of the layout stages (no file under
rtl/, flow/ or constraints/, nor the Makefile), and the run was repeated.

Denoiser
========

``signoff --record`` on the denoiser (4 jobs, clone at dd5c253)::

    SIGNOFF PASS denoiser: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==========================  =====================  =====================
figure                      r22                    r23
==========================  =====================  =====================
setup at SS                 +16.7 ps               +14.2 ps
hold at FF                  +8.1 ps                +6.2 ps
port skew                   12.1 ps                13.9 ps
clock-pin slew at TT        15.7 ps                16.5 ps
static drop                 0.14% / 0.19%          0.19% (worst rail)
die                         130.896 x 130.140 um   130.896 x 130.140 um
utilization, routed         46.5% (56.2%)          46.1% (55.9%)
cells, placed / logic       40,217 / 34,676        39,533 / 34,684
SLVT share                  0.7%                   0.4%
power (estimate)            80.4 mW                80.3 mW
mutants, all / control      86.7 / 95%             86.7 / 90%
==========================  =====================  =====================

The utilization and SLVT figures are the floorplan check's on the routed database, and the
drop and slack figures rest on the SRAMs' typical-only views, so they are estimates.

Lane
====

``signoff --record`` on the lane after its fix stage (5 jobs, clone at b0b33fd)::

    SIGNOFF PASS lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and then with the release bars (6 jobs)::

    SIGNOFF PASS lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

==========================  =====================  =====================
figure                      r22                    r23
==========================  =====================  =====================
setup at SS                 +1.4 ps                +7.0 ps
hold at FF                  +3.1 ps                +3.0 ps
port skew                   42.9 ps                46.6 ps
clock-pin slew at TT        57.5 ps                46.8 ps
static drop                 0.22% / 0.11%          0.25% (worst rail)
die                         180.144 x 130.140 um   181.008 x 130.140 um
utilization, routed         47.2% (59.8%)          46.47% (59.3%)
cells, placed / logic       53,809 / 43,486        52,679 / 43,749
SLVT share                  0.5%                   1.4%
power (estimate)            55.0 mW                55.0 mW
mutants, all / control      90 / 100%              93.3 / 100%
==========================  =====================  =====================

The routed utilization is the floorplan check's, which prints 46.5% (46.47% with two
decimals), so the lane meets the 46.5% that the 45% target allows. The port skew is within
0.5 ps of its 47.1 ps limit.

Not done in this run
====================

* The rounding ECO on the r23 lane first stopped on ``u_datapath/zr_q[13]``, whose zr
  inverter sits behind a buffer that placement put on the flop's QN net (``place3810``). Since
  a269df5 it looks through such buffers. It then mapped 153 cells, cloned 32 and routed 300
  nets, in an ECO stage of 47 minutes at 3 threads, and the new count stage read::

      cell_changes lane_rounding: 210 added, 0 moved, 1 spares used, 211 of 250 allowed (0 removed, 52894 cells in all)

  The flow's own timing of the rounded lane reads +6.7 ps of setup at SS and +2.6 ps of hold
  at FF, and the floorplan check fails its routed utilization at 46.63% (46.5% allowed). Its
  sign-off has not run.
* The top had been routed and was in its closure. ``make bump-sources`` on its floorplan (905.796 x 151.470 um)
  wrote a file identical to signoff/chest.bumps.toml.
* The flagged lane, the revised tops, the flat timing, the scan shift and four-state runs on
  the new netlists, and the hand-offs have not run.
