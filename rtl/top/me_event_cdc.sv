// Events and status from clk_core to hclk. Each event (DONE and the three
// framing errors) raises a flag that stays up until its synchronized copy
// comes back, and hclk reports the rising edge of its own copy. A pass end
// that meets its flag's handshake in flight is held back and sent once the
// handshake is over, so pass ends may merge but are not lost. BUSY and the
// Gray-coded PASS change at most one bit per clk_core cycle, and hclk reads
// PASS as 0 while BUSY is low.
module me_event_cdc (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       done,
  input  logic       pass_done,
  input  logic [2:0] framing_error,
  input  logic [1:0] pass,
  input  logic       me_ready,
  input  logic       isolated,

  input  logic       hclk,
  input  logic       hresetn,
  output logic       done_event,
  output logic       pass_done_event,
  output logic [2:0] error_event,
  output logic       status_busy,
  output logic [1:0] status_pass,
  output logic       status_me_ready,
  output logic       status_isolated
);

  // Event flags on clk_core
  logic [2:0] error_q;
  logic [3:0] event_now;
  logic [3:0] pending_q;
  logic [3:0] seen_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_q <= '0;
      pending_q <= '0;
    end else begin
      error_q <= framing_error;
      pending_q <= event_now | (pending_q & ~seen_sync);
    end
  end

  assign event_now = {error_q, done};

  // Pass end flag, raised only while its handshake is idle
  logic pass_waiting_q;
  logic pass_pending_q;
  logic pass_seen_sync;
  logic pass_raise;

  assign pass_raise = (pass_done | pass_waiting_q) & ~pass_pending_q & ~pass_seen_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_waiting_q <= 1'b0;
      pass_pending_q <= 1'b0;
    end else begin
      pass_waiting_q <= (pass_done | pass_waiting_q) & ~pass_raise;
      pass_pending_q <= pass_raise | (pass_pending_q & ~pass_seen_sync);
    end
  end

  // BUSY and PASS code
  logic       busy_code_q;
  logic [1:0] gray_q;
  logic [1:0] gray_target;
  logic [1:0] gray_step;

  assign gray_target = pass ^ {1'b0, pass[1]};
  assign gray_step = gray_q[1] != gray_target[1] ? {~gray_q[1], gray_q[0]} : {gray_q[1], gray_target[0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_code_q <= 1'b0;
      gray_q <= 2'b00;
    end else begin
      busy_code_q <= pass != 2'd0 && (busy_code_q || gray_q == gray_target);
      if (pass != 2'd0 || !busy_code_q) begin
        gray_q <= gray_step;
      end
    end
  end

  // Synchronizers into hclk
  logic [3:0] pending_sync;
  logic       pass_pending_sync;
  logic       busy_sync;
  logic [1:0] gray_sync;

  aon_sync u_done_sync (.clk(hclk), .rst_n(hresetn), .d(pending_q[0]), .q(pending_sync[0]));
  aon_sync u_ref_err_sync (.clk(hclk), .rst_n(hresetn), .d(pending_q[1]), .q(pending_sync[1]));
  aon_sync u_cur_err_sync (.clk(hclk), .rst_n(hresetn), .d(pending_q[2]), .q(pending_sync[2]));
  aon_sync u_pvec_err_sync (.clk(hclk), .rst_n(hresetn), .d(pending_q[3]), .q(pending_sync[3]));
  aon_sync u_pass_done_sync (.clk(hclk), .rst_n(hresetn), .d(pass_pending_q), .q(pass_pending_sync));
  aon_sync u_busy_sync (.clk(hclk), .rst_n(hresetn), .d(busy_code_q), .q(busy_sync));
  aon_sync u_pass0_sync (.clk(hclk), .rst_n(hresetn), .d(gray_q[0]), .q(gray_sync[0]));
  aon_sync u_pass1_sync (.clk(hclk), .rst_n(hresetn), .d(gray_q[1]), .q(gray_sync[1]));
  aon_sync u_ready_sync (.clk(hclk), .rst_n(hresetn), .d(me_ready), .q(status_me_ready));
  aon_sync u_isolated_sync (.clk(hclk), .rst_n(hresetn), .d(isolated), .q(status_isolated));

  // Acknowledges back to clk_core
  aon_sync u_done_seen_sync (.clk(clk), .rst_n(rst_n), .d(pending_sync[0]), .q(seen_sync[0]));
  aon_sync u_ref_err_seen_sync (.clk(clk), .rst_n(rst_n), .d(pending_sync[1]), .q(seen_sync[1]));
  aon_sync u_cur_err_seen_sync (.clk(clk), .rst_n(rst_n), .d(pending_sync[2]), .q(seen_sync[2]));
  aon_sync u_pvec_err_seen_sync (.clk(clk), .rst_n(rst_n), .d(pending_sync[3]), .q(seen_sync[3]));
  aon_sync u_pass_done_seen_sync (.clk(clk), .rst_n(rst_n), .d(pass_pending_sync), .q(pass_seen_sync));

  // Edge detection on hclk. The synchronizers restart from 0 after hresetn,
  // so edges are ignored for three cycles, until the previous copy is valid.
  // An event whose flag was already up by then is lost, as during hresetn.
  logic [3:0] previous_q;
  logic       pass_previous_q;
  logic [2:0] armed_q;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      previous_q <= '0;
      pass_previous_q <= 1'b0;
      armed_q <= '0;
    end else begin
      previous_q <= pending_sync;
      pass_previous_q <= pass_pending_sync;
      armed_q <= {armed_q[1:0], 1'b1};
    end
  end

  assign done_event = armed_q[2] & pending_sync[0] & ~previous_q[0];
  assign error_event = {3{armed_q[2]}} & pending_sync[3:1] & ~previous_q[3:1];
  assign pass_done_event = armed_q[2] & pass_pending_sync & ~pass_previous_q;

  // Status decode
  assign status_busy = busy_sync;
  assign status_pass = busy_sync ? {gray_sync[1], gray_sync[1] ^ gray_sync[0]} : 2'd0;

endmodule
