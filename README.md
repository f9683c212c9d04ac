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

![routed top](runs/pictures/chest_route_r22.png)

The routed top (run r22, M2 to M7): lanes 0 and 1, the denoiser in the middle with the
egress pins under it, and lanes 2 and 3, with the top's own logic in the bands and channels.

**The design is not signed off.** The RTL changed at 2798bfd, and run r23 lays out every
level again from it in a clean clone (runs/r23_mended_rtl.rst). Its lane and denoiser are
`SIGNOFF PASS` with the release bars (29 checks passed each). The top, the two
late changes and their tops are not laid out from the mended RTL yet, so `signoff`'s `rtl`
check at the top has not run, although the top's RTL now reads with the lane as a black box.

Commit 2798bfd mends three faults found at the block's ports: with three symbols the lane's
average came out at three quarters of the mean (now `(Z x 21845) >>> 16`), a ring frame cut
by the end of a ring reset left `ring_out` as a fragment (a node now waits for an idle cycle
after its reset), and a lane took an `est_grant` sampled in the cycle before `est_avail`
rose. The bench checks each of them (7493a8e). `LANE_RATE` is now an integer, in REs per 100
cycles. The r23 lane left its two ECO rounds at -0.2 ps of setup and -1.1 ps of hold, so it
now takes the top's fix stage, which brought it to +7.0 ps and +3.0 ps. Figures of run r22
below describe the RTL before 2798bfd, where the lane, the denoiser and the rounded lane were
`SIGNOFF PASS` with the release bars, the top and the top with the rounded lane `SIGNOFF
OPEN` on the `rtl` tool row alone, and the flagged lane failed.

## Targets and results

Figures name their run; the run table in runs/index.rst gives each run's commit. Run r22
was built from the RTL before 2798bfd, so its figures describe that RTL.
Slack rests on the SRAMs' typical-only views, so every slack figure is an estimate.

| target | requirement | measured | source |
|---|---|---|---|
| core clock, lane | 941 ps at SS, 5% OCV | setup +7.0 ps | r23, `signoff` slack |
| hold, lane | 8 ps uncertainty, SS and FF | +3.0 ps at FF | r23, `signoff` slack |
| core clock, denoiser | 941 ps | setup +14.2 ps | r23, `signoff` slack |
| hold, denoiser | 8 ps uncertainty, SS and FF | +6.2 ps at FF | r23, `signoff` slack |
| core clock, top | 941 ps | not laid out from the mended RTL. r22: setup +5.5 ps at SS, hold +5.2 ps at FF; flat: setup +1.7 ps at SS, hold +3.6 ps at FF, shift mode met | r22 from 6911693, `signoff` slack; flat timing script on the r22 sign-off runs |
| throughput | one resource on four streams per 16,500 cycles | 15,892 cycles | bench workload, `signoff` bench (r23) |
| phase turnaround | at most 22 cycles | at most 20, by RTL assertion | bench, all runs |
| butterfly latency | at most 11 cycles | 9, by RTL assertion | bench, all runs |
| rounding change | fits the frozen lane, at most 250 cells added or moved | r23: layout ECO on the r23 lane, 210 cells added, 0 moved, 1 spare used (211 of 250), setup +6.7 ps at SS and hold +2.6 ps at FF in the flow's own timing, routed utilization 46.63% (missed, pending `lane_rounding_utilization`), not signed off yet; r22: 239 of 250, `SIGNOFF PASS` with the release bars | r23 eco/cell_changes.tcl and final timing; r22 from cd8af78, `signoff` on signoff/lane_rounding.toml |
| convergence flag | fits the frozen rounded lane, at most 250 cells added or moved | not built on r23. r22: 274 cells added (34 flops) and 16 spares used (290 of 250, missed, pending `lane_flag_eco_cells`), `SIGNOFF FAIL` (setup -13.8 ps, clock-pin slew 72.2 ps, equiv, rtl, flag bench) | r22 record run, `signoff` on signoff/lane_flag.toml; eco/README.rst |
| lane size | 23,000 cells planned | 43,749 logic cells, 52,679 placed | r23, `signoff` |
| denoiser size | 21,000 cells planned | 34,684 logic cells, 39,533 placed | r23, `signoff` |
| top size | 10,000 cells planned | r22: 6,714 logic cells, 1,907.1 um2 of cells | r22, `signoff` |
| utilization | lane 45%, denoiser 47%, within 1.5 points at the routed stage | lane 46.5% (46.47%, 46.5% allowed), denoiser 46.1%; 59.3%, 55.9% with macros | floorplan check on the routed r23 levels |
| outline | strip of about 6:1 | lane 181.008 x 130.140 um (23,556 um2, goal 23,600), denoiser 130.896 x 130.140 um; top floorplan of r23 905.796 x 151.470 um (5.98:1) | floorplan check and floorplan log, r23 |
| router, DRC and LVS | none beyond a stock block's | lane and denoiser pass | r23, `signoff` |
| SLVT share | at most 28% | lane 1.4%, denoiser 0.4%, routed; top 0.8% (r22) | floorplan check, r23 and r22 |
| static IR drop | 3% (0.6% partition, 2.4% top) | lane 0.25%, denoiser 0.19% (worst rail); top 1.52% / 1.71% with the bump sources in r22 (estimates) | r23 and r22, `signoff` ir |
| port skew | 5% of the period (47.1 ps) | lane 46.6 ps, denoiser 13.9 ps; top 25.6 ps at SS (r22) | r23 and r22, `signoff` clocks |
| clock-pin slew | 60 ps at TT | lane 46.8 ps, denoiser 16.5 ps; top 47.7 ps (r22) | r23 and r22, `signoff` clocks |
| power | \- | lane 55.0 mW, denoiser 80.3 mW (estimates, memory powers of the limits); top 304.8 mW (r22) | r23 and r22, `signoff` power |
| coverage | 90% lines and branches | lane 99.8% / 99.7%, denoiser 99.3% / 99.1%, top 99.6% / 99.5% | r23 sign-off runs; top from CI at 0f73e6f |
| mutants | 85% | lane 93.3%, denoiser 86.7%, top 93.3% (control 100%, 90%, 80%); survivors read in doc/verification.rst | r23 sign-off runs; top from CI at 0f73e6f |
| CI | aims at 20 minutes | 26 min (1,557 s) on a clean clone of 644e8dd beside two layout runs, with the top's function run beside the other checks (35 min in series under the same load); 34 min (2,022 s) for the landing of f5a1506: missed (pending `ci_time`) | `.ci/run` |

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
- The three-symbol average, the ring frame cut by a ring reset's release and the early
  estimate grant are mended (2798bfd), each with a bench check that failed on the RTL before
  it (7493a8e), and the specification gives the exact averaging formula, the ring reset's
  edges, the grant timing and the lane's largest time to `est_avail`.
- `make signoff` checks utilization on each routed database as well as the placed one, the
  hand-off SDC of a variant comes from the same SDC files as its sign-off configuration, and
  every layout ECO counts its cells against the limit (289d218).
- Specification, interface and register map, reference model, RTL of every level at
  full size (frozen at eaa1752), and the top-level testbench with eleven runs, all
  passing, with coverage and mutants passing at every level.
- The outline: every partition 130.14 um tall, the strip at 5.94:1, and the floorplan
  check failing outside 5.5:1 to 6.5:1 (it rejects the r14 top at 7.5:1).
- Spare cells for both late changes in every level (doc/floorplan.rst).
- The lane and the denoiser of r23, laid out from 2798bfd: `SIGNOFF PASS` with the release
  bars (29 passed each).
- The lane and the denoiser of r22: `SIGNOFF PASS` with the release bars from b291c9a. The
  rounded lane of r22: `SIGNOFF PASS` with the release bars from cd8af78, with [frozen]
  against the r22 lane (eco/frozen_except.py writes its exception list).
- The top of r22 (6911693): every check but `rtl` passes, the scan shift passes on all four
  chains through the five partitions, and scripts/rtl_registers.sh matches 2,363 of 2,363
  register bits. The closure, the ECO and the fix stage of the top estimate the nets that
  their repairs create from placement, under the extraction of the others (870c7fd,
  6911693). Without this, the first r22 top read -105.8 ps after its closure.
- The flow times a routed level as sign-off does: parasitics before constraints, so that
  `at_mean_arrival` picks the same reference register for the port budgets (1820e56). The
  closure's tap for a late port gate counts 0.7 ps per micron of wire to it (1820e56), and
  the ECO's setup repair no longer removes buffers, after an OpenROAD crash there (b291c9a).
- The closure routes only what it touched, moves late port registers up the tree by
  gate or leaf group, and an ECO stage on the routed database repairs the last slow
  clock pins, slew and load pins and hold misses. At the top a fix stage then buffers
  data inputs that reach logic directly, moves port registers that lie over 40 ps from the
  mean at any corner, and repairs setup to 5 ps (doc/closure.rst).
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
- Flat timing (joined parasitics on the 1,019 nets across partition pins) meets at SS and
  FF in both modes on r22 (setup +1.7 ps, hold +3.6 ps, in the lanes). The r20 misses of -151.4 ps on the scan enable are gone, since the top
  bounds the wire to each partition's `scan_en` pin at 640 ps and takes `scan_en` at the
  south centre.
- The testbench's range trials catch the two mutant survivors that a short test reaches,
  and the fourteen others are read against the RTL in doc/verification.rst.
- Integration notes (doc/integration.rst) and `make handoff`, which copies and writes the
  views of a variant with a manifest; the base and the rounding are handed off from r21
  (runs/handoff/), not yet from r22.
- `make signoff` builds and signs off both revisions and their tops as well, and fails a
  step unless its verdict is `SIGNOFF PASS`. It runs the denoiser's sign-off beside the
  lane's build, the top's build beside the lane's sign-off and both lane ECOs, and the three
  tops' sign-offs together.
- The scan insertion keeps synchronizer stages at a level's top off the chains too
  (`u_threshold_sync` of the flag RTL), which no base level has.
- The denoiser's outer strips are closed to the global placer (5f9d89f), since a net from
  there to the middle strip goes round the banks. The r22 denoiser routed at +16.8 ps
  (-154.3 ps with the strips open).
- Synthesis gives the same netlist from run to run (ac6e0ef). Three runs of the lane's
  synthesis, placement and clock tree at 6 threads, in two trees, gave identical databases.

Open (each `signoff` item with its figure in signoff/pending):
- The top, the rounded and the flagged lane and their tops are not laid out from the current
  RTL. In r23 the lane and the denoiser are `SIGNOFF PASS` with the release bars. The rounding ECO on the r23 lane is built (211 of 250 cells) and not
  signed off, and the top had been routed and was in its closure at this commit
  (runs/r23_mended_rtl.rst).
- The `rtl` check could not read the top while `LANE_RATE` was a real parameter (a `tool:`
  row, tests/tool/real_parameter, still failing on signoff 1.6d). The parameter is an integer
  since 2798bfd, and the top's RTL then reads with the lane black-boxed, but the check runs on
  the top's final netlist and has not run yet. scripts/rtl_registers.sh stands in until then.
- The convergence flag's ECO added 274 cells and took 16 spares in r22, over the 250 that a
  late change may add or move in a partition master. Each layout ECO now counts its cells and
  fails above the limit (eco/cell_changes.tcl, seen to fail on a small pair at a limit of 6),
  so the flag's ECO must get smaller before it can pass on the r23 lane. Since ee926fa it
  builds again only the correction bits that the base leaves without a net (bit 13 in the
  r23 synthesis) instead of the whole correction with 18 buffered sources, and since dd5c253
  a clock leaf takes at most three of its flops. Neither has run on a routed lane. The r22
  flag's `equiv` miss is not addressed: 28 registers of `settings` (bits 67 to 76, 88 to 97
  and 109 to 116) lose their names in synthesis, because the lane reads them only through the
  estimate header and hierarchical optimization takes them off the port, so the flag's own
  synthesis numbers them apart from the base.
- CI took 26 minutes on a loaded machine (1,557 s at 644e8dd) against the 20 it aims at.
- The r22 flagged lane failed sign-off on slack, clocks, equiv, rtl and the flag bench. The
  sign polarity (87a6641), the loaded CORDIC flops (6ff20f1, now ee926fa) and the clock leaves
  (dd5c253) are addressed in the script, `equiv` is not (above), and no flagged lane has been
  built since. The last flagged lane signed off is r21's, on the r18 rounded lane.
- No hand-off has been made from r23. The hand-offs in runs/handoff are those of r21 (base
  and rounding), and doc/integration.rst's figures outside the pin table are those of r22.
- The r23 lane's routed utilization is 46.47%, at the 46.5% that the check allows, and the
  rounded lane, whose ECO adds 211 cells on the same rows, is at 46.63%. The flagged lane
  will add more. The lane's die area goal leaves no width to give them.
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
  the flagged lane's ECO stopped once each, and the flagged lane's ECO stage took 134
  minutes at 2 threads.
