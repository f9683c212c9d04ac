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
address), and reserved bits read zero. Reads of an address that the table does not
list return zero and writes to it are ignored. The lane node sits at ring positions 1,
2, 4 and 5, the denoiser node at 3 and the top node at 0 (hop count in the frame
header, see the specification, Register ring).

========  =======  ============  ============================================  ======  =======
node      addr     name          fields                                        access  reset
========  =======  ============  ============================================  ======  =======
lane      0x00     NODE_ID       [7:0] node type                               RO      0x1A
lane      0x01     APPLY         [0] write 1: staging set to holding set,      W1/RO   0x00
                                 read: apply pending
lane      0x02     NUM_SYM       [2:0] symbols per resource, 1..4              RW      0x04
lane      0x03-04  SEQ_LEN       [9:0] REs per symbol, even, 4..792            RW      792
lane      0x05-06  ZC_LEN        [9:0] ZC sequence length N_ZC, 1..SEQ_LEN     RW      787
lane      0x07     CS_REF        [3:0] reference cyclic shift, 0..11           RW      0x00
lane      0x08-09  ZC_ROOT0      [9:0] ZC root of symbol 0, below N_ZC         RW      1
lane      0x0A-0B  ZC_ROOT1      [9:0] symbol 1                                RW      1
lane      0x0C-0D  ZC_ROOT2      [9:0] symbol 2                                RW      1
lane      0x0E-0F  ZC_ROOT3      [9:0] symbol 3                                RW      1
lane      0x10-11  P0_WIN_START  [9:0] port 0 window start tap                 RW      0
lane      0x12-13  P0_WIN_LEN    [10:0] port 0 window length, 0..1024          RW      64
lane      0x14-15  P1_WIN_START  [9:0] port 1 window start tap                 RW      512
lane      0x16-17  P1_WIN_LEN    [10:0] port 1 window length, 0..1024          RW      64
lane      0x18     THR_FACTOR    [7:0] noise threshold factor, unsigned Q4.4   RW      0x40
lane      0x19     P0_CS         [3:0] port 0 cyclic shift relative to         RW      0x00
                                 CS_REF, 0..11
lane      0x1A     P1_CS         [3:0] port 1 cyclic shift, 0..11              RW      0x06
lane      0x20     RES_COUNT     [7:0] resources whose estimate is complete    RO      0x00
                                 (est_avail raised), wraps
lane      0x21     DROP_COUNT    [7:0] resources dropped, saturates at 255     RO      0x00
lane      0x22     STATUS        [0] estimate waiting for the denoiser         RO      0x00
lane      0x3E     CONV_THR      [7:0] convergence threshold T, in units of    RW      0x40
                                 2^-16 turn
lane      0x3F     CONV_FLAG     [0] a correction of a last refinement         RO/W1C  0x00
                                 exceeded T since the last clear. Write 1
                                 to bit 0 to clear it
denoiser  0x00     NODE_ID       [7:0] node type                               RO      0x2D
denoiser  0x01     SCRATCH       [7:0] no function, for ring tests             RW      0x00
denoiser  0x20     SERVED0       [7:0] estimates of stream 0 transformed,      RO      0x00
                                 wraps
denoiser  0x21     SERVED1       [7:0] stream 1                                RO      0x00
denoiser  0x22     SERVED2       [7:0] stream 2                                RO      0x00
denoiser  0x23     SERVED3       [7:0] stream 3                                RO      0x00
denoiser  0x24     STATUS        [0] a transform is running (an unload that    RO      0x00
                                 waits for credit alone reads 0), [1] unload
                                 waiting for credit
top       0x00     NODE_ID       [7:0] node type                               RO      0x3C
top       0x01     SCRATCH       [7:0] no function, for ring tests             RW      0x00
top       0x20     PORTS_SENT    [7:0] ports whose last beat left egress,      RO      0x00
                                 wraps
top       0x21     STATUS        [0] egress FIFO not empty, [1] eg_tvalid      RO      0x00
                                 held by eg_tready
========  =======  ============  ============================================  ======  =======

CONV_THR and CONV_FLAG belong to the convergence flag change. In the base design and
in the rounding change alone, 0x3E and 0x3F read zero and ignore writes.

Lane registers 0x02 to 0x1A are staging registers. Reading one returns the staging
value. The lane uses the holding set, which ``APPLY`` loads. All four ZC roots are
range checked, whatever ``NUM_SYM`` is. A setting outside its stated range makes
every resource mismatch, so it is dropped and counted. A port with cyclic-shift offset
cs appears in the delay profile around tap ``(-cs x 1024 / 12) mod 1024`` plus its
channel delay (tap 512 for cs = 6), which is where software places its window.

The lane's status registers 0x20 to 0x22 are copied from the core when the lane takes
a settings set, which it does when the last RE of a resource has been captured.
``RES_COUNT`` therefore lags by one resource until the next resource ends. After a
ring reset alone, lane registers 0x20 to 0x22 read zero until the lane next takes a
settings set. Status of the denoiser and the top is refreshed continuously by the
status handshake loop. A change in the core shows in a read at most 10 ring_clk cycles
later: the loop may have just taken the old value, and the new one then waits for three
crossings into the ring domain and two into the core (9 ring_clk and 6 clk cycles).

Convergence flag
----------------

Each lane compares the corrections of its last refinement with ``CONV_THR``. When the
CORDIC gives symbol s its correction ``phi_s`` in the second refinement (the third
pass, see the specification, Correlation and phase update), the lane reads ``phi_s``
as a two's-complement value from -32768 to 32767, so its magnitude ``|phi_s|`` runs
from 0 to 32768 in units of 2^-16 turn (0.0055 degrees). The flag is set when
``|phi_s| > CONV_THR`` for any symbol of the resource. "Exceeds" is strictly greater:
a correction equal to the threshold does not set the flag. The corrections of the
initial pass and of the first refinement are never compared, and a dropped resource
has none.

For example, ``CONV_THR`` = 0 flags every nonzero correction, and a resource whose
correlation sums are all zero (phi = 0) never sets the flag. ``CONV_THR`` = 255 flags
corrections above 1.40 degrees. The reset value 64 (0.35 degrees) lies above the largest
last-refinement correction that the reference model gives on its 20 dB workload case
(29) and near the median of its 0 dB case (55).

The flag is sticky. Once set it stays set through any number of later resources until
software writes 1 to bit 0 of ``CONV_FLAG`` or a core reset clears it. Writing 0 has
no effect. To change the threshold, software writes ``CONV_THR`` and then clears the
flag.

The flag is a register in the core (clk) domain, and the lane node reads it through a
two-flop synchronizer (``sync_2ff``), so a change shows on the ring 2 or 3 ring_clk
cycles after it happens in the core. A resource's result is therefore readable by the
time the lane has sent that resource's estimate to the denoiser. The clear travels the
other way as a four-phase handshake (``handshake_request`` in the ring domain,
``handshake_answer`` in the core, each with a two-flop synchronizer). The core clears
the flag when it sees the request. The handshake stays open for 5 to 7 ring_clk cycles
after the write, and ``CONV_FLAG`` reads zero while it is open, so a read in the frame
after the clear returns zero. ``CONV_THR`` is a ring register, and each bit reaches the
core through a two-flop synchronizer. The core uses a new value from 3 clk cycles after
the write, long before a clear written in a later frame arrives there.

A core reset alone clears the flag and keeps ``CONV_THR``. A ring reset alone restores
``CONV_THR`` to 0x40 and leaves the flag as the core holds it.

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
a correction exceeds ``CONV_THR`` while a   the flag is set again if the core compares the
clear is open                               correction after it has seen the clear, and
                                            reads 1 once the handshake has closed. Before
                                            that, the clear wins
two clears within 7 ring_clk cycles         the second one is merged with the first, so a
                                            correction that exceeds between them leaves
                                            the flag set
``CONV_THR`` written while corrections of   a correction that leaves the CORDIC within 3 clk
the last refinement leave the CORDIC        cycles of the write is compared with the old
                                            value, the new one or a mix of their bits. The
                                            clear that follows the write removes any flag
                                            set that way
rst_n while a clear is open                 the core answers the clear after the reset. The
                                            flag reads zero either way
ring_rst_n while a clear is open            the clear may or may not reach the core
==========================================  ===============================================

Ring latency
============

Each partition node delays a byte by two ring_clk cycles (input and output
registers), the top node by two and the output register by one, so a frame leaves
``ring_out`` 13 cycles after it entered ``ring_in``.
