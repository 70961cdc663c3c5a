// Unit test of the CORDIC rotator against the algorithm of the specification.
module cordic_rotator_tb;

  localparam int LATENCY = 13;
  localparam real GAIN = 1.64676;
  localparam real TOLERANCE = 64.0;          // residual angle and truncation, in output units

  logic               clk;
  logic               rst_n = 1'b0;
  logic               in_valid = 1'b0;
  logic signed [15:0] in_i = '0;
  logic signed [15:0] in_q = '0;
  logic        [11:0] in_angle = '0;
  logic               out_valid;
  logic signed [17:0] out_i;
  logic signed [17:0] out_q;

  cordic_rotator dut (.*);

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // REFERENCE
  int arctangent [12];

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
    int due;
    int i;
    int q;
    int theta;
    int x;
    int y;
  } expected_t;

  expected_t expected [$];
  int cycle;
  int checked = 0;
  int errors = 0;

  initial begin
    cycle = 0;
    forever @(posedge clk) cycle++;
  end

  initial forever begin
    @(negedge clk);
    if (expected.size() > 0 && expected[0].due == cycle) begin
      if (!out_valid) begin
        $display("missing output for I %0d Q %0d angle %0d in cycle %0d",
                 expected[0].i, expected[0].q, expected[0].theta, cycle);
        errors++;
      end else if (int'(out_i) != expected[0].x || int'(out_q) != expected[0].y) begin
        $display("I %0d Q %0d angle %0d gave (%0d, %0d), expected (%0d, %0d)",
                 expected[0].i, expected[0].q, expected[0].theta, out_i, out_q, expected[0].x, expected[0].y);
        errors++;
      end
      checked++;
      void'(expected.pop_front());
    end else if (out_valid) begin
      $display("unexpected output in cycle %0d", cycle);
      errors++;
    end
  end

  // DRIVER
  task automatic send(input int i, input int q, input int theta);
    expected_t item;
    real angle;
    real ideal_x;
    real ideal_y;

    while ($urandom_range(3) == 0) begin
      @(negedge clk);
      in_valid = 1'b0;
      in_i = 16'($urandom);
      in_q = 16'($urandom);
      in_angle = 12'($urandom);
    end
    @(negedge clk);
    in_valid = 1'b1;
    in_i = 16'(i);
    in_q = 16'(q);
    in_angle = 12'(theta);
    item.due = cycle + LATENCY;
    item.i = i;
    item.q = q;
    item.theta = theta;
    rotate(i, q, theta, item.x, item.y);
    expected.push_back(item);

    // Rotation sense and gain against floating point, so that the reference
    // cannot share a sign error with the design.
    angle = -2.0 * 3.14159265358979 * real'(theta) / 4096.0;
    ideal_x = GAIN * (real'(i) * $cos(angle) - real'(q) * $sin(angle));
    ideal_y = GAIN * (real'(i) * $sin(angle) + real'(q) * $cos(angle));
    if ((real'(item.x) - ideal_x) ** 2 + (real'(item.y) - ideal_y) ** 2 > TOLERANCE ** 2) begin
      $display("reference for I %0d Q %0d angle %0d is (%0d, %0d), far from (%f, %f)",
               i, q, theta, item.x, item.y, ideal_x, ideal_y);
      errors++;
    end
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      in_valid = 1'b0;
    end
  endtask

  // STIMULUS
  int corner_angles [] = '{0, 1, 1023, 1024, 1025, 2047, 2048, 2049, 3071, 3072, 3073, 4095};
  int corner_values [] = '{-32768, 32767, -32767, 0, 1, -1};
  int spec_table [12] = '{8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5};

  initial begin
    for (int k = 0; k < 12; k++) begin
      arctangent[k] = $rtoi($atan(2.0 ** (-k)) / (2.0 * 3.14159265358979) * 65536.0 + 0.5);
      if (arctangent[k] != spec_table[k]) begin
        $display("arctangent %0d is %0d, the table gives %0d", k, arctangent[k], spec_table[k]);
        errors++;
      end
    end

    repeat (3) @(negedge clk);
    if (out_valid) begin
      $display("out_valid high in reset");
      errors++;
    end
    rst_n = 1'b1;

    // every angle, ordinary and full-scale samples
    for (int theta = 0; theta < 4096; theta++) begin
      send(12345, -23456, theta);
      send(-32768, -32768, theta);
      send(32767, -32768, theta);
    end

    // quadrant boundaries with full-scale corners
    foreach (corner_angles[a])
      foreach (corner_values[m])
        foreach (corner_values[n])
          send(corner_values[m], corner_values[n], corner_angles[a]);

    // random samples, angles and gaps
    repeat (20000)
      send(int'(signed'(16'($urandom))), int'(signed'(16'($urandom))), int'($urandom_range(4095)));
    idle(LATENCY + 2);

    // reset in mid-traffic drops everything in flight
    for (int n = 0; n < 6; n++)
      send(1000 * n, -1000 * n, 300 * n);
    @(negedge clk);
    in_valid = 1'b0;
    rst_n = 1'b0;
    expected.delete();
    @(negedge clk);
    rst_n = 1'b1;
    idle(LATENCY + 2);

    if (expected.size() != 0) begin
      $display("%0d outputs never came", expected.size());
      errors++;
    end
    if (errors == 0)
      $display("cordic_rotator: %0d passed, 0 failed", checked);
    else
      $fatal(1, "cordic_rotator: %0d passed, %0d failed", checked - errors, errors);
    $finish;
  end

  initial begin
    #10ms;
    $fatal(1, "cordic_rotator: watchdog expired");
  end

endmodule
