// Luma write stage, used for the reference and the current store. Words are
// counted against *_last per pass and written to a ring of line slots whose
// pointer runs on across the passes of a pair. A new line starts only while a
// slot is free, and the blocks free slots by row.
module me_luma_in #(
  parameter int SLOTS = 40,
  parameter int SLOT_BITS = 6
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      start,
  input  logic [6:0]                cfg_wb,
  input  logic [9:0]                cfg_hl,

  input  logic                      in_valid,
  output logic                      in_ready,
  input  logic [31:0]               in_data,
  input  logic                      in_last,

  output logic                      wr_en,
  output logic [SLOT_BITS-1:0]      wr_slot,
  output logic [7:0]                wr_word,
  output logic [31:0]               wr_data,

  input  logic                      release_en,
  input  logic [5:0]                release_lines,
  output logic [1:0]                pass_done,
  output logic [9:0]                lines_done,
  output logic [2:0][SLOT_BITS-1:0] pass_base,
  output logic [2:0][9:0]           pass_limit,
  output logic                      err
);
  localparam logic [1:0] WRITE = 2'd0;
  localparam logic [1:0] FILL = 2'd1;
  localparam logic [1:0] DROP = 2'd2;

  logic                 head_valid;
  logic [31:0]          head_data;
  logic                 head_last;
  logic                 pop;
  logic [1:0]           state;
  logic [7:0]           word;
  logic [SLOT_BITS-1:0] slot;
  logic [SLOT_BITS-1:0] slot_next;
  logic [5:0]           occupancy;
  logic [7:0]           last_word;
  logic [9:0]           last_line;
  logic                 take;
  logic                 fill;
  logic                 line_end;
  logic                 picture_end;
  logic                 pass_end;

  me_stream_fifo u_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (start),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_data    (in_data),
    .in_last    (in_last),
    .head_valid (head_valid),
    .head_data  (head_data),
    .head_last  (head_last),
    .pop        (pop)
  );

  // The configuration is static through a pair and settles two cycles before
  // its start, so the picture size is registered to keep the cfg ports off the
  // FIFO's ready path.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_word <= '0;
      last_line <= '0;
    end else begin
      last_word <= {cfg_wb - 7'd1, 1'b1};
      last_line <= cfg_hl - 10'd1;
    end
  end

  assign line_end = word == last_word;
  assign picture_end = line_end && lines_done == last_line;
  assign slot_next = slot == SLOT_BITS'(SLOTS - 1) ? '0 : slot + 1'b1;

  // a line takes its slot with its first word
  assign take = state == WRITE && head_valid && pass_done != 2'd3
                && (word != 8'd0 || occupancy < 6'(SLOTS));
  assign fill = state == FILL;
  // an early last stays at the FIFO head until its line is complete
  assign pop = (take && !(head_last && !line_end && !picture_end)) || (fill && line_end)
               || (state == DROP && head_valid);
  assign pass_end = (take && (picture_end || (head_last && line_end))) || (fill && line_end);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= WRITE;
      word <= '0;
      slot <= '0;
      occupancy <= '0;
      pass_done <= '0;
      lines_done <= '0;
      pass_base <= '0;
      pass_limit <= '0;
      wr_en <= 1'b0;
      wr_slot <= '0;
      wr_word <= '0;
      wr_data <= '0;
      err <= 1'b0;
    end else if (start) begin
      state <= WRITE;
      word <= '0;
      slot <= '0;
      occupancy <= '0;
      pass_done <= '0;
      lines_done <= '0;
      pass_base <= '0;
      pass_limit <= {3{last_line}};
      wr_en <= 1'b0;
      err <= 1'b0;
    end else begin
      wr_en <= take || fill;
      err <= take && (head_last != picture_end);
      wr_slot <= slot;
      wr_word <= word;
      wr_data <= head_data;

      occupancy <= occupancy + 6'(take && word == 8'd0) - (release_en ? release_lines : 6'd0);

      // word, line and pass counters
      if (take || fill) begin
        if (pass_end) begin
          word <= '0;
          slot <= slot_next;
          lines_done <= '0;
          pass_done <= pass_done + 2'd1;
          if (pass_done != 2'd2) begin
            pass_base[pass_done + 2'd1] <= slot_next;
          end
        end else if (line_end) begin
          word <= '0;
          slot <= slot_next;
          lines_done <= lines_done + 10'd1;
        end else begin
          word <= word + 8'd1;
        end
      end

      // framing: an early last repeats its word to the end of the line, and
      // the lines after it read as that line
      if (take && head_last && !picture_end) begin
        pass_limit[pass_done] <= lines_done;
        if (!line_end) begin
          state <= FILL;
        end
      end
      if (fill && line_end) begin
        state <= WRITE;
      end
      if (take && picture_end && !head_last) begin
        state <= DROP;
      end
      if (state == DROP && head_valid && head_last) begin
        state <= WRITE;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && !start) begin
      assert (!(release_en && release_lines > occupancy)) else $error("more lines released than held");
    end
  end
endmodule
