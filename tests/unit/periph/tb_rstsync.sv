`timescale 1ns / 1ps

module tb_rstsync;

  logic clk = 1'b0;
  logic rst_n_in = 1'b1;
  logic test_mode = 1'b0;
  logic rst_n_out;
  logic [2:0] d = 3'b000;
  logic [2:0] q;
  int errors = 0;
  int checks = 0;

  always #5 clk = ~clk;

  sic_rstsync u_rstsync (
    .clk       (clk),
    .rst_n_in  (rst_n_in),
    .test_mode (test_mode),
    .rst_n_out (rst_n_out)
  );

  sic_sync #(.WIDTH(3)) u_sync (
    .clk   (clk),
    .rst_n (rst_n_out),
    .d     (d),
    .q     (q)
  );

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      $display("ERROR %0t: %s", $realtime, message);
    end
  endtask

  // edges of clk, counted from the release of rst_n_in, until rst_n_out rises
  task automatic release_and_count(input real offset, output int edges);
    @(posedge clk);
    #(offset);
    rst_n_in = 1'b1;
    edges = 0;
    while (rst_n_out !== 1'b1 && edges < 10) begin
      @(posedge clk);
      edges++;
      #0.1;
    end
  endtask

  initial begin
    int edges;

    // unknown until the first reset, then known without a clock edge
    #2;
    check(rst_n_out === 1'bx, "state before any reset is expected unknown in simulation");
    rst_n_in = 1'b0;
    #0.1;
    check(rst_n_out === 1'b0, "reset assertion is not asynchronous");
    check(q === 3'b000, "synchronizer output not cleared by the reset");

    // release after exactly two rising edges with the input high, for every phase of the release
    for (int i = 0; i < 10; i++) begin
      rst_n_in = 1'b0;
      #(3.3);
      check(rst_n_out === 1'b0, "reset output not low");
      release_and_count(0.5 + i * 0.9, edges);
      check(edges == 2, $sformatf("reset released after %0d edges", edges));
      check((^{rst_n_out, q}) !== 1'bx, "unknown after reset");
    end

    // assertion between clock edges takes effect at once
    @(posedge clk);
    #2.2;
    rst_n_in = 1'b0;
    #0.1;
    check(rst_n_out === 1'b0, "reset assertion waits for a clock");
    rst_n_in = 1'b1;

    // two flops per bit
    repeat (3) @(posedge clk);
    #1;
    d = 3'b101;
    @(posedge clk);
    #1;
    check(q === 3'b000, "synchronizer passes data in one edge");
    @(posedge clk);
    #1;
    check(q === 3'b101, "synchronizer takes more than two edges");

    // test mode passes the reset pin straight through
    test_mode = 1'b1;
    #1;
    check(rst_n_out === 1'b1, "test mode output with the pin high");
    rst_n_in = 1'b0;
    #0.1;
    check(rst_n_out === 1'b0, "test mode output with the pin low");
    rst_n_in = 1'b1;
    #0.1;
    check(rst_n_out === 1'b1, "test mode release waits for a clock");
    test_mode = 1'b0;
    #1;

    $display("tb_rstsync: %0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("PASS tb_rstsync");
    end else begin
      $display("FAIL tb_rstsync");
    end
    $finish;
  end

endmodule
