// Hypothesis angle of every lane for each broadcast sample.
module phase_gen #(
  parameter int LANES = 16
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   bc_valid,
  input  logic                   bc_first,
  input  logic                   bc_last,
  input  logic                   bc_pass,
  input  logic [4:0]             bc_index,
  input  logic signed [15:0]     bc_i,
  input  logic signed [15:0]     bc_q,
  input  logic [5:0]             base_bin,
  input  logic [11:0]            stagger,
  input  logic [31:0][11:0]      cal,
  output logic                   lane_valid,
  output logic                   lane_first,
  output logic                   lane_last,
  output logic signed [15:0]     lane_i,
  output logic signed [15:0]     lane_q,
  output logic [LANES-1:0][11:0] lane_angle
);

  // CANDIDATE TERMS
  // The stagger term of hypothesis h is s*u = s*b + 64 s*fold(h) modulo 4096,
  // with fold(h) = a + 4(v - 2). Base bin and stagger are taken with the first
  // sample of each pass, so they need to be valid only on that cycle.
  logic [11:0] bin_product;                  // s*b modulo 4096
  logic [5:0]  stagger_low;                  // s modulo 64

  always_ff @(posedge clk) begin
    if (bc_valid && bc_first) begin
      bin_product <= stagger * {6'd0, base_bin};
      stagger_low <= stagger[5:0];
    end
  end

  // CALIBRATION LOOKUP
  logic [1:0]         copy;
  logic [2:0]         receiver;
  logic               sample_valid;
  logic               sample_first;
  logic               sample_last;
  logic               sample_pass;
  logic signed [15:0] sample_i;
  logic signed [15:0] sample_q;
  logic [3:0][11:0]   cal_pick;              // calibration angle under each assignment
  logic [3:0]         far_end;               // transmitter on the second front end

  assign copy = bc_index[4:3];
  assign receiver = bc_index[2:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_first <= 1'b0;
      sample_last <= 1'b0;
    end else begin
      sample_valid <= bc_valid;
      sample_first <= bc_valid && bc_first;
      sample_last <= bc_valid && bc_last;
    end
  end

  always_ff @(posedge clk) begin
    if (bc_valid) begin
      sample_pass <= bc_pass;
      sample_i <= bc_i;
      sample_q <= bc_q;
      for (int a = 0; a < 4; a++) begin
        cal_pick[a] <= cal[{copy - 2'(a), receiver}];
        far_end[a] <= (copy - 2'(a) >= 2'd2);
      end
    end
  end

  // LANE ANGLES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
      lane_first <= 1'b0;
      lane_last <= 1'b0;
    end else begin
      lane_valid <= sample_valid;
      lane_first <= sample_first;
      lane_last <= sample_last;
    end
  end

  always_ff @(posedge clk) begin
    if (sample_valid) begin
      lane_i <= sample_i;
      lane_q <= sample_q;
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : lane
    logic [3:0]  hypothesis;
    logic [1:0]  assignment;
    logic [5:0]  fold;
    logic [11:0] term;                       // s*u modulo 4096

    assign hypothesis = 4'(l) + (sample_pass ? 4'(LANES) : 4'd0);
    assign assignment = hypothesis[3:2];
    assign fold = {4'(hypothesis[1:0]) - 4'd2, assignment};
    assign term = bin_product + {stagger_low * fold, 6'd0};

    always_ff @(posedge clk) begin
      if (sample_valid) begin
        lane_angle[l] <= cal_pick[assignment] + (far_end[assignment] ? term : 12'd0);
      end
    end
  end

endmodule
