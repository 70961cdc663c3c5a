// Input register, gate acceptance and spectrum bank writes.
module capture #(
  parameter int LANES = 16
) (
  input  logic         clk,                  // free-running
  input  logic         capture_clk,          // root gate of capture and candidate search
  input  logic         rst_n,
  input  logic         test_enable,

  input  logic         din_valid,
  input  logic         din_first,
  input  logic [255:0] din_data,

  input  logic         configured,
  input  logic         fence,

  output logic         gate_accept,
  output logic         count_taken,
  output logic         count_dropped,
  output logic         count_short,

  output logic         gate_start,           // registered accept, the cycle after gate_accept
  output logic         gate_short,
  output logic         gate_gap_n,           // low while a dropped din_first awaits the next gate
  output logic [15:0]  gate_number,          // latest accepted gate

  output logic         bin_valid,
  output logic [7:0]   bin_index,
  output logic [255:0] bin_data,

  output logic [1:0]   write_men,            // per bank, at the SRAM pins
  output logic [7:0]   write_addr,
  output logic [255:0] write_data,

  output logic         clock_enable,
  output logic         busy
);

  localparam int GATE_PERIOD = 4096 / LANES;
  localparam int SPACING_BITS = $clog2(GATE_PERIOD) + 1;

  // INPUT REGISTER
  logic in_valid;
  logic in_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_first <= 1'b0;
    end else begin
      in_valid <= din_valid;
      in_first <= din_first;
    end
  end

  // The data register loads on every edge, with no enable, so that it stays
  // a plain port register at the mean clock arrival.
  always_ff @(posedge clk) begin
    bin_data <= din_data;
  end

  // ACCEPTANCE
  logic                    started;          // a gate was accepted since reset
  logic                    capturing;
  logic [7:0]              next_bin;
  logic [SPACING_BITS-1:0] since;            // edges since the last accepted gate, saturating
  logic                    spaced;
  logic                    first_seen;
  logic                    bin_expected;
  logic                    cut;

  assign spaced = since[SPACING_BITS-1];
  assign first_seen = in_valid & in_first;
  assign gate_accept = first_seen & configured & ~fence & spaced;
  assign bin_expected = capturing & in_valid & ~in_first;
  assign cut = capturing & ~(in_valid & ~in_first);

  // The number's clock gate stays open in reset, like the root gates.
  logic number_clk;

  clock_gate u_number_gate (
    .clk         (clk),
    .enable      (gate_accept || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (number_clk)
  );

  always_ff @(posedge number_clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
      gate_number <= '0;
    end else begin
      started <= 1'b1;
      gate_number <= started ? gate_number + 16'd1 : 16'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capturing <= 1'b0;
      next_bin <= '0;
      since <= SPACING_BITS'(GATE_PERIOD);
    end else begin
      if (gate_accept) begin
        since <= SPACING_BITS'(1);
      end else if (!spaced) begin
        since <= since + SPACING_BITS'(1);
      end

      if (gate_accept) begin
        capturing <= 1'b1;
        next_bin <= 8'd1;
      end else if (cut) begin
        capturing <= 1'b0;
      end else if (bin_expected) begin
        capturing <= (next_bin != 8'd255);
        next_bin <= next_bin + 8'd1;
      end
    end
  end

  // EVENTS AND COUNTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_start <= 1'b0;
      gate_short <= 1'b0;
      count_dropped <= 1'b0;
    end else begin
      gate_start <= gate_accept;
      gate_short <= cut;
      count_dropped <= first_seen & ~gate_accept;
    end
  end

  // GAP RECORD
  // The record is kept low-active, so that the core reset marks a gap. It
  // clears on gate_start, the edge on which out_builder samples it, so a
  // drop sampled just before the acceptance still counts for that gate.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_gap_n <= 1'b0;
    end else if (count_dropped) begin
      gate_gap_n <= 1'b0;
    end else if (gate_start) begin
      gate_gap_n <= 1'b1;
    end
  end

  assign count_taken = gate_start;
  assign count_short = gate_short;

  // BANK WRITES
  logic bank;

  assign bin_valid = gate_accept | bin_expected;
  assign bin_index = gate_accept ? 8'd0 : next_bin;
  assign bank = gate_accept ? (started & ~gate_number[0]) : gate_number[0];

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_men <= '0;
    end else begin
      write_men <= {bin_valid & bank, bin_valid & ~bank};
    end
  end

  always_ff @(posedge capture_clk) begin
    if (bin_valid) begin
      write_addr <= bin_index;
      write_data <= bin_data;
    end
  end

  // ROOT GATE
  // Every din_first opens the gate, accepted or not, which keeps the
  // acceptance logic off the enable path. A dropped one costs an idle edge.
  assign clock_enable = first_seen | capturing | (|write_men);
  assign busy = capturing | (|write_men);

endmodule
