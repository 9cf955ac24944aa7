// Gumweed-ME top level: always-on registers, crossings, stream stages,
// sequencer, clamps and the ME clock gate around the me_core partition.
// Every me_core output passes a clamp, and the AON stage that takes it
// registers it.
module gumweed_me (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        hclk,
  input  logic        hresetn,

  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        irq,

  input  logic        pwr_me_good,
  input  logic        pwr_me_iso,
  output logic        pwr_me_idle,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [9:0]  scan_in,
  output logic [9:0]  scan_out,

  input  logic        ref_valid,
  output logic        ref_ready,
  input  logic [31:0] ref_data,
  input  logic        ref_last,

  input  logic        cur_valid,
  output logic        cur_ready,
  input  logic [31:0] cur_data,
  input  logic        cur_last,

  input  logic        pvec_valid,
  output logic        pvec_ready,
  input  logic [31:0] pvec_data,
  input  logic        pvec_last,

  output logic        vec_valid,
  input  logic        vec_ready,
  output logic [31:0] vec_data,
  output logic        vec_last
);

  // clk_core reset
  logic core_rst_n;

  aon_reset_sync u_core_rst_sync (
    .clk(clk_core),
    .arst_n(rst_core_n),
    .test_mode(test_mode),
    .rst_n(core_rst_n)
  );

  // Partition ports, AON side
  logic        me_clk;
  logic        me_rst_n;
  logic        clamp_n;

  logic [6:0]  cfg_wb;
  logic [9:0]  cfg_hl;
  logic [7:0]  cfg_pen_zero;
  logic [7:0]  cfg_pen_prev;
  logic [7:0]  cfg_pen_temp;
  logic [7:0]  cfg_pen_spat;
  logic [7:0]  cfg_pen_upd;
  logic [15:0] cfg_seed;
  logic        ctl_start;

  logic        core_ref_valid;
  logic [31:0] core_ref_data;
  logic        core_ref_last;
  logic        core_cur_valid;
  logic [31:0] core_cur_data;
  logic        core_cur_last;
  logic        core_pvec_valid;
  logic [31:0] core_pvec_data;
  logic        core_pvec_last;
  logic        core_vec_ready;

  // Partition outputs before and after the clamps
  logic [2:0]  me_stream_ready;
  logic        me_vec_valid;
  logic [31:0] me_vec_data;
  logic        me_vec_last;
  logic        me_busy;
  logic [2:0]  me_err;
  logic [7:0]  me_scan_out;

  logic [2:0]  clamped_stream_ready;
  logic        clamped_vec_valid;
  logic [31:0] clamped_vec_data;
  logic        clamped_vec_last;
  logic        clamped_busy;
  logic [2:0]  clamped_err;
  logic [7:0]  clamped_scan_out;

  me_core u_core (
    .clk(me_clk),
    .rst_n(me_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[7:0]),
    .scan_out(me_scan_out),
    .cfg_wb(cfg_wb),
    .cfg_hl(cfg_hl),
    .cfg_pen_zero(cfg_pen_zero),
    .cfg_pen_prev(cfg_pen_prev),
    .cfg_pen_temp(cfg_pen_temp),
    .cfg_pen_spat(cfg_pen_spat),
    .cfg_pen_upd(cfg_pen_upd),
    .cfg_seed(cfg_seed),
    .ctl_start(ctl_start),
    .sts_busy(me_busy),
    .sts_pass(),
    .sts_done(),
    .sts_err(me_err),
    .ref_valid(core_ref_valid),
    .ref_ready(me_stream_ready[0]),
    .ref_data(core_ref_data),
    .ref_last(core_ref_last),
    .cur_valid(core_cur_valid),
    .cur_ready(me_stream_ready[1]),
    .cur_data(core_cur_data),
    .cur_last(core_cur_last),
    .pvec_valid(core_pvec_valid),
    .pvec_ready(me_stream_ready[2]),
    .pvec_data(core_pvec_data),
    .pvec_last(core_pvec_last),
    .vec_valid(me_vec_valid),
    .vec_ready(core_vec_ready),
    .vec_data(me_vec_data),
    .vec_last(me_vec_last)
  );

  // Clamps
  aon_clamp #(.WIDTH(3)) u_clamp_ready (
    .clamp_n(clamp_n),
    .data_in(me_stream_ready),
    .data_out(clamped_stream_ready)
  );

  aon_clamp #(.WIDTH(34)) u_clamp_vec (
    .clamp_n(clamp_n),
    .data_in({me_vec_last, me_vec_valid, me_vec_data}),
    .data_out({clamped_vec_last, clamped_vec_valid, clamped_vec_data})
  );

  aon_clamp #(.WIDTH(4)) u_clamp_status (
    .clamp_n(clamp_n),
    .data_in({me_err, me_busy}),
    .data_out({clamped_err, clamped_busy})
  );

  aon_clamp #(.WIDTH(8)) u_clamp_scan (
    .clamp_n(clamp_n),
    .data_in(me_scan_out),
    .data_out(clamped_scan_out)
  );

  // The AON chains are stitched by the flow, which also drives these two
  assign scan_out = {2'b00, clamped_scan_out};

  // ME clock
  logic me_clk_enable;

  me_clock_gate u_me_cg (
    .clk(clk_core),
    .enable(me_clk_enable),
    .test_enable(test_mode),
    .gated_clk(me_clk)
  );

  // Sequencer
  logic       request;
  logic       accept;
  logic       run;
  logic       run_next;
  logic [1:0] pass;
  logic       done;
  logic       pass_done;
  logic       me_ready;
  logic       isolated;
  logic       vec_last_sent;
  logic       vec_empty;
  logic [2:0] stream_empty;
  logic [2:0] stream_closed;

  me_power_seq u_seq (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .pwr_me_good(pwr_me_good),
    .pwr_me_iso(pwr_me_iso),
    .pwr_me_idle(pwr_me_idle),
    .clamp_n(clamp_n),
    .me_clk_enable(me_clk_enable),
    .me_rst_n(me_rst_n),
    .me_ready(me_ready),
    .isolated(isolated),
    .request(request),
    .accept(accept),
    .ctl_start(ctl_start),
    .core_busy(clamped_busy),
    .vec_last_sent(vec_last_sent),
    .vec_empty(vec_empty),
    .streams_empty(&stream_empty),
    .streams_closed(&stream_closed),
    .run(run),
    .run_next(run_next),
    .pass(pass),
    .done(done),
    .pass_done(pass_done)
  );

  // Stream stages
  me_stream_stage u_ref_stage (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .run(run),
    .run_next(run_next),
    .in_valid(ref_valid),
    .in_ready(ref_ready),
    .in_data(ref_data),
    .in_last(ref_last),
    .core_valid(core_ref_valid),
    .core_data(core_ref_data),
    .core_last(core_ref_last),
    .core_ready(clamped_stream_ready[0]),
    .empty(stream_empty[0]),
    .closed(stream_closed[0])
  );

  me_stream_stage u_cur_stage (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .run(run),
    .run_next(run_next),
    .in_valid(cur_valid),
    .in_ready(cur_ready),
    .in_data(cur_data),
    .in_last(cur_last),
    .core_valid(core_cur_valid),
    .core_data(core_cur_data),
    .core_last(core_cur_last),
    .core_ready(clamped_stream_ready[1]),
    .empty(stream_empty[1]),
    .closed(stream_closed[1])
  );

  me_stream_stage u_pvec_stage (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .run(run),
    .run_next(run_next),
    .in_valid(pvec_valid),
    .in_ready(pvec_ready),
    .in_data(pvec_data),
    .in_last(pvec_last),
    .core_valid(core_pvec_valid),
    .core_data(core_pvec_data),
    .core_last(core_pvec_last),
    .core_ready(clamped_stream_ready[2]),
    .empty(stream_empty[2]),
    .closed(stream_closed[2])
  );

  me_vec_stage u_vec_stage (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .core_valid(clamped_vec_valid),
    .core_data(clamped_vec_data),
    .core_last(clamped_vec_last),
    .core_ready(core_vec_ready),
    .vec_valid(vec_valid),
    .vec_ready(vec_ready),
    .vec_data(vec_data),
    .vec_last(vec_last),
    .last_sent(vec_last_sent),
    .empty(vec_empty)
  );

  // Registers and crossings
  logic        start_write;
  logic        start_busy;
  logic [6:0]  reg_wb;
  logic [9:0]  reg_hl;
  logic [7:0]  reg_pen_zero;
  logic [7:0]  reg_pen_prev;
  logic [7:0]  reg_pen_temp;
  logic [7:0]  reg_pen_spat;
  logic [7:0]  reg_pen_upd;
  logic [15:0] reg_seed;
  logic        done_event;
  logic [2:0]  error_event;
  logic        pass_done_event;
  logic        status_busy;
  logic [1:0]  status_pass;
  logic        status_me_ready;
  logic        status_isolated;

  me_ahb_regs u_regs (
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .irq(irq),
    .start_write(start_write),
    .start_busy(start_busy),
    .wb(reg_wb),
    .hl(reg_hl),
    .pen_zero(reg_pen_zero),
    .pen_prev(reg_pen_prev),
    .pen_temp(reg_pen_temp),
    .pen_spat(reg_pen_spat),
    .pen_upd(reg_pen_upd),
    .seed(reg_seed),
    .done_event(done_event),
    .error_event(error_event),
    .pass_done_event(pass_done_event),
    .status_busy(status_busy),
    .status_pass(status_pass),
    .status_me_ready(status_me_ready),
    .status_isolated(status_isolated)
  );

  me_cfg_cdc u_cfg (
    .hclk(hclk),
    .hresetn(hresetn),
    .start_write(start_write),
    .start_busy(start_busy),
    .wb(reg_wb),
    .hl(reg_hl),
    .pen_zero(reg_pen_zero),
    .pen_prev(reg_pen_prev),
    .pen_temp(reg_pen_temp),
    .pen_spat(reg_pen_spat),
    .pen_upd(reg_pen_upd),
    .seed(reg_seed),
    .clk(clk_core),
    .rst_n(core_rst_n),
    .request(request),
    .accept(accept),
    .cfg_wb(cfg_wb),
    .cfg_hl(cfg_hl),
    .cfg_pen_zero(cfg_pen_zero),
    .cfg_pen_prev(cfg_pen_prev),
    .cfg_pen_temp(cfg_pen_temp),
    .cfg_pen_spat(cfg_pen_spat),
    .cfg_pen_upd(cfg_pen_upd),
    .cfg_seed(cfg_seed)
  );

  me_event_cdc u_events (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .done(done),
    .pass_done(pass_done),
    .framing_error(clamped_err),
    .pass(pass),
    .me_ready(me_ready),
    .isolated(isolated),
    .hclk(hclk),
    .hresetn(hresetn),
    .done_event(done_event),
    .pass_done_event(pass_done_event),
    .error_event(error_event),
    .status_busy(status_busy),
    .status_pass(status_pass),
    .status_me_ready(status_me_ready),
    .status_isolated(status_isolated)
  );

endmodule
