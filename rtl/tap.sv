// IEEE 1149.1 TAP controller with IDCODE, BYPASS and the memory BIST registers.
module tap #(
  parameter logic [3:0] IDCODE_VERSION = 4'h3
) (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        bist_request,
  input  logic        core_alive,
  input  logic        bist_done,
  input  logic        bist_busy,
  input  logic [19:0] bist_fail
);

  // INSTRUCTIONS
  localparam logic [3:0]  IR_IDCODE = 4'b0001;
  localparam logic [3:0]  IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0]  IR_MBIST_STATUS = 4'b1001;

  // IDCODE VERSION
  // Each bit of the version field comes from a tie pair, so that a metal
  // change can revise it.
  logic [3:0] idcode_version;

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_idcode_version
    metal_revision #(
      .VALUE (IDCODE_VERSION[bit_index])
    ) u_revision (
      .value (idcode_version[bit_index])
    );
  end

  logic [31:0] idcode_value;

  assign idcode_value = {idcode_version, 28'hDD5A001};

  // CONTROLLER STATES
  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  tap_state_t state;
  tap_state_t state_next;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      default:          state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // INSTRUCTION REGISTER
  logic [3:0]  ir_shift;
  logic [3:0]  ir;
  logic [31:0] dr_shift;                     // shared by every data register

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= IR_IDCODE;
      ir <= IR_IDCODE;
    end else begin
      case (state)
        TEST_LOGIC_RESET: ir <= IR_IDCODE;
        CAPTURE_IR:       ir_shift <= IR_IDCODE;
        SHIFT_IR:         ir_shift <= {tdi, ir_shift[3:1]};
        UPDATE_IR:        ir <= ir_shift;
        default:          ;
      endcase
    end
  end

  // CORE STATUS
  logic core_alive_seen;
  logic bist_done_seen;
  logic bist_busy_seen;

  sync_2ff #(.WIDTH(3)) u_status_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     ({core_alive, bist_done, bist_busy}),
    .q     ({core_alive_seen, bist_done_seen, bist_busy_seen})
  );

  // START REQUEST
  logic update_ctrl;
  logic start;
  logic refused;

  assign update_ctrl = (state == UPDATE_DR) && (ir == IR_MBIST_CTRL);
  assign start = update_ctrl && dr_shift[0] && !bist_request && core_alive_seen;

  // A start while the core is in reset leaves the request low, so the core
  // sees it low and arms itself before the next start.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bist_request <= 1'b0;
      refused <= 1'b0;
    end else if (update_ctrl) begin
      if (!dr_shift[0]) begin
        bist_request <= 1'b0;
      end else if (core_alive_seen) begin
        bist_request <= 1'b1;
        refused <= 1'b0;
      end else begin
        bist_request <= 1'b0;
        refused <= 1'b1;
      end
    end
  end

  // RESULT
  // The core holds its fail bits from the end of a run until its next start,
  // through a core reset too, so they are copied once the synchronized done
  // is seen. Done and pass then come from the copy, which a later core reset
  // leaves as it is.
  logic        result_valid;
  logic [19:0] fail_held;
  logic        status_done;
  logic        status_pass;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      result_valid <= 1'b0;
      fail_held <= '0;
    end else if (start) begin
      result_valid <= 1'b0;
      fail_held <= '0;
    end else if (bist_done_seen && bist_request && !result_valid) begin
      result_valid <= 1'b1;
      fail_held <= bist_fail;
    end
  end

  assign status_done = result_valid && bist_request;
  assign status_pass = status_done && (fail_held == '0);

  // BUSY
  // The fence falls on the core edge that raises done, but the two cross in
  // separate synchronizer flops and the copy above takes one more edge. Busy
  // is therefore held one edge past the fence and while the copy is due, so
  // that no capture at the end of a run shows neither busy nor done.
  logic bist_busy_held;
  logic status_busy;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bist_busy_held <= 1'b0;
    end else begin
      bist_busy_held <= bist_busy_seen;
    end
  end

  assign status_busy = !status_done &&
                       (bist_busy_seen || bist_busy_held || (bist_done_seen && bist_request));

  // DATA REGISTERS
  // One shift register serves every data register. It captures the selected
  // one and takes tdi at the length of that register.
  logic [31:0] dr_capture;
  logic [31:0] dr_shifted;

  always_comb begin
    case (ir)
      IR_IDCODE:       dr_capture = idcode_value;
      IR_MBIST_CTRL:   dr_capture = {31'b0, bist_request};
      IR_MBIST_STATUS: dr_capture = {8'b0, fail_held, status_pass, refused, status_busy, status_done};
      default:         dr_capture = '0;
    endcase
  end

  always_comb begin
    dr_shifted = {1'b0, dr_shift[31:1]};
    case (ir)
      IR_IDCODE:       dr_shifted[31] = tdi;
      IR_MBIST_STATUS: dr_shifted[23] = tdi;
      default:         dr_shifted[0] = tdi;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      dr_shift <= dr_capture;
    end else if (state == SHIFT_DR) begin
      dr_shift <= dr_shifted;
    end
  end

  // TEST DATA OUT
  // tdo is bit 0 of a rising-edge register with only this mux after it. The
  // chip's TAP network retimes it on the falling edge.
  assign tdo = (state == SHIFT_IR) ? ir_shift[0] : dr_shift[0];

endmodule
