==============================================
r21: partition views and the top's scan enable
==============================================

Two faults that r20 left open both change the top's inputs, so they go into one rebuild of
the top. This record covers the trials that chose the fixes, judged at the tree stage and
at global route with 4 threads, and the start of the rebuild at 8 threads. Slack rests on
the SRAMs' typical-only views, so every slack figure is an estimate.

Partition views
===============

The views still counted the SDC's port driving cell, because ``set_drive 0`` leaves a
``set_driving_cell`` in place in OpenSTA and OpenSTA has no command that removes one. The
timing stage now holds the ``set_driving_cell`` calls back while it reads the constraints,
writes the view, and then makes the calls for its own report. On the lane's r17 database
the new FF view is byte for byte the trial view written with the calls left out, and the
report is unchanged (setup +145.9 ps, hold +3.4 ps at FF). Against the old view:

==========================  ===================  ==========
arc                         arcs                 change
==========================  ===================  ==========
clock to output             145                  -15.9 ps
clock tree path, min / max  2 / 2                -8.9 ps
hold constraint             49                   -7.8 ps
setup constraint            53                   +7.4 ps
==========================  ===================  ==========

The figures are medians at FF. The same trial with the derates also taken out wrote an
identical file, so the views hold underated delays and the top's derates apply to them.

Scan enable
===========

Flat timing in r20 missed on the top's ``scan_en`` port to the capture memories' enables
(-151.4 ps in lane 0). The first trial bounded the wire to each partition pin by the
partition's own share (350 ps to a lane, 260 ps to the denoiser). At the tree stage that read
-344.9 ps::

   350.0  350.0   max_delay
  -267.9   82.1   library setup time

At the top the path ends at the pin's setup arc in the view, which already holds the lane's
delay to the load less its clock insertion there. The bound is therefore the period less
that insertion, 640 ps, which puts the pin at most 372 ps after the port, the share the
lane leaves with 14 ps kept for the pin's net.

================================  ====================  ====================
scan_en to pin, global route      port at north centre  port at south centre
================================  ====================  ====================
lane 0                            -83.9 ps              +10.8 ps
lane 1                            -4.4 ps               +88.4 ps
lane 2                            +60.4 ps              +37.8 ps
lane 3                            -16.3 ps              +4.4 ps
denoiser                          +66.6 ps              over +193 ps
stage's own worst slack / hold    -67.9 / -10.8 ps      -61.0 / -8.7 ps
================================  ====================  ====================

Every partition takes ``scan_en`` at the middle of its south edge, so from the north centre
the wire crossed the strip and then ran along the south band (six BUFx16f hops of 52 to 99
ps to lane 0). From the south centre, in the middle of the egress pins, it only runs along
the band. The slack per pin comes from a global route run again on each stage's database
and is a guide only. The worst paths left at global route are ``eg_tready`` into the egress
registers (-44.4 ps), which r20 closed after routing.

Rebuild
=======

``make closure LEVEL=chest THREADS=8`` was started with both changes and the partitions'
new views (the flow files of commit 2ad3e34). At 8 threads global route gave the same
figures as at 4 (-61.0 ps, hold -8.7 ps). The detailed route took 47 minutes, and the
closure's own extraction of it reads::

   closure: routed, worst slack 4.1 ps, tns 0.0 ps, hold -4.1 ps
   closure: 426 cells added, 14 resized, 14 changed or moved in all, 856 nets to route again
   closure: repaired, extracted nets and estimated new ones, worst slack 4.2 ps, tns 0.0 ps, hold 8.0 ps

r20 read +19.4 ps and -45.4 ps at the same point and added 593 cells. The closure's route
stopped once on a pin without access and finished at its second attempt (30 minutes).

Not done
========

The top's ECO stage and ``signoff``, flat timing on it, and the views of the partitions in
their own build folders (the trials used copies of them).
