==============================================
r21: partition views and the top's scan enable
==============================================

Two faults that r20 left open both change the top's inputs, so they go into one rebuild of
the top. This record covers the trials that chose the fixes, judged at the tree stage and
at global route with 4 threads, the rebuild at 8 threads through a new fix stage, its
sign-off and flat timing, and the sign-off of every level and revision around it. Slack
rests on the SRAMs' typical-only views, so every slack figure is an estimate.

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

ECO stage and views
===================

``make views LEVEL=chest THREADS=8`` ran the ECO stage's three rounds on the closed
database and wrote the views and the GDS. Each round's own extraction reads:

=====  ================================  =====================  ==========  ============
round  repairs                           setup / hold after     nets        route
=====  ================================  =====================  ==========  ============
start  \-                                -1.0 / -6.3 ps         \-          \-
1      1 clock driver and 17 slow or     +0.9 / +3.0 ps         50          29 min
       loaded drivers sized, 6 cells
2      7 ring pins of lane 3 buffered    +1.1 / +2.8 ps         14          35 min
3      5 of those buffers sized up,      +0.4 / +3.0 ps (flow   14          35 min
       1 more buffer                     report, SS / FF)
=====  ================================  =====================  ==========  ============

Rounds 1 and 2 stopped once each on ``u_egress/u_fifo/g_entry[14].entry[56]`` (DRT-1231,
a pin without access) and finished at their second attempt with that net's wire taken
out. Round 2 again buffered lane 3's ring inputs with BUFx4, which round 3 then sized up to
BUFx24, as in r20. The flow's final report reads setup +0.4 ps at SS, +104.6 ps at TT and
+152.2 ps at FF, and hold +10.8 ps at SS and +3.0 ps at FF.

First sign-off
==============

``signoff`` on that database (commit 714f686, stopped once the results below were in)
failed three checks, each by a few picoseconds, with the rest passing as far as it had run
(bench, coverage, gate-level simulation, routing, LVS, drop and power among them)::

   FAIL  electrical   fail port_buffers: 2 ports meet logic with no buffer or pad between: ing1_valid, ing3_valid
   FAIL  slack        fail setup/func/SS: -0.000764 ns, eg_tready to u_egress/eg_tuser[6]$_SDFFE_PP0P_/D
   FAIL  clocks       fail port_skew/func/TT/clk: 0.050224 ns (at most 0.04705), u_egress/ports_sent[0]$_SDFFE_PP0P_/CLK
                      fail port_skew/func/FF/clk: 0.050963 ns

The closure's hold repair had put a buffer on one load of each of the two ``valid`` inputs
and left the other two loads on the port. The late register sits on a leaf that the
closure's clock split (``clock_split5455``, for one slow pin of ``u_channel0``) took along
as a far sink, so the leaf came to hang behind a BUFx8 of its own, and the closure had judged
the port registers at SS alone. The setup miss is 1.2 ps below the flow's own reading of the
same path.

Fix stage
=========

A stage of the top's own, ``fix`` (flow/lib/fix.tcl), now runs between the ECO stage and the
final stage on the ECO stage's extracted database. It puts a buffer at every data input
whose net reaches logic directly, moves each port register more than 40 ps from the mean
arrival at any corner to the nearest leaf whose registers all lie within 15 ps of it at
every corner, repairs setup to 5 ps and hold to 3 ps, and routes the touched nets::

   fix: routed database, setup 0.4 ps (tns 0.0), hold 3.0 ps, slew violations 0, load violations 0
   fix: 2 port buffers, 9 port registers moved, 8 cells added, 1 resized, 22 nets to route again
   fix: repaired, extracted nets and estimated changed ones, setup 2.6 ps (tns 0.0), hold 3.0 ps

Besides ``ports_sent[0]`` it moved eight registers of ``u_ingress0`` that read 42.8 to 43.1
ps off the mean.

Sign-off
========

``signoff run --record`` on the fixed database from commit c18be09 (8 cores)::

   SIGNOFF OPEN chest (not signed off): 28 passed; open: rtl; not applicable: frozen, antenna, rebuilt, faults, record

======================================  ==========================  ==========================
figure                                  r20                         r21
======================================  ==========================  ==========================
setup at SS                             +10.9 ps                    +4.1 ps (eg_tready to
                                                                    ``u_egress/eg_tuser[6]``)
hold at FF                              +6.4 ps                     +3.0 ps
port skew, SS / TT / FF                 37.5 / 28.5 / 24.2 ps       35.0 / 23.6 / 20.9 ps
clock-pin slew at TT                    46.9 ps                     56.3 ps
                                                                    (``u_channel0/bus_data[118]``)
worst data slew                         303.2 ps                    285.8 ps
drop VDD / VSS, bump sources            1.52% / 1.70%               1.52% / 1.70%
power on the workload at TT             303.5 mW                    303.6 mW
top cells (area), placed cells          1,927.0 um2, 11,783         1,805.7 um2, 11,286
wire length                             239,879 um                  224,475 um
mutants, all / control                  90% / 80%                   93.3% / 80%
======================================  ==========================  ==========================

The run wrote its figures to runs/signoff.csv, since the top's cell area moved by more
than the record's 2%. Only the ``rtl`` check is open, on the tool fault of the pending
list. scripts/rtl_registers.sh matched 2,363 of 2,363 register bits in synth.v and final.v,
and scripts/scan_shift.sh passed on all four chains (7,357, 7,356, 7,356 and 1,333 stages).

Flat timing
===========

``FLAT_JOBS=4 scripts/flat_timing.sh`` on the sign-off runs of the top, the lane and the
denoiser (1,019 boundary nets joined, none without parasitics):

=============  ==============  ==============  ==================
instance       setup at SS     hold at FF      r20 setup at SS
=============  ==============  ==============  ==================
chest          +4.1 ps         +0.6 ps         +10.9 ps
u_lane0        +8.1 ps         +3.4 ps         -151.4 ps
u_lane1        +8.1 ps         +3.4 ps         -139.2 ps
u_lane2        +8.1 ps         +3.4 ps         +8.1 ps
u_lane3        +8.1 ps         +3.4 ps         -38.0 ps
u_denoiser     +23.3 ps        +5.0 ps         -55.6 ps
=============  ==============  ==============  ==================

The shift mode meets as well (setup +3,903.9 ps, hold +12.6 ps at SS and +0.6 ps at FF).
Every ``scan_en`` path now meets flat, so the scan enable's bound at the partition pins
and the south pin close the flat row. The top's worst flat hold is 2.4 ps below its own
read, from lane 0's ``u_estimate_port/data[10]`` into ``u_channel0/bus_data[10]``::

   70.4  276.7 ^ u_lane0/clock_tap8429/Y (BUFx4_ASAP7_75t_L)
  ...
        423.3   data arrival time
        422.7   data required time
          0.6   slack (MET)

Levels and revisions
====================

The range trials of the testbench (doc/verification.rst) change every bench, so each level
and revision was signed off again on its unchanged database:

================  ==========  =======================================================
level             commit      verdict
================  ==========  =======================================================
lane              244740c     ``SIGNOFF PASS``, 29 passed (setup +5.0 ps, hold +3.4 ps)
denoiser          244740c     ``SIGNOFF PASS``, 29 passed (setup +23.3 ps, hold +5.0 ps)
lane, rounding    244740c     ``SIGNOFF PASS``, 30 passed
lane, flag        244740c     ``SIGNOFF PASS``, 30 passed
chest             c18be09     ``SIGNOFF OPEN``, 28 passed, open only on ``rtl``
chest, rounding   c18be09     ``SIGNOFF OPEN``, 29 passed, open only on ``rtl``, frozen
                              27 of 27
chest, flag       c18be09     ``SIGNOFF OPEN``, 29 passed, open only on ``rtl``, frozen
                              27 of 27
================  ==========  =======================================================

Between these commits only the flow files, the documents and this record changed, and none
of them is read by those checks. The flag's ECO stage ran again to give its synthesis a
stage record, and wrote the same database as before. The partitions' final stages ran again
for the new final script and wrote the same database, netlist, DEF and views.

Hand-offs
=========

``make handoff`` wrote the base (37 stage records hold) and the rounding (43) from r21. The
flag's stops on its synthesis record, which lists the Makefile, and the Makefile changed for
the fix stage after the flag's synthesis ran. Yosys names the flag lane's internal nets
differently from run to run, so a new record means the flag's ECO and sign-off again.

Not done
========

The closure's clock split still takes clock buffers along as far sinks, and the fix stage
repairs the result. The flag's hand-off needs its ECO and sign-off once more. The three
top-level runs wrote the record (``--record``), and none was repeated to compare its
figures with it.
