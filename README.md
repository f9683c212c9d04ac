# dufourspitze-chest

dufourspitze-chest is the SRS channel estimator of one antenna panel of an FR2 radio
unit. It takes four receive streams of comb-4 sounding reference signals from the
front-end FFT, removes the Zadoff-Chu sequence and each symbol's common phase error
over an initial pass and two refinements, denoises each stream's estimate in the
delay domain for two UE ports, and sends the estimates to the beam-management
processor over a 64-bit AXI4-Stream. It is built in ASAP7 at 1.0625 GHz as four lane
partitions, one denoiser partition and the top `chest`.

![placed lane](runs/pictures/lane_place.png)

The lane after placement (run r08): the capture memories of symbols 0 and 1 on the
west, the central datapath (yellow), symbols 2 and 3, and the estimate memory on the
east edge.

**The design is not signed off.** It has reached global placement of both partitions.
Scan insertion, clock trees, routing, the top's layout and the full sign-off run are
still to come.

## Targets and results

Figures are from commit 96b4e72 unless a row names another run. Slack is at SS with
5% derates and ideal clocks, before any clock tree, and rests on the SRAMs'
typical-only views, so it is an estimate.

| target | requirement | measured | source |
|---|---|---|---|
| core clock, lane | 1.0625 GHz (941 ps) | WNS +23.7 ps, TNS 0 | placement in `make ci`, r08 |
| core clock, denoiser | 941 ps | WNS -2.0 ps, TNS -2.0 ps | placement, r05 |
| core clock, top's own logic | 941 ps | WNS +5.9 ps, TNS 0 | placement, r07 |
| hold | 8 ps uncertainty, SS and FF | +18.2 ps (lane), +16.7 ps (denoiser) at SS; FF not run | placement, r05 and r08 |
| throughput | one resource on four streams per 16,500 cycles | 15,892 cycles | bench workload, `signoff` bench |
| phase turnaround | at most 22 cycles | at most 20, by RTL assertion | bench, all runs |
| butterfly latency | at most 11 cycles | 9, by RTL assertion | bench, all runs |
| rounding change margins | 40 ps into zr, 220 ps after it | +139.9 ps, +235.1 ps | r06 |
| lane size | 23,000 cells planned | 43,140 logic cells (35,984 at LANE_RATE 0.5) | synthesis, r06 |
| denoiser size | 21,000 cells planned | 34,287 logic cells | synthesis, r05 |
| top size | 10,000 cells planned | 6,702 logic cells | synthesis, r01 |
| utilization | lane 45%, denoiser 47% | 43.7%, 46.4% (58.6%, 57.0% with macros) | placement, r05 and r08 |
| lane centre density | at most 50% after synthesis | 43.8% | placement, r08 |
| global-route overflow | none | 0 at every level | placement |
| SLVT share | at most 28% | 2.5% (lane, r04) | placement |
| outline | strip of about 6:1 | 1042.7 x 123.7 um (8.4:1) | open, DR-19 |
| static IR drop | 3% (0.6% partition, 2.4% top) | estimate only: top 0.68% VDD, 1.01% VSS fed over all M9 straps | open, r07 and DR-10 |
| coverage | 90% lines and branches | passed | `signoff` coverage |
| mutants | 26 of 30, 14 of 20 in control | passed | `signoff` mutants |
| CI | under 180 min | 15 min on a clean checkout | `make ci` |

## Using the repository

Tools needed, all installed on the build machine: Yosys with `read_slang`, OpenROAD
and OpenSTA, Verilator, Icarus Verilog, Python 3 with NumPy, the OpenROAD flow
scripts' ASAP7 platform (`FLOW_HOME`), and the sign-off command `signoff`. Only
`SIGNOFF PASS` from `signoff` counts as signed off.

| command | what it does |
|---|---|
| `make ci` | the checks run on every landing; this is the test command |
| `make synth LEVEL=lane` | synthesis of one level (`lane`, `denoiser`, `chest`) |
| `make synth LEVEL=lane LANE_RATE=0.5` | the lane at half rate, into build/lane_half |
| `make place LEVEL=lane` | floorplan and placement of a partition |
| `make synth-timing LEVEL=lane` | timing of the synthesized netlist in both modes |
| `make early LEVEL=lane` | `signoff --early` on the synthesized netlist |
| `python3 model/make_cases.py` | writes the test cases from the reference model |

A stage runs again only when the content of its inputs changes. `build/` holds every
result and is not committed, and it is best made a link to a folder outside the
checkout.

`make ci` runs the model's own test (and its deliberately broken twiddle, which must
fail), checks that the committed cases match the model, runs `signoff` on the lock,
design rules, testbench, coverage and mutants at the top and on the lock and design
rules of each partition, synthesizes every level, places the lane, runs
`signoff --early` on every level, and runs the floorplan check on the placed lane and
on a copy with one macro turned, which it must reject.

## Repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file: common wrappers, lane, denoiser, chest |
| tb/ | the top-level testbench |
| model/ | the bit-accurate reference model and the case generator |
| tests/cases/ | test vectors written by the model |
| constraints/ | SDC of each level, both modes |
| flow/ | the Tcl flow: shared stages in flow/lib, settings and floorplan per level |
| signoff/ | sign-off configurations, the locked limits and the pending list |
| doc/ | specification, interface, floorplan and budgets, design review |
| runs/ | run table, run records and layout pictures |

## Status

Closed:
- Specification, interface and register map, reference model, RTL of every level at
  full size, and the top-level testbench with eleven runs, all passing, with coverage
  and mutants passing at the top.
- Synthesis of every level, floorplans of both partitions and the top with pins,
  guides, the M1 to M5 partition grid and the top's M8 and M9 mesh, and placement of
  every level within 47 ps of the period.

Open:
- The outline: the synthesized sizes make the strip 8.4:1 at the planned partition
  height (DR-19).
- The static IR run of `signoff` at the top with the 40 um bump sources (DR-10).
- The trial of the rounding change on the placed lane (DR-5), the four-state
  simulation (DR-8), scan insertion, clock trees, routing, GDS, timing views and the
  full sign-off of every level.
