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

**The design is not signed off.** The lane, the denoiser and the rounded lane are
`SIGNOFF PASS` from commit 1d85dc3 (run r19, on their r17 databases), and the convergence
flag, made as a layout ECO on the rounded lane, is `SIGNOFF PASS` from commit cfd9b08 (run
r19). Run r20 rebuilt the top with a new register clock tree, and the top is `SIGNOFF OPEN`
from commit c525b74 with 29 checks passed (setup +10.9 ps, hold +6.4 ps, port skew 37.5 ps,
runs/r20_top_register_tree.rst). Only the `rtl` check is open, on a tool fault for which
scripts/rtl_registers.sh stands in. The tops with the rounded and with the flagged lane
are `SIGNOFF OPEN` in the same way, from commit f82bd9f. Flat timing still misses on the top's
scan enable into the capture memories (-151.4 ps in lane 0), because the lane leaves the
top 364.6 ps to reach its pin and the top takes about 540 ps. The lane's and the
denoiser's ECO stages ran again in r20 and gave their r17 databases unchanged.

## Targets and results

Figures name their run; the run table in runs/index.rst gives each run's commit.
Slack rests on the SRAMs' typical-only views, so every slack figure is an estimate.

| target | requirement | measured | source |
|---|---|---|---|
| core clock, lane | 941 ps at SS, 5% OCV | setup +5.0 ps | r17, and r19 from 1d85dc3, `signoff` slack |
| hold, lane | 8 ps uncertainty, SS and FF | +3.4 ps at FF | r17 and r19, `signoff` slack |
| core clock, denoiser | 941 ps | setup +23.3 ps | r17 and r19, `signoff` slack |
| hold, denoiser | 8 ps uncertainty, SS and FF | +5.0 ps at FF | r17 and r19, `signoff` slack |
| core clock, top | 941 ps | setup +10.9 ps at SS, hold +6.4 ps at FF; flat (joined boundary parasitics): setup -151.4 ps at SS inside lane 0 on the top's `scan_en` wire, hold meets (+3.4 ps in the lanes, +6.4 ps at the top) | r20, `signoff` slack; flat timing script |
| throughput | one resource on four streams per 16,500 cycles | 15,892 cycles | bench workload, `signoff` bench |
| phase turnaround | at most 22 cycles | at most 20, by RTL assertion | bench, all runs |
| butterfly latency | at most 11 cycles | 9, by RTL assertion | bench, all runs |
| rounding change | fits the frozen lane | layout ECO on the r17 lane: 196 cells added, 2 spares used, 473 nets rerouted; `SIGNOFF PASS` (29 passed) with setup +5.8 ps at SS (+75.1 ps after `zr`), hold +3.7 ps at FF | r18, and r19 from 1d85dc3, `signoff` on signoff/lane_rounding.toml; eco/README.rst |
| convergence flag | fits the frozen rounded lane | layout ECO on the rounded lane: 163 cells added (34 flops), 14 spares used, 254 nets rerouted, no cell moved; `SIGNOFF PASS` (29 passed) with setup +5.7 ps at SS, hold +3.4 ps at FF | r19 from cfd9b08, `signoff` on signoff/lane_flag.toml; eco/README.rst |
| lane size | 23,000 cells planned | 43,164 logic cells, 51,235 placed | r17, `signoff` |
| denoiser size | 21,000 cells planned | 34,249 logic cells, 39,198 placed | r17, `signoff` |
| top size | 10,000 cells planned | 6,703 logic cells, 1,927.0 um2 of cells (2,059.5 in r19) | r20, `signoff` |
| utilization | lane 45%, denoiser 47%, within 1.5 points at the routed stage | 46.0%, 45.9%; 59.1%, 55.8% with macros | floorplan check on the routed levels, r17 and r16 |
| outline | strip of about 6:1 | 900.180 x 151.470 um (5.94:1); lane 179.712 x 130.140 um, denoiser 130.464 x 130.140 um | r15, floorplan check |
| router, DRC and LVS | none beyond a stock block's | every level and both revisions pass | r17, r19 and r20, `signoff` |
| SLVT share | at most 28% | lane 0.6%, denoiser 1.1%, top 1.0% (routed) | floorplan check, r17, r16 and r18 |
| static IR drop | 3% (0.6% partition, 2.4% top) | lane 0.34% VDD / 0.27% VSS, denoiser 0.29% / 0.17%, top 1.52% / 1.70% with the bump sources (estimates) | r17 and r20, `signoff` ir |
| port skew | 5% of the period (47.1 ps) | lane 31.7 ps, denoiser 21.4 ps; top 37.5 ps at SS, 28.5 ps at TT, 24.2 ps at FF (0 of 389 over) | r17 and r20, `signoff` clocks |
| clock-pin slew | 60 ps at TT | lane 30.1 ps, denoiser 17.9 ps, top 46.9 ps | r17 and r20, `signoff` clocks |
| power | \- | lane 54.6 mW (rounded 54.7, flagged 54.7), denoiser 80.4 mW; top 303.5 mW, of which 299.0 mW are the partitions' own runs (estimates, memory powers of the limits) | r17 and r20, `signoff` power |
| coverage | 90% lines and branches | top 99.6% / 99.5%; lane 99.8% / 99.6%; denoiser 99.3% / 99.1% | `signoff` coverage |
| mutants | 85% | top 90%, denoiser 86.7%, lane 90% | `signoff` mutants |
| CI | under 180 min | 38 min (20 of 20 steps) on a clean clone of 2ad3e34, 8 threads beside other runs | `.ci/run` |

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
| `make views LEVEL=lane` | extraction, netlist, SPEF, timing views per corner, LEF and GDS, from the ECO stage's database |
| `make signoff` | every level, both lane revisions and their tops to GDS, `signoff` on each, and the project's own scripts (hours) |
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
- Specification, interface and register map, reference model, RTL of every level at
  full size (frozen at eaa1752), and the top-level testbench with eleven runs, all
  passing, with coverage and mutants passing at every level.
- The outline: every partition 130.14 um tall, the strip at 5.94:1, and the floorplan
  check failing outside 5.5:1 to 6.5:1 (it rejects the r14 top at 7.5:1).
- Spare cells for both late changes in every level (doc/floorplan.rst).
- The lane and the denoiser: `SIGNOFF PASS` at r17, from commit 295d461, and again from
  commit 1d85dc3 (r19) with the same figures.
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
  spares used (eco/README.rst), signed off again from commit 1d85dc3 (r19).
- The convergence flag as a layout ECO on the rounded lane (r19): 163 cells added, 14
  spares used (9 flops, 5 gates), 254 nets rerouted, no existing cell moved or resized,
  signed off on signoff/lane_flag.toml with [frozen] against the rounded lane
  (eco/README.rst).
- Flat timing joins the top's and each partition's parasitics of every net that crosses
  a partition pin (1,019 nets had none before), and scripts/rtl_registers.sh checks the
  top's register names in place of the `rtl` row's tool fault.
- The top (r20): the rebuilt register tree stage puts every register within 40 ps of the
  mean at SS and FF, and `signoff` passes slack (+10.9 / +6.4 ps), clocks (port skew 37.5
  ps, clock-pin slew 46.9 ps), electrical, IR drop (1.52% / 1.70%), DRC, LVS and every
  other check but `rtl`. The scan shift passes on all four chains through the five
  partitions, and flat hold meets at SS and FF.
- The lane's and the denoiser's ECO stages ran again with the committed ECO script and
  reproduced their r17 databases, so every level's stages are current.
- The tops with the rounded and the flagged lane (signoff/chest_rounding.toml,
  signoff/chest_flag.toml, with [frozen] against the base top), built by
  `make -f eco/rules.mk eco-chest-rounding` and `eco-chest-flag`: both `SIGNOFF OPEN` from
  commit f82bd9f on the r20 top, 30 checks passed each (frozen 27 of 27), open only on the
  `rtl` tool row.
- Integration notes (doc/integration.rst) and `make handoff`, which copies and writes the
  views of a variant with a manifest; the base and the rounding are handed off from r20.
- `make signoff` builds and signs off both revisions and their tops as well, and fails a
  step unless its verdict is `SIGNOFF PASS`.

Open (each with its figure in signoff/pending):
- Flat timing (r20, with both levels' parasitics on the 1,019 nets across partition pins):
  setup at SS -151.4, -139.2 and -38.0 ps inside lanes 0, 1 and 3 and -55.6 ps in the
  denoiser, each from the top's `scan_en` port to the capture memories' enables. Each
  partition times `scan_en` from its own mean clock arrival and so leaves the top 364.6 ps
  (lane) or 273.5 ps (denoiser), while the top's bound runs over the whole period. The
  bound at each partition pin is in the r21 flow (see below).
- The `rtl` check cannot read the top (a `tool:` row, tests/tool/real_parameter, still
  failing on signoff 1.6d). scripts/rtl_registers.sh stands in.
- Run r21 is under way. The timing stage now writes the partitions' views without the
  SDC's driving cell (clock-to-output -15.9 ps at FF in the lane), and the top bounds the
  wire to each partition's `scan_en` pin and takes `scan_en` at the south centre, which met
  the bound at every pin after global routing (runs/r21_views_and_scan_enable.rst). The
  top is being built again with both, so at HEAD `make` rebuilds the top and the
  partitions' timing views, and the figures above are r20's.
- The flagged lane cannot be handed off yet: its synthesized netlist was made before the
  flag's synthesis was a stage, so it has no stage record, and yosys names its internal
  nets differently from run to run, so the record needs the flag's ECO run again.
- The lane, the denoiser and the lane revisions were last signed off from 1d85dc3 and
  cfd9b08, on the same databases; a sign-off of every level from one commit is still to run.
- The flag's layout ECO leaves four mutants alive in base logic (listed in its `signoff`
  run), and the scan insertion's synchronizer name test misses `u_threshold_sync`, so a full
  flow run on the flag RTL would chain the threshold's first stages (eco/README.rst).
- The top's ECO rounds in r20 routed 44, 22 and 16 nets in 46, 51 and 52 minutes, since the
  detailed router's first iteration covers the whole die. The second round buffered slow
  ring pins with BUFx4, which the third round then sized up to BUFx24.
- The timing stage now makes the driving-cell calls after it reads the SPEF, which moved the
  denoiser's own TT setup report from 186.3 to 186.6 ps (no sign-off corner changed, and
  `signoff` times the levels itself).
- Incremental routing stops on pins without access (DRT-1231). In r17 both of the lane's
  ECO rounds stopped twice and routed every net again at the third attempt (59 and 52
  minutes), and the second round's full route is not checked by a further round.
- The flag's hand-off and the release are not done.
