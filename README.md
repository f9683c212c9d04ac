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

**The design is not signed off.** Every level is routed to GDS with no router
violation and has had a full `signoff` run in r14. The lane is `SIGNOFF OPEN` (26
passed; port skew 70.7 ps and one clock pin at 68 ps, and the `rtl` check). The
denoiser with its banks set apart passes all but the `rtl` check (run from its own
folder). The top fails: the partitions' `scan_en` pins are undriven in its netlist,
setup misses by 79 ps at the egress, port skew is 127 ps, and the drop with the bump
sources is 18.9%. The RTL is frozen at eaa1752. Figures are from commits f193d7b and
806a5b6 and the runs that the table names.

## Targets and results

Figures name their run; the run table in runs/index.rst gives each run's commit.
Slack rests on the SRAMs' typical-only views, so every slack figure is an estimate.

| target | requirement | measured | source |
|---|---|---|---|
| core clock, lane | 941 ps at SS, 5% OCV | setup +0.1 ps | r14, `signoff` slack |
| hold, lane | 8 ps uncertainty, SS and FF | +9.3 ps at FF | r14, `signoff` slack |
| core clock, denoiser | 941 ps | setup +19.2 ps | r14 (banks apart), `signoff` slack |
| hold, denoiser | 8 ps uncertainty, SS and FF | +4.9 ps at FF | r14 (banks apart), `signoff` slack |
| core clock, top | 941 ps | setup -79.0 ps at SS, hold -57.5 ps at FF; flat -482.1 ps / -235.9 ps | r14, `signoff` slack; flat timing script |
| throughput | one resource on four streams per 16,500 cycles | 15,892 cycles | bench workload, `signoff` bench |
| phase turnaround | at most 22 cycles | at most 20, by RTL assertion | bench, all runs |
| butterfly latency | at most 11 cycles | 9, by RTL assertion | bench, all runs |
| rounding change | fits the frozen lane | 135 cells, +86.8 ps after `zr` at SS (placed trial) | eco/README.rst |
| lane size | 23,000 cells planned | 43,140 logic cells, 52,280 placed | r12, `signoff` |
| denoiser size | 21,000 cells planned | 34,287 logic cells, 39,258 placed | r13, `signoff` |
| top size | 10,000 cells planned | 6,702 logic cells | synthesis, r01 |
| utilization | lane 45%, denoiser 47% | 46.7%, 41.7% of free rows at placement; 63.2%, 54.1% with macros (`signoff`) | floorplan check; r12, r13 |
| router, DRC and LVS | none beyond a stock block's | router 0, DRC and LVS pass on all three | r14, `signoff` |
| SLVT share | at most 28% | 0% (lane, placement) | floorplan check |
| outline | strip of about 6:1 | 1040.58 x 138.78 um (7.5:1) as placed; 1048.6 x 138.8 um at the target utilizations | r13, specification; open, DR-19 |
| static IR drop | 3% (0.6% partition, 2.4% top) | lane 0.19%, denoiser 0.26% (estimates); top 18.87% on VSS with the bump sources | r14; open, DR-10 |
| port skew | 5% of the period (47.1 ps) | lane 70.7 ps, denoiser pass, top 127.1 ps | r14, `signoff` clocks |
| clock-pin slew | 60 ps at TT | lane 68.1 ps (1 pin), denoiser pass | r14, `signoff` clocks |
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
| `make closure LEVEL=lane` | clock-driver sizing, port-register clock moves, slew, setup and hold repair on the extracted routed database, then the whole level routed again |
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
- Top: undriven partition `scan_en` pins in the routed netlist (structure, equivalence,
  gate-level bench and scan shift fail from it), setup at the egress and port skew
  after the closure took out whole delay-buffer chains (a fault of the closure
  script), reset buffer slew, partition reset crossings to list, the drop with the
  bump sources (18.87%, DR-10), and flat timing (-482 ps inside the lanes, not yet
  diagnosed).
- Lane: port skew (four registers of the estimate control) and one clock pin at
  68 ps; setup margin 0.1 ps. The `rtl` check of both partitions, whose unmatched
  registers are arrays that synthesis renamed.
- Denoiser: the build of record with the committed floorplan is r14 in its own
  folder; the top was built and signed off with the r13 denoiser, so `make` runs the
  denoiser again. Its utilization at placement (41.7% against the floor of 42%).
- The tree stage still pads port registers towards the latest one instead of the
  all-register mean; the closure corrects this afterwards.
- The outline (DR-19) and the rounding change's netlist equivalence (DR-5).
