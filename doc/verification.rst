============
Verification
============

The block is tested at the top by one testbench, tb/chest_tb.sv. It drives the four
ingress streams from cases that the reference model writes (tests/cases), takes every
egress beat from the AXI4-Stream and compares it with the model's estimate, and reads the
ring registers back. The lane and the denoiser are tested where they stand, through the
top, as ``chest_tb.dut.u_lane0`` to ``u_lane3`` and ``chest_tb.dut.u_denoiser``. The same
eleven runs are listed in each level's design file, and ``signoff`` runs them for its
bench, coverage, gate-level and mutant checks.

Runs
====

===============================  ===========  =============================================
run                              case         what it adds
===============================  ===========  =============================================
``+test=workload``               workload     the busy-hour load at full rate, with the
                                              cycle count of one resource on four streams
``+test=stalls +seed=3``         stalls       ingress gaps, egress back-pressure and a long
                                              stall with status reads
``+test=settings +seed=5``       workload     settings changed over the ring between
                                              resources, and out-of-range sets dropped
``+test=short``                  short        one-symbol and short resources, one channel
                                              at one to four symbols (the averaging gain),
                                              then the range trials and the served-count
                                              train (below)
``+test=fullscale``              fullscale    inputs at and over full scale, so the inputs
                                              clip and the transforms saturate
``+test=lowsnr``                 lowsnr       resources at 0 dB SNR
``+test=mismatch``               mismatch     resources whose symbol count or sequence
                                              length disagrees with their set
``+test=core_reset +seed=7``     workload     a core reset in the middle of traffic
``+test=ring_reset +seed=11``    workload     a ring reset in the middle of traffic
``+test=reset_min +seed=13``     workload     resets at their minimum lengths
``+test=registers``              none         every ring register, its access and reset
                                              value, frames around a ring reset's release
                                              and an early estimate grant (below)
===============================  ===========  =============================================

The flagged lane adds ``+test=flag +seed=17`` and the rounded lane the ``rounding`` case
(eco/README.rst).

Averaging gain, ring release and early grant
--------------------------------------------

These checks were added with the fixes of 2798bfd, and each failed on the RTL before it.
In the short case, stream n carries one more resource at ``NUM_SYM`` = n + 1, with one
channel and one noise draw for all four, and each stream's egress energy with the block
exponent taken out must lie within 1% of the four-symbol stream's. The registers run then
sends one frame with its first byte at each of the 1st to 8th ring_clk edges after
``ring_rst_n`` rises, to the top node, lane 0, the denoiser and lane 3. ``ring_out`` may
carry only whole frames, and a read-back must show the write exactly when the frame came
back. Last, a lane instance of the bench's own (``solo``, clocked only in this part) gets
``est_grant`` high in every cycle in which ``est_avail`` is low. ``est_avail`` must then
stay high for 40 cycles with no beat, and a one-cycle grant must bring the 257 beats. The
separate runs ``+test=ring_release`` and ``+test=early_grant`` do the last two alone.

Range trials and the served-count train
---------------------------------------

After the short case's own traffic, each lane gets a resource of the case under a set
whose ``NUM_SYM`` is out of range (0, 5 and 6), chosen so that after the lane's decrement
the count equals the resource's own symbol count. The lane must drop each of them, and
the ten other out-of-range sets, with nothing on egress, and ``DROP_COUNT`` must read 27.
A valid set then brings the lane back. Stream 3 then gets 64 more copies of its shortest
resource, which takes ``SERVED3`` to 71 and so sets bit 6 of that count, and every status
register is read and compared.

Mutants
=======

``signoff`` draws 30 mutants over all modules and 20 in control logic at each level. The
last full runs before the range trials (r19 and r20) left 16 survivors. We read each one
against the RTL, and two could be seen at the ports with a short test. The short run above
now catches both, which was shown on hand-mutated copies of the RTL (the bench fails on
the copy and passes on the RTL). The other fourteen change no port in RTL simulation, or
change only a status sample whose phase the bench cannot set.

==========  ================================================  ==============================
level       survivor                                          result
==========  ================================================  ==============================
lane        lane_core_settings.sv:100, ``NUM_SYM`` term of    caught by ``short``: lane 0
            ``in_range`` stuck at 1                           sends an estimate for NUM_SYM 0
chest       denoiser_node.sv:37, served count bit 30 (bit 6   caught by ``short``: SERVED3
            of stream 3) held at 0                            reads 0x07 for 0x47
lane        lane_estimate_control.sv:108, ``streaming`` set   survives: the extra estimate
            by reset                                          after a reset is never granted,
                                                              and the later start of the last
                                                              pass is not timed by the bench
lane        lane.sv:227, ``issue_valid`` stuck at 1 in the    equivalent: outside the issue
            read of symbol 2                                  state the index is odd, so the
                                                              read never matches
lane        clock_gate.sv:10, clock inverted at               equivalent in RTL: the step is
            ``u_sequence.g_step[4]``                          loaded half a cycle early from
                                                              a steady value
chest       denoiser_kernel.sv:25, bit 7 in the saturation    equivalent: the compare reads
            compare                                           only bits 17 to 15
chest       denoiser_scheduler.sv:234, ``!drained`` lost      survives: busy falls up to 8
            from busy                                         cycles early, and the status
                                                              snapshot's phase is not set by
                                                              the bench
chest       denoiser_twiddle.sv:91, ``table_quadrant[0]``     equivalent: operand 1's phase
            never loaded                                      stays below a quarter turn
chest       handshake_answer.sv:21, capture stuck at 1        survives: status reads are
                                                              fresher, never different once
                                                              the core is quiet
chest       lane_cordic.sv:131, ``y`` without reset           survives: a data pipeline read
                                                              only when valid
chest       lane_capture_port.sv:60, slot clear lost          survives: the slots after a
                                                              symbol's last RE are never read
denoiser    clock_gate.sv:10, test enable inverted at         survives: the unload registers
            ``u_unload_gate``                                 run every cycle and are read
                                                              only when valid
denoiser    reset_sync.sv:26, ``rst_early`` never asserted    survives: its loads clear one
                                                              cycle later, while their
                                                              neighbours are still in reset
denoiser    handshake_answer.sv:21, ``~ack`` inverted         equivalent: the copy comes one
                                                              ring cycle later with the same
                                                              values
denoiser    denoiser_threshold.sv:94, ``state`` without       survives: only a reset inside
            reset                                             the 13-cycle computation shows
                                                              it, and the next estimate clears
                                                              the stray ready (reasoned from
                                                              the RTL, not simulated)
denoiser    reset_sync.sv:27, ``test_mode`` inverted          survives: the late reset moves
                                                              by up to three edges while every
                                                              neighbour is in reset
==========  ================================================  ==============================

"Equivalent" here is our reading of the RTL, not a proof by ``signoff``, which set these
aside only where its own proof finished. The flagged lane shows the lane's four at its
patched line numbers. With the range trials in the bench, the sign-off runs of r21 caught
20 of 20 control mutants in the lane (19 before) and 28 of 30 mutants over all modules at
the top (27 before), and left the other survivors above as they were.
