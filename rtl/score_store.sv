// Score pair writes, the freeze of one half and the host readback.
module score_store (
  input  logic        clk,                   // free-running
  input  logic        score_clk,             // score root gate
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        restart,

  input  logic        write_valid,
  input  logic [7:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic        write_last,
  input  logic [15:0] write_number,
  input  logic [2:0]  write_candidate,

  input  logic        gate_start,
  input  logic        gate_short,
  input  logic [15:0] gate_number,
  input  logic        header_due,            // gate header on the next edge
  input  logic [15:0] header_number,
  input  logic [3:0]  header_count,
  input  logic        header_error,

  input  logic        freeze_request,
  output logic        freeze_done,
  output logic        freeze_half,
  output logic [3:0]  freeze_count,
  output logic [15:0] freeze_gate,

  input  logic        score_read_request,
  input  logic [7:0]  score_read_address,
  output logic        score_read_ack,
  output logic [63:0] score_read_data,
  input  logic [1:0][31:0] score_dout,       // read registers of the score pair

  output logic        men,                   // at the SRAM pins of the pair
  output logic        wen,
  output logic [7:0]  addr,
  output logic [63:0] din,

  output logic        clock_enable,
  output logic        busy
);

  // FREEZE
  // The target is the first complete gate accepted after the request rises.
  // A target that is cut short gives way to the next gate.
  logic request_seen;
  logic armed;
  logic targeted;
  logic target_now;
  logic target_clk;

  assign target_now = freeze_request && !restart && armed && !targeted && gate_start;

  // The target number's clock gate stays open in reset, like the root gates.
  clock_gate u_target_gate (
    .clk         (clk),
    .enable      (target_now || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (target_clk)
  );

  always_ff @(posedge target_clk or negedge rst_n) begin
    if (!rst_n) begin
      freeze_gate <= '0;
    end else begin
      freeze_gate <= gate_number;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen <= 1'b0;
      armed <= 1'b0;
      targeted <= 1'b0;
      freeze_done <= 1'b0;
      freeze_count <= '0;
    end else begin
      request_seen <= freeze_request;
      if (!freeze_request || restart) begin
        armed <= 1'b0;
        targeted <= 1'b0;
        freeze_done <= 1'b0;
      end else begin
        if (!request_seen) begin
          armed <= 1'b1;
        end
        if (armed && !targeted && gate_start) begin
          targeted <= 1'b1;
        end
        if (targeted && !freeze_done && gate_short && gate_number == freeze_gate) begin
          targeted <= 1'b0;
        end
        if (targeted && !freeze_done && write_valid && write_last && write_number == freeze_gate) begin
          freeze_done <= 1'b1;
          freeze_count <= 4'(write_candidate) + 4'd1;
        end
        if (targeted && !freeze_done && header_due && header_number == freeze_gate
            && header_count == 4'd0 && !header_error) begin
          freeze_done <= 1'b1;
          freeze_count <= 4'd0;
        end
      end
    end
  end

  assign freeze_half = freeze_gate[0];

  // PIN REGISTERS
  // Score writes go first, and a readback waits for a cycle without one.
  logic write_allowed;
  logic read_served;
  logic read_start;
  logic [1:0] read_stage;

  assign write_allowed = write_valid && !(freeze_done && write_addr[7] == freeze_half);
  assign read_start = score_read_request && !read_served && read_stage == 2'd0 && !write_allowed;

  always_ff @(posedge score_clk or negedge rst_n) begin
    if (!rst_n) begin
      men <= 1'b0;
    end else begin
      men <= write_allowed | read_start;
    end
  end

  always_ff @(posedge score_clk) begin
    if (write_allowed) begin
      wen <= 1'b1;
      addr <= write_addr;
    end else if (read_start) begin
      wen <= 1'b0;
      addr <= score_read_address;
    end
  end

  logic din_clk;

  clock_gate u_din_gate (
    .clk         (score_clk),
    .enable      (write_allowed),
    .test_enable (test_enable),
    .gated_clk   (din_clk)
  );

  always_ff @(posedge din_clk) begin
    din <= write_data;
  end

  // READBACK
  // The word sits in the read registers two edges after the read address.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_served <= 1'b0;
      read_stage <= '0;
      score_read_ack <= 1'b0;
    end else begin
      if (read_start) begin
        read_stage <= 2'd1;
      end else if (read_stage != 2'd0) begin
        read_stage <= read_stage + 2'd1;
      end
      score_read_ack <= (read_stage == 2'd2);
      if (read_stage == 2'd2) begin
        read_served <= 1'b1;
      end else if (!score_read_request) begin
        read_served <= 1'b0;
      end
    end
  end

  assign score_read_data = {score_dout[1], score_dout[0]};

  // ROOT GATE
  assign clock_enable = write_allowed | read_start | men;
  assign busy = men | (read_stage != 2'd0);

endmodule
