// SAD array. The block register has a load half, which the copy fills word by
// word, and an active half that holds the block being matched as four row
// pairs. The active half takes the load half when a block's first issue
// arrives and rotates by one pair after every issue, so the difference stage
// always reads pair 0. Each issue takes 16 absolute differences (D), sums
// them in an adder tree (T) and accumulates four issues to the SAD.
module me_sad (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 copy_en,
  input  logic [3:0]           copy_index,
  input  logic [31:0]          copy_word,
  input  logic                 block_swap,
  input  logic                 pred_valid,
  input  logic [1:0][7:0][7:0] pred_pixels,
  input  logic [1:0]           pred_pair,
  output logic                 sad_valid,
  output logic [13:0]          sad
);

  logic [15:0][31:0] load;
  logic [3:0][127:0] active;
  logic              loaded;
  logic [15:0][7:0]  current;
  logic [15:0][7:0]  predicted;

  logic              d_valid;
  logic [1:0]        d_pair;
  logic [15:0][7:0]  difference;
  logic              t_valid;
  logic [1:0]        t_pair;
  logic [11:0]       t_sum;

  // load half, word n holding pixels 4 (n mod 2) to 4 (n mod 2) + 3 of block
  // row n div 2, so that words 4 p to 4 p + 3 are row pair p
  always_ff @(posedge clk) begin
    if (copy_en) begin
      load[copy_index] <= copy_word;
    end
  end

  // active half
  always_ff @(posedge clk) begin
    if (block_swap) begin
      active <= load;
    end else if (pred_valid) begin
      active <= {active[0], active[3:1]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loaded <= 1'b0;
    end else if (block_swap) begin
      loaded <= 1'b0;
    end else if (copy_en && copy_index == 4'd15) begin
      loaded <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    assert (!rst_n || !(copy_en && loaded))
      else $error("me_sad: block copy overwrites a block that has not been matched");
    assert (!rst_n || !(block_swap && !loaded))
      else $error("me_sad: block starts before its copy is complete");
  end

  // D
  assign current = active[0];
  assign predicted = pred_pixels;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
    end else begin
      d_valid <= pred_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      difference[i] <= (predicted[i] > current[i]) ? predicted[i] - current[i]
                                                   : current[i] - predicted[i];
    end
    d_pair <= pred_pair;
  end

  // T
  logic [7:0][8:0]  level1;
  logic [3:0][9:0]  level2;
  logic [1:0][10:0] level3;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      level1[i] = 9'(difference[2 * i]) + 9'(difference[2 * i + 1]);
    end
    for (int i = 0; i < 4; i++) begin
      level2[i] = 10'(level1[2 * i]) + 10'(level1[2 * i + 1]);
    end
    for (int i = 0; i < 2; i++) begin
      level3[i] = 11'(level2[2 * i]) + 11'(level2[2 * i + 1]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      t_valid <= 1'b0;
    end else begin
      t_valid <= d_valid;
    end
  end

  always_ff @(posedge clk) begin
    t_sum <= 12'(level3[0]) + 12'(level3[1]);
    t_pair <= d_pair;
  end

  // accumulate four issues
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sad_valid <= 1'b0;
    end else begin
      sad_valid <= t_valid && t_pair == 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    if (t_valid) begin
      sad <= ((t_pair == 2'd0) ? 14'd0 : sad) + 14'(t_sum);
    end
  end

endmodule
