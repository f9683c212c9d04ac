=================================================
r17: port registers moved by group, lane signed off
=================================================

The lane and the denoiser were built again from their closure stage at 6 threads, with
the closure and ECO changes of commit 6964fae. The top was not built for the record.
Trials of the top ran in folders of their own, from the r16 placement. Slack rests on the
SRAMs' typical-only views, so every slack figure is an estimate.

Cause
=====

In r16 the lane's estimate port ended 77 ps after the mean clock arrival. Reading the
routed lane gave the chain behind it::

   clkbuf_1_1__f_clk  (BUFx12)    113.8, 54.5 um
   clock_tap8429      (BUFx16f)   136.9, 57.0 um   62.4 ps, the closure's tap, halfway
   eco_clock_split8522 (BUFx4)    176.9, 61.0 um   67.6 ps, the ECO's split
   u_estimate_port/u_gate/u_icg   at the east edge, then three levels to 130 registers

The closure's tap sat halfway to the gate, so its own 40 um wire reached the gate at
113 ps of slew, and the ECO's split then put 67.6 ps in series. The closure had also
judged the registers by their late arrival against a mean that sign-off takes midway
between early and late arrival. For ``est_valid`` that read 410.5 ps where sign-off reads
386.3 ps.

The top's register tree showed the same kind of fault at a larger scale. On the r16
extraction, ``clkbuf_3_4__f_clk_regs`` in the west channel at (381, 71) um drove 18 leaves
spread over the south band from x = 447 to 524 um (68.5 fF), with 222.7 ps of wire delay to
the farthest leaf at SS, and ``clkbuf_3_5__f_clk_regs`` beside it drove the east channel's
leaves across the denoiser. The worst hold miss before the closure, -138.1 ps at FF into
``u_channel2/bus_data[1]``, had 215.5 ps of such wire on its capture clock.

Fix
===

* The closure reads arrivals midway, as the mean is taken, and moves late port registers
  by group (a gate with everything behind it, or the late registers of one leaf). Each
  group gets one buffer beside it, fed from the lowest tree net that brings the group
  within 15 ps of the mean (40 ps counted for the buffer), with at most four such
  buffers on a net.
* The ECO moves a maxed clock driver to its sinks when every sink is far, instead of
  splitting its net.
* At the top, the tree stage moves each upper node of the register tree to the centre of
  its loads before legalization (flow/chest/cts.tcl).

Lane and denoiser
=================

The lane's closure moved one group, the estimate gate, to ``clknet_1_1__leaf_clk``
(estimated 325.5 ps against the mean 309.3 ps). Its own extraction after the closure read
the estimate port's registers 42.5 ps after the mean, and 34.4 ps after the ECO's first
round. The denoiser's closure moved nothing.

Both ECO rounds of the lane stopped twice on pins without access (DRT-1231) and routed
every net again at the third attempt, which took 59 and 52 minutes. The second round's
full route is not checked by a further round.

``signoff`` on the lane from commit c70b28c failed ``clocks`` only on its pending row
(``nothing fails under the pending row lane:clocks``). The row was taken out (295d461)
and both partitions were signed off again from that commit. The denoiser had also passed
from 6964fae, with the same figures.

``signoff`` from commit 295d461 (6 threads of build, ``-j 4`` and ``-j 2``)::

   SIGNOFF PASS lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS denoiser: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

=================================  ======================  ======================
figure                             r16                     r17
=================================  ======================  ======================
lane setup, func SS                +7.6 ps                 +5.0 ps
lane hold, func FF                 +3.6 ps                 +3.4 ps
lane port skew (47.05 ps)          77.0 ps, 130 over       31.7 ps
lane clock-pin slew at TT (60 ps)  56.4 ps                 30.1 ps
lane drop VDD / VSS                0.34% / 0.30%           0.34% / 0.27%
lane utilization routed            46.0% (59.1%)           46.0% (59.1%)
lane placed / logic cells          51,123 / 43,164         51,235 / 43,164
lane SLVT share                    0.6%                    0.6%
lane verdict                       FAIL, clocks            PASS, 29 passed
denoiser setup / hold              +23.3 / +4.8 ps         +23.3 / +5.0 ps
denoiser port skew                 23.6 ps                 21.4 ps
denoiser clock-pin slew at TT      17.9 ps                 17.9 ps
denoiser drop VDD / VSS            0.29% / 0.17%           0.29% / 0.17%
denoiser verdict                   PASS                    PASS, 29 passed
=================================  ======================  ======================

Top trials
==========

The trials ran from the r16 placement, against the partition views present at each
step (r16 views up to the route, r17 views from the closure on), at 3 and 6 threads. They
are not records of the top.

===========================================  =================  =================
figure                                       r16                trial
===========================================  =================  =================
port registers >100 ps late, global route    53                 8
routed, setup SS / hold FF                   +19.1 / -151.1 ps  +49.3 / -94.3 ps
after the closure, setup / hold              -257.3 / -194.4    +22.8 / -47.2 ps
load pins over the slew limit after it       89                 8
port skew after the closure                  \-                 88.3 ps, 248 over
===========================================  =================  =================

The closure moved 18 egress leaf groups up the tree. Port skew stays open for two reasons.
The ingress skid buffers' registers lie 50 to 66 ps before the mean, since their trees were
padded to the tree stage's estimate of the mean (594 ps) and the routed mean is 561 ps, and
the closure has no rule for early registers. Some egress groups still end 50 to 88 ps late,
where the limit of four buffers per net sent them to a net that was not the best one.

A second trial adds an early rule to the closure (BUFx2 delay buffers ahead of an early leaf,
18 ps each) on a copy of the flow. It put 1 to 3 buffers ahead of each of the 15 ingress
leaves. Its route stopped once on a pin without access and finished at the second attempt
(86 minutes at 3 threads). Read on its own extraction after the closure, port skew fell
from 248 registers over the limit to 6, the worst 84.9 ps late at
``u_egress/u_fifo/read_select[7]`` and the earliest 64.5 ps early at
``u_egress/u_fifo/read_pointer[4]`` (mean 565.0 ps). The rule is not in the committed
flow yet, since it changes the closure of the signed-off partitions.

The ECO stage stopped at the top on a load-limit pin that is a port (``scan_out[1]``),
where it looks the name up as a pin (STA-2204). The trial ran on a corrected copy. The
shared script is left as it is until the top is built again, since the fix would make the
signed-off partitions' ECO stage run again.

Not run
=======

The top's record build, ECO, final stage and ``signoff``, flat timing and the top's scan
shift were not run in r17.
