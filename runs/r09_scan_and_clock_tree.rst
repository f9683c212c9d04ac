===========================================
r09: scan insertion and the partitions' trees
===========================================

Both partitions went through the new scan, clock tree and repair stages (commit 5ab7f43,
``make cts`` at 7 threads). Every flop but the eight synchronizer stages of each
partition became an SDFHx1 before placement, and the chains were stitched after global
placement:

::

   lane      scan: 4489 flops swapped, 8 synchronizer stages kept
             scan: chain 0 on clk, 1396 registers (1 and 2: 1396, 1397; 3 on ring_clk: 300)
   denoiser  scan: 3180 flops swapped, 8 synchronizer stages kept
             scan: chain 0 on clk, 1035 registers (1 and 2: 1035, 1036; 3 on ring_clk: 74)

The first placement with scan read -415.6 ps. Two faults caused it. The swap ran after
the constraints were read, so the exceptions that name registers (the settings
handshake's holding set and status copy) pointed at destroyed instances and the
crossings were timed as single-cycle paths (-155 ps). And repair strung the scan
enable's 4,528 loads into a chain of 15 buffers, 890 ps long against its one-period
bound. The swap now comes before the constraints, and the scan enable is split into
15 um tiles with a buffer each, after the buffers that timing-driven placement put on
it are removed.

=========  ====================  =====================  ====================
level      placement (SS, ideal)  after the tree, before  after repair
                                  repair
=========  ====================  =====================  ====================
lane       +9.5 / 0 ps            -34.0 ps, hold -70.1    -0.0 ps, hold +11.3
denoiser   -2.6 / -4.2 ps         -24.9 ps, hold -83.5    +0.1 ps, hold +7.4
=========  ====================  =====================  ====================

Utilization with scan is 46.5% for the lane and 48.9% for the denoiser (60.2% and
58.7% with macros). Hold repair inserted 4,412 buffers in the lane and 1,667 in the
denoiser, nearly all on memory inputs: the fakeram views ask for 50 ps of hold, and the
memory clocks arrive 40 to 60 ps after their registers' (lane: registers 165 to
409 ps, memories up to 445 ps), because each memory's buffer hangs one level below the
register leaves. Driving it from one level higher would clock the memories earlier
and save most of those buffers. That change was not made in this run.

The slack figures rest on the memories' typical-only views and are estimates.
