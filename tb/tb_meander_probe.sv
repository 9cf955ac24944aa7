`timescale 1ns/1ps
// Meander loop probes, bound into the RTL sequencer, aligner and compare-select.
// The signoff bench never reaches inside the design, so only
// checks/meander_loop.py compiles this file, after the bench's own files.

// Decisions and S1 forming, in me_block_seq
module tb_meander_seq_probe (
  input logic       clk,
  input logic       rst_n,
  input logic       start,
  input logic       res_valid,
  input logic       s1_wait,
  input logic       cand_free,
  input logic       form,
  input logic [2:0] form_idx,
  input logic [1:0] form_source
);
  localparam logic [1:0] SOURCE_S1 = 2'd3;

  longint cycle;
  int     blocks;
  bit     ready_seen;
  longint ready_cycle;
  bit     s1_ready;

  initial tb_meander::bound = 1'b1;

  // S1 could be formed in this cycle if the decision it needs were in
  assign s1_ready = (s1_wait && cand_free) || (form && form_idx == 3'd6 && form_source == SOURCE_S1);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle <= 0;
      blocks <= 0;
      ready_seen <= 1'b0;
      tb_meander::clear();
    end else begin
      cycle <= cycle + 1;
      if (start) begin
        blocks <= 0;
        ready_seen <= 1'b0;
        tb_meander::clear();
      end else begin
        if (res_valid)
          tb_meander::decisions.push_back(cycle);
        if (s1_ready && !ready_seen) begin
          ready_seen <= 1'b1;
          ready_cycle <= cycle;
        end
        if (s1_wait && res_valid)
          tb_meander::waits++;
        if (form && form_idx == 3'd0)
          blocks <= blocks + 1;
        if (form && form_idx == 3'd6) begin
          if (form_source == SOURCE_S1)
            tb_meander::formed++;
          tb_meander::forms.push_back('{block: blocks - 1,
                                        dependent: form_source == SOURCE_S1,
                                        ready_cycle: ready_seen ? ready_cycle : cycle});
          ready_seen <= 1'b0;
        end
      end
    end
  end
endmodule

// First read of each S1 candidate, in me_win_align
module tb_meander_read_probe (
  input logic       clk,
  input logic       rst_n,
  input logic       rd_issue,
  input logic [2:0] rd_issue_idx
);
  localparam int LIMIT = 9;

  longint cycle;
  tb_meander::s1_form_t entry;

  // Bad input for the loop check alone: +meander_hold=N holds the aligner's
  // cand_ready low for N cycles once an S1 candidate waits. The first two
  // cycles hide under the aligner's own wait, so N = 4 gives a 10-cycle loop.
  int hold_cycles;
  initial begin
    hold_cycles = 0;
    void'($value$plusargs("meander_hold=%d", hold_cycles));
  end

  always @(posedge clk) begin
    if (hold_cycles > 0 && rst_n && me_win_align.cand_valid && me_win_align.cand_idx == 3'd6
        && !me_win_align.cand_ready) begin
      force me_win_align.cand_ready = 1'b0;
      repeat (hold_cycles) @(posedge clk);
      release me_win_align.cand_ready;
      @(posedge clk);
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle <= 0;
    end else begin
      cycle <= cycle + 1;
      if (rd_issue && rd_issue_idx == 3'd6) begin
        if (tb_meander::forms.size() == 0) begin
          $error("meander loop: S1 read with no S1 formed");
        end else begin
          entry = tb_meander::forms.pop_front();
          if (entry.dependent)
            measure(entry);
        end
      end
    end
  end

  // The loop runs from the decision of the block before, or from the last
  // cycle in which that decision would not have held S1 back, if later.
  task automatic measure(input tb_meander::s1_form_t entry);
    longint decided;
    longint start_cycle;
    int loop_cycles;
    if (entry.block < 1 || entry.block > tb_meander::decisions.size()) begin
      $error("meander loop: S1 of block %0d read before block %0d was decided", entry.block,
             entry.block - 1);
      return;
    end
    decided = tb_meander::decisions[entry.block - 1];
    if (decided >= cycle) begin
      $error("meander loop: S1 of block %0d read in cycle %0d, its decision came in cycle %0d",
             entry.block, cycle, decided);
      return;
    end
    start_cycle = decided > entry.ready_cycle - 1 ? decided : entry.ready_cycle - 1;
    loop_cycles = int'(cycle - start_cycle);
    tb_meander::reads++;
    if (loop_cycles > LIMIT && loop_cycles > tb_meander::worst)
      $display("meander loop: S1 of block %0d read in cycle %0d, decision in %0d, S1 ready in %0d: %0d cycles",
               entry.block, cycle, decided, entry.ready_cycle, loop_cycles);
    if (loop_cycles > tb_meander::worst)
      tb_meander::worst = loop_cycles;
    if (tb_meander::least_margin < 0 || int'(entry.ready_cycle - 1 - decided) < tb_meander::least_margin)
      tb_meander::least_margin = int'(entry.ready_cycle - 1 - decided);
    if (int'(cycle - decided) > tb_meander::worst_gap)
      tb_meander::worst_gap = int'(cycle - decided);
  endtask
endmodule

// Late decisions, in me_cmp_sel
module tb_meander_late_probe (
  input logic        clk,
  input logic        rst_n,
  input logic        sad_valid,
  input logic        take,
  input logic [2:0]  head_idx,
  input logic [9:0]  head_vx,
  input logic [6:0]  head_vy,
  input logic [13:0] sad
);
  typedef struct packed {
    logic        valid;
    logic [9:0]  vx;
    logic [6:0]  vy;
    logic [13:0] sad;
  } result_t;

  // +meander_late_decision=N delays every decision and its vector by N
  // cycles, as a slower compare-select would, so that S1 has to wait.
  int      late_cycles;
  result_t result;
  result_t shown;
  result_t delayed[$];

  initial begin
    late_cycles = 0;
    void'($value$plusargs("meander_late_decision=%d", late_cycles));
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result <= '0;
    end else begin
      result.valid <= sad_valid && head_idx == 3'd7;
      if (sad_valid && take) begin
        result.vx <= head_vx;
        result.vy <= head_vy;
        result.sad <= sad;
      end
    end
  end

  always @(negedge clk) begin
    if (late_cycles > 0) begin
      if (!rst_n)
        delayed.delete();
      delayed.push_back(rst_n ? result : '0);
      shown = delayed.size() > late_cycles ? delayed.pop_front() : '0;
      force me_cmp_sel.res_valid = shown.valid;
      force me_cmp_sel.res_vx = shown.vx;
      force me_cmp_sel.res_vy = shown.vy;
      force me_cmp_sel.res_sad = shown.sad;
    end
  end
endmodule

bind me_block_seq tb_meander_seq_probe u_meander_seq_probe (
  .clk         (clk),
  .rst_n       (rst_n),
  .start       (start),
  .res_valid   (res_valid),
  .s1_wait     (s1_wait),
  .cand_free   (cand_free),
  .form        (form),
  .form_idx    (form_idx),
  .form_source (form_source)
);

bind me_win_align tb_meander_read_probe u_meander_read_probe (
  .clk          (clk),
  .rst_n        (rst_n),
  .rd_issue     (rd_issue),
  .rd_issue_idx (rd_issue_idx)
);

bind me_cmp_sel tb_meander_late_probe u_meander_late_probe (
  .clk       (clk),
  .rst_n     (rst_n),
  .sad_valid (sad_valid),
  .take      (take),
  .head_idx  (head.idx),
  .head_vx   (head.vx),
  .head_vy   (head.vy),
  .sad       (sad)
);
