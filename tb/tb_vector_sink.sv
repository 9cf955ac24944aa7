`timescale 1ns/1ps
// Vector stream sink: back-pressure, checks against the expected vectors, block timing
module tb_vector_sink #(
  parameter int DEPTH = 8192
) (
  input  logic        clk,
  input  logic        vec_valid,
  output logic        vec_ready,
  input  logic [31:0] vec_data,
  input  logic        vec_last
);

  logic [31:0] expected [DEPTH];

  int wb;
  int per_pass;
  int expected_count;
  int received;
  bit armed;
  bit checking;
  int backpressure_percent;
  int hold_left;
  int stop_at;       // vectors after which vec_ready stays low, or -1
  int mismatches;
  longint unsigned random_state;

  // timing in clk cycles
  longint unsigned cycle;
  longint unsigned previous_cycle;
  longint unsigned pass_first_ns [1:4];
  longint unsigned last_time;
  longint unsigned last_cycle;
  int block_cycles;
  int row_change_cycles;
  int pass_start_cycles;
  longint unsigned vector_ns [DEPTH];

  // previous edge, for the hold rules
  logic        seen_valid;
  logic        seen_ready;
  logic [31:0] seen_data;
  logic        seen_last;

  initial begin
    vec_ready = 1'b0;
    wb = 1;
    per_pass = 1;
    expected_count = 0;
    received = 0;
    armed = 0;
    checking = 0;
    backpressure_percent = 0;
    hold_left = 0;
    stop_at = -1;
    mismatches = 0;
    random_state = 64'hD1B54A32D192ED03;
    cycle = 0;
    previous_cycle = 0;
    last_time = 0;
    last_cycle = 0;
    for (int p = 1; p <= 4; p++) begin
      pass_first_ns[p] = 0;
    end
    block_cycles = 0;
    row_change_cycles = 0;
    pass_start_cycles = 0;
    seen_valid = 1'b0;
    seen_ready = 1'b0;
    seen_data = '0;
    seen_last = 1'b0;
    for (int i = 0; i < DEPTH; i++)
      expected[i] = '0;
  end

  task automatic fail(input string message);
    $display("BENCH FAIL vec stream: %s at %0t", message, $time);
    $finish;
  endtask

  function automatic int random_below(input int limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return int'(random_state[40:9] % 32'(limit));
  endfunction

  task automatic seed(input int value);
    random_state = 64'hD1B54A32D192ED03 ^ (64'(value) * 64'h94D049BB133111EB);
    if (random_state == 0)
      random_state = 1;
  endtask

  task automatic load(input string path, input int count, input int blocks_wide, input int block_rows);
    int handle;
    if (count > DEPTH || count != 3 * blocks_wide * block_rows)
      fail($sformatf("%s: %0d vectors for %0d x %0d blocks", path, count, blocks_wide, block_rows));
    handle = $fopen(path, "r");
    if (handle == 0)
      fail($sformatf("cannot open %s", path));
    $fclose(handle);
    for (int i = 0; i < DEPTH; i++)
      expected[i] = 32'hDEAD_BEEF;
    $readmemh(path, expected, 0, count - 1);
    wb = blocks_wide;
    per_pass = blocks_wide * block_rows;
    expected_count = count;
  endtask

  task automatic restart();
    received = 0;
    mismatches = 0;
    hold_left = 0;
    stop_at = -1;
    for (int p = 1; p <= 4; p++) begin
      pass_first_ns[p] = 0;
    end
  endtask

  task automatic clear_figures();
    block_cycles = 0;
    row_change_cycles = 0;
    pass_start_cycles = 0;
  endtask

  task automatic hold(input int cycles);
    hold_left = cycles;
  endtask

  function automatic bit done();
    return received >= expected_count;
  endfunction

  // pass that the next vector belongs to, 1 to 3
  function automatic int current_pass();
    int pass_number;
    pass_number = received / per_pass + 1;
    return pass_number > 3 ? 3 : pass_number;
  endfunction

  function automatic string vector_text(input logic [31:0] word);
    return $sformatf("(%0d, %0d)", $signed(word[15:0]), $signed(word[31:16]));
  endfunction

  task automatic check_vector(input logic [31:0] word, input logic last_flag);
    int pass_number;
    int position;
    int row;
    int column;
    bit last_expected;
    pass_number = received / per_pass + 1;
    position = received % per_pass;
    row = position / wb;
    column = (row % 2 == 0) ? position % wb : wb - 1 - position % wb;
    last_expected = position == per_pass - 1;
    if (word !== expected[received] || last_flag !== last_expected) begin
      mismatches++;
      $display("BENCH FAIL vector %0d (pass %0d, block %0d,%0d): got %s last %b, expected %s last %b at %0t",
               received, pass_number, column, row, vector_text(word), last_flag,
               vector_text(expected[received]), last_expected, $time);
    end
    if (mismatches >= 4 || (mismatches > 0 && last_expected))
      fail($sformatf("%0d vectors differ", mismatches));

    // intervals between vectors
    if (position == 0) begin
      pass_first_ns[pass_number] = $time;
      if (pass_number > 1 && int'(cycle - previous_cycle) > pass_start_cycles)
        pass_start_cycles = int'(cycle - previous_cycle);
    end else if (position % wb == 0) begin
      if (int'(cycle - previous_cycle) > row_change_cycles)
        row_change_cycles = int'(cycle - previous_cycle);
    end else begin
      if (int'(cycle - previous_cycle) > block_cycles)
        block_cycles = int'(cycle - previous_cycle);
    end
    previous_cycle = cycle;
    vector_ns[received] = $time;
    if (last_expected && pass_number == 3) begin
      last_time = $time;
      last_cycle = cycle;
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (checking && armed) begin
      if (seen_valid && !seen_ready) begin
        if (!vec_valid)
          fail("vec_valid fell before the transfer");
        if (vec_data !== seen_data || vec_last !== seen_last)
          fail("vec_data or vec_last changed while stalled");
      end
    end
    if (checking && vec_valid) begin
      if (!armed)
        fail("vec_valid while no pair runs");
      if (received >= expected_count)
        fail("vector beyond the pair's last");
    end
    if (vec_valid && vec_ready && armed && received < expected_count) begin
      check_vector(vec_data, vec_last);
      received++;
    end
    if (vec_valid && vec_ready && armed && stop_at >= 0 && received > stop_at)
      fail($sformatf("vector %0d taken past the stop at %0d", received, stop_at));
    seen_valid <= vec_valid;
    seen_ready <= vec_ready;
    seen_data <= vec_data;
    seen_last <= vec_last;

    if (hold_left > 0) begin
      hold_left--;
      vec_ready <= 1'b0;
    end else if (stop_at >= 0 && received >= stop_at) begin
      vec_ready <= 1'b0;
    end else begin
      vec_ready <= backpressure_percent == 0 || random_below(100) >= backpressure_percent;
    end
  end

endmodule
