=================================================
r14: closure with a full reroute, banks set apart
=================================================

The closure stage was rewritten in this run (commit f193d7b). The lane's routed
database of r13 was reused, since its global route came out identical when run again
with the current scripts, and the top was run from placement against the partition
views of r12 (lane) and r13 (denoiser). All partitions ran at 7 threads, the top at 6.

Closure
=======

On the lane the closure's incremental reroute had stopped three times with DRT-1231
on a pin of an untouched flop. The incremental global route had also lost its
``-start_incremental`` and its layer settings. The closure now takes out every signal
wire after the repairs and routes the whole level again from its guides. The lane
then routed clean in 47 minutes (0 violations after 32 passes).

The first closure of this run (r14a) padded early port registers towards the latest
one and split far sinks off their clock nets. It routed clean but came out worse:

::

   func SS  setup -22.4 ps   hold  -8.0 ps
   func FF                   hold -55.4 ps   (correlator scan path, 123 ps of skew)

Two causes were found in the reports. ``signoff`` counts port budgets and port skew
from the mean over all registers (296 ps at SS on the lane), and the lane's port
registers were already late against it. Padding the input registers towards the
estimate port's registers moved them the wrong way, and the hold buffers it then
needed at ``in_valid`` cost the setup path into ``u_capture/re_sym``. The far-sink
buffers also delayed two gated branches, among them the whole estimate port.

The closure now works from that mean. Delay buffers that the tree stage put in front
of late port registers are taken out, a clock gate whose port registers stay late is
fed from one level further up by a buffer of its own, and clock drivers with slow
register or gate pins go up one size. Hold is then repaired with an 8 ps margin, and
the level is routed again.

Lane
====

===============================  ======================  ======================
lane                             r12                     r14
===============================  ======================  ======================
setup, func SS                   +4.6 ps                 +0.1 ps
hold, func FF                    -60.8 ps                +9.3 ps
port skew (limit 47.1 ps)        104.3 ps                70.7 ps, 4 of 174
clock-pin slew at TT (60 ps)     196.9 ps, 111 pins      68.1 ps, 1 pin
slew and load                    12 pins over            pass
router violations                2                       0
IR drop (limit 0.6%)             0.19%                   0.19%
power                            54.8 mW                 54.8 mW
===============================  ======================  ======================

The ``signoff`` run on the r14 lane (before the pending list was brought up to date):

::

   SIGNOFF FAIL lane (not signed off): 22 passed; failed: routing, slack, electrical,
   record; open: rtl, clocks
   FAIL  slack       nothing fails under the pending row lane:slack: remove the row
   OPEN  clocks      port_skew/func/SS/clk: 0.070709 ns (at most 0.04705),
                     u_estimate_control/request_slot[1]$_SDFFE_PP0P_/CLK at 0.3669,
                     mean 0.2962; 4 of 174 port registers over
                     slew/func/TT: 68.054 ps (at most 60),
                     g_capture_port[3].u_port/u_memory/wdata[78]$_SDFFE_PP0P_/CLK
   FAIL  record      hold_slack_ns: 0.009319, recorded as -0.060754

The rows for slack, electrical and routing were taken out of signoff/pending and the
figures of runs/signoff.csv written again by scripts/record_figures.py. The setup
margin is 0.07 ps, which leaves nothing for the flat timing at the top. The four
late port registers are in ``u_estimate_control``, which the gate rule does not reach.

.. image:: pictures/lane_route.png

Denoiser
========

The six router violations of r12 and r13 sat where the two banks of a column abut.
The upper bank's first read-data pin lies 48 nm above its lower edge, and its wire
broke M4 spacing to the bank below in all six columns. The banks of a column now
stand 0.288 um apart (six M4 tracks), inside the same outline.

The denoiser was run from synthesis with this floorplan in a folder of its own
(build/denoiser_gap, 7 threads), since the top's closure was then reading the r13
denoiser's views. Its ``signoff`` run used a run-time copy of signoff/denoiser.toml
pointed at that folder.

===============================  ======================  ======================
denoiser                         r13                     r14 (banks apart)
===============================  ======================  ======================
setup, func SS                   +26.9 ps                +19.2 ps
hold, func FF                    +8.9 ps                 +4.9 ps
clock-pin slew at TT             86.2 ps, 1 pin          pass
router violations                6                       0
===============================  ======================  ======================

.. image:: pictures/denoiser_route.png

Top
===

The top was placed, clocked and globally routed again (setup +0.9 ps, hold -91.5 ps at
global route), detailed routed with 0 violations in 59 minutes, and closed with the
new closure stage (0 violations) against the r14 lane views and the r13 denoiser
views. Its own timing after extraction:

::

   func SS  setup -44.6 ps  tns -772.9 ps  hold +14.0 ps
   func FF                                 hold -57.5 ps
   shift FF                                hold -14.9 ps

The worst setup path runs from ``eg_tready`` to the egress registers, which came out
53 ps before the top's mean after the closure took out their delay buffers. The
closure removed whole chains, since a chain's upstream buffers drive no port register
and so never count as early. This is a fault of the closure script, not yet mended.

The full ``signoff`` run on the top:

::

   SIGNOFF FAIL chest (not signed off): 18 passed; failed: gatesim, equiv, rtl,
   structure, crossings, ir, slack, clocks, electrical, constrained, levels, record
   FAIL structure  undriven: u_denoiser.scan_en, u_lane0.scan_en, ... u_lane3.scan_en
   FAIL slack      setup/func/SS: -0.079004 ns, eg_tready to u_egress/eg_tdata[45]
   FAIL clocks     port_skew/func/SS/clk: 0.12714 ns, 94 of 389 port registers over
   FAIL electrical slew/func/SS: 15 pins over; worst u_core_reset/_6_/A 2.848 ns
   FAIL ir         drop/VSS: 18.87 % (at most 2.4), 132 mV at clk_branch_delay3957
   FAIL gatesim    final/test=workload: BENCH FAIL 28694.854 ns: stream 3 resource 0
   PASS routing, drc, lvs, power, bench, coverage, mutants, sdc, exceptions

The partitions' ``scan_en`` pins are undriven in the top's routed netlist, which
accounts for the structure, equivalence, constraint and gate-level failures and for
the scan shift at the top, in which no chain reproduced its pattern. The flat timing
(scripts/flat_timing.sh) read -482.1 ps of setup and -235.9 ps of hold inside the
lanes, against their own +0.1 ps and +9.3 ps. It has not been diagnosed, and the
undriven ``scan_en`` is the first suspect. The drop of 18.87% with the bump sources
(DR-10) has not been looked into either. None of these was worked on in this run.
