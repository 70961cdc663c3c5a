// Unit test of the hypothesis angle against the formula of the specification.
module hypothesis_angle_tb;

  logic [11:0] cal;
  logic [11:0] stagger;
  logic [5:0]  base_bin;
  logic [3:0]  hypothesis;
  logic [1:0]  transmitter;
  logic [11:0] angle;

  hypothesis_angle dut (.*);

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

  // SWEEP
  int steps [] = '{0, 1, 2, 63, 64, 65, 2047, 2048, 4095};
  int cals [] = '{0, 1, 4095};
  int checked = 0;
  int errors = 0;

  task automatic sweep(input int cal_value, input int step);
    cal = 12'(cal_value);
    stagger = 12'(step);
    for (int b = 0; b < 64; b++)
      for (int h = 0; h < 16; h++)
        for (int t = 0; t < 4; t++) begin
          base_bin = 6'(b);
          hypothesis = 4'(h);
          transmitter = 2'(t);
          #1;
          if (int'(angle) != expected_angle(cal_value, step, b, h, t)) begin
            if (errors < 10)
              $display("cal %0d s %0d b %0d h %0d t %0d gave %0d, expected %0d",
                       cal_value, step, b, h, t, angle, expected_angle(cal_value, step, b, h, t));
            errors++;
          end
          checked++;
        end
  endtask

  initial begin
    foreach (steps[m])
      foreach (cals[n])
        sweep(cals[n], steps[m]);
    repeat (40)
      sweep(int'($urandom_range(4095)), int'($urandom_range(4095)));

    if (errors == 0)
      $display("hypothesis_angle: %0d passed, 0 failed", checked);
    else
      $fatal(1, "hypothesis_angle: %0d passed, %0d failed", checked - errors, errors);
    $finish;
  end

endmodule
