// Unit test of the TAP controller against a behavioural BIST core.
module tap_tb;

  localparam logic [3:0]  IR_IDCODE = 4'b0001;
  localparam logic [3:0]  IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0]  IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0]  IR_BYPASS = 4'b1111;
  localparam int          RUN_CYCLES = 300;  // core cycles of the behavioural run

  logic        tck;
  logic        trst_n = 1'b0;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        tdo;
  logic        bist_request;
  logic        core_alive = 1'b0;
  logic        bist_done = 1'b0;
  logic        bist_busy = 1'b0;
  logic [19:0] bist_fail = '0;
  int          passed = 0;
  int          failed = 0;

  tap #(.IDCODE_VERSION(4'h1)) dut (.*);

  // CLOCKS
  logic clk;

  initial begin
    tck = 1'b0;
    forever #25 tck = ~tck;
  end

  initial begin
    clk = 1'b0;
    forever #3 clk = ~clk;
  end

  // BEHAVIOURAL CORE
  // It arms once it has seen the request low, runs for a fixed time after a
  // rise and holds done while the request stays high.
  logic        core_in_reset = 1'b1;
  logic [19:0] fail_pattern = '0;
  logic [1:0]  request_seen = '0;
  logic [1:0]  flushed = '0;
  int          run_left = 0;

  always @(posedge clk or posedge core_in_reset) begin
    if (core_in_reset) begin
      request_seen <= '0;
      flushed <= '0;
      core_alive <= 1'b0;
      bist_busy <= 1'b0;
      bist_done <= 1'b0;
      run_left <= 0;
    end else begin
      request_seen <= {request_seen[0], bist_request};
      flushed <= {flushed[0], 1'b1};
      if (flushed[1] && !request_seen[1]) begin
        core_alive <= 1'b1;
      end
      if (bist_busy) begin
        run_left <= run_left - 1;
        if (run_left == 1) begin
          bist_busy <= 1'b0;
          bist_fail <= fail_pattern;
          bist_done <= request_seen[1];
        end
      end else if (core_alive && request_seen[1] && !bist_done) begin
        bist_busy <= 1'b1;
        bist_fail <= '0;
        run_left <= RUN_CYCLES;
      end else if (!request_seen[1]) begin
        bist_done <= 1'b0;
      end
    end
  end

  // TAP DRIVER
  // Inputs change on the falling edge and tdo is read just before the rising
  // edge, as a tester does.
  task automatic step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tdo_value = tdo;
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    #1;
  endtask

  task automatic move(input logic tms_value);
    logic unused;
    step(tms_value, 1'b0, unused);
  endtask

  task automatic shift(input int length, input logic [31:0] data_in, output logic [31:0] data_out);
    logic bit_out;
    data_out = '0;
    for (int i = 0; i < length; i++) begin
      step(i == length - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
    end
    move(1'b1);                              // Exit1 to Update
    move(1'b0);                              // Run-Test/Idle
  endtask

  task automatic scan_ir(input logic [3:0] instruction, output logic [3:0] captured);
    logic [31:0] data_out;
    move(1'b1);
    move(1'b1);
    move(1'b0);
    move(1'b0);
    shift(4, {28'b0, instruction}, data_out);
    captured = data_out[3:0];
  endtask

  task automatic scan_dr(input int length, input logic [31:0] data_in, output logic [31:0] data_out);
    move(1'b1);
    move(1'b0);
    move(1'b0);
    shift(length, data_in, data_out);
  endtask

  task automatic check(input logic condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  task automatic read_status(output logic [23:0] status);
    logic [31:0] data_out;
    logic [3:0]  captured;
    scan_ir(IR_MBIST_STATUS, captured);
    scan_dr(24, '0, data_out);
    status = data_out[23:0];
  endtask

  task automatic write_ctrl(input logic value);
    logic [31:0] data_out;
    logic [3:0]  captured;
    scan_ir(IR_MBIST_CTRL, captured);
    scan_dr(1, {31'b0, value}, data_out);
  endtask

  task automatic wait_done(output logic [23:0] status);
    int polls = 0;
    do begin
      repeat (10) @(posedge tck);
      read_status(status);
      polls++;
    end while (!status[0] && polls < 20);
  endtask

  initial begin
    logic [31:0] data_out;
    logic [3:0]  captured;
    logic [23:0] status;

    // IDCODE FROM THE FIRST TCK
    #60;
    trst_n = 1'b1;
    move(1'b0);                              // first TCK: Run-Test/Idle
    scan_dr(32, '0, data_out);
    check(data_out == 32'h1DD5A001, $sformatf("IDCODE after trst_n, got %h", data_out));

    // INSTRUCTION CAPTURE AND BYPASS
    scan_ir(IR_BYPASS, captured);
    check(captured == 4'b0001, "Capture-IR loads 0001");
    scan_dr(8, 32'h000000A5, data_out);
    check(data_out[7:0] == 8'h4A, $sformatf("BYPASS delays by one bit, got %h", data_out[7:0]));
    scan_ir(4'b0110, captured);
    scan_dr(4, 32'h0000000F, data_out);
    check(data_out[3:0] == 4'b1110, "an unused code selects BYPASS");

    // START WHILE THE CORE IS IN RESET
    write_ctrl(1'b1);
    check(bist_request == 1'b0, "no request while the core is in reset");
    read_status(status);
    check(status[2] == 1'b1, "refused set");
    check(status[0] == 1'b0 && status[1] == 1'b0, "neither done nor busy");

    // RUN WITH FAILS
    core_in_reset = 1'b0;
    fail_pattern = 20'h80401;
    repeat (4) @(posedge tck);
    write_ctrl(1'b1);
    check(bist_request == 1'b1, "request raised");
    scan_dr(1, 32'h1, data_out);
    check(data_out[0] == 1'b1, "MBIST_CTRL captures the request");
    read_status(status);
    check(status[2] == 1'b0, "refused cleared by a start");
    check(status[1] == 1'b1, "busy while running");
    wait_done(status);
    check(status[0] == 1'b1, "done");
    check(status[1] == 1'b0, "not busy once done");
    check(status[3] == 1'b0, "no pass with fails");
    check(status[23:4] == 20'h80401, $sformatf("fail bits, got %h", status[23:4]));

    // DROP THE REQUEST
    write_ctrl(1'b0);
    check(bist_request == 1'b0, "request dropped");
    read_status(status);
    check(status[0] == 1'b0, "done falls with the request");
    check(status[23:4] == 20'h80401, "fail bits kept until the next start");

    // RUN WITHOUT FAILS
    fail_pattern = '0;
    repeat (4) @(posedge tck);
    write_ctrl(1'b1);
    read_status(status);
    check(status[23:4] == '0, "fail bits cleared by a start");
    wait_done(status);
    check(status[0] == 1'b1 && status[3] == 1'b1, "done and pass");

    // TAP RESET ALONE
    // The request falls at once and the IDCODE is shifted from the first TCK.
    @(negedge tck);
    trst_n = 1'b0;
    #1;
    check(bist_request == 1'b0, "trst_n drops the request");
    #30;
    trst_n = 1'b1;
    move(1'b0);
    scan_dr(32, '0, data_out);
    check(data_out == 32'h1DD5A001, "IDCODE after trst_n alone");
    read_status(status);
    check(status[0] == 1'b0 && status[2] == 1'b0, "status after trst_n");

    // TEST-LOGIC-RESET BY TMS
    scan_ir(IR_MBIST_STATUS, captured);
    repeat (5) move(1'b1);
    move(1'b0);
    scan_dr(32, '0, data_out);
    check(data_out == 32'h1DD5A001, "five TMS ones select IDCODE");

    // CORE RESET WITH THE REQUEST HIGH
    // The core must see the request low before it counts as alive again.
    write_ctrl(1'b1);
    wait_done(status);
    check(status[0] == 1'b1, "done before the core reset");
    core_in_reset = 1'b1;
    #20;
    core_in_reset = 1'b0;
    repeat (4) @(posedge tck);
    read_status(status);
    check(status[0] == 1'b1, "done kept through a core reset after the run");
    write_ctrl(1'b1);
    check(bist_request == 1'b0, "start refused until the core has seen the request low");
    read_status(status);
    check(status[2] == 1'b1, "refused after a core reset with the request high");
    repeat (4) @(posedge tck);
    write_ctrl(1'b1);
    check(bist_request == 1'b1, "start accepted once the core is armed");

    $display("tap_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "tap_tb failed");
    end
    $finish;
  end

  initial begin
    #2000000;
    $fatal(1, "tap_tb watchdog");
  end

endmodule
