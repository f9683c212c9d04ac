--- a/rtl/lane/lane.sv
+++ b/rtl/lane/lane.sv
@@ -48,6 +48,12 @@
   logic         ack;
   logic [124:0] holding;
   logic [16:0]  status;
+  logic [7:0]   conv_thr;
+  logic         clear_req;
+  logic         clear_ack;
+  logic         convergence_flag;
+  logic [7:0]   convergence_threshold;
+  logic         convergence_clear;
   logic         take;
   logic         ready;
   logic         status_waiting;
@@ -145,7 +151,11 @@
     .req_async     (req),
     .ack           (ack),
     .status        (status),
-    .holding       (holding)
+    .holding       (holding),
+    .conv_thr      (conv_thr),
+    .clear_req     (clear_req),
+    .clear_ack_async(clear_ack),
+    .flag_async    (convergence_flag)
   );
 
   assign status = {status_waiting, drop_count, res_count};
@@ -175,6 +185,25 @@
     .active_header     (active_header)
   );
 
+  // The threshold is static while the flag matters, since software clears the flag after it
+  // writes CONV_THR and the clear reaches the core after the new value has settled
+  sync_2ff #(
+    .WIDTH(8)
+  ) u_threshold_sync (
+    .clk(clk),
+    .d  (conv_thr),
+    .q  (convergence_threshold)
+  );
+
+  handshake_answer u_clear (
+    .clk      (clk),
+    .rst      (rst_late),
+    .req_async(clear_req),
+    .ack      (clear_ack),
+    .capture  (convergence_clear),
+    .open     ()
+  );
+
   lane_divider u_divider (
     .clk           (clk),
     .rst           (rst_late),
@@ -310,9 +339,12 @@
     .issue_last_pass(issue_last_pass),
     .removal_phase  (removal_phase),
     .capture_data   (capture_data),
+    .convergence_threshold(convergence_threshold),
+    .convergence_clear(convergence_clear),
     .select_slot    (select_slot),
     .bin_valid      (bin_valid),
-    .estimate       (estimate)
+    .estimate       (estimate),
+    .convergence_flag(convergence_flag)
   );
 
   // A grant counts only if est_avail was already high when it was sampled
--- a/rtl/lane/lane_datapath.sv
+++ b/rtl/lane/lane_datapath.sv
@@ -2,7 +2,8 @@
 // token down a chain of stage registers, and every stage loads its data when the token of
 // the stage before is valid. Stage 3 removes the sequence, stage 3 + R derotates (R is the
 // rotator latency), and zr at stage 3 + 2R feeds the averaging and correlation. The CORDIC
-// results update the phases, which the derotator reads when each pass starts.
+// results update the phases, which the derotator reads when each pass starts, and those of the
+// last refinement set the convergence flag when one exceeds the threshold.
 module lane_datapath #(
   parameter bit HALF_RATE = 1'b0
 ) (
@@ -23,9 +24,12 @@
   input  logic        issue_last_pass,
   input  logic [10:0] removal_phase,
   input  logic [31:0] capture_data [0:3],
+  input  logic [7:0]  convergence_threshold,
+  input  logic        convergence_clear,
   output logic [1:0]  select_slot,
   output logic        bin_valid,
-  output logic [31:0] estimate
+  output logic [31:0] estimate,
+  output logic        convergence_flag
 );
 
   localparam int ROTATION  = HALF_RATE ? 3 : 2;
@@ -249,6 +253,39 @@
     end
   end
 
+  // convergence flag
+  logic        final_pass;
+  logic [14:0] folded;
+  logic [8:0]  margin;
+  logic        exceeds;
+
+  // The last refinement's flush tokens reach zr long after the first refinement's corrections
+  // have left the CORDIC, and the next resource starts only after its own have left. The
+  // tokens' own flags are used because the correlator's product flags feed only the checks.
+  always_ff @(posedge clk) begin
+    if (rst | resource_init) begin
+      final_pass <= 1'b0;
+    end else if (token_valid[Z_STAGE] & token_flush[Z_STAGE] & token_last_pass[Z_STAGE]) begin
+      final_pass <= 1'b1;
+    end
+  end
+
+  // |phi| > T without the negation: for phi < 0, |phi| = ~phi + 1, so the test becomes
+  // ~phi >= T, which the carry-in turns into the same carry out
+  assign folded  = correction[14:0] ^ {15{correction[15]}};
+  assign margin  = {1'b0, folded[7:0]} + {1'b0, ~convergence_threshold} + 9'(correction[15]);
+  assign exceeds = (|folded[14:8]) | margin[8];
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      convergence_flag <= 1'b0;
+    end else if (cordic_valid & final_pass & exceeds) begin
+      convergence_flag <= 1'b1;
+    end else if (convergence_clear) begin
+      convergence_flag <= 1'b0;
+    end
+  end
+
   // The checks wait for the first reset, since the state is unknown before it
   logic checks_armed = 1'b0;
 
--- a/rtl/lane/lane_settings.sv
+++ b/rtl/lane/lane_settings.sv
@@ -1,7 +1,8 @@
 // Register node of the lane in the ring clock domain. Software writes the staging set and
 // APPLY copies it to the holding set, which the core takes through the four-phase handshake.
 // While the handshake is open the holding set is frozen and an APPLY waits until it closes.
-// The status registers are copied from the core when the handshake answers.
+// The status registers are copied from the core when the handshake answers. The convergence
+// flag is kept in the core and read through a synchronizer, and its clear is a handshake of its own.
 module lane_settings (
   input  logic         ring_clk,
   input  logic         rst_early,
@@ -14,7 +15,11 @@
   input  logic         req_async,
   output logic         ack,
   input  logic [16:0]  status,
-  output logic [124:0] holding
+  output logic [124:0] holding,
+  output logic [7:0]   conv_thr,
+  output logic         clear_req,
+  input  logic         clear_ack_async,
+  input  logic         flag_async
 );
 
   localparam logic [7:0] NODE_ID = 8'h1A;
@@ -49,6 +54,9 @@
   logic [7:0]  res_count;
   logic [7:0]  drop_count;
   logic        waiting;
+  logic        clear_write;
+  logic        clear_busy;
+  logic        flag;
 
   ring_node u_node (
     .ring_clk      (ring_clk),
@@ -98,6 +106,7 @@
       thr_factor   <= 8'h40;
       p0_cs        <= 4'd0;
       p1_cs        <= 4'd6;
+      conv_thr     <= 8'h40;
     end else begin
       case (reg_addr)
         8'h02: num_sym <= reg_wdata[2:0];
@@ -125,6 +134,7 @@
         8'h18: thr_factor <= reg_wdata;
         8'h19: p0_cs <= reg_wdata[3:0];
         8'h1A: p1_cs <= reg_wdata[3:0];
+        8'h3E: conv_thr <= reg_wdata;
         default: begin
         end
       endcase
@@ -186,13 +196,35 @@
     end
   end
 
-  // CONV_THR and CONV_FLAG stay decoded and read a kept zero, so the later change finds its slot
+  // convergence flag and its clear
+  assign clear_write = reg_write & (reg_addr == 8'h3F) & reg_wdata[0];
+
+  handshake_request u_clear (
+    .clk      (ring_clk),
+    .rst      (rst_late),
+    .start    (clear_write),
+    .ack_async(clear_ack_async),
+    .req      (clear_req),
+    .take     (),
+    .busy     (clear_busy)
+  );
+
+  sync_2ff #(
+    .WIDTH(1)
+  ) u_flag_sync (
+    .clk(ring_clk),
+    .d  (flag_async),
+    .q  (flag)
+  );
+
+  // CONV_THR and CONV_FLAG take the slot that the base kept decoded. The flag reads zero until
+  // the clear handshake has closed, so a read in the frame after a clear never sees the old flag.
   (* keep *) logic       reserved_select;
   (* keep *) logic [7:0] reserved_data;
   logic [7:0]            decoded_data;
 
   assign reserved_select = (reg_addr[7:1] == 7'h1F);
-  assign reserved_data   = 8'h00;
+  assign reserved_data   = reg_addr[0] ? {7'd0, flag & ~clear_busy} : conv_thr;
   assign reg_rdata       = reserved_select ? reserved_data : decoded_data;
 
   always_comb begin
