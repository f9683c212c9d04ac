===================================================
r06: lane multiplies split for the rounding margins
===================================================

After r04 the lane met the trial target (-10.2 ps) but not the margins that the
rounding change needs: the stage into the kept ``zr`` register had 18.4 ps of slack
against 40 ps. Its paths showed the sign of the removal and derotation products
applied in the adder stage, behind about 175 ps of buffers, and Booth encoders
driving both multipliers of a rotator from one coefficient register.

The products are now split into three parts of the coefficient's magnitude, the sign
is applied as the parts are registered, each multiplier has its own copy of the
coefficient, and the correlation products are registered as two halves with a
carry-save stage before the accumulator. The turnaround did not change (20 cycles at
most), and every bench run still passes bit for bit.

The placements of this record used a copy of the placement stage that stops after the
timing report (the stage of that moment failed later in its density report), with the
flow's synthesis and floorplan.

===========================  =========  =========  =========
                             r04        r06
===========================  =========  =========  =========
WNS (ps)                     -10.2      +4.9
TNS (ps)                     -88.8      0
into zr, slack (ps)          +18.4      +139.9     need 40
after zr, slack (ps)         +251.4     +235.1     need 220
derotation multiply (ps)     -10.2      +53.7      need 40
logic cells                  38,490     43,140
flops                        4,084      4,497
===========================  =========  =========  =========

The flow's own placement stage (``make place``, in the clean-checkout run of ``make ci``
at commit 96b4e72) then gave:

::

   worst slack max 23.7
   tns max 0.0
   worst slack min 18.2

with 43.7% utilization (58.6% with macros), the datapath guide at 43.8% with 76.3% of
its cells inside it, and no global-route overflow.

The worst paths of the probe runs were the correlation half products
(``u_datapath/estimate[9]`` to ``g_full.qq_high``), at +4.9 to +17 ps. Part of the gain
may come from the change from fences to guides, which happened between the two
placements, since the original RTL was not placed again with the new floorplan.
