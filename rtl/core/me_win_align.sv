// Window aligner. A candidate is matched in four issues of three consecutive
// reference lines, three words each. The first issue reads all three lines
// from nine banks, and the other three read only the two lines below and take
// the top line from the issue before, so each word is read once. We work out
// the candidate's first slot, word and clamp while it is held before the
// accept, then bank addresses for one issue per cycle. Ten captured banks are
// selected to nine row words and shifted to nine pixels per line. The aligner
// also copies each current block into the load half of the block register.
module me_win_align (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                cand_valid,
  output logic                cand_ready,
  input  logic [2:0]          cand_idx,
  input  logic [6:0]          cand_bx,
  input  logic [6:0]          cand_by,
  input  logic [9:0]          cand_vx,
  input  logic [6:0]          cand_vy,
  input  logic [7:0]          cand_pen,
  input  logic [5:0]          cand_base,
  input  logic [9:0]          cand_limit,
  input  logic [6:0]          cand_wb,
  output logic                accept,
  output logic [2:0]          accept_idx,
  output logic [9:0]          accept_vx,
  output logic [6:0]          accept_vy,
  output logic [7:0]          accept_pen,
  output logic                rd_issue,
  output logic [2:0]          rd_issue_idx,

  input  logic                blk_valid,
  output logic                blk_ready,
  input  logic [6:0]          blk_bx,
  input  logic [3:0]          blk_base,
  input  logic [9:0]          blk_first,
  input  logic [9:0]          blk_limit,
  output logic                blk_done,

  output logic [9:0]          ref_rd_en,
  output logic [9:0][9:0]     ref_rd_addr,
  input  logic [9:0][31:0]    ref_rd_data,
  output logic [3:0]          cur_rd_en,
  output logic [3:0][9:0]     cur_rd_addr,
  input  logic [3:0][31:0]    cur_rd_data,

  output logic                copy_en,
  output logic [3:0]          copy_index,
  output logic [31:0]         copy_word,

  output logic                win_valid,
  output logic [2:0][8:0][7:0] win_pixels,
  output logic [1:0]          win_fx,
  output logic [1:0]          win_fy,
  output logic [1:0]          win_pair,
  output logic                win_block_start
);

  typedef enum logic [1:0] {
    SPARE_FREE,
    SPARE_FILLING,
    SPARE_FULL,
    SPARE_HELD
  } spare_state_t;

  // Where a row's words would be read if every issue read all its lines
  typedef struct packed {
    logic [7:0] candidate;
    logic [5:0] slot;
    logic [4:0] quot;
    logic [3:0] rem;
  } row_tag_t;

  // Sideband of one issue on its way to the interpolator. The tags and read
  // flags feed only the reuse assertions, so synthesis removes them.
  typedef struct packed {
    logic [2:0][3:0]  select;
    logic [2:0]       reuse;
    row_tag_t [2:0]   tag;
    logic [2:0]       read;
    logic [1:0]       offset;
    logic             clip;
    logic [1:0]       fx;
    logic [1:0]       fy;
    logic [1:0]       pair;
    logic             block_start;
  } issue_t;

  // ---------------------------------------------------------------------------
  // Candidate fields, sampled every cycle. A candidate is accepted only after
  // it has been held for two cycles, so the first-issue arithmetic below works
  // from these registers and the throat is registered on both sides.
  logic [2:0] held_idx;
  logic [6:0] held_bx;
  logic [6:0] held_by;
  logic [9:0] held_vx;
  logic [6:0] held_vy;
  logic [7:0] held_pen;
  logic [5:0] held_base;
  logic [9:0] held_limit;
  logic [6:0] held_wb;

  always_ff @(posedge clk) begin
    held_idx <= cand_idx;
    held_bx <= cand_bx;
    held_by <= cand_by;
    held_vx <= cand_vx;
    held_vy <= cand_vy;
    held_pen <= cand_pen;
    held_base <= cand_base;
    held_limit <= cand_limit;
    held_wb <= cand_wb;
  end

  assign accept = cand_valid && cand_ready;
  assign accept_idx = held_idx;
  assign accept_vx = held_vx;
  assign accept_vy = held_vy;
  assign accept_pen = held_pen;

  // ---------------------------------------------------------------------------
  // First-issue arithmetic
  logic [6:0]  column;
  logic [4:0]  quot;
  logic [2:0]  column_rem;
  logic [3:0]  rem;
  logic        clip;
  logic [6:0]  row;
  logic [3:0]  low_sum;
  logic [6:0]  high_sum;
  logic [5:0]  slot_first;
  logic [3:0]  limit_low_sum;
  logic [7:0]  limit_high_sum;
  logic [5:0]  slot_limit;
  logic [10:0] lines_left;
  logic [3:0]  unclamped;
  logic [5:0]  slot_start;

  // word column w0 = 2 * column + vx[4], w0 div 10 and w0 mod 10
  assign column = held_bx + {{2{held_vx[9]}}, held_vx[9:5]};
  assign quot = 5'(column / 7'd5);
  assign column_rem = 3'(column % 7'd5);
  assign rem = {column_rem, held_vx[4]};

  // The third word lies past the line end only when the footprint touches
  // the right edge, where the offset is 0 and one pixel is repeated.
  assign clip = (8'(column) + 8'd1) >= 8'(held_wb);

  // slot of the first line y0 = 8 * row + vy[4:2], in eights and ones
  assign row = held_by + {{5{held_vy[6]}}, held_vy[6:5]};
  assign low_sum = {1'b0, held_base[2:0]} + {1'b0, held_vy[4:2]};
  assign high_sum = row + 7'(held_base[5:3]) + 7'(low_sum[3]);
  assign slot_first = {3'(high_sum % 7'd5), low_sum[2:0]};

  // slot of the last readable line
  assign limit_low_sum = {1'b0, held_base[2:0]} + {1'b0, held_limit[2:0]};
  assign limit_high_sum = 8'(held_limit[9:3]) + 8'(held_base[5:3]) + 8'(limit_low_sum[3]);
  assign slot_limit = {3'(limit_high_sum % 8'd5), limit_low_sum[2:0]};

  // lines from y0 on that lie at or above the limit, at most nine
  assign lines_left = {1'b0, held_limit} + 11'd1 - {1'b0, row, held_vy[4:2]};
  always_comb begin
    if (lines_left[10]) begin
      unclamped = 4'd0;
    end else if (lines_left > 11'd9) begin
      unclamped = 4'd9;
    end else begin
      unclamped = lines_left[3:0];
    end
  end

  assign slot_start = (unclamped == 4'd0) ? slot_limit : slot_first;

  // The first-issue results are registered before the candidate is accepted,
  // so a candidate is held for two cycles and this arithmetic has one of its
  // own.
  logic [5:0] prep_slot_start;
  logic [5:0] prep_slot_limit;
  logic [3:0] prep_unclamped;
  logic [4:0] prep_quot;
  logic [3:0] prep_rem;
  logic       prep_clip;
  logic       waited;

  always_ff @(posedge clk) begin
    prep_slot_start <= slot_start;
    prep_slot_limit <= slot_limit;
    prep_unclamped <= unclamped;
    prep_quot <= quot;
    prep_rem <= rem;
    prep_clip <= clip;
  end

  // ---------------------------------------------------------------------------
  // Issue sequencer: four issues per candidate, one candidate every four cycles
  logic       active;
  logic [1:0] phase;
  logic       cand_ready_next;

  logic [5:0] cand_slot;
  logic [5:0] cand_slot_limit;
  logic [3:0] cand_unclamped;
  logic [4:0] cand_quot;
  logic [3:0] cand_rem;
  logic       cand_clip;
  logic [1:0] cand_offset;
  logic [1:0] cand_fx;
  logic [1:0] cand_fy;
  logic [2:0] cand_number;
  logic       cand_block_start;
  logic [2:0] last_idx;
  logic [7:0] cand_serial;

  spare_state_t spare_state;
  spare_state_t spare_next;

  logic [5:0] slot_step;
  logic [5:0] slot_next;
  logic       use_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      phase <= 2'd0;
      cand_ready <= 1'b0;
      last_idx <= 3'd7;
      waited <= 1'b0;
      cand_serial <= 8'd0;
    end else begin
      cand_ready <= cand_ready_next;
      waited <= cand_valid && !accept;
      if (accept) begin
        active <= 1'b1;
        phase <= 2'd0;
        last_idx <= held_idx;
        cand_serial <= cand_serial + 8'd1;
      end else if (active) begin
        phase <= phase + 2'd1;
        if (phase == 2'd3) begin
          active <= 1'b0;
        end
      end
    end
  end

  // A candidate may be taken when the aligner is free at the next edge and
  // its first-issue results are registered. The first of a block also waits
  // for its block copy to complete.
  assign cand_ready_next = cand_valid && waited && !accept && (!active || phase[1])
                           && (cand_idx != 3'd0 || spare_next == SPARE_FULL);

  always_ff @(posedge clk) begin
    if (accept) begin
      cand_slot_limit <= prep_slot_limit;
      cand_unclamped <= prep_unclamped;
      cand_quot <= prep_quot;
      cand_rem <= prep_rem;
      cand_clip <= prep_clip;
      cand_offset <= held_vx[3:2];
      cand_fx <= held_vx[1:0];
      cand_fy <= held_vy[1:0];
      cand_number <= held_idx;
      cand_block_start <= (held_idx == 3'd0);
    end
  end

  // Slot of this issue's first line, two lines on per issue until the limit.
  // Only the reuse assertions use it, because the banks and bases below step
  // on their own.
  assign slot_step = (cand_slot >= 6'd38) ? cand_slot - 6'd38 : cand_slot + 6'd2;
  assign slot_next = use_step ? slot_step : cand_slot_limit;

  // The issue's first bank ((3 slot + w0) mod 10) and its three row bases
  // (24 slot) are registers of their own. A step of two slots adds 6 to the
  // bank and 48 to each base, both modulo the ring, so only the candidate's
  // start needs the full arithmetic, and that is done from the registered
  // first-issue results when the candidate is accepted. Once an issue passes
  // the limit, no later issue of the candidate reads, so both are held.
  function automatic logic [3:0] slot_bank(input logic [5:0] slot, input logic [3:0] word_rem);
    logic [4:0] sum;
    sum = 5'((3 * slot) % 10) + 5'(word_rem);
    return (sum >= 5'd10) ? 4'(sum - 5'd10) : sum[3:0];
  endfunction

  function automatic logic [9:0] slot_base(input logic [5:0] slot, input int rows);
    logic [6:0] row_slot;
    row_slot = 7'(slot) + 7'(rows);
    return 10'(24 * ((row_slot >= 7'd40) ? row_slot - 7'd40 : row_slot));
  endfunction

  logic [3:0]      cand_first_bank;
  logic [2:0][9:0] cand_row_base;

  assign use_step = {1'b0, phase, 1'b0} + 4'd2 < cand_unclamped;

  // These registers are reset although every candidate loads them, because
  // the synthesized step and hold logic reads each register's own value, and
  // in four-state simulation an unknown start then survived every load.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_slot <= '0;
      cand_first_bank <= '0;
      cand_row_base <= '0;
    end else if (accept) begin
      cand_slot <= prep_slot_start;
      cand_first_bank <= slot_bank(prep_slot_start, prep_rem);
      for (int r = 0; r < 3; r++) begin
        cand_row_base[r] <= slot_base(prep_slot_start, r);
      end
    end else if (active) begin
      cand_slot <= slot_next;
      if (use_step) begin
        cand_first_bank <= (cand_first_bank >= 4'd4) ? cand_first_bank - 4'd4 : cand_first_bank + 4'd6;
        for (int r = 0; r < 3; r++) begin
          cand_row_base[r] <= (cand_row_base[r] >= 10'd912) ? cand_row_base[r] - 10'd912
                                                           : cand_row_base[r] + 10'd48;
        end
      end
    end
  end

  // Checked only out of reset: while rst_n is low, cand_ready is cleared and
  // nothing is accepted, but a simulation that starts from random values sees
  // the clear only at the first clock edge.
  always_ff @(posedge clk) begin
    if (rst_n && accept) begin
      assert (held_idx == last_idx + 3'd1)
        else $error("me_win_align: candidate %0d follows %0d", held_idx, last_idx);
      assert (!clip || held_vx[3:2] == 2'd0)
        else $error("me_win_align: candidate footprint crosses the right edge");
    end
  end

  // ---------------------------------------------------------------------------
  // Bank addresses of one issue. Row r of the issue holds slot
  // cand_slot + min(r, extra), and its three words lie in consecutive banks
  // from (w0 + 3 slot) mod 10, so bank b serves entry (b - first) mod 10 of
  // the nine, row-major. In issues 1 to 3 row 0 is the last row of the issue
  // before and is not read, and with extra at 0 nothing is read, because every
  // row repeats that same line.
  logic [3:0]  first_line;
  logic [1:0]  extra;
  logic [3:0]  first_bank;
  logic [2:0][1:0][9:0] row_address;
  logic [9:0]       issue_en;
  logic [9:0][9:0]  issue_addr;
  logic [2:0][3:0]  issue_select;
  logic [2:0]       issue_reuse;

  assign first_line = {1'b0, phase, 1'b0};

  always_comb begin
    if (first_line >= cand_unclamped) begin
      extra = 2'd0;
    end else if (cand_unclamped - first_line >= 4'd3) begin
      extra = 2'd2;
    end else begin
      extra = 2'(cand_unclamped - first_line - 4'd1);
    end
  end

  assign first_bank = cand_first_bank;

  for (genvar r = 0; r < 3; r++) begin : g_row_address
    for (genvar c = 0; c < 2; c++) begin : g_carry
      assign row_address[r][c] = cand_row_base[r] + 10'(cand_quot) + 10'(c);
    end
  end

  always_comb begin
    for (int b = 0; b < 10; b++) begin
      logic [3:0] entry;
      logic [1:0] line;
      logic [1:0] word;
      entry = (4'(b) >= first_bank) ? 4'(4'(b) - first_bank) : 4'(4'(b) + 4'd10 - first_bank);
      line = (entry >= 4'd6) ? 2'd2 : (entry >= 4'd3) ? 2'd1 : 2'd0;
      word = 2'(entry - 4'(3 * line));
      issue_en[b] = active && entry != 4'd9 && line <= extra && !(line == 2'd0 && issue_reuse[0])
                    && !(word == 2'd2 && cand_clip);
      issue_addr[b] = row_address[line][(5'(cand_rem) + 5'(word)) >= 5'd10];
    end
    for (int r = 0; r < 3; r++) begin
      logic [4:0] select_sum;
      select_sum = 5'(first_bank) + 5'(3 * ((2'(r) <= extra) ? r : extra));
      issue_select[r] = (select_sum >= 5'd10) ? 4'(select_sum - 5'd10) : select_sum[3:0];
    end
  end

  // rows taken from the issue before
  assign issue_reuse[0] = phase != 2'd0;
  assign issue_reuse[1] = phase != 2'd0 && extra == 2'd0;
  assign issue_reuse[2] = issue_reuse[1];

  // tags of the rows as read with no reuse, and whether their banks are read
  row_tag_t [2:0] issue_tag;
  logic [2:0]     issue_read;

  always_comb begin
    for (int r = 0; r < 3; r++) begin
      logic [6:0] tag_slot;
      tag_slot = 7'(cand_slot) + 7'((2'(r) <= extra) ? r : extra);
      issue_tag[r].candidate = cand_serial;
      issue_tag[r].slot = 6'((tag_slot >= 7'd40) ? tag_slot - 7'd40 : tag_slot);
      issue_tag[r].quot = cand_quot;
      issue_tag[r].rem = cand_rem;
      issue_read[r] = 1'b1;
      for (int j = 0; j < 3; j++) begin
        issue_read[r] = issue_read[r] && (issue_en[(int'(issue_select[r]) + j) % 10] || (j == 2 && cand_clip));
      end
    end
  end

  issue_t issue_a;
  issue_t issue_r;
  issue_t issue_q;
  issue_t issue_x;
  logic   valid_a;
  logic   valid_r;
  logic   valid_q;
  logic   valid_x;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_rd_en <= '0;
      valid_a <= 1'b0;
      valid_r <= 1'b0;
      valid_q <= 1'b0;
      valid_x <= 1'b0;
      rd_issue <= 1'b0;
    end else begin
      ref_rd_en <= issue_en;
      valid_a <= active;
      valid_r <= valid_a;
      valid_q <= valid_r;
      valid_x <= valid_q;
      rd_issue <= valid_a && issue_a.pair == 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    ref_rd_addr <= issue_addr;
    issue_a.select <= issue_select;
    issue_a.reuse <= issue_reuse;
    issue_a.tag <= issue_tag;
    issue_a.read <= issue_read;
    issue_a.offset <= cand_offset;
    issue_a.clip <= cand_clip;
    issue_a.fx <= cand_fx;
    issue_a.fy <= cand_fy;
    issue_a.pair <= phase;
    issue_a.block_start <= cand_block_start && phase == 2'd0;
    issue_r <= issue_a;
    issue_q <= issue_r;
    issue_x <= issue_q;
    rd_issue_idx <= cand_number;
  end

  // ---------------------------------------------------------------------------
  // Ten banks to nine row words. Word j of row r comes from bank
  // (select[r] + j) mod 10, or the row repeats row 2 of the issue before,
  // which was registered at the previous edge.
  typedef struct packed {
    logic        read;
    row_tag_t    tag;
    logic [95:0] words;
  } row_t;

  logic [2:0][9:0][31:0] rotated;
  row_t [2:0]            bank_rows;
  row_t [2:0]            rows;

  for (genvar j = 0; j < 3; j++) begin : g_rotate
    for (genvar i = 0; i < 10; i++) begin : g_bank
      assign rotated[j][i] = ref_rd_data[(i + j) % 10];
    end
  end

  always_comb begin
    for (int r = 0; r < 3; r++) begin
      bank_rows[r].read = issue_q.read[r];
      bank_rows[r].tag = issue_q.tag[r];
      for (int j = 0; j < 3; j++) begin
        bank_rows[r].words[32 * j +: 32] = rotated[j][issue_q.select[r]];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 3; r++) begin
      rows[r] <= issue_q.reuse[r] ? rows[2] : bank_rows[r];
    end
  end

  // A reused row must be row 2 of the same candidate's issue before, and
  // every registered row must hold the line that a full read would give.
  always_ff @(posedge clk) begin
    if (rst_n && valid_q && issue_q.reuse != 3'd0) begin
      assert (valid_x && issue_x.tag[2].candidate == issue_q.tag[0].candidate
              && issue_x.pair + 2'd1 == issue_q.pair)
        else $error("me_win_align: issue %0d reuses a row of another issue", issue_q.pair);
      for (int r = 0; r < 3; r++) begin
        assert (!issue_q.reuse[r] || issue_q.tag[r] == issue_x.tag[2])
          else $error("me_win_align: issue %0d row %0d reuses slot %0d for slot %0d", issue_q.pair, r,
                      issue_x.tag[2].slot, issue_q.tag[r].slot);
      end
    end
    if (rst_n && valid_x) begin
      for (int r = 0; r < 3; r++) begin
        assert (rows[r].read && rows[r].tag == issue_x.tag[r])
          else $error("me_win_align: issue %0d row %0d holds slot %0d of candidate %0d, read %0d, for slot %0d",
                      issue_x.pair, r, rows[r].tag.slot, rows[r].tag.candidate, rows[r].read,
                      issue_x.tag[r].slot);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Twelve pixels to nine per line
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_valid <= 1'b0;
    end else begin
      win_valid <= valid_x;
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 3; r++) begin
      for (int i = 0; i < 8; i++) begin
        win_pixels[r][i] <= rows[r].words[8 * (int'(issue_x.offset) + i) +: 8];
      end
      win_pixels[r][8] <= issue_x.clip ? rows[r].words[63:56]
                                       : rows[r].words[8 * (int'(issue_x.offset) + 8) +: 8];
    end
    win_fx <= issue_x.fx;
    win_fy <= issue_x.fy;
    win_pair <= issue_x.pair;
    win_block_start <= issue_x.block_start;
  end

  // ---------------------------------------------------------------------------
  // Block copy: 16 reads of the current store, one word a cycle, into the
  // load half of the block register
  logic       copy_active;
  logic [3:0] copy_count;
  logic [6:0] copy_bx;
  logic [3:0] copy_base;
  logic [9:0] copy_first;
  logic [9:0] copy_limit;
  logic       blk_accept;
  logic [9:0] copy_line;
  logic [9:0] copy_line_clamped;

  logic       fetch_valid;
  logic [3:0] fetch_slot;
  logic [3:0] fetch_index;
  logic       read_valid;
  logic [1:0] read_bank;
  logic [3:0] read_index;
  logic       return_valid;
  logic [1:0] return_bank;
  logic [3:0] return_index;
  logic       capture_valid;
  logic [1:0] capture_bank;
  logic [3:0] capture_index;
  logic [9:0] cur_address;

  assign blk_accept = blk_valid && blk_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_active <= 1'b0;
      copy_count <= 4'd0;
    end else if (blk_accept) begin
      copy_active <= 1'b1;
      copy_count <= 4'd0;
    end else if (copy_active) begin
      copy_count <= copy_count + 4'd1;
      if (copy_count == 4'd15) begin
        copy_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (blk_accept) begin
      copy_bx <= blk_bx;
      copy_base <= blk_base;
      copy_first <= blk_first;
      copy_limit <= blk_limit;
    end
  end

  // line, then slot
  assign copy_line = copy_first + 10'(copy_count[3:1]);
  assign copy_line_clamped = (copy_line > copy_limit) ? copy_limit : copy_line;

  // bank and address of word 2 bx + half of that line
  assign cur_address = 10'(60 * fetch_slot) + 10'(copy_bx[6:1]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      read_valid <= 1'b0;
      return_valid <= 1'b0;
      capture_valid <= 1'b0;
      cur_rd_en <= '0;
      blk_done <= 1'b0;
      copy_en <= 1'b0;
    end else begin
      fetch_valid <= copy_active;
      read_valid <= fetch_valid;
      return_valid <= read_valid;
      capture_valid <= return_valid;
      for (int b = 0; b < 4; b++) begin
        cur_rd_en[b] <= fetch_valid && {copy_bx[0] ^ fetch_slot[0], fetch_index[0]} == 2'(b);
      end
      blk_done <= read_valid && read_index == 4'd15;
      copy_en <= capture_valid;
    end
  end

  always_ff @(posedge clk) begin
    fetch_slot <= copy_base + copy_line_clamped[3:0];
    fetch_index <= copy_count;
    for (int b = 0; b < 4; b++) begin
      cur_rd_addr[b] <= cur_address;
    end
    read_bank <= {copy_bx[0] ^ fetch_slot[0], fetch_index[0]};
    read_index <= fetch_index;
    return_bank <= read_bank;
    return_index <= read_index;
    capture_bank <= return_bank;
    capture_index <= return_index;
    copy_word <= cur_rd_data[capture_bank];
    copy_index <= capture_index;
  end

  // ---------------------------------------------------------------------------
  // Load half of the block register
  always_comb begin
    spare_next = spare_state;
    case (spare_state)
      SPARE_FREE: begin
        if (blk_accept) begin
          spare_next = SPARE_FILLING;
        end
      end
      SPARE_FILLING: begin
        if (copy_en && copy_index == 4'd15) begin
          spare_next = SPARE_FULL;
        end
      end
      SPARE_FULL: begin
        if (accept && held_idx == 3'd0) begin
          spare_next = SPARE_HELD;
        end
      end
      // The load half is released when the new block's first issue has its
      // addresses. A copy accepted after that writes six edges later, one
      // edge after that issue has moved the block into the active half.
      SPARE_HELD: begin
        if (valid_a && issue_a.block_start) begin
          spare_next = SPARE_FREE;
        end
      end
      default: begin
        spare_next = SPARE_FREE;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spare_state <= SPARE_FREE;
      blk_ready <= 1'b0;
    end else begin
      spare_state <= spare_next;
      blk_ready <= spare_next == SPARE_FREE;
    end
  end

endmodule
