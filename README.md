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

**The design is not signed off.** Both partitions are routed to GDS with scan, their
clock trees and a closure stage, and have had full `signoff` runs (r12, r13). The
denoiser passes everything but its clock-pin slew (one pin), six router violations at
a memory pin and the `rtl` check. The lane misses hold, port skew and clock slew in its
last full run (r12); its closure run (r13) stops in detailed routing with DRT-1231,
whose cause is not yet found. The top is
placed, its clock trunk built and globally routed with no overflow; its detailed
route, sign-off, flat timing and scan shift are not done. The RTL is frozen at
eaa1752. Figures are from commits c206758 to 909842e and the runs that the table names.

## Targets and results

Figures name their run; the run table in runs/index.rst gives each run's commit.
Slack rests on the SRAMs' typical-only views, so every slack figure is an estimate.

| target | requirement | measured | source |
|---|---|---|---|
| core clock, lane | 941 ps at SS, 5% OCV | setup +4.6 ps (routed, extracted) | r12, `signoff` slack |
| hold, lane | 8 ps uncertainty, SS and FF | -60.8 ps at FF (66 endpoints) | r12, `signoff` slack |
| core clock, denoiser | 941 ps | setup +26.9 ps | r13, `signoff` slack |
| hold, denoiser | 8 ps uncertainty, SS and FF | +8.9 ps at FF | r13, `signoff` slack |
| core clock, top | 941 ps | -113.1 ps at global route, hold left to closure | r13, own timing |
| throughput | one resource on four streams per 16,500 cycles | 15,892 cycles | bench workload, `signoff` bench |
| phase turnaround | at most 22 cycles | at most 20, by RTL assertion | bench, all runs |
| butterfly latency | at most 11 cycles | 9, by RTL assertion | bench, all runs |
| rounding change | fits the frozen lane | 135 cells, +86.8 ps after `zr` at SS (placed trial) | eco/README.rst |
| lane size | 23,000 cells planned | 43,140 logic cells, 52,280 placed | r12, `signoff` |
| denoiser size | 21,000 cells planned | 34,287 logic cells, 39,258 placed | r13, `signoff` |
| top size | 10,000 cells planned | 6,702 logic cells | synthesis, r01 |
| utilization | lane 45%, denoiser 47% | 46.7%, 41.7% of free rows at placement; 63.2%, 54.1% with macros (`signoff`) | floorplan check; r12, r13 |
| router, DRC and LVS | none beyond a stock block's | DRC and LVS pass on both; router 2 (lane, r12), 6 (denoiser, r13) | `signoff` |
| SLVT share | at most 28% | 0% (lane, placement) | floorplan check |
| outline | strip of about 6:1 | 1040.58 x 138.78 um (7.5:1) as placed; 1048.6 x 138.8 um at the target utilizations | r13, specification; open, DR-19 |
| static IR drop | 3% (0.6% partition, 2.4% top) | lane 0.19%, denoiser 0.26% (estimates); top not measured with bump sources | r12, r13; open, DR-10 |
| port skew | 5% of the period (47.1 ps) | lane 104.3 ps, denoiser 21.6 ps | r12, r13, `signoff` clocks |
| clock-pin slew | 60 ps at TT | lane 196.9 ps (111 pins), denoiser 86.2 ps (1 pin) | r12, r13, `signoff` clocks |
| power | \- | lane 54.8 mW, denoiser 80.3 mW (estimates, memory powers of the limits) | r12, r13, `signoff` power |
| coverage | 90% lines and branches | top 99.6% / 99.5%; lane 99.8% / 99.6%; denoiser 99.3% / 99.1% | `signoff` coverage |
| mutants | 85% | top 90%, denoiser 86.7%, lane 90% | `signoff` mutants (bench and mutants only for the lane and top, after the new tests) |
| CI | under 180 min | 29 min on a clean checkout of 9480bad | `make ci` |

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
| `make closure LEVEL=lane` | hold repair and clock-buffer sizing on the extracted routed database, touched nets routed again |
| `make views LEVEL=lane` | extraction, netlist, SPEF, timing views per corner, LEF and GDS, from the closure database |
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
  full size (frozen at eaa1752), and the top-level testbench with eleven runs, all
  passing, with coverage and mutants passing at every level.
- Scan insertion and stitching at every level, with the partitions' chains joined at
  the top; clock trees with the memories one level above their register leaves, leaf
  buffers at their registers and padded port registers; global and detailed routing;
  extraction, per-corner timing views and GDS of both partitions, and a full
  `signoff` run on each (r12, r13). The closure stage (clock-buffer sizing and hold
  repair on the extracted routed database) completes on the denoiser.
- The top's clock trunk, which hangs each partition at the latency that meets the
  top's registers, and its first global route with no overflow (r13).
- The four-state power-up (DR-8, DR-20), the scan shift simulation on the partitions,
  and the trial of the rounding change on the placed lane (DR-5, apart from
  equivalence).

Open (each with its figure in signoff/pending):
- Lane: hold at FF, port skew and clock-pin slew from leaf nets round the east
  memories in r12; the fixes (leaf buffers at their registers, the closure stage) are
  in r13, whose closure stage stops in detailed routing (DRT-1231 on a pin of an
  untouched flop, in three runs with different rerouting and padding), so `make`
  does not yet complete the lane. The `rtl` check, whose unmatched registers are
  arrays that synthesis renamed.
- Denoiser: one clock pin at 86 ps, six router violations at one pin of six banks,
  and the `rtl` check.
- Top: detailed routing, closure, GDS and `signoff`, the drop analysis with the 40 um
  bump sources (DR-10), flat timing across the levels and the top's scan shift.
- The outline (DR-19), the rounding change's netlist equivalence (DR-5), and the
  denoiser's utilization at placement (41.7% against the check's floor of 42%).
- Stage fingerprints: both partitions' global route ran with the global_route.tcl of
  fb7f6df, which differs from this commit's only in the top's branch, and the
  denoiser's closure with the first closure script, which rerouted only the nets of
  new and resized cells. make therefore runs those stages again.
