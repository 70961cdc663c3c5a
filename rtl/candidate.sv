// Bin power, fold into base bins and the eight strongest candidates of a gate.
module candidate (
  input  logic                  clk,         // capture root gate
  input  logic                  rst_n,
  input  logic                  test_enable,

  input  logic                  bin_valid,
  input  logic [7:0]            bin_index,
  input  logic [255:0]          bin_data,
  input  logic [15:0]           gate_number,
  input  logic                  gate_set,    // valid from the cycle after bin 0
  input  logic [1:0][20:0]      set_threshold,

  output logic                  list_valid,  // pulse, list taken on the following edge
  output logic [3:0]            list_count,
  output logic [6:0]            list_total,  // base bins above threshold, kept or not
  output logic [7:0][5:0]       list_bins,
  output logic [15:0]           list_number,
  output logic                  list_set,

  output logic                  busy
);

  // ABSOLUTE VALUES
  logic             abs_valid;
  logic [7:0]       abs_index;
  logic [7:0][15:0] abs_i;
  logic [7:0][15:0] abs_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abs_valid <= 1'b0;
    end else begin
      abs_valid <= bin_valid;
    end
  end

  for (genvar r = 0; r < 8; r++) begin : receiver_abs
    logic signed [15:0] sample_i;
    logic signed [15:0] sample_q;

    assign sample_i = bin_data[32*r +: 16];
    assign sample_q = bin_data[32*r+16 +: 16];

    // Two's complement negation also maps -32768 onto 32768 as an unsigned value.
    always_ff @(posedge clk) begin
      if (bin_valid) begin
        abs_i[r] <= sample_i[15] ? 16'(-sample_i) : 16'(sample_i);
        abs_q[r] <= sample_q[15] ? 16'(-sample_q) : 16'(sample_q);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (bin_valid) begin
      abs_index <= bin_index;
    end
  end

  // MAGNITUDE
  logic             magnitude_valid;
  logic [7:0]       magnitude_index;
  logic [7:0][15:0] magnitude;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude_valid <= 1'b0;
    end else begin
      magnitude_valid <= abs_valid;
    end
  end

  for (genvar r = 0; r < 8; r++) begin : receiver_magnitude
    logic [15:0] i_major;
    logic [15:0] q_major;

    assign i_major = abs_i[r] + {1'b0, abs_q[r][15:1]};
    assign q_major = abs_q[r] + {1'b0, abs_i[r][15:1]};

    always_ff @(posedge clk) begin
      if (abs_valid) begin
        magnitude[r] <= (abs_i[r] >= abs_q[r]) ? i_major : q_major;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (abs_valid) begin
      magnitude_index <= abs_index;
    end
  end

  // RECEIVER SUM
  logic             pair_valid;
  logic [7:0]       pair_index;
  logic [3:0][16:0] pair_sum;
  logic             power_valid;
  logic [7:0]       power_index;
  logic [18:0]      power;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      power_valid <= 1'b0;
    end else begin
      pair_valid <= magnitude_valid;
      power_valid <= pair_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (magnitude_valid) begin
      pair_index <= magnitude_index;
      for (int k = 0; k < 4; k++) begin
        pair_sum[k] <= 17'(magnitude[2*k]) + 17'(magnitude[2*k+1]);
      end
    end
    if (pair_valid) begin
      power_index <= pair_index;
      power <= 19'(pair_sum[0]) + 19'(pair_sum[1]) + 19'(pair_sum[2]) + 19'(pair_sum[3]);
    end
  end

  // FOLD
  // Bin b and bin b+64 are 64 cycles apart, so the read of a base bin never
  // meets the write of the same base bin.
  logic [63:0][20:0] fold;
  logic              fold_read_valid;
  logic [7:0]        fold_read_index;
  logic [20:0]       fold_partial;
  logic [18:0]       fold_power;
  logic              fold_valid;
  logic [7:0]        fold_index;
  logic [20:0]       fold_sum;
  logic [20:0]       folded;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fold_read_valid <= 1'b0;
      fold_valid <= 1'b0;
    end else begin
      fold_read_valid <= power_valid;
      fold_valid <= fold_read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (power_valid) begin
      fold_read_index <= power_index;
      fold_power <= power;
      fold_partial <= (power_index < 8'd64) ? 21'd0 : fold[power_index[5:0]];
    end
  end

  assign folded = fold_partial + 21'(fold_power);

  always_ff @(posedge clk) begin
    if (fold_read_valid) begin
      fold_index <= fold_read_index;
      fold_sum <= folded;
    end
  end

  // Gate per base bin
  for (genvar b = 0; b < 64; b++) begin : base_bin
    logic fold_enable;
    logic fold_clk;

    assign fold_enable = fold_read_valid && fold_read_index[5:0] == 6'(b) && fold_read_index < 8'd192;

    clock_gate u_fold_gate (
      .clk         (clk),
      .enable      (fold_enable),
      .test_enable (test_enable),
      .gated_clk   (fold_clk)
    );

    always_ff @(posedge fold_clk) begin
      fold[b] <= folded;
    end
  end

  // GATE TAGS
  logic        tag_set;
  logic [15:0] tag_number;

  always_ff @(posedge clk) begin
    if (abs_valid && abs_index == 8'd0) begin
      tag_set <= gate_set;
      tag_number <= gate_number;
    end
    if (fold_read_valid && fold_read_index == 8'd192) begin
      list_set <= tag_set;
      list_number <= tag_number;
    end
  end

  // INSERTION
  logic [7:0][20:0] strength;
  logic [3:0]       count;
  logic [3:0]       count_before;
  logic [6:0]       total;
  logic [6:0]       total_before;
  logic             above;
  logic [7:0]       stronger;
  logic [7:0]       kept;                    // entry stays ahead of the new one
  logic [7:0]       above_kept;              // entry above stays ahead of the new one
  logic             insert;
  logic [7:0][20:0] strength_above;
  logic [7:0][5:0]  bin_above;

  assign count_before = (fold_index == 8'd192) ? 4'd0 : count;
  assign total_before = (fold_index == 8'd192) ? 7'd0 : total;
  assign above = fold_sum > set_threshold[list_set];

  for (genvar j = 0; j < 8; j++) begin : compare
    assign stronger[j] = (4'(j) >= count_before) || (fold_sum > strength[j]);
  end

  // An entry keeps its place while every entry up to it is at least as strong.
  assign kept[0] = ~stronger[0];

  for (genvar j = 1; j < 8; j++) begin : keep_chain
    assign kept[j] = kept[j-1] & ~stronger[j];
  end

  assign above_kept = {kept[6:0], 1'b1};
  assign insert = fold_valid && fold_index >= 8'd192 && above && !kept[7];
  assign strength_above = {strength[6:0], 21'd0};
  assign bin_above = {list_bins[6:0], 6'd0};

  // The list gate opens for the whole compare window, because the exact load
  // condition of an entry ends the 21-bit compare chain. Each entry keeps
  // that condition on its data side.
  logic list_window;
  logic list_clk;

  assign list_window = fold_valid && fold_index >= 8'd192;

  clock_gate u_list_gate (
    .clk         (clk),
    .enable      (list_window),
    .test_enable (test_enable),
    .gated_clk   (list_clk)
  );

  for (genvar j = 0; j < 8; j++) begin : entry
    always_ff @(posedge list_clk) begin
      if (insert && !kept[j]) begin
        strength[j] <= above_kept[j] ? fold_sum : strength_above[j];
        list_bins[j] <= above_kept[j] ? fold_index[5:0] : bin_above[j];
      end
    end
  end

  // LIST HANDOFF
  logic list_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      total <= '0;
      list_done <= 1'b0;
      list_valid <= 1'b0;
    end else begin
      if (fold_valid && fold_index >= 8'd192) begin
        count <= (above && count_before != 4'd8) ? count_before + 4'd1 : count_before;
        total <= total_before + 7'(above);
      end
      list_done <= fold_valid && fold_index == 8'd255;
      list_valid <= list_done;
    end
  end

  assign list_count = count;
  assign list_total = total;
  assign busy = abs_valid | magnitude_valid | pair_valid | power_valid | fold_read_valid | fold_valid | list_done | list_valid;

endmodule
