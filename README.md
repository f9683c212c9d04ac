# dufourspitze-chest

dufourspitze-chest is the SRS channel estimator of one antenna panel of an FR2 radio
unit. It takes four receive streams of comb-4 sounding reference signals from the
front-end FFT, removes the Zadoff-Chu sequence and each symbol's common phase error
over an initial pass and two refinements, denoises each stream's estimate in the
delay domain for two UE ports, and sends the estimates to the beam-management
processor over a 64-bit AXI4-Stream. It is built in ASAP7 at 1.0625 GHz as four lane
partitions, one denoiser partition and the top `chest`.

![routed lane](runs/pictures/lane_route_r23.png)

The routed lane (run r23, M2 blue, M3 red, M4 green, M5 orange): the capture memories
of symbols 0 and 1 on the west, the central datapath, symbols 2 and 3, and the
estimate memory towards the east edge.

![routed top](runs/pictures/chest_route_r24.png)

The routed top (run r24, M2 to M7): lanes 0 and 1, the denoiser in the middle with the
egress pins under it, and lanes 2 and 3, with the top's own logic in the bands and channels.

**The design is not signed off**, since the revised lanes miss the routed utilization
window of the project's floorplan check (below). Run r23 lays out every level and both late
changes from the RTL of 2798bfd in a clean clone (runs/r23_mended_rtl.rst, flow and
configurations up to 5678079), and run r24 lays out the top again on a die that meets its
area goal, with the tops of both revisions on it (runs/r24_top_outline.rst, clean clone at
d167b24). `signoff` gives:

| level | verdict | checks |
|---|---|---|
| lane | `SIGNOFF PASS` with the release bars | 29 passed |
| denoiser | `SIGNOFF PASS` with the release bars | 29 passed |
| rounded lane | `SIGNOFF PASS` with the release bars | 30 passed |
| flagged lane | `SIGNOFF PASS` with the release bars | 30 passed |
| top (r24) | `SIGNOFF PASS` with the release bars | 30 passed, `rtl` among them |
| top with the rounded lane (r24) | `SIGNOFF PASS` with the release bars | 31 passed, `rtl` and `levels` among them |
| top with the flagged lane (r24) | `SIGNOFF PASS` with the release bars | 31 passed, `rtl` and `levels` among them |

The release runs of the three tops compared their figures with the r23 tops' rows of
runs/signoff.csv and found them within 2%. Record runs of the checks that give those
figures (bench, size, placement, routing, power and the timing checks) then wrote the r24
tops' rows. The RTL of every level is frozen at 2798bfd. With three symbols the lane's average is
`(Z x 21845) >>> 16`, at the gain of one, two and four; a ring node takes no byte after its
reset until it has seen `ring_in_valid` low, so that a frame cut by the reset is lost whole;
and a lane takes `est_grant` only when it is sampled with `est_avail` high. The bench checks
each (doc/verification.rst, Averaging gain, ring release and early grant). `LANE_RATE` is an
integer, in REs per 100 cycles, and `signoff`'s `rtl` check reads the top with the lanes as
black boxes and passes. The top keeps two rows between the core and the long edges, for
905.796 x 150.390 um (136,222.7 um2). Its last stage swaps the threshold voltage of cells on
the routed database, since the egress paths from `eg_tready` came out of every route slower
than the repairs had estimated. The flagged lane's ECO fits the cell limit (183 of 250) and
meets timing after a stage of the same kind on its routed database.

## Targets and results

Figures name their run; the run table in runs/index.rst gives each run's commit. The
partitions' and lane revisions' figures are from run r23 and the top's from run r24, both laid
out from the RTL of 2798bfd. The CI time names its own source.
Slack rests on the SRAMs' typical-only views, so every slack figure is an estimate.

| target | requirement | measured | source |
|---|---|---|---|
| core clock, lane | 941 ps at SS, 5% OCV | setup +7.0 ps | r23, `signoff` slack |
| hold, lane | 8 ps uncertainty, SS and FF | +3.0 ps at FF | r23, `signoff` slack |
| core clock, denoiser | 941 ps | setup +14.2 ps | r23, `signoff` slack |
| hold, denoiser | 8 ps uncertainty, SS and FF | +6.2 ps at FF | r23, `signoff` slack |
| core clock, top | 941 ps | setup +2.9 ps at SS, hold +3.6 ps at FF | r24, `signoff` slack |
| throughput | one resource on four streams per 16,500 cycles | 15,892 cycles | bench workload, `signoff` bench (r23) |
| phase turnaround | at most 22 cycles | at most 20, by RTL assertion | bench, all runs |
| butterfly latency | at most 11 cycles | 9, by RTL assertion | bench, all runs |
| rounding change | fits the frozen lane, at most 250 cells added or moved | 210 cells added, 0 moved, 1 spare used (211 of 250), `SIGNOFF PASS` with the release bars (30 passed), setup +6.7 ps at SS, hold +2.6 ps at FF, routed utilization 46.63% (missed, pending `lane_rounding_utilization`) | r23, eco/cell_changes.tcl and `signoff` on signoff/lane_rounding.toml |
| convergence flag | fits the frozen rounded lane, at most 250 cells added or moved | 163 cells added, 5 swapped to SLVT after the route (counted as moved), 15 spares used (183 of 250), `SIGNOFF PASS` with the release bars (30 passed), setup +5.0 ps at SS, hold +3.0 ps at FF, routed utilization 46.8% (missed, pending `lane_flag_utilization`) | r23, eco/cell_changes.tcl and `signoff` on signoff/lane_flag.toml; eco/README.rst |
| lane size | 23,000 cells planned | 43,749 logic cells, 52,679 placed | r23, `signoff` |
| denoiser size | 21,000 cells planned | 34,684 logic cells, 39,533 placed | r23, `signoff` |
| top size | 10,000 cells planned | 6,715 logic cells, 11,804 placed, 1,936 um2 of cells | r24, `signoff` and floorplan check |
| utilization | lane 45%, denoiser 47%, within 1.5 points at the routed stage | lane 46.5% (46.47%, 46.5% allowed), denoiser 46.1%; 59.3%, 55.9% with macros; rounded lane 46.63% and flagged lane 46.8% (missed, pending) | floorplan check on the routed r23 levels |
| outline | strip of about 6:1 | lane 181.008 x 130.140 um (23,556 um2, goal 23,600), denoiser 130.896 x 130.140 um; top 905.796 x 150.390 um (6.02:1), 136,222.7 um2 against the die-area goal of 137,000 | floorplan check, r23 partitions; floorplan check and `signoff` goals, r24 top |
| router, DRC and LVS | none beyond a stock block's | every level and revision passes | r23 partitions, r24 tops, `signoff` |
| SLVT share | at most 28% | lane 1.4%, rounded lane 1.7%, flagged lane 1.8%, denoiser 0.4%, top 1.6%, routed | floorplan check, r23 partitions, r24 top |
| static IR drop | 3% (0.6% partition, 2.4% top) | lane 0.25%, denoiser 0.19% (worst rail); top 1.71% with the bump sources (estimates) | r23 partitions, r24 top, `signoff` ir |
| port skew | 5% of the period (47.1 ps) | lane 46.6 ps, rounded lane 46.8 ps, flagged lane 46.4 ps, denoiser 13.9 ps, top 43.5 ps | r23 partitions, r24 top, `signoff` clocks |
| clock-pin slew | 60 ps at TT | lane 46.8 ps, denoiser 16.5 ps, top 54.6 ps | r23 partitions, r24 top, `signoff` clocks |
| power | \- | lane 55.0 mW, denoiser 80.3 mW, top 304.9 mW (estimates, memory powers of the limits) | r23 partitions, r24 top, `signoff` power |
| coverage | 90% lines and branches | lane 99.8% / 99.7%, denoiser 99.3% / 99.1%, top 99.6% / 99.5% | r23 partitions, r24 top, sign-off runs |
| mutants | 85% | lane 93.3%, denoiser 86.7%, top 93.3% (control 100%, 90%, 80%); survivors read in doc/verification.rst | r23 partitions, r24 top, sign-off runs |
| CI | aims at 20 minutes | 15.6 min (934 s) on a clean clone of 0808c2c beside the top's detailed route at 12 threads, with the checks in four groups side by side (20.3 min, 1,215 s, for the landing of ffde44c before it) | `.ci/run` |

## Using the repository

Tools needed, all installed on the build machine: Yosys with `read_slang`, OpenROAD
and OpenSTA, KLayout, Verilator, Icarus Verilog, Python 3 with NumPy, the OpenROAD flow
scripts' ASAP7 platform (`FLOW_HOME`), and the sign-off command `signoff`. Only
`SIGNOFF PASS` from `signoff` counts as signed off.

| command | what it does |
|---|---|
| `make ci` | the checks run on every landing; this is the test command |
| `make synth LEVEL=lane` | synthesis of one level (`lane`, `denoiser`, `chest`) |
| `make place LEVEL=lane` | floorplan, scan swap, placement and stitching |
| `make route LEVEL=lane` | clock tree, global route with repair, detailed route |
| `make closure LEVEL=lane` | clock-driver sizing, port-register clock moves, slew, setup and hold repair on the extracted routed database, then the touched nets routed again |
| `make eco LEVEL=lane` | two rounds (three at the top) of repairs of what the closure leaves (slow clock pins, nets near the slew or over the load limit, hold), each routing only its touched nets |
| `make fix LEVEL=chest` | the last repairs of the top and the lane on the extracted ECO database: at the top a buffer at each data input that reaches logic directly, port registers over 40 ps from the mean at any corner moved to a leaf near it, setup to 5 ps and hold to 3 ps |
| `make views LEVEL=lane` | extraction, netlist, SPEF, timing views per corner, LEF and GDS, from the fix stage's database (the denoiser's from its ECO stage) |
| `make signoff` | every level, both lane revisions and their tops to GDS, `signoff` on each (with the release bars when `SIGNOFF_RELEASE=1`), and the project's own scripts, with independent steps side by side (about 14 hours on 15 cores) |
| `make bump-sources` | the top's bump feed points for the drop analysis |
| `LEVEL=lane CORNER=SS OUT=build/early/lane openroad -exit scripts/early_views.tcl` | early views of a partition from its tree stage, for trials of the top with `BUILD_DIR=build/early/chest` |
| `make synth LEVEL=lane LANE_RATE=50` | the lane at half rate, into build/lane_half |
| `python3 model/make_cases.py` | writes the test cases from the reference model |

Run every stage of a level with the same `THREADS`, since the thread count is part of
each stage's fingerprint. A stage runs again only when the content of its inputs
changes. `build/` holds every result and is not committed, and it is best made a link
to a folder outside the checkout.

The project's own scripts cover what `signoff` does not check:

| script | what it checks |
|---|---|
| scripts/scan_shift.sh | a pattern shifted through every chain of a netlist, lengths against the chain file |
| scripts/four_state.sh | power-up from all X in Icarus: no control output and no register with a reset value unknown after reset |
| scripts/flat_timing.sh | every level's netlist and parasitics together in OpenSTA, per mode and corner |
| scripts/check_floorplan.tcl | utilization, keep-outs, orientation, pin sides, layers, grid, taps, guides, chains, SLVT share |
| scripts/rtl_registers.sh | the top's own RTL register bits against the flops of its synthesized and routed netlists, standing in for `signoff`'s `rtl` check at the top |

Each was seen to fail on a bad input: a cut chain, a clock gate without its reset
enable, a truncated SPEF or a net without the partition's part of its parasitics, a turned
macro and a renamed flop.

`make ci` runs the model's own test, checks the committed cases against the model,
runs `signoff` on the lock, design rules, testbench, coverage and mutants at the top
and on the lock and design rules of each partition, synthesizes every level, places
the lane, runs `signoff --early` on every level, the floorplan check on the placed
lane (and on a copy with one macro turned, which it must reject), the scan shift
through the placed lane's chains (and a cut chain, which must fail) and the
four-state power-up in both reset orders (and a broken clock gate, which must fail).
The checks run in four groups side by side (the top's function run, the model and
four-state runs, the partitions' rules with the synthesis of the top and the denoiser, and
the lane's flow), each with its own log in build/ci, and a group that stops before its last
check fails the run.

## Repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file: common wrappers, lane, denoiser, chest |
| tb/ | the top-level testbench, and the benches of the scan shift and four-state runs |
| model/ | the bit-accurate reference model and the case generator |
| tests/cases/ | test vectors written by the model |
| constraints/ | SDC of each level, both modes |
| flow/ | the Tcl flow: shared stages in flow/lib, settings and floorplan per level |
| eco/ | the two late changes as patches to a copy of the RTL, their trial, benches and checks |
| signoff/ | sign-off configurations, the locked limits and the pending list |
| doc/ | specification, interface, floorplan and budgets, design review |
| runs/ | run table, run records and layout pictures |

## Status

Closed:
- The three-symbol average at the gain of the others, a ring frame cut by a ring reset's
  release lost whole, and an estimate grant taken only with `est_avail` high, each with a
  bench check that was seen to fail on the RTL before 2798bfd (7493a8e). The specification
  gives the exact averaging formula, the ring reset's edges, the grant timing and the lane's
  largest time to `est_avail`.
- `make signoff` checks utilization on each routed database as well as the placed one, the
  hand-off SDC of a variant comes from the same SDC files as its sign-off configuration, and
  every layout ECO counts its cells against the limit (289d218).
- Specification, interface and register map, reference model, RTL of every level at
  full size (frozen at 2798bfd), and the top-level testbench with eleven runs, all
  passing, with coverage and mutants passing at every level.
- The outline: every partition 130.14 um tall, the strip 905.796 x 150.390 um at 6.02:1
  (136,222.7 um2 against at most 137,000, r24), and the floorplan check failing outside 5.5:1
  to 6.5:1 (it rejects the r14 top at 7.5:1).
- Spare cells for both late changes in every level (doc/floorplan.rst).
- The lane and the denoiser of r23, laid out from 2798bfd: `SIGNOFF PASS` with the release
  bars (29 passed each).
- The top of r24 and the tops of both revisions on it: `SIGNOFF PASS` with the release bars
  (30, 31 and 31 passed), with the die at 136,222.7 um2 against at most 137,000, setup +2.9 ps
  at SS and hold +3.6 ps at FF.
- The rounded lane of r23: `SIGNOFF PASS` with the release bars (30 passed), with its
  [frozen] list written again from the r23 netlists by eco/frozen_except.py (574e8b5).
- The flagged lane of r23: `SIGNOFF PASS` with the release bars (30 passed), within the cell
  limit (183 of 250) and with `equiv`, `rtl` and the flag bench passing. Its ECO holds the
  touched base nets that base cells load (b2775e2, fe83c5d), and a stage after its route
  swaps five cells to SLVT twins of the same footprint (ce18ae4, 5678079), which took setup
  from -36.3 ps to +5.0 ps.
- `signoff`'s `rtl` check reads the r23 top with the lanes black-boxed and passes (6 of 6,
  and 6 of 6 on each revised top),
  so the `tool:` row for it is gone. tests/tool/real_parameter still shows the reader's
  fault on a real parameter with signoff 1.6d; the design no longer has one.
- Flat timing of the block (scripts/flat_timing.sh on the sign-off runs of the r23 partitions
  and the r24 top): setup +2.9 ps at SS and hold +3.3 ps at FF, both modes met.
- scripts/scan_shift.sh on the r23 final netlists of the lane and the denoiser and the r24
  top: every chain measures its expected length (7,361, 7,360, 7,356 and 1,339 stages at the
  top). scripts/rtl_registers.sh on the r24 top: 2,364 of 2,364 register bits matched. The
  flagged lane's chains, with its new flops in the order its ECO wrote, shift as well.
- The closure, the ECO and the fix stage of the top estimate the nets that their repairs
  create from placement, under the extraction of the others (870c7fd, 6911693). Without
  this, the first r22 top read -105.8 ps after its closure.
- The flow times a routed level as sign-off does: parasitics before constraints, so that
  `at_mean_arrival` picks the same reference register for the port budgets (1820e56). The
  closure's tap for a late port gate counts 0.7 ps per micron of wire to it (1820e56), and
  the ECO's setup repair no longer removes buffers, after an OpenROAD crash there (b291c9a).
- The closure routes only what it touched, moves late port registers up the tree by
  gate or leaf group, and an ECO stage on the routed database repairs the last slow
  clock pins, slew and load pins and hold misses. At the top a fix stage then buffers
  data inputs that reach logic directly, moves port registers that lie over 40 ps from the
  mean at any corner, and repairs setup to 5 ps, and a last stage swaps threshold voltages
  on the routed database, one corner a session (doc/closure.rst).
- The late changes at RTL level: both patches, the released ring register map with the
  convergence threshold and flag, the model's revisions and bench runs of each revision
  (eco/README.rst).
- Flow faults found at the r14 top: the partitions' `scan_en` left without a net,
  closure taking out whole delay-buffer chains, the tree padding towards the latest
  register, the unbuffered `test_mode` and raw resets, the partition reset crossings,
  and the grid and bump faults behind 18.87% of drop. doc/closure.rst gives each cause
  and fix.
- The rounding change as a layout ECO on the signed-off r17 lane (r18) and the convergence
  flag as a layout ECO on the rounded lane (r19), each with [frozen] against its base
  (eco/README.rst). The flag's ECO ran again in r21 to give its synthesis a stage record,
  and wrote the same database.
- Partition views are written without the SDC's driving cell, one corner a session.
- The top bounds the wire to each partition's `scan_en` pin at 640 ps and takes `scan_en` at
  the south centre, which removed the r20 flat-timing misses of -151.4 ps on the scan enable.
- The testbench's range trials catch the two mutant survivors that a short test reaches,
  and the fourteen others are read against the RTL in doc/verification.rst.
- Integration notes (doc/integration.rst) and `make handoff`, which copies and writes the
  views of a variant with a manifest; the base, the rounding and the flag are handed off
  with the r23 partitions and lanes and the r24 tops (runs/handoff/), the flagged lane's SDC
  with the bounds of the flag's crossings.
- `make signoff` builds and signs off both revisions and their tops as well, and fails a
  step unless its verdict is `SIGNOFF PASS`. It runs the denoiser's sign-off beside the
  lane's build, the top's build beside the lane's sign-off and both lane ECOs, and the three
  tops' sign-offs together.
- The scan insertion keeps synchronizer stages at a level's top off the chains too
  (`u_threshold_sync` of the flag RTL), which no base level has.
- The denoiser's outer strips are closed to the global placer (5f9d89f), since a net from
  there to the middle strip goes round the banks. The r22 denoiser routed at +16.8 ps
  (-154.3 ps with the strips open).
- The flow's shift-mode timing now sees the registers behind clock gates (3211efe). The
  kit's clock gates condition their open-gate arc on `(ENA) + (!ENA * SE)`, and with
  `scan_en` held at 1 and ENA unknown OpenSTA carried no clock through them. The r23 top's
  1,152 egress registers behind its 16 gates went untimed in the flow's shift mode, the mean
  clock arrival fell by 24.5 ps and the port budgets took an earlier reference register, so
  the flow read -10.0 ps of hold at SS on 18 ingress D pins where `signoff` read +14.0 ps.
  The flow's shift-mode sessions read the sequential libraries without that condition, as
  `signoff`'s timing does, and the r23 top then reads +12.8 ps. The 1.2 ps left come from
  the port driving cells, which the flow sets after the constraints.
- CI runs its checks in four groups side by side (0808c2c), 934 s on a clean clone beside a
  detailed route at 12 threads, against 1,215 s for the landing of ffde44c.
- Synthesis gives the same netlist from run to run (ac6e0ef). Three runs of the lane's
  synthesis, placement and clock tree at 6 threads, in two trees, gave identical databases.

Open (each `signoff` item with its figure in signoff/pending):
- OpenROAD's setup repair stops with RSZ-0074 where the global routes that it reads for a
  net reach fewer pins than the net has (the r23 lane's fix stage, the second r24 trial's
  second ECO round). The lane's fix stage repairs setup without buffering for that reason.
  The top's ECO rounds and fix stage buffer and have no way round it, though the r24 top's
  three rounds and fix stage ran without it.
- The top's repairs judge the paths from `eg_tready` on nets estimated from placement, and
  every route of r24 left them slower (+2.5 ps estimated, -10.4 ps routed after the third
  ECO round). The swap stage closes what is left by delaying the egress registers' clock,
  which took the top's port skew from 39.2 ps (r23) to 43.5 ps of the 47.1 ps allowed. The
  `ports_sent` counter that the ring node reads sits 200 um west of the egress logic that
  feeds it, and a placement that keeps it there is still to be tried.
- The tops with the rounded and the flagged lane are copies of the base top's database (0
  of 100 cells).
- The rounded lane's routed utilization is 46.63% and the flagged lane's 46.8%, over the
  46.5% that the 45% target allows (pending `lane_rounding_utilization`,
  `lane_flag_utilization`). The base lane is at 46.47%, and its die-area goal leaves no width
  to give the late changes.
- The flag's repair times the change on placement estimates of the whole lane, the routed
  clock tree included, and on the r23 lane that estimate was 80 ps off on the flag's worst
  path; the threshold-voltage stage after the route closes what it leaves.
- doc/integration.rst still gives r21 or r22 figures in the sections that name those runs.
- OpenSTA reads 64.1 ps of slew at TT at `u_cordic`'s clock gate in the r22 lane, a pin
  that sign-off's clock-pin check does not count.
- The closure's and the ECO's clock splits took clock buffers along as far sinks, which put
  a port register 50.2 ps late at TT in r21 (the fix stage repaired it there). Since e1d6069
  they leave clock buffers on the driver's net. In the r22 top the fix stage moved no port
  register.
- A closure tap of the top can hang at the end of a long wire. In r22 the first ECO round
  sized `clkbuf_merge_5` up to BUFx24 for 241 ps of slew at `port_clock_delay5715`'s input,
  72.6 ps of wire away, and the round's rerouted database read -15.2 ps into
  `u_node/held[9]` (against -7.3 ps before the round), which the second round repaired. No
  check holds a clock buffer's input to a slew limit.
- The top's ECO rounds route 12 to 50 nets in 20 to 35 minutes each, since the detailed
  router's first iteration covers the whole die, and the second round buffers slow ring pins
  with BUFx4, which the third round then sizes up to BUFx24 (r20 and r21). The partitions'
  closure and ECO still size new buffers without wire; their nets are short, and both
  partitions are signed off as built.
- Incremental routing stops on pins without access (DRT-1231). The top's first two ECO
  rounds in r21 stopped once each and routed at the second attempt, and in r17 both of the
  lane's rounds routed every net again at the third attempt. In r22 the top's closure and
  the flagged lane's ECO stopped once each. In r23 every incremental route of the top and
  the flagged lane routed at its first attempt (the top's closure in 36 minutes, the flag's
  272 nets in 34 minutes at 4 threads).
