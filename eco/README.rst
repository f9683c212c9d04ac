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
