`timescale 1ns/1ps
// Power probes, bound into the RTL SRAM wrappers, the aligner and the vector
// sink. The signoff bench never reaches inside the design, so only
// checks/macro_access.py and checks/rank_rows.py compile this file, after the
// bench's own files.

// Accesses of one SRAM in the window: clock edges with the port's MEN high
module tb_access_probe (
  input logic clk,
  input logic rd_en,
  input logic wr_en
);
  real    from_ns;
  real    to_ns;
  longint reads;
  longint writes;

  initial begin
    from_ns = 0.0;
    to_ns = -1.0;
    reads = 0;
    writes = 0;
    void'($value$plusargs("access_from_ns=%f", from_ns));
    void'($value$plusargs("access_to_ns=%f", to_ns));
  end

  // The window's ends are the bench's whole-ns times of two clock edges. The
  // edge at from_ns closes the cycle before the window and the one at to_ns
  // closes its last cycle, so each end is moved half a ns past its edge.
  always @(posedge clk) begin
    if ($realtime > from_ns + 0.5 && $realtime <= to_ns + 0.5) begin
      if (rd_en)
        reads++;
      if (wr_en)
        writes++;
    end
  end

  final begin
    if (to_ns > from_ns)
      $display("access probe: %m reads %0d writes %0d", reads, writes);
  end
endmodule

// Candidates that the aligner accepts in the window, counted at the same
// clock edges as the accesses, so that the check can give reference reads
// per candidate
module tb_candidate_probe (
  input logic clk,
  input logic accept
);
  real    from_ns;
  real    to_ns;
  longint accepted;

  initial begin
    from_ns = 0.0;
    to_ns = -1.0;
    accepted = 0;
    void'($value$plusargs("access_from_ns=%f", from_ns));
    void'($value$plusargs("access_to_ns=%f", to_ns));
  end

  always @(posedge clk) begin
    if ($realtime > from_ns + 0.5 && $realtime <= to_ns + 0.5 && accept)
      accepted++;
  end

  final begin
    if (to_ns > from_ns)
      $display("candidate probe: %m accepted %0d", accepted);
  end
endmodule

// Time of every vector of a pair, printed once the sink has taken the last
module tb_vector_probe (
  input logic clk
);
  bit printed = 1'b0;

  always @(negedge clk) begin
    if (tb_vector_sink.received == 0) begin
      printed = 1'b0;
    end else if (!printed && tb_vector_sink.received == tb_vector_sink.expected_count) begin
      printed = 1'b1;
      $display("vector probe: wb %0d vectors %0d", tb_vector_sink.wb, tb_vector_sink.received);
      for (int i = 0; i < tb_vector_sink.received; i++)
        $display("vector probe: vector %0d at %0d", i, tb_vector_sink.vector_ns[i]);
    end
  end
endmodule

`ifdef TOGGLE_MARKS
// Toggle counts written at given times. The counts are Verilator's toggle
// coverage, so this part is built only with --coverage-toggle. The file given
// by +toggle_marks=FILE lists the times in ns, one a line, and
// +toggle_prefix=PATH names the dumps, PATH_N.dat for the Nth time. Each dump
// holds the counts from the start of the run and goes half a ns after its
// mark, as the access probe's window ends do.
module tb_toggle_marks;
  string  marks_path;
  string  prefix;
  string  dump_path;
  int     handle;
  real    mark;
  real    marks[$];

  initial begin
    prefix = "toggles";
    void'($value$plusargs("toggle_prefix=%s", prefix));
    if ($value$plusargs("toggle_marks=%s", marks_path)) begin
      handle = $fopen(marks_path, "r");
      if (handle == 0)
        $fatal(1, "toggle marks: cannot open %s", marks_path);
      while ($fscanf(handle, "%f", mark) == 1)
        marks.push_back(mark);
      $fclose(handle);
      foreach (marks[i]) begin
        if (marks[i] + 0.5 > $realtime)
          #(marks[i] + 0.5 - $realtime);
        dump_path = $sformatf("%s_%0d.dat", prefix, i);
        $c("Verilated::threadContextp()->coveragep()->write(", dump_path, ");");
        $display("toggle marks: %0d at %0.1f ns written", i, $realtime);
      end
    end
  end
endmodule

bind gumweed_me_tb tb_toggle_marks u_toggle_marks ();
`endif

bind me_sram_2p_1024x32 tb_access_probe u_access_probe (
  .clk   (clk),
  .rd_en (rd_en),
  .wr_en (wr_en)
);

bind me_sram_2p_512x32 tb_access_probe u_access_probe (
  .clk   (clk),
  .rd_en (rd_en),
  .wr_en (wr_en)
);

bind me_sram_2p_256x32 tb_access_probe u_access_probe (
  .clk   (clk),
  .rd_en (rd_en),
  .wr_en (wr_en)
);

bind me_win_align tb_candidate_probe u_candidate_probe (
  .clk    (clk),
  .accept (accept)
);

bind tb_vector_sink tb_vector_probe u_vector_probe (
  .clk (clk)
);
