`timescale 1ns/1ps
// Top-level testbench of Gumweed-ME
module gumweed_me_tb;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] ADDR_SIZE = 12'h014;
  localparam logic [11:0] ADDR_PEN0 = 12'h018;
  localparam logic [11:0] ADDR_PEN1 = 12'h01C;
  localparam logic [11:0] ADDR_SEED = 12'h020;
  localparam logic [11:0] ADDR_PAIRS = 12'h024;

  localparam logic [31:0] RESET_ID = 32'h474D_4501;
  localparam logic [31:0] RESET_SIZE = 32'h021C_0078;
  localparam logic [31:0] RESET_PEN0 = 32'h0008_0410;
  localparam logic [31:0] RESET_PEN1 = 32'h0000_0020;
  localparam logic [31:0] RESET_SEED = 32'h0000_ACE1;

  localparam logic [31:0] STATUS_ME_READY = 32'h08;
  localparam logic [31:0] STATUS_ISOLATED = 32'h10;

  localparam real HCLK_PERIOD = 20.0;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] BUSY = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;

  // ports
  logic        clk_core;
  logic        rst_core_n;
  logic        hclk;
  logic        hresetn;
  logic        hsel;
  logic [11:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  logic        hready;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        irq;
  logic        pwr_me_good;
  logic        pwr_me_iso;
  logic        pwr_me_idle;
  logic        test_mode;
  logic        scan_en;
  logic [9:0]  scan_in;
  logic [9:0]  scan_out;
  logic        ref_valid;
  logic        ref_ready;
  logic [31:0] ref_data;
  logic        ref_last;
  logic        cur_valid;
  logic        cur_ready;
  logic [31:0] cur_data;
  logic        cur_last;
  logic        pvec_valid;
  logic        pvec_ready;
  logic [31:0] pvec_data;
  logic        pvec_last;
  logic        vec_valid;
  logic        vec_ready;
  logic [31:0] vec_data;
  logic        vec_last;

  gumweed_me dut (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .hclk        (hclk),
    .hresetn     (hresetn),
    .hsel        (hsel),
    .haddr       (haddr),
    .htrans      (htrans),
    .hwrite      (hwrite),
    .hsize       (hsize),
    .hwdata      (hwdata),
    .hready      (hready),
    .hrdata      (hrdata),
    .hreadyout   (hreadyout),
    .hresp       (hresp),
    .irq         (irq),
    .pwr_me_good (pwr_me_good),
    .pwr_me_iso  (pwr_me_iso),
    .pwr_me_idle (pwr_me_idle),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .ref_valid   (ref_valid),
    .ref_ready   (ref_ready),
    .ref_data    (ref_data),
    .ref_last    (ref_last),
    .cur_valid   (cur_valid),
    .cur_ready   (cur_ready),
    .cur_data    (cur_data),
    .cur_last    (cur_last),
    .pvec_valid  (pvec_valid),
    .pvec_ready  (pvec_ready),
    .pvec_data   (pvec_data),
    .pvec_last   (pvec_last),
    .vec_valid   (vec_valid),
    .vec_ready   (vec_ready),
    .vec_data    (vec_data),
    .vec_last    (vec_last)
  );

  tb_ahb_master ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hready    (hready),
    .hrdata    (hrdata),
    .hreadyout (hreadyout),
    .hresp     (hresp)
  );

  tb_stream_source #(.NAME("ref")) ref_source (
    .clk   (clk_core),
    .valid (ref_valid),
    .ready (ref_ready),
    .data  (ref_data),
    .last  (ref_last)
  );

  tb_stream_source #(.NAME("cur")) cur_source (
    .clk   (clk_core),
    .valid (cur_valid),
    .ready (cur_ready),
    .data  (cur_data),
    .last  (cur_last)
  );

  tb_stream_source #(.NAME("pvec"), .DEPTH(16384)) pvec_source (
    .clk   (clk_core),
    .valid (pvec_valid),
    .ready (pvec_ready),
    .data  (pvec_data),
    .last  (pvec_last)
  );

  tb_vector_sink vector_sink (
    .clk       (clk_core),
    .vec_valid (vec_valid),
    .vec_ready (vec_ready),
    .vec_data  (vec_data),
    .vec_last  (vec_last)
  );

  // run settings
  string test_name;
  string case_name;
  string case_list [$];
  int    seed;
  real   core_period;
  real   hclk_phase;
  bit    configured;
  bit    core_clock_on;
  bit    checks_on;
  longint unsigned random_state;

  // case in use
  int          case_wb;
  int          case_hl;
  int          case_hb;
  logic [31:0] case_size;
  logic [31:0] case_pen0;
  logic [31:0] case_pen1;
  logic [31:0] case_seed;
  int          ref_words;
  int          cur_words;
  int          pvec1_words;
  int          expect_words;
  logic [3:0]  expected_errors;

  // pair bookkeeping
  int          pairs_expected;
  logic [3:0]  irq_enable;
  bit          errors_relaxed;
  bit          pair_active;
  longint unsigned pair_start_ns;
  longint unsigned pair_start_cycle;
  longint unsigned core_cycle;
  int          stall_limit;
  bit          polling;
  int          status_pass_seen;
  int          poll_count;
  bit          holdoffs_on;
  int          holdoffs_done;

  // clocks
  initial begin
    clk_core = 1'b0;
    wait (configured);
    forever begin
      #(core_period / 2.0);
      clk_core = core_clock_on ? ~clk_core : 1'b0;
    end
  end

  initial begin
    hclk = 1'b0;
    wait (configured);
    #(hclk_phase);
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  always @(posedge clk_core)
    core_cycle <= core_cycle + 1;

  // common helpers
  task automatic fail(input string message);
    $display("BENCH FAIL %s at %0t", message, $time);
    $finish;
  endtask

  function automatic int random_below(input int limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return int'(random_state[40:9] % 32'(limit));
  endfunction

  function automatic logic [31:0] random_word();
    logic [31:0] high;
    high = 32'(random_below(65536));
    return (high << 16) | 32'(random_below(65536));
  endfunction

  function automatic real random_fraction();
    return real'(random_below(1000)) / 1000.0;
  endfunction

  task automatic core_cycles(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic hclk_cycles(input int cycles);
    repeat (cycles) @(posedge hclk);
  endtask

  function automatic string hex(input logic [31:0] value);
    return $sformatf("0x%08x", value);
  endfunction

  // register access
  task automatic reg_write(input logic [11:0] address, input logic [31:0] value);
    logic error;
    ahb.write(address, value, error);
    if (ahb.aborted)
      fail($sformatf("write to %s cut by hresetn", hex(32'(address))));
    if (error)
      fail($sformatf("ERROR response to a write of %s", hex(32'(address))));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] value);
    logic error;
    ahb.read(address, value, error);
    if (ahb.aborted)
      fail($sformatf("read of %s cut by hresetn", hex(32'(address))));
    if (error)
      fail($sformatf("ERROR response to a read of %s", hex(32'(address))));
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected,
                            input string what);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected)
      fail($sformatf("%s: register %s reads %s, expected %s", what, hex(32'(address)),
                     hex(value), hex(expected)));
  endtask

  function automatic logic [31:0] size_stored(input logic [31:0] value);
    int blocks;
    int lines;
    blocks = int'(value[6:0]);
    lines = int'(value[25:16]);
    blocks = blocks < 1 ? 1 : (blocks > 120 ? 120 : blocks);
    lines = lines < 1 ? 1 : (lines > 544 ? 544 : lines);
    return (32'(lines) << 16) | 32'(blocks);
  endfunction

  task automatic expect_reset_values(input logic [31:0] status, input string what);
    reg_expect(ADDR_ID, RESET_ID, what);
    reg_expect(ADDR_CTRL, 32'h0, what);
    reg_expect(ADDR_STATUS, status, what);
    reg_expect(ADDR_IRQ_STATUS, 32'h0, what);
    reg_expect(ADDR_IRQ_ENABLE, 32'h0, what);
    reg_expect(ADDR_SIZE, RESET_SIZE, what);
    reg_expect(ADDR_PEN0, RESET_PEN0, what);
    reg_expect(ADDR_PEN1, RESET_PEN1, what);
    reg_expect(ADDR_SEED, RESET_SEED, what);
    reg_expect(ADDR_PAIRS, 32'h0, what);
  endtask

  // Waits for irq to settle after a register change and compares it.
  task automatic expect_irq(input logic expected, input string what);
    hclk_cycles(3);
    if (irq !== expected)
      fail($sformatf("%s: irq is %b, expected %b", what, irq, expected));
  endtask

  // case files
  task automatic load_case(input string name);
    string folder;
    int handle;
    logic [31:0] cfg [8];
    folder = {"tests/cases/", name, "/"};
    handle = $fopen({folder, "cfg.hex"}, "r");
    if (handle == 0)
      fail({"cannot open ", folder, "cfg.hex"});
    $fclose(handle);
    for (int i = 0; i < 8; i++)
      cfg[i] = 32'hFFFF_FFFF;
    $readmemh({folder, "cfg.hex"}, cfg);
    for (int i = 0; i < 8; i++)
      if (cfg[i] === 32'hFFFF_FFFF)
        fail({folder, "cfg.hex is short"});
    case_size = cfg[0];
    case_pen0 = cfg[1];
    case_pen1 = cfg[2];
    case_seed = cfg[3];
    case_wb = int'(size_stored(case_size) & 32'h7F);
    case_hl = int'(size_stored(case_size) >> 16);
    case_hb = (case_hl + 7) / 8;
    ref_words = int'(cfg[4]);
    cur_words = int'(cfg[5]);
    pvec1_words = int'(cfg[6]);
    expect_words = int'(cfg[7]);

    ref_source.load({folder, "ref.hex"}, ref_words);
    cur_source.load({folder, "cur.hex"}, cur_words);
    pvec_source.load({folder, "pvec1.hex"}, pvec1_words);
    vector_sink.load({folder, "expect.hex"}, expect_words, case_wb, case_hb);
    if (ref_source.lasts_in(ref_words) != 3 || cur_source.lasts_in(cur_words) != 3)
      fail({name, ": a luma stream does not hold three pictures"});
    if (pvec_source.lasts_in(pvec1_words) != 1)
      fail({name, ": pvec1.hex does not hold one field"});
    pvec_source.set_total(pvec1_words + 2 * case_wb * case_hb);

    // A picture whose length disagrees with its last sets its stream's error bit.
    expected_errors = 4'b0000;
    expected_errors[1] = ref_source.misframed(ref_words, 2 * case_wb * case_hl) != 0;
    expected_errors[2] = cur_source.misframed(cur_words, 2 * case_wb * case_hl) != 0;
    expected_errors[3] = pvec_source.misframed(pvec1_words, case_wb * case_hb) != 0;
    case_name = name;
    $display("case %s: WB %0d HL %0d, %0d vectors, error bits %b", name, case_wb, case_hl,
             expect_words, expected_errors);
  endtask

  // frame store: each pass's output, back in raster order, is the next pass's pvec stream
  int          field_received;
  bit          frame_store_on;
  logic [31:0] row_vectors [128];

  always @(posedge clk_core) begin
    int per_pass;
    int pass_index;
    int position;
    int row;
    int offset;
    int column;
    int base;
    per_pass = case_wb * case_hb;
    if (vec_valid && vec_ready && vector_sink.armed && frame_store_on && field_received < 3 * per_pass) begin
      pass_index = field_received / per_pass;
      position = field_received % per_pass;
      row = position / case_wb;
      offset = position % case_wb;
      column = (row % 2 == 0) ? offset : case_wb - 1 - offset;
      row_vectors[column] = vec_data;
      if (offset == case_wb - 1 && pass_index < 2) begin
        base = pvec1_words + pass_index * per_pass + row * case_wb;
        for (int x = 0; x < case_wb; x++)
          pvec_source.put(base + x, {row == case_hb - 1 && x == case_wb - 1, row_vectors[x]});
        pvec_source.make_available(base + case_wb);
      end
      field_received++;
    end
  end

  // stream control
  task automatic set_stalls(input int source_percent, input int sink_percent);
    ref_source.stall_percent = source_percent;
    cur_source.stall_percent = source_percent;
    pvec_source.stall_percent = source_percent;
    vector_sink.backpressure_percent = sink_percent;
  endtask

  task automatic restart_streams();
    ref_source.restart();
    cur_source.restart();
    pvec_source.restart();
    pvec_source.make_available(pvec1_words);
    vector_sink.restart();
    field_received = 0;
  endtask

  task automatic offer_streams(input bit on);
    ref_source.offering = on;
    cur_source.offering = on;
    pvec_source.offering = on;
  endtask

  task automatic arm_streams(input bit on);
    ref_source.armed = on;
    cur_source.armed = on;
    pvec_source.armed = on;
    vector_sink.armed = on;
  endtask

  // The bench gives up the pair at once, as the sources do after a reset.
  task automatic abandon_streams();
    arm_streams(0);
    offer_streams(0);
    restart_streams();
    pair_active = 0;
  endtask

  function automatic int stream_progress();
    return ref_source.accepted + cur_source.accepted + pvec_source.accepted + vector_sink.received;
  endfunction

  function automatic bit pair_started();
    return ref_source.accepted + cur_source.accepted + pvec_source.accepted > 0;
  endfunction

  function automatic longint unsigned first_word_ns();
    longint unsigned first;
    first = 0;
    if (ref_source.accepted > 0)
      first = ref_source.first_time;
    if (cur_source.accepted > 0 && (first == 0 || cur_source.first_time < first))
      first = cur_source.first_time;
    if (pvec_source.accepted > 0 && (first == 0 || pvec_source.first_time < first))
      first = pvec_source.first_time;
    return first;
  endfunction

  function automatic bit streams_done();
    return vector_sink.done() && ref_source.done() && cur_source.done() && pvec_source.done();
  endfunction

  // Waits until the sink holds at least count vectors, failing if nothing moves.
  task automatic wait_vectors_body(input int count);
    int idle_cycles;
    int seen;
    idle_cycles = 0;
    seen = stream_progress();
    while (vector_sink.received < count) begin
      @(posedge clk_core);
      if (stream_progress() != seen) begin
        seen = stream_progress();
        idle_cycles = 0;
      end else if (++idle_cycles > stall_limit) begin
        fail($sformatf("no stream moved for %0d cycles: ref %0d/%0d cur %0d/%0d pvec %0d/%0d vectors %0d/%0d",
                       stall_limit, ref_source.accepted, ref_source.total, cur_source.accepted,
                       cur_source.total, pvec_source.accepted, pvec_source.total,
                       vector_sink.received, vector_sink.expected_count));
      end
    end
  endtask

  // pairs
  task automatic write_config(input logic [31:0] size, input logic [31:0] pen0,
                              input logic [31:0] pen1, input logic [31:0] seed_value);
    reg_write(ADDR_SIZE, size);
    reg_write(ADDR_PEN0, pen0);
    reg_write(ADDR_PEN1, pen1);
    reg_write(ADDR_SEED, seed_value);
  endtask

  task automatic prepare_pair_body(input string name);
    load_case(name);
    restart_streams();
    errors_relaxed = 0;
  endtask

  // Writes the configuration unless told not to, arms the bench and writes START.
  task automatic begin_pair_body(input bit configure);
    logic [31:0] status;
    reg_write(ADDR_IRQ_STATUS, 32'hF);
    reg_expect(ADDR_IRQ_STATUS, 32'h0, "before the pair");
    irq_enable = 4'hF;
    reg_write(ADDR_IRQ_ENABLE, 32'(irq_enable));
    if (configure)
      write_config(case_size, case_pen0, case_pen1, case_seed);
    reg_read(ADDR_STATUS, status);
    if (status[0] || status[2:1] != 0)
      fail($sformatf("STATUS %s before START", hex(status)));
    launch_pair();
    reg_write(ADDR_CTRL, 32'h1);
  endtask

  task automatic launch_pair();
    arm_streams(1);
    offer_streams(1);
    pair_active = 1;
    pair_start_ns = $time;
    pair_start_cycle = vector_sink.cycle;
    status_pass_seen = 0;
  endtask

  task automatic end_pair_body();
    logic [31:0] status;
    logic [31:0] value;
    int reads;
    int idle_cycles;
    int seen;
    idle_cycles = 0;
    seen = stream_progress();
    while (!streams_done()) begin
      @(posedge clk_core);
      if (stream_progress() != seen) begin
        seen = stream_progress();
        idle_cycles = 0;
      end else if (++idle_cycles > stall_limit) begin
        fail($sformatf("no stream moved for %0d cycles: ref %0d/%0d cur %0d/%0d pvec %0d/%0d vectors %0d/%0d",
                       stall_limit, ref_source.accepted, ref_source.total, cur_source.accepted,
                       cur_source.total, pvec_source.accepted, pvec_source.total,
                       vector_sink.received, vector_sink.expected_count));
      end
    end

    // DONE and the error bits
    reads = 0;
    status = 0;
    while (!status[0]) begin
      if (++reads > 40)
        fail("DONE not set after the last vector");
      reg_read(ADDR_IRQ_STATUS, status);
    end
    if (status[31:4] != 0)
      fail($sformatf("IRQ_STATUS %s has bits outside its fields", hex(status)));
    if (!errors_relaxed && status[3:1] != expected_errors[3:1])
      fail($sformatf("IRQ_STATUS error bits %b, expected %b", status[3:1], expected_errors[3:1]));
    if (errors_relaxed && (status[3:1] & ~expected_errors[3:1]) != 0)
      fail($sformatf("IRQ_STATUS error bits %b, expected at most %b", status[3:1], expected_errors[3:1]));
    pairs_expected++;
    pair_active = 0;

    // nothing more is taken in this pair
    arm_streams(0);
    offer_streams(0);
    hclk_cycles(4);
    reg_read(ADDR_STATUS, value);
    if (value !== STATUS_ME_READY)
      fail($sformatf("STATUS %s after the pair, expected %s", hex(value), hex(STATUS_ME_READY)));
    reg_expect(ADDR_PAIRS, 32'(pairs_expected & 32'hFFFF), "after the pair");
    reg_expect(ADDR_IRQ_STATUS, status, "after the pair");
    reg_expect(ADDR_CTRL, 32'h0, "after the pair");
    expect_irq((status[3:0] & irq_enable) != 0, "after the pair");

    // enables and W1C, one bit at a time
    reg_write(ADDR_IRQ_ENABLE, 32'h0);
    expect_irq(1'b0, "all enables off");
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      reg_write(ADDR_IRQ_ENABLE, 32'h1 << bit_index);
      expect_irq(status[bit_index], $sformatf("enable bit %0d alone", bit_index));
    end
    irq_enable = 4'hF;
    reg_write(ADDR_IRQ_ENABLE, 32'hF);
    reg_write(ADDR_IRQ_STATUS, 32'h0);
    reg_expect(ADDR_IRQ_STATUS, status, "after writing 0 to IRQ_STATUS");
    for (int bit_index = 3; bit_index >= 0; bit_index--) begin
      status[bit_index] = 1'b0;
      reg_write(ADDR_IRQ_STATUS, 32'h1 << bit_index);
      reg_expect(ADDR_IRQ_STATUS, status, $sformatf("after clearing bit %0d", bit_index));
      expect_irq(status[3:0] != 0, $sformatf("after clearing bit %0d", bit_index));
    end

    // pwr_me_idle returns once the block is empty
    idle_cycles = 0;
    while (!pwr_me_idle) begin
      @(posedge clk_core);
      if (++idle_cycles > 200)
        fail("pwr_me_idle stays low after the pair");
    end
    restart_streams();
  endtask

  // status poller: BUSY, PASS, ME_READY and DONE while a pair runs
  task automatic check_status(input logic [31:0] value, input longint unsigned read_ns,
                              input int sink_pass, input bit sink_done);
    int pass_number;
    int settled;
    longint unsigned first;
    pass_number = int'(value[2:1]);
    if (value[31:5] != 0)
      fail($sformatf("STATUS %s has bits outside its fields", hex(value)));
    if (value[0] != (pass_number != 0))
      fail($sformatf("STATUS %s: BUSY and PASS disagree", hex(value)));
    first = first_word_ns();
    if (first != 0 && read_ns > first + 100 && !sink_done) begin
      if (!value[3] || value[4])
        fail($sformatf("STATUS %s: ME not ready during a pair", hex(value)));
      if (!value[0])
        fail($sformatf("STATUS %s: BUSY low while the pair runs", hex(value)));
      settled = 1;
      for (int p = 2; p <= 3; p++)
        if (vector_sink.pass_first_ns[p] != 0 && vector_sink.pass_first_ns[p] + 100 < read_ns)
          settled = p;
      if (pass_number < settled || pass_number > sink_pass + 1 || pass_number < status_pass_seen)
        fail($sformatf("STATUS.PASS %0d while the vectors of pass %0d leave (last read %0d)",
                       pass_number, sink_pass, status_pass_seen));
    end
    if (sink_done && pass_number != 0 && pass_number != 3)
      fail($sformatf("STATUS.PASS %0d after the last vector", pass_number));
    if (pass_number > status_pass_seen)
      status_pass_seen = pass_number;
  endtask

  task automatic check_irq_status(input logic [31:0] value, input bit sink_done);
    if (value[31:4] != 0)
      fail($sformatf("IRQ_STATUS %s has bits outside its fields", hex(value)));
    if (value[0] && !sink_done)
      fail("DONE set before the last vector left");
    if ((value[3:1] & ~expected_errors[3:1]) != 0)
      fail($sformatf("IRQ_STATUS %s: an error bit with correct framing", hex(value)));
  endtask

  always begin : status_poller
    logic [11:0] address;
    int sink_pass;
    bit sink_done;
    longint unsigned read_ns;
    wait (polling && pair_active);
    hclk_cycles(6 + random_below(12));
    if (polling && pair_active) begin
      ahb.acquire();
      if (polling && pair_active) begin
        address = poll_count % 2 == 0 ? ADDR_STATUS : ADDR_IRQ_STATUS;
        sink_pass = vector_sink.current_pass();
        sink_done = vector_sink.done();
        read_ns = $time + longint'(HCLK_PERIOD);
        ahb.clear();
        ahb.add(1'b1, NONSEQ, 1'b0, 3'd2, address, '0);
        ahb.run();
        if (!ahb.aborted && pair_active) begin
          if (ahb.beat_error[0])
            fail("ERROR response to a status read");
          if (address == ADDR_STATUS)
            check_status(ahb.beat_rdata[0], read_ns, sink_pass, sink_done);
          else
            check_irq_status(ahb.beat_rdata[0], sink_done);
        end
        poll_count++;
      end
      ahb.release_bus();
    end
  end

  // pwr_me_idle and the readies
  int accept_age;

  always @(posedge clk_core) begin
    if (checks_on && rst_core_n) begin
      if (pwr_me_idle && (ref_ready || cur_ready || pvec_ready))
        fail("pwr_me_idle high while a stream is ready");
      if (pwr_me_idle && pair_active && pair_started() && !streams_done())
        fail("pwr_me_idle high while a pair runs");

      // pwr_me_idle stays low for two cycles after a word is taken, because the word
      // sits in the input stage and then in the partition's input register.
      if (pwr_me_idle && accept_age < 2)
        fail($sformatf("pwr_me_idle high %0d cycles after a stream word was accepted", accept_age + 1));
    end
    if ((ref_valid && ref_ready) || (cur_valid && cur_ready) || (pvec_valid && pvec_ready))
      accept_age <= 0;
    else if (accept_age < 2)
      accept_age <= accept_age + 1;
  end

  // irq changes only on a rising hclk edge or with hresetn
  longint unsigned hclk_edge_ns;

  always @(posedge hclk)
    hclk_edge_ns = $time;

  always @(irq)
    if (checks_on && hresetn && $time != hclk_edge_ns)
      fail("irq changed between hclk edges");

  // resets
  task automatic expect_core_reset_outputs(input string what);
    if (ref_ready || cur_ready || pvec_ready || vec_valid || pwr_me_idle)
      fail($sformatf("%s: ready %b%b%b vec_valid %b pwr_me_idle %b during rst_core_n", what,
                     ref_ready, cur_ready, pvec_ready, vec_valid, pwr_me_idle));
  endtask

  // Asserts rst_core_n at a random point of a cycle for the given number of rising
  // edges and gives up the bench's pair. The sources offer their first word right
  // after the release, which must wait for the next START.
  task automatic core_reset_body(input int cycles);
    polling = 0;
    #(core_period * random_fraction());
    rst_core_n = 1'b0;
    abandon_streams();
    #0.1;
    expect_core_reset_outputs("at once");
    repeat (cycles) begin
      @(posedge clk_core);
      #0.1;
      expect_core_reset_outputs("held");
    end
    #(core_period * 0.8 * random_fraction());
    rst_core_n = 1'b1;
    offer_streams(1);
  endtask

  // Waits for ME_READY after a reset or power-up, within the sequencer's count.
  task automatic wait_me_ready_body(input longint unsigned since_ns, input int cycles_after,
                                    input string what);
    logic [31:0] status;
    real elapsed;
    real allowed;
    longint unsigned entry_ns;
    int reads;
    entry_ns = $time;
    reads = 0;
    status = 0;
    while (!status[3]) begin
      if (++reads > 200)
        fail($sformatf("%s: ME_READY not set, STATUS %s", what, hex(status)));
      reg_read(ADDR_STATUS, status);
    end
    elapsed = real'($time - since_ns);
    if (elapsed < core_period * real'(cycles_after - 1))
      fail($sformatf("%s: ME_READY after %0.1f ns, before %0d clk_core cycles", what, elapsed,
                     cycles_after));
    allowed = core_period * real'(cycles_after + 6) + 6.0 * HCLK_PERIOD;
    if (real'(entry_ns - since_ns) + 4.0 * HCLK_PERIOD > allowed)
      allowed = real'(entry_ns - since_ns) + 4.0 * HCLK_PERIOD;
    if (elapsed > allowed)
      fail($sformatf("%s: ME_READY only after %0.1f ns", what, elapsed));
    if (status[4])
      fail($sformatf("%s: STATUS %s", what, hex(status)));
  endtask

  // Asserts hresetn for the given number of hclk edges and releases it with an
  // AHB write in the first cycle after, then reads it back.
  task automatic hclk_reset_body(input int cycles, input logic [31:0] seed_value);
    int edges;
    polling = 0;
    #(HCLK_PERIOD * random_fraction());
    hresetn = 1'b0;
    edges = 0;
    while (ahb.lock) begin
      @(posedge hclk);
      edges++;
    end
    ahb.lock = 1;
    while (edges < cycles) begin
      @(posedge hclk);
      edges++;
    end
    if (irq !== 1'b0)
      fail("irq high during hresetn");
    pairs_expected = 0;
    irq_enable = 4'h0;
    ahb.clear();
    ahb.add(1'b1, NONSEQ, 1'b1, 3'd2, ADDR_SEED, seed_value);
    ahb.add(1'b1, NONSEQ, 1'b0, 3'd2, ADDR_ID, '0);
    ahb.add(1'b1, NONSEQ, 1'b0, 3'd2, ADDR_SEED, '0);
    #1.0;
    hresetn = 1'b1;
    ahb.run(1);
    if (ahb.beat_error[0] || ahb.beat_error[1] || ahb.beat_error[2])
      fail("ERROR response right after hresetn");
    if (ahb.beat_rdata[1] !== RESET_ID)
      fail($sformatf("ID reads %s right after hresetn", hex(ahb.beat_rdata[1])));
    if (ahb.beat_rdata[2] !== (seed_value & 32'hFFFF))
      fail($sformatf("write in the first cycle after hresetn lost: SEED reads %s",
                     hex(ahb.beat_rdata[2])));
    ahb.release_bus();
    reg_expect(ADDR_CTRL, 32'h0, "after hresetn");
    reg_expect(ADDR_IRQ_STATUS, 32'h0, "after hresetn");
    reg_expect(ADDR_IRQ_ENABLE, 32'h0, "after hresetn");
    reg_expect(ADDR_SIZE, RESET_SIZE, "after hresetn");
    reg_expect(ADDR_PEN0, RESET_PEN0, "after hresetn");
    reg_expect(ADDR_PEN1, RESET_PEN1, "after hresetn");
    reg_expect(ADDR_PAIRS, 32'h0, "after hresetn");
  endtask

  // power
  task automatic power_up_body();
    longint unsigned since;
    #(core_period * 3.3 * (1.0 + random_fraction()));
    pwr_me_good = 1'b1;
    #(core_period * 5.0 * (1.0 + random_fraction()));
    pwr_me_iso = 1'b0;
    since = $time;
    wait_me_ready_body(since, 18, "power-up");
  endtask

  task automatic wait_idle(input string what);
    int cycles;
    cycles = 0;
    while (!pwr_me_idle) begin
      @(posedge clk_core);
      if (++cycles > 1000)
        fail($sformatf("%s: pwr_me_idle stays low", what));
    end
  endtask

  // Checks the state while ME is isolated, with the clock running.
  task automatic expect_isolated_body(input string what);
    core_cycles(8);
    reg_expect(ADDR_STATUS, STATUS_ISOLATED, what);
    if (ref_ready || cur_ready || pvec_ready || vec_valid)
      fail($sformatf("%s: a ready or vec_valid is high while isolated", what));
    wait_idle(what);
  endtask

  // Procedures used from many places run in this one process. Verilator inlines
  // every task call into its caller, and a bench that called them directly
  // takes most of an hour to compile.
  typedef enum int {
    OP_NONE,
    OP_PREPARE,
    OP_BEGIN,
    OP_END,
    OP_WAIT_VECTORS,
    OP_CORE_RESET,
    OP_HCLK_RESET,
    OP_POWER_UP,
    OP_WAIT_ME_READY,
    OP_ISOLATED
  } procedure_t;

  procedure_t      procedure;
  string           argument_name;
  int              argument_count;
  logic [31:0]     argument_value;
  bit              argument_flag;
  longint unsigned argument_time;

  task automatic call(input procedure_t code);
    procedure = code;
    wait (procedure == OP_NONE);
  endtask

  always begin : procedures
    wait (procedure != OP_NONE);
    case (procedure)
      OP_PREPARE: prepare_pair_body(argument_name);
      OP_BEGIN: begin_pair_body(argument_flag);
      OP_END: end_pair_body();
      OP_WAIT_VECTORS: wait_vectors_body(argument_count);
      OP_CORE_RESET: core_reset_body(argument_count);
      OP_HCLK_RESET: hclk_reset_body(argument_count, argument_value);
      OP_POWER_UP: power_up_body();
      OP_WAIT_ME_READY: wait_me_ready_body(argument_time, argument_count, argument_name);
      OP_ISOLATED: expect_isolated_body(argument_name);
      default: fail("unknown procedure");
    endcase
    procedure = OP_NONE;
  end

  task automatic prepare_pair(input string name);
    argument_name = name;
    call(OP_PREPARE);
  endtask

  task automatic begin_pair(input bit configure = 1);
    argument_flag = configure;
    call(OP_BEGIN);
  endtask

  task automatic end_pair();
    call(OP_END);
  endtask

  task automatic run_pair(input string name);
    prepare_pair(name);
    begin_pair();
    end_pair();
  endtask

  task automatic wait_vectors(input int count);
    argument_count = count;
    call(OP_WAIT_VECTORS);
  endtask

  task automatic core_reset(input int cycles);
    argument_count = cycles;
    call(OP_CORE_RESET);
  endtask

  task automatic hclk_reset(input int cycles, input logic [31:0] seed_value);
    argument_count = cycles;
    argument_value = seed_value;
    call(OP_HCLK_RESET);
  endtask

  task automatic power_up();
    call(OP_POWER_UP);
  endtask

  task automatic wait_me_ready(input longint unsigned since_ns, input int cycles_after,
                               input string what);
    argument_time = since_ns;
    argument_count = cycles_after;
    argument_name = what;
    call(OP_WAIT_ME_READY);
  endtask

  task automatic expect_isolated(input string what);
    argument_name = what;
    call(OP_ISOLATED);
  endtask

  // stalls run: long hold-offs of one stream at a time

  task automatic holdoffs();
    int which;
    int length;
    int moved_before;
    int ready_before;
    bit starved;
    which = random_below(4);
    while (holdoffs_on) begin
      core_cycles(100 + random_below(400));
      if (!holdoffs_on)
        break;
      length = 300 + random_below(900);
      case (which % 4)
        0: ref_source.hold(length);
        1: cur_source.hold(length);
        2: pvec_source.hold(length);
        default: vector_sink.hold(length);
      endcase
      core_cycles(length - 250);
      moved_before = stream_progress();
      case (which % 4)
        0: ready_before = ref_source.ready_cycles;
        1: ready_before = cur_source.ready_cycles;
        default: ready_before = pvec_source.ready_cycles;
      endcase
      core_cycles(240);

      // When nothing else moves, the estimator waits for the stream held back,
      // so that stream's ready must not wait for its valid.
      if (holdoffs_on && which % 4 != 3 && stream_progress() == moved_before) begin
        case (which % 4)
          0: starved = ref_source.index < ref_source.count && ref_source.ready_cycles == ready_before;
          1: starved = cur_source.index < cur_source.count && cur_source.ready_cycles == ready_before;
          default: starved = pvec_source.index < pvec_source.count
                             && pvec_source.ready_cycles == ready_before;
        endcase
        if (starved)
          fail($sformatf("nothing moved for 240 cycles and the held %s stream was never ready; ref %0d/%0d cur %0d/%0d pvec %0d/%0d vectors %0d",
                         which % 4 == 0 ? "ref" : (which % 4 == 1 ? "cur" : "pvec"),
                         ref_source.accepted, ref_source.total, cur_source.accepted, cur_source.total,
                         pvec_source.accepted, pvec_source.total, vector_sink.received));
      end
      core_cycles(20);
      which++;
      holdoffs_done++;
    end
  endtask

  // meander loop
  task automatic report_meander_loop();
    if (!tb_meander::bound) begin
      $display("meander loop not measured: no loop probe in this build (checks/meander_loop.py binds it to the RTL)");
    end else if (tb_meander::formed == 0) begin
      $display("meander loop not measured: no block in this run formed S1 from its predecessor");
    end else begin
      $display("meander loop: %0d S1 reads, %0d waited for the decision, least margin %0d cycles, longest decision to read %0d cycles",
               tb_meander::reads, tb_meander::waits, tb_meander::least_margin, tb_meander::worst_gap);
      if (tb_meander::reads == 0)
        fail($sformatf("meander loop: %0d S1 candidates formed and none read", tb_meander::formed));
      $display("FIGURE meander_loop_cycles %0d", tb_meander::worst);
      if (tb_meander::worst > 9)
        fail($sformatf("meander loop took %0d cycles, 9 at most", tb_meander::worst));
    end
  endtask

  // tests
  task automatic test_workload();
    int row_turn;
    set_stalls(0, 0);
    vector_sink.clear_figures();
    prepare_pair(case_name);
    begin_pair();
    end_pair();
    row_turn = vector_sink.row_change_cycles - vector_sink.block_cycles;
    $display("FIGURE block_cycles %0d", vector_sink.block_cycles);
    $display("FIGURE row_turn_cycles %0d", row_turn < 0 ? 0 : row_turn);
    $display("FIGURE pass_start_cycles %0d", vector_sink.pass_start_cycles);
    $display("FIGURE cycles %0d", int'(vector_sink.last_cycle - pair_start_cycle));
    $display("FIGURE pair_start_ns %0d", pair_start_ns);
    $display("FIGURE pair_end_ns %0d", vector_sink.last_time);

    // Power is signed off over the busiest block row, row 5 of the first
    // pass, as the power check found it on random3. A row runs from the last
    // vector of the row before it to its own last vector.
    $display("FIGURE peak_row_start_ns %0d", vector_sink.vector_ns[5 * case_wb - 1]);
    $display("FIGURE peak_row_end_ns %0d", vector_sink.vector_ns[6 * case_wb - 1]);

    // With the streams keeping up, block N + 1 starts before block N is
    // decided, so a row runs at the planned 36 cycles a block or better.
    if (vector_sink.block_cycles > 36)
      fail($sformatf("block_cycles %0d, planned 36 at most", vector_sink.block_cycles));
  endtask

  // Each stream in turn runs slowest, so every row starts exactly when that
  // store's last window line or field row arrives.
  task automatic pace_streams();
    int per_pass;
    per_pass = case_wb * case_hb;
    ref_source.pace = 3;
    wait_vectors(per_pass);
    ref_source.pace = 0;
    cur_source.pace = 3;
    wait_vectors(2 * per_pass);
    cur_source.pace = 0;
    pvec_source.pace = 40;
    wait_vectors(3 * per_pass);
    pvec_source.pace = 0;
  endtask

  // Waits until the held stream has delivered every word before its stop, and
  // then until no vector has left for 300 cycles.
  task automatic wait_held(input int which, input int stop);
    string name;
    int taken;
    int quiet;
    int waited;
    int seen;
    case (which)
      0: name = "ref";
      1: name = "cur";
      default: name = "pvec";
    endcase
    taken = 0;
    quiet = 0;
    waited = 0;
    seen = vector_sink.received;
    while (taken < stop || quiet < 300) begin
      @(posedge clk_core);
      case (which)
        0: taken = ref_source.accepted;
        1: taken = cur_source.accepted;
        default: taken = pvec_source.accepted;
      endcase
      quiet = vector_sink.received == seen ? quiet + 1 : 0;
      seen = vector_sink.received;
      if (++waited > stall_limit)
        fail($sformatf("%s stream never reached word %0d of its hold", name, stop));
    end
    $display("stalls: %s held at word %0d with %0d vectors out", name, stop, vector_sink.received);
  endtask

  // Each stream in turn stops at the first word of its last line (the last
  // field row for pvec) until the estimator has run dry. The last block rows,
  // whose windows are cut off by the end of the picture, must wait for that
  // line, and with the current stream the last row's first copy then meets a
  // free block buffer. Pass 3 holds pvec and cur and lets pvec go first.
  task automatic hold_last_lines();
    int per_pass;
    int ref_stop;
    int cur_stop;
    int pvec_stop;
    per_pass = case_wb * case_hb;
    for (int picture = 0; picture < 3; picture++)
      if (ref_source.picture_start(picture + 1) - ref_source.picture_start(picture) != 2 * case_wb * case_hl
          || cur_source.picture_start(picture + 1) - cur_source.picture_start(picture) != 2 * case_wb * case_hl)
        fail({case_name, ": the held lines need pictures of full length"});

    ref_stop = ref_source.picture_start(0) + 2 * case_wb * (case_hl - 1);
    ref_source.stop_at = ref_stop;
    wait_held(0, ref_stop);
    ref_source.stop_at = -1;
    wait_vectors(per_pass);

    cur_stop = cur_source.picture_start(1) + 2 * case_wb * (case_hl - 1);
    cur_source.stop_at = cur_stop;
    wait_held(1, cur_stop);
    cur_source.stop_at = -1;
    wait_vectors(2 * per_pass);

    pvec_stop = pvec1_words + per_pass + (case_hb - 1) * case_wb;
    cur_stop = cur_source.picture_start(2) + 2 * case_wb * (case_hl - 1);
    pvec_source.stop_at = pvec_stop;
    cur_source.stop_at = cur_stop;
    wait_held(2, pvec_stop);
    pvec_source.stop_at = -1;
    wait_held(1, cur_stop);
    cur_source.stop_at = -1;
  endtask

  task automatic test_stalls();
    set_stalls(0, 0);
    prepare_pair(case_name);
    begin_pair();
    pace_streams();
    end_pair();

    set_stalls(30, 30);
    prepare_pair(case_name);
    begin_pair();
    holdoffs_on = 1;
    holdoffs_done = 0;
    fork
      holdoffs();
    join_none
    end_pair();
    holdoffs_on = 0;
    set_stalls(0, 0);
    $display("stalls: %0d hold-offs", holdoffs_done);

    prepare_pair(case_name);
    begin_pair();
    hold_last_lines();
    end_pair();
  endtask

  task automatic test_framing();
    logic [31:0] status;
    int first_extra;
    int reads;
    set_stalls(10, 10);
    run_pair("framing");
    run_pair("framing2");
    run_pair("framing3");

    // The extra words of a late ref_last in pass 3 are held back until the
    // last vector has left. The pair must stay open until ref_last arrives,
    // so that those words never open the next pair.
    prepare_pair("framing2");
    first_extra = ref_source.picture_start(2) + 2 * case_wb * case_hl;
    if (first_extra >= ref_source.total)
      fail("framing2 has no late ref_last in pass 3");
    ref_source.stop_at = first_extra;
    begin_pair();
    polling = 1;
    wait_vectors(3 * case_wb * case_hb);
    if (ref_source.accepted != first_extra)
      fail($sformatf("ref stream took %0d words, expected %0d before its extra words",
                     ref_source.accepted, first_extra));
    for (reads = 0; reads < 10; reads++) begin
      reg_read(ADDR_IRQ_STATUS, status);
      if (status[0])
        fail($sformatf("DONE set at %0d ns with the pass-3 ref_last and its %0d extra words still held back",
                       $time, ref_source.total - first_extra));
    end
    reg_read(ADDR_STATUS, status);
    if (!status[0])
      fail($sformatf("STATUS %s: the pair ended before the pass-3 ref_last", hex(status)));
    if (!ref_ready)
      fail("ref_ready low while the pass-3 ref_last is still to come");
    ref_source.stop_at = -1;
    end_pair();

    // the next pair must start clean after the late words
    run_pair("framing");
  endtask

  task automatic test_resets();
    logic [31:0] value;
    longint unsigned release_ns;
    string name;
    int crossed;
    int started_count;
    name = case_name;
    set_stalls(10, 10);

    // rst_core_n alone in mid-traffic; the hclk registers keep the configuration
    prepare_pair(name);
    begin_pair();
    wait_vectors(case_wb * case_hb + random_below(case_wb * case_hb));
    core_reset(4 + random_below(12));
    wait_me_ready($time, 16, "after rst_core_n");
    reg_expect(ADDR_SIZE, size_stored(case_size), "after rst_core_n");
    reg_expect(ADDR_PEN0, case_pen0, "after rst_core_n");
    reg_expect(ADDR_PEN1, case_pen1 & 32'hFF, "after rst_core_n");
    reg_expect(ADDR_SEED, case_seed & 32'hFFFF, "after rst_core_n");
    reg_expect(ADDR_IRQ_ENABLE, 32'hF, "after rst_core_n");
    reg_expect(ADDR_PAIRS, 32'(pairs_expected), "after rst_core_n");
    reg_expect(ADDR_IRQ_STATUS, 32'h0, "after rst_core_n");
    core_cycles(50);
    polling = 1;
    begin_pair(0);
    end_pair();

    // hresetn alone in mid-traffic does not disturb the pair
    prepare_pair(name);
    begin_pair();
    polling = 1;
    wait_vectors(case_wb * case_hb / 2 + random_below(case_wb * case_hb));
    hclk_reset(4 + random_below(8), 32'h0000_5A5A);
    irq_enable = 4'hF;
    reg_write(ADDR_IRQ_ENABLE, 32'hF);
    polling = 1;
    end_pair();

    // an event during hresetn is lost
    prepare_pair(name);
    begin_pair();
    polling = 1;
    wait_vectors(3 * case_wb * case_hb - 2);
    hclk_reset(100, 32'h0000_0077);
    wait_vectors(3 * case_wb * case_hb);
    hclk_cycles(20);
    reg_expect(ADDR_IRQ_STATUS, 32'h0, "DONE during hresetn");
    reg_expect(ADDR_PAIRS, 32'h0, "DONE during hresetn");
    reg_expect(ADDR_STATUS, STATUS_ME_READY, "DONE during hresetn");
    arm_streams(0);
    offer_streams(0);
    restart_streams();
    pair_active = 0;
    wait_idle("after a pair that ended in hresetn");

    // each reset at its minimum length, alone and together
    prepare_pair(name);
    begin_pair();
    polling = 1;
    wait_vectors(case_wb * case_hb + random_below(case_wb * case_hb));
    hclk_reset(4, 32'h0000_1357);
    irq_enable = 4'hF;
    reg_write(ADDR_IRQ_ENABLE, 32'hF);
    polling = 1;
    wait_vectors(vector_sink.received + case_wb);
    core_reset(4);
    wait_me_ready($time, 16, "after a minimum rst_core_n");
    prepare_pair(name);
    begin_pair();
    polling = 1;
    wait_vectors(random_below(2 * case_wb * case_hb));
    polling = 0;
    fork
      begin
        #(HCLK_PERIOD * 2.0 * random_fraction());
        rst_core_n = 1'b0;
        abandon_streams();
        core_cycles(4);
        #(core_period * 0.5);
        rst_core_n = 1'b1;
        release_ns = $time;
        offer_streams(1);
      end
    join_none
    hclk_reset(4, 32'h0000_2468);
    wait (rst_core_n);
    wait_me_ready(release_ns, 16, "after both resets");
    run_pair(name);

    // rst_core_n while START crosses: the request is taken after the reset
    for (int offset = 0; offset < 2; offset++) begin
      prepare_pair(name);
      polling = 0;
      begin_pair();
      #(0.2 + core_period * real'(offset));
      rst_core_n = 1'b0;
      abandon_streams();
      core_cycles(4);
      #(core_period * 0.3);
      rst_core_n = 1'b1;
      launch_pair();
      polling = 1;
      end_pair();
    end

    // hresetn at each point of the START crossing: the whole request or none
    crossed = 0;
    started_count = 0;
    for (int offset = 0; offset < 12; offset++) begin
      prepare_pair(name);
      reg_write(ADDR_IRQ_STATUS, 32'hF);
      write_config(case_size, case_pen0, case_pen1, case_seed);
      launch_pair();
      reg_write(ADDR_CTRL, 32'h1);
      #(real'(offset) * 10.0 + random_fraction());
      hclk_reset(4, 32'h0000_0001);
      hclk_cycles(60);
      if (pair_started()) begin
        started_count++;
        polling = 1;
        wait_vectors(case_wb * case_hb);
        core_reset(4);
        wait_me_ready($time, 16, "after the crossing check");
      end else begin
        reg_read(ADDR_STATUS, value);
        if (value[0])
          fail("BUSY without a word taken after hresetn in the crossing");
        abandon_streams();
      end
      crossed++;
    end
    $display("START crossing: %0d of %0d requests survived hresetn", started_count, crossed);
    run_pair(name);
  endtask

  task automatic test_power();
    int drained;
    int quiet;
    int hold_cycles;
    string name;
    name = case_name;
    set_stalls(10, 10);

    // START before ME is powered waits for ME_READY, and the request keeps the
    // values of its START while the registers change under it.
    prepare_pair(name);
    begin_pair();
    core_cycles(50);
    write_config(random_word(), random_word(), random_word(), random_word());
    core_cycles(50);
    if (pair_started())
      fail("pair started while ME is unpowered");
    reg_expect(ADDR_CTRL, 32'h1, "START waiting for ME_READY");
    power_up();
    polling = 1;
    end_pair();

    // power-down in order with clk_core stopped
    wait_idle("before power-down");
    #(core_period * random_fraction());
    core_clock_on = 0;
    #(core_period * 3.0);
    pwr_me_iso = 1'b1;
    #(core_period * 2.0);
    pwr_me_good = 1'b0;
    #(core_period * 20.0);
    core_clock_on = 1;
    expect_isolated("power-down with the clock stopped");
    power_up();
    run_pair(name);

    // power-down with pwr_me_good falling first
    wait_idle("before power-down");
    #(core_period * random_fraction());
    pwr_me_good = 1'b0;
    expect_isolated("pwr_me_good fell first");
    pwr_me_iso = 1'b1;
    core_cycles(20);
    power_up();
    run_pair(name);

    hold_cycles = 100;

    // Clamps closed during a pair abandon it. Vectors already queued in the
    // output stage still leave, and the next pair waits for them.
    prepare_pair(name);
    begin_pair();
    polling = 1;
    wait_vectors(case_wb * case_hb + random_below(case_wb * case_hb));
    vector_sink.hold(1000000);
    core_cycles(hold_cycles);
    polling = 0;
    #(core_period * random_fraction());
    pwr_me_iso = 1'b1;
    $display("power: clamps closed during pass %0d at %0t", vector_sink.current_pass(), $time);
    pair_active = 0;
    frame_store_on = 0;

    // The close reaches the stream stages through a synchronizer, so the
    // readies get a few cycles to fall.
    offer_streams(0);
    core_cycles(8);
    ref_source.armed = 0;
    cur_source.armed = 0;
    pvec_source.armed = 0;
    if (!vec_valid)
      fail("no vector left queued after 100 cycles of back-pressure and a clamp close");
    reg_expect(ADDR_STATUS, STATUS_ISOLATED, "clamps closed during a pair");
    pwr_me_good = 1'b0;
    core_cycles(20);
    power_up();
    ref_source.restart();
    cur_source.restart();
    pvec_source.restart();
    pvec_source.make_available(pvec1_words);
    reg_write(ADDR_IRQ_STATUS, 32'hF);
    reg_write(ADDR_IRQ_ENABLE, 32'hF);
    write_config(case_size, case_pen0, case_pen1, case_seed);
    ref_source.armed = 1;
    cur_source.armed = 1;
    pvec_source.armed = 1;
    offer_streams(1);
    reg_write(ADDR_CTRL, 32'h1);
    $display("power: START at %0t", $time);
    core_cycles(300);
    if (pair_started())
      fail("a pair started while vectors of the abandoned pair were queued");
    if (!vec_valid)
      fail("queued vectors of the abandoned pair were dropped");
    drained = vector_sink.received;
    vector_sink.hold(0);
    quiet = 0;
    while (quiet < 20) begin
      @(posedge clk_core);
      quiet = vec_valid ? 0 : quiet + 1;
      if (vector_sink.received > drained + 64)
        fail("the output stage keeps sending after the clamps closed");
    end
    $display("power: %0d queued vectors left after the clamps closed", vector_sink.received - drained);
    vector_sink.restart();
    field_received = 0;
    frame_store_on = 1;
    pair_active = 1;
    status_pass_seen = 0;
    polling = 1;
    end_pair();
    reg_expect(ADDR_PAIRS, 32'(pairs_expected), "after the power tests");
  endtask

  task automatic test_config();
    logic [31:0] values [4];
    logic [31:0] next_size;
    logic [31:0] next_pen0;
    logic [31:0] next_pen1;
    logic [31:0] next_seed;
    int per_pass;
    set_stalls(10, 10);
    load_case("framing2");
    next_size = case_size;
    next_pen0 = case_pen0;
    next_pen1 = case_pen1;
    next_seed = case_seed;

    // The registers change in the cycles right after START and during every pass.
    prepare_pair("framing");
    reg_write(ADDR_IRQ_STATUS, 32'hF);
    irq_enable = 4'hF;
    reg_write(ADDR_IRQ_ENABLE, 32'hF);
    write_config(case_size, case_pen0, case_pen1, case_seed);
    launch_pair();
    ahb.acquire();
    ahb.clear();
    ahb.add(1'b1, NONSEQ, 1'b1, 3'd2, ADDR_CTRL, 32'h1);
    ahb.add(1'b1, NONSEQ, 1'b1, 3'd2, ADDR_SIZE, 32'h0040_0010);
    ahb.add(1'b1, NONSEQ, 1'b1, 3'd2, ADDR_PEN0, 32'h0102_0304);
    ahb.add(1'b1, NONSEQ, 1'b1, 3'd2, ADDR_PEN1, 32'h0000_0001);
    ahb.add(1'b1, NONSEQ, 1'b1, 3'd2, ADDR_SEED, 32'h0000_0000);
    ahb.run();
    ahb.release_bus();
    per_pass = case_wb * case_hb;
    polling = 1;
    for (int pass_number = 1; pass_number <= 3; pass_number++) begin
      wait_vectors((pass_number - 1) * per_pass + 1 + random_below(per_pass - 1));
      if (pass_number < 3) begin
        for (int i = 0; i < 4; i++)
          values[i] = random_word();
      end else begin
        values[0] = next_size;
        values[1] = next_pen0;
        values[2] = next_pen1;
        values[3] = next_seed;
      end
      write_config(values[0], values[1], values[2], values[3]);
      reg_expect(ADDR_SIZE, size_stored(values[0]), "written during a pass");
      reg_expect(ADDR_PEN0, values[1], "written during a pass");
      reg_expect(ADDR_PEN1, values[2] & 32'hFF, "written during a pass");
      reg_expect(ADDR_SEED, values[3] & 32'hFFFF, "written during a pass");
    end
    end_pair();

    // The next pair takes what was written during the last pass.
    prepare_pair("framing2");
    begin_pair(0);
    end_pair();
  endtask

  // register tests
  task automatic expect_error(input logic write, input logic [2:0] size, input logic [11:0] address);
    ahb.acquire();
    ahb.clear();
    ahb.add(1'b1, NONSEQ, write, size, address, 32'hFFFF_FFFF);
    ahb.run();
    if (!ahb.beat_error[0])
      fail($sformatf("%s of %s size %0d: OKAY, expected ERROR", write ? "write" : "read",
                     hex(32'(address)), size));
    ahb.release_bus();
  endtask

  task automatic expect_registers(input logic [31:0] size, input logic [31:0] pen0,
                                  input logic [31:0] pen1, input logic [31:0] seed_value,
                                  input logic [31:0] enable, input string what);
    reg_expect(ADDR_SIZE, size, what);
    reg_expect(ADDR_PEN0, pen0, what);
    reg_expect(ADDR_PEN1, pen1, what);
    reg_expect(ADDR_SEED, seed_value, what);
    reg_expect(ADDR_IRQ_ENABLE, enable, what);
    reg_expect(ADDR_CTRL, 32'h0, what);
    reg_expect(ADDR_IRQ_STATUS, 32'h0, what);
  endtask

  task automatic test_ahb();
    logic [31:0] patterns [6];
    logic [31:0] value;
    logic [31:0] model [4];
    logic [11:0] address;
    logic [31:0] data;
    int count;
    patterns[0] = 32'hFFFF_FFFF;
    patterns[1] = 32'h0000_0000;
    patterns[2] = 32'hA5A5_A5A5;
    patterns[3] = 32'h5A5A_5A5A;
    patterns[4] = random_word();
    patterns[5] = 32'h0000_0000;

    // reset values, ME still off
    expect_reset_values(STATUS_ISOLATED, "reset value");
    power_up();
    reg_expect(ADDR_STATUS, STATUS_ME_READY, "powered");

    // read and write
    for (int i = 0; i < 6; i++) begin
      reg_write(ADDR_SIZE, patterns[i]);
      reg_expect(ADDR_SIZE, size_stored(patterns[i]), "SIZE");
      reg_write(ADDR_PEN0, patterns[i]);
      reg_expect(ADDR_PEN0, patterns[i], "PEN0");
      reg_write(ADDR_PEN1, patterns[i]);
      reg_expect(ADDR_PEN1, patterns[i] & 32'hFF, "PEN1");
      reg_write(ADDR_SEED, patterns[i]);
      reg_expect(ADDR_SEED, patterns[i] & 32'hFFFF, "SEED");
      reg_write(ADDR_IRQ_ENABLE, patterns[i]);
      reg_expect(ADDR_IRQ_ENABLE, patterns[i] & 32'hF, "IRQ_ENABLE");
      reg_write(ADDR_IRQ_STATUS, patterns[i]);
      reg_expect(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS with nothing pending");
      expect_irq(1'b0, "nothing pending");
      reg_write(ADDR_CTRL, patterns[i] & 32'hFFFF_FFFE);
      reg_expect(ADDR_CTRL, 32'h0, "CTRL without START");
      reg_write(ADDR_ID, patterns[i]);
      reg_expect(ADDR_ID, RESET_ID, "ID after a write");
      reg_write(ADDR_STATUS, patterns[i]);
      reg_expect(ADDR_STATUS, STATUS_ME_READY, "STATUS after a write");
      reg_write(ADDR_PAIRS, patterns[i]);
      reg_expect(ADDR_PAIRS, 32'h0, "PAIRS after a write");
    end

    // SIZE limits
    reg_write(ADDR_SIZE, 32'h0000_0000);
    reg_expect(ADDR_SIZE, 32'h0001_0001, "SIZE of zero");
    reg_write(ADDR_SIZE, 32'h0220_0079);
    reg_expect(ADDR_SIZE, 32'h0220_0078, "SIZE of 121 x 544");
    reg_write(ADDR_SIZE, 32'h0221_0001);
    reg_expect(ADDR_SIZE, 32'h0220_0001, "SIZE of 1 x 545");
    reg_write(ADDR_SIZE, 32'hFE1F_FF77);
    reg_expect(ADDR_SIZE, 32'h021F_0077, "SIZE of 119 x 543");

    // ERROR responses change nothing
    write_config(32'h0030_0020, 32'h1122_3344, 32'h0000_0055, 32'h0000_6677);
    reg_write(ADDR_IRQ_ENABLE, 32'h5);
    for (int i = 0; i < 8; i++) begin
      case (i)
        0: address = 12'h028;
        1: address = 12'h02C;
        2: address = 12'h040;
        3: address = 12'h3FC;
        4: address = 12'h800;
        5: address = 12'hFFC;
        6: address = 12'h414;
        default: address = 12'h028 + 12'(4 * random_below(1000));
      endcase
      expect_error(1'b1, 3'd2, address);
      expect_error(1'b0, 3'd2, address);
    end
    for (int offset = 0; offset < 4; offset++) begin
      expect_error(1'b1, 3'd0, ADDR_SIZE + 12'(offset));
      expect_error(1'b0, 3'd0, ADDR_PEN0 + 12'(offset));
      expect_error(1'b1, 3'd0, ADDR_CTRL + 12'(offset));
    end
    for (int offset = 0; offset < 4; offset += 2) begin
      expect_error(1'b1, 3'd1, ADDR_SEED + 12'(offset));
      expect_error(1'b0, 3'd1, ADDR_SEED + 12'(offset));
      expect_error(1'b1, 3'd1, ADDR_IRQ_STATUS + 12'(offset));
    end
    for (int offset = 1; offset < 4; offset++) begin
      expect_error(1'b1, 3'd2, ADDR_PEN1 + 12'(offset));
      expect_error(1'b0, 3'd2, ADDR_ID + 12'(offset));
      expect_error(1'b1, 3'd2, ADDR_CTRL + 12'(offset));
    end
    expect_error(1'b1, 3'd3, ADDR_SEED);
    expect_error(1'b0, 3'd3, ADDR_SEED);
    expect_error(1'b1, 3'd5, ADDR_PEN0);
    expect_registers(32'h0030_0020, 32'h1122_3344, 32'h0000_0055, 32'h0000_6677, 32'h5,
                     "after ERROR responses");
    reg_expect(ADDR_STATUS, STATUS_ME_READY, "after ERROR responses");

    // IDLE and BUSY are zero-wait OKAY and write nothing
    ahb.acquire();
    ahb.clear();
    ahb.add(1'b1, IDLE, 1'b1, 3'd2, ADDR_SEED, 32'h0000_0BAD);
    ahb.add(1'b1, BUSY, 1'b1, 3'd2, ADDR_PEN0, 32'h0000_0BAD);
    ahb.add(1'b1, IDLE, 1'b1, 3'd0, 12'h123, 32'h0000_0BAD);
    ahb.add(1'b1, BUSY, 1'b0, 3'd2, 12'hFFF, 32'h0);
    ahb.add(1'b0, NONSEQ, 1'b1, 3'd2, ADDR_SEED, 32'h0000_0BAD);
    ahb.add(1'b0, NONSEQ, 1'b1, 3'd0, 12'h7FF, 32'h0000_0BAD);
    ahb.run();
    for (int i = 0; i < 6; i++)
      if (ahb.beat_error[i])
        fail($sformatf("IDLE, BUSY or unselected beat %0d answered ERROR", i));
    ahb.release_bus();
    expect_registers(32'h0030_0020, 32'h1122_3344, 32'h0000_0055, 32'h0000_6677, 32'h5,
                     "after IDLE, BUSY and unselected transfers");

    // Back to back, a read returns the register as it was in its address phase,
    // so it sees a write two beats earlier but not the one just before.
    for (int round = 0; round < 3; round++) begin
      model[0] = 32'h0030_0020;
      model[1] = 32'h1122_3344;
      model[2] = 32'h0000_0055;
      model[3] = 32'h0000_6677;
      if (round > 0) begin
        ahb.acquire();
        ahb.clear();
        ahb.add(1'b1, NONSEQ, 1'b0, 3'd2, ADDR_SIZE, '0);
        ahb.add(1'b1, NONSEQ, 1'b0, 3'd2, ADDR_PEN0, '0);
        ahb.add(1'b1, NONSEQ, 1'b0, 3'd2, ADDR_PEN1, '0);
        ahb.add(1'b1, NONSEQ, 1'b0, 3'd2, ADDR_SEED, '0);
        ahb.run();
        for (int r = 0; r < 4; r++)
          model[r] = ahb.beat_rdata[r];
        ahb.release_bus();
      end
      count = 24;
      ahb.acquire();
      ahb.clear();
      for (int i = 0; i < count; i++) begin
        address = ADDR_SIZE + 12'(4 * random_below(4));
        data = random_word();
        if (address == ADDR_SIZE)
          data = size_stored(data);
        if (address == ADDR_PEN1)
          data = data & 32'hFF;
        if (address == ADDR_SEED)
          data = data & 32'hFFFF;
        ahb.add(1'b1, NONSEQ, random_below(2) == 1, 3'd2, address, data);
      end
      ahb.run();
      for (int i = 0; i < count; i++) begin
        if (ahb.beat_error[i])
          fail("ERROR response in a back-to-back sequence");
        if (!ahb.beat_write[i]) begin
          value = model[2'((ahb.beat_addr[i] - ADDR_SIZE) >> 2)];
          for (int j = 0; j <= i - 2; j++)
            if (ahb.beat_write[j] && ahb.beat_addr[j] == ahb.beat_addr[i])
              value = ahb.beat_wdata[j];
          if (ahb.beat_rdata[i] !== value)
            fail($sformatf("back-to-back beat %0d: read %s of %s, expected %s", i,
                           hex(ahb.beat_rdata[i]), hex(32'(ahb.beat_addr[i])), hex(value)));
        end
      end
      ahb.release_bus();
    end

    // An ERROR in the middle of a sequence; the next beat waits and is taken once.
    write_config(32'h0030_0020, 32'h1122_3344, 32'h0000_0055, 32'h0000_6677);
    ahb.acquire();
    ahb.clear();
    ahb.add(1'b1, NONSEQ, 1'b1, 3'd2, ADDR_PEN1, 32'h0000_0011);
    ahb.add(1'b1, NONSEQ, 1'b1, 3'd1, ADDR_PEN0, 32'h0000_0BAD);
    ahb.add(1'b1, NONSEQ, 1'b1, 3'd2, ADDR_SEED, 32'h0000_0022);
    ahb.add(1'b1, NONSEQ, 1'b0, 3'd2, 12'h030, 32'h0);
    ahb.add(1'b1, NONSEQ, 1'b0, 3'd2, ADDR_PEN1, 32'h0);
    ahb.add(1'b1, IDLE, 1'b0, 3'd2, ADDR_PEN1, 32'h0);
    ahb.add(1'b1, NONSEQ, 1'b0, 3'd2, ADDR_SEED, 32'h0);
    ahb.run();
    if (ahb.beat_error[0] || !ahb.beat_error[1] || ahb.beat_error[2] || !ahb.beat_error[3]
        || ahb.beat_error[4] || ahb.beat_error[6])
      fail("responses in a sequence with ERROR beats");
    if (ahb.beat_rdata[4] !== 32'h11 || ahb.beat_rdata[6] !== 32'h22)
      fail($sformatf("reads after ERROR beats: PEN1 %s SEED %s", hex(ahb.beat_rdata[4]),
                     hex(ahb.beat_rdata[6])));
    ahb.release_bus();
    reg_expect(ADDR_PEN0, 32'h1122_3344, "after a halfword write");

    // Another slave's wait states hold our address phase; each transfer is taken once.
    ahb.acquire();
    ahb.clear();
    ahb.add(1'b0, NONSEQ, 1'b0, 3'd2, 12'h000, 32'h0, 3);
    ahb.add(1'b1, NONSEQ, 1'b1, 3'd2, ADDR_IRQ_STATUS, 32'hF);
    ahb.add(1'b0, NONSEQ, 1'b1, 3'd2, ADDR_SEED, 32'h0000_0BAD, 2);
    ahb.add(1'b1, NONSEQ, 1'b1, 3'd2, ADDR_SEED, 32'h0000_0033);
    ahb.add(1'b0, NONSEQ, 1'b0, 3'd2, ADDR_SEED, 32'h0, 4);
    ahb.add(1'b1, NONSEQ, 1'b0, 3'd2, ADDR_SEED, 32'h0);
    ahb.add(1'b0, NONSEQ, 1'b1, 3'd2, ADDR_PEN1, 32'h0000_0BAD, 1);
    ahb.add(1'b1, NONSEQ, 1'b0, 3'd2, ADDR_PEN1, 32'h0);
    ahb.add(1'b1, NONSEQ, 1'b1, 3'd1, ADDR_PEN1, 32'h0000_0BAD);
    ahb.add(1'b0, NONSEQ, 1'b0, 3'd2, ADDR_PEN1, 32'h0, 2);
    ahb.add(1'b1, NONSEQ, 1'b0, 3'd2, ADDR_PEN1, 32'h0);
    ahb.run();
    if (ahb.beat_rdata[5] !== 32'h33 || ahb.beat_rdata[7] !== 32'h11 || ahb.beat_rdata[10] !== 32'h11)
      fail($sformatf("transfers around another slave's wait states: SEED %s PEN1 %s %s",
                     hex(ahb.beat_rdata[5]), hex(ahb.beat_rdata[7]), hex(ahb.beat_rdata[10])));
    if (!ahb.beat_error[8])
      fail("halfword write after another slave's wait states answered OKAY");
    ahb.release_bus();

    // START while it reads 1 has no effect; the pair carries the values of its START.
    set_stalls(10, 10);
    prepare_pair("framing");
    reg_write(ADDR_IRQ_STATUS, 32'hF);
    irq_enable = 4'h1;
    reg_write(ADDR_IRQ_ENABLE, 32'h1);
    write_config(case_size, case_pen0, case_pen1, case_seed);
    launch_pair();
    ahb.acquire();
    ahb.clear();
    ahb.add(1'b1, NONSEQ, 1'b1, 3'd2, ADDR_CTRL, 32'h1);
    ahb.add(1'b1, NONSEQ, 1'b1, 3'd2, ADDR_SIZE, 32'h0018_0003);
    ahb.add(1'b1, NONSEQ, 1'b1, 3'd2, ADDR_CTRL, 32'h1);
    ahb.add(1'b1, NONSEQ, 1'b0, 3'd2, ADDR_CTRL, 32'h0);
    ahb.run();
    value = ahb.beat_rdata[3];
    ahb.release_bus();
    if (value !== 32'h1)
      fail($sformatf("CTRL reads %s two cycles after START", hex(value)));
    reg_expect(ADDR_SIZE, 32'h0018_0003, "written after START");
    polling = 1;
    end_pair();

    // no second pair follows
    arm_streams(0);
    offer_streams(1);
    core_cycles(400);
    if (pair_started())
      fail("a START written while CTRL.START read 1 started a second pair");
    reg_expect(ADDR_STATUS, STATUS_ME_READY, "no second pair");
    reg_expect(ADDR_PAIRS, 32'h1, "no second pair");
    offer_streams(0);
    restart_streams();
  endtask

  // +case may name several cases, separated by commas, for the tests that take them in turn
  task automatic split_cases(input string text);
    int start;
    start = 0;
    for (int i = 0; i <= text.len(); i++)
      if (i == text.len() || text[i] == ",") begin
        case_list.push_back(text.substr(start, i - 1));
        start = i + 1;
      end
  endtask

  // main
  initial begin : main
    test_name = "workload";
    case_name = "random3";
    seed = 1;
    core_period = 9.708;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    split_cases(case_name);
    case_name = case_list[0];
    random_state = 64'h2545F4914F6CDD1D ^ (64'(seed) * 64'h9E3779B97F4A7C15);
    hclk_phase = 1.0 + real'((seed * 7919) % 17000) / 1000.0 + 0.137;
    core_clock_on = 1;
    checks_on = 0;
    polling = 0;
    pair_active = 0;
    holdoffs_on = 0;
    holdoffs_done = 0;
    procedure = OP_NONE;
    argument_name = "";
    argument_count = 0;
    argument_value = '0;
    argument_flag = 0;
    argument_time = 0;
    pairs_expected = 0;
    irq_enable = 4'h0;
    errors_relaxed = 0;
    core_cycle = 0;
    field_received = 0;
    frame_store_on = 1;
    stall_limit = 20000;
    status_pass_seen = 0;
    poll_count = 0;
    pair_start_ns = 0;
    pair_start_cycle = 0;
    case_wb = 1;
    case_hl = 1;
    case_hb = 1;
    pvec1_words = 0;
    expected_errors = 4'h0;
    accept_age = 2;
    for (int i = 0; i < 128; i++)
      row_vectors[i] = '0;

    rst_core_n = 1'b0;
    hresetn = 1'b0;
    pwr_me_good = 1'b0;
    pwr_me_iso = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    $display("test %s, case %s, seed %0d, clk_core %0.3f ns, hclk phase %0.3f ns", test_name,
             case_name, seed, core_period, hclk_phase);
    if (case_list.size() > 1 && test_name != "still" && test_name != "height60" && test_name != "edges"
        && test_name != "wide" && test_name != "resets" && test_name != "stalls")
      fail({"test ", test_name, " takes one case"});
    configured = 1;

    // both resets, ME off
    hclk_cycles(6);
    ref_source.seed(seed);
    cur_source.seed(seed + 1);
    pvec_source.seed(seed + 2);
    vector_sink.seed(seed + 3);
    expect_core_reset_outputs("initial reset");
    #1.0;
    hresetn = 1'b1;
    #(core_period * (1.0 + random_fraction()));
    rst_core_n = 1'b1;
    hclk_cycles(4);
    ref_source.checking = 1;
    cur_source.checking = 1;
    pvec_source.checking = 1;
    vector_sink.checking = 1;
    checks_on = 1;
    core_cycles(4);

    if (test_name != "ahb" && test_name != "power") begin
      power_up();
      polling = 1;
    end
    case (test_name)
      "workload": test_workload();
      "still", "height60", "edges", "wide": begin
        set_stalls(test_name == "still" || test_name == "wide" ? 0 : 10,
                   test_name == "still" || test_name == "wide" ? 0 : 10);
        foreach (case_list[i])
          run_pair(case_list[i]);
      end
      "stalls":
        foreach (case_list[i]) begin
          case_name = case_list[i];
          test_stalls();
        end
      "framing": test_framing();
      "resets":
        foreach (case_list[i]) begin
          case_name = case_list[i];
          test_resets();
        end
      "power": test_power();
      "config": test_config();
      "ahb": test_ahb();
      default: fail({"unknown test ", test_name});
    endcase
    report_meander_loop();
    hclk_cycles(4);
    $display("BENCH PASS");
    $finish;
  end

  // watchdog
  initial begin
    real limit_ns;
    wait (configured);
    limit_ns = 5.0e6;
    void'($value$plusargs("watchdog_ns=%f", limit_ns));
    #(limit_ns);
    fail("watchdog: the run did not finish");
  end

endmodule
