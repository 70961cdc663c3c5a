// Unit test of the reset synchronizer.
module reset_sync_tb;

  logic clk;
  logic rst_n_in = 1'b0;
  logic scan_mode = 1'b0;
  logic rst_n_out;
  int   passed = 0;
  int   failed = 0;

  reset_sync dut (.*);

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
    repeat (2) @(posedge clk);
    #1;
    check(rst_n_out == 1'b0, "held in reset");

    // RELEASE
    // rst_n rises between edges. The output rises after the second edge, so
    // the core is out of reset from the third.
    #2;
    rst_n_in = 1'b1;
    @(posedge clk);
    #1;
    check(rst_n_out == 1'b0, "still in reset after the first edge");
    @(posedge clk);
    #1;
    check(rst_n_out == 1'b1, "released after the second edge");

    // ASSERTION
    #2;
    rst_n_in = 1'b0;
    #1;
    check(rst_n_out == 1'b0, "asserted without a clock edge");

    // SCAN BYPASS
    scan_mode = 1'b1;
    #1;
    rst_n_in = 1'b1;
    #1;
    check(rst_n_out == 1'b1, "scan mode follows the pin high");
    rst_n_in = 1'b0;
    #1;
    check(rst_n_out == 1'b0, "scan mode follows the pin low");

    $display("reset_sync_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "reset_sync_tb failed");
    end
    $finish;
  end

endmodule
