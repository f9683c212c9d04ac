# dufourspitze-chest

dufourspitze-chest is the SRS channel estimator of one antenna panel of an FR2 radio
unit. It takes four receive streams of comb-4 sounding reference signals from the
front-end FFT, removes the Zadoff-Chu sequence and each symbol's common phase error
over an initial pass and two refinements, denoises each stream's estimate in the
delay domain for two UE ports, and sends the estimates to the beam-management
processor over a 64-bit AXI4-Stream. It is built in ASAP7 at 1.0625 GHz as four lane
partitions, one denoiser partition and the top `chest`.

![routed lane](runs/pictures/lane_route.png)

The routed lane (run r16, M2 blue, M3 red, M4 green, M5 orange): the capture memories
of symbols 0 and 1 on the west, the central datapath, symbols 2 and 3, and the
estimate memory towards the east edge.

**The design is not signed off.** Both partitions are `SIGNOFF PASS` from commit 295d461
(run r17, records in runs/r17_port_register_groups.rst). In run r18 the top was built for
the record for the first time since r16 and signed off in full from commit 7e4a9d7
(runs/r18_top_record_build.rst). It ends in `SIGNOFF OPEN` (25 passed) from commit 1879a72.
The `rtl` check is open on a tool fault: the sign-off's reader stops on the lane's
real-valued parameter once the lane is a black box (tests/tool/real_parameter shows it).
The other open rows are setup (-65.6 ps at SS on the reset and `eg_tready`
paths), port skew at TT and FF (54.3 and 62.6 ps against 47.05; 41.9 ps at SS) and three
unbuffered scan inputs with one slew pin. Structure, equivalence, crossings, gate simulation, IR
drop, DRC and LVS pass at the top. The scan shift passes on all four chains of the top.
The rounding layout ECO on the r17 lane is `SIGNOFF PASS`. Commit b4c6546 changed the
shared ECO script. The denoiser's ECO stage, run again with it, gave the same database
byte for byte; the lane's (two hours) has not been run again, so `make` would rebuild
the lane from its ECO stage.

## Targets and results

Figures name their run; the run table in runs/index.rst gives each run's commit.
Slack rests on the SRAMs' typical-only views, so every slack figure is an estimate.

| target | requirement | measured | source |
|---|---|---|---|
| core clock, lane | 941 ps at SS, 5% OCV | setup +5.0 ps | r17, `signoff` slack |
| hold, lane | 8 ps uncertainty, SS and FF | +3.4 ps at FF | r17, `signoff` slack |
| core clock, denoiser | 941 ps | setup +23.3 ps | r17, `signoff` slack |
| hold, denoiser | 8 ps uncertainty, SS and FF | +5.0 ps at FF | r17, `signoff` slack |
| core clock, top | 941 ps | setup -65.6 ps at SS (103 endpoints), hold +3.6 ps at FF; flat: -114.9 ps inside lane 3, hold -44.8 ps at FF | r18, `signoff` slack; flat timing script |
| throughput | one resource on four streams per 16,500 cycles | 15,892 cycles | bench workload, `signoff` bench |
| phase turnaround | at most 22 cycles | at most 20, by RTL assertion | bench, all runs |
| butterfly latency | at most 11 cycles | 9, by RTL assertion | bench, all runs |
| rounding change | fits the frozen lane | layout ECO on the r17 lane: 196 cells added, 2 spares used, 473 nets rerouted; `SIGNOFF PASS` (29 passed) with setup +5.8 ps at SS (+75.1 ps after `zr`), hold +3.7 ps at FF | r18, `signoff` on signoff/lane_rounding.toml; eco/README.rst |
| lane size | 23,000 cells planned | 43,164 logic cells, 51,235 placed | r17, `signoff` |
| denoiser size | 21,000 cells planned | 34,249 logic cells, 39,198 placed | r17, `signoff` |
| top size | 10,000 cells planned | 6,703 logic cells, 18,431 placed | r18, `signoff` |
| utilization | lane 45%, denoiser 47%, within 1.5 points at the routed stage | 46.0%, 45.9%; 59.1%, 55.8% with macros | floorplan check on the routed levels, r17 and r16 |
| outline | strip of about 6:1 | 900.180 x 151.470 um (5.94:1); lane 179.712 x 130.140 um, denoiser 130.464 x 130.140 um | r15, floorplan check |
| router, DRC and LVS | none beyond a stock block's | lane, denoiser and top pass | r17 and r18, `signoff` |
| SLVT share | at most 28% | lane 0.6%, denoiser 1.1%, top 1.0% (routed) | floorplan check, r17, r16 and r18 |
| static IR drop | 3% (0.6% partition, 2.4% top) | lane 0.34% VDD / 0.27% VSS, denoiser 0.29% / 0.17%, top 1.52% / 1.70% with the bump sources (estimates) | r17 and r18, `signoff` ir |
| port skew | 5% of the period (47.1 ps) | lane 31.7 ps, denoiser 21.4 ps; top 41.9 ps at SS, 54.3 ps at TT, 62.6 ps at FF | r17 and r18, `signoff` clocks |
| clock-pin slew | 60 ps at TT | lane 30.1 ps, denoiser 17.9 ps, top 46.5 ps | r17 and r18, `signoff` clocks |
| power | \- | lane 54.6 mW, denoiser 80.4 mW; top 303.4 mW, of which 299.0 mW are the partitions' own runs (estimates, memory powers of the limits) | r17 and r18, `signoff` power |
| coverage | 90% lines and branches | top 99.6% / 99.5%; lane 99.8% / 99.6%; denoiser 99.3% / 99.1% | `signoff` coverage |
| mutants | 85% | top 90%, denoiser 86.7%, lane 90% | `signoff` mutants |
| CI | under 180 min | 32 min (20 of 20 steps) on a clean clone of f91547e, 8 threads beside other runs | `.ci/run` |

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
| `make eco LEVEL=lane` | two rounds of repairs of what the closure leaves (slow clock pins, nets near the slew or over the load limit, hold), each routing only its touched nets |
| `make views LEVEL=lane` | extraction, netlist, SPEF, timing views per corner, LEF and GDS, from the ECO stage's database |
| `make signoff` | every level to GDS, `signoff` on each, and the project's own scripts (hours) |
| `make bump-sources` | the top's bump feed points for the drop analysis |
| `LEVEL=lane CORNER=SS OUT=build/early/lane openroad -exit scripts/early_views.tcl` | early views of a partition from its tree stage, for trials of the top with `BUILD_DIR=build/early/chest` |
| `make synth LEVEL=lane LANE_RATE=0.5` | the lane at half rate, into build/lane_half |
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

Each was seen to fail on a bad input: a cut chain, a clock gate without its reset
enable, a truncated SPEF and a turned macro.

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
- Specification, interface and register map, reference model, RTL of every level at
  full size (frozen at eaa1752), and the top-level testbench with eleven runs, all
  passing, with coverage and mutants passing at every level.
- The outline: every partition 130.14 um tall, the strip at 5.94:1, and the floorplan
  check failing outside 5.5:1 to 6.5:1 (it rejects the r14 top at 7.5:1).
- Spare cells for both late changes in every level (doc/floorplan.rst).
- The lane and the denoiser: `SIGNOFF PASS` at r17, from commit 295d461.
- The closure routes only what it touched, moves late port registers up the tree by
  gate or leaf group, and an ECO stage on the routed database repairs the last slow
  clock pins, slew and load pins and hold misses (doc/closure.rst).
- The late changes at RTL level: both patches, the released ring register map with the
  convergence threshold and flag, the model's revisions and bench runs of each revision
  (eco/README.rst).
- Flow faults found at the r14 top: the partitions' `scan_en` left without a net,
  closure taking out whole delay-buffer chains, the tree padding towards the latest
  register, the unbuffered `test_mode` and raw resets, the partition reset crossings,
  and the grid and bump faults behind 18.87% of drop. doc/closure.rst gives each cause
  and fix. The flat timing script now applies each partition's own constraints.
- The rounding change as a layout ECO on the signed-off r17 lane (r18): `SIGNOFF PASS`
  on signoff/lane_rounding.toml with [frozen] against the base, 196 cells added and 2
  spares used (eco/README.rst).
- The top built by `make` to GDS and signed off in full (r18): structure, equivalence,
  crossings, gate simulation, IR drop (1.52% / 1.70%), DRC and LVS pass, and the scan
  shift passes on all four chains through the five partitions.
- Integration notes (doc/integration.rst) and `make handoff`, which copies and writes the
  views of a variant with a manifest; run on the denoiser only so far.

Open (each with its figure in signoff/pending):
- Top (r18): setup -65.6 ps at SS on the core reset and `eg_tready` paths, whose hold
  buffers were routed with detours after the ECO had repaired them on estimates; port
  skew at TT and FF (54.3 and 62.6 ps), from egress taps on the register tree's root net
  through long wires; one slew pin; no port buffer on `scan_in[0]` to `scan_in[2]`. The
  `rtl` check cannot read the top (a `tool:` row, tests/tool/real_parameter), and no own
  check of the top's RTL against its netlist stands in yet. The partitions' ECO stage is
  stale after the ECO fix of b4c6546 and runs again at their next build, after which all
  three levels are to be signed off from one commit. A third ECO round, tried on a copy
  of the top, took setup to -22.2 ps.
- Flat timing (r18): setup -114.9 ps at SS inside lane 3, from the top's `scan_en` port
  to the lane's capture memories, and hold -44.8 ps at FF from the denoiser into
  `u_switch`, which the top's own run reads 48 ps better through the denoiser's view.
- Incremental routing stops on pins without access (DRT-1231). In r17 both of the lane's
  ECO rounds stopped twice and routed every net again at the third attempt (59 and 52
  minutes), and the second round's full route is not checked by a further round.
- The convergence flag has no layout ECO yet. The netlist-against-RTL equivalence of the
  flag is undecided after 30 minutes (eco/README.rst), and the flag's `no_mask` mutant
  survives. The top with the rounded lanes, the hand-off of the lane, the top and the
  revisions, and the release, are not done. `make handoff` of the base refuses the lane
  while its ECO stage is stale (its stamp check names flow/lib/eco.tcl).
