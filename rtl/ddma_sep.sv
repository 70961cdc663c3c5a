// Doppler-division MIMO separator: candidate search, hypothesis scoring and compensated output.
module ddma_sep #(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         tck,
  input  logic         trst_n,

  input  logic         din_valid,
  input  logic         din_first,
  input  logic [255:0] din_data,

  output logic         dout_valid,
  output logic         dout_first,
  output logic [63:0]  dout_data,

  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic [31:0]  hrdata,
  output logic         hresp,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  input  logic         tms,
  input  logic         tdi,
  output logic         tdo
);

  // SRAM NUMBERS
  localparam int PING = 0;
  localparam int PONG = 8;
  localparam int SCORE = 16;
  localparam int BUFFER = 18;

  // RESET
  logic core_rst_n;
  logic core_reset;

  reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  // Root gates pass the clock during reset, so that a reset that is already
  // low at power-up still reaches registers whose reset is asynchronous.
  assign core_reset = ~core_rst_n;

  // Scan chains are stitched in layout.
  assign scan_out = '0;

  // CONFIGURATION
  logic                   configured;
  logic                   gate_accept;
  logic                   gate_set;
  logic                   gate_gap_n;
  logic [1:0][20:0]       set_threshold;
  logic [1:0][11:0]       set_stagger;
  logic [1:0][31:0][11:0] set_cal;
  logic                   count_taken;
  logic                   count_dropped;
  logic                   count_short;
  logic                   freeze_request;
  logic                   freeze_done;
  logic                   freeze_half;
  logic [3:0]             freeze_count;
  logic [15:0]            freeze_gate;
  logic                   score_read_request;
  logic [7:0]             score_read_address;
  logic                   score_read_ack;
  logic [63:0]            score_read_data;
  logic                   bist_busy;

  ahb_regs #(
    .LANES (LANES)
  ) u_ahb_regs (
    .hclk               (hclk),
    .hresetn            (hresetn),
    .hsel               (hsel),
    .haddr              (haddr),
    .htrans             (htrans),
    .hwrite             (hwrite),
    .hsize              (hsize),
    .hwdata             (hwdata),
    .hready             (hready),
    .hreadyout          (hreadyout),
    .hrdata             (hrdata),
    .hresp              (hresp),
    .clk                (clk),
    .core_rst_n         (core_rst_n),
    .test_enable        (scan_en),
    .configured         (configured),
    .gate_accept        (gate_accept),
    .gate_set           (gate_set),
    .set_threshold      (set_threshold),
    .set_stagger        (set_stagger),
    .set_cal            (set_cal),
    .count_taken        (count_taken),
    .count_dropped      (count_dropped),
    .count_short        (count_short),
    .freeze_request     (freeze_request),
    .freeze_done        (freeze_done),
    .freeze_half        (freeze_half),
    .freeze_count       (freeze_count),
    .freeze_gate        (freeze_gate),
    .score_read_request (score_read_request),
    .score_read_address (score_read_address),
    .score_read_ack     (score_read_ack),
    .score_read_data    (score_read_data),
    .bist_active        (bist_busy)
  );

  // MEMORY BIST
  logic              bist_request;
  logic              core_alive;
  logic              bist_done;
  logic [19:0]       bist_fail;
  logic              fence;
  logic              datapath_idle;
  logic              restart;
  logic              func_block;
  logic              bist_en;
  logic [19:0]       bist_men;
  logic              bist_wen;
  logic [7:0]        bist_addr;
  logic [31:0]       bist_din;
  logic [19:0][31:0] sram_dout;

  tap u_tap (
    .tck          (tck),
    .trst_n       (trst_n),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .bist_request (bist_request),
    .core_alive   (core_alive),
    .bist_done    (bist_done),
    .bist_busy    (bist_busy),
    .bist_fail    (bist_fail)
  );

  mbist u_mbist (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_enable   (scan_en),
    .bist_request  (bist_request),
    .core_alive    (core_alive),
    .bist_done     (bist_done),
    .bist_busy     (bist_busy),
    .bist_fail     (bist_fail),
    .fence         (fence),
    .datapath_idle (datapath_idle),
    .restart       (restart),
    .func_block    (func_block),
    .bist_en       (bist_en),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_addr     (bist_addr),
    .bist_din      (bist_din),
    .sram_dout     (sram_dout)
  );

  // CAPTURE AND CANDIDATE SEARCH
  logic         capture_clk;
  logic         capture_enable;
  logic         capture_busy;
  logic         gate_start;
  logic         gate_short;
  logic [15:0]  gate_number;
  logic         bin_valid;
  logic [7:0]   bin_index;
  logic [255:0] bin_data;
  logic [1:0]   write_men;
  logic [7:0]   write_addr;
  logic [255:0] write_data;
  logic         list_valid;
  logic [3:0]   list_count;
  logic [6:0]   list_total;
  logic [7:0][5:0] list_bins;
  logic [15:0]  list_number;
  logic         list_set;
  logic         candidate_busy;

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_enable | candidate_busy | core_reset),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  capture #(
    .LANES (LANES)
  ) u_capture (
    .clk           (clk),
    .capture_clk   (capture_clk),
    .rst_n         (core_rst_n),
    .test_enable   (scan_en),
    .din_valid     (din_valid),
    .din_first     (din_first),
    .din_data      (din_data),
    .configured    (configured),
    .fence         (fence),
    .gate_accept   (gate_accept),
    .count_taken   (count_taken),
    .count_dropped (count_dropped),
    .count_short   (count_short),
    .gate_start    (gate_start),
    .gate_short    (gate_short),
    .gate_gap_n    (gate_gap_n),
    .gate_number   (gate_number),
    .bin_valid     (bin_valid),
    .bin_index     (bin_index),
    .bin_data      (bin_data),
    .write_men     (write_men),
    .write_addr    (write_addr),
    .write_data    (write_data),
    .clock_enable  (capture_enable),
    .busy          (capture_busy)
  );

  candidate u_candidate (
    .clk           (capture_clk),
    .rst_n         (core_rst_n),
    .test_enable   (scan_en),
    .bin_valid     (bin_valid),
    .bin_index     (bin_index),
    .bin_data      (bin_data),
    .gate_number   (gate_number),
    .gate_set      (gate_set),
    .set_threshold (set_threshold),
    .list_valid    (list_valid),
    .list_count    (list_count),
    .list_total    (list_total),
    .list_bins     (list_bins),
    .list_number   (list_number),
    .list_set      (list_set),
    .busy          (candidate_busy)
  );

  // FETCH AND SAMPLE REGISTER
  logic            fetch_clk;
  logic            fetch_busy;
  logic            sample_busy;
  logic [1:0]      read_men;
  logic [7:0]      read_addr;
  logic            sample_load;
  logic [1:0]      sample_copy;
  logic            sample_bank;
  logic            slot_load;
  logic [2:0]      slot_candidate;
  logic [5:0]      slot_bin;
  logic [15:0]     slot_number;
  logic            slot_set;
  logic            slot_last;
  logic            bc_valid;
  logic            bc_first;
  logic            bc_last;
  logic            bc_pass;
  logic [4:0]      bc_index;
  logic signed [15:0] bc_i;
  logic signed [15:0] bc_q;
  logic [2:0]      job_candidate;
  logic [5:0]      job_bin;
  logic [15:0]     job_number;
  logic            job_set;
  logic            job_last;
  logic            word_half;
  logic [3:0]      word_index;
  logic [63:0]     word_data;
  logic            lane_window;

  clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (list_valid | fetch_busy | sample_busy | core_reset),
    .test_enable (scan_en),
    .gated_clk   (fetch_clk)
  );

  sample_fetch #(
    .LANES (LANES)
  ) u_sample_fetch (
    .clk            (fetch_clk),
    .rst_n          (core_rst_n),
    .test_enable    (scan_en),
    .list_valid     (list_valid),
    .list_count     (list_count),
    .list_bins      (list_bins),
    .list_number    (list_number),
    .list_set       (list_set),
    .read_men       (read_men),
    .read_addr      (read_addr),
    .sample_load    (sample_load),
    .sample_copy    (sample_copy),
    .sample_bank    (sample_bank),
    .slot_load      (slot_load),
    .slot_candidate (slot_candidate),
    .slot_bin       (slot_bin),
    .slot_number    (slot_number),
    .slot_set       (slot_set),
    .slot_last      (slot_last),
    .busy           (fetch_busy)
  );

  sample_reg #(
    .LANES (LANES)
  ) u_sample_reg (
    .clk            (fetch_clk),
    .rst_n          (core_rst_n),
    .test_enable    (scan_en),
    .ping_dout      (sram_dout[PING +: 8]),
    .pong_dout      (sram_dout[PONG +: 8]),
    .sample_load    (sample_load),
    .sample_copy    (sample_copy),
    .sample_bank    (sample_bank),
    .slot_load      (slot_load),
    .slot_candidate (slot_candidate),
    .slot_bin       (slot_bin),
    .slot_number    (slot_number),
    .slot_set       (slot_set),
    .slot_last      (slot_last),
    .bc_valid       (bc_valid),
    .bc_first       (bc_first),
    .bc_last        (bc_last),
    .bc_pass        (bc_pass),
    .bc_index       (bc_index),
    .bc_i           (bc_i),
    .bc_q           (bc_q),
    .job_candidate  (job_candidate),
    .job_bin        (job_bin),
    .job_number     (job_number),
    .job_set        (job_set),
    .job_last       (job_last),
    .word_half      (word_half),
    .word_index     (word_index),
    .word_data      (word_data),
    .lane_window    (lane_window),
    .busy           (sample_busy)
  );

  // LANES
  logic                     lane_valid;
  logic                     lane_first;
  logic                     lane_last;
  logic signed [15:0]       lane_i;
  logic signed [15:0]       lane_q;
  logic [LANES-1:0][11:0]   lane_angle;
  logic [LANES-1:0]         lane_busy;
  logic [LANES-1:0]         score_valid;
  logic [LANES-1:0][31:0]   score;

  phase_gen #(
    .LANES (LANES)
  ) u_phase_gen (
    .clk        (fetch_clk),
    .rst_n      (core_rst_n),
    .bc_valid   (bc_valid),
    .bc_first   (bc_first),
    .bc_last    (bc_last),
    .bc_pass    (bc_pass),
    .bc_index   (bc_index),
    .bc_i       (bc_i),
    .bc_q       (bc_q),
    .base_bin   (job_bin),
    .stagger    (set_stagger[job_set]),
    .cal        (set_cal[job_set]),
    .lane_valid (lane_valid),
    .lane_first (lane_first),
    .lane_last  (lane_last),
    .lane_i     (lane_i),
    .lane_q     (lane_q),
    .lane_angle (lane_angle)
  );

  for (genvar l = 0; l < LANES; l++) begin : lane
    logic lane_clk;

    clock_gate u_lane_gate (
      .clk         (clk),
      .enable      (lane_window | lane_busy[l] | core_reset),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    rotator_lane u_rotator_lane (
      .clk         (lane_clk),
      .rst_n       (core_rst_n),
      .test_enable (scan_en),
      .in_valid    (lane_valid),
      .in_first    (lane_first),
      .in_last     (lane_last),
      .in_i        (lane_i),
      .in_q        (lane_q),
      .in_angle    (lane_angle[l]),
      .score_valid (score_valid[l]),
      .score       (score[l]),
      .busy        (lane_busy[l])
    );
  end

  lanes_in_step: assert property (@(posedge clk) disable iff (!core_rst_n) score_valid == '0 || score_valid == '1);

  // SCORE PATH
  logic        score_clk;
  logic        score_select_busy;
  logic        score_store_enable;
  logic        score_store_busy;
  logic        job_strobe;
  logic        score_write_valid;
  logic [7:0]  score_write_addr;
  logic [63:0] score_write_data;
  logic        score_write_last;
  logic [15:0] score_write_number;
  logic [2:0]  score_write_candidate;
  logic        result_valid;
  logic [5:0]  result_bin;
  logic [3:0]  result_hypothesis;
  logic [23:0] result_best;
  logic [23:0] result_second;
  logic        header_due;
  logic [15:0] header_number;
  logic [3:0]  header_count;
  logic        header_error;
  logic        score_men;
  logic        score_wen;
  logic [7:0]  score_addr;
  logic [63:0] score_din;

  assign job_strobe = bc_valid & ~bc_pass & (bc_index == 5'd31);

  clock_gate u_score_gate (
    .clk         (clk),
    .enable      (job_strobe | score_valid[0] | score_select_busy | score_store_enable | core_reset),
    .test_enable (scan_en),
    .gated_clk   (score_clk)
  );

  score_select #(
    .LANES (LANES)
  ) u_score_select (
    .clk               (score_clk),
    .rst_n             (core_rst_n),
    .job_strobe        (job_strobe),
    .job_candidate     (job_candidate),
    .job_bin           (job_bin),
    .job_number        (job_number),
    .job_last          (job_last),
    .score_valid       (score_valid[0]),
    .score             (score),
    .write_valid       (score_write_valid),
    .write_addr        (score_write_addr),
    .write_data        (score_write_data),
    .write_last        (score_write_last),
    .write_number      (score_write_number),
    .write_candidate   (score_write_candidate),
    .result_valid      (result_valid),
    .result_bin        (result_bin),
    .result_hypothesis (result_hypothesis),
    .result_best       (result_best),
    .result_second     (result_second),
    .busy              (score_select_busy)
  );

  score_store u_score_store (
    .clk                (clk),
    .score_clk          (score_clk),
    .rst_n              (core_rst_n),
    .test_enable        (scan_en),
    .restart            (restart),
    .write_valid        (score_write_valid),
    .write_addr         (score_write_addr),
    .write_data         (score_write_data),
    .write_last         (score_write_last),
    .write_number       (score_write_number),
    .write_candidate    (score_write_candidate),
    .gate_start         (gate_start),
    .gate_short         (gate_short),
    .gate_number        (gate_number),
    .header_due        (header_due),
    .header_number      (header_number),
    .header_count       (header_count),
    .header_error       (header_error),
    .freeze_request     (freeze_request),
    .freeze_done        (freeze_done),
    .freeze_half        (freeze_half),
    .freeze_count       (freeze_count),
    .freeze_gate        (freeze_gate),
    .score_read_request (score_read_request),
    .score_read_address (score_read_address),
    .score_read_ack     (score_read_ack),
    .score_read_data    (score_read_data),
    .score_dout         (sram_dout[SCORE +: 2]),
    .men                (score_men),
    .wen                (score_wen),
    .addr               (score_addr),
    .din                (score_din),
    .clock_enable       (score_store_enable),
    .busy               (score_store_busy)
  );

  // OUTPUT PATH
  logic        out_clk;
  logic        out_enable;
  logic        out_busy;
  logic        buffer_men;
  logic        buffer_wen;
  logic [7:0]  buffer_addr;
  logic [63:0] buffer_din;

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_enable | core_reset),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  out_builder #(
    .LANES (LANES)
  ) u_out_builder (
    .clk               (clk),
    .out_clk           (out_clk),
    .rst_n             (core_rst_n),
    .test_enable       (scan_en),
    .gate_start        (gate_start),
    .gate_short        (gate_short),
    .gate_number       (gate_number),
    .gate_set          (gate_set),
    .gate_gap_n        (gate_gap_n),
    .list_valid        (list_valid),
    .list_count        (list_count),
    .list_total        (list_total),
    .list_parity       (list_number[0]),
    .slot_load         (slot_load),
    .slot_candidate    (slot_candidate),
    .slot_parity       (slot_number[0]),
    .word_half         (word_half),
    .word_index        (word_index),
    .word_data         (word_data),
    .result_valid      (result_valid),
    .result_bin        (result_bin),
    .result_hypothesis (result_hypothesis),
    .result_best       (result_best),
    .result_second     (result_second),
    .set_stagger       (set_stagger),
    .set_cal           (set_cal),
    .men               (buffer_men),
    .wen               (buffer_wen),
    .addr              (buffer_addr),
    .din               (buffer_din),
    .buffer_dout       (sram_dout[BUFFER +: 2]),
    .header_due       (header_due),
    .header_number     (header_number),
    .header_count      (header_count),
    .header_error      (header_error),
    .dout_valid        (dout_valid),
    .dout_first        (dout_first),
    .dout_data         (dout_data),
    .clock_enable      (out_enable),
    .busy              (out_busy)
  );

  assign datapath_idle = ~(gate_accept | capture_busy | candidate_busy | fetch_busy | sample_busy
                           | (|lane_busy) | score_select_busy | score_store_busy | out_busy);

  // SRAM PINS
  // Functional enables are held low while BIST owns the macros.
  logic [19:0]       sram_men;
  logic [19:0]       sram_wen;
  logic [19:0][7:0]  sram_addr;
  logic [19:0][31:0] sram_din;

  for (genvar r = 0; r < 8; r++) begin : bank_pins
    assign sram_men[PING + r] = (write_men[0] | read_men[0]) & ~func_block;
    assign sram_wen[PING + r] = write_men[0];
    assign sram_addr[PING + r] = write_men[0] ? write_addr : read_addr;
    assign sram_din[PING + r] = write_data[32*r +: 32];
    assign sram_men[PONG + r] = (write_men[1] | read_men[1]) & ~func_block;
    assign sram_wen[PONG + r] = write_men[1];
    assign sram_addr[PONG + r] = write_men[1] ? write_addr : read_addr;
    assign sram_din[PONG + r] = write_data[32*r +: 32];
  end

  for (genvar k = 0; k < 2; k++) begin : pair_pins
    assign sram_men[SCORE + k] = score_men & ~func_block;
    assign sram_wen[SCORE + k] = score_wen;
    assign sram_addr[SCORE + k] = score_addr;
    assign sram_din[SCORE + k] = score_din[32*k +: 32];
    assign sram_men[BUFFER + k] = buffer_men & ~func_block;
    assign sram_wen[BUFFER + k] = buffer_wen;
    assign sram_addr[BUFFER + k] = buffer_addr;
    assign sram_din[BUFFER + k] = buffer_din[32*k +: 32];
  end

  // SRAM CLOCKS
  // One gated net per group drives A_CLK, A_BIST_CLK and the read registers.
  // A group clock runs on each access, on the edge after it for the read
  // register, and throughout a BIST fence so that the switch of A_BIST_EN is
  // seen with its neighbouring cycles.
  localparam int GROUPS = 4;

  logic [GROUPS-1:0] group_access;
  logic [GROUPS-1:0] group_access_last;
  logic [GROUPS-1:0] group_clk;

  assign group_access[0] = sram_men[PING] | (|bist_men[PING +: 8]);
  assign group_access[1] = sram_men[PONG] | (|bist_men[PONG +: 8]);
  assign group_access[2] = sram_men[SCORE] | (|bist_men[SCORE +: 2]);
  assign group_access[3] = sram_men[BUFFER] | (|bist_men[BUFFER +: 2]);

  for (genvar g = 0; g < GROUPS; g++) begin : sram_group
    always_ff @(posedge group_clk[g] or negedge core_rst_n) begin
      if (!core_rst_n) begin
        group_access_last[g] <= 1'b0;
      end else begin
        group_access_last[g] <= group_access[g];
      end
    end

    clock_gate u_sram_gate (
      .clk         (clk),
      .enable      (group_access[g] | group_access_last[g] | func_block | bist_en | core_reset),
      .test_enable (scan_en),
      .gated_clk   (group_clk[g])
    );
  end

  for (genvar m = 0; m < 20; m++) begin : sram
    sram_256x32 #(
      .INDEX (m)
    ) u_sram (
      .clk       (group_clk[m < PONG ? 0 : m < SCORE ? 1 : m < BUFFER ? 2 : 3]),
      .rst_n     (core_rst_n),
      .men       (sram_men[m]),
      .wen       (sram_wen[m]),
      .addr      (sram_addr[m]),
      .din       (sram_din[m]),
      .dout      (sram_dout[m]),
      .bist_en   (bist_en),
      .bist_men  (bist_men[m]),
      .bist_wen  (bist_wen),
      .bist_addr (bist_addr),
      .bist_din  (bist_din)
    );
  end

endmodule
