// Output buffer, compensation of the best hypothesis and the output stream.
module out_builder #(
  parameter int LANES = 16
) (
  input  logic                   clk,        // free-running
  input  logic                   out_clk,    // output path root gate
  input  logic                   rst_n,
  input  logic                   test_enable,

  input  logic                   gate_start,
  input  logic                   gate_short,
  input  logic [15:0]            gate_number,
  input  logic                   gate_set,
  input  logic                   gate_gap_n,

  input  logic                   list_valid,
  input  logic [3:0]             list_count,
  input  logic [6:0]             list_total,
  input  logic                   list_parity,

  input  logic                   slot_load,
  input  logic [2:0]             slot_candidate,
  input  logic                   slot_parity,
  output logic                   word_half,
  output logic [3:0]             word_index,
  input  logic [63:0]            word_data,

  input  logic                   result_valid,
  input  logic [5:0]             result_bin,
  input  logic [3:0]             result_hypothesis,
  input  logic [23:0]            result_best,     // score bits [29:6]
  input  logic [23:0]            result_second,

  input  logic [1:0][11:0]       set_stagger,
  input  logic [1:0][31:0][11:0] set_cal,

  output logic                   men,        // at the SRAM pins of the output pair
  output logic                   wen,
  output logic [7:0]             addr,
  output logic [63:0]            din,
  input  logic [1:0][31:0]       buffer_dout,

  output logic                   header_due,
  output logic [15:0]            header_number,
  output logic [3:0]             header_count,
  output logic                   header_error,

  output logic                   dout_valid,
  output logic                   dout_first,
  output logic [63:0]            dout_data,

  output logic                   clock_enable,
  output logic                   busy
);

  localparam int SLOT = 512 / LANES;
  localparam int SLOT_BITS = $clog2(SLOT);
  localparam int STREAM_BITS = SLOT_BITS + 3;
  localparam int HANDOFF = 286 + 2 * SLOT;   // edge of the gate at which the stream timer starts
  localparam int TIME_BITS = $clog2(HANDOFF + 1);
  localparam int GATE_HEADER = 17;           // stream time before the gate header edge
  localparam int CANDIDATE_HEADER = 18;      // stream time within a slot before the candidate header edge
  localparam int STREAM_END = 7 * SLOT + CANDIDATE_HEADER;

  // GATE CONTEXTS
  // One context per gate parity holds a gate from acceptance until its stream
  // starts. The timer reads the edge number after bin 0.
  logic [1:0]                 gate_active;
  logic [1:0][TIME_BITS-1:0]  gate_time;
  logic [1:0][15:0]           gate_numbers;
  logic [1:0]                 gate_sets;
  logic [1:0]                 gate_gaps_n;
  logic [1:0]                 gate_shorts;
  logic [1:0][3:0]            gate_counts;
  logic [1:0][6:0]            gate_totals;
  logic                       handoff;
  logic                       handoff_parity;

  assign handoff = (gate_active[0] && gate_time[0] == TIME_BITS'(HANDOFF - 1))
                || (gate_active[1] && gate_time[1] == TIME_BITS'(HANDOFF - 1));
  assign handoff_parity = gate_active[1] && gate_time[1] == TIME_BITS'(HANDOFF - 1);

  for (genvar p = 0; p < 2; p++) begin : gate_context
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        gate_active[p] <= 1'b0;
        gate_time[p] <= '0;
      end else begin
        if (gate_start && gate_number[0] == 1'(p)) begin
          gate_active[p] <= 1'b1;
          gate_time[p] <= TIME_BITS'(2);
        end else if (gate_active[p]) begin
          gate_time[p] <= gate_time[p] + TIME_BITS'(1);
          if (gate_time[p] == TIME_BITS'(HANDOFF - 1)) begin
            gate_active[p] <= 1'b0;
          end
        end
      end
    end

    logic context_start;
    logic number_clk;

    assign context_start = gate_start && gate_number[0] == 1'(p);

    clock_gate u_number_gate (
      .clk         (clk),
      .enable      (context_start),
      .test_enable (test_enable),
      .gated_clk   (number_clk)
    );

    always_ff @(posedge number_clk) begin
      gate_numbers[p] <= gate_number;
      gate_sets[p] <= gate_set;
      gate_gaps_n[p] <= gate_gap_n;
    end

    always_ff @(posedge clk) begin
      if (context_start) begin
        gate_shorts[p] <= 1'b0;
        gate_counts[p] <= '0;
        gate_totals[p] <= '0;
      end else begin
        if (gate_short && gate_number[0] == 1'(p)) begin
          gate_shorts[p] <= 1'b1;
        end
        if (list_valid && list_parity == 1'(p)) begin
          gate_counts[p] <= list_count;
          gate_totals[p] <= list_total;
        end
      end
    end
  end

  // STREAM TIMER
  // Stream time s is the cycle after edge HANDOFF + s of the gate. Reads of
  // candidate c run at s = c*SLOT + j, its header at s = c*SLOT + 18.
  logic                   streaming;
  logic [STREAM_BITS-1:0] stream_time;
  logic [15:0]            stream_number;
  logic                   stream_set;
  logic                   stream_gap_n;
  logic                   stream_short;
  logic [3:0]             stream_count;
  logic [6:0]             stream_total;
  logic [2:0]             stream_slot;
  logic [SLOT_BITS-1:0]   slot_time;

  assign stream_slot = stream_time[STREAM_BITS-1:SLOT_BITS];
  assign slot_time = stream_time[SLOT_BITS-1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      streaming <= 1'b0;
      stream_time <= '0;
    end else begin
      if (handoff) begin
        streaming <= 1'b1;
        stream_time <= '0;
      end else if (streaming) begin
        stream_time <= stream_time + STREAM_BITS'(1);
        streaming <= (stream_time != STREAM_BITS'(STREAM_END));
      end
    end
  end

  logic stream_clk;

  clock_gate u_stream_gate (
    .clk         (clk),
    .enable      (handoff),
    .test_enable (test_enable),
    .gated_clk   (stream_clk)
  );

  always_ff @(posedge stream_clk) begin
    stream_number <= gate_numbers[handoff_parity];
    stream_set <= gate_sets[handoff_parity];
    stream_gap_n <= gate_gaps_n[handoff_parity];
    stream_short <= gate_shorts[handoff_parity];
    stream_count <= gate_shorts[handoff_parity] ? 4'd0 : gate_counts[handoff_parity];
    stream_total <= gate_shorts[handoff_parity] ? 7'd0 : gate_totals[handoff_parity];
  end

  // RESULT QUEUE
  // The queue sits on the gated clock, which every push and take opens.
  typedef struct packed {
    logic [5:0]  bin;
    logic [3:0]  hypothesis;
    logic [23:0] best;
    logic [23:0] second;
  } result_t;

  result_t [1:0] queue;
  logic          queue_write;
  logic          queue_read;
  logic [1:0]    queue_fill;
  logic          take;
  result_t       current;

  assign take = (handoff && gate_counts[handoff_parity] != 4'd0 && !gate_shorts[handoff_parity])
             || (streaming && slot_time == SLOT_BITS'(SLOT - 1) && 4'(stream_slot) + 4'd1 < stream_count);

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= 1'b0;
      queue_read <= 1'b0;
      queue_fill <= '0;
    end else begin
      if (result_valid) begin
        queue_write <= !queue_write;
      end
      if (take) begin
        queue_read <= !queue_read;
      end
      queue_fill <= queue_fill + 2'(result_valid) - 2'(take);
    end
  end

  for (genvar k = 0; k < 2; k++) begin : queue_entry
    logic queue_enable;
    logic queue_clk;

    assign queue_enable = result_valid && queue_write == 1'(k);

    clock_gate u_queue_gate (
      .clk         (out_clk),
      .enable      (queue_enable),
      .test_enable (test_enable),
      .gated_clk   (queue_clk)
    );

    always_ff @(posedge queue_clk) begin
      queue[k] <= '{bin: result_bin, hypothesis: result_hypothesis, best: result_best, second: result_second};
    end
  end

  logic current_clk;

  clock_gate u_current_gate (
    .clk         (out_clk),
    .enable      (take),
    .test_enable (test_enable),
    .gated_clk   (current_clk)
  );

  always_ff @(posedge current_clk) begin
    current <= queue[queue_read];
  end

  result_in_time: assert property (@(posedge out_clk) disable iff (!rst_n) take |-> queue_fill != 2'd0);

  // BUFFER READS
  logic       read_now;
  logic [1:0] read_transmitter;
  logic [1:0] read_pair;
  logic [1:0] read_copy;

  assign read_now = streaming && slot_time < SLOT_BITS'(16) && 4'(stream_slot) < stream_count;
  assign read_transmitter = slot_time[3:2];
  assign read_pair = slot_time[1:0];
  assign read_copy = read_transmitter + current.hypothesis[3:2];

  // BUFFER WRITES
  // Writes of a candidate fill the cycles of its slot that carry no read,
  // copy 0 first, because copy 3 lands in the sample register only one edge
  // before the slot.
  logic       writing;
  logic [3:0] write_word;
  logic       write_half;
  logic [3:0] write_base;                    // {gate parity, candidate}
  logic       write_go;
  logic       write_now;
  logic [3:0] word_now;
  logic [3:0] base_now;

  assign write_go = slot_load | writing;
  assign write_now = write_go & ~read_now;
  assign word_now = slot_load ? 4'd0 : write_word;
  assign base_now = slot_load ? {slot_parity, slot_candidate} : write_base;
  assign word_half = slot_load ? slot_candidate[0] : write_half;
  assign word_index = word_now;

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      writing <= 1'b0;
      write_word <= '0;
    end else begin
      if (write_now) begin
        writing <= (word_now != 4'd15);
        write_word <= word_now + 4'd1;
      end else if (slot_load) begin
        writing <= 1'b1;
        write_word <= '0;
      end
    end
  end

  always_ff @(posedge out_clk) begin
    if (slot_load) begin
      write_half <= slot_candidate[0];
      write_base <= {slot_parity, slot_candidate};
    end
  end

  writes_in_slot: assert property (@(posedge out_clk) disable iff (!rst_n) slot_load |-> !writing);

  // PIN REGISTERS
  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      men <= 1'b0;
    end else begin
      men <= read_now | write_now;
    end
  end

  always_ff @(posedge out_clk) begin
    if (read_now) begin
      wen <= 1'b0;
      addr <= {stream_number[0], stream_slot, read_copy, read_pair};
    end else if (write_now) begin
      wen <= 1'b1;
      addr <= {base_now, word_now};
    end
  end

  logic din_clk;

  clock_gate u_din_gate (
    .clk         (out_clk),
    .enable      (write_now),
    .test_enable (test_enable),
    .gated_clk   (din_clk)
  );

  always_ff @(posedge din_clk) begin
    din <= word_data;
  end

  // ANGLES
  logic        read_valid;
  logic [1:0]  read_transmitter_q;
  logic [1:0]  read_pair_q;
  logic        angle_in_valid;
  logic [1:0]  angle_transmitter;
  logic [11:0] angle_cal_even;
  logic [11:0] angle_cal_odd;
  logic [11:0] angle_stagger;
  logic [5:0]  angle_bin;
  logic [3:0]  angle_hypothesis;
  logic [11:0] angle_even;
  logic [11:0] angle_odd;
  logic        rotate_valid;
  logic [11:0] rotate_angle_even;
  logic [11:0] rotate_angle_odd;

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      angle_in_valid <= 1'b0;
      rotate_valid <= 1'b0;
    end else begin
      read_valid <= read_now;
      angle_in_valid <= read_valid;
      rotate_valid <= angle_in_valid;
    end
  end

  always_ff @(posedge out_clk) begin
    if (read_now) begin
      read_transmitter_q <= read_transmitter;
      read_pair_q <= read_pair;
    end
    if (read_valid) begin
      angle_transmitter <= read_transmitter_q;
      angle_cal_even <= set_cal[stream_set][{read_transmitter_q, read_pair_q, 1'b0}];
      angle_cal_odd <= set_cal[stream_set][{read_transmitter_q, read_pair_q, 1'b1}];
      angle_stagger <= set_stagger[stream_set];
      angle_bin <= current.bin;
      angle_hypothesis <= current.hypothesis;
    end
    if (angle_in_valid) begin
      rotate_angle_even <= angle_even;
      rotate_angle_odd <= angle_odd;
    end
  end

  hypothesis_angle u_angle_even (
    .cal         (angle_cal_even),
    .stagger     (angle_stagger),
    .base_bin    (angle_bin),
    .hypothesis  (angle_hypothesis),
    .transmitter (angle_transmitter),
    .angle       (angle_even)
  );

  hypothesis_angle u_angle_odd (
    .cal         (angle_cal_odd),
    .stagger     (angle_stagger),
    .base_bin    (angle_bin),
    .hypothesis  (angle_hypothesis),
    .transmitter (angle_transmitter),
    .angle       (angle_odd)
  );

  // COMPENSATION
  logic               rotated_valid;
  logic               rotated_valid_odd;
  logic signed [17:0] rotated_i_even;
  logic signed [17:0] rotated_q_even;
  logic signed [17:0] rotated_i_odd;
  logic signed [17:0] rotated_q_odd;
  logic [12:0]        rotating;              // samples inside the rotators

  cordic_rotator u_rotator_even (
    .clk       (out_clk),
    .rst_n     (rst_n),
    .in_valid  (rotate_valid),
    .in_i      (buffer_dout[0][15:0]),
    .in_q      (buffer_dout[0][31:16]),
    .in_angle  (rotate_angle_even),
    .out_valid (rotated_valid),
    .out_i     (rotated_i_even),
    .out_q     (rotated_q_even)
  );

  cordic_rotator u_rotator_odd (
    .clk       (out_clk),
    .rst_n     (rst_n),
    .in_valid  (rotate_valid),
    .in_i      (buffer_dout[1][15:0]),
    .in_q      (buffer_dout[1][31:16]),
    .in_angle  (rotate_angle_odd),
    .out_valid (rotated_valid_odd),
    .out_i     (rotated_i_odd),
    .out_q     (rotated_q_odd)
  );

  rotators_in_step: assert property (@(posedge out_clk) disable iff (!rst_n) rotated_valid_odd == rotated_valid);

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      rotating <= '0;
    end else begin
      rotating <= {rotating[11:0], rotate_valid};
    end
  end

  function automatic logic [15:0] saturate(input logic signed [17:0] component);
    logic signed [16:0] halved;
    halved = 17'(component >>> 1);
    if (halved > 17'sd32767) begin
      return 16'h7fff;
    end else if (halved < -17'sd32768) begin
      return 16'h8000;
    end
    return halved[15:0];
  endfunction

  // The word waits two cycles, because the read schedule leaves two spare
  // cycles before its output edge.
  logic        vector_valid;
  logic [63:0] vector_word;
  logic        delay_valid;
  logic [63:0] delay_word;
  logic        ready_valid;
  logic [63:0] ready_word;

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      vector_valid <= 1'b0;
      delay_valid <= 1'b0;
      ready_valid <= 1'b0;
    end else begin
      vector_valid <= rotated_valid;
      delay_valid <= vector_valid;
      ready_valid <= delay_valid;
    end
  end

  logic vector_clk;
  logic delay_clk;
  logic ready_clk;

  clock_gate u_vector_gate (
    .clk         (out_clk),
    .enable      (rotated_valid),
    .test_enable (test_enable),
    .gated_clk   (vector_clk)
  );

  clock_gate u_delay_gate (
    .clk         (out_clk),
    .enable      (vector_valid),
    .test_enable (test_enable),
    .gated_clk   (delay_clk)
  );

  clock_gate u_ready_gate (
    .clk         (out_clk),
    .enable      (delay_valid),
    .test_enable (test_enable),
    .gated_clk   (ready_clk)
  );

  always_ff @(posedge vector_clk) begin
    vector_word <= {saturate(rotated_q_odd), saturate(rotated_i_odd),
                    saturate(rotated_q_even), saturate(rotated_i_even)};
  end

  always_ff @(posedge delay_clk) begin
    delay_word <= vector_word;
  end

  always_ff @(posedge ready_clk) begin
    ready_word <= delay_word;
  end

  // OUTPUT REGISTER
  logic        gate_header;
  logic        candidate_header;
  logic [63:0] gate_word;
  logic [63:0] candidate_word;

  assign gate_header = streaming && stream_time == STREAM_BITS'(GATE_HEADER);
  assign candidate_header = streaming && slot_time == SLOT_BITS'(CANDIDATE_HEADER) && 4'(stream_slot) < stream_count;
  assign gate_word = {34'd0, ~stream_gap_n, stream_total, stream_set, stream_short, stream_count, stream_number};
  assign candidate_word = {current.second, current.best, 3'b000, stream_slot, current.hypothesis, current.bin};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dout_valid <= 1'b0;
      dout_first <= 1'b0;
      dout_data <= '0;
    end else begin
      dout_valid <= gate_header | candidate_header | ready_valid;
      dout_first <= gate_header;
      if (gate_header) begin
        dout_data <= gate_word;
      end else if (candidate_header) begin
        dout_data <= candidate_word;
      end else if (ready_valid) begin
        dout_data <= ready_word;
      end
    end
  end

  // The header event marks the cycle before the gate header edge.
  assign header_due = gate_header;
  assign header_number = stream_number;
  assign header_count = stream_count;
  assign header_error = stream_short;

  // ROOT GATE
  logic pipeline_busy;

  assign pipeline_busy = men | read_valid | angle_in_valid | rotate_valid | (|rotating)
                       | vector_valid | delay_valid | ready_valid;
  assign clock_enable = result_valid | take | read_now | write_go | pipeline_busy;
  assign busy = (|gate_active) | streaming | (queue_fill != 2'd0) | writing | pipeline_busy;

endmodule
