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
computes the patched ``round_saturate``, and leaves a placed database and a list of nets
for the flow's own incremental route (``flow/lib/incremental_route.sh``). The flow's final
stage (``flow/lib/final.tcl``) then writes the netlist, DEF, database and SPEF::

   make -f eco/rules.mk eco-layout-rounding

The target reads ``build/lane/final.odb`` and writes everything to ``build/lane_rounding``.
``ECO_LAYOUT_BASE`` names another base and ``ECO_LAYOUT_DIR`` another folder. It also
streams the GDS, times both modes at SS and FF from its own extraction
(``flow/lib/final_timing.tcl`` and ``eco/layout_slack.tcl``), and synthesizes the patched
lane with the committed flow in a tree of its own. That netlist and the design file
written by ``eco/layout_design.py`` (the lane's, with the patched sources) are what the
sign-off configuration ``signoff/lane_rounding.toml`` compares the layout with.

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
``eco/apply.sh rounding`` writes, as ``rounding_cells.tcl`` does, with the lane's ABC
script, dont_use list and LVT cells. Its inputs are the QN nets, and each output is one bit
of ``z`` in the polarity that its loads read. Each mapped cell is then placed at the mean of
the pins it connects. An unused spare of the same master within 15 um takes a cell, nearest
pairs first, and keeps its place and dont_touch. The other cells are new and are legalized
by ``detailed_placement`` with every other cell locked. Fill is taken out around the new
cells and put back wherever no new cell landed. The nets whose pins changed, the new nets
and the nets of new cells are listed for the route.

Results
-------

The base was a copy of the routed lane of the run before the current rebuild, equal to
``build/lane/final.odb`` at the time (by ``cmp``). The stage commands were first run one by
one into ``build/lane_rounding``. The make target, run on the same copy as below, then gave
the same netlist and DEF byte for byte and the same timing, and its GDS was copied to
``build/lane_rounding``::

   make -f eco/rules.mk eco-layout-rounding ECO_LAYOUT_DIR=build/lane_rounding_dev/make \
     ECO_LAYOUT_BASE=build/lane_rounding_dev/base/final.odb

The counts come from ``reports/eco_rounding.txt`` and the script's log.

==================================================  ======
figure                                              count
==================================================  ======
load pins of ``z`` moved onto the new logic         244
load pins left on ``zr`` (scan chain, hold mux)     32
cells mapped from the function                      125
gates cloned for the correlation buffer             32
spare cells used, connections only                  63
new cells, legalized beside the path                94
largest legalizing move                             1.9 um
fill cells given up                                 108
nets listed for the route                           244
nets rerouted (sign-off ``frozen``)                 342
==================================================  ======

The 342 rerouted nets include neighbours that the router moved. The route took 68 minutes
on two threads (755, 216, 189, 3 and 0 violations over its iterations), since every
iteration sweeps the whole die, and its antenna check found nothing. Its fill step put 70
fill cells back.

=======================  ======  =====  ===
cell                     mapped  spare  new
=======================  ======  =====  ===
AND2x2                   4       2      2
AND3x1                   6       6      0
AO21x1                   7       7      0
AOI21x1                  11      0      11
BUFx2                    7       6      1
INVx1                    3       2      1
NAND2x1                  10      8      2
NOR2x1 (with clones)     44      6      38
NOR3x1                   2       0      2
OA21x2                   14      4      10
OAI21x1                  6       4      2
OR2x2                    7       4      3
OR3x1                    11      0      11
OR4x1                    6       0      6
OR5x1                    2       0      2
XNOR2x2                  9       6      3
XOR2x2                   8       8      0
=======================  ======  =====  ===

The mapping uses no AND4 and no AO32, so those spares stay free. With the QN nets as
inputs ABC builds the saturation test from OR gates, of which the cluster has none.

Slack was read from the ECO's own extraction (``final.spef`` of ``flow/lib/final.tcl``),
with propagated clocks, one corner a session, by
``BUILD_DIR=DIR CORNER=SS openroad -exit eco/layout_slack.tcl`` on the base copy and on
``build/lane_rounding``. The whole-lane lines come from ``flow/lib/final_timing.tcl``.
In picoseconds:

======================================  ========  ================
figure                                  base      ECO
======================================  ========  ================
SS setup after ``zr``                   +246.2    -162.0
SS setup, ``zr`` to the buffer          +678.6    +306.1
SS setup into ``zr``                    +215.8    +217.4
SS hold after ``zr``                    +39.6     +43.1
SS worst setup                          +3.8      -162.0
SS total negative setup slack           0         -665.0
SS worst hold                           +29.8     +30.0
FF setup after ``zr``                   +563.7    +352.8
FF hold after ``zr``                    +11.5     +12.7
FF worst setup                          +153.5    +154.0
FF worst hold                           +3.6      +3.6
shift mode, SS worst setup and hold     \         +3493.1, +32.6
shift mode, FF worst setup and hold     \         +3562.1, +10.3
======================================  ========  ================

The ECO misses setup at SS. On the worst path (``zr_i[0]`` to ``u_correlator/sum_i[17]``)
the rounding logic takes 387 ps from the flop's QN to the first correlator gate (OR5, BUF,
OR4, NOR3, OA21, two BUFs and an AOI21), and QN itself now takes 104 ps with seven loads.
The base has 246 ps there. ABC rated the mapped logic at 322 ps with ideal wires, and at
261 ps with a tighter delay target, so the target alone cannot close it. The trial's
160 ps came from a lane synthesized again, where ABC merged the rounding into the
correlator's adders.

Equivalence and sign-off
------------------------

Every run read ``build/lane_rounding`` and took the base copy as the start of ``frozen``
(``-D base=build/lane_rounding_dev/base/final.odb``), with ``-j 2``. The first two runs
ended in SIGNOFF FAIL on ``frozen``, and the other two in SIGNOFF PARTIAL, which is what a
run with ``--only`` gives when all it ran passed.

===================================================  ============================================
``signoff run signoff/lane_rounding.toml ...``       result
===================================================  ============================================
``--only frozen,equiv``, before ``frozen.except``    equiv PASS, 6 of 6. 141 outputs, 4,475
was filled in                                        registers (next state, clock, reset and
                                                     set) and 695 macro inputs are proved
                                                     equal to the patched lane synthesized by
                                                     the committed flow (46,805 cells), with
                                                     ``scan_en`` and ``test_mode`` at 0.
                                                     frozen FAIL in netlist only, 401 changes
``--only frozen``, with the existing nets also       frozen FAIL, 87 names that match no change
listed                                               (the check names cells only)
``--only rtl,structure``                             rtl PASS, 7 of 7. 141 outputs, 695 macro
                                                     inputs and the clocks and resets of 4,474
                                                     registers proved equal to the patched
                                                     RTL, and 4,112 of 4,550 next states. The
                                                     other 438 compare points (correlator
                                                     ``ii_high``, as in the lane's own) rest on 64
                                                     random runs of 20,000 cycles, with no
                                                     difference. structure PASS, 6 of 6
``--only frozen``, as committed                      frozen PASS, 8 of 8. Ports, netlist,
                                                     clock tree, placement, pins, pin order and
                                                     outline unchanged, 401 changes allowed,
                                                     94 cells added, none removed, resized or
                                                     moved, 342 nets rerouted
===================================================  ============================================

The 401 changes are the 94 new cells, the 63 spares and the 244 cells whose inputs moved
(116 correlator gates and the 128 correlation buffer flops). ``frozen.except`` names them,
the new cells and nets by ``eco_rounding_*``. The 87 existing nets whose pins changed (the
QN nets, seven ``zr`` nets, the seven tie nets of the cluster, and the nets of the shared
gates and hold buffers) are the nets of those cells and are not named, since the check
refuses a name that matches no change.

Still open
----------

* Setup at SS is missed by 162 ps after ``zr`` (665 ps in total). Swapping the 94 new cells
  to SLVT in a scratch session on the routed result gave -127 ps, so Vt alone does not
  close it.
  The rounding has to be mapped together with the correlator's sum and buffer cones, as in
  the trial, which is a larger ECO than this one.
* The names in ``frozen.except`` come from the base netlist. The rebuilt lane needs a new
  run and a new list.
* Not run on this result: the function group (the sign-off's bench reads the committed
  cases, which truncate, so it cannot pass on the rounded RTL), timing, layout, the decks
  and the lock.
* The route took 68 minutes on two threads for 244 nets, because each router iteration
  sweeps the whole die. Holding the untouched nets as special wires in a scratch session
  would bound it, which ``flow/lib/incremental_route.tcl`` does not do.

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
