// Rotator lane that scores one hypothesis by the power of its coherent sum.
module rotator_lane (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,
  input  logic               in_valid,
  input  logic               in_first,
  input  logic               in_last,
  input  logic signed [15:0] in_i,
  input  logic signed [15:0] in_q,
  input  logic        [11:0] in_angle,
  output logic               score_valid,
  output logic        [31:0] score,
  output logic               busy
);

  localparam int ROTATOR_LATENCY = 13;
  localparam int LANE_LATENCY = 16;          // in_last to score_valid

  // ROTATOR
  logic               rotated_valid;
  logic signed [17:0] rotated_i;
  logic signed [17:0] rotated_q;

  cordic_rotator rotator (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_i      (in_i),
    .in_q      (in_q),
    .in_angle  (in_angle),
    .out_valid (rotated_valid),
    .out_i     (rotated_i),
    .out_q     (rotated_q)
  );

  // PASS MARKERS
  logic [ROTATOR_LATENCY-1:0] first_delay;
  logic [ROTATOR_LATENCY-1:0] last_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_delay <= '0;
      last_delay <= '0;
    end else begin
      first_delay <= {first_delay[ROTATOR_LATENCY-2:0], in_valid && in_first};
      last_delay <= {last_delay[ROTATOR_LATENCY-2:0], in_valid && in_last};
    end
  end

  // COHERENT SUM
  logic signed [22:0] sum_i;
  logic signed [22:0] sum_q;
  logic               sum_done;

  always_ff @(posedge clk) begin
    if (rotated_valid) begin
      if (first_delay[ROTATOR_LATENCY-1]) begin
        sum_i <= 23'(rotated_i);
        sum_q <= 23'(rotated_q);
      end else begin
        sum_i <= sum_i + 23'(rotated_i);
        sum_q <= sum_q + 23'(rotated_q);
      end
    end
  end

  // PARTIAL PRODUCTS
  // The score squares the sums shifted right by 7. Each 16-bit value is split
  // into a signed high byte and an unsigned low byte, so that
  // x^2 = high^2 * 2^16 + high * low * 2^9 + low^2.
  logic signed [7:0]  high_i;
  logic signed [7:0]  high_q;
  logic        [7:0]  low_i;
  logic        [7:0]  low_q;
  logic        [14:0] high_square_i;
  logic        [14:0] high_square_q;
  logic signed [15:0] cross_i;
  logic signed [15:0] cross_q;
  logic        [15:0] low_square_i;
  logic        [15:0] low_square_q;
  logic               products_valid;

  assign high_i = sum_i[22:15];
  assign high_q = sum_q[22:15];
  assign low_i = sum_i[14:7];
  assign low_q = sum_q[14:7];

  logic products_clk;

  clock_gate u_products_gate (
    .clk         (clk),
    .enable      (sum_done),
    .test_enable (test_enable),
    .gated_clk   (products_clk)
  );

  always_ff @(posedge products_clk) begin
    high_square_i <= 15'(16'(high_i) * 16'(high_i));
    high_square_q <= 15'(16'(high_q) * 16'(high_q));
    cross_i <= 16'(17'(high_i) * signed'({9'd0, low_i}));
    cross_q <= 16'(17'(high_q) * signed'({9'd0, low_q}));
    low_square_i <= 16'(low_i) * 16'(low_i);
    low_square_q <= 16'(low_q) * 16'(low_q);
  end

  // SCORE
  // The four terms go into one sum, which synthesis builds as a carry-save
  // tree with a single carry chain.
  logic score_clk;

  clock_gate u_score_gate (
    .clk         (clk),
    .enable      (products_valid),
    .test_enable (test_enable),
    .gated_clk   (score_clk)
  );

  always_ff @(posedge score_clk) begin
    score <= 32'({high_square_i, low_square_i}) + 32'({high_square_q, low_square_q})
           + (32'(cross_i) <<< 9) + (32'(cross_q) <<< 9);
  end

  // PIPELINE CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_done <= 1'b0;
      products_valid <= 1'b0;
      score_valid <= 1'b0;
    end else begin
      sum_done <= last_delay[ROTATOR_LATENCY-1];
      products_valid <= sum_done;
      score_valid <= products_valid;
    end
  end

  // BUSY
  // No input stays in the lane longer than LANE_LATENCY cycles, so busy
  // counts down from the last valid input.
  logic [4:0] remaining;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining <= '0;
    end else if (in_valid) begin
      remaining <= 5'(LANE_LATENCY);
    end else if (remaining != '0) begin
      remaining <= remaining - 5'd1;
    end
  end

  assign busy = (remaining != '0);

endmodule
