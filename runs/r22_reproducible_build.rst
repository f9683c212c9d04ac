=====================================
r22: repeatable synthesis and rebuild
=====================================

The flagged lane's hand-off needed its synthesis stage again, because the Makefile that the
stage records had changed. Its earlier reruns had already shown that yosys named the flag
lane's nets differently each time. Before starting ``make signoff`` from a clean checkout we
compared the base lane's synthesis between builds, and it varied as well. This record covers
the cause, the fix in ac6e0ef and the rebuild of every level from a clean clone.

Synthesis from run to run
=========================

Syntheses of the lane from the same sources (``make synth LEVEL=lane``) gave a different
netlist each time, with the same cell counts:

==========================================  ===============================
runs compared                               difference
==========================================  ===============================
the r17 build and a clean clone             163 lines (net names)
two copies of one commit                    289,694 lines (cell names too)
two runs in one copy                        different checksums
==========================================  ===============================

Turning address randomization off (``setarch -R``) changed nothing. Dumping the design
between the passes of flow/lib/synth.tcl found the first difference right after
``splitnets``: the two dumps hold the same lines, sorted, but in another order. ``splitnets``
adds its single-bit wires in an order that changes from run to run, and everything after it
names, picks representatives and feeds ABC in that order, so the mapping itself moves.

Fix
===

Synthesis now runs ``sort`` after each of its two ``splitnets``. With it, two runs in one
tree and one run in another tree wrote the same lane netlist, and two runs each of the
denoiser and the top agreed too. Two placements and clock trees of the lane at 6 threads in
separate trees wrote identical databases, and the clean clone's placement matched them as
well.

The sorted order feeds ABC differently, so the netlists change once:

==========  =================  ================  =======
level       logic cells, r17   logic cells, r22  buffers
==========  =================  ================  =======
lane        43,164             43,486            3,730
denoiser    34,249             34,676            2,831
==========  =================  ================  =======

The floorplan sizes each partition from its cell area, so the lane grows to 180.144 x
130.140 um and the denoiser to 130.896 x 130.140 um (0.432 um wider each). The placed lane
reads 42.3% (56.7% with macros) in the floorplan check, the denoiser 44.0% (54.5%), and
neither has global-route overflow. Placed slack at SS is +9.0 ps in the lane and -4.0 ps in
the denoiser (r17 +1.0 and -3.9 ps). ``signoff --early`` passes on the placed lane.

Early top
=========

Before the partitions were routed we checked that the top still fits them. Early views
(scripts/early_views.tcl) of the r22 lane and denoiser, taken from their tree stages, fed a
trial of the top to global route at 3 threads in a scratch clone. The floorplan check
passes with the die at 902.340 x 151.470 um (5.96:1, 136,677 um2 against the 137,000 um2
goal), and ``make bump-sources`` on that floorplan writes a file identical to
signoff/chest.bumps.toml (81 VDD and 77 VSS bumps on 45 straps each), because the M9 straps
keep their positions from the west edge. At global route the trial read -21.1 ps of setup
and -26.5 ps of hold in the stage's own report, against -61.0 ps and -8.7 ps for r21 with
its routed partitions' views. These are estimates on early views and only show that nothing is out
of the ordinary.

Rebuild
=======

``make signoff`` now runs the steps that do not depend on each other side by side: the
denoiser's sign-off beside the lane's build, the top's build beside the lane's sign-off and
both lane ECOs, and the three tops' sign-offs together. The thread counts stay those of the
runs of record (partitions 6, top 8, rounding 3, flag 2), and the critical path is about
14 hours instead of about 21.

``SIGNOFF_RELEASE=1 make signoff`` started at 10:06 UTC on 2026-12-26 on a clean clone of
7c2d993. Against ac6e0ef this adds the release bars to every sign-off run, leaves clock
buffers on the driver's net when the closure or the ECO stage splits a clock net (the r21
top's closure had put two leaf buffers behind its split, and the r17 lane's ECO a delay
buffer), and keeps synchronizer stages at a level's top off the scan chains. Earlier starts
on ac6e0ef and 9a242bb were stopped within minutes for these changes. The run does not fit
in one working session, so it is resumed in the same clone, and the stage fingerprints keep
what has finished.
