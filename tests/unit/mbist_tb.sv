// Unit test of the memory BIST controller against twenty behavioural SRAMs.
module mbist_tb;

  localparam int FAULT_SRAM = 11;
  localparam logic [7:0] FAULT_ADDRESS = 8'h5A;
  localparam int FAULT_BIT = 7;
  localparam int MARCH_ACCESSES = 1280;      // writes, and reads, per SRAM and run

  logic              clk;
  logic              rst_n = 1'b0;
  logic              test_enable = 1'b0;
  logic              bist_request = 1'b1;
  logic              core_alive;
  logic              bist_done;
  logic              bist_busy;
  logic [19:0]       bist_fail;
  logic              fence;
  logic              datapath_idle = 1'b0;
  logic              restart;
  logic              func_block;
  logic              bist_en;
  logic [19:0]       bist_men;
  logic              bist_wen;
  logic [7:0]        bist_addr;
  logic [31:0]       bist_din;
  logic [19:0][31:0] sram_dout;
  int                passed = 0;
  int                failed = 0;

  mbist dut (.*);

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

  // MEMORIES
  // Each SRAM reads into the macro output on the access edge, and its pin
  // register takes that on the next edge, as in the SRAM wrapper.
  logic [31:0] memory [20][256];
  logic [31:0] macro_dout [20];
  logic [19:0] read_last;
  logic        fault_on = 1'b1;
  int          writes [20];
  int          reads [20];

  always @(posedge clk) begin
    for (int s = 0; s < 20; s++) begin
      read_last[s] <= bist_en && bist_men[s] && !bist_wen;
      if (read_last[s]) begin
        sram_dout[s] <= macro_dout[s];
      end
      if (bist_en && bist_men[s]) begin
        if (bist_wen) begin
          memory[s][bist_addr] <= bist_din;
          writes[s]++;
        end else begin
          macro_dout[s] <= memory[s][bist_addr];
          if (fault_on && s == FAULT_SRAM && bist_addr == FAULT_ADDRESS) begin
            macro_dout[s][FAULT_BIT] <= 1'b1;
          end
          reads[s]++;
        end
      end
    end
  end

  // DATASHEET AND FENCE RULES
  logic        bist_en_last = 1'b0;
  logic        access_last = 1'b0;
  logic        func_block_last = 1'b0;
  logic        restart_last = 1'b0;
  logic        fence_last = 1'b0;
  logic        fence_fell;
  int          rule_errors = 0;

  assign fence_fell = fence_last && !fence;

  always @(posedge clk) begin
    if (rst_n) begin
      if (bist_en != bist_en_last && (|bist_men || access_last)) begin
        rule_errors++;
        $display("RULE %0t: access next to an A_BIST_EN change", $time);
      end
      if (bist_en != bist_en_last && !(func_block && func_block_last)) begin
        rule_errors++;
        $display("RULE %0t: functional enables not blocked around an A_BIST_EN change", $time);
      end
      if (|bist_men && !bist_en) begin
        rule_errors++;
        $display("RULE %0t: BIST access without A_BIST_EN", $time);
      end
      if ((|(bist_men & 20'h300FF)) && (|(bist_men & 20'hCFF00))) begin
        rule_errors++;
        $display("RULE %0t: both groups at once", $time);
      end
      if (func_block && !func_block_last && !fence) begin
        rule_errors++;
        $display("RULE %0t: block without fence", $time);
      end
      if (restart && restart_last) begin
        rule_errors++;
        $display("RULE %0t: restart longer than one cycle", $time);
      end
      if (fence_fell && !restart_last) begin
        rule_errors++;
        $display("RULE %0t: fence fell without a restart just before", $time);
      end
    end
    bist_en_last <= bist_en;
    access_last <= |bist_men;
    func_block_last <= func_block;
    restart_last <= restart;
    fence_last <= fence;
  end

  // TASKS
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic clear_counts();
    for (int s = 0; s < 20; s++) begin
      writes[s] = 0;
      reads[s] = 0;
    end
  endtask

  function automatic logic counts_exact();
    for (int s = 0; s < 20; s++) begin
      if (writes[s] != MARCH_ACCESSES || reads[s] != MARCH_ACCESSES) begin
        $display("SRAM %0d: %0d writes, %0d reads", s, writes[s], reads[s]);
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic wait_for_done(input int limit, output int waited);
    waited = 0;
    while (!bist_done && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    #1;
  endtask

  initial begin
    int start_cycle;
    int enable_cycles;
    int waited;
    int blocked_cycle;

    // REQUEST HIGH THROUGH A CORE RESET
    // The core must not start on a request that it has not seen low.
    repeat (3) @(posedge clk);
    #2;
    rst_n = 1'b1;
    datapath_idle = 1'b1;
    repeat (40) @(posedge clk);
    #1;
    check(!core_alive, "not alive while the request stays high after reset");
    check(!fence && !bist_en, "no run on a request held through reset");
    bist_request = 1'b0;
    repeat (5) @(posedge clk);
    #1;
    check(core_alive, "alive once the request has been seen low");

    // RUN WITH A STUCK BIT, STARTED WHILE THE DATAPATH IS BUSY
    clear_counts();
    datapath_idle = 1'b0;
    @(negedge clk);
    bist_request = 1'b1;
    start_cycle = cycle;
    repeat (30) @(posedge clk);
    #1;
    check(fence && bist_busy, "fence raised by the start");
    check(!func_block && !bist_en, "no block while the datapath is busy");
    datapath_idle = 1'b1;
    blocked_cycle = cycle;
    enable_cycles = 0;
    while (!bist_done && cycle - start_cycle < 8000) begin
      @(posedge clk);
      #1;
      if (bist_en) begin
        enable_cycles++;
      end
    end
    $display("BIST run: %0d cycles from the request to done, %0d from datapath idle, A_BIST_EN high for %0d",
             cycle - start_cycle, cycle - blocked_cycle, enable_cycles);
    check(bist_done, "done");
    check(!fence && !bist_busy && !func_block && !bist_en, "fence, block and enable released");
    check(bist_fail == 20'(1) << FAULT_SRAM, $sformatf("only the faulty SRAM fails, got %h", bist_fail));
    check(counts_exact(), "1280 writes and 1280 reads in every SRAM");
    check(rule_errors == 0, "datasheet and fence rules");

    // DONE FOLLOWS THE REQUEST
    repeat (50) @(posedge clk);
    #1;
    check(bist_done, "done held while the request stays high");
    bist_request = 1'b0;
    repeat (5) @(posedge clk);
    #1;
    check(!bist_done, "done falls with the request");
    check(bist_fail == 20'(1) << FAULT_SRAM, "fail bits kept after the request falls");

    // RUN WITHOUT A FAULT, REQUEST DROPPED MID-RUN
    // The run goes to its end, with done low because the request is gone.
    fault_on = 1'b0;
    clear_counts();
    bist_request = 1'b1;
    repeat (10) @(posedge clk);
    #1;
    check(bist_fail == '0, "fail bits cleared by the start");
    repeat (1000) @(posedge clk);
    bist_request = 1'b0;
    while (!bist_en) begin
      @(posedge clk);
    end
    while (fence) begin
      @(posedge clk);
    end
    repeat (5) @(posedge clk);
    #1;
    check(!bist_done, "no done once the request has dropped");
    check(bist_fail == '0, "no fails on good memories");
    check(counts_exact(), "a dropped request still runs the whole March");
    check(rule_errors == 0, "datasheet and fence rules on the second run");

    // CORE RESET DURING A RUN
    bist_request = 1'b1;
    repeat (2000) @(posedge clk);
    #1;
    check(bist_en, "running before the core reset");
    rst_n = 1'b0;
    #1;
    check(!bist_en && !fence && !func_block && !core_alive && bist_men == '0, "core reset abandons the run");
    #20;
    rst_n = 1'b1;
    repeat (20) @(posedge clk);
    #1;
    check(!fence && !core_alive, "no restart on the request held through the reset");
    bist_request = 1'b0;
    repeat (5) @(posedge clk);
    @(negedge clk);
    bist_request = 1'b1;
    wait_for_done(8000, waited);
    $display("BIST run with an idle datapath: %0d cycles from the request to done", waited);
    check(bist_done && bist_fail == '0, "a fresh run after the core reset passes");
    check(rule_errors == 0, "datasheet and fence rules after the core reset");

    $display("mbist_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "mbist_tb failed");
    end
    $finish;
  end

  initial begin
    #1000000;
    $fatal(1, "mbist_tb watchdog");
  end

endmodule

// Behavioural model of the kit's latch-based clock gating cell.
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
