// ----------------------------------------------------------------------
// mbist_ctrl.sv
// March C- sequencer and first-fault capture
// ----------------------------------------------------------------------

module mbist_ctrl
  import bvh_pkg::*;
#(
  parameter int WORDS = 256,
  parameter int NUM   = 16,
  parameter int BASE  = 0
) (
  input  logic           clk,
  input  logic           rst,
  input  logic           start,
  output mbist_bus_t     bus,
  input  logic [NUM-1:0] fail,
  output logic           done,
  output logic           fail_any,
  output logic [4:0]     fail_macro,
  output logic [7:0]     fail_addr
);

  // Bus register, collar bus register, macro, read register, fail register
  localparam int LATENCY = 4;

  localparam logic [7:0] LAST = 8'(WORDS - 1);

  // ------------------------------------------------------------------
  // March C- sequence
  // ------------------------------------------------------------------
  // Elements: 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1,
  // 4 down r1 w0, 5 up r0

  logic       running;
  logic [2:0] element;
  logic       phase;
  logic [7:0] address;

  logic       two_ops;
  logic       descending;
  logic       op_write;
  logic       op_data;
  logic [7:0] end_address;
  logic       element_end;
  logic       final_op;

  assign two_ops     = (element != 3'd0) && (element != 3'd5);
  assign descending  = (element == 3'd3) || (element == 3'd4);
  assign op_write    = (element == 3'd0) || phase;
  assign op_data     = (element == 3'd1 || element == 3'd3) ? phase :
                       (element == 3'd2 || element == 3'd4) ? ~phase : 1'b0;
  assign end_address = descending ? 8'd0 : LAST;
  assign element_end = (!two_ops || phase) && (address == end_address);
  assign final_op    = element_end && (element == 3'd5);

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      element <= 3'd0;
      phase   <= 1'b0;
      address <= 8'd0;
    end else if (start) begin
      running <= 1'b1;
      element <= 3'd0;
      phase   <= 1'b0;
      address <= 8'd0;
    end else if (running) begin
      if (two_ops && !phase) begin
        phase <= 1'b1;
      end else begin
        phase <= 1'b0;
        if (final_op) begin
          running <= 1'b0;
        end else if (element_end) begin
          element <= element + 3'd1;
          address <= (element == 3'd2 || element == 3'd3) ? LAST : 8'd0;
        end else if (descending) begin
          address <= address - 8'd1;
        end else begin
          address <= address + 8'd1;
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Broadcast
  // ------------------------------------------------------------------

  logic bus_last;
  logic done_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      bus      <= '0;
      bus_last <= 1'b0;
    end else begin
      bus.mode  <= start | (bus.mode & ~done_next);
      bus.valid <= running;
      bus.write <= op_write;
      bus.addr  <= address;
      bus.data  <= op_data;
      bus_last  <= running & final_op;
    end
  end

  // ------------------------------------------------------------------
  // Operation delay line
  // ------------------------------------------------------------------

  logic [7:0] line_address [LATENCY];
  logic       line_last    [LATENCY];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < LATENCY; i++) begin
        line_address[i] <= 8'd0;
        line_last[i]    <= 1'b0;
      end
    end else begin
      line_address[0] <= bus.addr;
      line_last[0]    <= bus_last;
      for (int i = 1; i < LATENCY; i++) begin
        line_address[i] <= line_address[i-1];
        line_last[i]    <= line_last[i-1];
      end
    end
  end

  // ------------------------------------------------------------------
  // First fault and completion
  // ------------------------------------------------------------------

  localparam int IW = (NUM > 1) ? $clog2(NUM) : 1;

  logic [IW-1:0] lowest;
  logic [IW-1:0] fail_index;

  assign done_next = line_last[LATENCY-1];

  always_comb begin
    lowest = '0;
    for (int i = NUM - 1; i >= 0; i--) begin
      if (fail[i]) begin
        lowest = IW'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      done       <= 1'b0;
      fail_any   <= 1'b0;
      fail_index <= '0;
      fail_addr  <= 8'd0;
    end else if (start) begin
      done       <= 1'b0;
      fail_any   <= 1'b0;
      fail_index <= '0;
      fail_addr  <= 8'd0;
    end else begin
      if (done_next) begin
        done <= 1'b1;
      end
      if (!fail_any && (|fail)) begin
        fail_any   <= 1'b1;
        fail_index <= lowest;
        fail_addr  <= line_address[LATENCY-1];
      end
    end
  end

  // Macro numbers are held as an index, so no register bit is constant
  assign fail_macro = fail_any ? 5'(BASE + int'(fail_index)) : 5'd0;

endmodule
