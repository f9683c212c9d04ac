=========================
Ports, registers and ring
=========================

This is what chip integration and the testbench see of dufourspitze-chest. Fixed-point
behaviour is in the specification. Times are at the clock of the port's domain.

Top ports
=========

=====================  ====  ======  =========  ============================================
port                   dir   width   clock      function
=====================  ====  ======  =========  ============================================
clk                    in    1       \-         core clock, 1.0625 GHz, north centre
rst_n                  in    1       async      core reset, active low
ring_clk               in    1       \-         register ring clock, 100 MHz, west
ring_rst_n             in    1       async      ring reset, active low
ingN_valid             in    1       clk        stream N RE valid (N = 0..3)
ingN_data              in    32      clk        RE, I in [31:16], Q in [15:0]
ingN_sym               in    1       clk        last RE of a symbol
ingN_last              in    1       clk        last RE of the resource
ingN_ready             out   1       clk        lane N accepts an RE (registered)
eg_tvalid              out   1       clk        AXI4-Stream valid (registered)
eg_tdata               out   64      clk        bin k in [31:0], bin k+1 in [63:32]
eg_tuser               out   7       clk        [1:0] stream, [2] port, [6:3] block exponent
eg_tlast               out   1       clk        last beat of a port's estimates
eg_tready              in    1       clk        AXI4-Stream ready
ring_in                in    8       ring_clk   ring byte in
ring_in_valid          in    1       ring_clk   ring byte valid
ring_out               out   8       ring_clk   ring byte out (registered)
ring_out_valid         out   1       ring_clk   ring byte valid (registered)
scan_en                in    1       \-         scan shift enable
test_mode              in    1       \-         bypasses the reset synchronizers
scan_in                in    4       \-         chains 0..2 clk, chain 3 ring_clk
scan_out               out   4       \-         chain outputs
=====================  ====  ======  =========  ============================================

A transfer takes place on a rising clk edge where valid and ready are both 1. The
ingress ports follow the same valid/ready rule as AXI4-Stream: valid must not wait
for ready, and data must not change while valid is 1 and ready is 0.

Egress
------

For each resource and stream the block sends port 0's estimates and then port 1's,
``SEQ_LEN / 2`` beats each, with ``eg_tlast`` on each port's last beat. A stream's
resources leave in the order in which they arrived. Streams are served in the
round-robin order of the specification (Service order), so the order between
streams depends on when their estimates are ready and is not fixed. A resource that
is dropped sends nothing. ``eg_tvalid`` never falls before the beat has been taken,
and holding ``eg_tready`` low loses no beat.

Lane partition ports
====================

==============  ====  ======  ==========================================
port            dir   width   function
==============  ====  ======  ==========================================
clk             in    1       core clock
rst_n           in    1       core reset, synchronized inside
ring_clk        in    1       ring clock
ring_rst_n      in    1       ring reset, synchronized inside
in_valid        in    1       RE valid from the skid buffer
in_data         in    32      RE
in_sym          in    1       last RE of a symbol
in_last         in    1       last RE of the resource
in_ready        out   1       lane accepts an RE (registered)
est_avail       out   1       an estimate is waiting to be sent
est_grant       in    1       one-cycle grant from the denoiser
est_valid       out   1       estimate beat valid (257 consecutive beats)
est_data        out   128     header beat, then estimate words 0..255
est_last        out   1       on word 255
ring_in         in    8       ring byte from the previous node
ring_in_valid   in    1
ring_out        out   8       ring byte to the next node
ring_out_valid  out   1
scan_en         in    1
test_mode       in    1
scan_in         in    4
scan_out        out   4
==============  ====  ======  ==========================================

Denoiser partition ports
========================

==============  ====  ======  ==========================================
port            dir   width   function
==============  ====  ======  ==========================================
clk             in    1       core clock
rst_n           in    1       core reset, synchronized inside
ring_clk        in    1       ring clock
ring_rst_n      in    1       ring reset, synchronized inside
est_avail       in    4       lane n holds an estimate
est_grant       out   4       one-hot, one-cycle grant to lane n
est_valid       in    1       switched estimate beat valid
est_data        in    128     switched estimate beat
est_last        in    1
ret_valid       out   1       unload beat valid
ret_data        out   64      two ramped, unscaled bins
ret_user        out   7       [1:0] stream, [2] port, [6:3] block exponent
ret_last        out   1       port's last beat
ret_credit      in    1       one credit per beat that left the egress FIFO
ring_in         in    8
ring_in_valid   in    1
ring_out        out   8
ring_out_valid  out   1
scan_en         in    1
test_mode       in    1
scan_in         in    4
scan_out        out   4
==============  ====  ======  ==========================================

Every partition port is registered inside the partition.

Register map
============

All registers are 8 bits. Multi-byte values are little endian (LO at the lower
address). Reserved bits read zero.

Lane node (ring positions 1, 2, 4 and 5)
----------------------------------------

=======  ==============  ======  =======  ==================================================
addr     name            access  reset    function
=======  ==============  ======  =======  ==================================================
0x00     NODE_ID         RO      0x1A     lane node
0x01     APPLY           W1/RO   0x00     write 1: staging to holding; read: bit 0 = apply pending
0x02     NUM_SYM         RW      0x04     [2:0] symbols per resource, 1..4
0x03-04  SEQ_LEN         RW      792      [9:0] REs per symbol, even, 4..792
0x05-06  ZC_LEN          RW      787      [9:0] ZC sequence length N_ZC, 1..SEQ_LEN
0x07     CS_REF          RW      0x00     [3:0] reference cyclic shift, 0..11
0x08-09  ZC_ROOT0        RW      1        [9:0] ZC root of symbol 0, below N_ZC
0x0A-0B  ZC_ROOT1        RW      1        symbol 1
0x0C-0D  ZC_ROOT2        RW      1        symbol 2
0x0E-0F  ZC_ROOT3        RW      1        symbol 3
0x10-11  P0_WIN_START    RW      0        [9:0] port 0 window start tap
0x12-13  P0_WIN_LEN      RW      64       [10:0] port 0 window length, 0..1024
0x14-15  P1_WIN_START    RW      512      [9:0]
0x16-17  P1_WIN_LEN      RW      64       [10:0]
0x18     THR_FACTOR      RW      0x40     noise threshold factor, unsigned Q4.4
0x19     P0_CS           RW      0x00     [3:0] port 0 cyclic shift relative to CS_REF, 0..11
0x1A     P1_CS           RW      0x06     [3:0] port 1, 0..11
0x20     RES_COUNT       RO      0x00     resources completed, wraps
0x21     DROP_COUNT      RO      0x00     resources dropped, saturates at 255
0x22     STATUS          RO      0x00     bit 0: estimate waiting for the denoiser
0x3E     CONV_THR        RO      0x00     reserved for the convergence threshold, reads zero
0x3F     CONV_FLAG       RO      0x00     reserved for the convergence flag, reads zero
=======  ==============  ======  =======  ==================================================

Registers 0x02 to 0x1A are staging registers. All four ZC roots are range checked,
whatever ``NUM_SYM`` is. A port with cyclic-shift offset cs appears in the delay
profile around tap ``(-cs x 1024 / 12) mod 1024`` plus its channel delay (tap 512 for
cs = 6), which is where software places its window. Reading one returns the staging value.
The lane uses the holding set, which ``APPLY`` loads. Status registers 0x20 to 0x22
are copied from the core when the lane takes a settings set, which it does when the
last RE of a resource has been captured. ``RES_COUNT`` therefore lags by one resource
until the next resource ends. A setting outside its stated range makes
every resource mismatch, so it is dropped and counted.

Denoiser node (ring position 3)
-------------------------------

=======  ==============  ======  =======  ==================================================
addr     name            access  reset    function
=======  ==============  ======  =======  ==================================================
0x00     NODE_ID         RO      0x2D     denoiser node
0x01     SCRATCH         RW      0x00     no function, for ring tests
0x20     SERVED0         RO      0x00     estimates of stream 0 transformed, wraps
0x21     SERVED1         RO      0x00
0x22     SERVED2         RO      0x00
0x23     SERVED3         RO      0x00
0x24     STATUS          RO      0x00     bit 0: engine busy, bit 1: unload waiting for credit
=======  ==============  ======  =======  ==================================================

Top node (ring position 0)
--------------------------

=======  ==============  ======  =======  ==================================================
addr     name            access  reset    function
=======  ==============  ======  =======  ==================================================
0x00     NODE_ID         RO      0x3C     top node
0x01     SCRATCH         RW      0x00     no function, for ring tests
0x20     PORTS_SENT      RO      0x00     ports whose last beat left egress, wraps
0x21     STATUS          RO      0x00     bit 0: egress FIFO not empty, bit 1: eg_tvalid held by eg_tready
=======  ==============  ======  =======  ==================================================

Status of the denoiser and the top is refreshed continuously, a few ring cycles
behind the core.

Where requests meet
===================

==========================================  ===============================================
case                                        outcome
==========================================  ===============================================
two frames to one register                  they take effect in ring order
read after write in the next frame          the read returns the written value
APPLY while the lane is taking its set      carried out when the handshake ends, so the
                                            lane gets either the whole old or the whole
                                            new set, and the next resource gets the new one
two APPLYs before a resource starts         the resource uses the later set
APPLY after resource r's last RE            the set goes to resource r+2, since the lane
                                            takes resource r+1's set when r's last RE
                                            has been captured
staging write after APPLY                   does not reach the holding set until the next
                                            APPLY, except while an APPLY is deferred by
                                            an open handshake: it then copies the staging
                                            set as it stands when the handshake ends
two lanes hold estimates at once            the next in round-robin order after the lane
                                            served last goes first
a lane drops every resource                 it never asserts est_avail and is skipped
eg_tready low during an unload              the unload stops when its 16 credits are used.
                                            The engine grants no lane until port 0's
                                            unload has read its last beat, and an
                                            inverse transform's stage 5 waits for port
                                            1's unload. No beat is lost
rst_n during a transfer                     ``ingN_ready`` and ``eg_tvalid`` fall on the
                                            edge after the reset is seen, one cycle before
                                            the datapath is reset; a resource cut by the
                                            reset is dropped at its ``ingN_last``
ring_rst_n during a frame                   the frame is lost; ring_out_valid stays low
                                            until the reset ends
first cycle after a reset ends              the port is not yet ready; ``ingN_ready`` rises
                                            only after the lane has taken a settings set
==========================================  ===============================================

Ring latency
============

Each partition node delays a byte by two ring_clk cycles (input and output
registers), the top node by two and the output register by one, so a frame leaves
``ring_out`` 13 cycles after it entered ``ring_in``.
