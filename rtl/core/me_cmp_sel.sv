// Compare-select. The vector, penalty and number of every accepted candidate
// wait in a four-entry ring until its SAD arrives. In one cycle the penalty is
// added, the cost compared with the best so far (strictly less wins, so ties
// keep the earlier candidate) and the best updated. Candidate 7 ends the block.
module me_cmp_sel (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        accept,
  input  logic [2:0]  accept_idx,
  input  logic [9:0]  accept_vx,
  input  logic [6:0]  accept_vy,
  input  logic [7:0]  accept_pen,
  input  logic        sad_valid,
  input  logic [13:0] sad,
  output logic        res_valid,
  output logic [9:0]  res_vx,
  output logic [6:0]  res_vy,
  output logic [13:0] res_sad
);

  typedef struct packed {
    logic [2:0] idx;
    logic [9:0] vx;
    logic [6:0] vy;
    logic [7:0] pen;
  } candidate_t;

  candidate_t [3:0] ring;
  candidate_t       head;
  logic [1:0]       write_ptr;
  logic [1:0]       read_ptr;
  logic [2:0]       pending;

  logic [14:0]      cost;
  logic [14:0]      best_cost;
  logic             take;

  // ring of candidates in flight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= 2'd0;
      read_ptr <= 2'd0;
      pending <= 3'd0;
    end else begin
      if (accept) begin
        write_ptr <= write_ptr + 2'd1;
      end
      if (sad_valid) begin
        read_ptr <= read_ptr + 2'd1;
      end
      pending <= pending + 3'(accept) - 3'(sad_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      ring[write_ptr] <= '{idx: accept_idx, vx: accept_vx, vy: accept_vy, pen: accept_pen};
    end
    head <= ring[read_ptr];
  end

  always_ff @(posedge clk) begin
    assert (!rst_n || !(accept && pending == 3'd4 && !sad_valid))
      else $error("me_cmp_sel: more than four candidates in flight");
    assert (!rst_n || !(sad_valid && pending == 3'd0))
      else $error("me_cmp_sel: SAD without a candidate");
  end

  // K
  assign cost = 15'(sad) + 15'(head.pen);
  assign take = head.idx == 3'd0 || cost < best_cost;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      best_cost <= '0;
      res_vx <= '0;
      res_vy <= '0;
      res_sad <= '0;
    end else begin
      res_valid <= sad_valid && head.idx == 3'd7;
      if (sad_valid && take) begin
        best_cost <= cost;
        res_vx <= head.vx;
        res_vy <= head.vy;
        res_sad <= sad;
      end
    end
  end

endmodule
