===============================
Floorplan, clocks and budgets
===============================

The block is a strip between the front-end FFT and RE demapper on its north edge and
the beam-management processor on its south edge. Both long edges abut those
neighbours, so every data port sits on a long edge, and only the register ring, the
scan data, the test mode and the ring reset enter from the west end. The core clock and
core reset enter at the north centre, and the scan enable at the south centre, in the
middle of the egress pins, since every partition takes it at the middle of its south edge.

Strip and partitions
====================

The five partitions stand in one row, west to east: lane 0, lane 1, the denoiser,
lane 2 and lane 3. Lanes 2 and 3 are placed mirrored about the vertical axis (MY), so
every lane's estimate bus leaves from the edge that faces the denoiser. All five are
130.14 um tall (480 rows of core and a row of margin at each edge), with 12 um channels
between them. A north band of 16 rows holds the ingress skid buffers, each above its
lane, and a south band of 40 rows holds the reset spines, the ring hops, the ring
controller at the west end and, under the denoiser, the switch, the return path and
the egress formatter.

The common height comes from the strip's aspect ratio. The partitions' areas are fixed
by their cell areas at the target utilizations, so a taller row makes a shorter strip.
With the lane at about 23,400 um2 and the denoiser at about 17,000 um2, the strip is
about 4 x 180 + 130 + 4 x 12 = 898 um long. The top's bands and halos add about 19 um to
the partition height and the die margins about 1 um, so a partition height of 130 um gives
a strip of about 150 um and 6.0:1. At 104 um (run r14 and earlier) the strip was 7.5:1.

The die goal of 137,000 um2 is tight against this strip. The core keeps 1.296 um from the
short edges and two rows (0.54 um) from the long edges, which carry the ingress and egress
pins. With four r23 lanes of 181.008 um the die is 905.796 x 150.390 um, or 136,222.7 um2.
Four rows of margin on the long edges, as up to r23, made it 137,200.9 um2.

The width of each partition follows from the free rows that its cells need at the
target utilization. Utilization counts at the routed stage, so the cell area is the
synthesized one grown by what scan, the clock tree, the hold buffers at the memories
and the last repairs added in run r14 (13% in the lane, 8% in the denoiser)::

   free rows = (routed cell area + tap area) / target
   width     = (free rows + blocked width x memory rows height) / core height

=========  =================  ======================  ====================  =========
level      synthesized cells  routed cell area        die                   target
=========  =================  ======================  ====================  =========
lane       46,721             about 6,577 um2         179.712 x 130.14 um   46%
denoiser   36,983             about 5,005 um2         130.464 x 130.14 um   47%
chest      top logic only     40 + 16 band rows       905.8 x 150.4 um      \-
=========  =================  ======================  ====================  =========

The lane is sized at 46% rather than 45%, since 45% would take it past its outline goal
of 23,600 um2 (182 um wide). 46% lies inside the 1.5 points that the floorplan check
allows around the target. The cell counts are those of the synthesis at this commit.

Utilization
-----------

We define utilization as the standard-cell area, taps included and fill and decap
excluded, over the core area left after the macros and their 2 um halos. The lane is
sized for 45% and the denoiser for 47% at the routed stage. This is not the figure
that ``signoff`` prints, which counts the macros too, so the floorplan check prints
both. For the first-cut lane, the five 256x128 macros with halos take
5 x 20.72 x 88 = 9,117 um2 of 14,560 um2, which leaves 5,443 um2, or 2,449 um2 of
cells at 45% (about 20,400 cells at 0.12 um2).

Lane
----

In its own orientation the lane has the five 256x128 macros standing upright (84 um)
between two bands of 22.8 um. The capture memories of symbols 0 and 1 are at the west
end, mirrored so that their pins face east, and those of symbols 2 and 3 face west. The
central datapath lies between symbols 1 and 2 and holds the three complex multipliers,
the averaging and the correlation accumulators. The estimate memory stands at the east
end with its pins facing the estimate port group at the east edge. Each outer memory's
port group (write packer, read register and RE select) sits in a 6 um channel next to
its pins, so only 32-bit RE buses run to the centre.

The datapath's column spans the memories and the inner two thirds of each band, 114.4
um in all, and must hold the datapath at or under 50% density after synthesis. At this
commit the datapath is 3,985 um2 of synthesized cells in a column 76.6 um wide, which is
48% of the column's rows. The column's width is what the lane's utilization leaves
after the memories and channels, and the lane widens only if the datapath needs more.
The outer thirds of the bands and the bands beside the column keep the CORDIC and phase
update, the sine tables, capture and the ingress port (north), and the ring node, scan
and control (south). The CORDIC has a box of its own under the column, but like every
box it is only a guide, and in run r15 the placer put the CORDIC in the north band
instead, next to the phase registers that it updates.

The regions are guides, not fences. Exclusive fences left the placer an empty ring
inside the denoiser's strip and overflowed global routing in both partitions (run
r02), while the unfenced placement put 76% of the lane's datapath inside its column
anyway. The floorplan keeps each group's box and instance prefixes, and the placement
reports and the floorplan check measure the density in each box.
The clock pin is at the middle of the north edge, so it stays in place when the lane is
mirrored.

Denoiser
--------

The twelve 256x32 banks stand upright in six columns of two, one bank set to each pair
of columns, with their pins facing a logic strip between the pair. The butterfly and
twiddle multipliers sit in the middle strip, which is sized from its own cell count
like the lane's centre: it spans the banks and the inner two thirds of each 22.8 um
band, and holds the butterfly (3,209 um2 of synthesized cells) at 50% in a strip 60.2
um wide. The butterfly sets the denoiser's width, which leaves the denoiser a little under
its target (about 45% at the routed stage by the growth of r14). The outer strips keep
6 um of rows inside their halos, since at 4 um global routing overflowed where the data
of their four banks turns into the bands (run r15). They carry wires only: a soft
placement blockage keeps the global placer out of them, because a net from an outer strip
to the middle strip has to go round the banks through a band, which the placer does not
see (run r22). The two banks of a column stand 0.288 um apart, six M4 tracks, because the
upper bank's first read-data pin broke M4 spacing to the bank below when they abutted.
Control, windowing and unload go to the bands above and below the banks. The estimate
input, return output and ring pins are on the south edge and the clock pin at the
middle of the north edge.

Spare cells
-----------

Both late changes are placed from spare cells where they can be, so each level carries
clusters of tied-off gates and scan flops beside the logic that a change will touch.
They are added after global placement and scan stitching, legalized with the rest and
then fixed. Every input is tied low through a tie cell per 16 spares, and the outputs
stay open. The gates and ties are dont_touch, so no repair removes or resizes them. The
flops are not, because a dont_touch flop stops the clock tree builder. They take the
core clock like any register, so they already sit on a clock leaf, and they stay off
the scan chains until a change uses them.

=========  ===========  =====================================  ======  =====  =====
level      cluster      placed around                          gates   flops  ties
=========  ===========  =====================================  ======  =====  =====
lane       rounding     the ``zr`` registers (rounding point)  98      0      7
lane       compare      the phase registers ``theta``          50      4      4
lane       register     the ring node ``u_settings/u_node``    30      10     3
denoiser   general      the butterfly datapath                 30      4      3
chest      general      the egress formatter                   30      4      3
=========  ===========  =====================================  ======  =====  =====

The rounding cluster follows the mix of the rounding point mapped on its own (135
cells, mostly AND4, AO21, XOR and XNOR), less the cells that an increment of a 17-bit
value shares. The compare and register clusters follow a first mapping of the
convergence flag: four 8-bit comparisons against the threshold, a sticky flag, the
8-bit threshold register and the read select. flow/lib/spares.tcl lists each mix.

Layers and power
================

Partitions route signals on M1 to M5 and bring their power out as M5 straps. The top
routes signals on M1 to M7. The lane buses run east-west on M6 over the lanes, with
repeaters and one pipeline register stage in the channels. M8 and M9 carry the top's
power mesh, which joins the partitions' M5 straps through via stacks.

The 3% static drop of the requirements is shared as 0.6% inside a partition and 2.4%
at the top, since their drops add. The partitions' M5 straps stand at a 2.16 um pitch,
and the top's M8 and M9 straps are 2.0 um wide, the widest that the technology allows.
The via stacks from each M8 strap down to the M5 straps below it pass M6 and M7, so
they are limited to four rows of cuts. A full stack fills the 2 um of the strap and
took every M6 track under it, and with both rails that was 37% of M6 over the
partitions. The lane buses then overflowed M6 over the denoiser (3,831 in global
routing, none with the limit). The limit raised the floorplan's own drop estimate,
fed over all M9 straps, from 1.34% to 2.16%. The macros alone dissipate
20 x 6 mW + 12 x 2.5 mW = 150 mW over the 714 x 119 um die, or 1.8 W/mm2, and
2.8 W/mm2 over the denoiser. The top is therefore fed at bump sites 40 um apart for
each rail on M9, each modelled as feed points along the M9 straps under a 16 um pad,
and the M8 and M9 straps are as wide as the rules allow over the partitions.

Clocks
======

``clk`` enters at the north centre and ``ring_clk`` at the west end. Each runs in a
trunk of BUFx12 repeaters, 60 um apart, along a band of the top (``clk`` along the
north band, ``ring_clk`` along the south band), and each partition's clock pin is
driven by a buffer of its own beside it, fed from the nearest repeater. The top's own
registers get a tree from OpenROAD behind a root buffer at the port, estimated on M7.

The partitions' port registers sit behind their clock pins by their own trees'
latency (about 343 ps in the lane and 311 ps in the denoiser for ``clk``, from each
partition's clock tree stage). The tree builder does not see that latency, and left
to itself it clocked the partitions' pins about 800 ps ahead of the top's registers.
The flow therefore hangs the partitions on the trunk itself and then pads: the top's
register tree gets delay buffers at its root until no partition's port registers are
earlier than the top's mean register arrival, and every partition branch that is
still early gets delay buffers in front of its pin. Branch arrival plus partition
latency then meets the top's mean to within half a buffer (12 ps), as the port budgets
of the partitions assume. The trunk on the lanes' far ends takes about 316 ps, so the
top's registers run at about 650 ps of insertion. That latency is common to both ends
of most paths and costs little, since the derates apply to the part that is not
shared.

Inside a partition the tree is built by OpenROAD from BUFx4, BUFx8 and BUFx12 (LVT),
with the clock wires estimated on M5 (19 ohm/um) instead of the platform's 51 ohm/um.
The tree builder would give the memories a tree of their own, clocked well ahead of
the registers around them, so their clock pins are disconnected while the tree is
built. Each memory then gets a BUFx4 of its own beside its clock pin, driven from the
tree one level above the register leaf buffer nearest to that pin. The memory is then
clocked about one buffer stage (30 to 40 ps) ahead of the registers that drive its
inputs, which covers much of the 50 ps hold time that the memory model asks at every
input. On the lane this cut the hold buffers after the tree from 4,999 to 3,590.

Two corrections follow on the built tree, both judged with placement parasitics at SS.
Leaf buffers whose sinks see an edge slower than 50 ps are sized up one step, since
the routed clock nets come out slower than the estimate and the clock-pin slew limit
is 60 ps at TT. Then the registers on port paths are found by tracing from each port
through the logic to the first registers, and every such register more than 35 ps
earlier than the latest one gets a delay buffer (BUFx2, about 30 ps each) on its clock
pin, one per leaf net. The gated branches come out later than the free ones, so
without this the lane's ingress registers sat about 60 ps ahead of its estimate port
registers, against the limit of 5% of the period from the mean. Setup and hold are
then repaired with the constraints read again, so that the port budgets count from
the built tree's mean arrival. Hold is repaired with 12 ps of margin, because hold
inside a partition reads a few picoseconds worse in the flat timing than alone.

Routed clock nets still come out slower than any estimate before routing, mostly on
the gated branches beside the memories' pin edges, where M4 is crowded. The lane's
first routed run with this tree read -60 ps of hold at FF on the write-data registers
of the symbol 3 memory, whose leaf net had grown about 130 ps of skew against the
registers feeding it. The flow therefore has a closure stage after detailed routing.
It extracts the routed database, sizes up each clock buffer whose sinks see edges
slower than 70 ps at SS (about 54 ps at TT), repairs hold with 8 ps of margin on the
extracted parasitics, legalizes the new buffers around the locked placement, and
routes again only the nets whose pins changed. The final stage, the timing views and
the GDS are taken from that database.

A partition's timing views (Liberty at SS, TT and FF) are written one corner per
session, since with several corners loaded the fast view would get the slow corner's
clock-to-output. The port drives are set ideal before the view is written, because
the model would otherwise count the input driving cell into every arc.

Timing budgets
==============

All setup checks are at SS (0.63 V, 100 C) with 5% OCV derates, early and late, on
cells and nets. The SRAM macros have a typical view only, so their instances carry a
10% derate and every figure that rests on them is an estimate. Hold is checked at SS
and FF.

=====================  ==========  ==========================================
clock                  period      uncertainty (setup, hold)
=====================  ==========  ==========================================
clk (func)             941 ps      28 ps, 8 ps
clk (shift)            10 ns       28 ps, 8 ps
ring_clk               10 ns       300 ps, 8 ps
=====================  ==========  ==========================================

The core clock is written as 941 ps, which is 1.0627 GHz and so at least the required
1.0625 GHz.

Port budgets
------------

=========================  =============  =====================================
top port                   budget         note
=========================  =============  =====================================
ingN_data, _valid, _sym,   380 ps in      requirement
_last
ingN_ready                 420 ps out     held to the block's output budget
eg_tdata, _tuser, _tlast,  420 ps out     requirement
_tvalid
eg_tready                  470 ps in      requirement
ring_in, ring_in_valid     5.5 ns in      requirement
ring_out, ring_out_valid   5.5 ns out     requirement
=========================  =============  =====================================

Every port is driven by ``BUFx4_ASAP7_75t_L`` and loaded with 5 fF. A top input at
380 ps leaves 941 - 380 - 28 = 533 ps less derates to reach the skid buffer, which sits
right under the pins.

Every partition port is registered inside the partition. Between a partition pin and
the next register in the top (or in the neighbouring partition) the top keeps at least
60% of the period, so the partition is given the remaining 40%::

   partition input and output delay = 0.60 x 941 ps = 565 ps
   partition ring ports             = 0.60 x 10 ns  = 6.0 ns

The lane bus crosses up to 152 um of the top unrepeated between the lane's output
register and the channel register, well inside the 376 ps the top keeps.

Scan
====

Every flop except the synchronizer stages is a scan flop. Each level has four chains:
chains 0 to 2 in the clk domain and chain 3 in the ring_clk domain, so no lock-up latch
is needed. Chains are stitched by location inside each partition and joined at the
top in the order of the strip. Shift runs at 100 MHz on both clocks with ``scan_en``
and ``test_mode`` held at 1.

The flow swaps every plain flop for its scan twin (DFFHQNx1 to SDFHx1) before
placement, so that placement sees the scan area. After global placement the clk
registers are ordered in a serpentine through 20 um columns, west to east, and cut
into three equal chains; the ring_clk registers form chain 3. SDFH has only an
inverted output, so each stage inverts and a pattern comes out inverted after an odd
number of stages. The chain order is written to ``scan_chains.txt`` in the level's
build folder. At the top the chains already run through the partitions in strip order
(lane 0, lane 1, the denoiser, lane 2, lane 3), and the top's own registers are added
between lane 3 and the ``scan_out`` pins. Lane 3 is at the east end and the scan data
pins are on the west edge, so each top chain takes every third top register in the
serpentine, east to west, and ends beside its pin.

The scan enable reaches about 4,500 pins in a lane. Repair alone strung its buffers
into one chain across the partition (890 ps), so the loads are grouped into 15 um
tiles, each driven by a buffer at its centre, before repair buffers the tile drivers.

