===========================================
Late changes: rounding and convergence flag
===========================================

The two changes after netlist freeze are kept as patches to the lane RTL. The committed
``rtl/`` is never edited. ``eco/apply.sh`` exports it from the last commit into a build
folder and applies the patches of one revision there:

==============  ===================================  ==========================================
revision        patches                              change
==============  ===================================  ==========================================
``rounding``    ``rounding.patch``                   round half up and saturate after ``zr``
``flag``        ``rounding.patch``, ``flag.patch``   both changes
``flag_base``   ``flag_base.patch``                  the flag alone, on the frozen RTL
==============  ===================================  ==========================================

``eco/apply.sh REVISION OUT_DIR`` writes ``OUT_DIR/rtl`` and ``OUT_DIR/applied.txt`` (the
commit and each patch's SHA-256). It stops when a patch names a file outside
``rtl/lane/``, deletes a file, or needs any offset or fuzz to apply. ``flag.patch`` and
``flag_base.patch`` are the same change and differ only in one hunk's line numbers.
``flag.patch`` also applies to the frozen RTL, with an offset of 13 lines, which the script
refuses on purpose. ``eco/rules.mk`` holds the make targets (``eco-rtl``, ``eco-model``,
``eco-rounding``, ``eco-bench``, ``eco-equivalence-rtl``, ``eco-equivalence`` and
``eco-bad-inputs``), and everything they write goes to ``build/eco_rtl``.

Rounding change
===============

The base lane registers the derotated product as ``zr`` (19 bits per component: two guard
bits, the 16 result bits and the round bit) and truncates after that register, with
``z = zr[16:1]``. The patch ``rounding.patch`` replaces that truncation in
``rtl/lane/lane_datapath.sv`` by ``sat16((zr >>> 1) + zr[0])``, as the specification gives it
under "Derotation, rounding point and averaging". Halves are rounded up (towards plus
infinity), which is also what the reference model computes with ``--rounding``. I and Q
are clamped to [-32768, 32767].

Nothing else changes. The ``zr`` register, its keep attribute, the pipeline depth and the
turnaround stay as they are, and the rounding logic sits between ``zr`` and the averaging
and correlation buffer, in the stage that was planned with 220 ps of slack for it. The
overflow decision is taken from ``zr`` directly, in parallel with the increment, because
deciding it from the rounded sum put the increment's carry in front of the select that
drives all 16 result bits (20 ps less slack after ``zr`` in the trial placement).

Placement trial of the rounding
===============================

``eco/trial.sh`` builds a copy of the last commit's ``Makefile``, ``flow/``,
``constraints/`` and ``rtl/`` in ``build/eco_trial/tree`` (with ``--checkout``, of the
checkout as it stands), applies the patch there with ``patch -p1``, and runs the normal
flow in that copy::

   cd build/eco_trial/tree && make place LEVEL=lane THREADS=3

so its results land in ``build/eco_trial/tree/build/lane``. An unpatched copy in
``build/eco_trial/base`` is placed the same way for the comparison (``--no-base`` skips
it). The patch must only touch ``rtl/lane/``, and one made for other RTL stops the trial
before any run (``eco/trial.sh --bad-patch`` shows this and must exit non-zero).

The trial writes ``build/eco_trial/summary.txt`` with the logic cells of both lanes, the
cells of the rounding point mapped on its own (``rounding_cells.tcl``), the placement
timing report's worst and total slack, and the SS slack of the paths from ``zr`` and into
it (``slack.tcl``):

==================  ==========================================================
line                paths
==================  ==========================================================
``after_zr``        from the ``zr`` flops, through the rounding logic
``zr_to_average``   from ``zr`` to the averaging sums (``u_correlator/sum_i``, ``sum_q``)
``zr_to_buffer``    from ``zr`` to the correlation buffer
``into_zr``         the derotation multiplier stage into ``zr``
==================  ==========================================================

Trial results
-------------

From ``eco/trial.sh`` on commit 577fcd6, both lanes placed by ``make place LEVEL=lane
THREADS=3``, slack at SS with ideal clocks. The memories have a typical view only, so the
slack figures are estimates.

===============================  ========  ========
figure                           base      patched
===============================  ========  ========
logic cells (synthesis)          43,140    43,046
rounding point mapped alone      0         135
slack after ``zr`` (ps)          +246.8    +86.8
slack into ``zr`` (ps)           +136.7    +77.7
``zr`` to the buffer (ps)        +724.7    +436.0
WNS (ps)                         +16.9     +8.2
TNS (ps)                         0         0
===============================  ========  ========

The rounding point takes 160 ps of the 220 ps planned after ``zr``. The logic cell count
of the whole lane moves by more noise than the change itself, since the lane is
synthesized again, so the cells of the rounding point mapped on its own are the better
guide to an incremental change. Slack into ``zr`` and the WNS move with the placement
(the patch does not touch those paths).

Layout ECO of the rounding
==========================

The rounding change is also made as an ECO on the routed lane, so that the floorplan,
pins, macros, power grid and clock tree stay as they are. ``eco/layout_rounding.tcl``
reads the routed lane, moves the loads of ``z`` from the ``zr`` flops onto new logic that
computes the patched ``round_saturate``, sizes and buffers that logic for setup, and
leaves a placed database and a list of nets for the flow's own incremental route
(``flow/lib/incremental_route.sh``). The flow's final stage (``flow/lib/final.tcl``) then
writes the netlist, DEF, database and SPEF::

   make -f eco/rules.mk eco-layout-rounding ECO_LAYOUT_THREADS=3

The target reads ``build/lane/final.odb`` and writes everything to ``build/lane_rounding``.
``ECO_LAYOUT_BASE`` names another base and ``ECO_LAYOUT_DIR`` another folder. It also
streams the GDS, times both modes at SS and FF from its own extraction
(``flow/lib/final_timing.tcl`` and ``eco/layout_slack.tcl``), and synthesizes the patched
lane with the committed flow in a tree of its own. That netlist and the design file
written by ``eco/layout_design.py`` (the lane's, with the patched sources and the bench
below) are what the sign-off configuration ``signoff/lane_rounding.toml`` compares the
layout with.

The sign-off runs the top's testbench from the project's root, and the testbench opens its
cases under ``tests/cases`` there. Those were written by the model for the truncating lane,
so the rounded lane needs cases of its own. ``eco-layout-bench`` has the model write the six
cases of the base bench again with ``model/make_cases.py --rounding`` into
``build/lane_rounding/bench/cases``, which is how ``eco/bench.sh rounding`` writes them
too. Next to them it puts a copy of ``tb/chest_tb.sv`` in which the case path
``tests/cases/`` is replaced by that folder. The copy differs in those three lines only
(``chest_tb.diff`` beside it), and the target stops if the path is not found. The design
file names the copy and the folder in place of ``tb/*.sv`` and ``tests/cases``, so the
committed testbench and cases keep serving the base lane unchanged. ``eco-layout-design``
writes the design file after the bench and can be run on its own.

How the script works
--------------------

SDFHx1 has only QN, so each ``zr`` bit is a QN net plus the net of the inverter that the
keep attribute holds. Synthesis absorbed the inversion, and most loads of ``z`` sit on the
QN nets. A load belongs to ``z`` when its fan-out reaches registers other than ``zr``
through their functional inputs. The scan chain and the hold mux of ``zr`` itself stay on
the flops. Synthesis also shared one NOR2 per bit between that hold mux and the four
correlation buffer flops of the bit (behind a hold buffer on some bits), so the script
clones such a gate for the buffer flops and feeds the clone from the new logic. It looks
through buffers and inverters on the way.

``eco/layout_map.tcl`` maps the function, taken from the patched RTL that
``eco/apply.sh rounding`` writes, with the lane's ABC script and dont_use list. Its inputs
are the QN nets, and each output is one bit of ``z`` in the polarity that its loads read.
Three settings differ from the lane's own mapping, because the rounding sits at the head
of the lane's worst paths: SLVT cells, a delay target of 60 ps instead of 600, and no AND
or OR gates. Each mapped cell is placed at the mean of the pins it connects. An unused
spare of the same master within 3 um takes a cell, nearest pairs first, and keeps its
place and dont_touch. The rounding cluster holds LVT spares only, so in practice only the
cloned NOR2 gates find one. The other cells are new and are legalized by
``detailed_placement`` with every other cell locked. Fill is taken out around the new
cells and put back wherever no new cell landed.

The script then runs ``repair_timing -setup`` with a margin of 90 ps on placement
estimates. In that session every start point other than the ``zr`` flops is set false,
and every existing cell and every net that the change leaves alone is held by dont_touch,
so the repair can only size the new cells and buffer the nets that they and the ``zr``
flops drive. The flags are taken off again afterwards. Rebuffering can leave chains of
buffers that each drive only the next one, and such a chain is cut back to its first
buffer. The repair's cells and nets are renamed ``eco_rounding_*`` and legalized with the
other new cells. The nets whose pins changed, the new nets and the nets of new cells are
listed for the route.

Setup after zr
--------------

The first version of this ECO, made on the r16 lane, missed setup at SS by 162 ps. Its
worst path ran from ``zr_i[0]`` into ``u_correlator/sum_i[17]``, and the rounding logic
took 387 ps of it::

   7    8.7   94.3  103.9  431.9 v u_datapath/zr_i[0]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
   1    0.8   23.5   64.1  496.0 v eco_rounding_1/Y (OR5x1_ASAP7_75t_L)
   8    9.0   46.4   43.6  539.6 v spare_rounding_92/Y (BUFx2_ASAP7_75t_L)
   3    3.7   44.6   67.2  606.7 v eco_rounding_6/Y (OR4x1_ASAP7_75t_L)
   2    2.4   49.6   28.6  635.3 ^ eco_rounding_7/Y (NOR3x1_ASAP7_75t_L)
   1    1.8   19.5   36.5  671.8 ^ spare_rounding_49/Y (OA21x2_ASAP7_75t_L)
   8    8.4   56.6   42.9  714.8 ^ spare_rounding_96/Y (BUFx2_ASAP7_75t_L)
  10   12.7   82.5   62.1  776.9 ^ spare_rounding_95/Y (BUFx2_ASAP7_75t_L)
   3    4.1   55.5   41.9  818.7 v eco_rounding_64/Y (AOI21x1_ASAP7_75t_L)

The low bits of ``z`` matter most, because they start the carry chains of the averaging
adders. In the r17 base at SS the slack behind ``z[0]`` is +244.7 ps, behind ``z[3]``
+298.3 ps, behind ``z[7]`` +392.2 ps and behind ``z[15]`` +560.4 ps (I side, all into
``sum_i``). Yet ``z[0]`` depends on all 19 bits of ``zr`` through the saturation, so the
all-ones test of ``zr[15:0]`` and the select into the 16 output gates lie on every one of
these paths. In the first version that test was built from LVT OR5 and OR4 gates, the
select went through two BUFx2 in series, and four of the eight cells on the path were
spares, which the script took up to 15 um from their place.

The fix is in the mapping and in a bounded repair, as described above. With SLVT cells and
spares only within 3 um, the placed ECO on the r17 lane came to an estimated -17.9 ps.
Without AND and OR gates ABC builds NAND and NOR trees instead, and the repair then put 14
buffers in front of the less critical loads of five QN nets and of some inner nets of the
new logic. Before the route this was estimated at +87.8 ps. The routed result has five
new gates on its worst path, 160 ps from QN::

   6    6.4   88.9   97.0  418.9 ^ u_datapath/zr_i[9]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
   2    2.7   44.4   29.5  448.4 v eco_rounding_9/Y (NOR2x1_ASAP7_75t_SL)
   3    5.9   73.0   45.8  494.2 ^ eco_rounding_11/Y (NAND2x1_ASAP7_75t_SL)
   3    4.0   41.3   30.0  524.2 v eco_rounding_15/Y (NOR3x2_ASAP7_75t_SL)
   3    2.2   37.5   21.5  545.6 ^ eco_rounding_17/Y (AOI21x1_ASAP7_75t_SL)
   3    3.9   27.2   33.3  578.9 ^ eco_rounding_148/Y (OA22x2_ASAP7_75t_SL)

The figures before the route take the base's extraction for every unchanged net and
placement estimates for the changed ones. That method gave -142.0 ps for the first
version against its routed -162.0 ps, and +87.8 ps for this one against its routed
+75.1 ps, so it runs 13 to 20 ps early.

Results
-------

The base is the routed lane of run r17 (``build/lane/final.odb``), on commit 22267ef. The
make target above ran into ``build/lane_rounding``, and the counts come from
``reports/eco_rounding.txt``, the script's log and the sign-off's ``frozen`` check. The
first version's figures are from the r16 lane.

==================================================  =============  ===========
figure                                              first version  this ECO
==================================================  =============  ===========
load pins of ``z`` moved onto the new logic         244            244
load pins left on ``zr`` (scan chain, hold mux)     32             32
cells mapped from the function                      125            152
gates cloned for the correlation buffer             32             32
buffers of the setup repair, kept of inserted       \              14 of 18
spare cells used, connections only                  63             2
new cells                                           94             196
largest legalizing move                             1.9 um         3.1 um
fill cells given up                                 108            246
nets listed for the route                           244            279
nets rerouted (sign-off ``frozen``)                 342            473
==================================================  =============  ===========

The route took 56 minutes on three threads (806, 455, 421, 5, 2 and 0 violations over its
iterations), its antenna check found nothing, and its fill step put 145 fill cells back.

=======================  ======  ======  =====  ===
cell                     mapped  repair  spare  new
=======================  ======  ======  =====  ===
AO21x1                   5                      5
AOI21x1                  4                      4
BUFx2                    8       10             18
BUFx3                            2              2
BUFx6f                   2       2              4
INVx1                    8                      8
NAND2x1                  18                     18
NAND2x2                  2                      2
NAND3x1                  2                      2
NAND3x2                  2                      2
NOR2x1 (with clones)     55              2      53
NOR2x2                   3                      3
NOR3x1                   7                      7
NOR3x2                   4                      4
OA21x2                   3                      3
OA22x2                   29                     29
OAI21x1                  1                      1
OAI22x1                  5                      5
XNOR2x2                  11                     11
XOR2x2                   15                     15
=======================  ======  ======  =====  ===

The mapped cells are SLVT. The 32 clones keep the base's NOR2x1 in LVT, and 12 of the 14
repair buffers are LVT. The repair resized no existing cell and moved none.

Slack was read from the ECO's own extraction (``final.spef`` of ``flow/lib/final.tcl``)
with propagated clocks, one corner a session, by ``eco/layout_slack.tcl``, and the
whole-lane lines by ``flow/lib/final_timing.tcl``. The base's lines come from the same
commands on its own database and SPEF. The memories have a typical view only, so every slack figure
here is an estimate. In picoseconds:

======================================  ==============  ==============  ==============
figure                                  base (r17)      first version   this ECO
======================================  ==============  ==============  ==============
SS setup after ``zr``                   +244.7          -162.0          +75.1
SS setup, ``zr`` to the buffer          +683.2          +306.1          +494.0
SS setup into ``zr``                    +185.0          +217.4          +184.3
SS hold after ``zr``                    +38.2           +43.1           +38.2
SS worst setup                          +5.0            -162.0          +5.8
SS total negative setup slack           0               -665.0          0
SS worst hold                           +26.1           +30.0           +25.2
FF setup after ``zr``                   +563.4          +352.8          +468.7
FF hold after ``zr``                    +10.4           +12.7           +9.6
FF worst setup                          +145.9          +154.0          +146.4
FF worst hold                           +3.4            +3.6            +3.7
shift mode, SS worst setup and hold     +3493.1, +32.6  +3493.1, +32.6  +3493.1, +32.6
shift mode, FF worst setup and hold     +3561.6, +10.4  +3562.1, +10.3  +3561.7, +9.6
======================================  ==============  ==============  ==============

The worst hold after ``zr`` is on the scan chain (QN into the next flop's SI), as in the
base. The new logic only adds delay to the functional paths. No pin is over its slew or
load limit.

Equivalence and sign-off
------------------------

``signoff run -j 3 signoff/lane_rounding.toml --record`` ran every check on
``build/lane_rounding`` in 57 minutes and ended in SIGNOFF PASS, with 29 checks passed and
five not applicable. Its report is in ``build/signoff/lane_rounding``, and a copy (with the
console output as ``console.log``) in ``build/lane_rounding_signoff``.

The first run failed ``bench`` and ``gatesim``, and ``coverage``, ``mutants``, ``power``
and ``ir`` could not run, because the bench read the committed cases of the truncating
lane. In the workload, stream 0 gave ``15901432133813a4`` where the case expected
``15961432133e13a6``. With the cases of ``eco-layout-bench`` every run passes. Between
the two runs only the design file and the bench copy it names changed, and the layout, the
netlists and the patched RTL are the same files:

==============  ===================================  ===================================
check           committed cases                      cases written with the rounding
==============  ===================================  ===================================
``bench``       FAIL, 5 of 15                        PASS, 15 of 15
``gatesim``     FAIL, 2 of 22                        PASS, 22 of 22
``coverage``    ERROR, the workload run fails        PASS, lines 99.8 % (1,847 of 1,851),
                                                     branches 99.7 % (1,377 of 1,381)
``mutants``     ERROR, the workload run fails        PASS, 27 of 30 over all modules and
                                                     19 of 20 in control logic
``power``       ERROR, the workload run fails        PASS, 54.68 mW on the workload at TT
``ir``          ERROR, the workload run fails        PASS, worst static drop 2.39 mV
                                                     (0.34 %) on VDD and 1.87 mV (0.27 %)
                                                     on VSS, against 0.6 %
``record``      ERROR, no row for ``lane_rounding``  N/A, 14 figures written to the record
==============  ===================================  ===================================

Of the power, 44.97 mW is the memories' and 2.24 mW the clock's, and the memories have a
typical view only, so power and IR drop are estimates. The four surviving mutants are in
``lane_estimate_control``, the issue valid of ``lane.sv``, a clock gate and the range
check of ``lane_core_settings``, and none of them is in the rounding logic. Among the
bench's cases only ``fullscale`` drives ``z`` onto its rails (``eco/bench.sh rounding``
counts 3,284, 244, 4,065 and 155 saturations in it).

The record run wrote 14 rows for ``lane_rounding`` to the run record and compared none of
them. ``signoff run signoff/lane_rounding.toml --only size,placement,record`` then found
its four figures (``synth_cells`` and the die, core and cell areas) within 2 % of
those rows. The other checks are the same as in the first run:

=================================================  ================================================
check                                              result
=================================================  ================================================
``equiv``                                          PASS, 6 of 6. 141 outputs, 4,475 registers and
                                                   695 macro inputs proved equal to the patched
                                                   lane synthesized by the committed flow (46,805
                                                   cells), with ``scan_en`` and ``test_mode`` at 0
``rtl``                                            PASS, 7 of 7. 439 of 14,334 compare points
                                                   (correlator ``ii_high``, as in the lane's own)
                                                   rest on 64 random runs of 20,000 cycles
``frozen``                                         PASS, 8 of 8. 442 changes allowed, 196 cells
                                                   added, none removed, resized or moved, 473 nets
                                                   rerouted
``slack``                                          PASS, 36 of 36. Worst setup +5.8 ps (SS), worst
                                                   hold +3.7 ps (FF)
``electrical``, ``parasitics``, ``corners``,       PASS
``clocks``, ``sdc``, ``constrained``,
``exceptions``
``placement``, ``grid``, ``macros``,               PASS. The DRC deck ran on 51 of the die's 252
``routing``, ``lvs``, ``drc``                      windows
``lock``, ``design``, ``size``, ``structure``,     PASS
``crossings``, ``goals``
``antenna``, ``rebuilt``, ``levels``, ``faults``   N/A
=================================================  ================================================

The 442 changes are the 196 new cells, the two spares and the 244 cells whose inputs moved
(116 correlator gates and the 128 correlation buffer flops). ``frozen.except`` names them,
the new cells and nets by ``eco_rounding_*``. The 81 existing nets whose pins changed (the
38 QN nets and three buffered branches of them, the outputs of the 32 shared gates, seven
``zr`` nets and one tie net of the spares) are the nets of those cells and are not named,
since the check refuses a name that matches no change.

Still open
----------

* The new rows of the run record are not committed yet.
* The pending list's row for ``lane_rounding`` still describes the first version. Nothing
  of ``lane_rounding`` fails now, so the row has to go.
* The sign-off's bench is the copy that ``eco-layout-bench`` makes of ``tb/chest_tb.sv``.
  A later change to the testbench reaches it only when that target runs again.
* The sign-off runs the eleven tests of the base bench. The ``rounding`` test, which
  reaches both rails of I and Q, runs in ``eco/bench.sh rounding`` only.
* The route took 56 minutes on three threads for 279 listed nets, because each router
  iteration sweeps the whole die.

Convergence flag change
=======================

The register map, the threshold's scale and the flag's behaviour are specified in the
interface description (Register map, Convergence flag). The patch adds to the lane:

* ``CONV_THR`` (0x3E) in the ring node, on the staging registers' clock gate, reset to 0x40,
  and read through the slot that the base kept decoded (``reserved_select`` and
  ``reserved_data``).
* a two-flop synchronizer per threshold bit into the core (``u_threshold_sync``).
* in the datapath, ``final_pass``, set by the last refinement's flush tokens at ``zr`` and
  cleared when a resource starts, and the sticky ``convergence_flag``. The comparison
  ``|phi| > T`` folds the sign into a carry-in, so it needs no negation: one 8-bit adder,
  15 XORs and an OR of the upper bits, behind the correction that already feeds the phase
  update.
* the flag's synchronizer into the ring domain (``u_settings/u_flag_sync``), and a
  four-phase handshake for the clear (``handshake_request`` in the ring node,
  ``handshake_answer`` in the core), all from ``rtl/common``.

That is 34 new flops, all ordinary flops on ``clk`` or ``ring_clk`` (the threshold on the
existing staging clock gate), and no new clock gate. A first version set ``final_pass``
from the correlator's ``product_last_pass``. The RTL pair check showed that this revived
``stage_last_pass``, three flops that feed only the turnaround assertion and so are swept
from the frozen netlist. The flush token's own flags at ``zr`` are live in the base, so the
patch uses them.

Checks
======

=========================  ==============================================  ========================
script                     what must hold                                  bad input
=========================  ==============================================  ========================
``apply.sh``               patches apply exactly and stay in               ``--bad-input`` (target
                           ``rtl/lane/``                                   moved to ``rtl/chest``),
                                                                           ``--bad-context``
``model/test_model.py``    rounded lane bit-exact with the loop            ``--bad-revisions``
                           reference on four one-rail resources, every
                           rail reached, magnitudes and "strictly
                           greater" of the flag
``rounding_check.sh``      the patched function equals                     ``--bad-input``, the
                           ``sat16((zr >>> 1) + zr[0])`` for all 2^19      base truncation
                           values of ``zr``
``bench.sh``               the top-level testbench passes every test of    ``--bad-input``, the
                           the revision (below), and the ``rounding``      base RTL, and
                           case reaches both rails of I and Q and halves   ``--mutant NAME``
                           of both signs, with ``z`` as defined
``equivalence.sh``         the revision differs from the RTL it is         ``--bad-input``, the
                           patched onto exactly at the allowed points,     reference against itself
                           adds only the listed registers, and its         (and the netlist against
                           synthesized lane equals its RTL in functional   the reference RTL),
                           mode (``dprove`` on a Yosys miter)
                                                                           ``--bad-variant``
=========================  ==============================================  ========================

Every bad input must make its script exit with status 1 (``make eco-bad-inputs``).

``bench.sh REVISION`` runs the revision's own tests and the eleven tests of the base bench.
The cases of the base tests are written again by the model with ``--rounding`` for the
rounded revisions, and the committed ones serve ``flag_base``. Two cases were added to
``tests/cases``, both written by ``model/make_cases.py`` with the rounding:

* ``rounding``: per stream a flat channel at 0, 180, 90 or -90 degrees near full scale,
  which drives z to +32767 on I, -32768 on I, +32767 on Q and -32768 on Q, then a
  full-scale multipath resource. The bench binds ``rounding_monitor.sv`` into each lane's
  datapath, where it checks ``z`` against its definition and counts rails and halves.
* ``flag``: six steps of one resource per stream on one settings set, with ``flag.hex``
  giving each step's threshold, whether the flag is cleared first, and the flag expected
  after it. The steps cover a threshold at the second largest correction so that only the
  stream's own symbol (0 to 3) exceeds, a threshold equal to the largest correction (not
  set), one below it (set), 255 on a converged and on a weak resource, 0 on a silent
  resource (all corrections zero) and on a converged one, and two steps without a clear.
  The testbench's ``flag`` test then checks a read right after each clear, a core reset
  (flag cleared, ``CONV_THR`` kept), the flag after it, and a ring reset (``CONV_THR`` back
  to 0x40, flag kept).

The testbench takes ``+test=rounding`` and ``+test=flag``, and ``+convergence`` makes the
``registers`` test expect ``CONV_THR`` at 0x3E. Without them it runs as before.

Results
=======

Run on commits 5da58b3 and a768a67, which have the same RTL, testbench and synthesis
scripts, with ``JOBS=1`` (Verilator with one make job). Every figure below
comes from the command in its row, and the logs are in ``build/eco_rtl``.

=============================================  =================================================
command                                        result
=============================================  =================================================
``eco/apply.sh REVISION build/eco_rtl/REV``    all three revisions apply exactly
``eco/apply.sh --bad-input flag``,             refused (target ``a/rtl/chest/lane.sv``), and
``--bad-context flag_base``                    refused (hunk 1 of ``lane.sv`` failed), status 1
``python3 model/test_model.py``                34 passed. With ``--bad-revisions`` 6 fail
``python3 model/make_cases.py --check``        every case current, the six base cases unchanged
``eco/rounding_check.sh``                      524,288 of 524,288 values. The bad input fails
                                               458,747
``eco/bench.sh base``                          the eleven base tests pass on the frozen RTL
                                               with the changed testbench
``eco/bench.sh rounding``                      12 of 12 pass. The ``rounding`` case gives
                                               768, 994, 635 and 1,229 saturations (I high, I
                                               low, Q high, Q low), 2,911 positive and 4,119
                                               negative halves, and no z against its
                                               definition (the model counts the same rails)
``eco/bench.sh flag``                          13 of 13 pass
``eco/bench.sh flag_base``                     12 of 12 pass
``eco/bench.sh --bad-input REVISION``          the base RTL fails ``rounding`` (41 beat and slot
                                               errors, 8,450 wrong z) and ``flag`` (``CONV_THR``
                                               reads 0x00 for 0x40), status 1 for all three
``eco/bench.sh --mutant NAME``                 caught: ``half_away`` (3,017 wrong z, 31 beat
                                               and slot errors), ``greater_equal``,
                                               ``every_pass``, ``not_sticky``,
                                               ``no_clear``. Survives: ``no_mask``
``eco/equivalence.sh --rtl-only rounding``     32 of 9,540 points unproven, all in z, no
                                               register added
``eco/equivalence.sh --rtl-only flag``         8 of 9,548 unproven, all ``reserved_data``,
                                               13 registers (34 flops) added, none removed
``eco/equivalence.sh --rtl-only flag_base``    8 of 9,516 unproven, the same 13 registers, and
                                               ``rounding.patch`` on top gives the ``flag`` tree
``eco/equivalence.sh --bad-input --rtl-only``  0 points unproven, refused for all three. The
and ``--bad-variant --rtl-only flag_base``     bad variant differs from the rounding tree
=============================================  =================================================

The registers that the flag adds are ``u_settings/conv_thr`` (8), ``u_threshold_sync``
(2 x 8), ``u_settings/u_clear`` (request and its acknowledge synchronizer, 3),
``u_clear`` in the core (acknowledge and request synchronizer, 3),
``u_settings/u_flag_sync`` (2), ``u_datapath/final_pass`` and
``u_datapath/convergence_flag``.

``no_mask`` reads the flag without hiding it during the clear. It survives because the
cleared flag reaches the ring side 3 ring_clk cycles after the write, and the next frame
reads it after 4. The mask covers a synchronizer that resolves one cycle late, which the
simulation does not model.

Size of the flag
----------------

The committed flow synthesized both rounded lanes in ``build/eco_rtl/synth``
(``make synth LEVEL=lane THREADS=1``):

======================  ==========  ==========  ======
block                   rounding    flag        change
======================  ==========  ==========  ======
flops                   4,475       4,509       +34
logic cells             43,218      43,499      +281
``u_settings``          1,169       1,260       +91
``u_datapath``          34,525      34,705      +180
``u_threshold_sync``    \           32          +32
``u_clear``             \           8           +8
other blocks            \           \           -19
======================  ==========  ==========  ======

The datapath moves by more than its new logic, since it is synthesized again. The
comparator, ``final_pass`` and the flag mapped alone by the lane's ABC script come to 38
cells, so an incremental change needs about 91 + 32 + 8 + 38 = 169 cells per lane. That
is an estimate until the ECO script has placed it.

Open items
==========

The netlist part of ``equivalence.sh`` does not pass, for either revision. Its first
version wrote the RTL and the netlist as two AIGER files for ABC's ``dsec``, which pairs
inputs and outputs by position. The two files list them in different orders (output 145
is ``u_datapath/u_removal/u_gate/u_icg/SE`` on the RTL side and
``u_settings/u_status_gate/u_icg/SE`` on the netlist side), so that check compared
unrelated signals, and its "NOT EQUIVALENT after simulation" said nothing about the
rounding. The script now builds one miter in Yosys, which pairs ports by name, and proves
it with ``dprove``. On the ``flag`` revision's lane, synthesized by the committed flow:

=========================================================  =================================
run                                                        result
=========================================================  =================================
``yosys sat -seq 4`` on the miter, every input free        differs at step 4, on the enable
                                                           of ``u_settings/u_status_gate``,
                                                           with ``test_mode`` = 1 and
                                                           ``rst_n`` pulsed for one cycle
same, ``-seq 8`` with ``test_mode`` = 0                    no difference
same, ``-seq 8`` with ``test_mode`` = ``scan_en`` = 0      no difference
ABC ``&sim -F 400 -W 64``, both held at 0                  no difference in 400 frames
ABC ``dprove -T 1500``, both held at 0                     undecided, stopped after 1,800 s
=========================================================  =================================

The script holds ``scan_en`` and ``test_mode`` at zero, as the sign-off's own comparison
does. The difference in test mode, where each synchronizer's reset output follows
``rst_n`` directly, has not been traced further. The netlist part's bad input (the netlist
against the reference RTL) was not run to an answer, so it is not shown that this part
can fail on a real difference. The rounding revision's netlist was synthesized but not
run through the new miter.

Also open:

* The flag's sign-off configuration needs three more crossings: ``u_settings.conv_thr``
  into ``u_threshold_sync``, ``u_datapath.convergence_flag`` into
  ``u_settings.u_flag_sync``, and the clear handshake (``u_settings.u_clear.req`` and
  ``u_clear.ack``), all with the synchronizer scheme. Each ``conv_thr`` bit is
  synchronized on its own, which is safe only because software clears the flag after a
  change, as the interface description requires.
* ``trial.sh`` applies its patch with the default fuzz of ``patch``. ``apply.sh`` would
  refuse such a patch.
* No layout was done for the flag. The cell figures above are from synthesis.
