=======
Closure
=======

Each class of violation that sign-off or the project's own scripts reported on the
routed levels is listed here with its cause, the fix and the run that showed the
result. Run records in runs/ give the tool lines. Slack rests on the SRAMs'
typical-only views, so every slack figure is an estimate.

Top
===

Partition scan enable left undriven
-----------------------------------

In r14 the five partitions' ``scan_en`` pins had no net in the top's routed netlist,
so structure, equivalence, the constrained check, the gate-level workload and the scan
shift at the top failed. The connection was lost in the placement stage. Timing-driven
global placement keeps its buffers, and one of them stood in front of each partition
pin. ``buffer_scan_enable`` then takes the placement buffers off the scan enable and
regroups the register loads by tile, but it skipped partition pins when it collected the
loads and disconnected every pin of a removed buffer's output net, so the partition
pins were left with no net.

The partition pins are now collected on the walk and hung on the port net, which the
following repair buffers like any long net. In the r15 trial of the top the stage
reports ``5 partition pins on the root``.

Reset and test-mode slew
------------------------

r14 reported 2.85 ns of slew at ``u_core_reset/_6_/A`` and 1.03 ns at
``u_ring_reset/_6_/A``. Both pins are on ``test_mode``, the reset bypass select, not on
a reset. The SDC holds ``test_mode`` constant in both modes, and repair does not buffer
a constant net, so the one net ran unbuffered from the west edge to loads 930 um away.
The raw resets to the partitions' pins (each partition synchronizes its own) arrived
with up to 867 ps of slew, which no check flags because the partitions' views carry no
transition limit on them.

The top's placement stage now builds a spine for ``rst_n``, ``ring_rst_n`` and
``test_mode`` along the south band, a BUFx6f every 80 um, with every load on the nearest
spine buffer. The spine is dont_touch, so later repairs keep it. A trial on the r14
placement gave 139 ps of worst slew and every reset arrival within 760 ps, inside one
period.

Partition reset crossings
-------------------------

The ten unlisted crossings of r14 are ``rst_n`` and ``ring_rst_n`` reaching the
partitions' reset pins. Each partition synchronizes both resets in its own two-flop
synchronizers, which its own run checks as reset crossings. The top's check cannot see
inside a partition, so the crossings are listed in signoff/chest.toml with the scheme
``other`` and that reason. Two partitions can leave reset one cycle apart, and only the
testbench covers that.

Egress setup and port skew
--------------------------

r14 missed setup by 79 ps from ``eg_tready`` to the egress registers and had 127 ps of
port skew at the top. The closure stage took out delay buffers that the tree stage had
put in front of port registers whenever all registers on the buffer's output net were
late. The upper buffers of a chain drive only the next buffer, so they always counted
as late and whole chains came out, which left the egress registers 53 ps early. The
tree stage also padded port registers towards the latest port register, while the
budgets count from the mean over all registers.

The top's own tree was the larger part of it. Its registers lie along the whole strip,
the skid buffers in the north band above each lane and most of the rest in the south
band under the denoiser, and one tree over all of them spread the registers over 411
ps in the r15 trial, with 353 of the 389 port registers more than 47 ps from the mean.
Each skid buffer's registers now get a small tree of their own (a BUFx8 root and a BUFx4
for every 20 registers), which is hung on the clock trunk beside its lane and padded
there to the top's mean, as the lanes' own pins are.

In r16 the closure's rule for late port registers made the top worse. It gave each
late register behind no clock gate a BUFx4 tap of its own on the tree node above, and
70 such taps went onto one BUFx16f in the west channel that also drove leaves; routed,
that node's leaves came out up to 341 ps slow, the mean register arrival moved from 578
to about 880 ps, and setup read -257.3 ps. The rule must move whole leaves and spread
its taps. On the lane, the same kind of tap ahead of the estimate port's clock gate
was split again by the ECO, and that port's 130 registers ended 77 ps after the mean
(runs/r16_incremental_closure.rst).

The tree stage now pads towards the all-register mean. The closure judges each delay
buffer by every port register behind it through the rest of its chain, counting the
buffers already taken out, and takes a buffer out only when no register then ends more
than 15 ps early.

Since r17 the closure reads each register's arrival midway between its early and late
arrival, as the mean is taken. The late arrival alone had read the lane's estimate-port
registers 24 ps later than sign-off reads them. Late port registers are moved in
groups: the registers behind one clock gate move with the gate, and the late ungated
registers of one leaf move together. Each group gets one buffer placed beside it, fed
from the lowest tree net whose arrival, plus 40 ps for the new buffer, brings the group
within 15 ps of the mean, and no net takes more than four such buffers. The buffer's own
wire is then short, so the ECO stage has no slow clock pin to split, and where every sink
of a slow clock net is far from its driver, the ECO moves the driver to them instead of
putting a buffer in series. On the lane the closure moved only the estimate gate, and
``signoff`` read the lane's port skew at 31.7 ps (r17, from 77.0 ps).

At the top the tree builder legalized the register tree's upper nodes into the west
channel, because the denoiser covers the middle of the strip. The egress leaves in the
south band hung on one 200 um net from there (222 ps of wire delay at SS, routed r16),
and the east channel's leaves on 140 um wires across the denoiser, which also gave the
top's worst hold miss (-138.1 ps at FF into ``u_channel2``). The top's tree stage now
moves every upper node to the centre of its loads, from the lowest level up, before the
tree is legalized. On the r16 placement, at global route, the port registers more than
100 ps after the mean went from 53 to 8.

The shared rule left two kinds of miss at the top, which the top's own closure hook
(flow/chest/closure.tcl) handles after it. Groups whose best net already carried four
taps came out late, and groups hung on a net far above them came out early. A tap's
input has no parasitics until it is routed, so its arrival is read at the existing load
of its net nearest to it, and that wire delay is assumed on the tap's input for the rest
of the closure session (``set_assigned_delay``). Read at the driver instead, the r18 taps
on the root net looked 90 ps early, and the setup repair then acted on paths that the
route would not have. A late tap moves further up with at most eight taps on a net, and
an early one gets BUFx2 delay buffers ahead of it (about 18 ps each at SS) up to 15 ps
short of the mean. The ingress skid registers on the east channel's leaves, which end
50 to 66 ps early after routing, get such a chain ahead of their leaf. A partition has no
early port register (none was 30 ps early in r17), so the rule stays with the top.

Partition pins and ports at the top
-----------------------------------

The ring and scan nets between partitions are short (the lane's ``ring_out`` and the
next lane's ``ring_in`` stand 20 um apart on the south edge), but the partitions' own
drivers behind those pins are weak, so the pins came within 10% of the slew limit at the
top. The ECO buffered such a net halfway between the partition's origin and the load,
up to 100 um from the pin, and 19 slew pins were left after its first round in a trial.
The top's closure now buffers each net driven by a partition output near its limit with
a BUFx8 beside the pin (25 nets in r18), and sizes up output-port drivers near theirs
(the scan-out buffers were BUFx2). The shared ECO script stopped with STA-2204 when a
port was on its slew list, since STA has no pin of that name. It now finds the port's
net in the database and places a partition's buffer halfway from its pin.

Reset and egress paths after the ECO
------------------------------------

The r18 top, the first since r16 to reach ``signoff``, misses setup by 65.6 ps at SS on two
groups of paths. One runs from the core reset synchronizer's last stage
(``u_core_reset/late``) to the synchronous resets of the channel registers at both ends of
the strip, the other from ``eg_tready`` to the egress registers. Both carry hold buffers,
3,181 from the closure and 1,332 from the first ECO round, because at FF the capturing
registers are clocked 60 ps and more after the launching ones. The ECO rounds repair setup
on placement estimates of their new nets, and the routed result came out 117 ps and then
66 ps worse than the estimate, since the hold buffers' nets were routed with detours.

Port skew passes at SS (41.9 ps) but not at TT and FF (54.3 and 62.6 ps). The egress taps
that hang on the register tree's root net are reached through long wires and BUFx2 delay
chains. Wire delay shrinks less than cell delay from SS to FF, so registers placed at the
mean at SS end late at the faster corners. Both are open (runs/r18_top_record_build.rst).

Register clock tree of the top
------------------------------

The top's own registers were clocked over a wide spread in r18: from 432 to 725 ps at SS
after routing (egress 432 to 621 ps, the channel registers beside the denoiser about 700
ps, the mean 582 ps). That spread, not the data paths, is why the closure needed about
3,000 hold buffers. The core reset synchronizer was clocked at 354 ps at FF and the
channel registers it resets at 547 ps, so every short reset path needed hold buffers, and
their routed detours then missed setup.

The tree stage moved the tree builder's upper nodes to the centre of their loads. At the
top that centre falls on the denoiser, and legalization put each node north or south of
it as it came, so a path to a register crossed the strip up to three times. One node
also kept four leaves that had moved 312 um away (355 ps of wire at SS). Horizontal hops
across the denoiser are slow on the top's layers (141 um took 72 ps, a vertical hop of
136 um took 17 to 22 ps). A tree stage that rebuilds the upper levels by pairing nodes
with distances that go round the partitions, places them top-down beside the partition
they serve, feeds far leaves through repeaters and then pads early leaves to the mean
at both corners brought every register of the r19 placement within 40 ps of the mean at
SS and FF at global route (596 to 658 ps at SS, 363 to 422 ps at FF, 464 clock buffers
against 401). It also held on two other placements. In r20 the top built with it reached its closure
with hold at -45.4 ps after routing (r19 -132.5 ps) and 483 hold buffers (r19 1,038). After
the ECO stage ``signoff`` reads setup +10.9 ps at SS and hold +6.4 ps at FF, port skew 37.5
ps at SS with no port register over, and 46.9 ps of clock-pin slew at TT (r19 -68.3 ps,
-20.3 ps, 82.0 ps and 358.5 ps, runs/r20_top_register_tree.rst). The top's slack, clocks
and electrical rows are closed by r20.

Partition views at the fast corner
----------------------------------

The partitions' timing views read 21 to 26 ps late on their clock-to-output arcs at the
top, measured on the r18 databases against each partition's own timing at the same load.
The view session was meant to drop the clock port's driving cell with ``set_drive 0``, but
OpenSTA keeps a ``set_driving_cell`` under ``set_drive``, so the view still holds a BUFx4
in every arc. Hold from a partition's output therefore reads better at the top than it is.
From r19 the top's closure repairs hold with the partitions' arcs derated to 0.85, which
covers every sampled pin, and r20 meets hold when read flat.

A trial on the lane's r17 database at FF wrote the view with the driving-cell calls held
back while the constraints were read. Against the view of record, clock-to-output moved by
-15.9 ps (median of 145 arcs), the clock tree paths by -8.9 ps, hold constraints by -7.8 ps
and setup constraints by +7.4 ps. Taking the derates out as well left the view unchanged,
so the view holds underated delays and the top's own derates apply to it as they should.
From r21 on, the timing stage writes each view that way. It changes every
partition view, so the top is built again in r21.

Flat timing across partition pins
---------------------------------

Flat timing reads each level's own SPEF for each copy. A net that crosses a partition pin
is described in two parts, the top's up to the pin and the partition's from its port to its
cells, and once the netlist was flattened neither part reached the joined net. 1,019 nets,
among them every partition's clock entry, were timed without wire. The r18 flat hold of
-44.8 ps from the denoiser into ``u_switch`` was mostly that: with both parts the same path
reads +28.6 ps. scripts/flat_spef.py now joins the two parts at the pin into one net per
corner, checks that the joined capacitance equals the parts, and the run fails when any net
is only partly annotated (``--bad-boundary`` shows it). Setup into lanes 2 and 3 and the
denoiser got worse with the joined wires (-201.6 ps in lane 3 on the r18 inputs), because
the resistance of the top's long ``scan_en`` wire now reaches the loads in the partitions.

Scan enable at the top
----------------------

``scan_en`` entered at the west edge and reached lane 3's pin at 475 ps (r18), a long chain
of BUFx16f repeaters ending in a BUFx2. Inside the lane the same signal takes 526 ps to the
capture memories' enables, so the whole path missed the one-period bound in flat timing.
The top's own read passes it, because the lane's view turns the internal path into a setup
arc that counts the lane's clock latency, which the bound ignores. From r19 the pin is at the
north centre beside ``rst_n``, so no partition is more than about 360 um away. With the
boundary parasitics joined, r19's flat read still misses by 144.2 ps in lane 0, 109.8 ps in
lane 1, 34.0 ps in lane 3 and 51.0 ps in the denoiser (lane 2 +8.1 ps), and r20 by 151.4,
139.2, 38.0 and 55.6 ps. The lane times ``scan_en`` from its registers' mean clock arrival
(364.6 ps at SS in r17, the denoiser 273.5 ps), so it leaves the top only that long to bring
the signal to its pin. The top's own bound runs to the pin over the whole period, and in r20
lane 0's pin is reached after about 540 ps.

From r21 the top bounds the wire to each partition's ``scan_en`` pin. At the top the path
ends at the pin's setup arc in the view, which is the partition's own delay to the load less
its clock insertion there (about 287 ps in the lane and 283 ps in the denoiser at SS), so
the bound is the period less that insertion, 640 ps with 14 ps kept for the pin's net. With
the port still at the north centre the r21 trial missed the bound by 83.9 ps at lane 0 after
global routing, since the wire crossed the strip and ran along the south band, where every
partition takes the pin. With the port at the south centre every pin met it (lane 3 +4.4
ps, lane 0 +10.8 ps, global-route parasitics). The routed r21 top meets the bound at every
pin in ``signoff`` (lane 0 +17.6 ps at SS), and its flat read meets setup everywhere: +8.1
ps in every lane and +23.3 ps in the denoiser, where r20 read -151.4 ps and -55.6 ps.

Up to r23 the path to the pins was whatever repair built from the port's net, shared with
the top's own scan enable tree, and the layers that global routing chose decided it. It met
by 31.0 ps at lane 0 in r23, and on the r24 floorplan two 110 um nets of it went along M2 and
M3 and it missed by 74.6 ps, beyond what the closure's repair could recover. From r24 the
five pins take a spine of their own from the port, a BUFx12f every 60 um along the south
band, built beside the reset spines in the placement stage. Unlike those it is not
dont_touch. Its junction shares the port net with the top's own tree, and a dont_touch load
there stops repair on that net (RSZ-3006), while a dont_touch buffer in front of the top's
tree leaves the tree unrepaired.

Input buffers and port registers after the top's closure
--------------------------------------------------------

The first sign-off of r21 failed on three small items that the top's closure and ECO rounds
left. Hold repair had hung its buffer on one load of ``ing1_valid`` and of ``ing3_valid`` and
left the others on the port, so both ports met logic without a buffer. The closure's clock
split for one slow pin had taken a leaf buffer along as a far sink, which put
``u_egress/ports_sent[0]`` 50.2 ps after the mean at TT, and the closure judges port
registers at SS alone. Setup from ``eg_tready`` read -0.8 ps, 1.2 ps below the rounds' own
estimate.

The top now has a fix stage after its ECO rounds (flow/lib/fix.tcl). On the extracted
database it buffers every data input whose net reaches logic directly, moves each port
register more than 40 ps from the mean at any corner to the nearest leaf whose registers
all lie within 15 ps of it, and repairs setup to 5 ps, and then routes only the touched
nets. In r21 it added two port buffers and moved nine port registers. The split itself
should leave clock buffers out of its far sinks, which is still to be done in the closure.

The lane takes the same stage since r23, whose lane left its two ECO rounds at -0.2 ps of
setup at SS and -1.1 ps of hold at FF. A partition's inputs go straight to its port
registers within its own budget, so the input buffers stay at the top, and the lane's
routing keeps to M2 to M5. The denoiser, with +14.2 ps and +6.2 ps after its rounds, goes
from its ECO stage to the final stage as before.

Static drop with the bump sources
---------------------------------

r14 read 18.87% on VSS and 1.97% on VDD with the bump sources. The top's M5 straps
stopped at the partition grid's 2 um halo. Where that edge fell within 40 nm of a rail,
the via from M2 to M5 did not fit, pdngen left it out and trimmed the strap, and the
rail was fed along M1 and M2 from the channels alone, up to 100 um away. On r14 all
three such rails were VSS rails, one of them under the top's clock branch buffers
(132 mV). VSS also had a quarter fewer bumps than VDD, because the bump rows were
staggered by a fixed half pitch and the fourth VSS row fell off the die.

The partition grid's halo is now 1 um at the top and bottom, so every band rail lies
under the straps, and the M8 straps run in VSS and VDD pairs placed so that one pair
lies over each band. The bump generator alternates the rails' sites from column to
column, which gives 81 VDD and 77 VSS bumps on the r15 outline. Reproducing the drop
analysis on the r14 database with these changes gave 1.76% on VDD and 1.57% on VSS.

Flat timing
-----------

The r14 flat read gave -482.1 ps of setup and -235.9 ps of hold inside the lanes and
the denoiser. The flat script applied only the top's constraints, so every ring_clk to
clk crossing inside the partitions was timed as a synchronous path (a 7 ps window)
instead of under the partition's own ``set_max_delay`` and ``set_false_path -hold``.
The script also took the port budgets' mean over every flat register, read the flow's
netlists instead of sign-off's, and read the stock clock-gate views.

The script now applies each partition's own exceptions, case analysis and memory
derates to every copy, and reads the netlists and parasitics of each level's sign-off
run. On r14 it matches each level's own figures within 6 ps: lane setup -1.3 ps flat
against +0.1 ps alone, hold at FF 2.3 ps worse in the lane and 5.7 ps worse in the
denoiser. The partitions' closure therefore repairs setup with 5 ps of margin, and
hold keeps its 8 ps. One real miss remained at the boundary, -26.5 ps of hold from lane
3's scan output into the scan input of the top's ``u_ingress3/spare[14]``, which the
top read from the lane's view as +14.0 ps.

Routing after the repairs
-------------------------

Up to r15 the closure took every signal wire out after its repairs and routed the whole
level again from its guides, because an incremental route had stopped three times on
the lane with DRT-1231 (a pin of an untouched flop without an access point). That cost
about 50 minutes a level, for the denoiser's 24 new cells as for the top's 781, and the
rerouted nets came out longer than the repair had assumed (the r15 denoiser's slew
misses and its slow clock pin).

The closure now lists the nets whose pins changed or moved, takes out only their wires
and routes them again. When the router stops on a pin without access, the pin's net is
added to the list and the route is tried again, and the last attempt routes every net
from its guides as before. On the denoiser the closure's route took 19 minutes (r16).

An ECO stage follows the closure. It reads the closed database's own extraction and
repairs only what is still over a limit: a clock pin over 70 ps at SS gets its driver
sized up, or, behind a driver at the largest size, a buffer of its own for the sinks
more than 20 um away. A net whose load pins come within 5% of the slew limit, or whose
driver is over its load limit, gets its driver at the largest size of its function, or
a buffer halfway to its loads where the driver is already there. repair_design leaves
such nets as they are: the r15b pin was an AND3x1 driving 24 um of wire to one flop, and
in r16 an AOI21x1 26 um from its flop read 23.12 fF against 23.04 fF after the router
had moved its neighbours. Hold is repaired at 3 ps of margin. Its touched nets are routed in the
same way. Both stages rename nets apart from instances before they extract, since
OpenSTA reads a SPEF node of a net named like an instance as a pin of that instance and
drops the net's parasitics (1,000 clock nets of the r14 top), and every corner reads
the SPEF, which the closure had read for one corner only.

New nets in the repair sessions
-------------------------------

The closure and the ECO repair on the routed database's own extraction. A net that
repair_design or repair_timing creates there has no parasitics, so OpenSTA gives it no wire
and the resizer sizes its new driver for the pin loads alone. In the partitions these nets
are short, but at the top repair_design split long reset and scan nets and put 37 BUFx2 on
segments of 150 to 200 um. The closure's session read -0.3 ps after its repairs, and the
rerouted database read -105.8 ps, from ``u_core_reset`` to ``u_channel0/bus_data[45]``
with 450 ps of slew at the register's input behind one of them. Each ECO round added more
of the same (a BUFx2 on about 120 um of the same reset net in the first round), and three
rounds did not converge (r22, first top build).

At the top both stages now estimate every net from placement and read the extraction over
the estimates (flow/chest/closure.tcl and flow/chest/eco.tcl), so a new net keeps its
estimate and every other net its extracted parasitics. The ECO repairs once more after
its shared passes, on the estimates. With this the closure chose BUFx4f to BUFx16f for the
same nets, and the closed database read -7.3 ps before the first ECO round (r22, second
top build). The partitions were signed off with the shared scripts as they stand, so the
change is kept to the top's own files.

Egress paths after the routes
-----------------------------

The register that the port budgets count from is the one nearest the mean clock arrival of
the top's registers, and at SS it lies on the ingress tree at the west end. The egress
registers under the denoiser are clocked 80 to 90 ps before it, so ``eg_tready`` has that much
less than its 470 ps budget suggests. Its nets run 115 um from the pin to the first buffer
and another 200 um to the ``ports_sent`` counter that the top's ring node reads. Every repair
on these paths is judged on nets estimated from placement, and each route came out slower.
On the r24 top the third ECO round estimated +2.5 ps and its routed database read -10.4 ps,
and the fix stage estimated -4.0 ps and its routed database read -17.4 ps at SS, timed as
sign-off times it.

From r24 the top ends with a stage of threshold-voltage swaps on the routed database
(flow/chest/swap.tcl), which needs no placement or route. On the worst setup path at SS it
tries a data cell to its SLVT twin, or a buffer that only the capture clock passes through
from LVT to RVT, and keeps the swap that raises the worst setup slack most. A hold session at
FF then refuses any swap that takes hold below 3 ps. Each session loads one corner, because
the reference register depends on the corners loaded. With SS and FF together it lay 5.6 ps
earlier at SS than in a session with SS alone, as sign-off times it.

On r24 the stage swapped two buffers of the top's register tree to RVT (``clkbuf_regs_0_clk``,
10.7 ps later at SS, and ``clock_balance3093``), which delays the egress registers and leaves
the ingress tree and the partitions' clocks as they were. ``signoff`` then read setup +2.9 ps
at SS and hold +3.6 ps at FF, with its clock checks passing.

Partitions
==========

Register names against the RTL
------------------------------

The ``rtl`` check found 1,137 of 4,024 lane registers and 598 of 3,013 denoiser
registers without a proved next state. Synthesis inferred the CORDIC's unpacked
pipeline arrays as memories, and the memory passes merged each array's words into one
wide register (``x[0][100]``), so no register of the array matched its RTL name
(``x[4][4]``) and everything downstream of them was unproved. Synthesis now maps
register arrays to plain registers before the memory passes, which keeps one register
per element under its RTL name. The ``rtl`` check has passed on both partitions since r17.

Estimate bus pins on a via landing
----------------------------------

The r15 lane read 12 shorts of VSS to its ``est_data`` pins on M4 at the east edge,
with M4 spacing and bend markers in the DRC deck at the same places. At 179.712 um the
lane's last M5 VSS strap stands 0.07 um inside the east edge, and on every rail row its
via stack down to the M2 rail lands on M4 (179.528 to 179.632 um). A pin on such a row
lay across that landing. The floorplan moved pins off straps on their own layer only,
so it did not see it. Via landings now count on both layers of the via, with a spacing
of margin, which moves 38 of the lane's pins (9 before). The r17 lane and every lane
since pass the DRC deck and LVS.

Port budgets in the flow against sign-off
-----------------------------------------

The port budgets hang on the register whose clock arrival is nearest the mean
(``at_mean_arrival``), and the SDC picks that register when it is read. Sign-off reads
the parasitics first. The flow's stages read them after the constraints, so their choice
rested on timing without wires. On the r22 lane the flow's reference register arrived
32.6 ps earlier than sign-off's at SS, and the input path from ``in_valid`` to
``u_capture/re_last`` read +3.9 ps in the flow and -5.2 ps in sign-off. Every stage and
script that times a routed level now reads the parasitics before the constraints
(1820e56, 0147e45), and the final timing then reads -4.8 ps on the same database.

A session with several corners loaded gets one register for all of them, the one nearest
the mean at every corner. On the r22 lane it is about 3.5 ps late at both SS and FF, so
the closure and the ECO see input setup and output hold that much worse than sign-off
does, and output setup and input hold that much better. The 5 ps setup margin and the
hold margins cover the second pair.

Estimate gate tap
-----------------

The closure feeds a late port clock gate from higher up the tree through a buffer of its
own. In r22 it hung that buffer at the lane's estimate gate, on the east side, and fed it
from ``clknet_leaf_3_clk``, whose driver stands 57 um away beyond the estimate memory.
The leaf net grew to 205 um, its wire took 39 ps at SS, and ``u_cordic``'s gate on the
same net saw 114 ps of slew at TT. The estimate registers came out 47.3 ps after the
mean at TT, over the 47.05 ps bound. The closure now adds 0.7 ps per micron from the
tree net's nearest pin to its estimate (1820e56), which steers the gate to
``clknet_1_1__leaf_clk``, one level up, whose other sinks are tree buffers. The tap stays
at the gate. A tap left 10 um from the tree net, with the long wire as its own, still
gave 98 ps of slew at SS at BUFx16f, and the ECO moved it to its sink.

Outline
-------

The strip was 1040.6 x 138.8 um (7.5:1). Every partition now has the same height,
130.14 um, and is as wide as its routed cell area at its target needs, so the strip
is about 900 x 151.5 um (5.9:1) at r15. doc/floorplan.rst derives the sizes.

Build
=====

Synthesis from run to run
-------------------------

Synthesis named and mapped the logic a little differently on every run, so no build could
be repeated and the flagged lane's synthesis record changed each time it ran. ``splitnets``
adds its wires in an order that changes from run to run, and the later passes and ABC work
in that order. Synthesis now sorts the design after each ``splitnets`` (ac6e0ef). Repeated
runs give the same netlist at every level, and the lane's placement and clock tree at 6
threads repeat as well. The sorted netlists differ from the earlier ones (the lane has 322
more logic cells), so run r22 rebuilds every level (runs/r22_reproducible_build.rst).
