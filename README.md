# dufourspitze-chest

dufourspitze-chest is the SRS channel estimator of one antenna panel of an FR2 radio
unit. It takes four receive streams of comb-4 sounding reference signals from the
front-end FFT, removes the Zadoff-Chu sequence and each symbol's common phase error
over an initial pass and two refinements, denoises each stream's estimate in the
delay domain for two UE ports, and sends the estimates to the beam-management
processor over a 64-bit AXI4-Stream. It is built in ASAP7 at 1.0625 GHz as four lane
partitions, one denoiser partition and the top `chest`.

![routed lane](runs/pictures/lane_route.png)

The routed lane (run r15, M2 blue, M3 red, M4 green, M5 orange): the capture memories
of symbols 0 and 1 on the west, the central datapath, symbols 2 and 3, and the
estimate memory towards the east edge.

**The design is not signed off.** In run r15 every partition was floorplanned again
at one common height of 130.14 um, so the strip comes to 900.2 x 151.5 um (5.94:1,
against 7.5:1 before). The lane and the denoiser were routed, closed and signed off in
full at this height. The lane fails on 12 shorts of VSS to its estimate bus pins at the
east edge (cause found and mended in the floorplan, not yet rebuilt) and one hold miss
of 0.47 ps. The denoiser, closed again with slew and load margins (r15b), is `SIGNOFF
OPEN` with 27 passed: one data pin 2.9 ps over the slew limit and one clock pin at
96.8 ps remain. Their `rtl`, port skew and drop checks now pass.
The top was built at the new outline and routed with 0 violations; its closure and
`signoff` were not run in this session (extracted before closure: setup +6.4 ps, hold
-80.1 ps at FF, port skew 197.7 ps). Figures are from commit
7429665 (the denoiser's closure from 54499bc) and the runs that the table names; runs/r15_strip_at_six.rst records them.
The floorplan, tree and closure scripts changed after those runs (pins kept off via
landings, the top's ingress trees, closure margins), so `make` builds every level again
from its floorplan.

## Targets and results

Figures name their run; the run table in runs/index.rst gives each run's commit.
Slack rests on the SRAMs' typical-only views, so every slack figure is an estimate.

| target | requirement | measured | source |
|---|---|---|---|
| core clock, lane | 941 ps at SS, 5% OCV | setup +4.7 ps | r15, `signoff` slack |
| hold, lane | 8 ps uncertainty, SS and FF | -0.47 ps at FF (1 endpoint) | r15, `signoff` slack |
| core clock, denoiser | 941 ps | setup +23.2 ps | r15b, `signoff` slack |
| hold, denoiser | 8 ps uncertainty, SS and FF | +6.3 ps at FF | r15b, `signoff` slack |
| core clock, top | 941 ps | +6.4 ps setup, -55.0 / -80.1 ps hold at SS / FF, routed and extracted before the closure (r15); flat on r14 with the corrected script: -1.3 ps in the lane, -79.0 ps at the top | r15 flow, own timing; flat timing script |
| throughput | one resource on four streams per 16,500 cycles | 15,892 cycles | bench workload, `signoff` bench |
| phase turnaround | at most 22 cycles | at most 20, by RTL assertion | bench, all runs |
| butterfly latency | at most 11 cycles | 9, by RTL assertion | bench, all runs |
| rounding change | fits the frozen lane | 135 cells, +86.8 ps after `zr` at SS (placed trial) | eco/README.rst |
| lane size | 23,000 cells planned | 43,164 logic cells, 50,348 placed | r15, `signoff` |
| denoiser size | 21,000 cells planned | 34,249 logic cells, 39,205 placed | r15b, `signoff` |
| top size | 10,000 cells planned | 6,702 logic cells | synthesis, r01 |
| utilization | lane 45%, denoiser 47%, within 1.5 points at the routed stage | 45.6%, 45.9%; 58.8%, 55.8% with macros (`signoff`) | floorplan check on the routed levels, r15 |
| outline | strip of about 6:1 | 900.180 x 151.470 um (5.94:1); lane 179.712 x 130.140 um, denoiser 130.464 x 130.140 um | r15, floorplan check |
| router, DRC and LVS | none beyond a stock block's | denoiser pass; lane 12 shorts at the east edge | r15, `signoff` |
| SLVT share | at most 28% | lane 0.5%, denoiser 1.1% (routed) | floorplan check, r15 |
| static IR drop | 3% (0.6% partition, 2.4% top) | lane 0.23%, denoiser 0.29% (estimates); top 2.18% VSS, 1.81% VDD by the project's own analysis of the r15 trial, not by `signoff` | r15 |
| port skew | 5% of the period (47.1 ps) | lane 46.8 ps, denoiser 21.9 ps; top open | r15, `signoff` clocks |
| clock-pin slew | 60 ps at TT | lane 47.0 ps, denoiser 96.8 ps (1 pin, r15b) | r15, `signoff` clocks |
| power | \- | lane 54.7 mW, denoiser 80.4 mW (estimates, memory powers of the limits) | r15, `signoff` power |
| coverage | 90% lines and branches | top 99.6% / 99.5%; lane 99.8% / 99.6%; denoiser 99.3% / 99.1% | `signoff` coverage |
| mutants | 85% | top 90%, denoiser 86.7%, lane 90% | `signoff` mutants |
| CI | under 180 min | 31 min (1862 s) on a clean checkout of 7443b7c | `make ci` |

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
| `make closure LEVEL=lane` | clock-driver sizing, port-register clock moves, slew, setup and hold repair on the extracted routed database, then the whole level routed again |
| `make views LEVEL=lane` | extraction, netlist, SPEF, timing views per corner, LEF and GDS, from the closure database |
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
| eco/ | the rounding change as a patch, its trial and checks |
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
- The partitions' `rtl` check, port skew and drop; the lane's clock-pin slew.
- Flow faults found at the r14 top: the partitions' `scan_en` left without a net,
  closure taking out whole delay-buffer chains, the tree padding towards the latest
  register, the unbuffered `test_mode` and raw resets, the partition reset crossings,
  and the grid and bump faults behind 18.87% of drop. doc/closure.rst gives each cause
  and fix. The flat timing script now applies each partition's own constraints.

Open (each with its figure in signoff/pending):
- Lane: 12 shorts of VSS to estimate bus pins at the east edge (routing, LVS and DRC),
  cause not yet found; hold -0.47 ps on one scan path.
- Denoiser: one data pin at 0.3229 ns against 0.32 ns and one clock pin at 96.8 ps at
  TT, 40 um from its leaf driver. Both come out of the closure's reroute after its
  repairs; an ECO stage on the routed database is the next step.
- Top: routed at r15 but not closed and not signed off. Before the closure 105 of its
  389 port registers lie more than 47 ps from the mean (egress, up to 198 ps), hold
  misses by 80 ps at FF, and hold repair strings long buffer chains between the
  channel registers, whose gated branches the tree builder balances coarsely.
- Flat timing and the scan shift at the top, to be run on the r15 top.
- The rounding change's netlist equivalence (DR-5); the two late changes as ECOs, the
  hand-off views and the release.
