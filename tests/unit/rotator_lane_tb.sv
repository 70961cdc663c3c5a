// Unit test of the rotator lane behind a clock gate that busy holds open.
module rotator_lane_tb;

  localparam int LANE_LATENCY = 16;

  logic               clk;
  logic               rst_n;
  logic               in_valid;
  logic               in_first;
  logic               in_last;
  logic signed [15:0] in_i;
  logic signed [15:0] in_q;
  logic        [11:0] in_angle;
  logic               score_valid;
  logic        [31:0] score;
  logic               busy;

  // CLOCKS
  // The lane runs on a latch-based gated clock that opens only for valid
  // inputs and while busy is high, as the root gate of a lane does.
  logic gate_open;
  logic lane_clk;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  always_latch begin
    if (!clk)
      gate_open = in_valid || busy;
  end

  assign lane_clk = clk && gate_open;

  rotator_lane dut (
    .clk         (lane_clk),
    .rst_n       (rst_n),
    .test_enable (1'b0),
    .in_valid    (in_valid),
    .in_first    (in_first),
    .in_last     (in_last),
    .in_i        (in_i),
    .in_q        (in_q),
    .in_angle    (in_angle),
    .score_valid (score_valid),
    .score       (score),
    .busy        (busy)
  );

  // REFERENCE
  int arctangent [12] = '{8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5};

  function automatic void rotate(input int i, input int q, input int theta, output int x, output int y);
    int phi;
    int z;
    int x_next;
    int y_next;

    phi = (4096 - theta) % 4096;
    case (phi / 1024)
      0: begin
        x = i;
        y = q;
      end
      1: begin
        x = -q;
        y = i;
      end
      2: begin
        x = -i;
        y = -q;
      end
      default: begin
        x = q;
        y = -i;
      end
    endcase
    z = (phi % 1024) * 16;
    for (int k = 0; k < 12; k++) begin
      if (z >= 0) begin
        x_next = x - (y >>> k);
        y_next = y + (x >>> k);
        z = z - arctangent[k];
      end else begin
        x_next = x + (y >>> k);
        y_next = y - (x >>> k);
        z = z + arctangent[k];
      end
      x = x_next;
      y = y_next;
    end
  endfunction

  // CHECKER
  typedef struct {
    int          due;
    logic [31:0] score;
  } expected_t;

  expected_t   expected [$];
  logic [31:0] held_score;
  int          cycle;
  int          last_input;                   // cycle of the latest valid input
  int          checked;
  int          errors;

  initial begin
    cycle = 0;
    forever @(posedge clk) cycle++;
  end

  initial begin
    held_score = 'x;
    forever begin
      @(negedge clk);
      if (rst_n) begin
        if (busy != (cycle > last_input && cycle <= last_input + LANE_LATENCY)) begin
          $display("cycle %0d: busy is %0d, %0d cycles after the last input", cycle, busy, cycle - last_input);
          errors++;
        end
        checked++;
      end
      if (expected.size() > 0 && expected[0].due == cycle) begin
        if (!score_valid || score !== expected[0].score) begin
          $display("cycle %0d: score_valid %0d score %0d, expected %0d", cycle, score_valid, score,
                   expected[0].score);
          errors++;
        end
        held_score = expected[0].score;
        checked++;
        void'(expected.pop_front());
      end else if (score_valid) begin
        $display("cycle %0d: unexpected score", cycle);
        errors++;
        checked++;
      end else if (score !== held_score && !$isunknown(held_score)) begin
        $display("cycle %0d: score changed between pulses", cycle);
        errors++;
        checked++;
      end
    end
  end

  // DRIVER
  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      in_valid = 1'b0;
      in_first = 1'($urandom);
      in_last = 1'($urandom);
      in_i = 16'($urandom);
      in_q = 16'($urandom);
      in_angle = 12'($urandom);
    end
  endtask

  // A pass of 32 samples. kind 0 is random, 1 full scale at one angle, and 2
  // a tone whose angles turn every sample back to the same phase, which gives
  // the largest sums.
  task automatic pass(input int kind, input bit gaps);
    longint sum_i;
    longint sum_q;
    longint top_i;
    longint top_q;
    int     x;
    int     y;
    int     phase;
    real    turn;
    expected_t item;

    sum_i = 0;
    sum_q = 0;
    phase = int'($urandom_range(4095));
    for (int k = 0; k < 32; k++) begin
      if (gaps && $urandom_range(3) == 0)
        idle(int'($urandom_range(1, 3)));
      @(negedge clk);
      in_valid = 1'b1;
      in_first = (k == 0);
      in_last = (k == 31);
      case (kind)
        0: begin
          in_i = 16'($urandom);
          in_q = 16'($urandom);
          in_angle = 12'($urandom);
        end
        1: begin
          in_i = -16'sd32768;
          in_q = -16'sd32768;
          in_angle = 12'(phase);
        end
        default: begin
          in_angle = 12'($urandom);
          turn = 2.0 * 3.14159265358979 * real'(int'(in_angle) + phase) / 4096.0;
          in_i = 16'($rtoi(32767.0 * $cos(turn)));
          in_q = 16'($rtoi(32767.0 * $sin(turn)));
        end
      endcase
      rotate(int'(in_i), int'(in_q), int'(in_angle), x, y);
      sum_i += longint'(x);
      sum_q += longint'(y);
      last_input = cycle;
    end

    if (sum_i >= 2 ** 22 || sum_i < -(2 ** 22) || sum_q >= 2 ** 22 || sum_q < -(2 ** 22)) begin
      $display("sum (%0d, %0d) leaves 23 bits", sum_i, sum_q);
      errors++;
    end
    top_i = sum_i >>> 7;
    top_q = sum_q >>> 7;
    item.due = cycle + LANE_LATENCY;
    item.score = 32'(top_i * top_i + top_q * top_q);
    expected.push_back(item);
  endtask

  // STIMULUS
  initial begin
    rst_n = 1'b0;
    last_input = -100;
    checked = 0;
    errors = 0;
    idle(3);
    if (score_valid || busy) begin
      $display("score_valid or busy high in reset");
      errors++;
    end
    rst_n = 1'b1;
    idle(2);

    // single passes with the gate closing between them
    for (int kind = 0; kind < 3; kind++) begin
      pass(kind, 1'b0);
      idle(LANE_LATENCY + 5);
    end

    // passes back to back, as two passes of one candidate or candidates in
    // consecutive slots
    repeat (60)
      pass(int'($urandom_range(2)), 1'b0);
    idle(LANE_LATENCY + 5);

    // gaps inside and between passes, from none up to past the lane latency
    repeat (60) begin
      pass(int'($urandom_range(2)), 1'($urandom_range(1)));
      idle(int'($urandom_range(LANE_LATENCY + 3)));
    end
    idle(LANE_LATENCY + 5);

    // reset in mid-pass drops the pass, and the next one scores normally
    for (int k = 0; k < 20; k++) begin
      @(negedge clk);
      in_valid = 1'b1;
      in_first = (k == 0);
      in_last = 1'b0;
      in_i = 16'($urandom);
      in_q = 16'($urandom);
      in_angle = 12'($urandom);
      last_input = cycle;
    end
    rst_n = 1'b0;
    last_input = -100;
    idle(2);
    rst_n = 1'b1;
    idle(2);
    pass(0, 1'b0);
    idle(LANE_LATENCY + 5);

    if (expected.size() != 0) begin
      $display("%0d scores never came", expected.size());
      errors++;
    end
    if (errors == 0)
      $display("rotator_lane: %0d passed, 0 failed", checked);
    else
      $fatal(1, "rotator_lane: %0d passed, %0d failed", checked - errors, errors);
    $finish;
  end

  initial begin
    #10ms;
    $fatal(1, "rotator_lane: watchdog expired");
  end

endmodule
