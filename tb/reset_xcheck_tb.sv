// ----------------------------------------------------------------------
// reset_xcheck_tb.sv
// Control outputs known after reset from an unknown start
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module reset_xcheck_tb;

  // One edge with rst_n low is the minimum reset; three more are added
  localparam int         RESET_EDGES = 4;
  localparam int         IDLE_CYCLES = 200;
  localparam int         ACK_CYCLES  = 8;
  localparam logic [7:0] ADDR_STATUS = 8'h08;

  // Every input is known from time 0
  logic         clk         = 1'b0;
  logic         rst_n       = 1'b0;
  logic [255:0] in_data     = '0;
  logic         in_valid    = 1'b0;
  logic         out_ready   = 1'b1;
  logic         reg_req     = 1'b0;
  logic         reg_write   = 1'b0;
  logic [7:0]   reg_addr    = '0;
  logic [31:0]  reg_wdata   = '0;
  logic         scan_en     = 1'b0;
  logic [15:0]  scan_in     = '0;
  logic         mbist_start = 1'b0;

  logic         in_ready;
  logic [255:0] out_data;
  logic         out_valid;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [15:0]  scan_out;
  logic         mbist_done;
  logic         mbist_fail;

  kenitra_bvh dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_data     (in_data),
    .in_valid    (in_valid),
    .in_ready    (in_ready),
    .out_data    (out_data),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .mbist_start (mbist_start),
    .mbist_done  (mbist_done),
    .mbist_fail  (mbist_fail)
  );

  // ====================================================================
  // Clock
  // ====================================================================

  // edge counts rising edges, so E0 is edge 1. Inputs change and outputs
  // are judged at falling edges only.
  int edge_count = 0;

  initial begin
    forever begin
      #0.4715;
      clk = 1'b1;
      edge_count++;
      #0.4715;
      clk = 1'b0;
    end
  end

  // ====================================================================
  // Checks
  // ====================================================================

  int errors   = 0;
  int reported = 0;
  int checked  = 0;
  bit judging = 1'b0;
  int release_edge;

  function automatic void fail(input string message);
    errors++;
    if (reported < 20) begin
      reported++;
      $error("edge %0d: %s", edge_count, message);
    end
  endfunction

  // Each output is reported at its first unknown cycle and counted after
  int unknown_cycles [string];

  function automatic void known(input string name, input logic [255:0] value, input int width);
    string text;
    if ($isunknown(value)) begin
      if (!unknown_cycles.exists(name)) begin
        unknown_cycles[name] = 0;
        text = $sformatf("%h", value);
        fail($sformatf("%s is %s", name, text.substr(text.len() - (width + 3) / 4, text.len() - 1)));
      end else begin
        errors++;
      end
      unknown_cycles[name]++;
    end
  endfunction

  // From E1 on, every control output is known. out_data is judged only
  // while out_valid is high. In the cycles before R1 the handshake and
  // test outputs are low.
  always @(negedge clk) begin
    if (judging && edge_count >= 2) begin
      checked++;
      known("in_ready", 256'(in_ready), 1);
      known("out_valid", 256'(out_valid), 1);
      known("reg_ack", 256'(reg_ack), 1);
      known("reg_rdata", 256'(reg_rdata), 32);
      known("mbist_done", 256'(mbist_done), 1);
      known("mbist_fail", 256'(mbist_fail), 1);
      if (out_valid === 1'b1) begin
        known("out_data", out_data, 256);
      end
      if (release_edge == 0 || edge_count <= release_edge) begin
        if ({in_ready, out_valid, reg_ack, mbist_done, mbist_fail} !== 5'b0) begin
          fail($sformatf("in reset: in_ready %b out_valid %b reg_ack %b mbist_done %b mbist_fail %b",
                         in_ready, out_valid, reg_ack, mbist_done, mbist_fail));
        end
      end
    end
  end

  // ====================================================================
  // Sequence
  // ====================================================================

  logic [31:0] status;
  int          waited;

  initial begin
    release_edge = 0;
    judging      = 1'b1;

    // Reset from an unknown state
    wait (edge_count == RESET_EDGES);
    @(negedge clk);
    rst_n        = 1'b1;
    release_edge = RESET_EDGES + 1;

    // Idle after release
    wait (edge_count == release_edge + IDLE_CYCLES);
    @(negedge clk);

    // STATUS read, four-phase
    reg_req   = 1'b1;
    reg_write = 1'b0;
    reg_addr  = ADDR_STATUS;
    waited    = 0;
    @(negedge clk);
    while (reg_ack !== 1'b1 && waited < ACK_CYCLES) begin
      waited++;
      @(negedge clk);
    end
    status = reg_rdata;
    if (reg_ack !== 1'b1) begin
      fail($sformatf("no reg_ack within %0d cycles of the STATUS request", ACK_CYCLES));
    end else if ($isunknown(status)) begin
      fail($sformatf("STATUS reads %h", status));
    end else if (status !== 32'd0) begin
      fail($sformatf("STATUS reads %h after reset, 0 expected", status));
    end
    reg_req = 1'b0;
    repeat (4) @(negedge clk);

    judging = 1'b0;
    $display("reset %0d edges, %0d cycles judged from E1, STATUS %h", RESET_EDGES, checked, status);
    foreach (unknown_cycles[name]) begin
      $display("%s unknown in %0d cycles", name, unknown_cycles[name]);
    end
    if (errors == 0) begin
      $display("RESET XCHECK PASS");
    end else begin
      $display("RESET XCHECK FAIL: %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #2000;
    $fatal(1, "watchdog: the sequence did not finish");
  end

endmodule
