# dufourspitze-chest

dufourspitze-chest is the SRS channel estimator of one antenna panel of an FR2 radio
unit. It takes four receive streams of comb-4 sounding reference signals from the
front-end FFT, removes the Zadoff-Chu sequence and each symbol's common phase error
over an initial pass and two refinements, denoises each stream's estimate in the
delay domain for two UE ports, and sends the estimates to the beam-management
processor over a 64-bit AXI4-Stream. It is built in ASAP7 at 1.0625 GHz as four lane
partitions, one denoiser partition and the top `chest`.

![routed lane](runs/pictures/lane_route.png)

The routed lane (run r10, M2 blue, M3 red, M4 green, M5 orange): the capture memories
of symbols 0 and 1 on the west, the central datapath, symbols 2 and 3, and the
estimate memory on the east edge.

**The design is not signed off.** The lane has been routed to GDS with scan and
its clock tree twice and has had two full `signoff` runs (r10, r11), which fail on the
items listed in signoff/pending. The denoiser has been globally routed. The top has
not been laid out past its first floorplan. Figures are from commit 049f7b4 and the
runs that the table names.

## Targets and results

Figures name their run; the run table in runs/index.rst gives each run's commit.
Slack rests on the SRAMs' typical-only views, so every slack figure is an estimate.

| target | requirement | measured | source |
|---|---|---|---|
| core clock, lane | 941 ps at SS, 5% OCV | setup -6.5 ps, TNS -13.5 ps (routed, extracted) | r10, `signoff` slack |
| hold, lane | 8 ps uncertainty, SS and FF | -3.5 ps at FF, +25.8 ps at SS | r10, `signoff` slack |
| core clock, denoiser | 941 ps | +14.4 ps at global route | r11 |
| core clock, top's own logic | 941 ps | +5.9 ps, ideal clocks | placement, r07 |
| throughput | one resource on four streams per 16,500 cycles | 15,892 cycles | bench workload, `signoff` bench |
| phase turnaround | at most 22 cycles | at most 20, by RTL assertion | bench, all runs |
| butterfly latency | at most 11 cycles | 9, by RTL assertion | bench, all runs |
| rounding change | fits the frozen lane | 135 cells, +86.8 ps after `zr` at SS (placed trial) | eco/README.rst |
| lane size | 23,000 cells planned | 43,140 logic cells, 52,085 placed cells after scan, tree and repair (53,544 in r11) | synthesis; r10 |
| denoiser size | 21,000 cells planned | 34,287 logic cells | synthesis, r05 |
| top size | 10,000 cells planned | 6,702 logic cells | synthesis, r01 |
| utilization | lane 45%, denoiser 47% | 46.7%, 41.7% at placement (63.0% lane with macros, `signoff`) | r11; r10 |
| router, DRC and LVS | none beyond a stock block's | lane 0 router violations, DRC pass (r10), LVS pass (r11) | `signoff` |
| SLVT share | at most 28% | 0% (lane, placement) | floorplan check |
| outline | strip of about 6:1 | about 1041 x 139 um (7.5:1) from the partition sizes | open, DR-19 |
| static IR drop | 3% (0.6% partition, 2.4% top) | not measured with bump sources | open, DR-10 |
| port skew | 5% of the period or 30 ps at ASAP7 | 93 ps (lane) | r10, `signoff` clocks |
| coverage | 90% lines and branches | passed | `signoff` coverage |
| CI | under 180 min | 15 min on a clean checkout of 96b4e72; this commit adds the scan shift and four-state runs (about 7 min measured alone) | `make ci` |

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
| `make views LEVEL=lane` | extraction, netlist, SPEF, timing views per corner, LEF and GDS |
| `make signoff` | every level to GDS, `signoff` on each, and the project's own scripts (hours) |
| `make bump-sources` | the top's bump feed points for the drop analysis |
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
  full size, and the top-level testbench with eleven runs, all passing, with coverage
  and mutants passing at the top.
- Scan insertion (flop swap before placement, chains stitched by location), clock
  trees, global and detailed routing, extraction, per-corner timing views and GDS of
  both partitions; the lane's first full `signoff` run (r10).
- The four-state power-up (DR-8) and the reset ordering it found (DR-20, closed by a
  48-cycle core reset minimum), the scan shift simulation, the flat timing script, and
  the trial of the rounding change on the placed lane (DR-5, apart from equivalence).

Open (each with its figure in signoff/pending):
- Lane: r10 came within -6.5 ps of setup and -3.5 ps of hold after extraction, with
  port skew 93 ps against 47 ps, clock slew 74 ps against 60 ps at TT and the `rtl`
  check's 1,132 registers open. r11 fixed the pin shorts (LVS and crossings now pass)
  but its changed repair at global route left -301.3 ps, so the flow uses r10's
  repair settings for the lane again; that combination has not been run yet.
- Denoiser: 146.4 x 119.6 um with taller bands, globally routed with no overflow and
  +14.4 ps (r11); its detailed route was still clearing its last 9 violations when
  this commit was made, and its full `signoff` run has not been made.
- Top: layout, clock trunk, routing, GDS and `signoff`, the drop analysis with the
  40 um bump sources (DR-10), and the flat timing across levels, which needs the top.
- The outline (DR-19), the rounding change's netlist equivalence (DR-5), and RTL
  freeze, which waits for the top's first routed run.
