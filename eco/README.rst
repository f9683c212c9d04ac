====================
Lane rounding change
====================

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

Applying the patch
==================

The committed RTL is never patched. ``eco/trial.sh`` builds a copy of the last commit's
``Makefile``, ``flow/``, ``constraints/`` and ``rtl/`` in ``build/eco_trial/tree`` (with
``--checkout``, of the checkout as it stands), applies the patch there with
``patch -p1``, and runs the normal flow in that copy::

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
=============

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

Checks
======

==========================  ===============================================  ======================
script                      what must hold                                   bad input
==========================  ===============================================  ======================
``rounding_check.sh``       the patched function equals                      ``--bad-input``, the
                            ``sat16((zr >>> 1) + zr[0])`` for all 2^19       base truncation
                            values of ``zr``
``equivalence.sh``          the base and patched RTL differ exactly at the   ``--bad-input``, the
                            32 bits of ``z`` entering the correlator         base against itself
                            (Yosys ``equiv_struct`` and ``equiv_simple``),
                            and the patched synthesized netlist equals the
                            patched RTL (ABC ``dsec`` on AIGER)
``bench.sh``                the top-level testbench passes on the patched    ``--bad-input``, the
                            RTL with a case written by the model with        base RTL
                            ``--rounding`` (``short`` by default)
==========================  ===============================================  ======================

Each bad input must make its script exit non-zero. ``bench.sh`` builds the testbench with
Verilator and takes the clock gate and memories from ``bench_models.sv``, whose memories
replace the written word where the kit's model ORs it in.

The netlist check does not pass yet. ``dsec`` reports the two networks as not equivalent
after about ten minutes, while 400 cycles of random simulation of the same miter
(``&sim -F 400 -W 64``) show no difference, and the cause has not been found. The
suspects are the way the clock gates and the state before reset are abstracted, rather
than the rounding logic, which the RTL pair check confines to ``z``.
