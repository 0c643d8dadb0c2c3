// ----------------------------------------------------------------------
// bvh_bank.sv
// Record bank with channel registers and collars
// ----------------------------------------------------------------------

module bvh_bank
  import bvh_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Write bus
  input  logic [7:0]   wr_en,
  input  logic [7:0]   wr_row,
  input  logic [255:0] wr_data,

  // Row read
  input  logic         rd_en,
  input  logic [7:0]   rd_row,
  output logic [127:0] rd_data,

  // Memory test
  input  mbist_bus_t   mbist_bus,
  output logic [1:0]   mbist_fail
);

  // ------------------------------------------------------------------
  // Channel registers
  // ------------------------------------------------------------------

  logic         write;
  logic         ce_q;
  logic         we_q;
  logic [7:0]   addr_q;
  logic [127:0] wdata_q;
  logic         wdata_gclk;

  assign write = wr_en[BANK];

  always_ff @(posedge clk) begin
    if (rst) begin
      ce_q <= 1'b0;
      we_q <= 1'b0;
    end else begin
      ce_q <= write | rd_en;
      we_q <= write;
    end
  end

  always_ff @(posedge clk) begin
    if (write || rd_en) begin
      addr_q <= write ? wr_row : rd_row;
    end
  end

  cell_clock_gate u_wdata_gate (
    .clk     (clk),
    .en      (write | rst),
    .test_en (scan_en),
    .gclk    (wdata_gclk)
  );

  always_ff @(posedge wdata_gclk) begin
    wdata_q <= wr_data[128*(BANK%2) +: 128];
  end

  // ------------------------------------------------------------------
  // Macros, record bits 63:0 and 127:64
  // ------------------------------------------------------------------

  logic        lo_ce;
  logic        lo_we;
  logic [7:0]  lo_addr;
  logic [63:0] lo_wdata;
  logic [63:0] lo_rdata;

  sram_sp_256x64 u_ram_lo (
    .clk   (clk),
    .ce    (lo_ce),
    .we    (lo_we),
    .addr  (lo_addr),
    .wdata (lo_wdata),
    .rdata (lo_rdata)
  );

  mbist_collar #(
    .TWO_PORT (0),
    .DEPTH    (256),
    .AW       (8),
    .W        (64)
  ) u_collar_lo (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .bus        (mbist_bus),
    .func_ce    (ce_q),
    .func_we    (we_q),
    .func_addr  (addr_q),
    .func_ren   (1'b0),
    .func_raddr (8'd0),
    .func_wen   (1'b0),
    .func_waddr (8'd0),
    .func_wdata (wdata_q[63:0]),
    .ram_ce     (lo_ce),
    .ram_we     (lo_we),
    .ram_addr   (lo_addr),
    .ram_ren    (),
    .ram_raddr  (),
    .ram_wen    (),
    .ram_waddr  (),
    .ram_wdata  (lo_wdata),
    .ram_rdata  (lo_rdata),
    .rdata      (rd_data[63:0]),
    .fail       (mbist_fail[0])
  );

  logic        hi_ce;
  logic        hi_we;
  logic [7:0]  hi_addr;
  logic [63:0] hi_wdata;
  logic [63:0] hi_rdata;

  sram_sp_256x64 u_ram_hi (
    .clk   (clk),
    .ce    (hi_ce),
    .we    (hi_we),
    .addr  (hi_addr),
    .wdata (hi_wdata),
    .rdata (hi_rdata)
  );

  mbist_collar #(
    .TWO_PORT (0),
    .DEPTH    (256),
    .AW       (8),
    .W        (64)
  ) u_collar_hi (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .bus        (mbist_bus),
    .func_ce    (ce_q),
    .func_we    (we_q),
    .func_addr  (addr_q),
    .func_ren   (1'b0),
    .func_raddr (8'd0),
    .func_wen   (1'b0),
    .func_waddr (8'd0),
    .func_wdata (wdata_q[127:64]),
    .ram_ce     (hi_ce),
    .ram_we     (hi_we),
    .ram_addr   (hi_addr),
    .ram_ren    (),
    .ram_raddr  (),
    .ram_wen    (),
    .ram_waddr  (),
    .ram_wdata  (hi_wdata),
    .ram_rdata  (hi_rdata),
    .rdata      (rd_data[127:64]),
    .fail       (mbist_fail[1])
  );

  // ------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------

  // The checks start at the first reset, since the state before it is undefined
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && checks_armed) begin
      assert (!(write && rd_en)) else $error("bank %0d: read and write in one cycle", BANK);
    end
  end

endmodule
