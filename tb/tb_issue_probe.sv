`timescale 1ns/1ps
// Reference reads and issue kinds of the aligner, bound into the RTL by
// checks/issue_kinds.py, since the signoff bench never reaches inside the
// design. Each run prints its counts at the end.

module tb_issue_probe (
  input logic       clk,
  input logic       rst_n,
  input logic       active,
  input logic [1:0] phase,
  input logic [3:0] cand_unclamped,
  input logic       cand_clip,
  input logic [1:0] extra,
  input logic [9:0] issue_en,
  input logic [9:0] ref_rd_en
);
  longint candidates;
  longint reads;
  longint issue_reads;
  longint full_candidates;
  longint full_reads;
  longint clip_candidates;
  longint clip_reads;

  // issues by phase and unclamped lines (0 to 9)
  longint issues[4][10];

  // issue kinds of phases 1 to 3
  longint read_two;
  longint read_one;
  longint read_none_limit;
  longint read_none_repeat;

  string test_name;
  string case_name;

  initial begin
    candidates = 0;
    reads = 0;
    issue_reads = 0;
    full_candidates = 0;
    full_reads = 0;
    clip_candidates = 0;
    clip_reads = 0;
    read_two = 0;
    read_one = 0;
    read_none_limit = 0;
    read_none_repeat = 0;
    foreach (issues[p, u])
      issues[p][u] = 0;
    test_name = "";
    case_name = "";
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_name));
  end

  always @(posedge clk) begin
    if (rst_n) begin
      reads += $countones(ref_rd_en);
      if (active) begin
        issue_reads += $countones(issue_en);
        issues[phase][cand_unclamped > 4'd9 ? 9 : cand_unclamped]++;
        if (phase == 2'd0)
          candidates++;
        if (cand_unclamped == 4'd9 && !cand_clip) begin
          full_reads += $countones(issue_en);
          if (phase == 2'd0)
            full_candidates++;
        end
        if (cand_unclamped == 4'd9 && cand_clip) begin
          clip_reads += $countones(issue_en);
          if (phase == 2'd0)
            clip_candidates++;
        end

        // A row taken from the issue before is a repeat when line 2p lies
        // past the last readable line, and an issue with no row of its own
        // past row 0 reads nothing.
        if (phase != 2'd0) begin
          if ({1'b0, phase, 1'b0} >= cand_unclamped)
            read_none_repeat++;
          else if (extra == 2'd0)
            read_none_limit++;
          else if (extra == 2'd1)
            read_one++;
          else
            read_two++;
        end
      end
    end
  end

  final begin
    string name;
    name = {test_name, " ", case_name};
    $display("issue probe: %s: candidates %0d, reference reads %0d (issues %0d)", name, candidates, reads,
             issue_reads);
    $display("issue probe: %s: unclamped unclipped candidates %0d, reads %0d", name, full_candidates,
             full_reads);
    $display("issue probe: %s: unclamped clipped candidates %0d, reads %0d", name, clip_candidates,
             clip_reads);
    $display("issue probe: %s: issues 1 to 3: read two %0d, read one %0d, read none at the limit line %0d, read none repeating %0d",
             name, read_two, read_one, read_none_limit, read_none_repeat);
    for (int p = 0; p < 4; p++)
      for (int u = 0; u < 10; u++)
        if (issues[p][u] != 0)
          $display("issue probe: %s: phase %0d unclamped %0d: %0d issues", name, p, u, issues[p][u]);
  end
endmodule

bind me_win_align tb_issue_probe u_issue_probe (
  .clk            (clk),
  .rst_n          (rst_n),
  .active         (active),
  .phase          (phase),
  .cand_unclamped (cand_unclamped),
  .cand_clip      (cand_clip),
  .extra          (extra),
  .issue_en       (issue_en),
  .ref_rd_en      (ref_rd_en)
);
