// Previous-vector write stage. Vectors are counted against pvec_last per pass
// and written to the four field-row slots of the vector band. Each component
// is saturated to a range that clamps to the same result for every candidate,
// so the rest of the candidate path works on 10-bit vx and 7-bit vy.
module me_pvec_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [6:0]  cfg_wb,
  input  logic [6:0]  hb_m1,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [31:0] in_data,
  input  logic        in_last,

  output logic        wr_en,
  output logic [8:0]  wr_addr,
  output logic [31:0] wr_data,

  input  logic        release_row,
  output logic [1:0]  pass_done,
  output logic [6:0]  rows_done,
  output logic        err
);
  localparam logic [1:0] WRITE = 2'd0;
  localparam logic [1:0] FILL = 2'd1;
  localparam logic [1:0] DROP = 2'd2;

  logic        head_valid;
  logic [31:0] head_data;
  logic        head_last;
  logic        pop;
  logic [1:0]  state;
  logic [6:0]  column;
  logic [1:0]  slot;
  logic [2:0]  occupancy;
  logic        row_free;
  logic        take;
  logic        fill;
  logic        row_end;
  logic [6:0]  last_column;
  logic        field_end;
  logic [15:0] in_vx;
  logic [15:0] in_vy;
  logic [9:0]  sat_vx;
  logic [6:0]  sat_vy;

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

  // saturation to [-512, 511] and [-64, 63]: beyond these, any update of at
  // most 8 still lands outside the vector range on the same side
  assign in_vx = head_data[15:0];
  assign in_vy = head_data[31:16];
  assign sat_vx = (&in_vx[15:9] || ~|in_vx[15:9]) ? in_vx[9:0] : {in_vx[15], {9{~in_vx[15]}}};
  assign sat_vy = (&in_vy[15:6] || ~|in_vy[15:6]) ? in_vy[6:0] : {in_vy[15], {6{~in_vy[15]}}};

  // static through a pair, registered to keep cfg_wb off the ready path
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_column <= '0;
    end else begin
      last_column <= cfg_wb - 7'd1;
    end
  end

  assign row_end = column == last_column;
  assign field_end = row_end && rows_done == hb_m1;
  assign row_free = column != 7'd0 || occupancy < 3'd4;

  assign take = state == WRITE && head_valid && pass_done != 2'd3 && row_free;
  assign fill = state == FILL && row_free;
  // an early last stays at the FIFO head until the field is complete
  assign pop = (take && !(head_last && !field_end)) || (fill && field_end) || (state == DROP && head_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= WRITE;
      column <= '0;
      slot <= '0;
      occupancy <= '0;
      pass_done <= '0;
      rows_done <= '0;
      wr_en <= 1'b0;
      wr_addr <= '0;
      wr_data <= '0;
      err <= 1'b0;
    end else if (start) begin
      state <= WRITE;
      column <= '0;
      slot <= '0;
      occupancy <= '0;
      pass_done <= '0;
      rows_done <= '0;
      wr_en <= 1'b0;
      err <= 1'b0;
    end else begin
      wr_en <= take || fill;
      err <= take && (head_last != field_end);
      wr_addr <= {slot, column};
      wr_data <= {{9{sat_vy[6]}}, sat_vy, {6{sat_vx[9]}}, sat_vx};

      occupancy <= occupancy + 3'(((take || fill) && column == 7'd0)) - 3'(release_row);

      if (take || fill) begin
        if (row_end) begin
          column <= '0;
          slot <= slot + 2'd1;
          rows_done <= field_end ? 7'd0 : rows_done + 7'd1;
        end else begin
          column <= column + 7'd1;
        end
        if (field_end) begin
          pass_done <= pass_done + 2'd1;
        end
      end

      // framing: an early last repeats its vector to the end of the field
      if (take && head_last && !field_end) begin
        state <= FILL;
      end
      if (fill && field_end) begin
        state <= WRITE;
      end
      if (take && field_end && !head_last) begin
        state <= DROP;
      end
      if (state == DROP && head_valid && head_last) begin
        state <= WRITE;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && !start) begin
      assert (!(release_row && occupancy == 3'd0)) else $error("band row released but none held");
    end
  end
endmodule
