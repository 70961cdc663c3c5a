// Unit test of score selection: ties, runner-up and the score write stream.
module score_select_tb #(
  parameter int LANES = 16
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int PASSES = 16 / LANES;

  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   job_strobe = 1'b0;
  logic [2:0]             job_candidate = '0;
  logic [5:0]             job_bin = '0;
  logic [15:0]            job_number = '0;
  logic                   job_last = 1'b0;
  logic                   score_valid = 1'b0;
  logic [LANES-1:0][31:0] score = '0;
  logic                   write_valid;
  logic [7:0]             write_addr;
  logic [63:0]            write_data;
  logic                   write_last;
  logic [15:0]            write_number;
  logic [2:0]             write_candidate;
  logic                   result_valid;
  logic [5:0]             result_bin;
  logic [3:0]             result_hypothesis;
  logic [23:0]            result_best;
  logic [23:0]            result_second;
  logic                   busy;

  always #3.125 clk = ~clk;

  score_select #(
    .LANES (LANES)
  ) dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .job_strobe        (job_strobe),
    .job_candidate     (job_candidate),
    .job_bin           (job_bin),
    .job_number        (job_number),
    .job_last          (job_last),
    .score_valid       (score_valid),
    .score             (score),
    .write_valid       (write_valid),
    .write_addr        (write_addr),
    .write_data        (write_data),
    .write_last        (write_last),
    .write_number      (write_number),
    .write_candidate   (write_candidate),
    .result_valid      (result_valid),
    .result_bin        (result_bin),
    .result_hypothesis (result_hypothesis),
    .result_best       (result_best),
    .result_second     (result_second),
    .busy              (busy)
  );

  // CASES
  // Each case gives 16 scores, the best hypothesis, the runner-up and the
  // gate number of the candidate.
  typedef struct {
    logic [31:0] scores [16];
    int          best;
    logic [31:0] second;
    logic [15:0] number;
  } case_t;

  case_t cases [4];
  int    errors = 0;
  int    writes = 0;

  // Gate numbers with bit 15 set and clear, and of both parities.
  initial begin
    cases[0].number = 16'h0007;
    cases[1].number = 16'h8002;
    cases[2].number = 16'h7fff;
    cases[3].number = 16'hfffe;
  end

  initial begin
    for (int h = 0; h < 16; h++) begin
      cases[0].scores[h] = 32'(h * 1000 + 64);
      cases[1].scores[h] = 32'd5000;
      cases[2].scores[h] = 32'((h * 7919) % 4096) << 8;
      cases[3].scores[h] = (h == 3 || h == 12) ? 32'h3fff_ffc0 : 32'(h);
    end
    cases[0].best = 15;
    cases[0].second = 32'(14 * 1000 + 64);
    cases[1].best = 0;
    cases[1].second = 32'd5000;
    cases[2].best = 0;
    cases[2].second = 0;
    for (int h = 0; h < 16; h++) begin
      if (cases[2].scores[h] > cases[2].scores[cases[2].best]) cases[2].best = h;
    end
    for (int h = 0; h < 16; h++) begin
      if (h != cases[2].best && cases[2].scores[h] > cases[2].second) cases[2].second = cases[2].scores[h];
    end
    cases[3].best = 3;
    cases[3].second = 32'h3fff_ffc0;
  end

  // CHECKS
  int current = 0;

  always @(negedge clk) begin
    if (write_valid) begin
      int          h;
      logic [15:0] number;
      h = writes % 16;
      number = cases[current].number;
      if (write_addr != {number[0], 3'(current), 4'(h)} || write_data[31:0] != cases[current].scores[h]
          || write_data[35:32] != 4'(h) || write_data[41:36] != 6'(current + 9)
          || write_data[44:42] != 3'(current) || write_data[63:48] != number
          || write_last != (current == 3 && h == 15)) begin
        $display("FAIL case %0d write %0d: %h at %h", current, h, write_data, write_addr);
        errors++;
      end

      // the tags that the score store reads beside the word
      if (write_candidate != 3'(current) || write_number != number) begin
        $display("FAIL case %0d write %0d: candidate %0d number %h, want %0d and %h", current, h, write_candidate,
                 write_number, current, number);
        errors++;
      end
      writes++;
    end
    if (result_valid) begin
      if (result_hypothesis != 4'(cases[current].best) || result_best != cases[current].scores[cases[current].best][29:6]
          || result_second != cases[current].second[29:6] || result_bin != 6'(current + 9)) begin
        $display("FAIL case %0d result: h %0d best %h second %h", current, result_hypothesis, result_best,
                 result_second);
        errors++;
      end
      current++;
    end
  end

  // STIMULUS
  // The strobe comes mid-broadcast and the scores some cycles later, as from
  // the lanes. The wait alternates between an even and an odd number of
  // cycles, so that a tag register that changes while it waits shows.
  initial begin
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    for (int c = 0; c < 4; c++) begin
      repeat (4) @(posedge clk);
      #1;
      job_strobe = 1'b1;
      job_candidate = 3'(c);
      job_bin = 6'(c + 9);
      job_number = cases[c].number;
      job_last = (c == 3);
      @(posedge clk);
      #1;
      job_strobe = 1'b0;
      job_bin = '0;
      for (int p = 0; p < PASSES; p++) begin
        repeat (p == 0 ? 18 + c % 2 : 31) @(posedge clk);
        #1;
        score_valid = 1'b1;
        for (int l = 0; l < LANES; l++) begin
          score[l] = cases[c].scores[p * LANES + l];
        end
        @(posedge clk);
        #1;
        score_valid = 1'b0;
      end
      repeat (24) @(posedge clk);
    end
    repeat (10) @(posedge clk);
    if (current != 4 || writes != 64) begin
      $display("FAIL %0d results, %0d writes", current, writes);
      errors++;
    end
    if (errors != 0) begin
      $display("FAIL score_select lanes %0d, %0d errors", LANES, errors);
      $fatal(1, "score_select_tb failed");
    end
    $display("PASS score_select lanes %0d", LANES);
    $finish;
  end

endmodule
