=========================================================
r13: leaf buffers, closure stage, denoiser, first top run
=========================================================

The partitions were run again from the clock tree stage with the leaf buffers moved to
their registers and with the closure stage after detailed routing (flow of commits
fb7f6df and 909842e, 7 threads). Only the denoiser got through its closure. The top was run from its floorplan with the routed
partitions' views of this run and of r12.

Denoiser
========

The denoiser's closure sized up one clock buffer, added 29 hold buffers and routed 60
nets again; it ran on the first version of the closure script, which rerouted only the
nets of new and resized cells. Its ``signoff`` run:

::

   SIGNOFF FAIL denoiser (not signed off): 24 passed; failed: rtl, routing, clocks
   PASS  slack      setup +26.9 ps (func SS), hold +8.9 ps (func FF)
   FAIL  clocks     slew/func/TT: 86.188 ps (at most 60), u_datapath/g_rotator[2].
                    u_rotator/value[5]$_SDFF_PP0_/CLK; 1 of 3188 pins over
   FAIL  routing    rules/Metal_Spacing/M4: 6, bank_data[160] and inst:u_banks/
                    g_set[1].g_bank[0].u_sram/u_macro at 33.114 59.784 um, ...
   FAIL  rtl        598 of 3013 registers' next states differ from the RTL
   PASS  mutants    86.7% (26 of 30), with the new bench tests

==========================  =====================  =====================
denoiser                    r12                    r13
==========================  =====================  =====================
setup, func SS              +19.8 ps               +26.9 ps
hold, func FF               +1.3 ps                +8.9 ps
port skew                   pass                   pass (21.6 ps)
clock-pin slew at TT        90.4 ps, 22 pins       86.2 ps, 1 pin
router violations           6                      6
mutants                     80.0%                  86.7%
static IR drop              \-                     0.26% (limit 0.6%)
power                       80.3 mW                80.3 mW
==========================  =====================  =====================

.. image:: pictures/denoiser_route.png

The routed denoiser (M2 blue, M3 red, M4 green, M5 orange): the bank columns at the
west and east edges and the butterfly strip between them.

LVS, DRC, equivalence, crossings, structure, electrical, gate-level bench, coverage
(99.3% lines, 99.1% branches) and power pass. Power and drop rest on the memory powers
of the limits and are estimates. The six router violations are M4 spacing between a
bank's data net and the bank itself, at the same pin of six of the twelve banks. The
router stops there after all 64 passes in both runs. The ``rtl`` check's unmatched
registers are again mostly arrays that synthesis renamed (``operands``, the rotators'
``value``, ``peak_terms``).

Lane
====

The lane's tree moved 42 leaf buffers to their registers. Routed, before closure, it
read +6.7 ps of setup and -44.5 ps of hold on the extracted parasitics (r12 by the
same measure: +4.6 ps and -59.9 ps). The closure sized up 9 clock buffers and added 124 hold
buffers, and then failed twice in detailed routing with DRT-1231, a pin without an
access point:

::

   [ERROR DRT-1231] Pin u_datapath/u_derotation/early_low_2[2]$_SDFF_PP0_/SI does not
                    have access point        (262 nets routed again, third pass)
   [ERROR DRT-1231] Pin u_datapath/u_cordic/y[1][0]$_SDFFCE_PN0P_/D does not have
                    access point             (3,588 nets routed again, third pass)

Both pins belong to untouched flops. Rerouting the nets of every cell within 2 um of
a new or resized one did not cure it, and neither did a third run that legalized the
new buffers with a site of padding on each side (the same pin again, 598 violations
after the second pass). The cause is open, the padding was taken out again, and the
closure stage does not complete on the lane. The lane's last complete figures are
r12's, and its r13 database stops at the routed stage.

Top
===

The top was placed with the switch free, its clocks built as a trunk, and globally
routed. Three faults were found and fixed on the way:

- Scan. The chains at the top had started at ``scan_in`` and skipped the partitions,
  since the stitcher looked for a partition driving the ``scan_out`` net and found the
  port buffer. It now looks through buffers, and each top chain ends beside its
  west-edge pin.
- Clock. Left to the tree builder, the top's registers ranged from 455 to 1,509 ps of
  latency, with a chain of 32 delay buffers at the register tree's root and the
  partition pins 800 ps ahead of their port registers' partners. With the trunk the
  partition branches arrive at 81 to 316 ps and their port registers at 392 to 659 ps,
  against a mean of 483 ps at the top's registers after seven delay buffers at its
  root (placement parasitics).
- Routing. With the clock nets held to M6 and M7, and then with the M5 to M8 via stacks
  filling the 2 um of each M8 strap, global routing overflowed on M6 over the denoiser
  (3,831), where the lane buses from the east cross to the switch. With at most four
  cut rows per stack it routed with no overflow. An exclusive fence for the switch
  under the denoiser failed legalization (DPL-0036, repair buffers outside the fence),
  and was dropped.

.. image:: pictures/chest_place.png

The top's placement: the ingress skid buffers above each lane, the switch in the
channels beside the denoiser, and the egress and return path under it.

=====================================  ======================
top                                    r13
=====================================  ======================
die                                    1040.58 x 138.78 um
tree stage, setup / hold (estimate)    +1.6 ps / +11.0 ps, 3,961 hold buffers
global route overflow                  0
global route, setup / hold             -113.1 ps / -93.4 ps
detailed route                         stopped after 2 passes
=====================================  ======================

The global-route hold repair had not finished a pass after 20 minutes, so the top now
leaves hold to the closure stage. The detailed route was stopped in its second pass
(7,393 violations after the first, 2,292 at 80% of the second) to leave the machine to
the lane, since neither it nor the top's closure could finish in this session. The
top has no ``signoff`` run, no flat timing and no scan shift yet. Its floorplan's own
drop estimate, fed over all M9 straps, rose from 1.34% to 2.16% with the smaller via
stacks; the ``signoff`` ir run with the bump sources has not been made (DR-10).

Every slack figure rests on the memories' typical-only views and is an estimate.
