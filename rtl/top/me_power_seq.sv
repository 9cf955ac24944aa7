// Power and picture-pair sequencer on clk_core. A high pwr_me_iso or a low
// pwr_me_good presets the isolation synchronizer, which closes the clamps,
// stops the ME clock and asserts the ME reset at once. The ME clock starts on
// the second edge after both inputs are on, the clamps open two edges later,
// and the ME reset ends 16 edges after the clock starts. A pair starts from a
// configuration request once ME is ready, moves on a pass at each vec_last
// leaving the top port, and is abandoned when the clamps close. Each pass
// that ends in a running pair gives a pass_done pulse.
module me_power_seq (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,

  input  logic       pwr_me_good,
  input  logic       pwr_me_iso,
  output logic       pwr_me_idle,

  output logic       clamp_n,
  output logic       me_clk_enable,
  output logic       me_rst_n,
  output logic       me_ready,
  output logic       isolated,

  input  logic       request,
  output logic       accept,
  output logic       ctl_start,
  input  logic       core_busy,
  input  logic       vec_last_sent,
  input  logic       vec_empty,
  input  logic       streams_empty,
  input  logic       streams_closed,
  output logic       run,
  output logic       run_next,
  output logic [1:0] pass,
  output logic       done,
  output logic       pass_done
);

  // Isolation synchronizer
  logic close_raw;
  logic iso_closed;

  assign close_raw = (pwr_me_iso | ~pwr_me_good) & ~test_mode;

  aon_sync_preset u_iso_sync (
    .clk(clk),
    .d(close_raw),
    .q(iso_closed)
  );

  // The close is asynchronous, so it may cut one ME clock pulse short. That
  // is harmless because the clamps and the ME reset assert at the same moment
  // and the pair in flight is abandoned.
  assign me_clk_enable = ~iso_closed;

  // The clamps open two edges after the ME clock starts, so that ME has been
  // clocked in reset before its outputs are let through. A simulation that
  // starts ME's registers at random with its reset already low otherwise
  // passes their start values for one edge, since an asynchronous reset
  // there acts only on an edge. The close still follows the preset at once.
  logic clamp_closed;

  aon_sync_preset u_clamp_sync (
    .clk(clk),
    .d(iso_closed),
    .q(clamp_closed)
  );

  assign isolated = clamp_closed;
  assign clamp_n = ~clamp_closed | test_mode;

  // ME reset release, 14 edges after the clamps open
  logic       on_rst_n;
  logic [3:0] settle_count;
  logic       settled;
  logic       me_rst_q;

  assign on_rst_n = rst_n & clamp_n;
  assign settled = settle_count == 4'd13;

  always_ff @(posedge clk or negedge on_rst_n) begin
    if (!on_rst_n) begin
      settle_count <= '0;
      me_rst_q <= 1'b0;
    end else begin
      if (!settled) begin
        settle_count <= settle_count + 4'd1;
      end
      if (settled) begin
        me_rst_q <= 1'b1;
      end
    end
  end

  assign me_ready = me_rst_q;
  assign me_rst_n = test_mode ? rst_n : me_rst_q;

  // Synchronous view of the close for the pair logic
  logic closed_sync;

  aon_sync u_closed_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(iso_closed),
    .q(closed_sync)
  );

  // Requests are accepted only on this copy of ME_READY, which clears on the
  // synchronized close, so that the asynchronous close never reaches the
  // acceptance logic.
  logic available_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      available_q <= 1'b0;
    end else if (closed_sync) begin
      available_q <= 1'b0;
    end else if (settled) begin
      available_q <= 1'b1;
    end
  end

  // Request acceptance
  logic core_busy_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_busy_q <= 1'b0;
    end else begin
      core_busy_q <= core_busy;
    end
  end

  assign accept = request & ~run & available_q & ~core_busy_q & vec_empty & ~closed_sync;

  // Pair and pass
  logic [1:0] pass_q;
  logic [1:0] pass_next;
  logic       run_q;

  // A late last flag in pass 3 may arrive after the pair's last vector, so
  // the pair ends only once every stream has taken its third last word.
  // Otherwise the tail of that picture would open the next pair.
  logic vectors_done_q;
  logic pair_end;

  assign pair_end = run_q && pass_q == 2'd3 && (vectors_done_q || vec_last_sent) && streams_closed;

  always_comb begin
    pass_next = pass_q;
    if (closed_sync) begin
      pass_next = 2'd0;
    end else if (accept) begin
      pass_next = 2'd1;
    end else if (pair_end) begin
      pass_next = 2'd0;
    end else if (vec_last_sent && run_q && pass_q != 2'd3) begin
      pass_next = pass_q + 2'd1;
    end
  end

  assign run_next = pass_next != 2'd0;

  logic done_q;
  logic start_q;
  logic idle_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vectors_done_q <= 1'b0;
    end else if (!run_next) begin
      vectors_done_q <= 1'b0;
    end else if (vec_last_sent && pass_q == 2'd3) begin
      vectors_done_q <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_q <= 2'd0;
      run_q <= 1'b0;
      done_q <= 1'b0;
      start_q <= 1'b0;
      idle_q <= 1'b0;
    end else begin
      pass_q <= pass_next;
      run_q <= run_next;
      done_q <= pair_end && !closed_sync;
      start_q <= accept;
      idle_q <= ~run_next & streams_empty;
    end
  end

  // A last vector that leaves after the synchronized close belongs to an
  // abandoned pair, so it ends no pass.
  assign pass_done = vec_last_sent & run_q & ~closed_sync;

  assign pass = pass_q;
  assign run = run_q;
  assign done = done_q;
  assign ctl_start = start_q;
  assign pwr_me_idle = idle_q;

endmodule
