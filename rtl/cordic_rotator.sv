// Pipelined CORDIC that rotates a sample by minus an angle.
module cordic_rotator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic signed [15:0] in_i,
  input  logic signed [15:0] in_q,
  input  logic        [11:0] in_angle,
  output logic               out_valid,
  output logic signed [17:0] out_i,
  output logic signed [17:0] out_q
);

  localparam int STEPS = 12;
  localparam int ANGLE_WIDTH = 15;           // residual angle, 1/65536 turn

  // ARCTANGENT TABLE
  // The last step needs no arctangent, because its residual angle is not used.
  function automatic int arctangent(input int step);
    case (step)
      0:       return 8192;
      1:       return 4836;
      2:       return 2555;
      3:       return 1297;
      4:       return 651;
      5:       return 326;
      6:       return 163;
      7:       return 81;
      8:       return 41;
      9:       return 20;
      default: return 10;
    endcase
  endfunction

  // RESIDUAL ANGLE FORMAT
  // The angle entering step k stays below 2^(15-k) in magnitude. Its low bits
  // are the same for every input, because each step moves it by a fixed
  // arctangent either way, so only the bits between are registered.
  function automatic int residual_width(input int step);
    return 16 - step;
  endfunction

  function automatic int fixed_bits(input int step);
    int bits;
    int value;
    int zeros;

    bits = 4;                                // the first angle is a multiple of 16
    for (int j = 0; j < step; j++) begin
      value = arctangent(j);
      zeros = 0;
      while (value % 2 == 0) begin
        value = value / 2;
        zeros++;
      end
      if (zeros + 1 < bits)
        bits = zeros + 1;
    end
    return bits;
  endfunction

  function automatic int fixed_value(input int step);
    int sum;

    sum = 0;
    for (int j = 0; j < step; j++)
      sum = sum + arctangent(j);
    return sum % (1 << fixed_bits(step));
  endfunction

  // VALID PIPELINE
  logic [STEPS:0] valid;                     // valid[0] is the quadrant stage

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[STEPS-1:0], in_valid};
    end
  end

  // QUADRANT STAGE
  logic        [11:0] phi;                   // counter-clockwise rotation
  logic signed [17:0] wide_i;
  logic signed [17:0] wide_q;
  logic signed [17:0] x [STEPS+1];
  logic signed [17:0] y [STEPS+1];
  logic        [9:0]  residue;               // phi within its quadrant

  assign phi = 12'd0 - in_angle;
  assign wide_i = 18'(in_i);
  assign wide_q = 18'(in_q);

  always_ff @(posedge clk) begin
    if (in_valid) begin
      case (phi[11:10])
        2'd0: begin
          x[0] <= wide_i;
          y[0] <= wide_q;
        end
        2'd1: begin
          x[0] <= -wide_q;
          y[0] <= wide_i;
        end
        2'd2: begin
          x[0] <= -wide_i;
          y[0] <= -wide_q;
        end
        default: begin
          x[0] <= wide_q;
          y[0] <= -wide_i;
        end
      endcase
      residue <= phi[9:0];
    end
  end

  // ITERATIONS
  logic signed [ANGLE_WIDTH-1:0] angle [STEPS];

  assign angle[0] = {1'b0, residue, 4'b0000};

  for (genvar k = 0; k < STEPS; k++) begin : iteration
    logic signed [17:0] x_shifted;
    logic signed [17:0] y_shifted;

    assign x_shifted = x[k] >>> k;
    assign y_shifted = y[k] >>> k;

    always_ff @(posedge clk) begin
      if (valid[k]) begin
        if (angle[k][ANGLE_WIDTH-1]) begin
          x[k+1] <= x[k] + y_shifted;
          y[k+1] <= y[k] - x_shifted;
        end else begin
          x[k+1] <= x[k] - y_shifted;
          y[k+1] <= y[k] + x_shifted;
        end
      end
    end

    if (k < STEPS - 1) begin : residual
      localparam int WIDTH = residual_width(k + 1);
      localparam int FIXED = fixed_bits(k + 1);
      localparam int KEPT = WIDTH - FIXED;
      localparam logic [FIXED-1:0] LOW = FIXED'(fixed_value(k + 1));

      logic signed [ANGLE_WIDTH-1:0] turned;
      logic signed [KEPT-1:0]        kept;

      assign turned = angle[k][ANGLE_WIDTH-1] ? angle[k] + ANGLE_WIDTH'(arctangent(k))
                                              : angle[k] - ANGLE_WIDTH'(arctangent(k));

      always_ff @(posedge clk) begin
        if (valid[k]) begin
          kept <= KEPT'(turned >>> FIXED);
        end
      end

      assign angle[k+1] = {{(ANGLE_WIDTH - WIDTH){kept[KEPT-1]}}, kept, LOW};
    end
  end

  // OUTPUT
  assign out_valid = valid[STEPS];
  assign out_i = x[STEPS];
  assign out_q = y[STEPS];

endmodule
