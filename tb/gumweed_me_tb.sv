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

  localparam logic [31:0] IRQ_PASS_DONE = 32'h10;
  localparam logic [31:0] IRQ_ALL = 32'h1F;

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
  logic [31:0] case_irq_status;
  localparam int LARGEST_GAP = 31;
  logic [31:0] case_settings [LARGEST_GAP * LARGEST_GAP];
  bit          case_has_settings;

  // pair bookkeeping
  int          pairs_expected;
  logic [4:0]  irq_enable;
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

  // hclk edges lie on a fixed grid, so the bench can name the n-th edge after any time
  // (the 0th is the edge at or before it)
  realtime hclk_origin;
  bit      hclk_started;

  always @(posedge hclk)
    if (!hclk_started) begin
      hclk_origin = $realtime;
      hclk_started = 1;
    end

  function automatic realtime hclk_edge_after(input realtime when, input int count);
    real edges;
    edges = $floor((when - hclk_origin + 0.001) / HCLK_PERIOD);
    return hclk_origin + (edges + real'(count)) * HCLK_PERIOD;
  endfunction

  function automatic real hclk_phase_of(input realtime when);
    return when - hclk_edge_after(when, 0);
  endfunction

  function automatic real hclk_wrap(input real phase);
    return phase - HCLK_PERIOD * $floor(phase / HCLK_PERIOD);
  endfunction

  function automatic real phase_distance(input real a, input real b);
    real distance;
    distance = a > b ? a - b : b - a;
    return distance > HCLK_PERIOD / 2.0 ? HCLK_PERIOD - distance : distance;
  endfunction

  // A pass end whose clk_core edges for the next 25 cycles all keep clear of the hclk
  // edges crosses the same way every time, whatever its phase within a small tolerance.
  function automatic real quiet_phase(input real lowest = 0.0, input real highest = HCLK_PERIOD);
    real best;
    real best_margin;
    real margin;
    real phase;
    best = 0.0;
    best_margin = -1.0;
    for (int step = 0; step < 200; step++) begin
      phase = lowest + real'(step) * (highest - lowest) / 200.0;
      margin = HCLK_PERIOD;
      for (int k = 0; k <= 25; k++)
        if (phase_distance(hclk_wrap(phase + real'(k) * core_period), 0.0) < margin)
          margin = phase_distance(hclk_wrap(phase + real'(k) * core_period), 0.0);
      if (margin > best_margin) begin
        best_margin = margin;
        best = phase;
      end
    end
    return best;
  endfunction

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
    logic [31:0] irq_words [1 + LARGEST_GAP * LARGEST_GAP];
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

    // The PASS_DONE cases also give the model's IRQ_STATUS after the pair, and the fewest
    // and most settings of PASS_DONE for its three pass ends by the gaps between them.
    case_irq_status = 32'hFFFF_FFFF;
    case_has_settings = 0;
    handle = $fopen({folder, "irq.hex"}, "r");
    if (handle != 0) begin
      $fclose(handle);
      for (int i = 0; i <= LARGEST_GAP * LARGEST_GAP; i++)
        irq_words[i] = 32'hFFFF_FFFF;
      $readmemh({folder, "irq.hex"}, irq_words);
      if (irq_words[LARGEST_GAP * LARGEST_GAP] === 32'hFFFF_FFFF)
        fail({folder, "irq.hex is short"});
      case_irq_status = irq_words[0];
      for (int i = 0; i < LARGEST_GAP * LARGEST_GAP; i++)
        case_settings[i] = irq_words[i + 1];
      case_has_settings = 1;
    end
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
    pair_running = 0;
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
    frame_store_on = 1;
  endtask

  // Writes the configuration unless told not to, arms the bench and writes START.
  task automatic begin_pair_body(input bit configure);
    logic [31:0] status;
    pass_done_unwatch();
    reg_write(ADDR_IRQ_STATUS, IRQ_ALL);
    pass_done_held = 0;
    reg_expect(ADDR_IRQ_STATUS, 32'h0, "before the pair");
    watch_pass_done_body();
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
    pair_running = 1;
    pass_ends_in_pair = 0;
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

    // the checker answers the last pass end before DONE is read
    idle_cycles = 0;
    while (pass_done_watch && pass_ends_waiting() > 0) begin
      @(posedge hclk);
      if (++idle_cycles > 100)
        fail("a pass end still waits for PASS_DONE 100 hclk cycles after the last vector");
    end

    // DONE and the error bits
    reads = 0;
    status = 0;
    while (!status[0]) begin
      if (++reads > 40)
        fail("DONE not set after the last vector");
      reg_read(ADDR_IRQ_STATUS, status);
    end
    if (status[31:5] != 0)
      fail($sformatf("IRQ_STATUS %s has bits outside its fields", hex(status)));
    if (pass_ends_in_pair != 3)
      fail($sformatf("%0d pass ends in the pair, the model gives 3", pass_ends_in_pair));
    if (pass_done_watch && status[4] != pass_done_held)
      fail($sformatf("IRQ_STATUS %s after the pair: PASS_DONE %b, expected %b", hex(status), status[4],
                     pass_done_held));
    if (pass_done_watch && !errors_relaxed && case_irq_status !== 32'hFFFF_FFFF
        && status !== (case_irq_status & ~(pass_done_held ? 32'h0 : IRQ_PASS_DONE)))
      fail($sformatf("IRQ_STATUS %s after the pair, the model gives %s with PASS_DONE %s", hex(status),
                     hex(case_irq_status), pass_done_held ? "left set" : "cleared"));
    if (!errors_relaxed && status[3:1] != expected_errors[3:1])
      fail($sformatf("IRQ_STATUS error bits %b, expected %b", status[3:1], expected_errors[3:1]));
    if (errors_relaxed && (status[3:1] & ~expected_errors[3:1]) != 0)
      fail($sformatf("IRQ_STATUS error bits %b, expected at most %b", status[3:1], expected_errors[3:1]));
    pairs_expected++;
    pair_active = 0;
    pair_running = 0;
    pass_done_unwatch();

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
    expect_irq((status[4:0] & irq_enable) != 0, "after the pair");

    // enables and W1C, one bit at a time
    reg_write(ADDR_IRQ_ENABLE, 32'h0);
    expect_irq(1'b0, "all enables off");
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      reg_write(ADDR_IRQ_ENABLE, 32'h1 << bit_index);
      expect_irq(status[bit_index], $sformatf("enable bit %0d alone", bit_index));
    end
    irq_enable = 5'h1F;
    reg_write(ADDR_IRQ_ENABLE, IRQ_ALL);
    reg_write(ADDR_IRQ_STATUS, 32'h0);
    reg_expect(ADDR_IRQ_STATUS, status, "after writing 0 to IRQ_STATUS");
    for (int bit_index = 4; bit_index >= 0; bit_index--) begin
      status[bit_index] = 1'b0;
      reg_write(ADDR_IRQ_STATUS, 32'h1 << bit_index);
      reg_expect(ADDR_IRQ_STATUS, status, $sformatf("after clearing bit %0d", bit_index));
      expect_irq(status[4:0] != 0, $sformatf("after clearing bit %0d", bit_index));
    end
    pass_done_held = 0;

    // pwr_me_idle returns once the block is empty
    idle_cycles = 0;
    while (!pwr_me_idle) begin
      @(posedge clk_core);
      if (++idle_cycles > 200)
        fail("pwr_me_idle stays low after the pair");
    end
    restart_streams();
    watch_pass_done_body();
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
    if (value[31:5] != 0)
      fail($sformatf("IRQ_STATUS %s has bits outside its fields", hex(value)));
    if (value[4] && pass_done_watch && pass_ends_in_pair == 0)
      fail("PASS_DONE set before the pair's first pass end");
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

  // pass ends: a vector with vec_last accepted while its pair runs. A pass end at the first
  // clk_core edge after the clamps close still counts, one at the second may go either
  // way, and from the third the pair has ended.
  bit      pair_running;
  int      close_edges;
  int      pass_ends_in_pair;

  typedef enum int {END_REQUIRED, END_EITHER, END_LOST, END_SEEN} end_state_t;
  localparam int ENDS = 1024;

  realtime    end_ns [ENDS];
  realtime    end_deadline_ns [ENDS];
  realtime    end_expiry_ns [ENDS];
  realtime    end_rise_ns [ENDS];
  end_state_t end_state [ENDS];
  int         end_pass [ENDS];
  int         end_count = 0;
  int         end_oldest = 0;

  // PASS_DONE checker: while IRQ_ENABLE holds PASS_DONE alone, irq shows PASS_DONE, and each
  // rise must follow a pass end within the bound of Pass ends. The checker clears the bit
  // after passes 1 and 2 and leaves it set after pass 3 for end_pair.
  bit      pass_done_watch = 0;
  bit      pass_done_held = 0;
  bit      pass_done_clear_wanted = 0;
  bit      irq_was_high;
  int      pass_done_settings;
  int      pass_done_judged;
  int      pass_done_lost;
  int      pass_done_excused;
  realtime hresetn_asserted_ns;
  realtime hresetn_released_ns;

  task automatic note_pass_end(input bit either);
    int id;
    realtime first_edge_ns;
    if (end_count - end_oldest >= ENDS)
      fail("too many pass ends waiting for PASS_DONE");
    id = end_count % ENDS;
    pass_ends_in_pair++;
    end_ns[id] = $realtime;
    end_pass[id] = pass_ends_in_pair;
    end_deadline_ns[id] = hclk_edge_after($realtime + core_period, 4);
    end_expiry_ns[id] = end_deadline_ns[id] + 4.0 * HCLK_PERIOD;
    end_rise_ns[id] = 0.0;

    // A pass end counts for hresetn from its flag, at the next clk_core edge. A flag that
    // rises during hresetn or before the first hclk edge after it is lost, one near that
    // edge (within 1 ns, the bench's reading of "near") may go either way.
    first_edge_ns = hclk_edge_after(hresetn_released_ns, 1);
    if (!hresetn || $realtime + core_period < first_edge_ns - 1.0) begin
      end_state[id] = END_LOST;
      pass_done_lost++;
    end else if (either || !pass_done_watch || $realtime + core_period <= first_edge_ns + 1.0) begin
      end_state[id] = END_EITHER;
    end else begin
      end_state[id] = END_REQUIRED;
    end
    end_count++;
  endtask

  // A pair requested while the clamps are closed starts once they open, so only a close
  // in the pair ends it.
  always @(posedge clk_core) begin
    bit closing;
    closing = 0;
    if (!pwr_me_good || pwr_me_iso) begin
      if (close_edges < 3) begin
        close_edges++;
        closing = close_edges == 3;
      end
    end else begin
      close_edges = 0;
    end
    if (checks_on && vec_valid && vec_ready && vec_last && pair_running && close_edges < 3)
      note_pass_end(close_edges == 2);
    if (closing)
      pair_running = 0;
  end

  function automatic bit end_waiting(input int n);
    return end_state[n % ENDS] == END_REQUIRED || end_state[n % ENDS] == END_EITHER;
  endfunction

  function automatic int pass_ends_waiting();
    int count;
    count = 0;
    for (int n = end_oldest; n < end_count; n++)
      if (end_waiting(n))
        count++;
    return count;
  endfunction

  function automatic bit pass_end_since(input realtime since_ns);
    for (int n = end_oldest; n < end_count; n++)
      if (end_waiting(n) && end_ns[n % ENDS] >= since_ns)
        return 1;
    return 0;
  endfunction

  // A setting of PASS_DONE at edge_ns answers the oldest pass end whose window holds it.
  // One found while nobody watched answers the oldest pass end still waiting.
  task automatic take_setting(input realtime edge_ns, input string how, input bit unwatched = 0);
    int found;
    found = -1;
    for (int n = end_oldest; n < end_count && found < 0; n++)
      if (end_waiting(n) && end_ns[n % ENDS] < edge_ns
          && (unwatched || edge_ns <= (end_state[n % ENDS] == END_REQUIRED ? end_deadline_ns[n % ENDS]
                                                                           : end_expiry_ns[n % ENDS]) + 0.01))
        found = n % ENDS;
    if (found < 0)
      fail($sformatf("PASS_DONE %s at %0t with no pass end waiting (%0d ends, %0d answered)", how,
                     edge_ns, end_count, pass_done_settings));
    end_state[found] = END_SEEN;
    end_rise_ns[found] = edge_ns;
    pass_done_settings++;
    if (end_pass[found] == 3)
      pass_done_held = 1;
    else if (pass_done_watch)
      pass_done_clear_wanted = 1;
  endtask

  // Marks every waiting pass end answered, for the tests that watch irq themselves.
  function automatic void settle_pass_ends();
    for (int n = end_oldest; n < end_count; n++)
      if (end_waiting(n)) begin
        end_state[n % ENDS] = END_SEEN;
        pass_done_judged++;
      end
  endfunction

  function automatic void pass_done_unwatch();
    pass_done_watch = 0;
    for (int n = end_oldest; n < end_count; n++)
      if (end_state[n % ENDS] == END_REQUIRED)
        end_state[n % ENDS] = END_EITHER;
  endfunction

  always @(posedge hclk) begin
    realtime edge_ns;
    edge_ns = $realtime;
    #0.5;
    if (checks_on) begin
      if (pass_done_watch && hresetn) begin
        if (irq && !irq_was_high)
          take_setting(edge_ns, "set");
        irq_was_high = irq;
      end
      for (int n = end_oldest; n < end_count; n++) begin
        if (end_state[n % ENDS] == END_REQUIRED && edge_ns >= end_deadline_ns[n % ENDS] - 0.01)
          fail($sformatf("PASS_DONE not set by %0t, 4 hclk cycles after the clk_core edge that follows the pass end at %0t (pass %0d)",
                         end_deadline_ns[n % ENDS], end_ns[n % ENDS], end_pass[n % ENDS]));
        // A pass end held in hresetn may still be sent once it ends.
        if (end_state[n % ENDS] == END_EITHER) begin
          if (!hresetn)
            end_expiry_ns[n % ENDS] = edge_ns + 6.0 * HCLK_PERIOD;
          else if (pass_done_watch && edge_ns > end_expiry_ns[n % ENDS]) begin
            end_state[n % ENDS] = END_LOST;
            pass_done_lost++;
          end
        end
      end
      while (end_oldest < end_count && !end_waiting(end_oldest))
        end_oldest++;
    end
  end

  // Each clear is a W1C of PASS_DONE alone on the bus, cut short only by hresetn.
  always begin : pass_done_clearer
    realtime commit_ns;
    bit wanted;
    wait (pass_done_clear_wanted);
    ahb.acquire();
    wanted = pass_done_clear_wanted;
    pass_done_clear_wanted = 0;
    if (wanted && pass_done_watch && hresetn) begin
      ahb.clear();
      ahb.add(1'b1, NONSEQ, 1'b1, 3'd2, ADDR_IRQ_STATUS, IRQ_PASS_DONE);
      ahb.run();
      if (!ahb.aborted && pass_done_watch) begin
        commit_ns = hclk_edge_after($realtime, 0);

        // A setting in the cycle of the clear leaves the bit set.
        if (irq)
          take_setting(commit_ns, "still set after its clear");
        irq_was_high = irq;

        // An end before the clear may have set the bit unseen, and the clear took it.
        for (int n = end_oldest; n < end_count; n++)
          if (end_state[n % ENDS] == END_REQUIRED && end_ns[n % ENDS] < commit_ns) begin
            end_state[n % ENDS] = END_EITHER;
            pass_done_excused++;
          end
      end
    end
    ahb.release_bus();
  end

  // hresetn loses every pass end before it, whether or not it has set PASS_DONE. Only a
  // pass end that waits behind another's handshake may be sent after it, which the bench's
  // own test of that case judges.
  always @(negedge hresetn) begin
    hresetn_asserted_ns = $realtime;
    pass_done_unwatch();
    pass_done_held = 0;
    for (int n = end_oldest; n < end_count; n++)
      if (end_waiting(n) && end_ns[n % ENDS] < $realtime) begin
        end_state[n % ENDS] = END_LOST;
        pass_done_lost++;
      end
  end

  always @(posedge hresetn)
    hresetn_released_ns = $realtime;

  // rst_core_n abandons the pair. A pass end within 2 hclk cycles before it may go either
  // way, unless no hclk edge has come since it: then the hclk synchronizer cannot have taken
  // its flag, and it is lost.
  always @(negedge rst_core_n) begin
    pair_running = 0;
    for (int n = end_oldest; n < end_count; n++)
      if (end_waiting(n) && hclk_edge_after(end_ns[n % ENDS], 1) > $realtime) begin
        end_state[n % ENDS] = END_LOST;
        pass_done_lost++;
      end else if (end_state[n % ENDS] == END_REQUIRED && $realtime - end_ns[n % ENDS] <= 2.0 * HCLK_PERIOD) begin
        end_state[n % ENDS] = END_EITHER;
      end
  end

  // Makes irq show PASS_DONE alone. A setting that came while nobody watched must answer
  // a pass end, and is cleared.
  task automatic watch_pass_done_body();
    logic [31:0] value;
    pass_done_unwatch();
    irq_enable = 5'h10;
    reg_write(ADDR_IRQ_ENABLE, IRQ_PASS_DONE);
    reg_read(ADDR_IRQ_STATUS, value);
    if (value[4]) begin
      take_setting($realtime, "set while unwatched", 1);
      reg_write(ADDR_IRQ_STATUS, IRQ_PASS_DONE);
    end
    pass_done_held = 0;
    irq_was_high = 0;
    pass_done_watch = 1;
  endtask

  // IRQ_STATUS after a reset: PASS_DONE only from a pass end after hresetn, or from one
  // that waited behind another's handshake when it came.
  bit pass_end_waits_at_reset = 0;

  task automatic expect_irq_status_after_reset(input string what);
    logic [31:0] value;
    reg_read(ADDR_IRQ_STATUS, value);
    if (value != 0 && !(value == IRQ_PASS_DONE && (pass_end_since(hresetn_asserted_ns) || pass_end_waits_at_reset)))
      fail($sformatf("%s: IRQ_STATUS reads %s", what, hex(value)));
  endtask

  // resets
  task automatic expect_core_reset_outputs(input string what);
    if (ref_ready || cur_ready || pvec_ready || vec_valid || pwr_me_idle)
      fail($sformatf("%s: ready %b%b%b vec_valid %b pwr_me_idle %b during rst_core_n", what,
                     ref_ready, cur_ready, pvec_ready, vec_valid, pwr_me_idle));
  endtask

  // Asserts rst_core_n at a random point of a cycle for the given number of rising
  // edges and gives up the bench's pair. The sources offer their first word right
  // after the release, which must wait for the next START.
  realtime core_reset_at_ns;
  realtime hresetn_at_ns;

  task automatic core_reset_body(input int cycles);
    polling = 0;
    if (core_reset_at_ns > 0.0) begin
      if ($realtime > core_reset_at_ns)
        fail("rst_core_n planned for a time already past");
      #(core_reset_at_ns - $realtime);
      core_reset_at_ns = 0.0;
    end else begin
      #(core_period * random_fraction());
    end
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
    if (hresetn_at_ns > 0.0) begin
      if ($realtime > hresetn_at_ns)
        fail("hresetn planned for a time already past");
      #(hresetn_at_ns - $realtime);
      hresetn_at_ns = 0.0;
    end else begin
      #(HCLK_PERIOD * random_fraction());
    end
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
    irq_enable = 5'h0;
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
    expect_irq_status_after_reset("after hresetn");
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

  // Lets the held vector that carries vec_last go on its own. vec_ready is high for one
  // clk_core edge, lead + 2 edges after an edge chosen so that the transfer falls at the
  // given phase after an hclk edge (any phase if it is negative). Returns at once with the
  // transfer's time in planned_end_ns.
  realtime planned_end_ns;
  realtime rehold_ns;
  bit      rehold_pending = 0;

  // With release_open set, vec_ready stays high after the released transfer.
  bit      release_open = 0;

  always begin : vector_rehold
    wait (rehold_pending);
    if (rehold_ns > $realtime)
      #(rehold_ns - $realtime);
    if (!release_open)
      vector_sink.hold_left = 1 << 30;
    rehold_pending = 0;
  end

  task automatic release_pass_end_body(input int lead, input real phase);
    int waited;
    bit found;
    realtime edge_ns;
    wait (!rehold_pending);
    wait_until(planned_end_ns + 0.5);
    waited = 0;
    while (!(vec_valid && vec_last)) begin
      @(posedge clk_core);
      if (++waited > stall_limit)
        fail("no vector with vec_last is offered to be released");
    end
    found = 0;
    waited = 0;
    edge_ns = 0.0;
    while (!found) begin
      @(posedge clk_core);
      edge_ns = $realtime;
      found = phase < 0.0
              || phase_distance(hclk_phase_of(edge_ns + real'(lead + 2) * core_period), phase) <= 0.1;
      if (++waited > 400)
        fail($sformatf("no clk_core edge within 0.1 ns of phase %0.2f ns", phase));
    end
    #0.1;
    vector_sink.hold_left = lead;
    planned_end_ns = edge_ns + real'(lead + 2) * core_period;
    rehold_ns = planned_end_ns - core_period + 0.1;
    rehold_pending = 1;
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
    OP_ISOLATED,
    OP_WATCH,
    OP_RELEASE
  } procedure_t;

  procedure_t      procedure;
  string           argument_name;
  int              argument_count;
  logic [31:0]     argument_value;
  real             argument_phase;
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
      OP_WATCH: watch_pass_done_body();
      OP_RELEASE: release_pass_end_body(argument_count, argument_phase);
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

  task automatic watch_pass_done();
    call(OP_WATCH);
  endtask

  task automatic release_pass_end(input int lead, input real phase);
    argument_count = lead;
    argument_phase = phase;
    call(OP_RELEASE);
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

  // PASS_DONE cases

  // One-block picture. The fields of passes 2 and 3 are the model's vectors, offered from
  // the start, so that all three passes run while vec_ready holds the output back.
  task automatic prepare_one_block();
    prepare_pair("pass_done/one_block");
    if (case_wb * case_hb != 1 || !case_has_settings)
      fail("pass_done/one_block is not a one-block case with its irq.hex");
    frame_store_on = 0;
    for (int pass_index = 0; pass_index < 2; pass_index++)
      pvec_source.put(pvec1_words + pass_index, {1'b1, vector_sink.expected[pass_index]});
    pvec_source.make_available(pvec1_words + 2);
  endtask

  // irq at every hclk edge while sampling, for the tests that clear PASS_DONE themselves
  bit      irq_sampling = 0;
  realtime irq_high_ns [$];

  always @(posedge hclk) begin
    realtime edge_ns;
    edge_ns = $realtime;
    #0.5;
    if (irq_sampling && irq)
      irq_high_ns.push_back(edge_ns);
  end

  // Writes 1 to PASS_DONE so that the write takes effect at the hclk edge at commit_ns.
  // The caller holds the bus.
  task automatic timed_clear(input realtime commit_ns);
    if ($realtime > commit_ns - 2.5 * HCLK_PERIOD)
      fail($sformatf("bench: too late for a clear at %0t", commit_ns));
    #(commit_ns - 2.5 * HCLK_PERIOD - $realtime);
    ahb.clear();
    ahb.add(1'b1, NONSEQ, 1'b1, 3'd2, ADDR_IRQ_STATUS, IRQ_PASS_DONE);
    ahb.run();
    if (ahb.aborted || phase_distance(hclk_edge_after($realtime, 0), commit_ns) > 0.01)
      fail($sformatf("bench: the clear planned for %0t took effect at %0t", commit_ns,
                     hclk_edge_after($realtime, 0)));
  endtask

  // Writes 1 to PASS_DONE in each of 40 hclk cycles, so that each setting shows as one
  // cycle of irq in irq_high_ns. Returns the edge of the last clear.
  task automatic clear_every_cycle(output realtime last_commit_ns);
    pass_done_unwatch();
    irq_high_ns.delete();
    irq_sampling = 1;
    ahb.acquire();
    ahb.clear();
    for (int beat = 0; beat < 40; beat++)
      ahb.add(1'b1, NONSEQ, 1'b1, 3'd2, ADDR_IRQ_STATUS, IRQ_PASS_DONE);
    ahb.run();
    last_commit_ns = hclk_edge_after($realtime, 0);
    ahb.release_bus();
    irq_sampling = 0;
  endtask

  task automatic wait_until(input realtime when);
    if (when > $realtime)
      #(when - $realtime);
  endtask

  // stalls: with vec_ready held low until the three vectors are queued, pass ends that
  // come while the handshake is busy wait and are sent as one (Pass ends). Every hclk cycle
  // clears PASS_DONE meanwhile, so each setting shows as one cycle of irq, and the count
  // must lie within the model's range for the gaps between the pass ends.
  task automatic test_merged_pass_ends();
    int ends_before;
    int waited;
    int gaps [2];
    int fewest;
    int most;
    realtime ends [3];
    realtime last_commit_ns;
    logic [31:0] value;
    polling = 0;
    set_stalls(0, 0);
    prepare_one_block();
    vector_sink.hold(1 << 30);
    begin_pair();
    ends_before = end_count;

    waited = 0;
    while (!(ref_source.done() && cur_source.done() && pvec_source.done())) begin
      @(posedge clk_core);
      if (++waited > stall_limit)
        fail("one-block pair: the inputs were not all taken while vec_ready was low");
    end
    core_cycles(400);
    if (!vec_valid || !vec_last || vector_sink.received != 0)
      fail("one-block pair: no vector with vec_last waits at the output");

    vector_sink.hold_left = 10;
    clear_every_cycle(last_commit_ns);

    if (end_count - ends_before != 3)
      fail($sformatf("one-block pair: %0d pass ends while vec_ready was high, expected 3", end_count - ends_before));
    for (int k = 0; k < 3; k++)
      ends[k] = end_ns[(ends_before + k) % ENDS];
    for (int k = 0; k < 2; k++) begin
      gaps[k] = int'($floor((ends[k + 1] - ends[k]) / core_period + 0.5));
      if (gaps[k] > LARGEST_GAP)
        gaps[k] = LARGEST_GAP;
    end
    fewest = int'(case_settings[(gaps[0] - 1) * LARGEST_GAP + gaps[1] - 1][7:0]);
    most = int'(case_settings[(gaps[0] - 1) * LARGEST_GAP + gaps[1] - 1][15:8]);
    $display("stalls: one-block pair with vec_ready held, pass ends %0d and %0d clk_core cycles apart%0s", gaps[0],
             gaps[1], gaps[0] == 1 && gaps[1] == 1 ? "" : " (Pass ends expects consecutive cycles)");
    if (irq_high_ns.size() < fewest || irq_high_ns.size() > most)
      fail($sformatf("one-block pair: PASS_DONE set %0d times for pass ends %0d and %0d cycles apart, the model gives %0d to %0d",
                     irq_high_ns.size(), gaps[0], gaps[1], fewest, most));
    if (irq_high_ns[0] > hclk_edge_after(ends[0] + core_period, 4) + 0.01)
      fail($sformatf("one-block pair: PASS_DONE first set at %0t, after the bound for the pass end at %0t",
                     irq_high_ns[0], ends[0]));

    // The last pass end waits at most until the handshake is idle, 6 hclk and 6 clk_core
    // cycles after the one before it, and then crosses like any other.
    if (irq_high_ns[irq_high_ns.size() - 1] < ends[2]
        || irq_high_ns[irq_high_ns.size() - 1] > hclk_edge_after(ends[2] + 6.0 * HCLK_PERIOD + 7.0 * core_period, 4) + 0.01)
      fail($sformatf("one-block pair: PASS_DONE last set at %0t, outside the bounds for the pass end at %0t",
                     irq_high_ns[irq_high_ns.size() - 1], ends[2]));
    if (irq_high_ns[irq_high_ns.size() - 1] > last_commit_ns - 4.0 * HCLK_PERIOD)
      fail("bench: the clears ended too soon after the last setting");
    settle_pass_ends();
    reg_read(ADDR_IRQ_STATUS, value);
    if (value[4])
      fail($sformatf("one-block pair: IRQ_STATUS %s, PASS_DONE set again after the clears", hex(value)));
    $display("stalls: pass ends at %0t %0t %0t set PASS_DONE %0d times, first at %0t, last at %0t", ends[0], ends[1],
             ends[2], irq_high_ns.size(), irq_high_ns[0], irq_high_ns[irq_high_ns.size() - 1]);
    watch_pass_done();
    end_pair();
  endtask

  // stalls: pass 2 ends as soon as the output stage can send it after pass 1, while the
  // handshake may still be busy with pass 1. It must still set PASS_DONE of its own, since
  // no later pass end follows it to be merged with.
  task automatic test_waiting_pass_end();
    int ends_before;
    realtime ends [2];
    realtime last_commit_ns;
    logic [31:0] value;
    polling = 0;
    set_stalls(0, 0);
    prepare_one_block();
    vector_sink.hold(1 << 30);
    begin_pair();
    ends_before = end_count;
    core_cycles(400);
    if (!vec_valid || !vec_last)
      fail("one-block pair: no vector with vec_last waits at the output");

    vector_sink.stop_at = 2;
    vector_sink.hold_left = 10;
    clear_every_cycle(last_commit_ns);
    if (end_count - ends_before != 2)
      fail($sformatf("one-block pair: %0d pass ends, expected passes 1 and 2", end_count - ends_before));
    for (int k = 0; k < 2; k++)
      ends[k] = end_ns[(ends_before + k) % ENDS];
    if (irq_high_ns.size() != 2)
      fail($sformatf("one-block pair: PASS_DONE set %0d times for pass ends %0d clk_core cycles apart, expected 2",
                     irq_high_ns.size(), int'($floor((ends[1] - ends[0]) / core_period + 0.5))));
    if (irq_high_ns[0] > hclk_edge_after(ends[0] + core_period, 4) + 0.01
        || irq_high_ns[1] < ends[1]
        || irq_high_ns[1] > hclk_edge_after(ends[0] + 6.0 * HCLK_PERIOD + 7.0 * core_period, 4) + 0.01)
      fail($sformatf("one-block pair: pass ends at %0t and %0t set PASS_DONE at %0t and %0t, outside their bounds",
                     ends[0], ends[1], irq_high_ns[0], irq_high_ns[1]));
    if (irq_high_ns[1] > last_commit_ns - 4.0 * HCLK_PERIOD)
      fail("bench: the clears ended too soon after the last setting");
    settle_pass_ends();
    $display("stalls: pass ends at %0t and %0t set PASS_DONE at %0t and %0t", ends[0], ends[1], irq_high_ns[0],
             irq_high_ns[1]);
    reg_read(ADDR_IRQ_STATUS, value);
    if (value[4])
      fail($sformatf("one-block pair: IRQ_STATUS %s, PASS_DONE set again after the clears", hex(value)));

    // pass 3 ends alone, and the checker watches it
    watch_pass_done();
    vector_sink.stop_at = -1;
    vector_sink.hold(0);
    end_pair();
  endtask

  realtime core_released_ns = 0.0;

  task automatic test_waiting_at_resets(input real phase);
    int ends_before;
    int before_reset;
    realtime ends [2];
    realtime last_commit_ns;
    realtime reset_offset;
    realtime sent_offset;
    realtime first_set_offset;
    realtime gap;
    realtime core_reset_ns;
    realtime taken_ns;
    realtime untaken_ns;
    string flag_state;
    logic [31:0] value;
    reset_offset = 0.0;
    sent_offset = 0.0;
    first_set_offset = 0.0;
    gap = 0.0;
    for (int trial = 0; trial < 3; trial++) begin
      polling = 0;
      prepare_one_block();
      vector_sink.hold(1 << 30);
      begin_pair();
      ends_before = end_count;
      vector_sink.stop_at = 2;
      release_open = 1;
      release_pass_end(24, phase);
      if (trial == 0) begin
        clear_every_cycle(last_commit_ns);
        for (int k = 0; k < 2; k++)
          ends[k] = end_ns[(ends_before + k) % ENDS];
        if (end_count - ends_before != 2 || irq_high_ns.size() != 2)
          fail($sformatf("resets: %0d pass ends set PASS_DONE %0d times, expected two and two", end_count - ends_before,
                         irq_high_ns.size()));
        settle_pass_ends();

        // A pass end sent at a clk_core edge sets PASS_DONE within 4 hclk cycles of the
        // next, so pass 2 was sent no earlier than that before its setting.
        sent_offset = irq_high_ns[1] - core_period - 4.0 * HCLK_PERIOD - ends[0];
        reset_offset = ends[1] - ends[0] + core_period + 2.0;
        first_set_offset = irq_high_ns[0] - ends[0];
        gap = ends[1] - ends[0];
        if (irq_high_ns[1] <= hclk_edge_after(ends[1] + core_period, 4) + 0.01 || reset_offset >= sent_offset - 1.0) begin
          $display("resets: pass 2 %0.1f ns after pass 1 set PASS_DONE %0.1f ns after it, so it cannot be shown to wait; resets while a pass end waits not checked",
                   ends[1] - ends[0], irq_high_ns[1] - ends[1]);
          trial = 3;
        end
      end else if (trial == 1) begin
        // rst_core_n while pass 2 waits, which loses it. PASS_DONE is cleared in each of 40
        // hclk cycles across the reset, so a setting by pass 2 after it shows as a cycle of irq.
        core_reset_at_ns = planned_end_ns + reset_offset;
        core_reset_ns = core_reset_at_ns;
        core_released_ns = 0.0;
        fork
          begin
            core_reset(4);
            core_released_ns = $realtime;
          end
        join_none
        clear_every_cycle(last_commit_ns);
        wait (core_released_ns > 0.0);
        for (int k = 0; k < 2; k++)
          ends[k] = end_ns[(ends_before + k) % ENDS];
        if (end_count - ends_before != 2 || ends[1] - ends[0] > gap + 0.1 || ends[1] - ends[0] < gap - 0.1)
          fail($sformatf("bench: %0d pass ends before rst_core_n, the second %0.1f ns after the first, expected two %0.1f ns apart",
                         end_count - ends_before, ends[1] - ends[0], gap));
        if (last_commit_ns < core_released_ns + 10.0 * HCLK_PERIOD + 10.0 * core_period)
          fail("bench: the clears ended too soon after rst_core_n");
        before_reset = 0;
        foreach (irq_high_ns[i])
          if (irq_high_ns[i] < core_reset_ns)
            before_reset++;
        $display("resets: rst_core_n %0.1f ns after pass 1 and %0.1f ns after pass 2, which waited: PASS_DONE set %0d times before it and %0d after",
                 core_reset_ns - ends[0], core_reset_ns - ends[1], before_reset, irq_high_ns.size() - before_reset);

        // Pass 1 set PASS_DONE before the reset in the first pair, so it must again, at the
        // same hclk edge. Its phase may differ by 0.1 ns from the first pair's.
        if (first_set_offset < reset_offset && (before_reset != 1 || irq_high_ns[0] - ends[0] > first_set_offset + 0.5
            || irq_high_ns[0] - ends[0] < first_set_offset - 0.5))
          fail($sformatf("pass 1, %0.1f ns before rst_core_n, set PASS_DONE %0d times before it, first %0.2f ns after it ends, expected once %0.2f ns after it",
                         core_reset_ns - ends[0], before_reset, irq_high_ns.size() > 0 ? irq_high_ns[0] - ends[0] : 0.0,
                         first_set_offset));
        if (irq_high_ns.size() > before_reset)
          fail($sformatf("pass 2, waiting behind pass 1's handshake at rst_core_n, set PASS_DONE %0.1f ns after it",
                         irq_high_ns[before_reset] - core_reset_ns));
        settle_pass_ends();
        wait_me_ready(longint'(core_released_ns), 16, "after rst_core_n while a pass end waits");
        reg_expect(ADDR_IRQ_STATUS, 32'h0, "after rst_core_n while a pass end waits");
      end else begin
        // hresetn while pass 2 waits. Pass 2 is sent after the reset if pass 1's flag was
        // still up when it came, and lost if the hclk synchronizer had taken the flag. The
        // flag cannot have been taken before the first hclk edge after it rose, and it had
        // been taken once it set PASS_DONE in the first pair. Between the two the bench
        // cannot tell, and either outcome passes.
        pass_end_waits_at_reset = 1;
        hresetn_at_ns = planned_end_ns + reset_offset;
        hclk_reset(4, 32'h0000_0200);
        hclk_cycles(30);
        pass_end_waits_at_reset = 0;
        for (int k = 0; k < 2; k++)
          ends[k] = end_ns[(ends_before + k) % ENDS];
        untaken_ns = hclk_edge_after(ends[0] + core_period, 1) - 1.0;
        taken_ns = ends[0] + first_set_offset;
        if (hresetn_asserted_ns < untaken_ns)
          flag_state = "still up";
        else if (hresetn_asserted_ns >= taken_ns)
          flag_state = "taken";
        else
          flag_state = "up or taken";
        reg_read(ADDR_IRQ_STATUS, value);
        $display("resets: hresetn %0.1f ns after pass 1, whose flag was %0s, and %0.1f ns after pass 2, which waited: PASS_DONE %0s after hresetn",
                 hresetn_asserted_ns - ends[0], flag_state, hresetn_asserted_ns - ends[1], value[4] ? "set" : "not set");
        if (flag_state == "still up" && !value[4])
          fail("pass 2, waiting behind pass 1's handshake at hresetn while pass 1's flag was up, was not sent after it");
        if (flag_state == "taken" && value[4])
          fail("pass 2, waiting behind pass 1's handshake at hresetn after pass 1's flag was taken, was sent after it");
        reg_write(ADDR_IRQ_STATUS, IRQ_PASS_DONE);
      end
      release_open = 0;
      vector_sink.hold(1 << 30);
      vector_sink.stop_at = -1;
      if (trial != 1) begin
        watch_pass_done();
        release_pass_end(12, -1.0);
        end_pair();
      end
    end
  endtask

  // ahb: PASS_DONE cleared in the cycle in which it is set stays set, and cleared one
  // cycle later it clears. Pass 1 of a one-block pair shows where the setting falls for a
  // pass end at a quiet phase, and passes 2 and 3 end at the same phase.
  task automatic test_pass_done_clears();
    real phase;
    int id;
    int offset;
    int waited;
    realtime set_ns;
    logic [31:0] value;
    polling = 0;
    set_stalls(0, 0);
    phase = quiet_phase();
    prepare_one_block();
    vector_sink.hold(1 << 30);
    begin_pair();

    release_pass_end(12, phase);
    wait_until(planned_end_ns + 0.5);
    id = (end_count - 1) % ENDS;
    if (end_count == 0 || phase_distance(end_ns[id], planned_end_ns) > 0.01)
      fail("bench: pass 1 did not end at its planned edge");
    waited = 0;
    while (end_state[id] != END_SEEN) begin
      @(posedge hclk);
      if (++waited > 20)
        fail("bench: pass 1's PASS_DONE not seen");
    end
    offset = int'($floor((end_rise_ns[id] - hclk_edge_after(end_ns[id], 1)) / HCLK_PERIOD + 0.5));
    hclk_cycles(10);

    for (int trial = 0; trial < 2; trial++) begin
      pass_done_unwatch();
      irq_high_ns.delete();
      irq_sampling = 1;
      ahb.acquire();
      release_pass_end(12, phase);
      set_ns = hclk_edge_after(planned_end_ns, 1 + offset);
      timed_clear(set_ns + real'(trial) * HCLK_PERIOD);
      ahb.release_bus();
      hclk_cycles(6);
      irq_sampling = 0;
      if (irq_high_ns.size() == 0 || phase_distance(irq_high_ns[0], set_ns) > 0.01)
        fail($sformatf("PASS_DONE of pass %0d not set at %0t as for pass 1 at the same phase", trial + 2, set_ns));
      reg_read(ADDR_IRQ_STATUS, value);
      if (trial == 0 && (irq_high_ns.size() < 6 || !value[4]))
        fail($sformatf("PASS_DONE cleared in the cycle it was set: irq high for %0d cycles, IRQ_STATUS %s",
                       irq_high_ns.size(), hex(value)));
      if (trial == 1 && (irq_high_ns.size() != 1 || value[4]))
        fail($sformatf("PASS_DONE cleared one cycle after it was set: irq high for %0d cycles, IRQ_STATUS %s",
                       irq_high_ns.size(), hex(value)));
      if (value[4])
        reg_write(ADDR_IRQ_STATUS, IRQ_PASS_DONE);
      settle_pass_ends();
      $display("ahb: pass %0d set PASS_DONE at %0t and a clear took effect %0d cycles later: irq high for %0d cycles",
               trial + 2, set_ns, trial, irq_high_ns.size());
    end
    watch_pass_done();
    end_pair();
  endtask

  // resets: hresetn and rst_core_n asserted in each cycle of a pass end's crossing, the
  // pass end at a quiet phase
  task automatic test_pass_end_resets();
    real phase;
    int id;
    int ends_before;
    string outcome;
    realtime reset_ns;
    logic [31:0] value;
    phase = quiet_phase();
    set_stalls(0, 0);

    // hresetn from 8 hclk cycles before a pass end to 8 after it. It loses a pass end whose
    // flag rises before the first hclk edge after it, and clears PASS_DONE if that was set.
    // A later one is sent as usual. The pair runs on, and its later passes set PASS_DONE
    // as usual.
    for (int cycle = -8; cycle <= 8; cycle++) begin
      polling = 0;
      prepare_one_block();
      vector_sink.hold(1 << 30);
      begin_pair();
      ends_before = end_count;
      release_pass_end(24, phase);
      hresetn_at_ns = planned_end_ns + real'(cycle) * HCLK_PERIOD + 5.0;
      hclk_reset(4, 32'h0000_0100 + 32'(cycle + 8));
      hclk_cycles(20);
      if (end_count == ends_before)
        fail("bench: pass 1 did not end around hresetn");
      id = ends_before % ENDS;
      reg_read(ADDR_IRQ_STATUS, value);
      if (end_ns[id] + core_period > hclk_edge_after(hresetn_released_ns, 1) + 1.0 && !value[4])
        fail($sformatf("pass end at %0t, %0.1f ns after hresetn ended, did not set PASS_DONE", end_ns[id],
                       end_ns[id] - hresetn_released_ns));
      if (end_ns[id] + core_period < hclk_edge_after(hresetn_released_ns, 1) - 1.0 && value[4])
        fail($sformatf("pass end at %0t, %0.1f ns after hresetn ended, set PASS_DONE", end_ns[id],
                       end_ns[id] - hresetn_released_ns));
      watch_pass_done();
      if (end_state[id] != END_SEEN)
        outcome = "lost";
      else if (end_rise_ns[id] < hresetn_asserted_ns)
        outcome = "set, then cleared by hresetn";
      else
        outcome = "set after hresetn";
      $display("resets: hresetn from %0.1f to %0.1f ns after a pass end: %0s",
               hresetn_asserted_ns - end_ns[id], hresetn_released_ns - end_ns[id], outcome);
      release_pass_end(12, -1.0);
      release_pass_end(12, -1.0);
      end_pair();
    end

    // rst_core_n abandons the pair. A pass end more than 2 hclk cycles before it sets
    // PASS_DONE, a later one may go either way, and none comes after it.
    for (int cycle = -1; cycle <= 20; cycle++) begin
      polling = 0;
      prepare_one_block();
      vector_sink.hold(1 << 30);
      begin_pair();
      ends_before = end_count;
      release_pass_end(12, phase);
      core_reset_at_ns = planned_end_ns + real'(cycle) * core_period + 3.0;
      core_reset(4);
      wait_me_ready($time, 16, "after rst_core_n near a pass end");
      hclk_cycles(10);
      if (end_count - ends_before != (cycle < 0 ? 0 : 1))
        fail($sformatf("rst_core_n %0d cycles after a pass end: %0d pass ends", cycle, end_count - ends_before));
      if (pass_ends_waiting() > 0)
        fail("bench: a pass end still waits after rst_core_n");
      id = ends_before % ENDS;
      outcome = cycle < 0 ? "no pass end" : (end_state[id] == END_SEEN ? "set" : "lost");
      $display("resets: rst_core_n %0d clk_core cycles after a pass end: %0s", cycle, outcome);
      reg_expect(ADDR_IRQ_STATUS, 32'h0, "after rst_core_n near a pass end");
    end

    // rst_core_n after the clk_core edge that follows a pass end but before any hclk edge:
    // whenever its flag was raised, the hclk synchronizer cannot have taken it.
    polling = 0;
    prepare_one_block();
    vector_sink.hold(1 << 30);
    begin_pair();
    ends_before = end_count;
    release_pass_end(12, quiet_phase(1.0, HCLK_PERIOD - core_period - 3.0));
    if (hclk_edge_after(planned_end_ns, 1) < planned_end_ns + core_period + 2.0)
      fail("bench: no room between the pass end's next clk_core edge and the next hclk edge");
    reset_ns = (planned_end_ns + core_period + hclk_edge_after(planned_end_ns, 1)) / 2.0;
    core_reset_at_ns = reset_ns;
    core_reset(4);
    wait_me_ready($time, 16, "after rst_core_n before an hclk edge");
    hclk_cycles(10);
    if (end_count - ends_before != 1 || end_state[ends_before % ENDS] != END_LOST)
      fail("bench: the pass end before rst_core_n was not taken as lost");
    $display("resets: rst_core_n %0.1f ns after a pass end, before the next hclk edge: lost",
             reset_ns - end_ns[ends_before % ENDS]);
    reg_expect(ADDR_IRQ_STATUS, 32'h0, "after rst_core_n before an hclk edge");

    // rst_core_n and hresetn while pass 2 waits behind pass 1's handshake. A first pair at
    // the same phase shows that pass 2 waited, and the earliest time at which it can have
    // been sent.
    test_waiting_at_resets(phase);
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
    reg_expect(ADDR_IRQ_ENABLE, 32'(irq_enable), "after rst_core_n");
    reg_expect(ADDR_PAIRS, 32'(pairs_expected), "after rst_core_n");

    // PASS_DONE belongs to the checker, which may not have cleared pass 1's yet
    reg_read(ADDR_IRQ_STATUS, value);
    if ((value & ~IRQ_PASS_DONE) != 0)
      fail($sformatf("after rst_core_n: IRQ_STATUS reads %s", hex(value)));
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
    watch_pass_done();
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
    expect_irq_status_after_reset("DONE during hresetn");
    reg_expect(ADDR_PAIRS, 32'h0, "DONE during hresetn");
    reg_expect(ADDR_STATUS, STATUS_ME_READY, "DONE during hresetn");
    arm_streams(0);
    offer_streams(0);
    restart_streams();
    pair_active = 0;
    pair_running = 0;
    wait_idle("after a pair that ended in hresetn");

    // each reset at its minimum length, alone and together
    prepare_pair(name);
    begin_pair();
    polling = 1;
    wait_vectors(case_wb * case_hb + random_below(case_wb * case_hb));
    hclk_reset(4, 32'h0000_1357);
    watch_pass_done();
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
      reg_write(ADDR_IRQ_STATUS, IRQ_ALL);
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
    int last_held;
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
    // output stage still leave, and the next pair waits for them. The first
    // of them carries the vec_last of pass 1 or 2, which then ends no pass.
    prepare_pair(name);
    last_held = case_wb * case_hb * (1 + random_below(2)) - 1;
    vector_sink.stop_at = last_held;
    begin_pair();
    polling = 1;
    wait_vectors(last_held);
    core_cycles(hold_cycles);
    if (!vec_valid || !vec_last)
      fail("the vector that ends the pass is not waiting at the output");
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
    reg_write(ADDR_IRQ_STATUS, IRQ_ALL);
    watch_pass_done();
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
    vector_sink.stop_at = -1;
    vector_sink.hold(0);
    quiet = 0;
    while (quiet < 20) begin
      @(posedge clk_core);
      quiet = vec_valid ? 0 : quiet + 1;
      if (vector_sink.received > drained + 64)
        fail("the output stage keeps sending after the clamps closed");
    end
    $display("power: %0d queued vectors left after the clamps closed, from vector %0d", vector_sink.received - drained,
             drained);
    if (vector_sink.received <= last_held)
      fail("the held vector with vec_last did not leave");
    pass_ends_in_pair = 0;
    pair_running = 1;
    hclk_cycles(10);
    reg_expect(ADDR_IRQ_STATUS, 32'h0, "after the abandoned pair's vec_last left");
    vector_sink.restart();
    field_received = 0;
    frame_store_on = 1;
    pair_active = 1;
    status_pass_seen = 0;
    polling = 1;
    end_pair();

    test_late_last_and_clamps();
    test_pass_end_at_close();
    set_stalls(10, 10);
    run_pair(name);
    reg_expect(ADDR_PAIRS, 32'(pairs_expected), "after the power tests");
  endtask

  // Pass 3 ends while the pass-3 ref_last is still held back. PASS_DONE is set, and the
  // clamps then abandon the pair before DONE.
  task automatic test_late_last_and_clamps();
    logic [31:0] value;
    int first_extra;
    int waited;
    prepare_pair("framing2");
    first_extra = ref_source.picture_start(2) + 2 * case_wb * case_hl;
    ref_source.stop_at = first_extra;
    begin_pair();
    polling = 1;
    wait_vectors(3 * case_wb * case_hb);
    waited = 0;
    while (pass_ends_waiting() > 0) begin
      @(posedge hclk);
      if (++waited > 100)
        fail("pass 3's end still waits for PASS_DONE");
    end
    polling = 0;
    hclk_cycles(4);
    reg_read(ADDR_IRQ_STATUS, value);
    if (value[0] || !value[4])
      fail($sformatf("pass 3 ended with its ref_last held back: IRQ_STATUS %s, expected PASS_DONE without DONE",
                     hex(value)));
    reg_read(ADDR_STATUS, value);
    if (!value[0])
      fail($sformatf("STATUS %s: the pair ended before its pass-3 ref_last", hex(value)));

    #(core_period * random_fraction());
    pwr_me_iso = 1'b1;
    pair_active = 0;
    offer_streams(0);
    core_cycles(8);
    abandon_streams();
    reg_expect(ADDR_STATUS, STATUS_ISOLATED, "clamps closed before the pass-3 ref_last");
    hclk_cycles(20);
    reg_read(ADDR_IRQ_STATUS, value);
    if (value[0] || !value[4] || (value[3:1] & ~expected_errors[3:1]) != 0 || value[31:5] != 0)
      fail($sformatf("clamps closed before the pass-3 ref_last: IRQ_STATUS %s, expected PASS_DONE without DONE",
                     hex(value)));
    $display("power: pass 3 ended before its ref_last, clamps closed, IRQ_STATUS %s", hex(value));
    pwr_me_good = 1'b0;
    core_cycles(20);
    power_up();
  endtask

  // A pass end at the first clk_core edge after the clamps close still counts, one at the
  // second may go either way, one at the third does not, and the vectors queued behind it
  // end no pass either.
  task automatic test_pass_end_at_close();
    int ends_before;
    int quiet;
    int waited;
    string outcome;
    for (int edge_index = 1; edge_index <= 3; edge_index++) begin
      set_stalls(0, 0);
      prepare_one_block();
      vector_sink.hold(1 << 30);
      begin_pair();
      polling = 0;
      waited = 0;
      while (!(vec_valid && vec_last)) begin
        @(posedge clk_core);
        if (++waited > stall_limit)
          fail("one-block pair: no vector with vec_last at the output");
      end
      ends_before = end_count;

      // vec_ready is high for the one edge three cycles on, the first, second or third
      // after the close
      @(posedge clk_core);
      #0.1;
      vector_sink.hold_left = 1;
      for (int step = 0; step < 3; step++) begin
        if (step == 3 - edge_index) begin
          pwr_me_iso = 1'b1;
          pair_active = 0;
        end
        if (step == 2)
          vector_sink.hold_left = 1 << 30;
        @(posedge clk_core);
        #0.1;
      end
      core_cycles(3);
      if (vector_sink.received != 1)
        fail($sformatf("clamp close: %0d vectors taken, expected the one released", vector_sink.received));
      if (end_count - ends_before != (edge_index < 3 ? 1 : 0))
        fail("bench: pass end counted against the clamp close rule");

      // the vectors behind it leave too, ending no pass
      vector_sink.hold(0);
      quiet = 0;
      while (quiet < 20) begin
        @(posedge clk_core);
        quiet = vec_valid ? 0 : quiet + 1;
      end
      hclk_cycles(10);
      if (pass_ends_waiting() > 0)
        fail("bench: a pass end still waits after the clamp close");
      outcome = edge_index < 3 && end_state[ends_before % ENDS] == END_SEEN ? "PASS_DONE set" : "no PASS_DONE";
      $display("power: pass 1's vec_last taken at edge %0d after the clamps closed, %0s, %0d vectors left in all",
               edge_index, outcome, vector_sink.received);
      abandon_streams();
      reg_expect(ADDR_IRQ_STATUS, 32'h0, "after the vectors of a pair abandoned at a pass end");
      pwr_me_good = 1'b0;
      core_cycles(20);
      power_up();
    end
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
    reg_write(ADDR_IRQ_STATUS, IRQ_ALL);
    watch_pass_done();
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
      reg_expect(ADDR_IRQ_ENABLE, patterns[i] & IRQ_ALL, "IRQ_ENABLE");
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
    reg_write(ADDR_IRQ_STATUS, IRQ_ALL);
    watch_pass_done();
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

    test_pass_done_clears();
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
    irq_enable = 5'h0;
    errors_relaxed = 0;
    case_irq_status = 32'hFFFF_FFFF;
    case_has_settings = 0;
    hclk_started = 0;
    hclk_origin = 0.0;
    pair_running = 0;
    close_edges = 3;
    pass_ends_in_pair = 0;
    end_count = 0;
    end_oldest = 0;
    pass_done_watch = 0;
    pass_done_held = 0;
    pass_done_clear_wanted = 0;
    irq_was_high = 0;
    pass_done_settings = 0;
    pass_done_judged = 0;
    pass_done_lost = 0;
    pass_done_excused = 0;
    hresetn_asserted_ns = 0.0;
    hresetn_released_ns = 0.0;
    core_reset_at_ns = 0.0;
    hresetn_at_ns = 0.0;
    planned_end_ns = 0.0;
    rehold_ns = 0.0;
    rehold_pending = 0;
    argument_phase = -1.0;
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
      "stalls": begin
        foreach (case_list[i]) begin
          case_name = case_list[i];
          test_stalls();
        end
        test_merged_pass_ends();
        test_waiting_pass_end();
      end
      "framing": test_framing();
      "resets": begin
        foreach (case_list[i]) begin
          case_name = case_list[i];
          test_resets();
        end
        test_pass_end_resets();
      end
      "power": test_power();
      "config": test_config();
      "ahb": test_ahb();
      default: fail({"unknown test ", test_name});
    endcase
    report_meander_loop();
    hclk_cycles(4);
    $display("PASS_DONE: %0d pass ends, %0d answered on irq, %0d judged by their own test, %0d lost or cleared unseen around resets, %0d cleared before they could be seen",
             end_count, pass_done_settings, pass_done_judged, pass_done_lost, pass_done_excused);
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
