==================================
r04: partitions placed with repair
==================================

The lane was placed again (commit 1a0cde3) with ``test_mode`` held off in functional
mode and setup repair after ``repair_design``:

::

   [INFO RSZ-0094] Found 322 endpoints with setup violations.
   [INFO RSZ-0051] Resized 1696 instances: 465 up, 0 up match, 0 down, 1231 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.
   worst slack max -10.2
   tns max -88.8
   worst slack min 18.6

=======================  ==========  ===========
                         r02         r04
=======================  ==========  ===========
WNS (ps)                 -405.6      -10.2
TNS (ps)                 -53,281     -88.8
cells                    44,818      45,975
SLVT share               \-          2.5%
centre fence density     43.1%       43.4%
global-route overflow    several     0
=======================  ==========  ===========

The lane is now within the 47 ps (5%) that the trial netlist aims for. The floorplan
check passed every rule on this database. Scan chains were skipped, since there are
none yet.

The denoiser, placed the same way, reached -6.0 ps (TNS -22.1 ps) against -755.0 ps in
r02, with no global-route overflow and 46.6% utilization (57.1% with the banks). Its
worst paths are now in the threshold's product (``u_threshold/noise_sum`` to
``u_threshold/product_low``).

.. image:: pictures/lane_place.png

.. image:: pictures/denoiser_place.png
