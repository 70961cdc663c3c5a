// Candidate slot sequencer and the four copy reads of each candidate.
module sample_fetch #(
  parameter int LANES = 16
) (
  input  logic            clk,               // fetch root gate
  input  logic            rst_n,
  input  logic            test_enable,

  input  logic            list_valid,
  input  logic [3:0]      list_count,
  input  logic [7:0][5:0] list_bins,
  input  logic [15:0]     list_number,
  input  logic            list_set,

  output logic [1:0]      read_men,          // per bank, at the SRAM pins
  output logic [7:0]      read_addr,

  output logic            sample_load,       // read data of one copy enters the sample register
  output logic [1:0]      sample_copy,
  output logic            sample_bank,

  output logic            slot_load,         // the slot starts after the next edge
  output logic [2:0]      slot_candidate,
  output logic [5:0]      slot_bin,
  output logic [15:0]     slot_number,
  output logic            slot_set,
  output logic            slot_last,

  output logic            busy
);

  localparam int SLOT = 512 / LANES;
  localparam int PHASE_BITS = $clog2(SLOT);

  // SEQUENCER
  // Slot c starts its fetch 264 + c*SLOT edges after bin 0, so a phase of p
  // is the cycle after edge 264 + c*SLOT + p.
  logic                  active;
  logic [2:0]            current;
  logic [PHASE_BITS-1:0] phase;
  logic [3:0]            count;
  logic [7:0][5:0]       slot_bins;
  logic                  last;

  assign last = (4'(current) + 4'd1 == count);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      current <= '0;
      phase <= '0;
      count <= '0;
    end else begin
      if (list_valid) begin
        active <= (list_count != 4'd0);
        current <= '0;
        phase <= '0;
        count <= list_count;
      end else if (active) begin
        phase <= phase + PHASE_BITS'(1);
        if (phase == PHASE_BITS'(SLOT - 1)) begin
          current <= current + 3'd1;
          active <= !last;
        end
      end
    end
  end

  // CANDIDATE LIST
  logic list_clk;

  clock_gate u_list_gate (
    .clk         (clk),
    .enable      (list_valid),
    .test_enable (test_enable),
    .gated_clk   (list_clk)
  );

  always_ff @(posedge list_clk) begin
    slot_bins <= list_bins;
    slot_number <= list_number;
    slot_set <= list_set;
  end

  // COPY READS
  logic reading;

  assign reading = active && phase < PHASE_BITS'(4);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_men <= '0;
    end else begin
      read_men <= {reading & slot_number[0], reading & ~slot_number[0]};
    end
  end

  always_ff @(posedge clk) begin
    if (reading) begin
      read_addr <= {phase[1:0], slot_bins[current]};
    end
  end

  // SAMPLE REGISTER LOADS
  // Data of copy k sits in the read registers after edge 267 + k + c*SLOT.
  assign sample_load = active && phase >= PHASE_BITS'(3) && phase <= PHASE_BITS'(6);
  assign sample_copy = 2'(phase - PHASE_BITS'(3));
  assign sample_bank = slot_number[0];

  assign slot_load = active && phase == PHASE_BITS'(6);
  assign slot_candidate = current;
  assign slot_bin = slot_bins[current];
  assign slot_last = last;

  assign busy = active | (|read_men);

endmodule
