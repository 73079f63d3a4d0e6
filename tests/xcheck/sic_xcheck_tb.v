`timescale 1ns/1ps

module sic_xcheck_tb;

  reg clk = 1'b0;
  reg ring_clk = 1'b0;
  reg rst_n = 1'b0;
  reg ring_rst_n = 1'b0;
  reg in_valid = 1'b0;
  reg in_sync = 1'b0;
  reg [31:0] in_data = 32'h0;
  reg res_ready = 1'b1;
  reg sym_valid = 1'b0;
  reg sym_last = 1'b0;
  reg [31:0] sym_data = 32'h0;
  reg ring_in_valid = 1'b0;
  reg [7:0] ring_in_data = 8'h0;
  reg test_mode = 1'b0;
  reg scan_en = 1'b0;
  reg [7:0] scan_in = 8'h0;
  wire res_valid;
  wire [63:0] res_data;
  wire sym_ready;
  wire ring_out_valid;
  wire [7:0] ring_out_data;
  wire [7:0] scan_out;

  sic_top dut (
    .clk(clk), .rst_n(rst_n),
    .in_valid(in_valid), .in_sync(in_sync), .in_data(in_data),
    .res_valid(res_valid), .res_data(res_data), .res_ready(res_ready),
    .sym_valid(sym_valid), .sym_last(sym_last), .sym_data(sym_data), .sym_ready(sym_ready),
    .ring_clk(ring_clk), .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid), .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid), .ring_out_data(ring_out_data),
    .test_mode(test_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

  always #6.1035 clk = ~clk;
  initial begin
    #3.7;
    forever #25.0 ring_clk = ~ring_clk;
  end

  integer misses = 0;
  integer samples = 0;
  reg watching = 1'b0;
  reg ring_watching = 1'b0;

  // core-domain controls after rst_n, ring-domain controls after ring_rst_n
  always @(negedge clk)
    if (watching) begin
      samples = samples + 1;
      if (^{res_valid, sym_ready, scan_out} === 1'bx) begin
        misses = misses + 1;
        if (misses <= 20)
          $display("MISS at %0t ns: res_valid %b sym_ready %b scan_out %b", $time, res_valid, sym_ready, scan_out);
      end
    end

  always @(negedge ring_clk)
    if (ring_watching) begin
      samples = samples + 1;
      if (ring_out_valid === 1'bx || ring_out_valid === 1'bz) begin
        misses = misses + 1;
        if (misses <= 20)
          $display("MISS at %0t ns: ring_out_valid %b", $time, ring_out_valid);
      end
    end

  task ring_byte(input valid, input [7:0] data);
    begin
      @(negedge ring_clk);
      ring_in_valid = valid;
      ring_in_data = data;
    end
  endtask

  task intake_word(input sync, input [31:0] data);
    begin
      @(negedge clk);
      in_valid = 1'b1;
      in_sync = sync;
      in_data = data;
      @(negedge clk);
      in_valid = 1'b0;
      in_sync = 1'b0;
      repeat (10) @(negedge clk);
    end
  endtask

  integer waited;

  task symbol_word(input last, input [31:0] data);
    begin
      @(negedge clk);
      sym_valid = 1'b1;
      sym_last = last;
      sym_data = data;
      waited = 0;
      @(posedge clk);
      while (sym_ready !== 1'b1 && waited < 200) begin
        waited = waited + 1;
        @(posedge clk);
      end
      if (sym_ready !== 1'b1) begin
        misses = misses + 1;
        $display("MISS at %0t ns: sym_ready never rose for a symbol word", $time);
      end
      @(negedge clk);
      sym_valid = 1'b0;
    end
  endtask

  initial begin
    #200000.0;
    $display("XCHECK FAIL: watchdog");
    $finish;
  end

  integer n;
  initial begin
    #500.0;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    @(negedge clk);
    @(negedge clk);
    watching = 1'b1;
    repeat (3) @(negedge ring_clk);
    ring_watching = 1'b1;

    // traffic: a resync word, some chips, a read of ID and a read-out of eight beats
    symbol_word(1'b1, 32'h0);
    for (n = 0; n < 64; n = n + 1)
      intake_word(n == 0, 32'h0101_0101 * n);
    ring_byte(1'b1, 8'h40);
    ring_byte(1'b1, 8'h00);
    ring_byte(1'b1, 8'h00);
    ring_byte(1'b0, 8'h00);
    symbol_word(1'b1, {2'd1, 3'd0, 11'd8, 16'd16});
    repeat (400) @(negedge clk);

    // rst_n alone, then ring_rst_n alone
    rst_n = 1'b0;
    watching = 1'b0;
    repeat (17) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    watching = 1'b1;
    repeat (100) @(negedge clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_watching = 1'b0;
    repeat (8) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (3) @(negedge ring_clk);
    ring_watching = 1'b1;
    repeat (40) @(negedge ring_clk);

    $display("xcheck: %0d samples, %0d with an unknown control output", samples, misses);
    if (misses == 0 && samples > 1000)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL");
    $finish;
  end

endmodule
