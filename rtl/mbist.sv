// Memory BIST controller running March C- on the twenty SRAMs in two groups of ten.
module mbist (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_enable,
  input  logic              bist_request,
  output logic              core_alive,
  output logic              bist_done,
  output logic              bist_busy,
  output logic [19:0]       bist_fail,
  output logic              fence,
  input  logic              datapath_idle,
  output logic              restart,
  output logic              func_block,
  output logic              bist_en,
  output logic [19:0]       bist_men,
  output logic              bist_wen,
  output logic [7:0]        bist_addr,
  output logic [31:0]       bist_din,
  input  logic [19:0][31:0] sram_dout
);

  // SRAM GROUPS
  localparam logic [19:0] FIRST_GROUP = 20'h300FF;   // ping bank and score pair
  localparam logic [19:0] SECOND_GROUP = 20'hCFF00;  // pong bank and output pair

  // START REQUEST
  logic       request_seen;
  logic [1:0] flushed;

  sync_2ff u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (bist_request),
    .q     (request_seen)
  );

  // The synchronizer reads low for two edges after a reset whatever the
  // request is, so the core counts as alive only once it has flushed and then
  // shows the request low.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flushed <= '0;
      core_alive <= 1'b0;
    end else begin
      flushed <= {flushed[0], 1'b1};
      if (flushed[1] && !request_seen) begin
        core_alive <= 1'b1;
      end
    end
  end

  // ROOT CLOCK GATE
  logic start;
  logic clock_enable;
  logic bist_clk;

  assign start = core_alive && request_seen && !fence && !bist_done;
  // The gate stays open in reset, so that the registers behind it see a
  // reset that is already low when simulation starts.
  assign clock_enable = fence || start || (bist_done && !request_seen) || !rst_n;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (test_enable),
    .gated_clk   (bist_clk)
  );

  // SEQUENCE
  typedef enum logic [2:0] {
    IDLE,
    DRAIN,                                   // fenced, waiting for the datapath
    BLOCK,                                   // functional enables held low
    MARCH,
    TAIL,                                    // last access issued, enables low
    DISABLE,
    UNBLOCK,
    FINISH
  } phase_t;

  phase_t phase;
  logic   idle_seen;
  logic   last_operation;

  // A run is never cut short by the request: it always reaches FINISH, and
  // only a core reset abandons it.
  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      fence <= 1'b0;
      func_block <= 1'b0;
      bist_en <= 1'b0;
      restart <= 1'b0;
      bist_done <= 1'b0;
      idle_seen <= 1'b0;
    end else begin
      case (phase)
        IDLE: begin
          if (start) begin
            fence <= 1'b1;
            idle_seen <= 1'b0;
            phase <= DRAIN;
          end else if (!request_seen) begin
            bist_done <= 1'b0;
          end
        end

        // The idle flag must hold on two edges in a row, so that a gate taken
        // on the edge that raised the fence is still seen as in flight.
        DRAIN: begin
          idle_seen <= datapath_idle;
          if (idle_seen && datapath_idle) begin
            func_block <= 1'b1;
            phase <= BLOCK;
          end
        end

        BLOCK: begin
          bist_en <= 1'b1;
          phase <= MARCH;
        end

        MARCH: begin
          if (last_operation) begin
            phase <= TAIL;
          end
        end

        TAIL: phase <= DISABLE;

        DISABLE: begin
          bist_en <= 1'b0;
          phase <= UNBLOCK;
        end

        UNBLOCK: begin
          func_block <= 1'b0;
          restart <= 1'b1;
          phase <= FINISH;
        end

        default: begin
          restart <= 1'b0;
          fence <= 1'b0;
          bist_done <= request_seen;
          phase <= IDLE;
        end
      endcase
    end
  end

  assign bist_busy = fence;

  // MARCH C- COUNTERS
  // Elements: 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1), 4 down(r1,w0)
  // and 5 up(r0). Elements 1 to 4 take two cycles per address.
  logic [2:0] element;
  logic [8:0] step;
  logic       group;
  logic       paired;
  logic       downward;
  logic       last_step;
  logic       operation_write;
  logic [7:0] operation_address;

  assign paired = (element != 3'd0) && (element != 3'd5);
  assign downward = (element == 3'd3) || (element == 3'd4);
  assign last_step = paired ? (step == 9'd511) : (step == 9'd255);
  assign last_operation = last_step && (element == 3'd5) && group;
  assign operation_write = (element == 3'd0) || (paired && step[0]);

  always_comb begin
    if (!paired) begin
      operation_address = step[7:0];
    end else if (downward) begin
      operation_address = ~step[8:1];
    end else begin
      operation_address = step[8:1];
    end
  end

  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      element <= '0;
      step <= '0;
      group <= 1'b0;
    end else if (phase == MARCH) begin
      if (!last_step) begin
        step <= step + 9'd1;
      end else begin
        step <= '0;
        if (element != 3'd5) begin
          element <= element + 3'd1;
        end else begin
          element <= '0;
          group <= !group;
        end
      end
    end
  end

  // SRAM PORTS
  logic write_ones;

  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_men <= '0;
      bist_wen <= 1'b0;
    end else if (phase == MARCH) begin
      bist_men <= group ? SECOND_GROUP : FIRST_GROUP;
      bist_wen <= operation_write;
    end else begin
      bist_men <= '0;
      bist_wen <= 1'b0;
    end
  end

  always_ff @(posedge bist_clk) begin
    if (phase == MARCH) begin
      bist_addr <= operation_address;
      write_ones <= element[0];
    end
  end

  assign bist_din = {32{write_ones}};

  // COMPARE PIPELINE
  // A read issued here reaches the macro on the next edge and its pin
  // register one edge later, so the compare runs three edges after issue.
  logic [2:0] check_read;
  logic [2:0] check_group;
  logic [2:0] check_ones;

  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      check_read <= '0;
    end else begin
      check_read <= {check_read[1:0], (phase == MARCH) && !operation_write};
    end
  end

  always_ff @(posedge bist_clk) begin
    check_group <= {check_group[1:0], group};
    check_ones <= {check_ones[1:0], !element[0]};
  end

  // STICKY FAIL BITS
  logic [19:0] compare_mask;
  logic [19:0] mismatch;

  assign compare_mask = !check_read[2] ? '0 : (check_group[2] ? SECOND_GROUP : FIRST_GROUP);

  always_comb begin
    for (int s = 0; s < 20; s++) begin
      mismatch[s] = check_ones[2] ? !(&sram_dout[s]) : |sram_dout[s];
    end
  end

  // The bits have no core reset, because a reset after the run has ended may
  // come before the TAP has copied them. Only a start clears them.
  always_ff @(posedge bist_clk) begin
    if (start) begin
      bist_fail <= '0;
    end else if (check_read[2]) begin
      bist_fail <= bist_fail | (compare_mask & mismatch);
    end
  end

endmodule
