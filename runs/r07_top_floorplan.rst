========================================================
r07: top floorplan, M8/M9 mesh and a first drop estimate
========================================================

The top was floorplanned with the partitions as blocks (abstracts from their placed
databases), 12 um channels, a north band of 16 rows and a south band of 32 rows, and a
mesh of 2.0 um M8 and M9 straps, then its own logic was placed.

::

   worst slack max 5.9
   tns max 0.0
   worst slack min -557.8

The hold figure is with ideal clocks on the top and the partitions' timing views,
which still include the clock port's driving cell, so it says nothing before the
clock tree. The die is 1042.7 x 123.7 um (8.4:1), since the partitions are sized from
their synthesized netlists (review row DR-19).

OpenROAD's drop analysis at SS, with each partition drawing its default-activity power
plus the specification's memory power (lane 55.0 mW, denoiser 72.3 mW), gave:

::

   Net VDD  Worstcase IR drop: 4.31e-03 V  Percentage drop: 0.68 %
   Net VSS  Percentage drop: 1.01 %

This run fed the grid over all of its M9 straps, which the requirements' bump map
does not allow, and put each partition's current on one node, so it is an estimate
only. The run that counts, ``signoff``'s ir with the 40 um bump sources, has not been
made (review row DR-10). Inside the partitions a one-off analysis gave 0.21% (lane) and
0.19% (denoiser) against 0.6%.

.. image:: pictures/chest_place.png
