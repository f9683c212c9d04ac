==================================================
r11: pins off the straps, taller denoiser, repair
==================================================

Both partitions were run again from the floorplan with the fixes of r10 (commits
c55edc7 and 049f7b4, 7 threads). The lane's floorplan moved 13 pins off its M5
straps. The denoiser grew from 150.3 x 104.5 um to 146.4 x 119.6 um with 17.5 um
bands.

Denoiser global route, before and after the taller bands:

==========================  ======================  ======================
                            10 um bands             17.5 um bands
==========================  ======================  ======================
held back for the router    25% / 10% / 0%          0%
overflow                    10,556 / no converge /  0
                            1,478
setup after repair          -229.9 ps (0% run)      +14.4 ps
hold after repair           \-                      +11.2 ps
==========================  ======================  ======================

With 10 um bands 85% of the overflow lay in gcells at the banks' pin edges, and the
nets crossing between the outer bank sets and the butterfly had only the bands to
cross in. The taller bands cost utilization: 41.7% of the free rows at placement,
under the floorplan check's floor of 42% (the butterfly strip keeps its width at
50% density while the rows grew), which stands as an open item.

The lane's repair at global route now keeps slew and setup margins and the repaired
netlist is routed afresh. That route read -367.6 ps of setup and -89.0 ps of hold on
the global-route parasitics (1,085 s for the stage), far from the tree stage's -0.1 ps
and +8.7 ps, and the detailed route was run on it regardless. The cause was not found
in this run: the fresh route disabled the clock nets' non-default rule to relieve
congestion, which lengthens the clock wires, and hold at the scan inputs follows the
clock skew between chain neighbours.

After extraction the lane read, in its own timing and in ``signoff``:

::

   func SS -301.3 ps setup, TNS -12,377 ps     func FF hold -66.0 ps
   FAIL slack       setup/func/SS: -0.30132 ns, u_core_reset/late to
                    u_estimate_control/u_gate/u_icg/ENA; 75 of 14235 endpoints miss
   FAIL electrical  slew/func/SS: 8 pins over; worst u_estimate_control/_615_/A 0.522 ns
   FAIL clocks      port_skew 0.07567 ns (at most 0.04705); slew/func/TT 159.76 ps on 101 pins
   PASS lvs, crossings, macros, equiv, placement, grid, structure, corners, sdc,
        exceptions, constrained, routing, bench, power, ir, drc

The shorts are gone (LVS passes) and the crossings are listed, but the worst paths run
through placement buffers that drive 42 fF with 285 ps slews into an INVx1 of 296 ps,
on nets that the fresh global route had detoured, and the clock slew doubled. The
flow therefore returns the lane to r10's repair at global route (no margins,
incremental reroute) and keeps the fresh route for the denoiser only. That has not
been run yet. The denoiser's detailed route stood at 9 violations after its 20th pass
when this record was written.

The bench-based checks built this time. Bench, power, static IR (fed over the 294 M5
pin shapes of each rail) and DRC passed; power and IR rest on the memory powers of the
limits and are estimates. The run had not finished gatesim, coverage, mutants and rtl
when this record was written.
