`timescale 1ns/1ps
// Isolation check of gumweed_me with me_core's outputs unknown while it is
// off, then a picture pair of three passes after the last power-up
module iso_tb;

  localparam string CHECK_NAME = "iso";

  `include "harness.svh"

`ifdef AON_REGISTER_LIST
  `include "aon_registers.svh"
`else
  localparam int AON_REGISTERS = 0;
`endif

  localparam int MAX_WORDS = 32768;
  localparam int MAX_VECTORS = 4096;

  // Case files, as tests/cases/README.rst describes them
  string       case_name;
  logic [31:0] cfg [8];
  logic [32:0] ref_words [MAX_WORDS];
  logic [32:0] cur_words [MAX_WORDS];
  logic [32:0] pvec_words [MAX_WORDS];
  logic [31:0] expected [MAX_VECTORS];
  int          wb;
  int          hb;
  int          per_pass;
  int          ref_count;
  int          cur_count;
  int          pvec1_count;
  int          expect_count;

  task automatic load_case();
    string folder;
    folder = {"tests/cases/", case_name, "/"};
    for (int i = 0; i < 8; i++)
      cfg[i] = 'x;
    $readmemh({folder, "cfg.hex"}, cfg);
    if (unknown({cfg[0], cfg[1], cfg[2], cfg[3], cfg[4], cfg[5], cfg[6], cfg[7]})) begin
      $display("%s FAIL: %scfg.hex is missing or short", CHECK_NAME, folder);
      $finish;
    end
    wb = int'(cfg[0][6:0]);
    hb = (int'(cfg[0][25:16]) + 7) / 8;
    per_pass = wb * hb;
    ref_count = int'(cfg[4]);
    cur_count = int'(cfg[5]);
    pvec1_count = int'(cfg[6]);
    expect_count = int'(cfg[7]);
    if (ref_count > MAX_WORDS || cur_count > MAX_WORDS || pvec1_count + 2 * per_pass > MAX_WORDS
        || expect_count > MAX_VECTORS || expect_count != 3 * per_pass || wb > 128) begin
      $display("%s FAIL: case %s does not fit the bench (%0d x %0d blocks)", CHECK_NAME, case_name, wb, hb);
      $finish;
    end
    $readmemh({folder, "ref.hex"}, ref_words, 0, ref_count - 1);
    $readmemh({folder, "cur.hex"}, cur_words, 0, cur_count - 1);
    $readmemh({folder, "pvec1.hex"}, pvec_words, 0, pvec1_count - 1);
    $readmemh({folder, "expect.hex"}, expected, 0, expect_count - 1);
    if (ref_words[ref_count - 1] !== {1'b1, ref_words[ref_count - 1][31:0]}
        || cur_words[cur_count - 1] !== {1'b1, cur_words[cur_count - 1][31:0]}
        || pvec_words[pvec1_count - 1] !== {1'b1, pvec_words[pvec1_count - 1][31:0]}
        || unknown(expected[expect_count - 1])) begin
      $display("%s FAIL: a file of case %s is missing or short", CHECK_NAME, case_name);
      $finish;
    end
  endtask

  // ME supply. While it is off, every output of me_core is unknown. Icarus
  // cannot force an RTL output variable that is driven continuously, so on
  // the RTL we force the clamp inputs, which every me_core output that the
  // always-on logic uses passes. On netlists the ports themselves are forced.
  task automatic supply_off();
`ifdef GATE_LEVEL
    force dut.u_core.scan_out = 'x;
    force dut.u_core.sts_busy = 'x;
    force dut.u_core.sts_pass = 'x;
    force dut.u_core.sts_done = 'x;
    force dut.u_core.sts_err = 'x;
    force dut.u_core.ref_ready = 'x;
    force dut.u_core.cur_ready = 'x;
    force dut.u_core.pvec_ready = 'x;
    force dut.u_core.vec_valid = 'x;
    force dut.u_core.vec_data = 'x;
    force dut.u_core.vec_last = 'x;
`else
    force dut.u_clamp_ready.data_in = 'x;
    force dut.u_clamp_vec.data_in = 'x;
    force dut.u_clamp_status.data_in = 'x;
    force dut.u_clamp_scan.data_in = 'x;
`endif
  endtask

  task automatic supply_on();
`ifdef GATE_LEVEL
    release dut.u_core.scan_out;
    release dut.u_core.sts_busy;
    release dut.u_core.sts_pass;
    release dut.u_core.sts_done;
    release dut.u_core.sts_err;
    release dut.u_core.ref_ready;
    release dut.u_core.cur_ready;
    release dut.u_core.pvec_ready;
    release dut.u_core.vec_valid;
    release dut.u_core.vec_data;
    release dut.u_core.vec_last;
`else
    release dut.u_clamp_ready.data_in;
    release dut.u_clamp_vec.data_in;
    release dut.u_clamp_status.data_in;
    release dut.u_clamp_scan.data_in;
`endif
  endtask

  // Always-on registers, checked on both clocks while ME is off
  bit isolated_checks = 0;
  int register_checks = 0;

  task automatic check_registers(input string stage);
`ifdef AON_REGISTER_LIST
    int found;
    found = unknown_registers(stage);
    if (found > 0)
      fail($sformatf("%s: %0d always-on registers unknown", stage, found));
    register_checks++;
`else
    fail("the bench was built without the register list");
`endif
  endtask

  string phase = "reset";

  always @(negedge clk_core)
    if (isolated_checks)
      check_registers(phase);

  always @(negedge hclk)
    if (isolated_checks)
      check_registers(phase);

  // While ME is off, every output must stay known at every moment, not only
  // at the clock edges.
  always @(hrdata, hreadyout, hresp, irq, pwr_me_idle, scan_out, ref_ready, cur_ready, pvec_ready, vec_valid,
           vec_data, vec_last)
    if (isolated_checks && unknown({hrdata, hreadyout, hresp, irq, pwr_me_idle, scan_out, ref_ready, cur_ready,
                                    pvec_ready, vec_valid, vec_data, vec_last}))
      fail($sformatf("%s: an output is unknown: hrdata %h hreadyout %b hresp %b irq %b pwr_me_idle %b scan_out %b ready %b%b%b vec_valid %b vec_data %h vec_last %b",
                     phase, hrdata, hreadyout, hresp, irq, pwr_me_idle, scan_out, ref_ready, cur_ready, pvec_ready,
                     vec_valid, vec_data, vec_last));

  task automatic expect_isolated();
    logic [31:0] status;
    ahb_read(ADDR_STATUS, status);
    if (status !== 32'h10)
      fail($sformatf("%s: STATUS reads 0x%08x while isolated", phase, status));
  endtask

  task automatic wait_idle();
    for (int cycles = 0; pwr_me_idle !== 1'b1; cycles++) begin
      if (cycles > 1000) begin
        $display("%s FAIL: %s: pwr_me_idle stays low", CHECK_NAME, phase);
        $finish;
      end
      @(posedge clk_core);
    end
  endtask

  task automatic power_up();
    phase = "power-up";
    repeat (3) @(posedge hclk);
    pwr_me_good = 1'b1;
    isolated_checks = 0;
    supply_on();
    repeat (5) @(posedge clk_core);
    #(CORE_PERIOD * 0.3);
    pwr_me_iso = 1'b0;
    repeat (18) @(posedge clk_core);
    wait_me_ready();
  endtask

  // Streams. The sources offer words whenever they have them, the sink takes
  // vectors with a little back-pressure, and the frame store turns each
  // pass's output back into raster order as the next pass's field.
  bit          streaming = 0;
  int          ref_index = 0;
  int          cur_index = 0;
  int          pvec_index = 0;
  int          pvec_available = 0;
  int          received = 0;
  longint unsigned core_cycle = 0;
  longint unsigned last_move = 0;
  logic [31:0] row_vectors [128];

  always @(posedge clk_core) begin
    int next;
    core_cycle <= core_cycle + 1;
    next = ref_index + int'(ref_valid === 1'b1 && ref_ready === 1'b1);
    ref_index <= next;
    ref_valid <= streaming && next < ref_count;
    {ref_last, ref_data} <= streaming && next < ref_count ? ref_words[next] : 'x;
  end

  always @(posedge clk_core) begin
    int next;
    next = cur_index + int'(cur_valid === 1'b1 && cur_ready === 1'b1);
    cur_index <= next;
    cur_valid <= streaming && next < cur_count;
    {cur_last, cur_data} <= streaming && next < cur_count ? cur_words[next] : 'x;
  end

  always @(posedge clk_core) begin
    int next;
    next = pvec_index + int'(pvec_valid === 1'b1 && pvec_ready === 1'b1);
    pvec_index <= next;
    pvec_valid <= streaming && next < pvec_available;
    {pvec_last, pvec_data} <= streaming && next < pvec_available ? pvec_words[next] : 'x;
  end

  always @(posedge clk_core) begin
    int position;
    int row;
    int offset;
    int base;
    vec_ready <= core_cycle % 7 != 3;
    if (streaming && vec_valid === 1'b1 && vec_ready === 1'b1) begin
      position = received % per_pass;
      row = position / wb;
      offset = position % wb;
      if (received >= expect_count) begin
        fail($sformatf("vector %0d beyond the pair", received));
      end else if (vec_data !== expected[received] || vec_last !== (position == per_pass - 1)) begin
        fail($sformatf("vector %0d (pass %0d, row %0d): 0x%08x last %b, expected 0x%08x last %b", received,
                       received / per_pass + 1, row, vec_data, vec_last, expected[received],
                       position == per_pass - 1));
      end
      row_vectors[row % 2 == 0 ? offset : wb - 1 - offset] = vec_data;
      if (offset == wb - 1 && received / per_pass < 2) begin
        base = pvec1_count + (received / per_pass) * per_pass + row * wb;
        for (int x = 0; x < wb; x++)
          pvec_words[base + x] = {row == hb - 1 && x == wb - 1, row_vectors[x]};
        pvec_available <= base + wb;
      end
      received++;
    end
    if (ref_index + cur_index + pvec_index + received != last_move)
      last_move <= ref_index + cur_index + pvec_index + received;
  end

  // IRQ_STATUS.PASS_DONE is set at each pass end, whether enabled or not,
  // so a completed pair leaves both it and DONE.
  localparam logic [31:0] irq_bits = 32'h1F;
  localparam logic [31:0] irq_after_pair = 32'h11;

  task automatic run_pair(output longint unsigned cycles);
    logic [31:0] status;
    longint unsigned started;
    longint unsigned idle_since;
    longint unsigned seen;
    ahb_write(ADDR_IRQ_STATUS, irq_bits);
    ahb_write(ADDR_IRQ_ENABLE, irq_bits);
    ahb_write(ADDR_SIZE, cfg[0]);
    ahb_write(ADDR_PEN0, cfg[1]);
    ahb_write(ADDR_PEN1, cfg[2]);
    ahb_write(ADDR_SEED, cfg[3]);
    pvec_available = pvec1_count;
    streaming = 1;
    ahb_write(ADDR_CTRL, 32'h1);
    started = core_cycle;
    idle_since = core_cycle;
    seen = last_move;
    while (received < expect_count) begin
      @(posedge clk_core);
      if (last_move != seen) begin
        seen = last_move;
        idle_since = core_cycle;
      end else if (core_cycle - idle_since > 20000) begin
        $display("%s FAIL: no stream moved for 20000 cycles: ref %0d/%0d cur %0d/%0d pvec %0d vectors %0d/%0d",
                 CHECK_NAME, ref_index, ref_count, cur_index, cur_count, pvec_index, received, expect_count);
        $finish;
      end
    end
    cycles = core_cycle - started;
    status = 0;
    for (int reads = 0; !status[0]; reads++) begin
      if (reads > 40)
        fail("DONE not set after the last vector");
      ahb_read(ADDR_IRQ_STATUS, status);
    end

    // The last pass end crosses on a handshake of its own, so it may
    // arrive a cycle or two after DONE
    repeat (8) @(posedge hclk);
    ahb_read(ADDR_IRQ_STATUS, status);
    if (status !== irq_after_pair)
      fail($sformatf("IRQ_STATUS 0x%08x after the pair, expected 0x%08x", status, irq_after_pair));
    if (ref_index != ref_count || cur_index != cur_count || pvec_index != pvec1_count + 2 * per_pass)
      fail($sformatf("words left: ref %0d/%0d cur %0d/%0d pvec %0d/%0d", ref_index, ref_count, cur_index,
                     cur_count, pvec_index, pvec1_count + 2 * per_pass));
    streaming = 0;
  endtask

  initial begin
    longint unsigned pair_cycles;

    case_name = "random3";
    void'($value$plusargs("case=%s", case_name));
    load_case();

    // Reset with ME off, from an unknown start
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 'x;
    rst_core_n = 1'b0;
    hresetn = 1'b0;
    pwr_me_good = 1'b0;
    pwr_me_iso = 1'b1;
    ahb_idle();
    ref_valid = 1'b0;
    cur_valid = 1'b0;
    pvec_valid = 1'b0;
    vec_ready = 1'b1;
    supply_off();
    repeat (8) @(posedge hclk);
    hresetn <= 1'b1;
    #(CORE_PERIOD * 1.37);
    rst_core_n = 1'b1;
    repeat (6) @(posedge clk_core);
    checking = 1;

    // ME off since reset, clk_core running
    phase = "off since reset";
    isolated_checks = 1;
    repeat (30) @(posedge clk_core);
    expect_isolated();
    power_up();

    // Power-down in order with clk_core running
    phase = "power-down, clock running";
    wait_idle();
    #(CORE_PERIOD * 0.41);
    pwr_me_iso = 1'b1;
    #0.5;
    supply_off();
    isolated_checks = 1;
    repeat (4) @(posedge clk_core);
    pwr_me_good = 1'b0;
    repeat (30) @(posedge clk_core);
    expect_isolated();
    power_up();

    // Power-down in order with clk_core stopped. The clamps must close
    // without an edge, and the first edges after the restart must find them
    // closed.
    phase = "power-down, clock stopped";
    wait_idle();
    @(negedge clk_core);
    core_clock_on = 0;
    #(CORE_PERIOD * 3.2);
    pwr_me_iso = 1'b1;
    #0.5;
    supply_off();
    isolated_checks = 1;
    #(CORE_PERIOD * 2.0);
    pwr_me_good = 1'b0;
    #(CORE_PERIOD * 20.0);
    expect_isolated();
    core_clock_on = 1;
    repeat (30) @(posedge clk_core);
    expect_isolated();
    power_up();

    // pwr_me_good falls before pwr_me_iso rises
    phase = "power-good first";
    wait_idle();
    #(CORE_PERIOD * 0.63);
    pwr_me_good = 1'b0;
    #0.5;
    supply_off();
    isolated_checks = 1;
    repeat (20) @(posedge clk_core);
    pwr_me_iso = 1'b1;
    repeat (20) @(posedge clk_core);
    expect_isolated();
    power_up();

    // A picture pair of three passes
    phase = "pair";
    run_pair(pair_cycles);
    repeat (20) @(posedge clk_core);

    checking = 0;
    if (failures == 0)
      $display("%s PASS: %0d always-on registers and every output known at %0d register checks in four isolations; %s: %0d of %0d vectors match over three passes in %0d clk_core cycles",
               CHECK_NAME, AON_REGISTERS, register_checks, case_name, received, expect_count, pair_cycles);
    else
      $display("%s FAIL: %0d failures", CHECK_NAME, failures);
    $finish;
  end

  initial begin
    real limit_ns;
    limit_ns = 20.0e6;
    void'($value$plusargs("watchdog_ns=%f", limit_ns));
    #(limit_ns);
    $display("%s FAIL: watchdog at %0t ps", CHECK_NAME, $time);
    $finish;
  end

endmodule
