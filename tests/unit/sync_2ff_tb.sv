// Unit test of the two-flop synchronizer.
module sync_2ff_tb;

  logic       clk;
  logic       rst_n = 1'b0;
  logic [2:0] d = '0;
  logic [2:0] q;
  int         passed = 0;
  int         failed = 0;

  sync_2ff #(.WIDTH(3)) dut (.*);

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  task automatic check(input logic condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  initial begin
    // RESET
    d = 3'b101;
    repeat (3) @(posedge clk);
    #1;
    check(q == 3'b000, "output low in reset");

    // TWO EDGES OF LATENCY
    rst_n = 1'b1;
    @(posedge clk);
    #1;
    check(q == 3'b000, "nothing after one edge");
    @(posedge clk);
    #1;
    check(q == 3'b101, "level after two edges");

    d = 3'b010;
    @(posedge clk);
    #1;
    check(q == 3'b101, "old level one edge after a change");
    @(posedge clk);
    #1;
    check(q == 3'b010, "new level two edges after a change");

    // ASYNCHRONOUS CLEAR
    d = 3'b111;
    repeat (2) @(posedge clk);
    #2;
    rst_n = 1'b0;
    #1;
    check(q == 3'b000, "reset clears without a clock edge");
    #2;
    rst_n = 1'b1;
    @(posedge clk);
    #1;
    check(q == 3'b000, "first stage restarts from zero");
    @(posedge clk);
    #1;
    check(q == 3'b111, "level again two edges after reset");

    $display("sync_2ff_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "sync_2ff_tb failed");
    end
    $finish;
  end

endmodule
