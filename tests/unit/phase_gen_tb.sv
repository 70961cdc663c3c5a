// Unit test of the phase generator at 16 and at 8 lanes.
module phase_gen_tb;

  logic done_16;
  logic done_8;
  int   errors_16;
  int   errors_8;
  int   checked_16;
  int   checked_8;

  phase_gen_bench #(.LANES(16)) bench_16 (.done(done_16), .errors(errors_16), .checked(checked_16));
  phase_gen_bench #(.LANES(8))  bench_8  (.done(done_8), .errors(errors_8), .checked(checked_8));

  initial begin
    wait (done_16 && done_8);
    if (errors_16 + errors_8 == 0)
      $display("phase_gen: %0d passed, 0 failed", checked_16 + checked_8);
    else
      $fatal(1, "phase_gen: %0d passed, %0d failed", checked_16 + checked_8 - errors_16 - errors_8,
             errors_16 + errors_8);
    $finish;
  end

  initial begin
    #10ms;
    $fatal(1, "phase_gen: watchdog expired");
  end

endmodule

module phase_gen_bench #(
  parameter int LANES = 16
) (
  output logic done,
  output int   errors,
  output int   checked
);

  localparam int PASSES = 16 / LANES;
  localparam int DELAY = 2;

  logic                   clk;
  logic                   rst_n;
  logic                   bc_valid;
  logic                   bc_first;
  logic                   bc_last;
  logic                   bc_pass;
  logic [4:0]             bc_index;
  logic signed [15:0]     bc_i;
  logic signed [15:0]     bc_q;
  logic [5:0]             base_bin;
  logic [11:0]            stagger;
  logic [31:0][11:0]      cal;
  logic                   lane_valid;
  logic                   lane_first;
  logic                   lane_last;
  logic signed [15:0]     lane_i;
  logic signed [15:0]     lane_q;
  logic [LANES-1:0][11:0] lane_angle;

  phase_gen #(.LANES(LANES)) dut (.*);

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // REFERENCE
  function automatic int expected_angle(input int cal_value, input int step, input int bin, input int h,
                                        input int t);
    int unfolded;
    int sum;

    unfolded = bin + 64 * (h / 4) + 256 * (h % 4 - 2);
    sum = cal_value;
    if (t >= 2)
      sum = sum + step * unfolded;
    return ((sum % 4096) + 4096) % 4096;
  endfunction

  // CHECKER
  typedef struct {
    int due;
    bit first;
    bit last;
    int i;
    int q;
    int angle [LANES];
  } expected_t;

  expected_t expected [$];
  int cycle;

  initial begin
    cycle = 0;
    forever @(posedge clk) cycle++;
  end

  initial forever begin
    @(negedge clk);
    if (expected.size() > 0 && expected[0].due == cycle) begin
      bit wrong;

      wrong = !lane_valid || lane_first != expected[0].first || lane_last != expected[0].last
              || int'(lane_i) != expected[0].i || int'(lane_q) != expected[0].q;
      for (int l = 0; l < LANES; l++)
        if (int'(lane_angle[l]) != expected[0].angle[l]) begin
          if (!wrong)
            $display("%0d lanes, cycle %0d, lane %0d: angle %0d, expected %0d",
                     LANES, cycle, l, lane_angle[l], expected[0].angle[l]);
          wrong = 1'b1;
        end
      if (wrong) begin
        $display("%0d lanes, cycle %0d: output differs", LANES, cycle);
        errors++;
      end
      checked++;
      void'(expected.pop_front());
    end else if (lane_valid || lane_first || lane_last) begin
      $display("%0d lanes, cycle %0d: unexpected output", LANES, cycle);
      errors++;
      checked++;
    end
  end

  // DRIVER
  // Everything that the phase generator must ignore is random outside its
  // window, including base bin and stagger on the cycle before a pass.
  task automatic scramble();
    bc_valid = 1'b0;
    bc_first = 1'($urandom);
    bc_last = 1'($urandom);
    bc_pass = 1'($urandom);
    bc_index = 5'($urandom);
    bc_i = 16'($urandom);
    bc_q = 16'($urandom);
    base_bin = 6'($urandom);
    stagger = 12'($urandom);
  endtask

  task automatic gap(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      scramble();
    end
  endtask

  task automatic candidate(input int bin, input int step, input bit gaps);
    expected_t item;
    int copy;
    int receiver;
    int h;

    for (int p = 0; p < PASSES; p++)
      for (int k = 0; k < 32; k++) begin
        if (gaps && $urandom_range(4) == 0)
          gap(1);
        @(negedge clk);
        bc_valid = 1'b1;
        bc_first = (k == 0);
        bc_last = (k == 31);
        bc_pass = 1'(p);
        bc_index = 5'(k);
        bc_i = ($urandom_range(7) == 0) ? -16'sd32768 : 16'($urandom);
        bc_q = 16'($urandom);
        if (k == 0 && p == 0) begin
          for (int n = 0; n < 32; n++)
            cal[n] = 12'($urandom);
          if ($urandom_range(3) == 0)
            cal[$urandom_range(31)] = 12'd4095;
        end
        if (k == 0) begin
          base_bin = 6'(bin);
          stagger = 12'(step);
        end else if (gaps) begin
          base_bin = 6'($urandom);
          stagger = 12'($urandom);
        end

        item.due = cycle + DELAY;
        item.first = (k == 0);
        item.last = (k == 31);
        item.i = int'(bc_i);
        item.q = int'(bc_q);
        copy = k / 8;
        receiver = k % 8;
        for (int l = 0; l < LANES; l++) begin
          h = l + LANES * p;
          item.angle[l] = expected_angle(int'(cal[8 * ((copy - h / 4 + 4) % 4) + receiver]), step, bin, h,
                                         (copy - h / 4 + 4) % 4);
        end
        expected.push_back(item);
      end
  endtask

  // STIMULUS
  int steps [] = '{0, 1, 63, 64, 2048, 4095};
  int base_bins [] = '{0, 1, 63};

  initial begin
    done = 1'b0;
    errors = 0;
    checked = 0;
    rst_n = 1'b0;
    cal = '0;
    scramble();
    gap(3);
    rst_n = 1'b1;

    // edge steps and bins, back to back
    foreach (steps[m])
      foreach (base_bins[n])
        candidate(base_bins[n], steps[m], 1'b0);

    // random candidates, some back to back, some with gaps inside and between
    repeat (200) begin
      candidate(int'($urandom_range(63)), int'($urandom_range(4095)), 1'($urandom_range(3) == 0));
      if ($urandom_range(1) == 0)
        gap(int'($urandom_range(4)));
    end
    gap(DELAY + 2);

    // reset in mid-traffic drops the samples in flight
    candidate(5, 100, 1'b0);
    rst_n = 1'b0;
    expected.delete();
    gap(1);
    rst_n = 1'b1;
    gap(DELAY + 2);
    candidate(6, 200, 1'b0);
    gap(DELAY + 2);

    if (expected.size() != 0) begin
      $display("%0d lanes: %0d samples never came out", LANES, expected.size());
      errors++;
    end
    done = 1'b1;
  end

endmodule
