===========================
r10: the first routed lane
===========================

The lane went through the whole flow for the first time (commit 7524f1b, 7 threads):
clock tree, global route with repair (7.5 minutes), detailed route (48 minutes, from
15,270 violations after the first pass to none after the last), fill, extraction,
timing views and GDS. The first full ``signoff run signoff/lane.toml`` on it read:

::

   PASS  placement, size, grid, structure, design, macros, equiv, parasitics, corners,
         constrained, exceptions, sdc, drc
   FAIL  routing      fail shorts: 13 shorts: VSS to ring_in[1] on M5 at 2.460 0.200 um,
                      VDD to in_data[2] on M5 at 97.740 104.460 um ...
   FAIL  slack        setup/func/SS: -0.006534 ns, u_core_reset/late to
                      u_datapath/u_removal/table_sine[1]; hold/func/FF: -0.003475 ns
   FAIL  electrical   slew/func/SS: 11 pins over; worst u_datapath/_36387_/A2 0.3379 ns
   FAIL  clocks       port_skew/func/SS/clk: 0.092759 ns (at most 0.04705);
                      slew/func/TT: 74.168 ps (at most 60), 22 of 4497 pins over
   FAIL  crossings    146 crossings with no [[crossing]] entry
   FAIL  rtl          1132 of 4024 registers' next states differ from the RTL
   ERROR bench, coverage, mutants, gatesim, power, ir: the bench does not build
         (fakeram7_256x32 has no [[macro]] entry)

The flow's own figures after extraction agreed with the sign-off's: func SS
-6.5 ps / -13.5 ps TNS, func FF hold -3.5 ps, shift FF hold -2.0 ps.

Causes and fixes (commit c55edc7 and the next one):

- Shorts. Pins were spread on tracks before the grid was built, and 13 of them landed
  on M5 straps. The floorplan now moves any pin that touches a strap on its layer along
  its edge to the nearest free track.
- Slew and setup. Neither showed at global route, so the repair there missed what
  extraction adds. Repair at global route now keeps 15 ps of slew margin and 15 ps of
  setup margin, and the netlist is globally routed afresh after repair. A hold margin
  of 20 ps was tried and dropped for the same reason as the smaller clusters below.
- Clock slew. The default leaf clusters drove up to 74 ps at TT. Leaves of at most 12
  sinks within 30 um were tried next, but hold at global route then read -83.3 ps on
  2,170 scan-path endpoints and its repair had not finished after 20 minutes, so that
  change was taken out again and the clock slew stays open.
- The bench is the top's, so the lane's configuration needs the denoiser's memory model
  too, and the lane's five crossings (the handshake's two synchronizers, the two resets,
  the holding set and the status copy) are now listed.

Still open from this run: port skew (93 ps against 47 ps), which needs the tree
balanced across the gated branches, and the ``rtl`` check's 1,132 registers, which
``equiv`` (netlist against the synthesized netlist) did not see. The gate-level bench,
which would tell whether the netlist or the check is at fault, did not build in this run.

Utilization by ``signoff``'s definition (with macros) is 63.0%; by the project's, 46.5%
at placement. All slack figures rest on the memories' typical-only views and are
estimates.
