=============
Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and who
saw only the requirements and the plan. They worked concrete cases through it and
reported only faults that they could show. A second reading of the plan and the
requirements later found six more cases (DR-13 to DR-18), the first synthesis one
more (DR-19) and the four-state power-up run another (DR-20). Each row gives the failing
case, its severity, the fix now in the specification and the test or run that covers
it. A row stays open until that test or run exists and passes.

.. list-table::
   :header-rows: 1
   :widths: 6 30 6 30 20 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - DR-1
     - The last pass makes H(k) in subcarrier order, but estimate word 0 needs bins 0,
       256, 512 and 768, and the macro has no write mask, so each write of word 0
       overwrote the last.
     - serious
     - Bins below 256 are written as whole words, later bins merged by
       read-modify-write, and the last pass waits until the previous estimate is sent.
     - Bench runs ``short`` (1, 2 and 4 symbols, a full resource followed by a shorter
       one on the same stream, so stale bins must read zero) and ``workload``.
     - closed
   * - DR-2
     - The denoiser took port windows from its own node long after the lane took the
       root and shift, so a resource could be windowed with the next UE's settings.
       Two writes in one resource cancelled their toggles, and a write during an open
       request could be taken half old and half new.
     - serious
     - All of a stream's settings live in its lane node as staging registers, an
       apply register and a holding set that is frozen while the core takes it. The
       denoiser's part travels in the header beat with its resource.
     - Bench runs ``workload`` (alternating UEs per resource) and ``settings`` (two
       applies in one resource, an apply in each ring cycle around a resource start).
     - closed
   * - DR-3
     - About six beats are in flight when ``eg_tready`` falls, and a two-entry skid
       buffer holds one, so beats were lost.
     - serious
     - A 16-entry egress FIFO with credits back to the unload. The depth is derived in
       the specification (Egress).
     - Bench run ``stalls`` (random ``eg_tready`` with single-cycle drops, per-stream
       scoreboards of every beat, order, TUSER and ``eg_tlast``).
     - closed
   * - DR-4
     - One ZC root per stream is wrong under group or sequence hopping, which leaves a
       residual chirp on symbols 1 to 3.
     - serious
     - A root per symbol in the lane node and four ZC accumulator states stepped in
       the symbol rotation.
     - Model cases with four different roots per resource; bench run ``workload``.
     - closed
   * - DR-5
     - The rounding change could not be built on the frozen lane, since synthesis
       deletes the round bit and the bits saturation needs, and the stage after the
       truncation has no slack. The reserved flag slot would merge into the default
       read.
     - serious
     - The derotated product is registered with its round bit and two guard bits
       under a keep attribute and truncated after that register. The stage after it is
       planned with 220 ps of slack, the multiplier stage with 40 ps, the turnaround at
       21 cycles, and the reserved ring decode is kept.
     - Check of the synthesized lane for the kept nets and slot, and a trial of the
       rounding patch on the placed lane (cell count, SS slack, equivalence). The trial
       (eco/README.rst) gave 135 cells for the rounding point and +86.8 ps after
       ``zr`` at SS, and the base and patched RTL differ only at the rounded value.
       The patched netlist has not been proved equal to the patched RTL.
     - open
   * - DR-6
     - A reset of one domain left the core's settings stale, because nothing re-sent
       them with request and acknowledge equal.
     - serious
     - A four-phase handshake, which needs no help from either reset, and a fresh
       request by the core after its own reset before it accepts an RE.
     - Bench runs ``core_reset``, ``ring_reset`` and ``reset_min``.
     - closed
   * - DR-7
     - A synchronously reset ``ingN_ready`` was still 1 at the edge where the reset
       arrived, so the neighbour counted an RE that was dropped, and the lane
       misaligned every later resource.
     - serious
     - Handshake outputs are cleared by the early reset, one cycle before the logic
       behind them, and a resource whose symbol count or lengths disagree with its
       settings is dropped through its last RE. See also DR-17 and DR-18.
     - Bench run ``core_reset`` (no handshake completes from the edge where the reset
       is seen, the next whole resource checked against the model).
     - closed
   * - DR-8
     - Registers behind a closed clock gate missed their synchronous reset and stayed
       unknown after power-up.
     - serious
     - The clock-gate wrapper opens its gate while its domain is in reset. The minimum
       reset lengths cover it.
     - The four-state simulation from all X (``scripts/four_state.sh``): 1,526
       register ranges known after reset in both reset orders, and a gate without its
       reset enable leaves 898 of them unknown.
     - closed
   * - DR-9
     - The lane's centre was about 77% dense after synthesis and over 90% after scan
       and repair while the lane's average read 45%.
     - serious
     - Region area budgets, 6 um port channels, the centre held at or under 50% after
       synthesis, and the lane widened where its netlist needs it. The regions are
       guides, since exclusive fences placed far worse (run r02).
     - The floorplan script's density per region after global placement, with
       global-route overflow.
     - closed
   * - DR-10
     - The top's IR share failed at a 50 um bump pitch (about 4.7% point-fed over the
       denoiser against 2.2%).
     - serious
     - Bumps 40 um apart per rail, each modelled as feed points under a 16 um pad, the
       widest M8 and M9 straps over the partitions, and a split of 0.6% per partition
       and 2.4% at the top.
     - ``signoff`` ir at the top's first gridded floorplan.
     - open
   * - DR-11
     - The utilization in the plan differed from the figure ``signoff`` prints, which
       counts macros.
     - minor
     - Utilization is defined over the area left after macros and their halos, and the
       floorplan script prints both figures.
     - The floorplan check's figures beside ``signoff``'s on the lane: 46.5% of the
       free rows at placement (r09) against ``signoff``'s 63.0% with macros on the
       routed lane (r10).
     - closed
   * - DR-12
     - The lane rate had nothing to choose between, since no rate between 0.5 and 1
       saves hardware and only 1 meets the throughput.
     - minor
     - ``LANE_RATE`` (REs per 100 cycles) takes 100 or 50 and is set to 100. The first
       synthesis records both cell counts.
     - Synthesis at both values, and the bench figure ``resource_cycles``.
     - closed
   * - DR-13
     - Two ports on one comb half the cyclic-shift range apart: the lane removes only
       the reference shift, so port 1's estimate kept its ramp and a flat channel of
       1000 left as 1000, -1000, 1000 and so on.
     - serious
     - Each port's cyclic shift relative to the reference travels in the header beat,
       and the denoiser removes that ramp as it unloads the port (exact 12-entry table).
       The block exponent is taken from the largest ``|I| + |Q|``, which bounds every
       rotated component.
     - Model cases with port offsets 0, 3 and 6; bench runs ``workload`` and ``short``.
     - closed
   * - DR-14
     - The denoiser served the streams in a fixed turn, so one lane that dropped its
       resources stalled all four streams.
     - serious
     - Each lane raises ``est_avail`` while it holds an estimate, and the denoiser
       grants round-robin among the lanes that raise it.
     - Bench run ``mismatch`` (one stream drops every resource, the others go on).
     - closed
   * - DR-15
     - With the next resource waiting, lane 3's last pass overwrote its estimate about
       2,600 cycles before the denoiser read it, and its taken settings were replaced at
       the start of the next capture.
     - serious
     - The last pass waits until the previous estimate has been sent, and the
       denoiser's settings are copied into a header register when the estimate
       completes.
     - Bench run ``workload`` (alternating settings, all four streams loaded).
     - closed
   * - DR-16
     - With one symbol the last pass made an H(k) every cycle, but each merge needs two
       macro cycles, so about half the merges were lost.
     - serious
     - With one symbol the last pass issues one subcarrier every two cycles.
     - Bench run ``short`` (1-symbol resources at full length).
     - closed
   * - DR-17
     - The asynchronously asserting reset dropped ``eg_tvalid``, ``ingN_ready`` and
       ``ring_out_valid`` inside the neighbours' setup windows.
     - serious
     - Reset assertion is synchronized too, and handshake outputs are cleared by the
       early reset on a clock edge, one cycle before the logic behind them.
     - Bench runs ``core_reset`` and ``reset_min`` (outputs change only at clock edges).
     - closed
   * - DR-18
     - Discarding REs through the next ``ingN_last`` after a core reset threw away the
       first whole resource after power-up, and could pair different resources across
       streams.
     - serious
     - Capture starts at the first RE after reset, and a partial resource is dropped by
       the length check at its last RE.
     - Bench run ``core_reset`` (the first whole resource after release is estimated).
     - closed
   * - DR-19
     - The first synthesis gave 38,198 logic cells for the lane and 34,336 for the
       denoiser against 23,000 and 21,000 planned. At 45% and 47% in 104 um tall
       partitions the lane is 198 um wide and the denoiser 151 um, so the strip is
       about 992 x 119 um (8.3:1) against about 6:1.
     - serious
     - Proposed: partitions about 130 um tall (lane about 170 um, denoiser about
       138 um wide, strip about 868 x 145 um, 6.0:1), with the bands above and below
       the macros widened. This changes the plan and waits for its own review.
     - The floorplan check on the resized partitions, and the top's outline. The
       top as placed in r13 is 1040.58 x 138.78 um (7.5:1), and 1048.6 x 138.8 um at
       the target utilizations.
     - open
   * - DR-20
     - Both resets asserted in the same cycle from power-up and released at the first
       minimum lengths (8 clk, 4 ring_clk). The ring side clears its acknowledge only
       after its synchronized reset assertion, up to 40 ns after ``ring_rst_n`` falls,
       while the core left reset after about 8 ns and sampled an acknowledge that had
       no reset value yet. In the four-state run 51 register ranges and ``ingN_ready``
       stayed X, and in silicon the core could take an uncleared holding set.
     - serious
     - The core reset's minimum is 48 clk cycles (45.2 ns), which outlasts the ring
       side's clearing and the two clk cycles for it to cross.
     - Four-state runs in both orders (``scripts/four_state.sh --order together`` and
       ``--order aligned``) and bench run ``reset_min`` at the new minimum.
     - closed
