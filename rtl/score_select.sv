// Best and runner-up hypothesis of each candidate, and its score writes.
module score_select #(
  parameter int LANES = 16
) (
  input  logic                  clk,         // score root gate
  input  logic                  rst_n,

  input  logic                  job_strobe,  // broadcast of the candidate is under way
  input  logic [2:0]            job_candidate,
  input  logic [5:0]            job_bin,
  input  logic [15:0]           job_number,
  input  logic                  job_last,

  input  logic                  score_valid,
  input  logic [LANES-1:0][31:0] score,

  output logic                  write_valid,
  output logic [7:0]            write_addr,
  output logic [63:0]           write_data,
  output logic                  write_last,  // last score write of the gate
  output logic [15:0]           write_number,
  output logic [2:0]            write_candidate,

  output logic                  result_valid,
  output logic [5:0]            result_bin,
  output logic [3:0]            result_hypothesis,
  output logic [23:0]           result_best,     // score bits [29:6]
  output logic [23:0]           result_second,

  output logic                  busy
);

  localparam int LANE_BITS = $clog2(LANES);
  localparam int PASSES = 16 / LANES;

  // CANDIDATE
  // The lanes report a candidate after the next one has started its
  // broadcast, so its tags wait here from mid-broadcast until its scores come.
  logic        waiting;
  logic [2:0]  wait_candidate;
  logic [5:0]  wait_bin;
  logic [15:0] wait_number;
  logic        wait_last;
  logic [2:0]  candidate;
  logic [5:0]  bin;
  logic [15:0] number;
  logic        last;
  logic        first_pass;

  always_ff @(posedge clk) begin
    if (job_strobe) begin
      wait_candidate <= job_candidate;
      wait_bin <= job_bin;
      wait_number <= job_number;
      wait_last <= job_last;
    end
    if (score_valid && first_pass) begin
      candidate <= wait_candidate;
      bin <= wait_bin;
      number <= wait_number;
      last <= wait_last;
    end
  end

  // SERIAL READOUT
  logic                 reading;
  logic [LANE_BITS-1:0] lane;
  logic [3:0]           base;                // hypothesis of lane 0 in this pass

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      first_pass <= 1'b1;
      reading <= 1'b0;
      lane <= '0;
      base <= '0;
    end else begin
      if (job_strobe) begin
        waiting <= 1'b1;
      end else if (score_valid && first_pass) begin
        waiting <= 1'b0;
      end

      if (score_valid) begin
        first_pass <= (PASSES == 1) ? 1'b1 : !first_pass;
        base <= first_pass ? 4'd0 : 4'(LANES);
        reading <= 1'b1;
        lane <= '0;
      end else if (reading) begin
        lane <= lane + LANE_BITS'(1);
        reading <= (lane != LANE_BITS'(LANES - 1));
      end
    end
  end

  // SCORE WRITES
  logic [3:0] hypothesis;

  assign hypothesis = base + 4'(lane);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= reading;
    end
  end

  always_ff @(posedge clk) begin
    if (reading) begin
      write_addr <= {number[0], candidate, hypothesis};
      write_data <= {number, 3'b000, candidate, bin, hypothesis, score[lane]};
      write_last <= last && hypothesis == 4'd15;
      write_number <= number;
      write_candidate <= candidate;
    end
  end

  // BEST AND RUNNER-UP
  // Hypotheses arrive in ascending order, so a strict compare keeps the lower
  // one on equal scores.
  logic [31:0] write_score;
  logic [3:0]  write_hypothesis;

  assign write_score = write_data[31:0];
  assign write_hypothesis = write_data[35:32];

  logic [31:0] best;
  logic [31:0] second;

  always_ff @(posedge clk) begin
    if (write_valid) begin
      if (write_hypothesis == 4'd0) begin
        best <= write_score;
        result_hypothesis <= 4'd0;
        second <= '0;
      end else if (write_score > best) begin
        best <= write_score;
        result_hypothesis <= write_hypothesis;
        second <= best;
      end else if (write_score > second) begin
        second <= write_score;
      end
    end
    if (write_valid && write_hypothesis == 4'd15) begin
      result_bin <= write_data[41:36];
    end
  end

  // Scores stay below 2^30, so the headers carry bits 29 to 6.
  assign result_best = best[29:6];
  assign result_second = second[29:6];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= write_valid && write_hypothesis == 4'd15;
    end
  end

  assign busy = waiting | reading | write_valid | result_valid;

endmodule
