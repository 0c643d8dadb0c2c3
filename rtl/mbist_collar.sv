// ----------------------------------------------------------------------
// mbist_collar.sv
// Test multiplexer, read register and compare
// ----------------------------------------------------------------------

module mbist_collar
  import bvh_pkg::*;
#(
  parameter int TWO_PORT = 0,
  parameter int DEPTH    = 256,
  parameter int AW       = 8,
  parameter int W        = 64
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  mbist_bus_t    bus,

  // Functional pins, single-port
  input  logic          func_ce,
  input  logic          func_we,
  input  logic [AW-1:0] func_addr,

  // Functional pins, two-port
  input  logic          func_ren,
  input  logic [AW-1:0] func_raddr,
  input  logic          func_wen,
  input  logic [AW-1:0] func_waddr,

  input  logic [W-1:0]  func_wdata,

  // Macro pins, single-port
  output logic          ram_ce,
  output logic          ram_we,
  output logic [AW-1:0] ram_addr,

  // Macro pins, two-port
  output logic          ram_ren,
  output logic [AW-1:0] ram_raddr,
  output logic          ram_wen,
  output logic [AW-1:0] ram_waddr,

  output logic [W-1:0]  ram_wdata,
  input  logic [W-1:0]  ram_rdata,

  output logic [W-1:0]  rdata,
  output logic          fail
);

  // ------------------------------------------------------------------
  // Broadcast register
  // ------------------------------------------------------------------

  mbist_bus_t bus_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      bus_q <= '0;
    end else begin
      bus_q <= bus;
    end
  end

  // Addresses at or above DEPTH would alias onto low words
  logic in_range;
  logic test_enable;
  logic test_read;
  logic read_enable;

  assign in_range    = 32'(bus_q.addr) < DEPTH;
  assign test_enable = bus_q.valid & in_range & ~scan_en;
  assign test_read   = bus_q.mode & test_enable & ~bus_q.write;

  // ------------------------------------------------------------------
  // Macro pins
  // ------------------------------------------------------------------

  assign ram_wdata = bus_q.mode ? {W{bus_q.data}} : func_wdata;

  if (TWO_PORT == 0) begin : g_single

    assign ram_ce    = (bus_q.mode ? test_enable : func_ce) & ~scan_en;
    assign ram_we    = bus_q.mode ? bus_q.write : func_we;
    assign ram_addr  = bus_q.mode ? bus_q.addr[AW-1:0] : func_addr;
    assign ram_ren   = 1'b0;
    assign ram_raddr = '0;
    assign ram_wen   = 1'b0;
    assign ram_waddr = '0;

    assign read_enable = ram_ce & ~ram_we;

  end else begin : g_two

    assign ram_ren   = (bus_q.mode ? test_enable & ~bus_q.write : func_ren) & ~scan_en;
    assign ram_raddr = bus_q.mode ? bus_q.addr[AW-1:0] : func_raddr;
    assign ram_wen   = (bus_q.mode ? test_enable & bus_q.write : func_wen) & ~scan_en;
    assign ram_waddr = bus_q.mode ? bus_q.addr[AW-1:0] : func_waddr;
    assign ram_ce    = 1'b0;
    assign ram_we    = 1'b0;
    assign ram_addr  = '0;

    assign read_enable = ram_ren;

  end

  // ------------------------------------------------------------------
  // Read register
  // ------------------------------------------------------------------

  logic read_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      rdata <= ram_rdata;
    end
  end

  // ------------------------------------------------------------------
  // Compare
  // ------------------------------------------------------------------

  logic check_read;
  logic check_compare;
  logic expect_read;
  logic expect_compare;

  always_ff @(posedge clk) begin
    if (rst) begin
      check_read     <= 1'b0;
      check_compare  <= 1'b0;
      expect_read    <= 1'b0;
      expect_compare <= 1'b0;
      fail           <= 1'b0;
    end else begin
      check_read     <= test_read;
      expect_read    <= bus_q.data;
      check_compare  <= check_read;
      expect_compare <= expect_read;
      fail           <= check_compare & (rdata != {W{expect_compare}});
    end
  end

endmodule
