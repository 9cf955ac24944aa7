diff -ruN a/rtl/core/me_win_align.sv b/rtl/core/me_win_align.sv
--- a/rtl/core/me_win_align.sv
+++ b/rtl/core/me_win_align.sv
@@ -299,8 +299,11 @@
     end
   end
 
+  // Checked only out of reset: while rst_n is low, cand_ready is cleared and
+  // nothing is accepted, but a simulation that starts from random values sees
+  // the clear only at the first clock edge.
   always_ff @(posedge clk) begin
-    if (accept) begin
+    if (rst_n && accept) begin
       assert (held_idx == last_idx + 3'd1)
         else $error("me_win_align: candidate %0d follows %0d", held_idx, last_idx);
       assert (!clip || held_vx[3:2] == 2'd0)
diff -ruN a/rtl/top/gumweed_me.sv b/rtl/top/gumweed_me.sv
--- a/rtl/top/gumweed_me.sv
+++ b/rtl/top/gumweed_me.sv
@@ -186,6 +186,7 @@
   logic       run_next;
   logic [1:0] pass;
   logic       done;
+  logic       pass_done;
   logic       me_ready;
   logic       isolated;
   logic       vec_last_sent;
@@ -216,7 +217,8 @@
     .run(run),
     .run_next(run_next),
     .pass(pass),
-    .done(done)
+    .done(done),
+    .pass_done(pass_done)
   );
 
   // Stream stages
@@ -299,6 +301,7 @@
   logic [15:0] reg_seed;
   logic        done_event;
   logic [2:0]  error_event;
+  logic        pass_done_event;
   logic        status_busy;
   logic [1:0]  status_pass;
   logic        status_me_ready;
@@ -330,6 +333,7 @@
     .seed(reg_seed),
     .done_event(done_event),
     .error_event(error_event),
+    .pass_done_event(pass_done_event),
     .status_busy(status_busy),
     .status_pass(status_pass),
     .status_me_ready(status_me_ready),
@@ -367,6 +371,7 @@
     .clk(clk_core),
     .rst_n(core_rst_n),
     .done(done),
+    .pass_done(pass_done),
     .framing_error(clamped_err),
     .pass(pass),
     .me_ready(me_ready),
@@ -374,6 +379,7 @@
     .hclk(hclk),
     .hresetn(hresetn),
     .done_event(done_event),
+    .pass_done_event(pass_done_event),
     .error_event(error_event),
     .status_busy(status_busy),
     .status_pass(status_pass),
diff -ruN a/rtl/top/me_ahb_regs.sv b/rtl/top/me_ahb_regs.sv
--- a/rtl/top/me_ahb_regs.sv
+++ b/rtl/top/me_ahb_regs.sv
@@ -31,6 +31,7 @@
 
   input  logic        done_event,
   input  logic [2:0]  error_event,
+  input  logic        pass_done_event,
   input  logic        status_busy,
   input  logic [1:0]  status_pass,
   input  logic        status_me_ready,
@@ -92,17 +93,17 @@
   logic [31:0] pen0_q;
   logic [7:0]  pen1_q;
   logic [15:0] seed_q;
-  logic [3:0]  irq_status_q;
-  logic [3:0]  irq_enable_q;
+  logic [4:0]  irq_status_q;
+  logic [4:0]  irq_enable_q;
   logic [15:0] pairs_q;
   logic        irq_q;
 
   logic [6:0]  wb_limited;
   logic [9:0]  hl_limited;
-  logic [3:0]  irq_set;
-  logic [3:0]  irq_clear;
-  logic [3:0]  irq_status_next;
-  logic [3:0]  irq_enable_next;
+  logic [4:0]  irq_set;
+  logic [4:0]  irq_clear;
+  logic [4:0]  irq_status_next;
+  logic [4:0]  irq_enable_next;
 
   always_comb begin
     wb_limited = hwdata[6:0];
@@ -119,10 +120,10 @@
     end
   end
 
-  assign irq_set = {error_event, done_event};
-  assign irq_clear = write_q && index_q == IRQ_STATUS ? hwdata[3:0] : 4'd0;
+  assign irq_set = {pass_done_event, error_event, done_event};
+  assign irq_clear = write_q && index_q == IRQ_STATUS ? hwdata[4:0] : 5'd0;
   assign irq_status_next = (irq_status_q & ~irq_clear) | irq_set;
-  assign irq_enable_next = write_q && index_q == IRQ_ENABLE ? hwdata[3:0] : irq_enable_q;
+  assign irq_enable_next = write_q && index_q == IRQ_ENABLE ? hwdata[4:0] : irq_enable_q;
 
   always_ff @(posedge hclk or negedge hresetn) begin
     if (!hresetn) begin
@@ -169,8 +170,8 @@
       ID:         read_value = 32'h474D_4501;
       CTRL:       read_value = {31'd0, start_busy};
       STATUS:     read_value = {27'd0, status_isolated, status_me_ready, status_pass, status_busy};
-      IRQ_STATUS: read_value = {28'd0, irq_status_q};
-      IRQ_ENABLE: read_value = {28'd0, irq_enable_q};
+      IRQ_STATUS: read_value = {27'd0, irq_status_q};
+      IRQ_ENABLE: read_value = {27'd0, irq_enable_q};
       SIZE:       read_value = {6'd0, hl_q, 9'd0, wb_q};
       PEN0:       read_value = pen0_q;
       PEN1:       read_value = {24'd0, pen1_q};
diff -ruN a/rtl/top/me_event_cdc.sv b/rtl/top/me_event_cdc.sv
--- a/rtl/top/me_event_cdc.sv
+++ b/rtl/top/me_event_cdc.sv
@@ -1,12 +1,15 @@
 // Events and status from clk_core to hclk. Each event (DONE and the three
 // framing errors) raises a flag that stays up until its synchronized copy
-// comes back, and hclk reports the rising edge of its own copy. BUSY and the
+// comes back, and hclk reports the rising edge of its own copy. A pass end
+// that meets its flag's handshake in flight is held back and sent once the
+// handshake is over, so pass ends may merge but are not lost. BUSY and the
 // Gray-coded PASS change at most one bit per clk_core cycle, and hclk reads
 // PASS as 0 while BUSY is low.
 module me_event_cdc (
   input  logic       clk,
   input  logic       rst_n,
   input  logic       done,
+  input  logic       pass_done,
   input  logic [2:0] framing_error,
   input  logic [1:0] pass,
   input  logic       me_ready,
@@ -15,6 +18,7 @@
   input  logic       hclk,
   input  logic       hresetn,
   output logic       done_event,
+  output logic       pass_done_event,
   output logic [2:0] error_event,
   output logic       status_busy,
   output logic [1:0] status_pass,
@@ -40,6 +44,24 @@
 
   assign event_now = {error_q, done};
 
+  // Pass end flag, raised only while its handshake is idle
+  logic pass_waiting_q;
+  logic pass_pending_q;
+  logic pass_seen_sync;
+  logic pass_raise;
+
+  assign pass_raise = (pass_done | pass_waiting_q) & ~pass_pending_q & ~pass_seen_sync;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      pass_waiting_q <= 1'b0;
+      pass_pending_q <= 1'b0;
+    end else begin
+      pass_waiting_q <= (pass_done | pass_waiting_q) & ~pass_raise;
+      pass_pending_q <= pass_raise | (pass_pending_q & ~pass_seen_sync);
+    end
+  end
+
   // BUSY and PASS code
   logic       busy_code_q;
   logic [1:0] gray_q;
@@ -63,6 +85,7 @@
 
   // Synchronizers into hclk
   logic [3:0] pending_sync;
+  logic       pass_pending_sync;
   logic       busy_sync;
   logic [1:0] gray_sync;
 
@@ -70,6 +93,7 @@
   aon_sync u_ref_err_sync (.clk(hclk), .rst_n(hresetn), .d(pending_q[1]), .q(pending_sync[1]));
   aon_sync u_cur_err_sync (.clk(hclk), .rst_n(hresetn), .d(pending_q[2]), .q(pending_sync[2]));
   aon_sync u_pvec_err_sync (.clk(hclk), .rst_n(hresetn), .d(pending_q[3]), .q(pending_sync[3]));
+  aon_sync u_pass_done_sync (.clk(hclk), .rst_n(hresetn), .d(pass_pending_q), .q(pass_pending_sync));
   aon_sync u_busy_sync (.clk(hclk), .rst_n(hresetn), .d(busy_code_q), .q(busy_sync));
   aon_sync u_pass0_sync (.clk(hclk), .rst_n(hresetn), .d(gray_q[0]), .q(gray_sync[0]));
   aon_sync u_pass1_sync (.clk(hclk), .rst_n(hresetn), .d(gray_q[1]), .q(gray_sync[1]));
@@ -81,25 +105,30 @@
   aon_sync u_ref_err_seen_sync (.clk(clk), .rst_n(rst_n), .d(pending_sync[1]), .q(seen_sync[1]));
   aon_sync u_cur_err_seen_sync (.clk(clk), .rst_n(rst_n), .d(pending_sync[2]), .q(seen_sync[2]));
   aon_sync u_pvec_err_seen_sync (.clk(clk), .rst_n(rst_n), .d(pending_sync[3]), .q(seen_sync[3]));
+  aon_sync u_pass_done_seen_sync (.clk(clk), .rst_n(rst_n), .d(pass_pending_sync), .q(pass_seen_sync));
 
   // Edge detection on hclk. The synchronizers restart from 0 after hresetn,
   // so edges are ignored for three cycles, until the previous copy is valid.
   // An event whose flag was already up by then is lost, as during hresetn.
   logic [3:0] previous_q;
+  logic       pass_previous_q;
   logic [2:0] armed_q;
 
   always_ff @(posedge hclk or negedge hresetn) begin
     if (!hresetn) begin
       previous_q <= '0;
+      pass_previous_q <= 1'b0;
       armed_q <= '0;
     end else begin
       previous_q <= pending_sync;
+      pass_previous_q <= pass_pending_sync;
       armed_q <= {armed_q[1:0], 1'b1};
     end
   end
 
   assign done_event = armed_q[2] & pending_sync[0] & ~previous_q[0];
   assign error_event = {3{armed_q[2]}} & pending_sync[3:1] & ~previous_q[3:1];
+  assign pass_done_event = armed_q[2] & pass_pending_sync & ~pass_previous_q;
 
   // Status decode
   assign status_busy = busy_sync;
diff -ruN a/rtl/top/me_power_seq.sv b/rtl/top/me_power_seq.sv
--- a/rtl/top/me_power_seq.sv
+++ b/rtl/top/me_power_seq.sv
@@ -4,7 +4,8 @@
 // the second edge after both inputs are on, the clamps open two edges later,
 // and the ME reset ends 16 edges after the clock starts. A pair starts from a
 // configuration request once ME is ready, moves on a pass at each vec_last
-// leaving the top port, and is abandoned when the clamps close.
+// leaving the top port, and is abandoned when the clamps close. Each pass
+// that ends in a running pair gives a pass_done pulse.
 module me_power_seq (
   input  logic       clk,
   input  logic       rst_n,
@@ -31,7 +32,8 @@
   output logic       run,
   output logic       run_next,
   output logic [1:0] pass,
-  output logic       done
+  output logic       done,
+  output logic       pass_done
 );
 
   // Isolation synchronizer
@@ -189,6 +191,10 @@
     end
   end
 
+  // A last vector that leaves after the synchronized close belongs to an
+  // abandoned pair, so it ends no pass.
+  assign pass_done = vec_last_sent & run_q & ~closed_sync;
+
   assign pass = pass_q;
   assign run = run_q;
   assign done = done_q;
