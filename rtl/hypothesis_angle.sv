// Compensation angle of one virtual channel under one hypothesis.
module hypothesis_angle (
  input  logic [11:0] cal,
  input  logic [11:0] stagger,
  input  logic [5:0]  base_bin,
  input  logic [3:0]  hypothesis,
  input  logic [1:0]  transmitter,
  output logic [11:0] angle
);

  // UNFOLDED BIN
  // u = b + 64 fold, with fold = a + 4(v - 2) taken modulo 64 since only
  // s*u modulo 4096 is needed.
  logic [1:0]  assignment;
  logic [1:0]  velocity;
  logic [5:0]  fold;
  logic [11:0] step;                         // stagger step, zero on the first front end

  assign assignment = hypothesis[3:2];
  assign velocity = hypothesis[1:0];
  assign fold = {4'(velocity) - 4'd2, assignment};
  assign step = (transmitter >= 2'd2) ? stagger : 12'd0;

  // ANGLE
  // One sum, so that synthesis can build a single carry-save tree.
  assign angle = cal + step * {6'd0, base_bin} + {step[5:0] * fold, 6'd0};

endmodule
