// Smoke test of the top: a configuration, a few gates with one strong target each.
module ddma_sep_smoke_tb #(
  parameter int LANES = 16
);
  import ddma_model_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int GATES = 4;
  localparam int PERIOD = 4096 / LANES;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic trst_n = 1'b0;

  always #3.125 clk = ~clk;
  always #6.25 hclk = ~hclk;
  always #25 tck = ~tck;

  // DEVICE
  logic         din_valid = 1'b0;
  logic         din_first = 1'b0;
  logic [255:0] din_data = '0;
  logic         dout_valid;
  logic         dout_first;
  logic [63:0]  dout_data;
  logic         hsel = 1'b0;
  logic [11:0]  haddr = '0;
  logic [1:0]   htrans = '0;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = 3'd2;
  logic [31:0]  hwdata = '0;
  logic         hreadyout;
  logic [31:0]  hrdata;
  logic         hresp;
  logic [15:0]  scan_out;
  logic         tdo;

  ddma_sep #(
    .LANES (LANES)
  ) dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .tck        (tck),
    .trst_n     (trst_n),
    .din_valid  (din_valid),
    .din_first  (din_first),
    .din_data   (din_data),
    .dout_valid (dout_valid),
    .dout_first (dout_first),
    .dout_data  (dout_data),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hready     (hreadyout),
    .hreadyout  (hreadyout),
    .hrdata     (hrdata),
    .hresp      (hresp),
    .scan_en    (1'b0),
    .scan_mode  (1'b0),
    .scan_in    (16'd0),
    .scan_out   (scan_out),
    .tms        (1'b1),
    .tdi        (1'b0),
    .tdo        (tdo)
  );

  // AHB WRITES
  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    @(posedge hclk);
    #1;
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = 1'b1;
    @(posedge hclk);
    while (!hreadyout) @(posedge hclk);
    #1;
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = data;
    @(posedge hclk);
    while (!hreadyout) @(posedge hclk);
  endtask

  // EDGE COUNT
  int edge_count = 0;

  always @(posedge clk) edge_count <= edge_count + 1;

  // EXPECTED STREAM
  out_word_t   expected [$];
  int          bin0_edge [GATES];
  int          targets [GATES];
  int          errors = 0;
  int          seen = 0;
  int          gate = -1;
  bit          header_next = 1'b0;

  // LATENCY AND BASE BIN
  always @(negedge clk) begin
    if (rst_n && dout_valid && dout_first) begin
      gate++;
      if (edge_count - bin0_edge[gate] != latency(LANES)) begin
        $display("gate %0d header after %0d edges, want %0d", gate, edge_count - bin0_edge[gate], latency(LANES));
        errors++;
      end
    end
    if (rst_n && dout_valid && header_next && dout_data[5:0] != 6'(targets[gate])) begin
      $display("gate %0d candidate at base bin %0d, want %0d", gate, dout_data[5:0], targets[gate]);
      errors++;
    end
    header_next = rst_n && dout_valid && dout_first;
  end

  // EVERY WORD
  always @(negedge clk) begin
    if (rst_n && dout_valid) begin
      if (expected.size() == 0) begin
        $display("unexpected word %h at edge %0d", dout_data, edge_count);
        errors++;
      end else begin
        out_word_t want;
        want = expected.pop_front();
        // The model leaves the header's above-threshold count at 0, and each
        // gate here holds one base bin above threshold.
        if (dout_first) begin
          if (dout_data[28:22] != 7'd1) begin
            $display("word %0d: above-threshold count %0d in the header, want 1", seen, dout_data[28:22]);
            errors++;
          end
          want.data[28:22] = dout_data[28:22];
        end
        if (edge_count != want.offset || dout_first != want.first || dout_data != want.data) begin
          $display("word %0d: got %h first %0b at edge %0d, want %h first %0b at edge %0d",
                   seen, dout_data, dout_first, edge_count, want.data, want.first, want.offset);
          errors++;
        end
        seen++;
      end
    end
  end

  // STIMULUS
  config_t cfg;
  bin_t    spectrum [256];

  initial begin
    out_word_t   words [$];
    score_word_t scores [$];

    cfg.threshold = 21'd40000;
    cfg.stagger = 12'd77;
    for (int n = 0; n < 32; n++) begin
      cfg.cal[n] = 12'(n * 389 + 55);
    end

    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    hresetn = 1'b1;
    trst_n = 1'b1;
    repeat (20) @(posedge hclk);

    ahb_write(12'h004, 32'(cfg.threshold));
    ahb_write(12'h008, 32'(cfg.stagger));
    for (int n = 0; n < 32; n++) begin
      ahb_write(12'h100 + 12'(4 * n), 32'(cfg.cal[n]));
    end
    ahb_write(12'h00c, 32'd1);
    repeat (20) @(posedge clk);

    for (int g = 0; g < GATES; g++) begin
      targets[g] = (g * 23 + 5) % 64;
      for (int n = 0; n < 256; n++) begin
        for (int r = 0; r < 8; r++) begin
          logic signed [15:0] value_i;
          logic signed [15:0] value_q;
          if (n % 64 == targets[g]) begin
            value_i = 16'($rtoi(9000.0 * $cos(0.7 * r + 1.3 * (n / 64) + g)));
            value_q = 16'($rtoi(9000.0 * $sin(0.7 * r + 1.3 * (n / 64) + g)));
          end else begin
            value_i = 16'($urandom_range(80) - 40);
            value_q = 16'($urandom_range(80) - 40);
          end
          spectrum[n][32*r +: 32] = {value_q, value_i};
        end
      end
      // The first gate after the reset reports a gap, and the gates after
      // it follow without a drop.
      gate_output(spectrum, 256, cfg, g, 1, LANES, words, scores, 3, g == 0);

      for (int n = 0; n < PERIOD; n++) begin
        @(negedge clk);
        din_valid = (n < 256);
        din_first = (n == 0);
        din_data = (n < 256) ? spectrum[n] : '0;
        if (n == 0) begin
          bin0_edge[g] = edge_count + 1;
          foreach (words[k]) begin
            words[k].offset += bin0_edge[g];
            expected.push_back(words[k]);
          end
        end
      end
    end
    @(negedge clk);
    din_valid = 1'b0;
    din_first = 1'b0;

    repeat (1200) @(posedge clk);
    if (expected.size() != 0) begin
      $display("%0d words missing", expected.size());
      errors++;
    end
    $display("%0d words seen, %0d gate headers, latency %0d", seen, gate + 1, latency(LANES));
    if (errors != 0) begin
      $display("SMOKE FAIL lanes %0d, %0d errors", LANES, errors);
      $fatal(1, "ddma_sep_smoke_tb failed");
    end
    $display("SMOKE PASS lanes %0d", LANES);
    $finish;
  end

  initial begin
    #2ms;
    $display("SMOKE FAIL watchdog");
    $fatal(1, "ddma_sep_smoke_tb watchdog");
  end

endmodule
