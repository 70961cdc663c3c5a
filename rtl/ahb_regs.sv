// AHB-Lite register slave with the configuration sets, counters and readback of the core.
module ahb_regs #(
  parameter int LANES = 16,
  parameter logic [7:0] ID_VERSION = 8'h04,
  parameter int SET_HOLD_CYCLES = 304 + 9 * (512 / LANES) + 18
) (
  input  logic                   hclk,
  input  logic                   hresetn,
  input  logic                   hsel,
  input  logic [11:0]            haddr,
  input  logic [1:0]             htrans,
  input  logic                   hwrite,
  input  logic [2:0]             hsize,
  input  logic [31:0]            hwdata,
  input  logic                   hready,
  output logic                   hreadyout,
  output logic [31:0]            hrdata,
  output logic                   hresp,
  input  logic                   clk,
  input  logic                   core_rst_n,
  input  logic                   test_enable,       // scan_en, opens the core clock gates in shift
  output logic                   configured,
  input  logic                   gate_accept,
  output logic                   gate_set,
  output logic [1:0][20:0]       set_threshold,
  output logic [1:0][11:0]       set_stagger,
  output logic [1:0][31:0][11:0] set_cal,
  input  logic                   count_taken,
  input  logic                   count_dropped,
  input  logic                   count_short,
  output logic                   freeze_request,
  input  logic                   freeze_done,
  input  logic                   freeze_half,
  input  logic [3:0]             freeze_count,
  input  logic [15:0]            freeze_gate,
  output logic                   score_read_request,
  output logic [7:0]             score_read_address,
  input  logic                   score_read_ack,
  input  logic [63:0]            score_read_data,
  input  logic                   bist_active
);

  // REGISTER INDEX
  // Bit 5 marks a calibration angle, with its channel in bits 4:0.
  localparam logic [5:0] REG_ID = 6'd0;
  localparam logic [5:0] REG_THRESHOLD = 6'd1;
  localparam logic [5:0] REG_STAGGER = 6'd2;
  localparam logic [5:0] REG_COMMIT = 6'd3;
  localparam logic [5:0] REG_FREEZE = 6'd4;
  localparam logic [5:0] REG_SCORE_ADDR = 6'd5;
  localparam logic [5:0] REG_SCORE_LO = 6'd6;
  localparam logic [5:0] REG_SCORE_HI = 6'd7;
  localparam logic [5:0] REG_STATUS = 6'd8;
  localparam logic [5:0] REG_TAKEN = 6'd9;
  localparam logic [5:0] REG_DROPPED = 6'd10;
  localparam logic [5:0] REG_SHORT = 6'd11;

  // ID VERSION
  // Each bit of the version field comes from a tie pair, so that a metal
  // change can revise it.
  logic [7:0] id_version;

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_id_version
    metal_revision #(
      .VALUE (ID_VERSION[bit_index])
    ) u_revision (
      .value (id_version[bit_index])
    );
  end

  logic [31:0] id_value;

  assign id_value = {16'hDD5A, id_version, 8'(LANES)};

  // CORE READ SELECT
  localparam logic [2:0] READ_STATUS = 3'd0;
  localparam logic [2:0] READ_TAKEN = 3'd1;
  localparam logic [2:0] READ_DROPPED = 3'd2;
  localparam logic [2:0] READ_SHORT = 3'd3;
  localparam logic [2:0] READ_SCORE = 3'd4;

  function automatic logic is_shadow(input logic [5:0] index);
    return index[5] || index == REG_THRESHOLD || index == REG_STAGGER;
  endfunction

  function automatic logic is_writable(input logic [5:0] index);
    return is_shadow(index) || index == REG_COMMIT || index == REG_FREEZE || index == REG_SCORE_ADDR;
  endfunction

  function automatic logic is_core(input logic [5:0] index);
    return index == REG_SCORE_LO || (!index[5] && index >= REG_STATUS);
  endfunction

  function automatic logic [2:0] read_select_of(input logic [5:0] index);
    case (index)
      REG_TAKEN:    return READ_TAKEN;
      REG_DROPPED:  return READ_DROPPED;
      REG_SHORT:    return READ_SHORT;
      REG_SCORE_LO: return READ_SCORE;
      default:      return READ_STATUS;
    endcase
  endfunction

  // HCLK DOMAIN

  // CORE STATUS SEEN ON HCLK
  logic commit_ack;
  logic read_ack;
  logic core_alive;
  logic commit_ack_seen;
  logic read_ack_seen;
  logic core_alive_seen;

  sync_2ff #(.WIDTH(3)) u_hclk_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     ({commit_ack, read_ack, core_alive}),
    .q     ({commit_ack_seen, read_ack_seen, core_alive_seen})
  );

  // SHADOW CLEAR AFTER HRESETN
  // hresetn drops the commit request at once, but the core copies the
  // shadows on the first clk edge at which its synchronizer shows the
  // request, which can be up to three clk periods after the request fell.
  // The shadows therefore keep their values until the fifth hclk edge after
  // the reset ends, four hclk periods or more after the request fell, and
  // until the ack sampled on the third edge is low. A commit in flight is
  // then either copied whole with the old shadows or not copied at all. This
  // holds while clk runs at least three quarters as fast as hclk, as it does
  // in every mode.
  localparam logic [2:0] CLEAR_WAIT = 3'd4;

  logic [2:0] clear_count;
  logic       cleared;
  logic       clear_now;

  assign clear_now = !cleared && clear_count == CLEAR_WAIT && !commit_ack_seen && !read_ack_seen;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      clear_count <= '0;
      cleared <= 1'b0;
    end else if (!cleared) begin
      if (clear_count != CLEAR_WAIT) begin
        clear_count <= clear_count + 3'd1;
      end
      if (clear_now) begin
        cleared <= 1'b1;
      end
    end
  end

  // ADDRESS PHASE DECODE
  logic       take;
  logic [5:0] address_index;
  logic       address_mapped;
  logic       address_bad;

  assign take = hsel && hready && htrans[1];

  always_comb begin
    if (haddr[11:7] == 5'b00010) begin
      address_index = {1'b1, haddr[6:2]};
      address_mapped = 1'b1;
    end else begin
      address_index = {2'b00, haddr[5:2]};
      address_mapped = haddr[11:6] == '0 && haddr[5:2] <= 4'd11;
    end
  end

  assign address_bad = hsize != 3'd2 || haddr[1:0] != 2'b00 || !address_mapped
                       || (hwrite && !is_writable(address_index));

  // HCLK REGISTERS
  logic [20:0]       threshold_shadow;
  logic [11:0]       stagger_shadow;
  logic [31:0][11:0] cal_shadow;
  logic              freeze_shadow;
  logic [7:0]        score_address;
  logic [31:0]       score_high;
  logic              commit_request;
  logic              read_request;
  logic              commit_in_flight;

  assign commit_in_flight = commit_request || commit_ack_seen;

  // TRANSFER STATE
  typedef enum logic [2:0] {
    BUS_IDLE,                                // no data phase, or one that ends now
    BUS_HOLD,                                // data phase waiting for a condition
    BUS_COMMIT,                              // commit request out
    BUS_READ,                                // core read request out
    BUS_ERROR                                // first cycle of an ERROR response
  } bus_state_t;

  bus_state_t  bus_state;
  logic [5:0]  transfer_index;
  logic        transfer_write;
  logic        transfer_bad;
  logic        write_pending;                // a write data phase ends on this edge
  logic [2:0]  read_select;
  logic        response_error;
  logic [63:0] response_data;

  // A transfer is decided either at its address phase or, once held, from
  // the registered copy, where hwdata is already valid.
  logic       held;
  logic [5:0] decide_index;
  logic       decide_write;
  logic       decide_bad;

  assign held = bus_state == BUS_HOLD;
  assign decide_index = held ? transfer_index : address_index;
  assign decide_write = held ? transfer_write : hwrite;
  assign decide_bad = held ? transfer_bad : address_bad;

  typedef enum logic [2:0] {
    DO_WAIT,
    DO_ERROR,
    DO_COMPLETE,                             // COMMIT write of zero
    DO_WRITE,
    DO_READ,
    DO_COMMIT,
    DO_CORE_READ
  } decision_t;

  decision_t decision;

  always_comb begin
    if (!cleared) begin
      decision = DO_WAIT;
    end else if (decide_bad) begin
      decision = DO_ERROR;
    end else if (decide_write && decide_index == REG_COMMIT) begin
      if (!held) begin
        decision = DO_WAIT;
      end else if (!hwdata[0]) begin
        decision = DO_COMPLETE;
      end else if (!core_alive_seen) begin
        decision = DO_ERROR;
      end else if (commit_in_flight) begin
        decision = DO_WAIT;
      end else begin
        decision = DO_COMMIT;
      end
    end else if (decide_write) begin
      decision = (is_shadow(decide_index) && commit_in_flight) ? DO_WAIT : DO_WRITE;
    end else if (is_core(decide_index)) begin
      if (!core_alive_seen) begin
        decision = DO_ERROR;
      end else if (read_ack_seen) begin
        decision = DO_WAIT;
      end else begin
        decision = DO_CORE_READ;
      end
    end else begin
      decision = DO_READ;
    end
  end

  // LOCAL READ DATA
  // A read right after a write to the same register returns the new value,
  // taken from hwdata on the edge that writes it.
  logic [31:0] local_value;
  logic [31:0] written_value;
  logic [31:0] read_value;

  always_comb begin
    case (decide_index)
      REG_ID:         local_value = id_value;
      REG_THRESHOLD:  local_value = {11'b0, threshold_shadow};
      REG_STAGGER:    local_value = {20'b0, stagger_shadow};
      REG_COMMIT:     local_value = {31'b0, commit_in_flight};
      REG_FREEZE:     local_value = {31'b0, freeze_shadow};
      REG_SCORE_ADDR: local_value = {24'b0, score_address};
      REG_SCORE_HI:   local_value = score_high;
      default:        local_value = {20'b0, cal_shadow[decide_index[4:0]]};
    endcase
  end

  always_comb begin
    case (decide_index)
      REG_THRESHOLD:  written_value = {11'b0, hwdata[20:0]};
      REG_FREEZE:     written_value = {31'b0, hwdata[0]};
      REG_SCORE_ADDR: written_value = {24'b0, hwdata[7:0]};
      default:        written_value = {20'b0, hwdata[11:0]};
    endcase
  end

  assign read_value = (write_pending && transfer_index == decide_index) ? written_value : local_value;

  // BUS RESPONSE
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      bus_state <= BUS_IDLE;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      hrdata <= '0;
      write_pending <= 1'b0;
      transfer_index <= '0;
      transfer_write <= 1'b0;
      transfer_bad <= 1'b0;
      commit_request <= 1'b0;
      read_request <= 1'b0;
      read_select <= READ_STATUS;
    end else begin
      write_pending <= 1'b0;
      case (bus_state)
        BUS_COMMIT: begin
          if (!core_alive_seen) begin
            commit_request <= 1'b0;
            hresp <= 1'b1;
            bus_state <= BUS_ERROR;
          end else if (commit_ack_seen) begin
            commit_request <= 1'b0;
            hreadyout <= 1'b1;
            bus_state <= BUS_IDLE;
          end
        end

        BUS_READ: begin
          if (!core_alive_seen || (read_ack_seen && response_error)) begin
            read_request <= 1'b0;
            hresp <= 1'b1;
            bus_state <= BUS_ERROR;
          end else if (read_ack_seen) begin
            read_request <= 1'b0;
            hrdata <= response_data[31:0];
            hreadyout <= 1'b1;
            bus_state <= BUS_IDLE;
          end
        end

        BUS_ERROR: begin
          hreadyout <= 1'b1;
          bus_state <= BUS_IDLE;
        end

        default: begin
          if (bus_state == BUS_IDLE) begin
            hreadyout <= 1'b1;
            hresp <= 1'b0;
          end
          if (held || take) begin
            if (!held) begin
              transfer_index <= address_index;
              transfer_write <= hwrite;
              transfer_bad <= address_bad;
            end
            case (decision)
              DO_WAIT: begin
                hreadyout <= 1'b0;
                bus_state <= BUS_HOLD;
              end
              DO_ERROR: begin
                hreadyout <= 1'b0;
                hresp <= 1'b1;
                bus_state <= BUS_ERROR;
              end
              DO_COMMIT: begin
                commit_request <= 1'b1;
                bus_state <= BUS_COMMIT;
              end
              DO_CORE_READ: begin
                read_request <= 1'b1;
                read_select <= read_select_of(decide_index);
                hreadyout <= 1'b0;
                bus_state <= BUS_READ;
              end
              DO_WRITE: begin
                write_pending <= 1'b1;
                hreadyout <= 1'b1;
                bus_state <= BUS_IDLE;
              end
              DO_READ: begin
                hrdata <= read_value;
                hreadyout <= 1'b1;
                bus_state <= BUS_IDLE;
              end
              default: begin
                hreadyout <= 1'b1;
                bus_state <= BUS_IDLE;
              end
            endcase
          end
        end
      endcase
    end
  end

  // SHADOWS
  // No asynchronous reset: they are cleared only once the core can no
  // longer copy them (see above).
  logic shadow_write;

  assign shadow_write = write_pending && is_shadow(transfer_index);

  always_ff @(posedge hclk) begin
    if (clear_now) begin
      threshold_shadow <= '0;
      stagger_shadow <= '0;
      cal_shadow <= '0;
    end else if (shadow_write) begin
      if (transfer_index == REG_THRESHOLD) begin
        threshold_shadow <= hwdata[20:0];
      end
      if (transfer_index == REG_STAGGER) begin
        stagger_shadow <= hwdata[11:0];
      end
      if (transfer_index[5]) begin
        cal_shadow[transfer_index[4:0]] <= hwdata[11:0];
      end
    end
  end

  // FREEZE, SCORE ADDRESS AND SCORE HIGH WORD
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      freeze_shadow <= 1'b0;
      score_address <= '0;
    end else if (write_pending) begin
      if (transfer_index == REG_FREEZE) begin
        freeze_shadow <= hwdata[0];
      end
      if (transfer_index == REG_SCORE_ADDR) begin
        score_address <= hwdata[7:0];
      end
    end
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      score_high <= '0;
    end else if (bus_state == BUS_READ && core_alive_seen && read_ack_seen && !response_error
                 && read_select == READ_SCORE) begin
      score_high <= response_data[63:32];
    end
  end

  // CLK DOMAIN

  // REQUESTS SEEN ON CLK
  logic       commit_request_seen;
  logic       read_request_seen;
  logic       freeze_seen;
  logic [1:0] flushed;
  logic       freeze_armed;

  sync_2ff #(.WIDTH(3)) u_clk_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     ({commit_request, read_request, freeze_shadow}),
    .q     ({commit_request_seen, read_request_seen, freeze_seen})
  );

  // The synchronizer reads low for two edges after a reset whatever the
  // requests are, so nothing counts as seen low before it has flushed. Until
  // the core has seen both requests low it answers neither, and the hclk
  // side ends a waiting transfer with ERROR.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      flushed <= '0;
      core_alive <= 1'b0;
      freeze_armed <= 1'b0;
    end else begin
      flushed <= {flushed[0], 1'b1};
      if (flushed[1] && !commit_request_seen && !read_request_seen) begin
        core_alive <= 1'b1;
      end
      if (flushed[1] && !freeze_seen) begin
        freeze_armed <= 1'b1;
      end
    end
  end

  assign freeze_request = freeze_seen && freeze_armed;

  // COMMIT
  // The shadows are stable while the request is high, so the core copies
  // them on the first edge that sees it.
  logic              commit_copy;
  logic [20:0]       pending_threshold;
  logic [11:0]       pending_stagger;
  logic [31:0][11:0] pending_cal;
  logic              pending_valid;
  logic              take_pending;
  logic [1:0]        set_copy;

  // A copy waits while a gate takes the pending set and while that set is
  // written on the next edge. The pending and per-gate sets are on separate
  // gated clocks, so the pending set must not change on the edge that a
  // per-gate set loads it.
  assign commit_copy = core_alive && commit_request_seen && !commit_ack && !take_pending && set_copy == '0;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      commit_ack <= 1'b0;
      configured <= 1'b0;
    end else if (commit_copy) begin
      commit_ack <= 1'b1;
      configured <= 1'b1;
    end else if (!commit_request_seen) begin
      commit_ack <= 1'b0;
    end
  end

  // The wide set registers sit behind their own gates, because synthesis
  // keeps multiplexers on enables that start at a synchronizer. Like every
  // root gate, they stay open in reset.
  logic pending_clk;

  clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (commit_copy || !core_rst_n),
    .test_enable (test_enable),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pending_threshold <= '0;
      pending_stagger <= '0;
      pending_cal <= '0;
    end else begin
      pending_threshold <= threshold_shadow;
      pending_stagger <= stagger_shadow;
      pending_cal <= cal_shadow;
    end
  end

  // PER-GATE SETS
  // A set stays in use until SET_HOLD_CYCLES after the acceptance of the
  // last gate that used it. The ages count edges since that acceptance and
  // stop at the limit, which means free.
  localparam int AGE_BITS = $clog2(SET_HOLD_CYCLES + 1);
  localparam logic [AGE_BITS-1:0] AGE_FREE = AGE_BITS'(SET_HOLD_CYCLES);

  logic [AGE_BITS-1:0] current_age;          // last gate on the current set
  logic [AGE_BITS-1:0] other_age;            // last gate on the other set
  logic                next_set;

  assign take_pending = gate_accept && pending_valid && other_age == AGE_FREE;
  assign next_set = !gate_set;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pending_valid <= 1'b0;
    end else if (commit_copy) begin
      pending_valid <= 1'b1;
    end else if (take_pending) begin
      pending_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      current_age <= AGE_FREE;
      other_age <= AGE_FREE;
    end else begin
      if (gate_accept) begin
        current_age <= AGE_BITS'(1);
      end else if (current_age != AGE_FREE) begin
        current_age <= current_age + AGE_BITS'(1);
      end
      if (take_pending) begin
        other_age <= (current_age == AGE_FREE) ? AGE_FREE : current_age + AGE_BITS'(1);
      end else if (other_age != AGE_FREE) begin
        other_age <= other_age + AGE_BITS'(1);
      end
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      gate_set <= 1'b0;
    end else if (take_pending) begin
      gate_set <= next_set;
    end
  end

  // The copy into the set lands one edge after the take. No unit reads a
  // set before bin 190 of its gate, and the pending set cannot change on
  // that edge (see commit_copy).
  logic [1:0] set_clk;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      set_copy <= '0;
    end else begin
      set_copy <= {take_pending && next_set, take_pending && !next_set};
    end
  end

  for (genvar set = 0; set < 2; set++) begin : set_store
    clock_gate u_set_gate (
      .clk         (clk),
      .enable      (set_copy[set] || !core_rst_n),
      .test_enable (test_enable),
      .gated_clk   (set_clk[set])
    );

    always_ff @(posedge set_clk[set] or negedge core_rst_n) begin
      if (!core_rst_n) begin
        set_threshold[set] <= '0;
        set_stagger[set] <= '0;
        set_cal[set] <= '0;
      end else begin
        set_threshold[set] <= pending_threshold;
        set_stagger[set] <= pending_stagger;
        set_cal[set] <= pending_cal;
      end
    end
  end

  // COUNTERS
  // The counter gates stay open in reset, like the set gates.
  logic [31:0] gates_taken;
  logic [31:0] gates_dropped;
  logic [31:0] gates_short;
  logic        taken_clk;
  logic        dropped_clk;
  logic        short_clk;

  clock_gate u_taken_gate (
    .clk         (clk),
    .enable      (count_taken || !core_rst_n),
    .test_enable (test_enable),
    .gated_clk   (taken_clk)
  );

  clock_gate u_dropped_gate (
    .clk         (clk),
    .enable      (count_dropped || !core_rst_n),
    .test_enable (test_enable),
    .gated_clk   (dropped_clk)
  );

  clock_gate u_short_gate (
    .clk         (clk),
    .enable      (count_short || !core_rst_n),
    .test_enable (test_enable),
    .gated_clk   (short_clk)
  );

  always_ff @(posedge taken_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      gates_taken <= '0;
    end else begin
      gates_taken <= gates_taken + 32'd1;
    end
  end

  always_ff @(posedge dropped_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      gates_dropped <= '0;
    end else begin
      gates_dropped <= gates_dropped + 32'd1;
    end
  end

  always_ff @(posedge short_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      gates_short <= '0;
    end else begin
      gates_short <= gates_short + 32'd1;
    end
  end

  // CORE READS
  // A score read waits for the score store. If the request falls meanwhile
  // (hresetn), the word is dropped and no ack is raised, so a later request
  // never takes it.
  logic [31:0] status_value;
  logic [31:0] counter_value;
  logic        read_start;
  logic        read_abandoned;

  assign status_value = {freeze_gate, 6'b0, pending_valid, gate_set, freeze_count, freeze_half, freeze_done,
                         bist_active, configured};
  assign read_start = core_alive && read_request_seen && !read_ack && !score_read_request;

  always_comb begin
    case (read_select)
      READ_TAKEN:   counter_value = gates_taken;
      READ_DROPPED: counter_value = gates_dropped;
      READ_SHORT:   counter_value = gates_short;
      default:      counter_value = status_value;
    endcase
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_ack <= 1'b0;
      score_read_request <= 1'b0;
      read_abandoned <= 1'b0;
    end else if (read_start) begin
      if (read_select != READ_SCORE || bist_active) begin
        read_ack <= 1'b1;
      end else begin
        score_read_request <= 1'b1;
      end
    end else if (score_read_request) begin
      if (!read_request_seen) begin
        read_abandoned <= 1'b1;
      end
      if (score_read_ack) begin
        score_read_request <= 1'b0;
        read_abandoned <= 1'b0;
        read_ack <= read_request_seen && !read_abandoned;
      end
    end else if (!read_request_seen) begin
      read_ack <= 1'b0;
    end
  end

  // The response has no reset, so that a core reset just after the ack
  // leaves the word that the hclk side is taking intact. For the same reason
  // its clock gate stays shut in reset.
  logic response_load;
  logic response_clk;

  assign response_load = read_start || (score_read_request && score_read_ack);

  clock_gate u_response_gate (
    .clk         (clk),
    .enable      (response_load),
    .test_enable (test_enable),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (read_start) begin
      response_error <= read_select == READ_SCORE && bist_active;
      response_data <= {32'b0, counter_value};
    end else begin
      response_error <= 1'b0;
      response_data <= score_read_data;
    end
  end

  always_ff @(posedge clk) begin
    if (read_start) begin
      score_read_address <= score_address;
    end
  end

endmodule
