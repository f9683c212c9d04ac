====================
r01: first synthesis
====================

The first synthesis of every level at full size (commit 17aa26d, ``make synth``) came
out well above the planned cell counts. Timing without wires at SS met at every level.

=================  ========  =============  =========  ========  ===========
level              planned   logic cells    buffers    flops     WNS (ps)
=================  ========  =============  =========  ========  ===========
lane               23,000    38,198         3,279      3,947     +87.0
lane, rate 0.5     \-        33,158         2,904      3,970     \-
denoiser           21,000    34,336         2,680      3,073     +71.2
chest (own logic)  10,000    6,702          724        2,363     +226.6
=================  ========  =============  =========  ========  ===========

The lane's datapath holds 28,100 of its cells (three complex multipliers with Booth
encoding and Kogge-Stone adders, the CORDIC and the sine tables), and the denoiser's
rotators about 13,000. The requirements say that the planned size is corrected and
not the function, so the planned sizes are now those of this run. The lane at
``LANE_RATE`` 0.5 saves only 5,000 cells (13%), because the tables, accumulators,
CORDIC and memories stay, so rate 1 stays the setting.

Yosys's built-in delay script for ABC contains an area step (``dc2``) that turned the
Kogge-Stone adders back into ripple chains. Without it the lane went from -110.8 ps to
+87.0 ps before placement, so the synthesis script uses the built-in script without
that step. ABC's delay target is 600 ps, because ABC leaves out the uncertainty,
derates and setup time.

Not checked in this run: placement, Vt mix, scan.
