// Double-buffered 32-channel sample register and its broadcast to the lanes.
module sample_reg #(
  parameter int LANES = 16
) (
  input  logic                  clk,         // fetch root gate
  input  logic                  rst_n,
  input  logic                  test_enable,

  input  logic [7:0][31:0]      ping_dout,
  input  logic [7:0][31:0]      pong_dout,
  input  logic                  sample_load,
  input  logic [1:0]            sample_copy,
  input  logic                  sample_bank,

  input  logic                  slot_load,
  input  logic [2:0]            slot_candidate,
  input  logic [5:0]            slot_bin,
  input  logic [15:0]           slot_number,
  input  logic                  slot_set,
  input  logic                  slot_last,

  output logic                  bc_valid,
  output logic                  bc_first,
  output logic                  bc_last,
  output logic                  bc_pass,
  output logic [4:0]            bc_index,
  output logic signed [15:0]    bc_i,
  output logic signed [15:0]    bc_q,

  output logic [2:0]            job_candidate,   // the broadcast candidate, changes with its first sample
  output logic [5:0]            job_bin,
  output logic [15:0]           job_number,
  output logic                  job_set,
  output logic                  job_last,

  input  logic                  word_half,
  input  logic [3:0]            word_index,      // {copy, receiver pair}
  output logic [63:0]           word_data,

  output logic                  lane_window,
  output logic                  busy
);

  localparam int SLOT = 512 / LANES;
  localparam int STEP_BITS = $clog2(SLOT);

  // HALVES
  // The half of candidate c is c mod 2, and every gate has eight slots, so
  // consecutive slots always use different halves.
  logic [1:0][3:0][7:0][31:0] samples;
  logic                       load_half;
  logic [1:0][3:0]            samples_enable;
  logic [1:0][3:0]            samples_clk;

  assign load_half = slot_candidate[0];

  // Gate per half and copy
  for (genvar h = 0; h < 2; h++) begin : samples_half
    for (genvar c = 0; c < 4; c++) begin : samples_copy
      assign samples_enable[h][c] = sample_load && load_half == 1'(h) && sample_copy == 2'(c);

      clock_gate u_samples_gate (
        .clk         (clk),
        .enable      (samples_enable[h][c]),
        .test_enable (test_enable),
        .gated_clk   (samples_clk[h][c])
      );

      always_ff @(posedge samples_clk[h][c]) begin
        samples[h][c] <= sample_bank ? pong_dout : ping_dout;
      end
    end
  end

  // BROADCAST
  logic                 running;
  logic                 half;
  logic [STEP_BITS-1:0] step;
  logic [31:0]          sample;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      step <= '0;
      bc_valid <= 1'b0;
    end else begin
      if (slot_load) begin
        running <= 1'b1;
        step <= '0;
      end else if (running) begin
        step <= step + STEP_BITS'(1);
        running <= (step != STEP_BITS'(SLOT - 1));
      end
      bc_valid <= running;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_load) begin
      half <= slot_candidate[0];
    end
  end

  assign sample = samples[half][step[4:3]][step[2:0]];

  always_ff @(posedge clk) begin
    if (running) begin
      bc_first <= (step[4:0] == 5'd0);
      bc_last <= (step[4:0] == 5'd31);
      bc_pass <= (STEP_BITS > 5) ? step[STEP_BITS-1] : 1'b0;
      bc_index <= step[4:0];
      bc_i <= sample[15:0];
      bc_q <= sample[31:16];
    end
  end

  // JOB TAGS
  logic job_enable;
  logic job_clk;

  assign job_enable = running && step == '0;

  clock_gate u_job_gate (
    .clk         (clk),
    .enable      (job_enable),
    .test_enable (test_enable),
    .gated_clk   (job_clk)
  );

  always_ff @(posedge job_clk) begin
    job_candidate <= slot_candidate;
    job_bin <= slot_bin;
    job_number <= slot_number;
    job_set <= slot_set;
    job_last <= slot_last;
  end

  // OUTPUT BUFFER WORDS
  assign word_data = {samples[word_half][word_index[3:2]][{word_index[1:0], 1'b1}],
                      samples[word_half][word_index[3:2]][{word_index[1:0], 1'b0}]};

  // LANE WINDOW
  // The lanes see each sample two cycles after the broadcast and take it one
  // cycle later, so the window stays open four cycles after the last sample,
  // and each lane's own busy keeps its gate open from there.
  logic [2:0] drain;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain <= '0;
    end else if (bc_valid) begin
      drain <= 3'd4;
    end else if (drain != 3'd0) begin
      drain <= drain - 3'd1;
    end
  end

  assign lane_window = running | bc_valid | (drain != 3'd0);
  assign busy = lane_window;

endmodule
