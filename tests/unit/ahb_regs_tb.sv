// Unit test of the AHB-Lite register slave and its crossings to the core.
module ahb_regs_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int HOLD = 304 + 9 * 32 + 18;  // per-gate set hold at 16 lanes

  // ADDRESSES
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] THRESHOLD = 12'h004;
  localparam logic [11:0] STAGGER = 12'h008;
  localparam logic [11:0] COMMIT = 12'h00C;
  localparam logic [11:0] FREEZE = 12'h010;
  localparam logic [11:0] SCORE_ADDR = 12'h014;
  localparam logic [11:0] SCORE_LO = 12'h018;
  localparam logic [11:0] SCORE_HI = 12'h01C;
  localparam logic [11:0] STATUS = 12'h020;
  localparam logic [11:0] GATES_TAKEN = 12'h024;
  localparam logic [11:0] GATES_DROPPED = 12'h028;
  localparam logic [11:0] GATES_SHORT = 12'h02C;
  localparam logic [11:0] CAL = 12'h100;

  logic                   hclk;
  logic                   hresetn = 1'b0;
  logic                   hsel = 1'b0;
  logic [11:0]            haddr = '0;
  logic [1:0]             htrans = 2'b00;
  logic                   hwrite = 1'b0;
  logic [2:0]             hsize = 3'd2;
  logic [31:0]            hwdata = '0;
  logic                   hready;
  logic                   hreadyout;
  logic [31:0]            hrdata;
  logic                   hresp;
  logic                   clk;
  logic                   core_rst_n = 1'b0;
  logic                   test_enable = 1'b0;
  logic                   configured;
  logic                   gate_accept = 1'b0;
  logic                   gate_set;
  logic [1:0][20:0]       set_threshold;
  logic [1:0][11:0]       set_stagger;
  logic [1:0][31:0][11:0] set_cal;
  logic                   count_taken = 1'b0;
  logic                   count_dropped = 1'b0;
  logic                   count_short = 1'b0;
  logic                   freeze_request;
  logic                   freeze_done = 1'b0;
  logic                   freeze_half = 1'b0;
  logic [3:0]             freeze_count = '0;
  logic [15:0]            freeze_gate = '0;
  logic                   score_read_request;
  logic [7:0]             score_read_address;
  logic                   score_read_ack = 1'b0;
  logic [63:0]            score_read_data = '0;
  logic                   bist_active = 1'b0;
  int                     passed = 0;
  int                     failed = 0;

  ahb_regs #(.LANES(16), .ID_VERSION(8'h02)) dut (.*);

  assign hready = hreadyout;

  // CLOCKS
  // The core clock is a little faster than twice hclk, so the phases drift.
  initial begin
    hclk = 1'b0;
    forever #6.25 hclk = ~hclk;
  end

  initial begin
    clk = 1'b0;
    #1.7;
    forever #3.1 clk = ~clk;
  end

  int core_cycle = 0;

  always @(posedge clk) begin
    core_cycle <= core_cycle + 1;
  end

  task automatic check(input logic condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  // SCORE STORE
  // It answers a read after score_delay cycles, or never while score_stall
  // is set, and serves one read per request.
  int   score_delay = 3;
  logic score_stall = 1'b0;
  int   score_wait = 0;
  logic score_served = 1'b0;

  function automatic logic [63:0] score_word(input logic [7:0] address);
    return {16'hC0DE, address, 8'h11, 16'h5EED, address, 8'h22};
  endfunction

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      score_read_ack <= 1'b0;
      score_wait <= 0;
      score_served <= 1'b0;
    end else begin
      score_read_ack <= 1'b0;
      if (!score_read_request) begin
        score_served <= 1'b0;
        score_wait <= 0;
      end else if (!score_served && !score_stall) begin
        if (score_wait >= score_delay) begin
          score_read_ack <= 1'b1;
          score_read_data <= score_word(score_read_address);
          score_served <= 1'b1;
        end else begin
          score_wait <= score_wait + 1;
        end
      end
    end
  end

  // READBACK ADDRESS
  // The core copies SCORE_ADDR once, on the edge that starts the read, and
  // the copy must hold while the score store may still use it, even when
  // hresetn clears SCORE_ADDR meanwhile.
  logic [7:0] requested_address;
  logic       requested = 1'b0;

  always @(negedge clk) begin
    if (score_read_request && requested && score_read_address !== requested_address) begin
      check(1'b0, $sformatf("score address %h changed to %h while its read is requested", requested_address,
                            score_read_address));
    end
    requested = score_read_request;
    requested_address = score_read_address;
  end

  // AHB MASTER
  // Signals change just after a rising edge. Slave outputs are read at the
  // falling edge, where they are stable.
  typedef struct {
    logic [31:0] data;
    logic        error;
    logic        error_first;                // hresp already high in the cycle before
    int          waits;
  } response_t;

  task automatic bus_edge();
    @(posedge hclk);
    #0.5;
  endtask

  task automatic transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                          input logic [2:0] size, output response_t response);
    logic ready;
    logic last_resp;

    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = write;
    hsize = size;
    do begin
      @(negedge hclk);
      ready = hready;
      bus_edge();
    end while (!ready);
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = write ? data : 32'hDEAD_BEEF;
    response.waits = 0;
    last_resp = 1'b0;
    forever begin
      @(negedge hclk);
      if (hreadyout) begin
        response.data = hrdata;
        response.error = hresp;
        response.error_first = last_resp;
        bus_edge();
        break;
      end
      last_resp = hresp;
      response.waits++;
      bus_edge();
    end
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data, output response_t response);
    transfer(1'b1, address, data, 3'd2, response);
  endtask

  task automatic read(input logic [11:0] address, output response_t response);
    transfer(1'b0, address, '0, 3'd2, response);
  endtask

  task automatic expect_okay(input response_t response, input string what);
    check(!response.error, {what, ": OKAY"});
  endtask

  task automatic expect_error(input response_t response, input string what);
    check(response.error && response.error_first, {what, ": two-cycle ERROR"});
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] value, input string what);
    response_t response;
    read(address, response);
    check(!response.error && response.data == value,
          $sformatf("%s: read %h, expected %h", what, response.data, value));
  endtask

  // GATES AND PULSES ON CLK
  // A gate accepted on clk edge E has gate_accept high in the cycle after E.
  task automatic accept_at(input int accept_edge);
    while (core_cycle < accept_edge) begin
      @(posedge clk);
      #0.3;
    end
    gate_accept = 1'b1;
    @(posedge clk);
    #0.3;
    gate_accept = 1'b0;

    // set contents land one edge after the take
    @(posedge clk);
    #0.3;
  endtask

  task automatic pulse_accept();
    accept_at(core_cycle + 1);
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk);
    #0.3;
  endtask

  // CONFIGURATION SETS
  typedef struct {
    logic [20:0]       threshold;
    logic [11:0]       stagger;
    logic [31:0][11:0] cal;
  } config_t;

  function automatic config_t make_config(input int seed);
    config_t value;
    value.threshold = 21'(seed * 7919 + 13);
    value.stagger = 12'(seed * 131 + 7);
    for (int n = 0; n < 32; n++) begin
      value.cal[n] = 12'(seed * 37 + n * 101);
    end
    return value;
  endfunction

  task automatic write_config(input config_t value);
    response_t response;
    write(THRESHOLD, {11'h7FF, value.threshold}, response);
    write(STAGGER, {20'hFFFFF, value.stagger}, response);
    for (int n = 0; n < 32; n++) begin
      write(CAL + 12'(4 * n), {20'hABCDE, value.cal[n]}, response);
    end
  endtask

  function automatic logic set_equals(input logic index, input config_t value);
    return set_threshold[index] == value.threshold && set_stagger[index] == value.stagger
           && set_cal[index] == value.cal;
  endfunction

  function automatic logic set_cleared(input logic index);
    return set_threshold[index] == '0 && set_stagger[index] == '0 && set_cal[index] == '0;
  endfunction

  // RESETS
  // hresetn rises just after an hclk edge, as AMBA requires, and the first
  // address phase is driven at once, so the next edge takes it.
  task automatic fabric_reset();
    @(posedge hclk);
    #0.5;
    hresetn = 1'b0;
    hsel = 1'b0;
    htrans = 2'b00;
    repeat (2) @(posedge hclk);
    #0.5;
    hresetn = 1'b1;
  endtask

  initial begin
    response_t response;
    config_t   first_config;
    config_t   second_config;
    config_t   third_config;
    config_t   current_config;
    logic      copied;
    int        copies;
    int        start;

    // FIRST TRANSFER AFTER HRESETN, CORE IN RESET
    repeat (3) @(posedge hclk);
    #0.5;
    hresetn = 1'b1;
    write(THRESHOLD, 32'h0012_3456, response);
    expect_okay(response, "first write after hresetn");
    check(response.waits > 0 && response.waits <= 8,
          $sformatf("first transfer waits for the shadow clear, %0d cycles", response.waits));
    expect_read(THRESHOLD, 32'h0012_3456, "first write landed");
    read(ID, response);
    check(response.data == 32'hDD5A_0210 && response.waits == 0, "ID with no wait state");

    // CORE ACCESS WHILE THE CORE IS IN RESET
    read(STATUS, response);
    expect_error(response, "STATUS read with the core in reset");
    write(COMMIT, 32'h1, response);
    expect_error(response, "commit with the core in reset");
    read(SCORE_LO, response);
    expect_error(response, "SCORE_LO read with the core in reset");
    check(!configured, "not configured before any commit");

    // CORE RESET ENDS
    @(posedge clk);
    #0.3;
    core_rst_n = 1'b1;
    wait_core(12);
    read(STATUS, response);
    check(!response.error && response.data == 32'h0, $sformatf("STATUS after the core reset, %h", response.data));
    check(response.waits > 0, "STATUS waits for the core");
    expect_read(GATES_TAKEN, 32'h0, "GATES_TAKEN after reset");

    // LOCAL REGISTERS AND MASKS
    write(STAGGER, 32'hFFFF_FFFF, response);
    check(!response.error && response.waits == 0, "STAGGER write with no wait state");
    expect_read(STAGGER, 32'h0000_0FFF, "STAGGER keeps 12 bits");
    write(CAL + 12'h07C, 32'hFFFF_F123, response);
    expect_read(CAL + 12'h07C, 32'h0000_0123, "CAL[31]");
    write(SCORE_ADDR, 32'hFFFF_FF5C, response);
    expect_read(SCORE_ADDR, 32'h0000_005C, "SCORE_ADDR keeps 8 bits");
    expect_read(SCORE_HI, 32'h0, "SCORE_HI after reset");
    expect_read(COMMIT, 32'h0, "no commit in flight");

    // WRITE THEN READ IN CONSECUTIVE ADDRESS PHASES
    // The read's address phase meets the write's data phase, so the new
    // value has to be forwarded.
    hsel = 1'b1;
    haddr = THRESHOLD;
    htrans = 2'b10;
    hwrite = 1'b1;
    bus_edge();
    hwdata = 32'h001A_BCDE;
    hwrite = 1'b0;
    @(negedge hclk);
    check(hreadyout, "write data phase with no wait state");
    bus_edge();
    hsel = 1'b0;
    htrans = 2'b00;
    @(negedge hclk);
    check(hreadyout && !hresp && hrdata == 32'h001A_BCDE, "read right after a write returns the new value");
    bus_edge();

    // IDLE AND BUSY TRANSFERS
    hsel = 1'b1;
    haddr = THRESHOLD;
    hwrite = 1'b1;
    htrans = 2'b01;
    bus_edge();
    hwdata = 32'h0;
    htrans = 2'b00;
    bus_edge();
    hsel = 1'b0;
    hwrite = 1'b0;
    @(negedge hclk);
    check(hreadyout && !hresp, "IDLE and BUSY get a zero-wait OKAY");
    bus_edge();
    expect_read(THRESHOLD, 32'h001A_BCDE, "BUSY write changed nothing");

    // MALFORMED TRANSFERS
    transfer(1'b1, THRESHOLD, 32'h0, 3'd1, response);
    expect_error(response, "halfword write");
    transfer(1'b0, THRESHOLD, 32'h0, 3'd0, response);
    expect_error(response, "byte read");
    write(THRESHOLD + 12'h2, 32'h0, response);
    expect_error(response, "misaligned write");
    write(12'h030, 32'h0, response);
    expect_error(response, "unmapped write below the calibration angles");
    read(12'h0FC, response);
    expect_error(response, "unmapped read");
    read(12'h180, response);
    expect_error(response, "read above CAL[31]");
    write(ID, 32'h0, response);
    expect_error(response, "write to ID");
    write(STATUS, 32'h0, response);
    expect_error(response, "write to STATUS");
    write(SCORE_HI, 32'h0, response);
    expect_error(response, "write to SCORE_HI");
    expect_read(THRESHOLD, 32'h001A_BCDE, "malformed transfers changed nothing");

    // COMMIT
    first_config = make_config(1);
    write_config(first_config);
    write(COMMIT, 32'h0, response);
    check(!response.error && !configured, "writing 0 to COMMIT does nothing");
    write(COMMIT, 32'h1, response);
    expect_okay(response, "commit");
    check(response.waits >= 3, $sformatf("commit waits for the core, %0d cycles", response.waits));
    check(configured, "configured once the commit has completed");
    write(THRESHOLD, 32'h0, response);
    check(!response.error && response.waits > 0, "shadow write waits for the handshake to return to idle");
    expect_read(COMMIT, 32'h0, "commit no longer in flight");
    read(STATUS, response);
    check(response.data[0] && response.data[9] && !response.data[8], "STATUS configured, pending, set 0");
    check(gate_set == 1'b0 && set_cleared(1'b1), "no set taken before a gate");

    // TAKE RULE
    // The first gate after the commit takes set 1. A second commit goes into
    // set 0 at the next gate, because set 0 has never been used. A third
    // waits until set 1 has been free for the hold time of its last gate.
    start = core_cycle + 2;
    accept_at(start);
    check(gate_set == 1'b1 && set_equals(1'b1, first_config), "first gate takes set 1");
    second_config = make_config(2);
    write_config(second_config);
    write(COMMIT, 32'h1, response);
    accept_at(start + 300);
    check(gate_set == 1'b0 && set_equals(1'b0, second_config), "second gate takes set 0");
    check(set_equals(1'b1, first_config), "set 1 kept while in use");
    third_config = make_config(3);
    write_config(third_config);
    write(COMMIT, 32'h1, response);
    accept_at(start + HOLD - 1);
    check(gate_set == 1'b0 && set_equals(1'b1, first_config), "gate one edge before the hold ends keeps set 0");
    read(STATUS, response);
    check(response.data[9] && !response.data[8], "commit still pending");
    accept_at(start + HOLD + 300);
    check(gate_set == 1'b1 && set_equals(1'b1, third_config), "gate after the hold takes set 1");

    // THE HOLD ENDS EXACTLY
    // After a core reset, set 1 is taken at cycle 0 and set 0 at 300. A gate
    // exactly HOLD cycles after the first may take set 1 again.
    core_rst_n = 1'b0;
    #1;
    check(!configured && gate_set == 1'b0 && set_cleared(1'b0) && set_cleared(1'b1), "core reset clears the sets");
    #10;
    core_rst_n = 1'b1;
    wait_core(10);
    write_config(first_config);
    write(COMMIT, 32'h1, response);
    start = core_cycle + 2;
    accept_at(start);
    write_config(second_config);
    write(COMMIT, 32'h1, response);
    accept_at(start + 300);
    write_config(third_config);
    write(COMMIT, 32'h1, response);
    accept_at(start + HOLD);
    check(gate_set == 1'b1 && set_equals(1'b1, third_config), "gate exactly at the end of the hold takes set 1");

    // TWO COMMITS BEFORE A GATE
    wait_core(HOLD);
    write_config(first_config);
    write(COMMIT, 32'h1, response);
    expect_read(COMMIT, 32'h1, "commit in flight until the ack falls");
    write_config(second_config);
    write(COMMIT, 32'h1, response);
    pulse_accept();
    check(gate_set == 1'b0 && set_equals(1'b0, second_config), "the second commit replaces the first");

    // COUNTERS
    for (int i = 0; i < 5; i++) begin
      @(posedge clk);
      #0.3;
      count_taken = 1'b1;
      count_dropped = i < 3;
      count_short = i < 2;
      @(posedge clk);
      #0.3;
      count_taken = 1'b0;
      count_dropped = 1'b0;
      count_short = 1'b0;
    end
    expect_read(GATES_TAKEN, 32'd5, "GATES_TAKEN");
    expect_read(GATES_DROPPED, 32'd3, "GATES_DROPPED");
    expect_read(GATES_SHORT, 32'd2, "GATES_SHORT");

    // STATUS FIELDS
    freeze_done = 1'b1;
    freeze_half = 1'b1;
    freeze_count = 4'd7;
    freeze_gate = 16'hBEEF;
    bist_active = 1'b1;
    expect_read(STATUS, 32'hBEEF_007F, "STATUS with freeze and BIST");

    // SCORE READBACK
    read(SCORE_LO, response);
    expect_error(response, "SCORE_LO while BIST fences or runs");
    bist_active = 1'b0;
    write(SCORE_ADDR, 32'h5C, response);
    read(SCORE_LO, response);
    check(!response.error && response.data == score_word(8'h5C)[31:0], "SCORE_LO");
    check(score_read_address == 8'h5C, "score address passed to the core");
    expect_read(SCORE_HI, score_word(8'h5C)[63:32], "SCORE_HI from the last SCORE_LO");
    score_delay = 20;
    write(SCORE_ADDR, 32'h03, response);
    read(SCORE_LO, response);
    check(!response.error && response.data == score_word(8'h03)[31:0], "SCORE_LO with a slow score store");
    score_delay = 3;
    freeze_done = 1'b0;
    freeze_half = 1'b0;
    freeze_count = '0;
    freeze_gate = '0;

    // FREEZE
    write(FREEZE, 32'h1, response);
    wait_core(4);
    check(freeze_request, "freeze request seen on clk");
    expect_read(FREEZE, 32'h1, "FREEZE reads back");
    write(FREEZE, 32'h0, response);
    wait_core(4);
    check(!freeze_request, "freeze released");
    write(FREEZE, 32'h1, response);
    wait_core(4);
    core_rst_n = 1'b0;
    #10;
    core_rst_n = 1'b1;
    wait_core(10);
    check(!freeze_request, "a freeze held through a core reset is ignored");
    write(FREEZE, 32'h0, response);
    write(FREEZE, 32'h1, response);
    wait_core(4);
    check(freeze_request, "freeze taken after it was seen low");
    write(FREEZE, 32'h0, response);

    // CORE RESET DURING A WAITING READ
    wait_core(4);
    score_stall = 1'b1;
    fork
      read(SCORE_LO, response);
      begin
        wait_core(30);
        core_rst_n = 1'b0;
        #10;
        core_rst_n = 1'b1;
      end
    join
    expect_error(response, "core reset during a waiting SCORE_LO");
    score_stall = 1'b0;
    check(!configured, "core reset discards the configuration");
    read(STATUS, response);
    check(!response.error && response.data[0] == 1'b0, "STATUS after the core reset");

    // FIRST CORE READ AFTER A CORE RESET
    core_rst_n = 1'b0;
    #10;
    core_rst_n = 1'b1;
    read(STATUS, response);
    check(response.error || response.data == 32'h0, "first STATUS read after the core reset ends");
    wait_core(20);
    expect_read(STATUS, 32'h0, "STATUS once the core is armed");

    // COMMIT RACING HRESETN
    // hresetn falls at offsets of 1.37 ns from the commit's address phase,
    // which sweeps it across the core's copy. The core either copies the
    // complete new shadows or nothing, and the first transfer after the
    // reset waits for the clear.
    write_config(first_config);
    write(COMMIT, 32'h1, response);
    wait_core(HOLD);
    pulse_accept();
    check(gate_set == 1'b1 && set_equals(1'b1, first_config), "set before the reset runs");
    current_config = first_config;
    copies = 0;
    for (int offset = 0; offset < 30; offset++) begin
      config_t racing;
      racing = make_config(10 + offset);
      write_config(racing);
      hsel = 1'b1;
      haddr = COMMIT;
      htrans = 2'b10;
      hwrite = 1'b1;
      bus_edge();
      hsel = 1'b0;
      htrans = 2'b00;
      hwrite = 1'b0;
      hwdata = 32'h1;
      #(1.37 * offset);
      hresetn = 1'b0;
      repeat (2) @(posedge hclk);
      #0.5;
      hresetn = 1'b1;
      write(STAGGER, 32'h0000_0ABC, response);
      check(!response.error && response.waits > 0 && response.waits <= 8,
            $sformatf("offset %0d: first write after hresetn waits %0d cycles", offset, response.waits));
      expect_read(THRESHOLD, 32'h0, $sformatf("offset %0d: shadows cleared", offset));
      check(configured, $sformatf("offset %0d: the core keeps its configuration", offset));
      read(STATUS, response);
      copied = response.data[9];
      wait_core(HOLD);
      pulse_accept();
      if (copied) begin
        current_config = racing;
        copies++;
      end
      check(set_equals(gate_set, current_config),
            $sformatf("offset %0d: the gate runs with %s set", offset, copied ? "the whole new" : "the old"));
      wait_core(HOLD);
      pulse_accept();
    end
    $display("commit racing hresetn: copied at %0d of 30 offsets", copies);
    check(copies > 0 && copies < 30, "both outcomes of the race were reached");

    // HRESETN DURING A WAITING SCORE READ
    // The word arrives after the next read has been requested, and must not
    // answer it.
    score_delay = 40;
    write(SCORE_ADDR, 32'h77, response);
    hsel = 1'b1;
    haddr = SCORE_LO;
    htrans = 2'b10;
    bus_edge();
    hsel = 1'b0;
    htrans = 2'b00;
    repeat (4) bus_edge();
    hresetn = 1'b0;
    repeat (2) @(posedge hclk);
    #0.5;
    hresetn = 1'b1;
    read(STATUS, response);
    check(!response.error && response.data[0], $sformatf("STATUS after hresetn during a score read, %h", response.data));
    score_delay = 3;
    expect_read(SCORE_HI, 32'h0, "SCORE_HI cleared by hresetn");
    expect_read(FREEZE, 32'h0, "FREEZE cleared by hresetn");
    write(SCORE_ADDR, 32'h21, response);
    read(SCORE_LO, response);
    check(!response.error && response.data == score_word(8'h21)[31:0], "score read after the abandoned one");

    $display("ahb_regs_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "ahb_regs_tb failed");
    end
    $finish;
  end

  initial begin
    #2ms;
    $fatal(1, "ahb_regs_tb watchdog");
  end

endmodule
