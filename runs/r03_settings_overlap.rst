========================================
r03: middle resources came out all zero
========================================

The first run of the top-level testbench against the whole RTL passed six of eleven
runs. In workload, settings, short, lowsnr and ring_reset every resource that had
both a predecessor and a successor came out all zero:

::

   BENCH FAIL stream 0 resource 1: 792 of 792 beats differ (got user 78, data 0)

The lane took the settings for resource r+1 only when resource r's estimate was
complete, about 9,000 cycles after the skid buffer had already accepted r+1's first
REs. The bench applies the set for r+2 as soon as r+1 has started at the port, so the
lane ran r+1 on the set meant for r+2. The wrong roots made the estimate noise, the
noise sum at the denoiser rose from 19,119 to 96,455, the threshold removed every tap
and the output was zero with exponent 15. The model run on resource 1's REs with
set 2 matched the lane's output bit for bit, which confirmed the cause.

The lane now requests the next set as soon as the current resource's last RE is
captured, keeps an active copy for the passes and the header, and raises
``in_ready`` only when the set is ready and the capture memories are free. After the
fix (commit d5dd1c0) all eleven runs pass, and the same runs pass with five more
seeds each.

=============  ===========  ==========
               before       after
=============  ===========  ==========
runs passing   6 of 11      11 of 11
signoff bench  \-           15 of 15
resource_cycles  15,888     15,888
=============  ===========  ==========

The specification now states when the lane takes its set and that software must
apply the set for r+1 before r's last RE is sent.
