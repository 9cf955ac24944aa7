// AHB-Lite slave and register map on hclk. Transfers complete with no wait
// states, and any unmapped, misaligned or non-word transfer gets the
// two-cycle ERROR response. Read data is registered at the end of the address
// phase, and writes take effect at the end of the data phase.
module me_ahb_regs (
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

  output logic        start_write,
  input  logic        start_busy,
  output logic [6:0]  wb,
  output logic [9:0]  hl,
  output logic [7:0]  pen_zero,
  output logic [7:0]  pen_prev,
  output logic [7:0]  pen_temp,
  output logic [7:0]  pen_spat,
  output logic [7:0]  pen_upd,
  output logic [15:0] seed,

  input  logic        done_event,
  input  logic [2:0]  error_event,
  input  logic        pass_done_event,
  input  logic        status_busy,
  input  logic [1:0]  status_pass,
  input  logic        status_me_ready,
  input  logic        status_isolated
);

  localparam logic [3:0] ID = 4'd0;
  localparam logic [3:0] CTRL = 4'd1;
  localparam logic [3:0] STATUS = 4'd2;
  localparam logic [3:0] IRQ_STATUS = 4'd3;
  localparam logic [3:0] IRQ_ENABLE = 4'd4;
  localparam logic [3:0] SIZE = 4'd5;
  localparam logic [3:0] PEN0 = 4'd6;
  localparam logic [3:0] PEN1 = 4'd7;
  localparam logic [3:0] SEED = 4'd8;
  localparam logic [3:0] PAIRS = 4'd9;

  // Address phase
  logic [3:0] index;
  logic       transfer;
  logic       mapped;

  assign index = haddr[5:2];
  assign transfer = hsel & hready & htrans[1];
  assign mapped = haddr[11:6] == 6'd0 && haddr[1:0] == 2'd0 && hsize == 3'b010 && index <= PAIRS;

  logic       write_q;
  logic [3:0] index_q;
  logic       hresp_q;
  logic       hreadyout_q;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      write_q <= 1'b0;
      index_q <= '0;
    end else if (hready) begin
      write_q <= transfer & mapped & hwrite;
      index_q <= index;
    end
  end

  // ERROR takes two cycles, the first with hreadyout low
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      hresp_q <= 1'b0;
      hreadyout_q <= 1'b1;
    end else if (transfer && !mapped) begin
      hresp_q <= 1'b1;
      hreadyout_q <= 1'b0;
    end else begin
      hresp_q <= hresp_q & ~hreadyout_q;
      hreadyout_q <= 1'b1;
    end
  end

  // Registers
  logic [6:0]  wb_q;
  logic [9:0]  hl_q;
  logic [31:0] pen0_q;
  logic [7:0]  pen1_q;
  logic [15:0] seed_q;
  logic [4:0]  irq_status_q;
  logic [4:0]  irq_enable_q;
  logic [15:0] pairs_q;
  logic        irq_q;

  logic [6:0]  wb_limited;
  logic [9:0]  hl_limited;
  logic [4:0]  irq_set;
  logic [4:0]  irq_clear;
  logic [4:0]  irq_status_next;
  logic [4:0]  irq_enable_next;

  always_comb begin
    wb_limited = hwdata[6:0];
    if (hwdata[6:0] == 7'd0) begin
      wb_limited = 7'd1;
    end else if (hwdata[6:0] > 7'd120) begin
      wb_limited = 7'd120;
    end
    hl_limited = hwdata[25:16];
    if (hwdata[25:16] == 10'd0) begin
      hl_limited = 10'd1;
    end else if (hwdata[25:16] > 10'd544) begin
      hl_limited = 10'd544;
    end
  end

  assign irq_set = {pass_done_event, error_event, done_event};
  assign irq_clear = write_q && index_q == IRQ_STATUS ? hwdata[4:0] : 5'd0;
  assign irq_status_next = (irq_status_q & ~irq_clear) | irq_set;
  assign irq_enable_next = write_q && index_q == IRQ_ENABLE ? hwdata[4:0] : irq_enable_q;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      wb_q <= 7'd120;
      hl_q <= 10'd540;
      pen0_q <= 32'h0008_0410;
      pen1_q <= 8'h20;
      seed_q <= 16'hACE1;
      irq_status_q <= '0;
      irq_enable_q <= '0;
      pairs_q <= '0;
      irq_q <= 1'b0;
    end else begin
      if (write_q && index_q == SIZE) begin
        wb_q <= wb_limited;
        hl_q <= hl_limited;
      end
      if (write_q && index_q == PEN0) begin
        pen0_q <= hwdata;
      end
      if (write_q && index_q == PEN1) begin
        pen1_q <= hwdata[7:0];
      end
      if (write_q && index_q == SEED) begin
        seed_q <= hwdata[15:0];
      end
      irq_status_q <= irq_status_next;
      irq_enable_q <= irq_enable_next;
      if (done_event) begin
        pairs_q <= pairs_q + 16'd1;
      end
      irq_q <= |(irq_status_next & irq_enable_next);
    end
  end

  assign start_write = write_q && index_q == CTRL && hwdata[0];

  // Read data
  logic [31:0] read_value;
  logic [31:0] hrdata_q;

  always_comb begin
    case (index)
      ID:         read_value = 32'h474D_4501;
      CTRL:       read_value = {31'd0, start_busy};
      STATUS:     read_value = {27'd0, status_isolated, status_me_ready, status_pass, status_busy};
      IRQ_STATUS: read_value = {27'd0, irq_status_q};
      IRQ_ENABLE: read_value = {27'd0, irq_enable_q};
      SIZE:       read_value = {6'd0, hl_q, 9'd0, wb_q};
      PEN0:       read_value = pen0_q;
      PEN1:       read_value = {24'd0, pen1_q};
      SEED:       read_value = {16'd0, seed_q};
      PAIRS:      read_value = {16'd0, pairs_q};
      default:    read_value = 32'd0;
    endcase
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      hrdata_q <= '0;
    end else if (hready) begin
      hrdata_q <= transfer && mapped && !hwrite ? read_value : 32'd0;
    end
  end

  assign hrdata = hrdata_q;
  assign hreadyout = hreadyout_q;
  assign hresp = hresp_q;
  assign irq = irq_q;

  assign wb = wb_q;
  assign hl = hl_q;
  assign pen_zero = pen0_q[7:0];
  assign pen_prev = pen0_q[15:8];
  assign pen_temp = pen0_q[23:16];
  assign pen_spat = pen0_q[31:24];
  assign pen_upd = pen1_q;
  assign seed = seed_q;

endmodule
